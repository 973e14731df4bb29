# ---------------------------------------------------------------------------
# pre_drt.tcl : congestion switch for the antenna rounds
# ---------------------------------------------------------------------------

# The antenna rounds after detailed routing reroute the new diodes' nets
# globally in this step, where no global_route call has set the congestion
# switch. The top's global route allows congestion, so these reroutes do
# too, as in the trial on run r29's routed top.
grt::set_allow_congestion 1
