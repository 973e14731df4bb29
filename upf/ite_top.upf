# ---------------------------------------------------------------------------
# ite_top.upf : power domains and isolation of the top level
# ---------------------------------------------------------------------------

upf_version 2.0
set_design_top ite_top

# ---------------------------------------------------------------------------
# Domains
# ---------------------------------------------------------------------------

# The top and slices 0 and 1 are always on; slices 2 and 3 (phys 4 to 7) are
# on the switched rail, which the board regulator turns off. No power switch
# is in the design.
create_power_domain PD_AON -include_scope
create_power_domain PD_SW  -elements {u_slice_2 u_slice_3}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD    -domain PD_AON
create_supply_net VDD_SW -domain PD_SW
create_supply_net VSS    -domain PD_AON
create_supply_net VSS    -domain PD_SW -reuse

connect_supply_net VDD    -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS    -ports VSS

# VSS is shared by both domains and joined in metal
set_domain_supply_net PD_AON -primary_power_net VDD    -primary_ground_net VSS
set_domain_supply_net PD_SW  -primary_power_net VDD_SW -primary_ground_net VSS

# ---------------------------------------------------------------------------
# Power states
# ---------------------------------------------------------------------------

add_port_state VDD    -state {ON 1.20}
add_port_state VDD_SW -state {ON 1.20} -state {OFF off}
add_port_state VSS    -state {GND 0.00}

create_pst ite_top_pst -supplies        {VDD VDD_SW VSS}
add_pst_state all_on   -pst ite_top_pst -state {ON ON  GND}
add_pst_state sw_off   -pst ite_top_pst -state {ON OFF GND}

# ---------------------------------------------------------------------------
# Isolation
# ---------------------------------------------------------------------------

# The clamps are AND and OR cells that the RTL instantiates next to each
# switched slice (ite_clamp instances u_phy_clamp, u_ret_clamp, u_test_clamp,
# u_ring_scan_clamp and, for slice 3, u_ring_clamp). These strategies
# describe them; no tool may insert isolation cells of its own. Every
# strategy sits on the parent side, in PD_AON, supplied by VDD and VSS.

# clk-domain outputs clamp to 0, and mbist_done to 1, while the clamp group's
# own copy of the isolate or hold-in-reset bit is high (clamp_phy, clamp_ret and
# clamp_test from u_power_ctrl, bit 0 for slice 2 and bit 1 for slice 3; each is
# low in test mode)
set_isolation iso_sw2_phy -domain PD_SW \
    -elements {u_slice_2/phy_tx_valid u_slice_2/phy_tx_data u_slice_2/phy_tx_sof u_slice_2/phy_tx_eof
               u_slice_2/phy_tx_type u_slice_2/phy_close u_slice_2/phy_rx_ready} \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal clamp_phy[0] -isolation_sense high \
    -clamp_value 0 -location parent

set_isolation iso_sw2_ret -domain PD_SW \
    -elements {u_slice_2/ret_credit u_slice_2/ret_sent_valid u_slice_2/ret_sent_slot u_slice_2/ret_rec_valid
               u_slice_2/ret_rec_data u_slice_2/ret_freed_valid u_slice_2/ret_freed_mask u_slice_2/ret_failed_mask} \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal clamp_ret[0] -isolation_sense high \
    -clamp_value 0 -location parent

set_isolation iso_sw2_test -domain PD_SW \
    -elements {u_slice_2/mbist_fail u_slice_2/scan_out[0]} \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal clamp_test[0] -isolation_sense high \
    -clamp_value 0 -location parent

# An isolated slice counts as done: mbist_done clamps to 1
set_isolation iso_sw2_done -domain PD_SW \
    -elements {u_slice_2/mbist_done} \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal clamp_test[0] -isolation_sense high \
    -clamp_value 1 -location parent

set_isolation iso_sw3_phy -domain PD_SW \
    -elements {u_slice_3/phy_tx_valid u_slice_3/phy_tx_data u_slice_3/phy_tx_sof u_slice_3/phy_tx_eof
               u_slice_3/phy_tx_type u_slice_3/phy_close u_slice_3/phy_rx_ready} \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal clamp_phy[1] -isolation_sense high \
    -clamp_value 0 -location parent

set_isolation iso_sw3_ret -domain PD_SW \
    -elements {u_slice_3/ret_credit u_slice_3/ret_sent_valid u_slice_3/ret_sent_slot u_slice_3/ret_rec_valid
               u_slice_3/ret_rec_data u_slice_3/ret_freed_valid u_slice_3/ret_freed_mask u_slice_3/ret_failed_mask} \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal clamp_ret[1] -isolation_sense high \
    -clamp_value 0 -location parent

set_isolation iso_sw3_test -domain PD_SW \
    -elements {u_slice_3/mbist_fail u_slice_3/scan_out[0]} \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal clamp_test[1] -isolation_sense high \
    -clamp_value 0 -location parent

# An isolated slice counts as done: mbist_done clamps to 1
set_isolation iso_sw3_done -domain PD_SW \
    -elements {u_slice_3/mbist_done} \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal clamp_test[1] -isolation_sense high \
    -clamp_value 1 -location parent

# ring_clk-domain outputs (the ring return of slice 3, the ring scan chains)
# clamp to 0 while clamp_ring (ring bypass and not test_mode) is high. Slice
# 2's ring output feeds only slice 3, inside PD_SW, and is not clamped.
set_isolation iso_sw_ring -domain PD_SW \
    -elements {u_slice_2/scan_out[1] u_slice_3/scan_out[1]
               u_slice_3/ring_out_valid u_slice_3/ring_out_first u_slice_3/ring_out_data} \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal clamp_ring -isolation_sense high \
    -clamp_value 0 -location parent

# Inputs of the switched slices need no isolation: they are driven from
# PD_AON, and an unpowered receiver draws no current through its gates.
