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
# Decks: the kit's main rules. The extra rule tables are left out, as a
# release run leaves them out for a block of over 10,000 cells; on the
# slice they ran over two hours beside the main rules and found nothing
# in the tables that ended (run r12).
# ---------------------------------------------------------------------------

[decks]
extra_rules = false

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

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

# Only the top's own registers are listed here. The slices are macros at this
# level, and their crossings are listed and checked with the slice.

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
    "u_power_ctrl.power[0]",
    "u_top_ring.core_up",
    "u_top_ring.u_config.request",
    "u_top_ring.u_config.seen",
    "u_top_ring.u_config.g_reload.wanted",
    "u_top_ring.u_power.request",
    "u_top_ring.u_power.seen",
    "u_top_ring.u_release.request",
    "u_top_ring.u_release.seen",
    "u_top_ring.u_address.request",
    "u_top_ring.u_address.seen",
    "u_top_ring.u_attribute.request",
    "u_top_ring.u_attribute.seen",
    "u_top_ring.u_mirror.request",
    "u_top_ring.u_mirror.seen",
    "u_top_ring.u_mirror.g_reload.wanted",
]
reason = "the second stage of each level synchronizer shifts through a plain scan mux, and the synchronizer structure is checked in the other modes"

# The held words then rest on those synchronizers, so they go with them
[[crossing]]
scheme = "other"
modes  = ["scan_shift"]
from   = [
    "u_top_ring.u_config.transfer",
    "u_top_ring.u_power.transfer",
    "u_top_ring.u_release.transfer",
    "u_top_ring.u_address.transfer",
    "u_top_ring.u_attribute.transfer",
    "u_top_ring.u_mirror.transfer",
]
reason = "held words load on the synchronized request, which is checked as qualified in the other modes"

# Reset synchronizers
[[crossing]]
scheme = "reset"
modes  = ["func", "func_sw_off", "mbist"]
from   = ["rst_n"]
to     = ["u_rst_sync.stage1", "u_rst_sync.stage2"]
reason = "core reset, asserted at once and released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func", "func_sw_off", "mbist"]
from   = ["ring_rst_n"]
to     = ["u_ring_rst_sync.stage1", "u_ring_rst_sync.stage2"]
reason = "ring reset, asserted at once and released through its own two-stage synchronizer"

# The core reset (asserted by stage2, released by edge_stage2, which samples
# stage2 through edge_stage1) also clears the ring-side core-alive
# synchronizer. It is released while core_up is still low, so the chain only
# sees its own reset value at that edge.
[[crossing]]
scheme = "reset"
modes  = ["func", "func_sw_off", "mbist"]
from   = ["u_rst_sync.stage2", "u_rst_sync.edge_stage2"]
to     = ["u_top_ring.u_core_alive.stage1", "u_top_ring.u_core_alive.stage2"]
reason = "core reset into the core-alive synchronizer, so that no clk register is claimed by the ring once the core reset asserts"

# A slice's rst_n pin is no flip-flop, so the reset scheme cannot follow it
# into the macro. In these modes it reaches only the slice's own reset
# synchronizer, which the slice's crossings check judges. The slice's timing
# view relates rst_n to ring_clk as well, from the test-mode bypass inside.
[[crossing]]
scheme = "other"
modes  = ["func", "func_sw_off", "mbist"]
from   = ["u_rst_sync.stage2", "u_rst_sync.edge_stage2"]
to     = ["u_slice_*.rst_n"]
reason = "core reset of every slice, released inside each slice through its own reset synchronizer"

[[crossing]]
scheme = "other"
modes  = ["func", "func_sw_off", "mbist"]
from   = ["u_power_ctrl.reset_hold"]
to     = ["u_slice_2.rst_n", "u_slice_3.rst_n"]
reason = "hold-in-reset register of slices 2 and 3, loaded from POWER[1] once their clamps are closed, gated into their core reset and released inside each slice through its own reset synchronizer"

# Isolate bit, core-alive, and the request, acknowledge and reload levels of
# the held words
[[crossing]]
scheme   = "synchroniser"
from     = [
    "u_power_ctrl.power[0]",
    "u_top_ring.core_up",
    "u_top_ring.u_config.request",
    "u_top_ring.u_config.seen",
    "u_top_ring.u_config.g_reload.wanted",
    "u_top_ring.u_power.request",
    "u_top_ring.u_power.seen",
    "u_top_ring.u_release.request",
    "u_top_ring.u_release.seen",
    "u_top_ring.u_address.request",
    "u_top_ring.u_address.seen",
    "u_top_ring.u_attribute.request",
    "u_top_ring.u_attribute.seen",
    "u_top_ring.u_mirror.request",
    "u_top_ring.u_mirror.seen",
    "u_top_ring.u_mirror.g_reload.wanted",
]
reason   = "level bits through two-stage synchronizers"

# Held words, taken while the synchronized request is high and the
# transfer register holds its value
[[crossing]]
scheme   = "qualified"
from     = ["u_top_ring.u_config.transfer"]
to       = ["u_top_ring.u_config.word"]
gated_by = ["u_top_ring.u_config.u_request_sync.stage2"]
reason   = "retry limit, ring to clk, loaded on the synchronized request"

[[crossing]]
scheme   = "qualified"
from     = ["u_top_ring.u_power.transfer"]
to       = ["u_top_ring.u_power.word"]
gated_by = ["u_top_ring.u_power.u_request_sync.stage2"]
reason   = "POWER write, ring to clk, loaded on the synchronized request"

[[crossing]]
scheme   = "qualified"
from     = ["u_top_ring.u_release.transfer"]
to       = ["u_top_ring.u_release.word"]
gated_by = ["u_top_ring.u_release.u_request_sync.stage2"]
reason   = "quarantine release, ring to clk, loaded on the synchronized request"

[[crossing]]
scheme   = "qualified"
from     = ["u_top_ring.u_address.transfer"]
to       = ["u_top_ring.u_address.word"]
gated_by = ["u_top_ring.u_address.u_request_sync.stage2"]
reason   = "target address table write, ring to clk, loaded on the synchronized request"

[[crossing]]
scheme   = "qualified"
from     = ["u_top_ring.u_attribute.transfer"]
to       = ["u_top_ring.u_attribute.word"]
gated_by = ["u_top_ring.u_attribute.u_request_sync.stage2"]
reason   = "target attribute table write, ring to clk, loaded on the synchronized request"

[[crossing]]
scheme   = "qualified"
from     = ["u_top_ring.u_mirror.transfer"]
to       = ["u_top_ring.u_mirror.word"]
gated_by = ["u_top_ring.u_mirror.u_request_sync.stage2"]
reason   = "status and POWER mirror, clk to ring, loaded on the synchronized request"
