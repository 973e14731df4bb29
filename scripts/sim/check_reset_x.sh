#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_reset_x.sh : four-state reset simulation of ite_top in Icarus
# ---------------------------------------------------------------------------
set -u
source "$(dirname "$0")/sim_common.sh"

setup_sources "reset_x${CHECK_CASE:+_$CHECK_CASE}"
icarus_models
for index in 0 1 2 3; do
    scope=$(slice_scope $index) || cannot_run "no scope for slice $index: $scope"
    DEFINES+=("-DSLICE_SCOPE_$index=$scope")
done
compile_bench reset_x_tb.sv reset_x_tb
run_bench +settle="${RESET_X_SETTLE:-64}" +window="${RESET_X_WINDOW:-64}" +flush="${SCAN_FLUSH:-16384}"
finish
