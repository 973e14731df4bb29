# ---------------------------------------------------------------------------
# connect_supplies.tcl : supply pins of cells added since the grid
# ---------------------------------------------------------------------------

# Repair and placement add buffers after the grid was built; their supply
# pins join the nets by the rules stored with the grid
global_connect
