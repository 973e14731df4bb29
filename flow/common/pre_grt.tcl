# ---------------------------------------------------------------------------
# pre_grt.tcl : clock nets routed at default spacing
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
