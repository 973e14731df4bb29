# ---------------------------------------------------------------------------
# Makefile : build, test and sign-off of the task engine
# ---------------------------------------------------------------------------

SHELL   := /bin/bash
ROOT    := $(abspath .)
BUILD   := $(ROOT)/build
THREADS ?= 8

RTL_COMMON := $(sort $(wildcard rtl/common/*.v))
RTL_SLICE  := $(sort $(wildcard rtl/slice/*.v))
RTL_TOP    := $(sort $(wildcard rtl/top/*.v))
RTL        := $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP)

.PHONY: help lint model ci test signoff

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
SLICE_FLOW    = cd $(BUILD)/flow_slice && $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/ite_slice/config.mk \
                FLOW_VARIANT=$(SLICE_VARIANT) NUM_CORES=$(THREADS)
TOP_FLOW      = cd $(BUILD)/flow_top && $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/ite_top/config.mk \
                FLOW_VARIANT=$(TOP_VARIANT) SLICE_VARIANT=$(SLICE_VARIANT) NUM_CORES=$(THREADS)
SLICE_RESULTS = $(BUILD)/flow_slice/results/ihp-sg13g2/ite_slice/$(SLICE_VARIANT)
TOP_RESULTS   = $(BUILD)/flow_top/results/ihp-sg13g2/ite_top/$(TOP_VARIANT)

.PHONY: slice-place slice-cts slice-views top-place floorplan-check

slice-place:
	mkdir -p $(BUILD)/flow_slice
	$(SLICE_FLOW) SKIP_REPORT_METRICS=1 place

slice-cts: slice-place
	$(SLICE_FLOW) SKIP_REPORT_METRICS=1 do-3_6_place_repair_timing cts

# One corner a session, so that the fast view keeps its own clock-to-output
slice-views: slice-cts
	$(SLICE_FLOW) do-generate_abstract ABSTRACT_SOURCE=4_cts CORNERS=fast
	$(SLICE_FLOW) do-generate_abstract ABSTRACT_SOURCE=4_cts CORNERS=typ
	$(SLICE_FLOW) do-generate_abstract ABSTRACT_SOURCE=4_cts CORNERS=slow

top-place: slice-views
	mkdir -p $(BUILD)/flow_top
	$(TOP_FLOW) SKIP_REPORT_METRICS=1 place

floorplan-check:
	CHECK_LEVEL=ite_slice CHECK_ODB=$(SLICE_RESULTS)/3_place.odb \
	    openroad -no_init -exit scripts/check_floorplan.tcl

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

CI_OUT = $(BUILD)/ci

ci:
	rm -rf $(CI_OUT)
	mkdir -p $(CI_OUT)
	signoff lock
	signoff run signoff/ite_slice.toml --only lock,design,bench -j 4 --out $(CI_OUT)/slice_bench \
	    > $(CI_OUT)/slice_bench.log 2>&1 & slice_job=$$!; \
	signoff run signoff/ite_top.toml --only lock,design,bench -j 4 --out $(CI_OUT)/top_bench \
	    > $(CI_OUT)/top_bench.log 2>&1 & top_job=$$!; \
	$(MAKE) slice-place SLICE_VARIANT=ci THREADS=6 > $(CI_OUT)/slice_place.log 2>&1; place=$$?; \
	wait $$slice_job; slice=$$?; wait $$top_job; top=$$?; \
	tail -25 $(CI_OUT)/slice_bench.log; tail -25 $(CI_OUT)/top_bench.log; tail -5 $(CI_OUT)/slice_place.log; \
	test $$place -eq 0 -a $$slice -eq 0 -a $$top -eq 0
	$(MAKE) floorplan-check SLICE_VARIANT=ci
	signoff run signoff/ite_slice.toml --early $(BUILD)/flow_slice/results/ihp-sg13g2/ite_slice/ci/3_place.odb
	signoff run signoff/ite_top.toml --early $(BUILD)/flow_slice/results/ihp-sg13g2/ite_slice/ci/1_2_yosys.v
