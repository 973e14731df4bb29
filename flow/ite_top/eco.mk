# ---------------------------------------------------------------------------
# eco.mk : repair stage on the routed top database
# ---------------------------------------------------------------------------

# The stage reads a routed variant of the top and writes variant eco beside
# it. The parasitics are extracted as sign-off extracts them, with the kit's
# cut resistances and the capacitance scaled per corner (see the slice's
# eco.mk): the flow's own extraction reads 12% lighter at the slow corner,
# which left the slice 0.33 ns short at sign-off after an ECO that passed
# on it (run r33). Placement and routing used the slice's early views, which
# the final report and the GDS merge keep, while repair and the check time
# the slice on its routed views (SLICE_VIEWS), as sign-off does.
TOP_ECO_WORK        ?= $(BUILD)/flow_top
TOP_ECO_SOURCE      ?= $(BUILD)/flow_top/results/ihp-sg13g2/ite_top/$(TOP_VARIANT)
TOP_ECO_PARASITICS  ?= $(TOP_ECO_WORK)/parasitics/eco
TOP_ECO_HOLD_MARGIN ?= 0.06
# Slew at the slow corner over which a driver on a setup path under the
# margin is buffered (eco.tcl)
TOP_ECO_DRIVE_SLEW  ?= 0.5
TOP_ECO_RESULTS      = $(TOP_ECO_WORK)/results/ihp-sg13g2/ite_top/eco
TOP_ECO_LOGS         = $(TOP_ECO_WORK)/logs/ihp-sg13g2/ite_top/eco
TOP_ECO_REPORTS      = $(TOP_ECO_WORK)/reports/ihp-sg13g2/ite_top/eco
TOP_ECO_FLOW         = cd $(TOP_ECO_WORK) && $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/ite_top/config.mk \
                       FLOW_VARIANT=eco WORK_HOME=$(TOP_ECO_WORK) SLICE_VIEWS=$(TOP_VIEWS) \
                       SLICE_GDS=$(SLICE_VIEWS)/ite_slice.gds ECO_VIEWS=$(SLICE_VIEWS) \
                       NUM_CORES=$(THREADS) SKIP_REPORT_METRICS=1

.PHONY: top-eco top-eco-round top-eco-finish top-eco-final top-eco-check top-eco-check-bad

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------

# Repair times every net that it changes on a placement estimate, and that
# estimate was optimistic on the long nets of the worst paths: run r39's
# func pass ended at +0.012 ns of setup where the extraction of its routed
# result read -0.297 ns (rec_data[195] to check_awaited[3], a nand3_1 and a
# nand2_2 on 88 and 236 fF). Setup is therefore repaired to
# TOP_ECO_SETUP_MARGIN, and each later round repairs the routed result of
# the round before on that result's own extraction, so that only the nets
# that it changes itself are estimated. A round is kept when its worst setup
# gains TOP_ECO_ROUND_GAIN or more on the kept round and its worst hold
# stays at or above the lower of zero and the kept round's, or when it meets
# setup and hold in every mode where the kept round did not (on run r44's
# top, round 3 met hold at +0.031 ns from -0.063 ns and gave up 0.028 ns of
# setup, at +0.205 ns). The rounds stop
# at the first round that is not kept or fails, once setup and hold are met
# in every mode, or after TOP_ECO_ROUNDS. Run on run r39's routed result,
# one round read +0.124 ns of setup at the end of its func pass and +0.121
# ns once routed and extracted (from -0.297 ns), with 65 cells added and
# hold unchanged at +0.027 ns. From run r37's routed top the first round
# read +0.118 ns at its func pass and -0.313 ns routed, so the margin did
# not cover that round's estimate, and the second round read +0.132 and
# +0.131 ns (hold +0.027 ns, 164 cells added in all).
TOP_ECO_ROUNDS       ?= 3
TOP_ECO_ROUND_GAIN   ?= 0.010
TOP_ECO_SETUP_MARGIN ?= 0.3
TOP_ECO_ROUND_TABLE   = $(TOP_ECO_REPORTS)/6_0_eco_rounds.txt
# Clock corrections (eco_clock.tcl), at the slow corner: a clock buffer's
# input wire, slew at register clock pins (150 ps at typical reads about
# 180 at slow), and a register's lead over its clock's register mean
# (sign-off allows 1.2 ns in scan_shift)
TOP_ECO_CLOCK_WIRE     ?= 0.25
TOP_ECO_CLOCK_PIN_SLEW ?= 0.18
TOP_ECO_CLOCK_EARLY    ?= 1.15
TOP_ECO_PASS          = ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
                        ECO_DRIVE_SLEW=$(TOP_ECO_DRIVE_SLEW) RUN_SCRIPT=$(ROOT)/flow/ite_top/eco.tcl \
                        ECO_CLOCK_WIRE=$(TOP_ECO_CLOCK_WIRE) ECO_CLOCK_PIN_SLEW=$(TOP_ECO_CLOCK_PIN_SLEW) \
                        ECO_CLOCK_EARLY=$(TOP_ECO_CLOCK_EARLY) \
                        ECO_SPEF_SLOW=$(TOP_ECO_ROUND_SPEF)_slow.spef ECO_SPEF_FAST=$(TOP_ECO_ROUND_SPEF)_fast.spef

