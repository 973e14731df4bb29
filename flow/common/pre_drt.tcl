# ---------------------------------------------------------------------------
# pre_drt.tcl : antenna repair with a ratio margin
# ---------------------------------------------------------------------------

# After two rounds of antenna repair behind detailed routing, three matcher
# nets still stood at ratios of 213 to 299 against 200 (run r29), nets that
# each round's reroute had taken over the limit. Every round of the flow
# therefore gives the nets within ITE_ANTENNA_RATIO_MARGIN percent of the
# limit a diode as well.
if {[info commands ::ite_repair_antennas] eq ""} {
    rename ::repair_antennas ::ite_repair_antennas
    proc ::repair_antennas {args} {
        if {"-ratio_margin" ni $args} {
            lappend args -ratio_margin $::env(ITE_ANTENNA_RATIO_MARGIN)
        }
        return [uplevel 1 [list ::ite_repair_antennas {*}$args]]
    }
}
