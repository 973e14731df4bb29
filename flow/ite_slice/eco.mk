# ---------------------------------------------------------------------------
# eco.mk : repair stage on the routed slice database
# ---------------------------------------------------------------------------

# The stage reads a routed variant and writes variant eco beside it
ECO_WORK      ?= $(BUILD)/flow_slice
ECO_SOURCE    ?= $(BUILD)/flow_slice/results/ihp-sg13g2/ite_slice/$(SLICE_VARIANT)
ECO_RESULTS    = $(ECO_WORK)/results/ihp-sg13g2/ite_slice/eco
ECO_LOGS       = $(ECO_WORK)/logs/ihp-sg13g2/ite_slice/eco
ECO_REPORTS    = $(ECO_WORK)/reports/ihp-sg13g2/ite_slice/eco
ECO_FLOW       = cd $(ECO_WORK) && $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/ite_slice/config.mk \
                 FLOW_VARIANT=eco WORK_HOME=$(ECO_WORK) NUM_CORES=$(THREADS) SKIP_REPORT_METRICS=1

.PHONY: slice-eco slice-eco-check slice-eco-check-bad

# ---------------------------------------------------------------------------
# Parasitics as sign-off reads them
# ---------------------------------------------------------------------------

# The flow's final report extracts with the technology LEF's cut values,
# where only the contact has a resistance, and writes one nominal SPEF.
# Sign-off extracts by the same rules with the kit's cut resistances and
# reads that SPEF with its capacitance scaled by 1.12 at the slow corner and
# 0.88 at the fast one. The ECO stage and its check read the same, so that
# the nets it leaves alone read as sign-off reads them.
ECO_PARASITICS ?= $(ECO_WORK)/parasitics/eco
ECO_SPEF_SLOW  ?= $(ECO_PARASITICS)/source_slow.spef
ECO_SPEF_FAST  ?= $(ECO_PARASITICS)/source_fast.spef

# Ohms a cut
export ECO_CUT_RESISTANCE = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2

# Capacitance scale of each corner, written as the SPEF's C_UNIT
ECO_CORNER_SCALES = slow 1.12 fast 0.88

# Extraction of database $(1) into $(2)_slow.spef and $(2)_fast.spef, in
# the slice's flow or in the flow that $(3) names (the top's ECO stage)
define eco_extract
	rm -f $(2)_*.spef
	$(or $(3),$(ECO_FLOW)) NUM_CORES=1 ECO_EXTRACT_ODB=$(1) ECO_EXTRACT_SPEF=$(2)_nominal.spef \
	    RUN_SCRIPT=$(ROOT)/flow/ite_slice/eco_check.tcl RUN_LOG_NAME_STEM=6_eco_extract_$(notdir $(2)) run > /dev/null
	grep -q '^\*C_UNIT 1 PF$$' $(2)_nominal.spef
	set -- $(ECO_CORNER_SCALES); \
	while [ $$# -gt 0 ]; do \
	    sed '1,40s/^\*C_UNIT 1 PF$$/*C_UNIT '$$2' PF/' $(2)_nominal.spef > $(2)_$$1.spef; \
	    grep -q "^\*C_UNIT $$2 PF$$" $(2)_$$1.spef || exit 1; \
	    shift 2; \
	done
	rm $(2)_nominal.spef
endef

# ---------------------------------------------------------------------------
# Stage
# ---------------------------------------------------------------------------

# The stage runs twice on one snapshot of the source (see eco.tcl): the
# scan_shift pass adds antenna diodes and hold buffers, the flow pass
# repairs slew, capacitance and setup by sizing, then hold in its own mode,
# and reroutes the nets that changed. The netlist of synthesis comes with
# the source, so that the variant is whole for sign-off, and the final
# report and the GDS merge then run on the stage's 6_1_fill.odb as on any
# routed variant. The result is then timed against the source and kept
# only if it passes.
# Margins cover the reroute of the changed nets, which moved the worst
# setup slack by -0.029 and +0.020 ns in two runs on one slice (run r35)
ECO_SETUP_MARGIN      ?= 0.05
ECO_ELECTRICAL_MARGIN ?= 0.05

slice-eco:
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_PARASITICS)
	rm -f $(ECO_RESULTS)/6_*
	cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_SOURCE)/1_2_yosys.sdc $(ECO_RESULTS)/
	$(call eco_extract,$(ECO_SOURCE)/6_final.odb,$(ECO_PARASITICS)/source)
	$(ECO_FLOW) ECO_MODE=scan_shift ECO_ODB=$(ECO_SOURCE)/6_final.odb \
	    ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST) \
	    RUN_SCRIPT=$(ROOT)/flow/ite_slice/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_shift run
	$(ECO_FLOW) ECO_MODE=flow ECO_ODB=$(ECO_RESULTS)/6_0_eco_shift.odb \
	    ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST) \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_ELECTRICAL_MARGIN=$(ECO_ELECTRICAL_MARGIN) \
	    RUN_SCRIPT=$(ROOT)/flow/ite_slice/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_flow run
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report
	$(ECO_FLOW) do-gds
	$(MAKE) slice-eco-check