# The stage runs twice in a round on one snapshot of the round's input (see
# eco.tcl): the func pass adds antenna diodes and repairs slew,
# capacitance, setup and hold, the scan_shift pass repairs the hold that
# only shift times, then legalizes the new cells and reroutes the nets that
# changed. The round's result is extracted and timed in every mode and
# corner, one session of one thread each, as the check times it.
top-eco-round:
	test -n "$(TOP_ECO_ROUND)" -a -f "$(TOP_ECO_ROUND_FROM)" -a -f "$(TOP_ECO_ROUND_SPEF)_slow.spef"
	rm -f $(TOP_ECO_RESULTS)/6_0_eco_func.odb $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ECO_FLOW) ECO_MODE=func ECO_ODB=$(TOP_ECO_ROUND_FROM) $(TOP_ECO_PASS) \
	    RUN_LOG_NAME_STEM=6_0_eco_func_round$(TOP_ECO_ROUND) run
	$(TOP_ECO_FLOW) ECO_MODE=scan_shift ECO_ODB=$(TOP_ECO_RESULTS)/6_0_eco_func.odb $(TOP_ECO_PASS) \
	    RUN_LOG_NAME_STEM=6_0_eco_shift_round$(TOP_ECO_ROUND) run
	mv $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_0_eco_round$(TOP_ECO_ROUND).odb
	$(call eco_extract,$(TOP_ECO_RESULTS)/6_0_eco_round$(TOP_ECO_ROUND).odb,$(TOP_ECO_PARASITICS)/round$(TOP_ECO_ROUND),$(TOP_ECO_FLOW))
	rm -f $(TOP_ECO_REPORTS)/6_0_eco_round$(TOP_ECO_ROUND)_*.txt
	for mode in $(TOP_ECO_MODES); do \
	    for corner in slow fast; do \
	        $(TOP_ECO_FLOW) NUM_CORES=1 ECO_CHECK_MODE=$$mode ECO_CHECK_CORNER=$$corner \
	            ECO_CHECK_ODB=$(TOP_ECO_RESULTS)/6_0_eco_round$(TOP_ECO_ROUND).odb \
	            ECO_CHECK_SPEF=$(TOP_ECO_PARASITICS)/round$(TOP_ECO_ROUND)_$$corner.spef \
	            ECO_CHECK_TABLE=$(TOP_ECO_REPORTS)/6_0_eco_round$(TOP_ECO_ROUND)_$${mode}_$$corner.txt \
	            RUN_SCRIPT=$(ROOT)/flow/ite_top/eco_check.tcl RUN_LOG_NAME_STEM=6_0_eco_time_round$(TOP_ECO_ROUND)_$${mode}_$$corner \
	            run > /dev/null & \
	        if [ $$(jobs -r | wc -l) -ge $(TOP_ECO_CHECK_JOBS) ]; then wait -n; fi; \
	    done; \
	done; \
	wait
	test $$(cat $(TOP_ECO_REPORTS)/6_0_eco_round$(TOP_ECO_ROUND)_*.txt | wc -l) -eq $$(( 2 * $(words $(TOP_ECO_MODES)) ))
	cat $(TOP_ECO_REPORTS)/6_0_eco_round$(TOP_ECO_ROUND)_*.txt

