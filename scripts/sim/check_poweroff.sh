#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_poweroff.sh : four-state power-off simulation of slices 2 and 3
# ---------------------------------------------------------------------------
set -u
source "$(dirname "$0")/sim_common.sh"

setup_sources "poweroff${CHECK_CASE:+_$CHECK_CASE}"
require_tools python3

# Scopes of the dump: the top's ports, and in RTL every top unit but the
# slices and clamps; a flat netlist is dumped at its top with the nets of
# the switched slices left out by name
scopes="$BUILD/poweroff_scopes.svh"
exclude="${POWEROFF_EXCLUDE:-}"
if [ -n "${CHECK_NETLIST:-}" ]; then
    echo '$dumpvars(1, dut);' > "$scopes"
    # Slice 2's ring output feeds slice 3 inside the switched domain
    exclude="${POWEROFF_EXCLUDE:-(g_slice\[[23]\]|u_slice_[23])|\.slice_in_(valid|first)\[3\]\$|\.slice_in_data\[(4[89]|5[0-9]|6[0-3])\]\$}"
else
    grep -hoE "^[[:space:]]*ite_[a-z0-9_]+[[:space:]]+u_[a-z0-9_]+[[:space:]]*\(" "$ROOT/rtl/top/ite_top.v" \
        | awk '$1 != "ite_slice" && $1 != "ite_clamp" { sub(/\(/, "", $2); print "$dumpvars(0, dut." $2 ");" }' \
        > "$scopes"
    [ -s "$scopes" ] || cannot_run "no top unit found in rtl/top/ite_top.v"
fi
scope_2=$(slice_scope 2) || cannot_run "no scope for slice 2: $scope_2"
scope_3=$(slice_scope 3) || cannot_run "no scope for slice 3: $scope_3"
DEFINES+=(-I "$BUILD" "-DSLICE_SCOPE_2=$scope_2" "-DSLICE_SCOPE_3=$scope_3")

compile_bench poweroff_tb.sv poweroff_tb "$SIM_DIR/poweroff_link.sv"
run_bench +vcd="$BUILD/poweroff.vcd" +traffic_limit="${POWEROFF_LIMIT:-5000}"

# Unknown values past the clamps into top registers and nets
python3 "$SIM_DIR/vcd_x_check.py" "$BUILD/poweroff.vcd" "$exclude" > "$BUILD/vcd_check.log" 2>&1
status=$?
cat "$BUILD/vcd_check.log"
case $status in
    0) PASSED=$((PASSED + 1)) ;;
    1) FAILED=$((FAILED + 1)) ;;
    *) cannot_run "dump scan failed (see $BUILD/vcd_check.log)" ;;
esac
finish
