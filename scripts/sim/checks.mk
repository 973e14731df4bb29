# ---------------------------------------------------------------------------
# checks.mk : own checks of reset, scan and power-off
# ---------------------------------------------------------------------------
# RTL by default. With CHECK_TOP_NETLIST and CHECK_SLICE_NETLIST (gate
# netlists of both levels) the same checks run on gates; with
# CHECK_SLICE_NETLIST alone the top stays RTL. A netlist named but missing
# fails the check.

CHECK_TOP_NETLIST   ?=
CHECK_SLICE_NETLIST ?=
CHECK_BUILD_ROOT    ?= $(abspath build/checks)
CHECK_RTL           ?= $(abspath rtl)
CHECK_THREADS       ?= 3
SCAN_FLUSH          ?= 16384
SCAN_MAX_LENGTH     ?= 16384
POWEROFF_LIMIT      ?= 5000

CHECK_SCRIPTS := scripts/sim
CHECK_CASES   := tests/cases
CHECK_ENV     := CHECK_TOP_NETLIST="$(CHECK_TOP_NETLIST)" CHECK_SLICE_NETLIST="$(CHECK_SLICE_NETLIST)" \
                 CHECK_BUILD_ROOT="$(CHECK_BUILD_ROOT)" CHECK_RTL="$(CHECK_RTL)" CHECK_THREADS=$(CHECK_THREADS) \
                 SCAN_FLUSH=$(SCAN_FLUSH) SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH) \
                 POWEROFF_LIMIT=$(POWEROFF_LIMIT)

.PHONY: checks check-reset-x check-scan check-poweroff
.PHONY: checks-bad check-reset-x-bad check-scan-bad check-scan-netlist-bad check-poweroff-bad
.PHONY: checks-bad-netlist check-poweroff-netlist-bad

# Each check runs even when an earlier one fails, and make fails if any did
checks:
	@status=0; \
	for check in check-reset-x check-scan check-poweroff; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# ===========================================================================
# Checks
# ===========================================================================

check-reset-x:
	$(CHECK_ENV) $(CHECK_SCRIPTS)/check_reset_x.sh

check-scan:
	$(CHECK_ENV) $(CHECK_SCRIPTS)/check_scan.sh

check-poweroff:
	$(CHECK_ENV) $(CHECK_SCRIPTS)/check_poweroff.sh

# ===========================================================================
# Bad inputs, each rejected by its check
# ===========================================================================

checks-bad: check-reset-x-bad check-scan-bad check-scan-netlist-bad check-poweroff-bad

check-reset-x-bad:
	$(CHECK_ENV) $(CHECK_SCRIPTS)/bad_case.sh $(CHECK_SCRIPTS)/check_reset_x.sh \
	    $(CHECK_CASES)/reset_x_reset_never_asserted.patch

check-scan-bad:
	$(CHECK_ENV) $(CHECK_SCRIPTS)/bad_case.sh $(CHECK_SCRIPTS)/check_scan.sh \
	    $(CHECK_CASES)/scan_chain_through_first_stage.patch

# The patched slice RTL stands in for a slice netlist, so the netlist path
# (Verilator, lengths against the RTL) is the one that must reject it
check-scan-netlist-bad:
	$(CHECK_ENV) $(CHECK_SCRIPTS)/bad_case.sh $(CHECK_SCRIPTS)/check_scan.sh \
	    $(CHECK_CASES)/scan_netlist_mbist_bypassed.patch slice-netlist

check-poweroff-bad:
	$(CHECK_ENV) $(CHECK_SCRIPTS)/bad_case.sh $(CHECK_SCRIPTS)/check_poweroff.sh \
	    $(CHECK_CASES)/poweroff_and_clamp_open.patch

# The patched top RTL is mapped to kit cells and runs with the slice netlist
# given in CHECK_SLICE_NETLIST, so the netlist path of the power-off check
# (switched and judged nets found from the netlist) is the one judged
checks-bad-netlist: check-poweroff-netlist-bad

check-poweroff-netlist-bad:
	$(CHECK_ENV) $(CHECK_SCRIPTS)/bad_case.sh $(CHECK_SCRIPTS)/check_poweroff.sh \
	    $(CHECK_CASES)/poweroff_and_clamp_open.patch top-netlist
