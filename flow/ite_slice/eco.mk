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
ECO_REPORTS    = $(ECO_WORK)/reports/ihp-sg13g2/ite_slice/eco
ECO_FLOW       = cd $(ECO_WORK) && $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/ite_slice/config.mk \
                 FLOW_VARIANT=eco WORK_HOME=$(ECO_WORK) NUM_CORES=$(THREADS) SKIP_REPORT_METRICS=1

.PHONY: slice-eco slice-eco-check

# The stage runs twice on one snapshot of the source (see eco.tcl): the
# scan_shift pass adds antenna diodes and hold buffers, the flow pass
# repairs hold in its own mode and reroutes the nets that changed. The
# netlist of synthesis comes with the source, so that the variant is whole
# for sign-off, and the final report and the GDS merge then run on the
# stage's 6_1_fill.odb as on any routed variant. The result is then timed
# against the source and kept only if it passes.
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
	$(MAKE) slice-eco-check

# ---------------------------------------------------------------------------
# Check of the result against the source
# ---------------------------------------------------------------------------

# Source and result are timed alike, each on its flow extraction (the final
# report's 6_final.spef), one session for each mode with both corners. A
# corner of a mode fails when its worst setup or hold slack falls more than
# ECO_MARGIN below the source's, or below ECO_GUARD where the source had
# more. A failed result is renamed, so that no later step takes it.
ECO_MODES  = func scan_shift mbist
ECO_MARGIN ?= 0.010
ECO_GUARD  ?= 0.100
ECO_TABLE   = $(ECO_REPORTS)/6_eco_check.txt

slice-eco-check:
	mkdir -p $(ECO_REPORTS)
	rm -f $(ECO_REPORTS)/6_eco_check_*.txt $(ECO_TABLE)
	for side in source eco; do \
	    if [ $$side = source ]; then folder=$(ECO_SOURCE); else folder=$(ECO_RESULTS); fi; \
	    for mode in $(ECO_MODES); do \
	        $(ECO_FLOW) NUM_CORES=1 ECO_CHECK_MODE=$$mode ECO_CHECK_ODB=$$folder/6_final.odb \
	            ECO_CHECK_SPEF=$$folder/6_final.spef ECO_CHECK_TABLE=$(ECO_REPORTS)/6_eco_check_$${side}_$$mode.txt \
	            RUN_SCRIPT=$(ROOT)/flow/ite_slice/eco_check.tcl RUN_LOG_NAME_STEM=6_eco_check_$${side}_$$mode \
	            run > /dev/null & \
	    done; \
	    wait; \
	done
	awk -v margin=$(ECO_MARGIN) -v guard=$(ECO_GUARD) -v modes=$(words $(ECO_MODES)) ' \
	    function floor(before) { return (before < guard ? before : guard) - margin } \
	    FNR == 1 { side = FILENAME ~ /_source_/ ? "source" : "eco" } \
	    NF == 4 { key = $$1 " " $$2; if (!(key in seen)) order[++count] = key; seen[key] = 1; \
	              setup[side, key] = $$3; hold[side, key] = $$4 } \
	    END { \
	        status = 0; \
	        printf "%-16s %10s %10s %10s %10s  %s\n", "mode corner", "setup", "eco", "hold", "eco", "verdict"; \
	        for (i = 1; i <= count; i++) { \
	            key = order[i]; verdict = "pass"; \
	            if (!(("source", key) in setup) || !(("eco", key) in setup)) verdict = "FAIL (missing)"; \
	            else if (setup["eco", key] < floor(setup["source", key])) verdict = "FAIL (setup)"; \
	            else if (hold["eco", key] < floor(hold["source", key])) verdict = "FAIL (hold)"; \
	            if (verdict != "pass") status = 1; \
	            printf "%-16s %10.3f %10.3f %10.3f %10.3f  %s\n", key, setup["source", key], setup["eco", key], \
	                hold["source", key], hold["eco", key], verdict; \
	        } \
	        if (count != 2 * modes) { print "FAIL: " count " of " 2 * modes " mode and corner tables"; status = 1 } \
	        exit status \
	    }' $(ECO_REPORTS)/6_eco_check_*.txt | tee $(ECO_TABLE); \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ]; then \
	    for file in $(ECO_RESULTS)/6_final.*; do mv $$file $$file.rejected; done; \
	    echo "slice-eco-check: result rejected, see $(ECO_TABLE)"; \
	fi; \
	exit $$status
