#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_poweroff.sh : four-state power-off simulation of slices 2 and 3
# ---------------------------------------------------------------------------
set -u
source "$(dirname "$0")/sim_common.sh"

setup_sources "poweroff${CHECK_CASE:+_$CHECK_CASE}"
icarus_models
require_tools python3

# ===========================================================================
# Dump scopes and nets not judged
# ===========================================================================
# An RTL top is dumped unit by unit, slices and clamps left out, and every
# signal is judged. A flat top netlist is dumped at its own level. The nets
# of slices 2 and 3 up to the clamps are found from the slices' output ports
# and left out; judged are the clamp outputs, registers with a reset and
# the output ports (see netlist_prep.py).

scopes="$BUILD/poweroff_scopes.svh"
exclude="${POWEROFF_EXCLUDE:-}"
listed=()
if [ -n "${CHECK_TOP_NETLIST:-}" ]; then
    echo '$dumpvars(1, dut);' > "$scopes"
    require_files "$BUILD/switched_nets.txt" "$BUILD/judged_nets.txt"
    listed=(--skip "$BUILD/switched_nets.txt" --judge "$BUILD/judged_nets.txt")
else
    grep -hoE "^[[:space:]]*ite_[a-z0-9_]+[[:space:]]+u_[a-z0-9_]+[[:space:]]*\(" "$RTL_DIR/top/ite_top.v" \
        | awk '$1 != "ite_slice" && $1 != "ite_clamp" { sub(/\(/, "", $2); print "$dumpvars(0, dut." $2 ");" }' \
        > "$scopes"
    [ -s "$scopes" ] || cannot_run "no top unit found in $RTL_DIR/top/ite_top.v"
fi
scope_2=$(slice_scope 2) || cannot_run "no scope for slice 2: $scope_2"
scope_3=$(slice_scope 3) || cannot_run "no scope for slice 3: $scope_3"
DEFINES+=(-I "$BUILD" "-DSLICE_SCOPE_2=$scope_2" "-DSLICE_SCOPE_3=$scope_3")

# ===========================================================================
# Run and dump scan
# ===========================================================================

compile_bench poweroff_tb.sv poweroff_tb "$SIM_DIR/poweroff_link.sv"
run_bench +vcd="$BUILD/poweroff.vcd" +traffic_limit="${POWEROFF_LIMIT:-5000}"

python3 "$SIM_DIR/vcd_x_check.py" "$BUILD/poweroff.vcd" --exclude "$exclude" "${listed[@]}" > "$BUILD/vcd_check.log" 2>&1
status=$?
cat "$BUILD/vcd_check.log"
case $status in
    0) PASSED=$((PASSED + 1)) ;;
    1) FAILED=$((FAILED + 1)) ;;
    *) cannot_run "dump scan failed (see $BUILD/vcd_check.log)" ;;
esac
finish
