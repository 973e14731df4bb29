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
# Decks: the kit's main rules. The extra rule tables are left out, as a
# release run leaves them out for a block of over 10,000 cells; on the
# slice they ran over two hours beside the main rules and found nothing
# in the tables that ended (run r12).
# ---------------------------------------------------------------------------

[decks]
extra_rules = false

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
# Testbench of the slice alone: command gap at each request phase, which
# the top's testbench cannot place to the cycle
# ---------------------------------------------------------------------------

[[extra_bench]]
top      = "ite_slice_gap_tb"
files    = ["model/ite_ref_model.sv", "tb/ite_slice_gap_tb.sv"]
plusargs = ["+test=command_gap"]

# Testbench of the slice alone: port rules at phases and spacings that the
# top's testbench cannot place
[[extra_bench]]
top      = "ite_slice_tb"
files    = ["model/ite_ref_model.sv", "tb/ite_slice_tb.sv"]
plusargs = [
    "+test=err_lane",
    "+test=bsy_clear",
    "+test=open_wait",
    "+test=abort_record",
    "+test=abort_close",
    "+test=sense_release",
    "+test=ring_ack",
]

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

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

# Scan shift, where the tester drives clk and ring_clk in phase from one
# source. These entries come first in that mode.
[[crossing]]
scheme = "other"
modes  = ["scan_shift"]
from   = ["rst_n", "ring_rst_n"]
reason = "test_mode passes the port resets straight to the flops past their synchronizers. The tester holds them inactive during shift, and the constraints bound them to one shift period."

[[crossing]]
scheme = "other"
modes  = ["scan_shift"]
from   = ["scan_en"]
reason = "scan_en is timed on clk and also reaches the ring_clk flops, which the tester clocks in phase with clk. It changes only between shift and capture, and naming it here takes its loads in both domains on this reason."

# In shift the second stage of each synchronizer takes the scan chain
[[crossing]]
scheme = "other"
modes  = ["scan_shift"]
from   = [
    "u_ring.u_config.request",
    "u_ring.u_config.seen",
    "u_ring.u_config.g_reload.wanted",
    "u_ring.u_sas_addr.request",
    "u_ring.u_sas_addr.seen",
    "u_ring.u_sas_addr.g_reload.wanted",
    "u_ring.u_fetch.request",
    "u_ring.u_fetch.seen",
    "u_ring.u_release.request",
    "u_ring.u_release.seen",
    "u_ring.u_tag_addr.request",
    "u_ring.u_tag_addr.seen",
    "u_ring.u_status.request",
    "u_ring.u_status.seen",
    "u_ring.u_status.g_reload.wanted",
    "u_ring.u_sense.request",
    "u_ring.u_sense.seen",
    "u_ring.u_sense.g_reload.wanted",
    "u_ring.u_tag.request",
    "u_ring.u_tag.seen",
    "u_ring.u_tag.g_reload.wanted",
    "u_ring.clk_running",
]
reason = "the second stage of each level synchronizer shifts through a plain scan mux, and the synchronizer structure is checked in the other modes"

# The held words then rest on those synchronizers, so they go with them
[[crossing]]
scheme = "other"
modes  = ["scan_shift"]
from   = [
    "u_ring.u_config.transfer",
    "u_ring.u_sas_addr.transfer",
    "u_ring.u_fetch.transfer",
    "u_ring.u_release.transfer",
    "u_ring.u_tag_addr.transfer",
    "u_ring.u_status.transfer",
    "u_ring.u_sense.transfer",
    "u_ring.u_tag.transfer",
]
reason = "held words load on the synchronized request, which is checked as qualified in the other modes"

