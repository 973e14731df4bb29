# ---------------------------------------------------------------------------
# unrouted_nets.tcl : signal nets of a routed database that have no wire
# ---------------------------------------------------------------------------

# A signal net that joins two or more pins (cell pins and ports) and has no
# wire at all is open. Run r37's top ECO stage left 29 such nets, each
# between a hold buffer that its func pass had added and that buffer's
# load, and its timing check passed them. Special nets (the supplies) are
# left out. The check knows nothing of partly routed nets.
proc unrouted_nets {block} {
    set open {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN ANALOG TIEOFF}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend open [$net getName]
        }
    }
    return $open
}

# Standalone use: UNROUTED_ODB names the database; the session fails when
# a net is open
if {[info exists ::env(UNROUTED_ODB)] && ![info exists ::unrouted_nets_sourced]} {
    read_db $::env(UNROUTED_ODB)
    set open [unrouted_nets [ord::get_db_block]]
    puts "unrouted nets: [llength $open] in $::env(UNROUTED_ODB)"
    foreach name [lrange $open 0 19] {
        puts "  $name"
    }
    if {[llength $open] > 0} {
        exit 1
    }
}
