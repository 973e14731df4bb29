# ---------------------------------------------------------------------------
# final_report.tcl : keep the notch's obstructions in the final report
# ---------------------------------------------------------------------------

# The database marks the L-shaped die's notch with system obstructions,
# which cannot be deleted, and the final report's clean-up of routing
# obstructions stopped on them (ODB-1111, run r13). Those are kept.
if {[info commands ::ite_obstruction_destroy] eq ""} {
    rename ::odb::dbObstruction_destroy ::ite_obstruction_destroy
    proc ::odb::dbObstruction_destroy {obstruction} {
        if {![$obstruction isSystemReserved]} {
            ::ite_obstruction_destroy $obstruction
        }
    }
}
