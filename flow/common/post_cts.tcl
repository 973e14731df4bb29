# ---------------------------------------------------------------------------
# post_cts.tcl : port budgets on the built tree, then repair
# ---------------------------------------------------------------------------

# The port budgets count from the mean register arrival, which exists only
# once the tree is built, so the SDC is read again here
set ::clock_tree_built 1
read_sdc $::env(ITE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
