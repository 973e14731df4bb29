# ---------------------------------------------------------------------------
# checks.mk : own Icarus checks of reset, scan and power-off
# ---------------------------------------------------------------------------
# RTL by default. With CHECK_TOP_NETLIST and CHECK_SLICE_NETLIST (final gate
# netlists of both levels) the same checks run on gates.

CHECK_TOP_NETLIST   ?=
CHECK_SLICE_NETLIST ?=
SCAN_FLUSH          ?= 16384
SCAN_MAX_LENGTH     ?= 16384
POWEROFF_LIMIT      ?= 5000

CHECK_SCRIPTS := scripts/sim
CHECK_CASES   := tests/cases
CHECK_ENV     := CHECK_NETLIST="$(strip $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST))" \
                 SCAN_FLUSH=$(SCAN_FLUSH) SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH) \
                 POWEROFF_LIMIT=$(POWEROFF_LIMIT)

.PHONY: checks check-reset-x check-scan check-poweroff
.PHONY: checks-bad check-reset-x-bad check-scan-bad check-poweroff-bad

checks: check-reset-x check-scan check-poweroff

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
# Bad inputs, each rejected by its check (RTL only)
# ===========================================================================

checks-bad: check-reset-x-bad check-scan-bad check-poweroff-bad

check-reset-x-bad:
	$(CHECK_ENV) $(CHECK_SCRIPTS)/bad_case.sh $(CHECK_SCRIPTS)/check_reset_x.sh \
	    $(CHECK_CASES)/reset_x_reset_never_asserted.patch

check-scan-bad:
	$(CHECK_ENV) $(CHECK_SCRIPTS)/bad_case.sh $(CHECK_SCRIPTS)/check_scan.sh \
	    $(CHECK_CASES)/scan_chain_through_first_stage.patch

check-poweroff-bad:
	$(CHECK_ENV) $(CHECK_SCRIPTS)/bad_case.sh $(CHECK_SCRIPTS)/check_poweroff.sh \
	    $(CHECK_CASES)/poweroff_and_clamp_open.patch