# ---------------------------------------------------------------------------
# Check of the result against the source
# ---------------------------------------------------------------------------

# Source and result are each extracted as above and timed alike, one
# session for each mode and corner. A corner of a mode fails when
# its worst setup or hold slack falls more than ECO_MARGIN below the
# source's, or below ECO_GUARD where the source had more, or when more pins
# break the slew or capacitance limit than in the source. A failed result
# is renamed, so that no later step takes it.
ECO_MODES        = func scan_shift mbist
ECO_MARGIN      ?= 0.010
ECO_GUARD       ?= 0.100
ECO_CHECK_SOURCE ?= $(ECO_SOURCE)
ECO_CHECK_RESULT ?= $(ECO_RESULTS)
ECO_CHECK_NAME   ?= 6_eco_check
ECO_TABLE         = $(ECO_REPORTS)/$(ECO_CHECK_NAME).txt

slice-eco-check:
	mkdir -p $(ECO_REPORTS) $(ECO_PARASITICS)
	rm -f $(ECO_REPORTS)/$(ECO_CHECK_NAME)_*.txt $(ECO_TABLE)
	if [ ! -s $(ECO_PARASITICS)/source_slow.spef -o $(ECO_PARASITICS)/source_slow.spef -ot $(ECO_CHECK_SOURCE)/6_final.odb ]; then \
	    $(MAKE) --no-print-directory slice-eco-extract ECO_EXTRACT_FROM=$(ECO_CHECK_SOURCE)/6_final.odb \
	        ECO_EXTRACT_TO=$(ECO_PARASITICS)/source || exit 1; \
	fi
	$(MAKE) --no-print-directory slice-eco-extract ECO_EXTRACT_FROM=$(ECO_CHECK_RESULT)/6_final.odb ECO_EXTRACT_TO=$(ECO_PARASITICS)/eco
	for side in source eco; do \
	    if [ $$side = source ]; then folder=$(ECO_CHECK_SOURCE); else folder=$(ECO_CHECK_RESULT); fi; \
	    for corner in slow fast; do \
	        for mode in $(ECO_MODES); do \
	            $(ECO_FLOW) NUM_CORES=1 ECO_CHECK_MODE=$$mode ECO_CHECK_CORNER=$$corner ECO_CHECK_ODB=$$folder/6_final.odb \
	                ECO_CHECK_SPEF=$(ECO_PARASITICS)/$${side}_$$corner.spef \
	                ECO_CHECK_TABLE=$(ECO_REPORTS)/$(ECO_CHECK_NAME)_$${side}_$${mode}_$$corner.txt \
	                RUN_SCRIPT=$(ROOT)/flow/ite_slice/eco_check.tcl \
	                RUN_LOG_NAME_STEM=$(ECO_CHECK_NAME)_$${side}_$${mode}_$$corner run > /dev/null & \
	        done; \
	        wait; \
	    done; \
	done
	awk -v margin=$(ECO_MARGIN) -v guard=$(ECO_GUARD) -v modes=$(words $(ECO_MODES)) ' \
	    function floor(before) { return (before < guard ? before : guard) - margin } \
	    FNR == 1 { side = FILENAME ~ /_source_/ ? "source" : "eco" } \
	    NF == 6 { key = $$1 " " $$2; if (!(key in seen)) order[++count] = key; seen[key] = 1; \
	              setup[side, key] = $$3; hold[side, key] = $$4; slew[side, key] = $$5; cap[side, key] = $$6 } \
	    END { \
	        status = 0; \
	        printf "%-16s %8s %8s %8s %8s %6s %6s %6s %6s  %s\n", "mode corner", "setup", "eco", "hold", "eco", \
	            "slew", "eco", "cap", "eco", "verdict"; \
	        for (i = 1; i <= count; i++) { \
	            key = order[i]; verdict = "pass"; \
	            if (!(("source", key) in setup) || !(("eco", key) in setup)) verdict = "FAIL (missing)"; \
	            else if (setup["eco", key] < floor(setup["source", key])) verdict = "FAIL (setup)"; \
	            else if (hold["eco", key] < floor(hold["source", key])) verdict = "FAIL (hold)"; \
	            else if (slew["eco", key] > slew["source", key]) verdict = "FAIL (slew)"; \
	            else if (cap["eco", key] > cap["source", key]) verdict = "FAIL (capacitance)"; \
	            if (verdict != "pass") status = 1; \
	            printf "%-16s %8.3f %8.3f %8.3f %8.3f %6d %6d %6d %6d  %s\n", key, setup["source", key], setup["eco", key], \
	                hold["source", key], hold["eco", key], slew["source", key], slew["eco", key], \
	                cap["source", key], cap["eco", key], verdict; \
	        } \
	        if (count != 2 * modes) { print "FAIL: " count " of " 2 * modes " mode and corner tables"; status = 1 } \
	        exit status \
	    }' $(ECO_REPORTS)/$(ECO_CHECK_NAME)_*.txt | tee $(ECO_TABLE); \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ]; then \
	    for file in $(ECO_CHECK_RESULT)/6_final.*; do mv $$file $$file.rejected; done; \
	    echo "slice-eco-check: result rejected, see $(ECO_TABLE)"; \
	fi; \
	exit $$status

