# ---------------------------------------------------------------------------
# ite_top.toml : sign-off configuration of the top level
# ---------------------------------------------------------------------------

include = "signoff/ite_top.limits.toml"
design  = "design.json"
patience = 8

# Folder of the slice's views; CI points it at the quick views of its placed slice
[vars]
views   = "build/views"
variant = "base"

[files]
synth = "build/flow_top/results/ihp-sg13g2/ite_top/$variant/1_2_yosys.v"
odb   = "build/flow_top/results/ihp-sg13g2/ite_top/$variant/6_final.odb"
gds   = "build/flow_top/results/ihp-sg13g2/ite_top/$variant/6_final.gds"

# ---------------------------------------------------------------------------
# Memories and the hardened slice
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "ite_slice"
lef  = "$views/ite_slice.lef"
gds  = "$views/ite_slice.gds"
lib  = { slow = "$views/ite_slice_slow.lib", typical = "$views/ite_slice_typ.lib", fast = "$views/ite_slice_fast.lib" }

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ite_top.sdc"]

[[mode]]
name = "func_sw_off"
sdc  = ["constraints/ite_top.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/ite_top.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/ite_top.sdc"]

# ---------------------------------------------------------------------------
# Port budgets beyond the locked ones: test ports, and scan_shift mode
# ---------------------------------------------------------------------------

[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = "mbist_*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name      = "host_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name      = "phy_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name     = "ring_in*"
modes    = ["scan_shift"]
input_ns = [0.0, 9.0]

[[timing.port]]
name      = "ring_out*"
modes     = ["scan_shift"]
output_ns = [0.0, 9.0]
