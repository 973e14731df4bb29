# ---------------------------------------------------------------------------
# layer_rc.tcl : wire parasitics calibrated to sign-off extraction
# ---------------------------------------------------------------------------

# The platform's per-layer values give Metal5 0.086 fF/um, where sign-off's
# extraction of the routed slice reads 0.22 at the slow corner, so the
# global-route estimate held the long nets at 0.58 of their extracted
# capacitance (run r16, the 200 largest nets) and repair left slews that
# broke the limit once extracted. These values are a least-squares fit of
# sign-off's slow-corner capacitance to the estimate's own length of each
# net per layer, over the 8,070 signal nets whose estimate is longer than
# 200 um. Of the nets that the fit puts above 100 fF, sign-off reads a
# median of 1.02 times the fit and 1.18 at the 99th percentile. The fast
# corner takes sign-off's scale of 0.88 against 1.12 at the slow one.

# Signal layers, capacitance in pF/um
#              layer     slow       fast
set layer_caps {
               Metal2    1.582E-04  1.243E-04
               Metal3    1.884E-04  1.480E-04
               Metal4    2.090E-04  1.642E-04
               Metal5    2.264E-04  1.779E-04
}

# Extraction reads 0.44 ohm/um on Metal2 to Metal5 and 20 ohm a cut, the
# technology LEF's via value; the platform had 1.4 to 5.8 times the first
# and a tenth of the second
set layer_resistance 4.4E-04
set cut_resistance   2.0E-02

# Every corner takes the slow column first, and the flow's slow and fast
# corners then take their own
set corners {}
if {[info exists ::env(CORNERS)]} {
    foreach corner $::env(CORNERS) {
        if {$corner in {slow fast}} {
            lappend corners $corner
        }
    }
}
foreach {layer slow fast} $layer_caps {
    set_layer_rc -layer $layer -resistance $layer_resistance -capacitance $slow
    foreach corner $corners {
        set_layer_rc -layer $layer -corner $corner -resistance $layer_resistance -capacitance [set $corner]
    }
}
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10

foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance $cut_resistance
}
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3

# Placement-stage wires keep the platform's values
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
set_wire_rc -clock  -resistance 2.48603E-03 -capacitance 1.44812E-04