# Reset synchronizers
[[crossing]]
scheme = "reset"
modes  = ["func", "mbist"]
from   = ["rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "core reset, asserted at once and released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func", "mbist"]
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
reason = "ring reset, asserted at once and released through its own two-stage synchronizer"

# The core reset also clears the ring-side clk-alive synchronizer. It is
# released while clk_running is still low, so the chain only sees its own
# reset value at that edge.
[[crossing]]
scheme = "reset"
modes  = ["func", "mbist"]
from   = ["u_core_reset.stage2"]
to     = ["u_ring.u_clk_alive.stage1", "u_ring.u_clk_alive.stage2"]
reason = "core reset into the clk-alive synchronizer, so that no clk register is claimed by the ring once the core reset asserts"

# Request, acknowledge and reload levels of the held words, and clk-alive
[[crossing]]
scheme   = "synchroniser"
from     = [
    "u_ring.u_config.request",
    "u_ring.u_config.seen",
    "u_ring.u_config.g_reload.wanted",
    "u_ring.u_sas_addr.request",
    "u_ring.u_sas_addr.seen",
    "u_ring.u_sas_addr.g_reload.wanted",
    "u_ring.u_fetch.request",
    "u_ring.u_fetch.seen",
    "u_ring.u_release.request",
    "u_ring.u_release.seen",
    "u_ring.u_tag_addr.request",
    "u_ring.u_tag_addr.seen",
    "u_ring.u_status.request",
    "u_ring.u_status.seen",
    "u_ring.u_status.g_reload.wanted",
    "u_ring.u_sense.request",
    "u_ring.u_sense.seen",
    "u_ring.u_sense.g_reload.wanted",
    "u_ring.u_tag.request",
    "u_ring.u_tag.seen",
    "u_ring.u_tag.g_reload.wanted",
    "u_ring.clk_running",
]
reason   = "level bits through two-stage synchronizers"

# Held words, taken while the synchronized request is high and the
# transfer register holds its value
[[crossing]]
scheme   = "qualified"
from     = ["u_ring.u_config.transfer"]
to       = ["u_ring.u_config.word"]
gated_by = ["u_ring.u_config.u_request_sync.stage2"]
reason   = "retry limit, ring to clk, loaded on the synchronized request"

[[crossing]]
scheme   = "qualified"
from     = ["u_ring.u_sas_addr.transfer"]
to       = ["u_ring.u_sas_addr.word"]
gated_by = ["u_ring.u_sas_addr.u_request_sync.stage2"]
reason   = "SAS address, both halves in one word, ring to clk, loaded on the synchronized request"

[[crossing]]
scheme   = "qualified"
from     = ["u_ring.u_fetch.transfer"]
to       = ["u_ring.u_fetch.word"]
gated_by = ["u_ring.u_fetch.u_request_sync.stage2"]
reason   = "sense buffer address, ring to clk, loaded on the synchronized request"

[[crossing]]
scheme   = "qualified"
from     = ["u_ring.u_release.transfer"]
to       = ["u_ring.u_release.word"]
gated_by = ["u_ring.u_release.u_request_sync.stage2"]
reason   = "sense entry release, ring to clk, loaded on the synchronized request"

[[crossing]]
scheme   = "qualified"
from     = ["u_ring.u_tag_addr.transfer"]
to       = ["u_ring.u_tag_addr.word"]
gated_by = ["u_ring.u_tag_addr.u_request_sync.stage2"]
reason   = "per-tag state slot, ring to clk, loaded on the synchronized request"

[[crossing]]
scheme   = "qualified"
from     = ["u_ring.u_status.transfer"]
to       = ["u_ring.u_status.word"]
gated_by = ["u_ring.u_status.u_request_sync.stage2"]
reason   = "counters and MBIST state, clk to ring, loaded on the synchronized request"

[[crossing]]
scheme   = "qualified"
from     = ["u_ring.u_sense.transfer"]
to       = ["u_ring.u_sense.word"]
gated_by = ["u_ring.u_sense.u_request_sync.stage2"]
reason   = "sense buffer data, clk to ring, loaded on the synchronized request"

[[crossing]]
scheme   = "qualified"
from     = ["u_ring.u_tag.transfer"]
to       = ["u_ring.u_tag.word"]
gated_by = ["u_ring.u_tag.u_request_sync.stage2"]
reason   = "per-tag state word, clk to ring, loaded on the synchronized request"
