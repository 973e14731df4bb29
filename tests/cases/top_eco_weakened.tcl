# ---------------------------------------------------------------------------
# top_eco_weakened.tcl : top ECO result with a slower worst path
# ---------------------------------------------------------------------------

# Bad input of the ECO check: a delay cell in front of the worst func setup
# endpoint at the slow corner. The pins of every other net are unchanged,
# so the result's own SPEF still serves.
set ::SIGNOFF_MODE func

define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
    if {[string match ite_slice_*.lib [file tail $library]]} {
        set library [file join $::env(ECO_VIEWS) [file tail $library]]
    }
    read_liberty $library
}

read_db $::env(CASE_ODB)
set ::clock_tree_built 1
read_sdc $::env(ITE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CASE_SPEF)

# The worst endpoint that is a cell pin, since a port takes no buffer here
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    if {![get_property [$path_end pin] is_port]} {
        set pin [$path_end pin]
        puts [format "weakened: %s at %.3f ns" [get_full_name $pin] [expr {[$path_end slack] * 1e9}]]
        break
    }
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd3_1 \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name case_delay -net_name case_delay_net
puts [format "weakened: worst setup now %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]

write_db $::env(CASE_OUT)
