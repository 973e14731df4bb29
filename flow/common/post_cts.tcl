# ---------------------------------------------------------------------------
# post_cts.tcl : port budgets on the built tree, then repair
# ---------------------------------------------------------------------------

# Roots, partition trunks, SRAM clocks and wide leaves
source [file join [file dirname [info script]] clock_tree.tcl]

# The port budgets count from the mean register arrival, which exists only
# once the tree is built, so the SDC is read again here
set ::clock_tree_built 1
read_sdc $::env(ITE_SDC)
estimate_parasitics -placement

# The tree builder moves clock gates next to their sinks, which left a gate's
# enable net 2.3 mm long with a 5 ns slew at the top (run r10), so slew and
# capacitance are repaired before timing
#
# Where ITE_CTS_SLEW_MARGIN and ITE_CTS_SETUP_MARGIN are set, this repair
# works to them in place of the flow's margins. Global routing lengthens the
# slice's long nets well past their placement estimate, and drivers that
# placement left at half the slew limit then set the routed slice's worst
# paths (run r51).
set flow_margins {}
foreach {own flow} {ITE_CTS_SLEW_MARGIN SLEW_MARGIN ITE_CTS_SETUP_MARGIN SETUP_SLACK_MARGIN} {
    if {[info exists ::env($own)]} {
        dict set flow_margins $flow [expr {[info exists ::env($flow)] ? $::env($flow) : ""}]
        set ::env($flow) $::env($own)
    }
}

repair_design_helper

# Setup repair is capped: on a path that logic depth decides, it otherwise
# ran for over a thousand iterations without gaining a picosecond (run r08)
repair_timing_helper -setup -max_iterations $::env(ITE_SETUP_ITERATIONS)

dict for {flow value} $flow_margins {
    if {$value eq ""} {
        unset ::env($flow)
    } else {
        set ::env($flow) $value
    }
}
repair_timing_helper -hold
detailed_placement
check_placement -verbose
