# ---------------------------------------------------------------------------
# pre_grt.tcl : clock nets at default spacing, repair margins
# ---------------------------------------------------------------------------

# The tree builder gives every clock net a double-spacing rule. Where global
# routing overflows, the router then drops that rule from one net per round
# of ten iterations, and the slice's 421 clock nets kept it looping for over
# an hour (run r10), so the rule is dropped from every clock net up front
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "pre_grt.tcl: non-default rule dropped from $cleared clock nets"

# Every call of global_route sets the congestion switch afresh, and the
# flow's incremental calls after repair pass none, so they stopped at
# GRT-0116 on the overflow that the first call allowed (run r10). Where
# the level's arguments allow congestion, every later call does too.
if {[string match "*-allow_congestion*" $::env(GLOBAL_ROUTE_ARGS)] && [info commands ::ite_global_route] eq ""} {
    rename ::global_route ::ite_global_route
    proc ::global_route {args} {
        if {"-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        uplevel 1 [list ::ite_global_route {*}$args]
    }
}

# Slew and capacitance are repaired to 80% of their limits from global
# routing on. Where the level's wires are calibrated to sign-off, the
# estimate of a net above 100 fF is within 18% of the extraction (run r16).
# Earlier stages estimate from placement and keep no margin.
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
    set ::env(SLEW_MARGIN) 20
    set ::env(CAP_MARGIN)  20
}

# A level may route with its own layer adjustments, while the placer keeps
# fastroute.tcl's for its routability estimate
if {[info exists ::env(ITE_GRT_LAYER_ADJUSTMENTS)]} {
    foreach {layer adjustment} $::env(ITE_GRT_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
