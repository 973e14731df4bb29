# ---------------------------------------------------------------------------
# macro_capture.tcl : SRAM read registers moved to the pin edge
# ---------------------------------------------------------------------------

# The SRAMs' clock-to-output leaves about 1.4 ns of the period at the slow
# corner, so every output bit is captured by a register at the macro's pin
# edge. Timing-driven global placement pulled the tag-state SRAM's capture
# registers 380 to 600 um away toward their loads, and the two buffered
# wires cost 0.6 ns (run r29: -0.032 ns at sign-off, A_DOUT[26] to the MBIST
# capture register). After global placement, each register fed from an
# output pin, and the scan mux gates in front of it, are moved next to that
# pin, just past the rows' keep-out, and legalized with the rest.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach 2
set clearance [expr {round(11.0 * $dbu)}]

proc capture_is_register {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc capture_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Registers that a net reaches through at most the given number of gates,
# with the gates that lead to them
proc capture_cone {net levels} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst isBlock]} continue
        if {[capture_is_register $inst]} {
            lappend found $inst
            continue
        }
        if {$levels == 0} continue
        set output [capture_output $inst]
        if {$output eq "NULL"} continue
        set below [capture_cone $output [expr {$levels - 1}]]
        if {[llength $below] > 0} {
            lappend found $inst {*}$below
        }
    }
    return $found
}

set moved 0
set macros 0
foreach macro [$block getInsts] {
    if {![$macro isBlock]} continue
    set box [$macro getBBox]
    set pins 0
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} continue

        if {$pin_x >= [$box xMax] - $dbu} {
            set x [expr {[$box xMax] + $clearance}]
            set side east
        } elseif {$pin_x <= [$box xMin] + $dbu} {
            set x [expr {[$box xMin] - $clearance}]
            set side west
        } else {
            continue
        }
        foreach inst [lsort -unique [capture_cone $net $reach]] {
            if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
            set width [[$inst getMaster] getWidth]
            set cell_x [expr {$side eq "east" ? $x : $x - $width}]
            $inst setLocation $cell_x [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]
            $inst setPlacementStatus PLACED
            incr moved

            # A register without a reset takes its tie cell along
            foreach term [$inst getITerms] {
                set tie_net [$term getNet]
                if {![$term isInputSignal] || $tie_net eq "NULL" || [llength [$tie_net getITerms]] != 2} continue
                foreach other [$tie_net getITerms] {
                    set tie [$other getInst]
                    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                        $tie setLocation $cell_x [lindex [$inst getLocation] 1]
                        $tie setPlacementStatus PLACED
                    }
                }
            }
        }
        incr pins
    }
    if {$pins > 0} {
        incr macros
    }
}
puts "macro_capture.tcl: $moved read registers and scan mux gates moved beside the output pins of $macros macros"
