# ---------------------------------------------------------------------------
# Makefile : build, test and sign-off of the task engine
# ---------------------------------------------------------------------------

SHELL   := /bin/bash
ROOT    := $(abspath .)
BUILD   := $(ROOT)/build
THREADS ?= 11

RTL_COMMON := $(sort $(wildcard rtl/common/*.v))
RTL_SLICE  := $(sort $(wildcard rtl/slice/*.v))
RTL_TOP    := $(sort $(wildcard rtl/top/*.v))
RTL        := $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP)

.PHONY: help lint model ci ci-flow test signoff

help:
	@echo "make ci        continuous-integration checks (the README's test command)"
	@echo "make lint      verilator lint of the whole RTL"
	@echo "make model     Murphi models of the tag protocol and the dispatch pipeline"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"

# ---------------------------------------------------------------------------
# RTL
# ---------------------------------------------------------------------------

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --top-module ite_top \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	    $(RTL) 2>&1 | tee $(BUILD)/lint.log

# ---------------------------------------------------------------------------
# Models (outside CI)
# ---------------------------------------------------------------------------

model:
	bash model/murphi/run.sh

# ---------------------------------------------------------------------------
# Own simulation checks (reset, scan, power-off)
# ---------------------------------------------------------------------------

include scripts/sim/checks.mk

# ---------------------------------------------------------------------------
# Physical flow (OpenROAD-flow-scripts)
# ---------------------------------------------------------------------------

ORFS          = TMPDIR=/tmp TERM=xterm $(MAKE) -f $(FLOW_HOME)/Makefile
SLICE_VARIANT ?= base
TOP_VARIANT   ?= base
SLICE_VIEWS   ?= $(BUILD)/views
TOP_VIEWS     ?= $(BUILD)/views_early
SLICE_FLOW    = cd $(BUILD)/flow_slice && $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/ite_slice/config.mk \
                FLOW_VARIANT=$(SLICE_VARIANT) NUM_CORES=$(THREADS)
TOP_FLOW      = cd $(BUILD)/flow_top && $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/ite_top/config.mk \
                FLOW_VARIANT=$(TOP_VARIANT) SLICE_VIEWS=$(TOP_VIEWS) SLICE_GDS=$(SLICE_VIEWS)/ite_slice.gds \
                NUM_CORES=$(THREADS)
SLICE_RESULTS = $(BUILD)/flow_slice/results/ihp-sg13g2/ite_slice/$(SLICE_VARIANT)

# The routed slice that sign-off, the top and the own checks read: the ECO
# stage's variant where it ran and passed its check, else the flow's
SLICE_FINAL_FILE     = $(BUILD)/slice_variant
SLICE_FINAL_VARIANT ?= $(shell cat $(SLICE_FINAL_FILE) 2>/dev/null || echo $(SLICE_VARIANT))
SLICE_FINAL          = $(BUILD)/flow_slice/results/ihp-sg13g2/ite_slice/$(SLICE_FINAL_VARIANT)
TOP_RESULTS   = $(BUILD)/flow_top/results/ihp-sg13g2/ite_top/$(TOP_VARIANT)

# The routed top that sign-off, the simulation and own checks, the pictures
# and the hand-off read: the ECO stage's variant where its check passed,
# else the flow's
TOP_FINAL_FILE     = $(BUILD)/top_variant
TOP_FINAL_VARIANT ?= $(shell cat $(TOP_FINAL_FILE) 2>/dev/null || echo $(TOP_VARIANT))
TOP_FINAL          = $(BUILD)/flow_top/results/ihp-sg13g2/ite_top/$(TOP_FINAL_VARIANT)
VIEW_SOURCE  ?= 4_cts

.PHONY: slice-place slice-cts slice-views slice-view-files slice-early-views top-synth top-place top-route floorplan-check
.PHONY: slice-pins top-floorplan top-back
.PHONY: top-floorplan-check top-floorplan-check-bad

slice-place:
	mkdir -p $(BUILD)/flow_slice
	$(SLICE_FLOW) SKIP_REPORT_METRICS=1 place

# The I/O placer (3_2_place_iop) fixes the slice's pins, and neither
# placement nor the tree moves them: run r33's views of that database, of
# the placed slice and of the tree carry the same LEF. The top's synthesis
# and floorplan read only the slice's pins and outline, so they run on these
# views beside the slice's placement and tree.
SLICE_PIN_VIEWS = $(BUILD)/views_pins

slice-pins:
	mkdir -p $(BUILD)/flow_slice
	$(SLICE_FLOW) SKIP_REPORT_METRICS=1 3_2_place_iop
	$(MAKE) slice-view-files VIEW_SOURCE=3_2_place_iop SLICE_VIEWS=$(SLICE_PIN_VIEWS)

# The tree step reads 3_place.odb, and timing repair follows the tree in
# post_cts.tcl, so no repair step runs between them
slice-cts: slice-place
	$(SLICE_FLOW) SKIP_REPORT_METRICS=1 cts

slice-views: slice-cts
	$(MAKE) slice-view-files

# Slice LEF and Liberty for the top, one corner a session (several corners
# in one session give the fast view the slow clock-to-output)
slice-view-files:
	mkdir -p $(SLICE_VIEWS)
	for corner in slow typ fast; do \
	    VIEW_ODB=$(SLICE_RESULTS)/$(VIEW_SOURCE).odb VIEW_CORNER=$$corner VIEW_DIR=$(SLICE_VIEWS) \
	    VIEW_SDC=$(ROOT)/constraints/ite_slice.sdc \
	        openroad -no_init -exit flow/ite_slice/views.tcl > $(SLICE_VIEWS)/ite_slice_$$corner.log 2>&1 || exit 1; \
	done

# The top's flow reads views of the slice after its tree. Their outline,
# pins and obstructions are those of the routed slice, so the top can be
# placed and routed while the slice routes. Only the GDS merge needs the
# routed slice, and sign-off reads the routed slice's views.
slice-early-views: $(TOP_VIEWS)/ite_slice.lef

$(TOP_VIEWS)/ite_slice.lef: $(SLICE_RESULTS)/4_cts.odb
	$(MAKE) slice-view-files VIEW_SOURCE=4_cts SLICE_VIEWS=$(TOP_VIEWS)

top-synth:
	mkdir -p $(BUILD)/flow_top
	$(TOP_FLOW) SKIP_REPORT_METRICS=1 synth

top-place: slice-early-views
	mkdir -p $(BUILD)/flow_top
	$(TOP_FLOW) SKIP_REPORT_METRICS=1 place

top-route: slice-early-views
	mkdir -p $(BUILD)/flow_top
	$(TOP_FLOW) route

top-floorplan:
	mkdir -p $(BUILD)/flow_top
	$(TOP_FLOW) SKIP_REPORT_METRICS=1 floorplan

# Placement to routing on the tree-stage views, after a floorplan made on
# the pin views. The steps are run by name, since make would otherwise
# rebuild synthesis and floorplan for the newer views. Where the two LEFs
# differ, synthesis and floorplan are run again on the tree-stage views.
top-back: slice-early-views
	cmp -s $(SLICE_PIN_VIEWS)/ite_slice.lef $(TOP_VIEWS)/ite_slice.lef || $(MAKE) top-floorplan
	$(TOP_FLOW) do-place do-cts do-route

floorplan-check:
	CHECK_LEVEL=ite_slice CHECK_ODB=$(SLICE_RESULTS)/3_place.odb \
	    openroad -no_init -exit scripts/check_floorplan.tcl

top-floorplan-check:
	CHECK_LEVEL=ite_top CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_LIBS=$(TOP_VIEWS)/ite_slice_slow.lib \
	    openroad -no_init -exit scripts/check_floorplan.tcl

# Bad input: the placed top with two of its SRAMs swapped
top-floorplan-check-bad:
	mkdir -p $(OWN)/cases
	CASE_ODB=$(TOP_RESULTS)/3_place.odb CASE_OUT=$(OWN)/cases/top_sram_row_swapped.odb \
	    openroad -no_init -exit tests/cases/floorplan_sram_row_swapped.tcl
	! CHECK_LEVEL=ite_top CHECK_ODB=$(OWN)/cases/top_sram_row_swapped.odb CHECK_LIBS=$(TOP_VIEWS)/ite_slice_slow.lib \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(OWN)/cases/top_sram_row_swapped.log
	grep -q "^FAIL sram_row: 4 SRAMs: order from the west ctx_a sas ctx_b attr" $(OWN)/cases/top_sram_row_swapped.log

# ECO stage on the routed slice (not part of the whole run)
include flow/ite_slice/eco.mk

# ECO stage on the routed top (not part of the whole run yet)
include flow/ite_top/eco.mk

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

CI_OUT = $(BUILD)/ci

# Benches run beside the flow; the flow part alone is ci-flow
ci:
	rm -rf $(CI_OUT)
	mkdir -p $(CI_OUT)
	signoff lock
	signoff run signoff/ite_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/slice_bench \
	    > $(CI_OUT)/slice_bench.log 2>&1 & slice_job=$$!; \
	signoff run signoff/ite_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/top_bench \
	    > $(CI_OUT)/top_bench.log 2>&1 & top_job=$$!; \
	$(MAKE) ci-flow THREADS=6 > $(CI_OUT)/flow.log 2>&1; flow=$$?; \
	wait $$slice_job; slice=$$?; wait $$top_job; top=$$?; \
	tail -25 $(CI_OUT)/slice_bench.log; tail -25 $(CI_OUT)/top_bench.log; tail -40 $(CI_OUT)/flow.log; \
	test $$flow -eq 0 -a $$slice -eq 0 -a $$top -eq 0

# Slice through global placement, quick slice views from the placed slice,
# top synthesis on them, then the floorplan check and both early runs
ci-flow:
	mkdir -p $(CI_OUT)
	$(MAKE) slice-place SLICE_VARIANT=ci
	$(MAKE) slice-view-files SLICE_VARIANT=ci VIEW_SOURCE=3_place SLICE_VIEWS=$(CI_OUT)/views
	$(MAKE) top-synth TOP_VARIANT=ci TOP_VIEWS=$(CI_OUT)/views THREADS=1 > $(CI_OUT)/top_synth.log 2>&1 & synth_job=$$!; \
	$(MAKE) floorplan-check SLICE_VARIANT=ci; check=$$?; \
	signoff run signoff/ite_slice.toml --early $(BUILD)/flow_slice/results/ihp-sg13g2/ite_slice/ci/3_place.odb; early=$$?; \
	wait $$synth_job; synth=$$?; tail -5 $(CI_OUT)/top_synth.log; \
	test $$check -eq 0 -a $$early -eq 0 -a $$synth -eq 0
	signoff run signoff/ite_top.toml -D views=$(CI_OUT)/views --early $(BUILD)/flow_top/results/ihp-sg13g2/ite_top/ci/1_2_yosys.v

# ---------------------------------------------------------------------------
# Whole run: both levels to GDS, then sign-off and own checks
# ---------------------------------------------------------------------------

.PHONY: slice-final top-final signoff signoff-runs

# The ECO stage follows the routed slice: hold buffers and antenna diodes
# on extracted parasitics, kept only where its check against the flow's
# result passes. The routed slice's LEF is compared with the early one that
# the top was built on; the differences are logged for the run's record.
slice-final: slice-cts
	$(SLICE_FLOW) finish
	mkdir -p $(BUILD)/logs
	if $(MAKE) slice-eco > $(BUILD)/logs/slice_eco.log 2>&1; then echo eco; else echo $(SLICE_VARIANT); fi > $(SLICE_FINAL_FILE)
	tail -12 $(BUILD)/logs/slice_eco.log
	$(MAKE) slice-view-files VIEW_SOURCE=6_final SLICE_VARIANT=$$(cat $(SLICE_FINAL_FILE))
	mkdir -p $(BUILD)/logs
	-diff $(TOP_VIEWS)/ite_slice.lef $(SLICE_VIEWS)/ite_slice.lef > $(BUILD)/logs/slice_lef_early_routed.diff

# The GDS merge reads the routed slice's GDS
top-final:
	test -f $(SLICE_VIEWS)/ite_slice.gds
	$(TOP_FLOW) do-finish do-gds

# The slice is judged first, since the top's levels check reads its run.
# A failed run does not stop the next; the target fails at the end.
SIGNOFF_OUT = $(BUILD)/signoff

signoff-runs:
	status=0; \
	signoff run signoff/ite_slice.toml -j $(THREADS) || status=1; \
	signoff run signoff/ite_top.toml -j $(THREADS) || status=1; \
	exit $$status

# The top's synthesis and floorplan run on the slice's pin views beside the
# slice's placement and tree (about 5 minutes earlier than after the tree,
# run r33). After the slice's tree, the top is placed and routed on the
# slice's early views while the slice routes. Once the slice is routed, its
# sign-off runs beside the top's last stage (the GDS merge reads the routed
# slice). The top is judged last, since its levels check reads the slice's
# run. Both runs write their figures to runs/signoff.csv, which is committed
# with the run's record. Thread counts are pinned for each step so that a
# run repeats exactly: the slice's placement and tree take 15 threads beside
# the top's synthesis and floorplan on 7, the 15 cores are shared 8 + 7
# while both levels route, and 8 + 7 while the slice is judged beside the
# top's last stage; the top's sign-off slots take 8 + 3 + 2 (then 1 for
# LVS) + 1, beside the simulation checks on one, the DRC slot from the GDS
# merge on. A failed top-final still goes on to sign-off, which then fails
# on what is missing.
SLICE_EARLY_THREADS = 15
SLICE_ROUTE_THREADS = 8
TOP_ROUTE_THREADS   = 7
SLICE_JUDGE_THREADS = 8

signoff:
	$(MAKE) slice-pins THREADS=$(SLICE_EARLY_THREADS)
	mkdir -p $(BUILD)/logs
	$(MAKE) top-floorplan TOP_VIEWS=$(SLICE_PIN_VIEWS) THREADS=$(TOP_ROUTE_THREADS) > $(BUILD)/logs/top_floorplan.log 2>&1 & floorplan_job=$$!; \
	$(MAKE) slice-cts THREADS=$(SLICE_EARLY_THREADS) && $(MAKE) slice-early-views; slice=$$?; \
	wait $$floorplan_job || { tail -40 $(BUILD)/logs/top_floorplan.log; exit 1; }; \
	test $$slice -eq 0
	status=0; \
	$(MAKE) top-back THREADS=$(TOP_ROUTE_THREADS) > $(BUILD)/logs/top_route.log 2>&1 & top_job=$$!; \
	$(MAKE) slice-final THREADS=$(SLICE_ROUTE_THREADS) > $(BUILD)/logs/slice_final.log 2>&1 || { kill $$top_job; tail -40 $(BUILD)/logs/slice_final.log; exit 1; }; \
	signoff run signoff/ite_slice.toml -D variant=$$(cat $(SLICE_FINAL_FILE)) -j $(SLICE_JUDGE_THREADS) --record \
	    > $(BUILD)/logs/signoff_ite_slice.log 2>&1 & slice_judge=$$!; \
	wait $$top_job || { tail -40 $(BUILD)/logs/top_route.log; wait $$slice_judge; exit 1; }; \
	$(MAKE) top-final THREADS=$(TOP_ROUTE_THREADS) > $(BUILD)/logs/top_final.log 2>&1 || { status=1; tail -40 $(BUILD)/logs/top_final.log; }; \
	$(MAKE) top-eco-final THREADS=$(TOP_ROUTE_THREADS) > $(BUILD)/logs/top_eco_final.log 2>&1 || status=1; \
	wait $$slice_judge || status=1; \
	tail -3 $(BUILD)/logs/signoff_ite_slice.log; \
	$(MAKE) checks CHECK_TOP_NETLIST=$(BUILD)/flow_top/results/ihp-sg13g2/ite_top/$$(cat $(TOP_FINAL_FILE))/6_final.v CHECK_SLICE_NETLIST=$(BUILD)/flow_slice/results/ihp-sg13g2/ite_slice/$$(cat $(SLICE_FINAL_FILE))/6_final.v \
	    > $(BUILD)/logs/checks.log 2>&1 & checks_job=$$!; \
	$(MAKE) top-judge || status=1; \
	wait $$checks_job || { status=1; tail -20 $(BUILD)/logs/checks.log; }; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) pictures || status=1; \
	exit $$status

# The top's sign-off is one whole run of the command, so that its last line
# is the verdict of every check (only SIGNOFF PASS signs the top off). It
# runs once the slice's run has ended, since its levels check reads that
# run, beside the simulation checks on one thread. Its DRC decks (2 h 43 min
# on one thread at the top, run r28, and up to 20 GB) and LVS (13 GB) may
# meet, within the machine's 47 GB.
#
# top-judge-parts judges the top in parts while working, each part with a
# folder of its own (TOP_JUDGE_SLOTS: slots side by side, parts of a slot
# one after another, each part as checks:threads). A part's verdict is
# PARTIAL and signs nothing off. LVS and DRC record no figures, so those
# parts run without --record (the record check stops them otherwise, run
# r33).
TOP_JUDGE_THREADS = 14
TOP_JUDGE_SLOTS   = drc:3 routing,antenna,grid:2+lvs:1 power,ir:1 function,logic,placement,macros,timing,project:8
TOP_IR_PART      ?= ite_top
TOP_IR_REPORT     = $(SIGNOFF_OUT)/$(TOP_IR_PART)/report.json

.PHONY: top-judge top-judge-parts

top-judge:
	mkdir -p $(BUILD)/logs
	signoff run signoff/ite_top.toml -D variant=$(TOP_FINAL_VARIANT) -j $(TOP_JUDGE_THREADS) --record --out $(SIGNOFF_OUT)/ite_top \
	    > $(BUILD)/logs/signoff_ite_top.log 2>&1; status=$$?; \
	tail -3 $(BUILD)/logs/signoff_ite_top.log; \
	exit $$status

top-judge-parts:
	mkdir -p $(BUILD)/logs
	status=0; jobs=""; \
	for slot in $(TOP_JUDGE_SLOTS); do \
	    ( slot_status=0; \
	      for part in $${slot//+/ }; do \
	          checks=$${part%%:*}; threads=$${part##*:}; name=$${checks##*,}; \
	          record=--record; case $$checks in lvs|drc) record=;; esac; \
	          signoff run signoff/ite_top.toml -D variant=$(TOP_FINAL_VARIANT) --only $$checks -j $$threads $$record --out $(SIGNOFF_OUT)/ite_top_$$name \
	              > $(BUILD)/logs/signoff_ite_top_$$name.log 2>&1 || slot_status=1; \
	          tail -3 $(BUILD)/logs/signoff_ite_top_$$name.log; \
	      done; \
	      exit $$slot_status ) & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do \
	    wait $$job || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Own checks on the routed levels
# ---------------------------------------------------------------------------

OWN = $(BUILD)/own

.PHONY: own-checks own-checks-bad flat-timing current-density slice-utilization ir-sum clock-report antenna-strict
.PHONY: flat-timing-bad current-density-bad slice-utilization-bad ir-sum-bad antenna-strict-bad

own-checks:
	status=0; \
	for check in flat-timing current-density slice-utilization ir-sum clock-report antenna-strict; do \
	    $(MAKE) $$check || status=1; \
	done; \
	exit $$status

own-checks-bad: flat-timing-bad current-density-bad slice-utilization-bad ir-sum-bad antenna-strict-bad

# Flat timing reads netlists written again from the final databases with
# the antenna diodes kept, since each level's SPEF routes nets through them
FLAT_NETLISTS = $(OWN)/flat_netlists
FLAT_INPUTS   = FLAT_TOP_NETLIST=$(FLAT_NETLISTS)/ite_top.v FLAT_SLICE_NETLIST=$(FLAT_NETLISTS)/ite_slice.v \
                FLAT_TOP_SPEF=$(TOP_FINAL)/6_final.spef FLAT_SLICE_SPEF=$(SLICE_FINAL)/6_final.spef

$(FLAT_NETLISTS)/ite_top.v: $(TOP_FINAL)/6_final.odb
$(FLAT_NETLISTS)/ite_slice.v: $(SLICE_FINAL)/6_final.odb
$(FLAT_NETLISTS)/%.v:
	mkdir -p $(@D)
	NETLIST_ODB=$^ NETLIST_OUT=$@.part openroad -no_init -threads 1 -exit scripts/flat_netlist.tcl > $(@:.v=.log) 2>&1
	mv $@.part $@

flat-timing: $(FLAT_NETLISTS)/ite_top.v $(FLAT_NETLISTS)/ite_slice.v
	$(FLAT_INPUTS) FLAT_OUT=$(OWN)/flat_timing sta -no_init -exit scripts/flat_timing.tcl

# The slice runs first: the top's run reads the slice's power from its summary
CD_SLICE = CD_LEVEL=ite_slice CD_ODB=$(SLICE_FINAL)/6_final.odb CD_SPEF=$(SLICE_FINAL)/6_final.spef
CD_TOP   = CD_LEVEL=ite_top CD_ODB=$(TOP_FINAL)/6_final.odb CD_SPEF=$(TOP_FINAL)/6_final.spef

current-density:
	$(CD_SLICE) CD_WORKLOAD_REPORT=$(SIGNOFF_OUT)/ite_slice/report.json CD_OUT=$(OWN)/current_density/ite_slice \
	    openroad -no_init -threads 2 -exit scripts/current_density.tcl
	$(CD_TOP) CD_WORKLOAD_REPORT=$(TOP_IR_REPORT) CD_OUT=$(OWN)/current_density/ite_top \
	    CD_SLICE_SUMMARY=$(OWN)/current_density/ite_slice/summary.txt \
	    openroad -no_init -threads 2 -exit scripts/current_density.tcl

# Utilization as the specification defines it, against 53% +- 1
slice-utilization:
	UTIL_BAND="52 54" UTIL_ODB=$(SLICE_FINAL)/6_final.odb openroad -no_init -exit scripts/slice_utilization.tcl

ir-sum:
	python3 scripts/ir_sum.py --top $(TOP_IR_REPORT) --slice $(SIGNOFF_OUT)/ite_slice/report.json

CELL_LIBS  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIBS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Clock arrival by group at each corner, one session a corner
CELL_CORNER_slow = slow_1p08V_125C
CELL_CORNER_fast = fast_1p32V_m40C
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_fast = fast_1p32V_m55C
SLICE_CLOCK_GROUPS = phy phy_* clk req req_* clk ret ret_* clk ring_in ring_in* ring_clk ring_out ring_out* ring_clk
TOP_CLOCK_GROUPS   = host host_* clk phy phy_* clk ring_in ring_in* ring_clk ring_out ring_out* ring_clk
TOP_SLICE_PINS     = req_* clk ret_* clk ring_in* ring_clk ring_out* ring_clk

clock-report:
	mkdir -p $(OWN)
	status=0; \
	for corner in slow fast; do \
	    case $$corner in slow) cells=$(CELL_CORNER_slow); srams=$(SRAM_CORNER_slow);; \
	                     fast) cells=$(CELL_CORNER_fast); srams=$(SRAM_CORNER_fast);; esac; \
	    REPORT_ODB=$(SLICE_FINAL)/6_final.odb REPORT_SPEF=$(SLICE_FINAL)/6_final.spef \
	    REPORT_SDC=$(ROOT)/constraints/ite_slice.sdc REPORT_CORNER=$$corner REPORT_OUT=$(OWN)/clock_ite_slice.$$corner.txt \
	    REPORT_PORT_GROUPS="$(SLICE_CLOCK_GROUPS)" \
	    REPORT_LIBS="$(CELL_LIBS)/sg13g2_stdcell_$$cells.lib $(SRAM_LIBS)/RM_IHPSG13_1P_64x64_c2_bm_bist_$$srams.lib $(SRAM_LIBS)/RM_IHPSG13_1P_256x32_c2_bm_bist_$$srams.lib" \
	        openroad -no_init -threads 1 -exit scripts/clock_report.tcl || status=1; \
	    REPORT_ODB=$(TOP_FINAL)/6_final.odb REPORT_SPEF=$(TOP_FINAL)/6_final.spef \
	    REPORT_SDC=$(ROOT)/constraints/ite_top.sdc REPORT_CORNER=$$corner REPORT_OUT=$(OWN)/clock_ite_top.$$corner.txt \
	    REPORT_PORT_GROUPS="$(TOP_CLOCK_GROUPS)" REPORT_PARTITION_PINS="$(TOP_SLICE_PINS)" \
	    REPORT_LIBS="$(CELL_LIBS)/sg13g2_stdcell_$$cells.lib $(SRAM_LIBS)/RM_IHPSG13_1P_256x64_c2_bm_bist_$$srams.lib $(SLICE_VIEWS)/ite_slice_$$corner.lib" \
	        openroad -no_init -threads 1 -exit scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

# Stricter copy of the kit's antenna deck on each level's GDS, one thread
# each. Run r33's routed slice took 19 minutes and 4.2 GB. The top's run on
# r33 was stopped after 9 minutes at 5.8 GB, still growing, when the machine
# ran short of memory beside the top's sign-off, so run it only after that.
antenna-strict:
	status=0; \
	python3 scripts/antenna_strict.py --gds $(SLICE_FINAL)/6_final.gds --top ite_slice \
	    --out $(OWN)/antenna_strict/ite_slice || status=1; \
	python3 scripts/antenna_strict.py --gds $(TOP_FINAL)/6_final.gds --top ite_top \
	    --out $(OWN)/antenna_strict/ite_top || status=1; \
	exit $$status

# Both bad inputs are timed in func at the slow corner alone, side by side:
# a slice SPEF without nets, and slice 2 left without its SPEF
FLAT_LEFT_OUT = $(foreach slice,0 1 3,u_slice_$(slice) $(SLICE_FINAL)/6_final.spef)

flat-timing-bad: $(FLAT_NETLISTS)/ite_top.v $(FLAT_NETLISTS)/ite_slice.v
	mkdir -p $(OWN)/cases
	$(FLAT_INPUTS) FLAT_SLICE_SPEF=tests/cases/flat_timing_slice_no_nets.spef FLAT_MODES=func FLAT_CORNERS=slow \
	    FLAT_OUT=$(OWN)/cases/flat_timing_no_nets sta -no_init -exit scripts/flat_timing.tcl \
	    > $(OWN)/cases/flat_timing_no_nets.log 2>&1 & no_nets=$$!; \
	$(FLAT_INPUTS) FLAT_SLICE_SPEFS="$(FLAT_LEFT_OUT)" FLAT_MODES=func FLAT_CORNERS=slow \
	    FLAT_OUT=$(OWN)/cases/flat_timing_slice_2_left_out sta -no_init -exit scripts/flat_timing.tcl; left_out=$$?; \
	wait $$no_nets; no_nets=$$?; \
	test $$no_nets -ne 0 -a $$left_out -ne 0
	grep -q "^FAIL func slow: [0-9]* drivers without full parasitics" $(OWN)/cases/flat_timing_no_nets/summary.txt
	grep -q "^FAIL func slow: [0-9]* drivers without full parasitics" $(OWN)/cases/flat_timing_slice_2_left_out/summary.txt

current-density-bad:
	! $(CD_SLICE) CD_WORKLOAD_REPORT=tests/cases/current_density_hot_workload.json \
	    CD_OUT=$(OWN)/cases/current_density_hot openroad -no_init -threads 2 -exit scripts/current_density.tcl
	grep -q "^FAIL VDD Metal1:" $(OWN)/cases/current_density_hot/summary.txt

slice-utilization-bad:
	! UTIL_BAND="52 54" UTIL_DEF=tests/cases/slice_utilization_overfull.def \
	    UTIL_SUMMARY=$(OWN)/cases/slice_utilization_overfull.txt openroad -no_init -exit scripts/slice_utilization.tcl
	grep -q "utilization 58.00 % outside" $(OWN)/cases/slice_utilization_overfull.txt

ir-sum-bad:
	! python3 scripts/ir_sum.py --top tests/cases/ir_sum_over_budget_top.json \
	    --slice tests/cases/ir_sum_over_budget_slice.json --summary $(OWN)/cases/ir_sum_over_budget.txt
	grep -q "^FAIL VDD " $(OWN)/cases/ir_sum_over_budget.txt

antenna-strict-bad:
	mkdir -p $(OWN)/cases
	klayout -zz -r tests/cases/antenna_strict_long_wire.py -rd gds=$(OWN)/cases/antenna_strict_long_wire.gds
	! python3 scripts/antenna_strict.py --gds $(OWN)/cases/antenna_strict_long_wire.gds --top antenna_long_wire \
	    --out $(OWN)/cases/antenna_strict_long_wire
	grep -q "^FAIL  *Ant.b_Metal2  *8[0-9][0-9]\.[0-9]*  antenna_long_wire" $(OWN)/cases/antenna_strict_long_wire/summary.txt

# ---------------------------------------------------------------------------
# Layout pictures for runs/
# ---------------------------------------------------------------------------

.PHONY: pictures

pictures:
	mkdir -p runs/pictures
	klayout -zz -r scripts/layout_picture.py -rd gds=$(SLICE_FINAL)/6_final.gds -rd png=runs/pictures/ite_slice_final.png
	klayout -zz -r scripts/layout_picture.py -rd gds=$(TOP_FINAL)/6_final.gds -rd png=runs/pictures/ite_top_final.png

# ---------------------------------------------------------------------------
# Hand-off views of both levels, collected from one run's build
# ---------------------------------------------------------------------------

# The run's build is BUILD (or the *_RESULTS, SLICE_VIEWS and SIGNOFF_OUT
# variables), HANDOFF_REPO the clone that built it, and HANDOFF_RUN its
# name. Nothing of the flow is run again: a missing input stops the target.
HANDOFF      ?= $(BUILD)/handoff
HANDOFF_LOGS ?= $(HANDOFF)_logs
HANDOFF_REPO ?= $(ROOT)
CORNERS       = slow typ fast
CELL_CORNER_typ = typ_1p20V_25C
SRAM_CORNER_typ = typ_1p20V_25C

# Sign-off times the slow corner with maximum and the fast with minimum RC.
# The kit qualifies one rule set, the nominal one that the flow extracts
# with; its generated min and max sets read three times its capacitance on
# the routed slice. The corners' parasitics are the flow's extraction with
# the capacitance unit scaled, as sign-off's own extraction of run r29 is.
SPEF_SCALE_slow = 1.12
SPEF_SCALE_typ  = 1
SPEF_SCALE_fast = 0.88

cell_lib   = $(CELL_LIBS)/sg13g2_stdcell_$(CELL_CORNER_$1).lib
sram_lib   = $(SRAM_LIBS)/RM_IHPSG13_1P_$2_c2_bm_bist_$(SRAM_CORNER_$1).lib
slice_libs = $(call cell_lib,$1) $(call sram_lib,$1,64x64) $(call sram_lib,$1,256x32)
top_libs   = $(call cell_lib,$1) $(call sram_lib,$1,256x64) $(SLICE_VIEWS)/ite_slice_$1.lib

HANDOFF_INPUTS = $(SLICE_FINAL)/6_final.gds $(SLICE_FINAL)/6_final.odb $(SLICE_FINAL)/6_final.v $(SLICE_FINAL)/6_final.spef \
                 $(SLICE_VIEWS)/ite_slice.lef $(foreach corner,$(CORNERS),$(SLICE_VIEWS)/ite_slice_$(corner).lib) \
                 $(TOP_FINAL)/6_final.gds $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef \
                 $(SIGNOFF_OUT)/ite_slice/report.json $(SIGNOFF_OUT)/ite_top/report.json $(TOP_IR_REPORT)

.PHONY: handoff handoff-inputs handoff-view-check handoff-manifest

handoff-inputs:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: name the run, HANDOFF_RUN=..."; exit 1; }
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	    test -s $$file || { echo "handoff: missing $$file"; missing=1; }; \
	done; \
	exit $$missing
	git -C $(HANDOFF_REPO) rev-parse HEAD

define top_view
	VIEW_ODB=$(TOP_FINAL)/6_final.odb VIEW_CORNER=$1 VIEW_DIR=$(HANDOFF)/ite_top \
	VIEW_SDC=$(ROOT)/constraints/ite_top.sdc VIEW_SPEF=$(HANDOFF)/ite_top/ite_top_$1.spef \
	VIEW_LIBS="$(call top_libs,$1)" VIEW_ABSTRACT=$(if $(filter typ,$1),1,0) \
	    openroad -no_init -threads 2 -exit flow/ite_top/views.tcl > $(HANDOFF_LOGS)/views_top_$1.log 2>&1

endef

handoff: handoff-inputs
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF)/ite_slice $(HANDOFF)/ite_top $(HANDOFF_LOGS)
	cp upf/ite_top.upf $(HANDOFF)/ite_top/

# GDS, abstracts, the slice's timing views and the flow's netlists
	cp $(SLICE_FINAL)/6_final.gds $(HANDOFF)/ite_slice/ite_slice.gds
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF)/ite_top/ite_top.gds
	cp $(SLICE_VIEWS)/ite_slice.lef $(HANDOFF)/ite_slice/
	for corner in $(CORNERS); do cp $(SLICE_VIEWS)/ite_slice_$$corner.lib $(HANDOFF)/ite_slice/; done
	cp $(SLICE_FINAL)/6_final.v $(HANDOFF)/ite_slice/ite_slice.v
	cp $(TOP_FINAL)/6_final.v $(HANDOFF)/ite_top/ite_top.v

# Parasitics at each corner
	for corner in $(foreach corner,$(CORNERS),$(corner):$(SPEF_SCALE_$(corner))); do \
	    scale=$${corner#*:}; \
	    for level in slice:$(SLICE_FINAL) top:$(TOP_FINAL); do \
	        name=ite_$${level%%:*}; spef=$(HANDOFF)/$$name/$${name}_$${corner%%:*}.spef; \
	        sed "1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $$scale PF/" $${level#*:}/6_final.spef > $$spef; \
	        grep -m1 -qx "\*C_UNIT $$scale PF" $$spef || { echo "handoff: no C_UNIT line in $$spef"; exit 1; }; \
	    done; \
	done

# Netlists with supply pins, and pin orders
	NETLIST_SUPPLIES=1 NETLIST_ODB=$(SLICE_FINAL)/6_final.odb NETLIST_OUT=$(HANDOFF)/ite_slice/ite_slice_supplies.v \
	    openroad -no_init -threads 1 -exit scripts/flat_netlist.tcl > $(HANDOFF_LOGS)/netlist_slice.log 2>&1
	NETLIST_SUPPLIES=1 NETLIST_ODB=$(TOP_FINAL)/6_final.odb NETLIST_OUT=$(HANDOFF)/ite_top/ite_top_supplies.v \
	    openroad -no_init -threads 1 -exit scripts/flat_netlist.tcl > $(HANDOFF_LOGS)/netlist_top.log 2>&1
	PINS_ODB=$(SLICE_FINAL)/6_final.odb PINS_LIBS="$(call slice_libs,typ)" PINS_SDC=$(ROOT)/constraints/ite_slice.sdc \
	    PINS_OUT=$(HANDOFF)/ite_slice/ite_slice_pins.csv \
	    openroad -no_init -threads 1 -exit scripts/pin_order.tcl > $(HANDOFF_LOGS)/pins_slice.log 2>&1
	PINS_ODB=$(TOP_FINAL)/6_final.odb PINS_LIBS="$(call top_libs,typ)" PINS_SDC=$(ROOT)/constraints/ite_top.sdc \
	    PINS_OUT=$(HANDOFF)/ite_top/ite_top_pins.csv \
	    openroad -no_init -threads 1 -exit scripts/pin_order.tcl > $(HANDOFF_LOGS)/pins_top.log 2>&1

# The top's abstract and timing views, one corner a session
	$(foreach corner,$(CORNERS),$(call top_view,$(corner)))
	$(MAKE) --no-print-directory handoff-view-check
# Each mode's constraints, resolved on the typical corner's parasitics
	for level in slice top; do \
	    case $$level in slice) odb=$(SLICE_FINAL)/6_final.odb; libs="$(call slice_libs,typ)"; modes="func scan_shift mbist";; \
	                    top) odb=$(TOP_FINAL)/6_final.odb; libs="$(call top_libs,typ)"; modes="func func_sw_off scan_shift mbist";; esac; \
	    for mode in $$modes; do \
	        SDC_ODB=$$odb SDC_LIBS="$$libs" SDC_SPEF=$(HANDOFF)/ite_$$level/ite_$${level}_typ.spef \
	        SDC_SOURCE=$(ROOT)/constraints/ite_$$level.sdc SDC_MODE=$$mode SDC_OUT=$(HANDOFF)/ite_$$level/ite_$${level}_$$mode.sdc \
	            openroad -no_init -threads 1 -exit scripts/mode_sdc.tcl > $(HANDOFF_LOGS)/sdc_$${level}_$$mode.log 2>&1 || exit 1; \
	    done; \
	done

	python3 scripts/power_summary.py --signoff $(SIGNOFF_OUT) --top-ir $(TOP_IR_PART) --out $(HANDOFF)/power.csv
	cp doc/handoff_readme.txt $(HANDOFF)/README.txt
	$(MAKE) --no-print-directory handoff-manifest

# The top's views each need clock pins and checks, and the clock tree's
# insertion delay must fall from the slow view to the fast one: a view
# written with several corners loaded carries the slow corner's delays
HANDOFF_VIEWS ?= $(foreach corner,$(CORNERS),$(HANDOFF)/ite_top/ite_top_$(corner).lib)

handoff-view-check:
	set -o pipefail; for lib in $(HANDOFF_VIEWS); do \
	    clocks=$$(grep -c "clock : true" $$lib); checks=$$(grep -c "timing_type : setup_rising" $$lib); \
	    latency=$$(awk '/max_clock_tree_path/ {found = 1} found && /values/ {gsub(/[^0-9.]/, ""); print; exit}' $$lib); \
	    echo "$$lib: $$clocks clock pins, $$checks setup checks, clock tree $$latency ns" >&2; \
	    test $$clocks -ge 2 -a $$checks -gt 0 -a -n "$$latency" || exit 1; \
	    echo $$latency; \
	done | awk 'NR > 1 && $$1 >= last {print "handoff: a faster view has no shorter clock tree"; bad = 1} {last = $$1} END {exit bad + 0}'

# Every file with its size and checksum, and the run and commit it came from
handoff-manifest:
	cd $(HANDOFF) && { \
	    echo "# hand-off of ite_top and ite_slice, run $(HANDOFF_RUN), commit $$(git -C $(HANDOFF_REPO) rev-parse HEAD)"; \
	    echo "# written by make handoff; size in bytes, sha256"; \
	    find . -type f ! -name MANIFEST.txt | sort | while read -r file; do \
	        printf '%s  %12d  %s\n' "$$(sha256sum $$file | cut -c1-64)" "$$(stat -c %s $$file)" "$${file#./}"; \
	    done; \
	} > MANIFEST.txt
	awk '!/^#/ {count++; bytes += $$2} END {printf "handoff: %d files, %.1f MB\n", count, bytes / 1e6}' $(HANDOFF)/MANIFEST.txt
