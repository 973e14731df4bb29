# ---------------------------------------------------------------------------
# eco_check.tcl : worst slack of one mode on extracted parasitics
# ---------------------------------------------------------------------------

set ::SIGNOFF_MODE $::env(ECO_CHECK_MODE)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}

read_db $::env(ECO_CHECK_ODB)

set ::clock_tree_built 1
read_sdc $::env(ITE_SDC)
set_propagated_clock [all_clocks]

# One extraction by the flow's rules serves both corners, for the source
# and the result alike
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_CHECK_SPEF)
}

set handle [open $::env(ECO_CHECK_TABLE) w]
foreach corner $::env(CORNERS) {
    set line [format "%-10s %-5s %9.3f %9.3f" $::SIGNOFF_MODE $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    puts $line
    puts $handle $line
}
close $handle
