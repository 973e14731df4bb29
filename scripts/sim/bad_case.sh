#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# bad_case.sh : runs a check on a bad input that it must reject
# ---------------------------------------------------------------------------
# Passes when the check counts a failure (exit 1). A pass of the check, or a
# run that could not be made (exit 2), fails here. The mode selects the path
# of the check that is judged:
#   rtl           the patched RTL (default)
#   slice-netlist the patched slice RTL stands in for a slice gate netlist
#   top-netlist   the patched top RTL is mapped to kit cells by Yosys, and
#                 runs with the slice netlist in CHECK_SLICE_NETLIST
set -u

cannot_run() {
    echo "ERROR: $*"
    echo "0 passed, 1 failed"
    exit 2
}

mode="${3:-rtl}"
case "$mode" in
    rtl|slice-netlist|top-netlist) ;;
    *) cannot_run "usage: bad_case.sh CHECK_SCRIPT PATCH [rtl|slice-netlist|top-netlist]" ;;
esac
[ $# -ge 2 ] && [ $# -le 3 ] || cannot_run "usage: bad_case.sh CHECK_SCRIPT PATCH [rtl|slice-netlist|top-netlist]"
check="$1"
case_file="$(cd "$(dirname "$2")" && pwd)/$(basename "$2")"
case_name="$(basename "$case_file" .patch)"
root="$(cd "$(dirname "$0")/../.." && pwd)"

if [ "$mode" = "rtl" ]; then
    CHECK_PATCH="$case_file" CHECK_CASE="bad" CHECK_TOP_NETLIST="" CHECK_SLICE_NETLIST="" "$check"
else
    work="${CHECK_BUILD_ROOT:-$root/build/checks}/${case_name}_source"
    rm -rf "$work"
    mkdir -p "$work"
    cp -r "${CHECK_RTL:-$root/rtl}" "$work/rtl"
    patch -d "$work" -p1 --batch --forward --no-backup-if-mismatch < "$case_file" > "$work/patch.log" 2>&1 \
        || cannot_run "patch does not apply: $case_file (see $work/patch.log)"

    if [ "$mode" = "slice-netlist" ]; then
        cat "$work"/rtl/common/*.v "$work"/rtl/slice/*.v > "$work/ite_slice_patched.v"
        CHECK_CASE="bad" CHECK_TOP_NETLIST="" CHECK_SLICE_NETLIST="$work/ite_slice_patched.v" "$check"
    else
        [ -n "${CHECK_SLICE_NETLIST:-}" ] || cannot_run "the top-netlist mode needs CHECK_SLICE_NETLIST"
        command -v yosys >/dev/null 2>&1 || cannot_run "missing tool: yosys"
        kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
        cells="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
        python3 "$root/scripts/sim/netlist_prep.py" --slice "$CHECK_SLICE_NETLIST" --stub "$work/ite_slice_stub.v" \
            > "$work/synth.log" 2>&1 || cannot_run "no stub of ite_slice (see $work/synth.log)"

        # Plain mapping to kit cells; assertions are removed as the flow does
        yosys -q -p "read_liberty -lib $cells;
                     read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib;
                     read_verilog -lib $work/ite_slice_stub.v;
                     read_verilog -sv -defer $(echo "$work"/rtl/top/*.v "$work"/rtl/common/*.v);
                     hierarchy -top ite_top; chformal -remove; synth -top ite_top -flatten;
                     dfflibmap -liberty $cells; abc -liberty $cells -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1;
                     opt_clean -purge; hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO;
                     splitnets; opt_clean; write_verilog -noattr -noexpr -nohex -nodec $work/ite_top_patched.v" \
            >> "$work/synth.log" 2>&1 || cannot_run "synthesis of the patched top failed (see $work/synth.log)"
        CHECK_CASE="bad" CHECK_TOP_NETLIST="$work/ite_top_patched.v" "$check"
    fi
fi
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
