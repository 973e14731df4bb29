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
