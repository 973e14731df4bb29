# ---------------------------------------------------------------------------
# eco_check.tcl : worst slack of one top mode on extracted parasitics
# ---------------------------------------------------------------------------

set ::SIGNOFF_MODE $::env(ECO_CHECK_MODE)

# The slice is timed on the routed slice's views, for the source and the
# result alike
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        if {[string match ite_slice_*.lib [file tail $library]]} {
            set library [file join $::env(ECO_VIEWS) [file tail $library]]
        }
        read_liberty -corner $corner $library
    }
}

read_db $::env(ECO_CHECK_ODB)

set ::clock_tree_built 1
read_sdc $::env(ITE_SDC)
set_propagated_clock [all_clocks]

# One extraction by the flow's rules serves both corners
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_CHECK_SPEF)
}

set handle [open $::env(ECO_CHECK_TABLE) w]
foreach corner $::env(CORNERS) {
    set line [format "%-12s %-5s %9.3f %9.3f" $::SIGNOFF_MODE $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    puts $line
    puts $handle $line
}
close $handle
