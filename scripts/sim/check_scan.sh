#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_scan.sh : scan shift simulation through every chain of ite_top
# ---------------------------------------------------------------------------
set -u
source "$(dirname "$0")/sim_common.sh"

setup_sources "scan${CHECK_CASE:+_$CHECK_CASE}"
compile_bench scan_tb.sv scan_tb
run_bench +max_length="${SCAN_MAX_LENGTH:-16384}"
finish
