# ---------------------------------------------------------------------------
# eco.mk : repair stage on the routed slice database
# ---------------------------------------------------------------------------

# The stage reads a routed variant and writes variant eco beside it. The
# parasitics default to the flow's own extraction of the source, and a
# run can point ECO_SPEF_SLOW and ECO_SPEF_FAST at sign-off's per corner.
ECO_WORK      ?= $(BUILD)/flow_slice
ECO_SOURCE    ?= $(BUILD)/flow_slice/results/ihp-sg13g2/ite_slice/$(SLICE_VARIANT)
ECO_SPEF_SLOW ?= $(ECO_SOURCE)/6_final.spef
ECO_SPEF_FAST ?= $(ECO_SOURCE)/6_final.spef
ECO_RESULTS    = $(ECO_WORK)/results/ihp-sg13g2/ite_slice/eco
ECO_LOGS       = $(ECO_WORK)/logs/ihp-sg13g2/ite_slice/eco
ECO_FLOW       = cd $(ECO_WORK) && $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/ite_slice/config.mk \
                 FLOW_VARIANT=eco WORK_HOME=$(ECO_WORK) NUM_CORES=$(THREADS) SKIP_REPORT_METRICS=1

.PHONY: slice-eco

# The stage runs twice on one snapshot of the source (see eco.tcl): the
# scan_shift pass adds hold buffers, the flow pass repairs and routes. The
# netlist of synthesis comes with the source, so that the variant is whole
# for sign-off, and the final report and the GDS merge then run on the
# stage's 6_1_fill.odb as on any routed variant.
slice-eco:
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/6_*
	cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_SOURCE)/1_2_yosys.sdc $(ECO_RESULTS)/
	$(ECO_FLOW) ECO_MODE=scan_shift ECO_ODB=$(ECO_SOURCE)/6_final.odb \
	    ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST) \
	    RUN_SCRIPT=$(ROOT)/flow/ite_slice/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_shift run
	$(ECO_FLOW) ECO_MODE=flow ECO_ODB=$(ECO_RESULTS)/6_0_eco_shift.odb \
	    ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST) \
	    RUN_SCRIPT=$(ROOT)/flow/ite_slice/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_flow run
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report
	$(ECO_FLOW) do-gds
