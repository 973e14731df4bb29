# ---------------------------------------------------------------------------
# config.mk : ORFS settings of the top level
# ---------------------------------------------------------------------------

ITE_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ITE_FLOW  := $(ITE_ROOT)/flow
SRAM_HOME := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME     = ite_top
export DESIGN_NICKNAME = ite_top
export PLATFORM        = ihp-sg13g2

export WORK_HOME    ?= $(ITE_ROOT)/build/flow_top
export FLOW_VARIANT ?= base

# ---------------------------------------------------------------------------
# Sources and views
# ---------------------------------------------------------------------------

export VERILOG_FILES ?= $(sort $(wildcard $(ITE_ROOT)/rtl/top/*.v)) \
                        $(sort $(wildcard $(ITE_ROOT)/rtl/common/*.v))
export SDC_FILE      = $(ITE_ROOT)/constraints/ite_top.sdc

# The slice is hardened alone and enters as a macro with its own views
SLICE_VIEWS ?= $(ITE_ROOT)/build/views
SLICE_GDS   ?= $(SLICE_VIEWS)/ite_slice.gds
TOP_SRAM     = RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(SRAM_HOME)/lef/$(TOP_SRAM).lef $(SLICE_VIEWS)/ite_slice.lef
export ADDITIONAL_GDS       = $(SRAM_HOME)/gds/$(TOP_SRAM).gds $(SLICE_GDS)
export ADDITIONAL_LIBS      = $(SRAM_HOME)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib $(SLICE_VIEWS)/ite_slice_typ.lib
export ADDITIONAL_TYP_LIBS  = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_HOME)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(SLICE_VIEWS)/ite_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_HOME)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(SLICE_VIEWS)/ite_slice_fast.lib

export CORNERS = slow fast

# ---------------------------------------------------------------------------
# Stage reports
# ---------------------------------------------------------------------------

# The flow's metrics reports are left out at every stage. They took about
# 5 minutes of run r33's top from floorplan to global route, and the tree
# step's report reads the design before post_cts.tcl repairs it. Each
# stage's own repair log and post_grt.tcl print the slack that is used.
export SKIP_REPORT_METRICS ?= 1

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export ABC_CLOCK_PERIOD_IN_PS = 7142
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1
export SYNTH_HIERARCHICAL     = 1

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# L outline: W x H with the northeast corner (0.4 W by 0.45 H) removed, as a
# polygon die. W holds four slices, two 25 um channels, the 60 um domain
# channel, a 10 um margin at each end and the 10 um core edges. The bottom
# arm (0.55 H) holds the 11.3 um core edge, the 40 um south strip, a slice,
# the bus strip and 10 um below the notch. The bus strip carries the 1192
# nets that cross x = 0.6 W (994 of slices 2 and 3, 198 host) at 60% of the
# Metal3 and Metal5 tracks (2.86 a um): 417 um. The slice's size is read
# from its abstract.
SLICE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(SLICE_VIEWS)/ite_slice.lef 2>/dev/null)
BUS_NETS    = 1192
export TOP_WIDTH  ?= $(shell echo "$(SLICE_SIZE)" | awk '{printf "%.1f", 4 * $$1 + 2 * 25 + 60 + 2 * 10 + 2 * 10}')
export TOP_HEIGHT ?= $(shell echo "$(SLICE_SIZE) $(BUS_NETS)" | awk '{h = 11.3 + 40 + $$2 + $$3 / 2.86 + 10; printf "%.1f", int(h / 0.55 + 0.999)}')
TOP_NOTCH_X := $(shell echo "$(TOP_WIDTH) * 0.6" | bc -l)
TOP_NOTCH_Y := $(shell echo "$(TOP_HEIGHT) * 0.55" | bc -l)
CORE_EDGE    = 10.0
export DIE_AREA  = 0 0 $(TOP_WIDTH) 0 $(TOP_WIDTH) $(TOP_NOTCH_Y) $(TOP_NOTCH_X) $(TOP_NOTCH_Y) $(TOP_NOTCH_X) $(TOP_HEIGHT) 0 $(TOP_HEIGHT)
export CORE_AREA = $(shell echo "$(CORE_EDGE) $(CORE_EDGE) $(TOP_WIDTH) $(TOP_NOTCH_Y) $(TOP_NOTCH_X) $(TOP_HEIGHT)" | \
                     awk '{e=$$1; w=$$3-e; y=$$4-e; x=$$5-e; h=$$6-e; printf "%g %g %g %g %g %g %g %g %g %g %g %g", e, e, w, e, w, y, x, y, x, h, e, h}')

export MAKE_TRACKS   = $(ITE_FLOW)/common/make_tracks.tcl
export FASTROUTE_TCL = $(ITE_FLOW)/common/fastroute.tcl

export MACRO_PLACEMENT_TCL = $(ITE_FLOW)/ite_top/macros.tcl
export IO_CONSTRAINTS      = $(ITE_FLOW)/ite_top/pins.tcl
export TAPCELL_TCL         = $(ITE_FLOW)/ite_top/rows.tcl
export PDN_TCL             = $(ITE_FLOW)/ite_top/pdn.tcl
export POST_PDN_TCL        = $(ITE_FLOW)/ite_top/taps.tcl

export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Routability rounds end once the placer's weighted congestion estimate is
# down to 1.15. Run r33's top ran all 28 rounds, each from the same
# snapshot, and after round 17 (1.147) gained only down to 1.114. Stopped
# there on the same input (run r34), global placement took 9.1 minutes at
# four threads against 13.0 at seven, and global routing ended with no
# overflow (run r33: 8) and 3% less wire.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 1.15

# Clamp enables of slices 2 and 3 and the SRAM read registers are placed
# first and held through global placement
export PRE_GLOBAL_PLACE_TCL  = $(ITE_FLOW)/ite_top/preplace.tcl
export POST_GLOBAL_PLACE_TCL = $(ITE_FLOW)/ite_top/release.tcl

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------

# Leaves obey Liberty's fanout limit of 8. Across the 5.6 mm die, buffers
# every 100 um gave a 5.8 ns tree of about 30 buf_16 stages in series, each
# 0.11 ns of intrinsic delay against 3 ps of wire; 400 um cuts the stages
# fourfold (run r10)
export CTS_CLUSTER_SIZE  = 8
export CTS_BUF_DISTANCE  = 400

# The slices' clock pins are held out of the tree builder and get their own
# trunks (pre_cts.tcl, clock_tree.tcl)
export PRE_CTS_TCL            = $(ITE_FLOW)/common/pre_cts.tcl
export ITE_CLOCK_PORTS        = clk ring_clk
export ITE_CLOCK_PARTITIONS   = ite_slice
export ITE_CLOCK_TRUNK_LEG    = 400
export ITE_CLOCK_EARLY_MACROS = RM_IHPSG13_*
export ITE_CLOCK_LEAF_SPAN    = 300

# The slices' registers are to lead the mean of the top's own registers by
# about 0.1 ns at sign-off. Phy inputs, with no outside hold time, reach the
# slices' first registers through their port buffers alone and missed hold
# at the fast corner by up to 0.088 ns with the slices 0.37 to 0.43 ns late
# (run r29), while no slice path was among the worst setup paths at the slow
# corner. A larger lead would take the hold margin of ret_* and of the phy
# outputs and the room under the port skew limit. The tree reads the early
# views on placement estimates, so the lead given here, slow then fast, adds
# what run r29's routed slice views added to the early ones (0.165 and
# 0.080 ns) and what sign-off's parasitics added to the global-route
# estimate (0.13 and 0.045 ns). One buffer chain cannot meet both corners,
# since it adds about 0.45 of its slow delay at the fast corner, so each
# partition ends with equal and opposite errors at the two corners.
export ITE_CLOCK_PARTITION_LEAD = 0.40 0.22
export ITE_CLOCK_PARTITION_LEG  = 1000
export ITE_CLOCK_WIRE_LAYER     = Metal4

# Registers on branches of their own, with their lead over their clock's
# register mean at slow and fast. The switched slices' reset register must
# launch early enough for the slice view's 2.66 ns recovery time at rst_n,
# with the slices leading the mean as set above, and stay within sign-off's
# port skew limit of 1.2 ns in scan_shift, where every scan register is a
# port register: a lead of 1.20 ns read 1.258 ns at sign-off (run r45),
# while the slices' rst_n kept 2.76 ns of slack or more in the ECO stage's
# timing of that top. The reset synchronizer's outputs (stage2 asserts the
# core reset and edge_stage2 releases it; edge_stage2 is named in full, since
# the buffers that placement adds on its net take its name), which also reach
# rst_n, and the phy clamp enables only need to be on time. The ring bypass registers stay on the ring_clk tree 0.6 ns
# after its mean: their paths have 7 ns of setup slack, and moved to the
# mean they traded the hold from slice 1's ring outputs into them (-0.23 ns
# at fast) for a miss of -0.27 ns into the top's ring output (run r36).
export ITE_CLOCK_EARLY_SINKS = u_power_ctrl/reset_hold*  1.10 0.49 \
                               u_rst_sync/stage2*        0.20 0.09 \
                               u_rst_sync/edge_stage2$$_DFF_P_ 0.20 0.09 \
                               u_power_ctrl/isolate_phy* 0.10 0.04

# A clock gate whose registers on these ports' paths lead the clock's
# register mean by more than ITE_CLOCK_GATE_LEAD at the slow corner gets
# delay buffers at its output up to the mean. Sign-off allows 0.5 ns. Run
# r37's host completion registers led by 0.47 ns at the tree and 0.51 at
# sign-off. The host descriptor registers, which led by up to 0.24 ns at
# sign-off, are left alone, since their input hold had only 0.065 ns at
# the fast corner there and a later clock would take it.
export ITE_CLOCK_GATE_PORTS = host_* phy_* mbist_*
export ITE_CLOCK_GATE_LEAD  = 0.30

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(ITE_FLOW)/common/post_cts.tcl
export POST_DETAIL_PLACE_TCL  = $(ITE_FLOW)/common/connect_supplies.tcl
export ITE_SDC                = $(SDC_FILE)
export ITE_SETUP_ITERATIONS   = 300

# A margin of 0.03 ns left nothing at sign-off on this kit
export HOLD_SLACK_MARGIN  = 0.06
export SETUP_SLACK_MARGIN = 0.0

# Repair after the tree works on the worst fifth of the endpoints and skips
# the last-gasp pass, which stalled for 20 minutes on this die (run r07)
export TNS_END_PERCENT = 20
export SKIP_LAST_GASP  = 1

# Repair at global route stays on. Without it run r28's routed top kept
# 231 slew and 107 capacitance misses, and setup read -3.13 ns at global
# route on the SRAM row of run r27 (1.79 ns slews on the allocator's
# registers after repair from placement parasitics). On run r27's tree
# database it took the TNS of the worst fifth from -254 to -25 ns and added
# 560 hold buffers, in 36 minutes at four threads.
export SKIP_INCREMENTAL_REPAIR = 0
export POST_GLOBAL_ROUTE_TCL   = $(ITE_FLOW)/common/post_grt.tcl

# The removal of rebuffer chains in post_grt.tcl stops the top's global
# route: after 15 removals the removal's own parasitic update met a joined
# net with disconnected segments (GRT-0267, run r33). Run r29's top had
# one chain of three, so the top keeps its chains.
export ITE_KEEP_REBUFFER_CHAINS = 1

# Wire parasitics calibrated to sign-off's extraction, as for the slice. On
# run r16's routes the platform's values put the 200 largest nets of the top
# at 0.59 of their extracted capacitance, and these at 1.02. The top repairs
# nothing at global route, so only its reports there change.
export LAYER_PARASITICS_FILE = $(ITE_FLOW)/common/layer_rc.tcl

# ---------------------------------------------------------------------------
# Routing and fill
# ---------------------------------------------------------------------------

# Decap cells break the kit's rule M1.b, so fill uses filler cells alone
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

export PRE_FINAL_REPORT_TCL  = $(ITE_FLOW)/ite_top/final_report.tcl
export POST_FINAL_REPORT_TCL = $(ITE_FLOW)/ite_top/final_timing.tcl

# The final report extracts the parasitics that the own checks and the
# hand-off read. Its drop analysis of VDD and VSS is left out, since
# sign-off's ir check and the current-density script analyse every rail,
# VDD_SW included. On run r33's tree database the two nets took 78 s at
# four threads.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# The unturned SRAM stack of run r10 left global routing with 21,423
# overflows after five rounds, and the turned pairs 2,993 (run r13) and
# later 9,768 after fifteen, where the SRAM row left 37 (run r27). Routing
# goes on with what fifteen rounds leave. The detailed router's
# first round took over 100 minutes at four threads with about 24,000
# violations (run r13). After two rounds run r20 left 3,163 violations and
# 646 LVS shorts, 41 minutes in at seven threads, while the routed slice,
# which the top's last stage waits for, came 30 minutes later: the router
# now stops after its sixth round, the later rounds working only where
# violations are left.
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 6

# Antenna repair. The slice's abstract carries no antenna values, so
# pre_grt.tcl places a diode beside every slice input and beside every gate
# that a slice output drives before global routing (2,515 on run r29's top).
# Repair at global route stays off: on run r27's database it inserted 713
# jumpers and 710 diodes, and the reroute of their nets stopped after 27
# minutes at four threads on GRT-0232 (congestion too high). Repair follows
# detailed routing instead, each round rerunning the detailed router. Its
# reroute of the diodes' nets must run without the congestion switch: with
# it, the detailed router then stopped on DRT-0352 (input route guides are
# congested) on run r29's routed top, and without it the reroute passed.
export PRE_GLOBAL_ROUTE_TCL         = $(ITE_FLOW)/ite_top/pre_grt.tcl
export ITE_DIODE_PARTITIONS         = ite_slice
export SKIP_ANTENNA_REPAIR          = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
