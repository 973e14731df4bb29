# ---------------------------------------------------------------------------
# eco_check.tcl : worst slack of one top mode at one corner
# ---------------------------------------------------------------------------

# One corner a session, with the SPEF read before the SDC, as sign-off
# times it. The port budgets' reference register is picked as the SDC is
# read, nearest the mean arrival at every corner loaded, so a session with
# both corners or without parasitics times the ports from another register.
set ::SIGNOFF_MODE $::env(ECO_CHECK_MODE)
set corner $::env(ECO_CHECK_CORNER)

# The slice is timed on the routed slice's views, for the source and the
# result alike
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    if {[string match ite_slice_*.lib [file tail $library]]} {
        set library [file join $::env(ECO_VIEWS) [file tail $library]]
    }
    read_liberty -corner $corner $library
}

read_db $::env(ECO_CHECK_ODB)
read_spef -corner $corner $::env(ECO_CHECK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ITE_SDC)
set_propagated_clock [all_clocks]

set line [format "%-12s %-5s %9.3f %9.3f" $::SIGNOFF_MODE $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
puts $line
set handle [open $::env(ECO_CHECK_TABLE) w]
puts $handle $line
close $handle
