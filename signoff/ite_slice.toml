# ---------------------------------------------------------------------------
# ite_slice.toml : sign-off configuration of the slice partition
# ---------------------------------------------------------------------------

include = "signoff/ite_slice.limits.toml"
design  = "designs/ite_slice.json"
patience = 4

# Flow variant whose results are judged
[vars]
variant = "base"

[files]
synth = "build/flow_slice/results/ihp-sg13g2/ite_slice/$variant/1_2_yosys.v"
odb   = "build/flow_slice/results/ihp-sg13g2/ite_slice/$variant/6_final.odb"
gds   = "build/flow_slice/results/ihp-sg13g2/ite_slice/$variant/6_final.gds"

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The top's SRAM, for the top's RTL around the slice in the bench
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ite_slice.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/ite_slice.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/ite_slice.sdc"]

# ---------------------------------------------------------------------------
# Port budgets of the slice (the top keeps 55% of the period on its side)
# ---------------------------------------------------------------------------

[[timing.port]]
name      = "phy_*"
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name      = "req_*"
input_pct = [0.0, 55.0]

[[timing.port]]
name       = "ret_*"
output_pct = [0.0, 55.0]

[[timing.port]]
name       = "mbist_*"
input_pct  = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name     = "ring_in*"
input_ns = [0.0, 9.0]

[[timing.port]]
name      = "ring_out*"
output_ns = [0.0, 9.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_2"
load_ff = 15.0