# Worst setup and hold of round $(1) over every mode and corner
top_eco_round_slack = awk 'NF == 4 { if (setup == "" || $$3 < setup) setup = $$3; if (hold == "" || $$4 < hold) hold = $$4 } \
                      END { if (setup == "" || NR != 2 * $(words $(TOP_ECO_MODES))) exit 1; print setup, hold }' \
                      $(TOP_ECO_REPORTS)/6_0_eco_round$(1)_*.txt

# The netlist of synthesis and the flow's SDC come with the source, so
# that the variant is whole for sign-off, and the final report and the GDS
# merge then run on the kept round's database as 6_1_fill.odb, as on any
# routed variant. The result is then timed against the source and kept only
# if it passes.
top-eco:
	test -f $(SLICE_VIEWS)/ite_slice_slow.lib -a -f $(SLICE_VIEWS)/ite_slice_fast.lib
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS) $(TOP_ECO_REPORTS) $(TOP_ECO_PARASITICS)
	rm -f $(TOP_ECO_RESULTS)/6_* $(TOP_ECO_PARASITICS)/round* $(TOP_ECO_REPORTS)/6_0_eco_round*
	cp $(TOP_ECO_SOURCE)/1_2_yosys.v $(TOP_ECO_SOURCE)/1_2_yosys.sdc $(TOP_ECO_RESULTS)/
	$(call eco_extract,$(TOP_ECO_SOURCE)/6_final.odb,$(TOP_ECO_PARASITICS)/source,$(TOP_ECO_FLOW))
	printf "%-6s %9s %9s  %s\n" round setup hold verdict > $(TOP_ECO_ROUND_TABLE)
	from=$(TOP_ECO_SOURCE)/6_final.odb; spef=$(TOP_ECO_PARASITICS)/source; kept=0; \
	for round in $$(seq 1 $(TOP_ECO_ROUNDS)); do \
	    if ! $(MAKE) --no-print-directory top-eco-round TOP_ECO_ROUND=$$round TOP_ECO_ROUND_FROM=$$from \
	            TOP_ECO_ROUND_SPEF=$$spef; then \
	        printf "%-6s %9s %9s  %s\n" $$round - - failed >> $(TOP_ECO_ROUND_TABLE); \
	        break; \
	    fi; \
	    read setup hold < <($(call top_eco_round_slack,$${round})) || exit 1; \
	    if [ $$kept -eq 0 ] || awk -v setup=$$setup -v hold=$$hold -v kept_setup=$$kept_setup -v kept_hold=$$kept_hold \
	            -v gain=$(TOP_ECO_ROUND_GAIN) 'BEGIN { met = setup >= 0 && hold >= 0; kept_met = kept_setup >= 0 && kept_hold >= 0; \
	                exit !((met && !kept_met) || (setup >= kept_setup + gain && hold >= (kept_hold < 0 ? kept_hold : 0))) }'; then \
	        kept=$$round; kept_setup=$$setup; kept_hold=$$hold; verdict=kept; \
	    else \
	        verdict="not kept"; \
	    fi; \
	    printf "%-6s %9.3f %9.3f  %s\n" $$round $$setup $$hold "$$verdict" >> $(TOP_ECO_ROUND_TABLE); \
	    if [ "$$verdict" != kept ] || awk -v setup=$$setup -v hold=$$hold 'BEGIN { exit !(setup >= 0 && hold >= 0) }'; then \
	        break; \
	    fi; \
	    from=$(TOP_ECO_RESULTS)/6_0_eco_round$$round.odb; spef=$(TOP_ECO_PARASITICS)/round$$round; \
	done; \
	cat $(TOP_ECO_ROUND_TABLE); \
	test $$kept -gt 0 && $(MAKE) --no-print-directory top-eco-finish TOP_ECO_KEPT=$$kept

# The kept round's database becomes the variant's routed result; also run
# alone, with TOP_ECO_KEPT, to finish a stage whose rounds were run one by
# one (top-eco-round)
top-eco-finish:
	test -f $(TOP_ECO_RESULTS)/6_0_eco_round$(TOP_ECO_KEPT).odb
	cp $(TOP_ECO_RESULTS)/6_0_eco_round$(TOP_ECO_KEPT).odb $(TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_ECO_SOURCE)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_ECO_SOURCE)/6_final.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ECO_FLOW) do-6_report
	$(TOP_ECO_FLOW) do-gds
	$(MAKE) top-eco-check

