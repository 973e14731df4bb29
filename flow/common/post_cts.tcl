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
repair_design_helper

# Setup repair is capped: on a path that logic depth decides, it otherwise
# ran for over a thousand iterations without gaining a picosecond (run r08)
repair_timing_helper -setup -max_iterations $::env(ITE_SETUP_ITERATIONS)
repair_timing_helper -hold
detailed_placement
check_placement -verbose