.PHONY: slice-eco-extract
slice-eco-extract:
	mkdir -p $(dir $(ECO_EXTRACT_TO))
	$(call eco_extract,$(ECO_EXTRACT_FROM),$(ECO_EXTRACT_TO))

# ---------------------------------------------------------------------------
# Check on a bad result
# ---------------------------------------------------------------------------

# The unrepaired source stands as the result of the accepted stage's
# result, which must be rejected on setup. The source is linked into a
# scratch folder, so that the renaming leaves it in place.
ECO_BAD = $(ECO_WORK)/eco_check_bad

slice-eco-check-bad:
	test -f $(ECO_RESULTS)/6_final.odb
	rm -rf $(ECO_BAD)
	mkdir -p $(ECO_BAD)/result
	ln $(ECO_SOURCE)/6_final.odb $(ECO_BAD)/result/6_final.odb 2>/dev/null || cp $(ECO_SOURCE)/6_final.odb $(ECO_BAD)/result/
	! $(MAKE) --no-print-directory slice-eco-check ECO_CHECK_SOURCE=$(ECO_RESULTS) ECO_CHECK_RESULT=$(ECO_BAD)/result \
	    ECO_PARASITICS=$(ECO_BAD)/parasitics ECO_REPORTS=$(ECO_BAD) ECO_CHECK_NAME=6_eco_check_bad
	grep -q "^func slow .*FAIL (setup)$$" $(ECO_BAD)/6_eco_check_bad.txt
	grep -q "^mbist slow .*FAIL (setup)$$" $(ECO_BAD)/6_eco_check_bad.txt
	test -f $(ECO_BAD)/result/6_final.odb.rejected -a ! -e $(ECO_BAD)/result/6_final.odb
	echo "slice-eco-check-bad: the unrepaired source was rejected"