# For the whole run: the variant that sign-off, the views and the own
# checks should read goes to $(BUILD)/top_variant, eco where the stage
# passed its check, else the flow's
top-eco-final:
	mkdir -p $(BUILD)/logs
	if $(MAKE) top-eco > $(BUILD)/logs/top_eco.log 2>&1; then echo eco; else echo $(TOP_VARIANT); fi > $(BUILD)/top_variant
	tail -14 $(BUILD)/logs/top_eco.log

# ---------------------------------------------------------------------------
# Check of the result against the source
# ---------------------------------------------------------------------------

# Source and result are each extracted as above and timed alike in every
# sign-off mode, one session of one thread for each mode and corner, as
# sign-off times them, TOP_ECO_CHECK_JOBS at a time. A
# corner of a mode fails when its worst setup or hold slack falls more than
# TOP_ECO_MARGIN below the source's, or below TOP_ECO_GUARD where the source
# had more. A failed result is renamed, so that no later step takes it.
TOP_ECO_MODES        = func func_sw_off scan_shift mbist
TOP_ECO_CHECK_JOBS  ?= 4
TOP_ECO_MARGIN      ?= 0.010
TOP_ECO_GUARD       ?= 0.100
TOP_ECO_CHECK_SOURCE ?= $(TOP_ECO_SOURCE)
TOP_ECO_CHECK_RESULT ?= $(TOP_ECO_RESULTS)
TOP_ECO_CHECK_OUT    ?= $(TOP_ECO_REPORTS)
TOP_ECO_CHECK_PARASITICS ?= $(TOP_ECO_PARASITICS)
TOP_ECO_TABLE         = $(TOP_ECO_CHECK_OUT)/6_eco_check.txt

top-eco-check:
	mkdir -p $(TOP_ECO_CHECK_OUT) $(TOP_ECO_CHECK_PARASITICS)
	rm -f $(TOP_ECO_CHECK_OUT)/6_eco_check_*.txt $(TOP_ECO_TABLE)
	if [ ! -s $(TOP_ECO_CHECK_PARASITICS)/source_slow.spef -o $(TOP_ECO_CHECK_PARASITICS)/source_slow.spef -ot $(TOP_ECO_CHECK_SOURCE)/6_final.odb ]; then \
	    $(MAKE) --no-print-directory top-eco-extract TOP_ECO_EXTRACT_FROM=$(TOP_ECO_CHECK_SOURCE)/6_final.odb \
	        TOP_ECO_EXTRACT_TO=$(TOP_ECO_CHECK_PARASITICS)/source || exit 1; \
	fi
	$(MAKE) --no-print-directory top-eco-extract TOP_ECO_EXTRACT_FROM=$(TOP_ECO_CHECK_RESULT)/6_final.odb \
	    TOP_ECO_EXTRACT_TO=$(TOP_ECO_CHECK_PARASITICS)/eco
	for side in source eco; do \
	    if [ $$side = source ]; then folder=$(TOP_ECO_CHECK_SOURCE); else folder=$(TOP_ECO_CHECK_RESULT); fi; \
	    for mode in $(TOP_ECO_MODES); do \
	        for corner in slow fast; do \
	            $(TOP_ECO_FLOW) NUM_CORES=1 ECO_CHECK_MODE=$$mode ECO_CHECK_CORNER=$$corner ECO_CHECK_ODB=$$folder/6_final.odb \
	                ECO_CHECK_SPEF=$(TOP_ECO_CHECK_PARASITICS)/$${side}_$$corner.spef \
	                ECO_CHECK_TABLE=$(TOP_ECO_CHECK_OUT)/6_eco_check_$${side}_$${mode}_$$corner.txt \
	                RUN_SCRIPT=$(ROOT)/flow/ite_top/eco_check.tcl RUN_LOG_NAME_STEM=6_eco_check_$${side}_$${mode}_$$corner \
	                run > /dev/null & \
	            if [ $$(jobs -r | wc -l) -ge $(TOP_ECO_CHECK_JOBS) ]; then wait -n; fi; \
	        done; \
	    done; \
	done; \
	wait
	awk -v margin=$(TOP_ECO_MARGIN) -v guard=$(TOP_ECO_GUARD) -v modes=$(words $(TOP_ECO_MODES)) ' \
	    function floor(before) { return (before < guard ? before : guard) - margin } \
	    FNR == 1 { side = FILENAME ~ /_source_/ ? "source" : "eco" } \
	    NF == 4 { key = $$1 " " $$2; if (!(key in seen)) order[++count] = key; seen[key] = 1; \
	              setup[side, key] = $$3; hold[side, key] = $$4 } \
	    END { \
	        status = 0; \
	        printf "%-18s %10s %10s %10s %10s  %s\n", "mode corner", "setup", "eco", "hold", "eco", "verdict"; \
	        for (i = 1; i <= count; i++) { \
	            key = order[i]; verdict = "pass"; \
	            if (!(("source", key) in setup) || !(("eco", key) in setup)) verdict = "FAIL (missing)"; \
	            else if (setup["eco", key] < floor(setup["source", key])) verdict = "FAIL (setup)"; \
	            else if (hold["eco", key] < floor(hold["source", key])) verdict = "FAIL (hold)"; \
	            if (verdict != "pass") status = 1; \
	            printf "%-18s %10.3f %10.3f %10.3f %10.3f  %s\n", key, setup["source", key], setup["eco", key], \
	                hold["source", key], hold["eco", key], verdict; \
	        } \
	        if (count != 2 * modes) { print "FAIL: " count " of " 2 * modes " mode and corner tables"; status = 1 } \
	        exit status \
	    }' $(TOP_ECO_CHECK_OUT)/6_eco_check_*.txt | tee $(TOP_ECO_TABLE); \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ]; then \
	    for file in $(TOP_ECO_CHECK_RESULT)/6_final.*; do mv $$file $$file.rejected; done; \
	    echo "top-eco-check: result rejected, see $(TOP_ECO_TABLE)"; \
	fi; \
	exit $$status

