#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_scan.sh : scan shift simulation through every chain of ite_top
# ---------------------------------------------------------------------------
set -u
source "$(dirname "$0")/sim_common.sh"

setup_sources "scan${CHECK_CASE:+_$CHECK_CASE}"

if ! netlist_mode; then
    icarus_models
    compile_bench scan_tb.sv scan_tb
    run_bench +max_length="${SCAN_MAX_LENGTH:-16384}"
    finish
fi

# ===========================================================================
# Netlist: Verilator, lengths against the RTL
# ===========================================================================
# Icarus is too slow for the 9,000-bit chains of a gate netlist, so the
# netlist is shifted in two-state Verilator from random register contents.
# The RTL is built the same way and gives each chain's expected length.

verilator_models
netlist_sources=("${SOURCES[@]}")
netlist_label="$DESIGN_LABEL"

SOURCES=()
for dir in common slice top; do
    SOURCES+=("$RTL_DIR/$dir"/*.v)
done
SOURCES+=("${MODEL_SOURCES[@]}")
DESIGN_LABEL="RTL, reference lengths"
compile_verilator scan_tb.sv scan_tb "$BUILD/rtl"
run_verilator "$BUILD/rtl/sim" +verilator+rand+reset+2 +verilator+seed+7 \
    +flush="${SCAN_FLUSH:-16384}" +max_length="${SCAN_MAX_LENGTH:-16384}"
[ "$FAILED" -eq 0 ] || cannot_run "the RTL reference run failed (see $BUILD/sim.log)"
cp "$BUILD/sim.log" "$BUILD/rtl_sim.log"

expect=""
for chain in 0 1 2 3 4 5 6 7 8 9; do
    length=$(awk -v c="$chain" '$1 == "INFO" && $2 == "chain" && $3 == c && $4 == "length" {print $5}' "$BUILD/rtl_sim.log")
    [ -n "$length" ] && [ "$length" -gt 0 ] || cannot_run "no RTL length of chain $chain (see $BUILD/rtl_sim.log)"
    expect="$expect${expect:+,}$length"
done

SOURCES=("${netlist_sources[@]}")
DESIGN_LABEL="$netlist_label"
compile_verilator scan_tb.sv scan_tb "$BUILD/netlist"
run_verilator "$BUILD/netlist/sim" +verilator+rand+reset+2 +verilator+seed+7 \
    +flush="${SCAN_FLUSH:-16384}" +max_length="${SCAN_MAX_LENGTH:-16384}" +expect="$expect"
finish
