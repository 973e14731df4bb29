#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# bad_case.sh : runs a check on a bad input that it must reject
# ---------------------------------------------------------------------------
# Passes when the check counts a failure (exit 1). A pass of the check, or a
# run that could not be made (exit 2), fails here.
set -u

if [ $# -ne 2 ]; then
    echo "ERROR: usage: bad_case.sh CHECK_SCRIPT PATCH"
    echo "0 passed, 1 failed"
    exit 2
fi
check="$1"
case_file="$2"
case_name="$(basename "$case_file" .patch)"

CHECK_PATCH="$(cd "$(dirname "$case_file")" && pwd)/$(basename "$case_file")" \
CHECK_CASE="bad" CHECK_NETLIST="" "$check"
status=$?

case $status in
    1)
        echo "PASS bad case $case_name rejected"
        echo "1 passed, 0 failed"
        exit 0
        ;;
    0)
        echo "FAIL bad case $case_name not rejected"
        echo "0 passed, 1 failed"
        exit 1
        ;;
    *)
        echo "ERROR: bad case $case_name could not be run (status $status)"
        echo "0 passed, 1 failed"
        exit 2
        ;;
esac