.PHONY: top-eco-extract
top-eco-extract:
	mkdir -p $(dir $(TOP_ECO_EXTRACT_TO))
	$(call eco_extract,$(TOP_ECO_EXTRACT_FROM),$(TOP_ECO_EXTRACT_TO),$(TOP_ECO_FLOW))

# Bad input: a copy of the stage's result with a delay cell in front of
# its worst func setup endpoint at the slow corner, timed on the result's
# own extraction. The check must reject it on setup.
TOP_ECO_BAD = $(TOP_ECO_WORK)/results/ihp-sg13g2/ite_top/eco_weakened

top-eco-check-bad:
	rm -rf $(TOP_ECO_BAD)
	mkdir -p $(TOP_ECO_BAD)
	cp $(TOP_ECO_RESULTS)/6_final.spef $(TOP_ECO_BAD)/
	$(TOP_ECO_FLOW) NUM_CORES=1 CASE_ODB=$(TOP_ECO_RESULTS)/6_final.odb CASE_SPEF=$(TOP_ECO_RESULTS)/6_final.spef \
	    CASE_OUT=$(TOP_ECO_BAD)/6_final.odb RUN_SCRIPT=$(ROOT)/tests/cases/top_eco_weakened.tcl \
	    RUN_LOG_NAME_STEM=6_eco_weakened run
	! $(MAKE) top-eco-check TOP_ECO_CHECK_RESULT=$(TOP_ECO_BAD) TOP_ECO_CHECK_OUT=$(TOP_ECO_BAD)/check \
	    TOP_ECO_CHECK_PARASITICS=$(TOP_ECO_BAD)/parasitics
	grep -q "^func *slow .*FAIL (setup)" $(TOP_ECO_BAD)/check/6_eco_check.txt
	test -f $(TOP_ECO_BAD)/6_final.odb.rejected

# Signal nets without a wire in a routed database (UNROUTED_ODB); the ECO
# stage runs the same check before it writes its result. Run r37's ECO
# result fails it (29 nets) and the flow's routed top of that run passes.
.PHONY: unrouted-check
unrouted-check:
	test -n "$(UNROUTED_ODB)"
	UNROUTED_ODB=$(UNROUTED_ODB) openroad -no_init -threads 1 -exit flow/common/unrouted_nets.tcl
