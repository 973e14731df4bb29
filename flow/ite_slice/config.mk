# ---------------------------------------------------------------------------
# config.mk : ORFS settings of the hardened slice
# ---------------------------------------------------------------------------

ITE_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ITE_FLOW  := $(ITE_ROOT)/flow
SRAM_HOME := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME     = ite_slice
export DESIGN_NICKNAME = ite_slice
export PLATFORM        = ihp-sg13g2

export WORK_HOME    ?= $(ITE_ROOT)/build/flow_slice
export FLOW_VARIANT ?= base

# ---------------------------------------------------------------------------
# Sources and views
# ---------------------------------------------------------------------------

export VERILOG_FILES ?= $(sort $(wildcard $(ITE_ROOT)/rtl/slice/*.v)) \
                        $(sort $(wildcard $(ITE_ROOT)/rtl/common/*.v))
export SDC_FILE      = $(ITE_ROOT)/constraints/ite_slice.sdc

SLICE_SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SLICE_SRAMS),$(SRAM_HOME)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SLICE_SRAMS),$(SRAM_HOME)/gds/$(m).gds)
export ADDITIONAL_LIBS      = $(foreach m,$(SLICE_SRAMS),$(SRAM_HOME)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS  = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SLICE_SRAMS),$(SRAM_HOME)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SLICE_SRAMS),$(SRAM_HOME)/lib/$(m)_fast_1p32V_m55C.lib)

export CORNERS = slow fast

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The SDC computes its periods per mode, so the platform cannot scrape one
export ABC_CLOCK_PERIOD_IN_PS = 7142
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1
export SYNTH_HIERARCHICAL     = 1

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# 1:1.3 outline for 53% utilization, fixed at RTL freeze (specification,
# section 7.1): the routed slice's standard cells and both SRAMs at 0.53
# give a core of 1334.7 x 1740.0 um. The die adds the 4.8 um and 3.78 um
# core margins on each side: 1344.3 x 1747.6 um.
SLICE_DIE_W = 1344.3
SLICE_DIE_H = 1747.6
export DIE_AREA  ?= 0 0 $(SLICE_DIE_W) $(SLICE_DIE_H)
export CORE_AREA ?= 4.8 3.78 $(shell echo "$(SLICE_DIE_W) $(SLICE_DIE_H)" | awk '{printf "%.2f %.2f", $$1 - 4.8, $$2 - 3.78}')

export MAKE_TRACKS   = $(ITE_FLOW)/common/make_tracks.tcl
export FASTROUTE_TCL = $(ITE_FLOW)/common/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(ITE_FLOW)/common/pre_grt.tcl

export MACRO_PLACEMENT_TCL = $(ITE_FLOW)/ite_slice/macros.tcl
export IO_CONSTRAINTS      = $(ITE_FLOW)/ite_slice/pins.tcl
export PDN_TCL             = $(ITE_FLOW)/ite_slice/pdn.tcl
export TAPCELL_TCL         = $(ITE_FLOW)/ite_slice/rows.tcl

export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# SRAM read registers beside the output pins (macro_capture.tcl)
export POST_GLOBAL_PLACE_TCL = $(ITE_FLOW)/common/macro_capture.tcl

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree's leaves and the macro tree,
# which holds the SRAMs and the 152 clock gates. With the macro tree's stock
# clusters of four across up to 1.6 mm and a buffer every 100 um, the gated
# branches reached 15 levels and the register tree was delayed by seven
# buffers to match them (run r16). Local clusters of eight and a buffer
# every 300 um cut the tree's slow-corner latency from 2.9 to 2.2 ns at
# placement.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 8 -distance_between_buffers 300 \
                  -macro_clustering_size 8 -macro_clustering_max_diameter 100

# Root buffers, SRAM clocks and wide leaves after the tree (clock_tree.tcl).
# The 830 um trunk to the macro tree's root stays one wire: two repeaters on
# it put the register tree 0.37 ns ahead of the gated branches.
export ITE_CLOCK_PORTS        = clk ring_clk
export ITE_CLOCK_TRUNK_LEG    = 1000
export ITE_CLOCK_EARLY_MACROS = RM_IHPSG13_*
export ITE_CLOCK_LEAF_SPAN    = 300

# Port budgets follow the tree, so the SDC is read again after it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(ITE_FLOW)/common/post_cts.tcl
export POST_DETAIL_PLACE_TCL  = $(ITE_FLOW)/common/connect_supplies.tcl
export ITE_SDC                = $(SDC_FILE)
export ITE_SETUP_ITERATIONS   = 300

# A margin of 0.03 ns left nothing at sign-off on this kit. SRAM inputs
# get their own, larger margin after global routing (post_grt.tcl): with
# 0.06 ns there, the sense SRAM's data input read -0.023 ns at sign-off
# (run r29).
export HOLD_SLACK_MARGIN     = 0.06
export ITE_MACRO_HOLD_MARGIN = 0.20

# The flow's final report read +0.08 ns where sign-off read -0.032 ns on the
# same SRAM read path (run r29), so setup is repaired to a margin
export SETUP_SLACK_MARGIN = 0.10

# Global routing read the slice 2.6 ns worse than the tree stage's
# placement estimate (run r51: -0.13 ns after the tree, -2.78 ns before
# repair at global route), on long nets that routing made up to three
# times their estimate. The tree stage's repair therefore works to a slew of
# 40% of the limit and a setup margin of 0.6 ns (post_cts.tcl).
export ITE_CTS_SLEW_MARGIN  = 60
export ITE_CTS_SETUP_MARGIN = 0.6

# Repair at global route stays on: without it the routed trial slice kept
# 5 ns slews on long nets and read -7.4 ns at sign-off (run r10)
export SKIP_INCREMENTAL_REPAIR = 0

# The platform's wire capacitance put the global-route estimate of the long
# nets at 0.58 of sign-off's extraction, so repair left 2.5 to 3.4 ns slews
# on them (run r16). The calibrated values hold the estimate within 18% of
# the extraction on nets above 100 fF, and pre_grt.tcl gives the repairs
# from global routing on a margin that covers that error. Slew and
# capacitance are repaired again after the last incremental route, which
# can detour a net that timing repair has already passed.
export LAYER_PARASITICS_FILE = $(ITE_FLOW)/common/layer_rc.tcl

# The slice's data runs north to south, so its vertical layers fill first.
# With fastroute.tcl's adjustments of 0.65 on Metal2 and 0.15 on Metal4,
# global routing of the current RTL overflowed 10,270 times, mostly on those
# two layers in the band south of the response matcher, and detoured long
# nets to three times their placement estimate (run r51: -2.78 ns before
# repair, -1.17 ns after). Routed with 0.45 and 0.05 there, the same
# placement overflowed nowhere and repair met setup (run r55).
export ITE_GRT_LAYER_ADJUSTMENTS = Metal2 0.45 Metal3 0.50 Metal4 0.05 Metal5 0.15
export POST_GLOBAL_ROUTE_TCL = $(ITE_FLOW)/common/post_grt.tcl

# The removal of rebuffer chains in post_grt.tcl stopped the slice's global
# route: after the removal joined a chain's nets, repair met the joined net
# u_tx/net30577 with a route to one of its two pins (RSZ-0074, run r51, also
# with the incremental route closed and opened again after the removal).
# The slice now keeps its chains, as the top does (20 cells in chains of
# three or more on run r51's global route).
export ITE_KEEP_REBUFFER_CHAINS = 1

# ---------------------------------------------------------------------------
# Routing and fill
# ---------------------------------------------------------------------------

# Decap cells break the kit's rule M1.b, so fill uses filler cells alone
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Global routing left 39 single-track overflows, scattered, after 30 rounds
# and 84 minutes (run r10); the detailed router takes them, so ten rounds
# are run and the routing goes on
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# Antenna repair after global routing reroutes the diodes' nets through the
# overflow that the router left, and that reroute ran for over 45 minutes
# without end (run r12). Antennas are repaired after detailed routing, where
# each round costs an incremental detailed route. Two rounds left three nets
# over the limit (run r29), so three are allowed, each with a ratio margin
# (pre_drt.tcl).
export SKIP_ANTENNA_REPAIR          = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export ITE_ANTENNA_RATIO_MARGIN     = 20
export PRE_DETAIL_ROUTE_TCL         = $(ITE_FLOW)/common/pre_drt.tcl

export SKIP_REPORT_METRICS ?= 0
