# ---------------------------------------------------------------------------
# final_timing.tcl : slack of the routed top on its extraction
# ---------------------------------------------------------------------------

# The metrics reports are off, so the final report prints the worst and
# total negative slack of setup and hold here
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
