# ---------------------------------------------------------------------------
# sim_common.sh : shared setup of the own simulation checks
# ---------------------------------------------------------------------------
# Sourced by the check scripts. Exit codes of a check: 0 pass, 1 a counted
# check failed, 2 the check could not run (tool, file, patch, compile, crash).

ROOT="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
SIM_DIR="$ROOT/scripts/sim"
RTL_DIR="${CHECK_RTL:-$ROOT/rtl}"
KIT="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
SRAM_MODELS="$KIT/sg13g2_sram/verilog"
CELL_MODELS="$KIT/sg13g2_stdcell/verilog"

# A check that cannot run fails with exit 2 and a summary line
cannot_run() {
    echo "ERROR: $*"
    echo "0 passed, 1 failed"
    exit 2
}

require_tools() {
    local tool
    for tool in "$@"; do
        command -v "$tool" >/dev/null 2>&1 || cannot_run "missing tool: $tool"
    done
}

require_files() {
    local file
    for file in "$@"; do
        [ -f "$file" ] || cannot_run "missing file: $file"
    done
}

# ===========================================================================
# Sources
# ===========================================================================
# RTL mode takes rtl/ (or the tree in CHECK_RTL, such as the checkout that a
# netlist was built from), optionally patched in a copy (CHECK_PATCH). Netlist
# mode takes CHECK_SLICE_NETLIST, and CHECK_TOP_NETLIST when the top is
# synthesized too; with the slice netlist alone the top stays RTL.

netlist_mode() {
    [ -n "${CHECK_TOP_NETLIST:-}" ] || [ -n "${CHECK_SLICE_NETLIST:-}" ]
}

setup_sources() {
    local name="$1"
    if [ -n "${CHECK_TOP_NETLIST:-}" ]; then
        name="${name}_netlist"
    elif [ -n "${CHECK_SLICE_NETLIST:-}" ]; then
        name="${name}_slice_netlist"
    fi
    BUILD="${CHECK_BUILD_ROOT:-$ROOT/build/checks}/$name"
    rm -rf "$BUILD"
    mkdir -p "$BUILD"

    require_files "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
                  "$SRAM_MODELS/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
                  "$SRAM_MODELS/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
                  "$SRAM_MODELS/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
                  "$CELL_MODELS/sg13g2_stdcell.v" \
                  "$CELL_MODELS/sg13g2_udp.v"

    SOURCES=()
    DEFINES=(-DFUNCTIONAL)
    SRAM_SOURCES=("$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
                  "$SRAM_MODELS/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
                  "$SRAM_MODELS/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
                  "$SRAM_MODELS/RM_IHPSG13_1P_256x32_c2_bm_bist.v")

    if netlist_mode; then
        [ -n "${CHECK_SLICE_NETLIST:-}" ] || cannot_run "a top netlist needs CHECK_SLICE_NETLIST as well"
        [ -z "${CHECK_PATCH:-}" ] || cannot_run "bad inputs are RTL patches and run on RTL only"
        require_tools python3
        require_files "$CHECK_SLICE_NETLIST" ${CHECK_TOP_NETLIST:+"$CHECK_TOP_NETLIST"}

        # A top netlist with submodules is flattened first
        local top_netlist="${CHECK_TOP_NETLIST:-}"
        if [ -n "$top_netlist" ] && [ "$(grep -cE '^module[[:space:]]' "$top_netlist")" -gt 1 ]; then
            require_tools yosys
            python3 "$SIM_DIR/netlist_prep.py" --slice "$CHECK_SLICE_NETLIST" --stub "$BUILD/ite_slice_stub.v" \
                > "$BUILD/flatten.log" 2>&1 || cannot_run "no stub of ite_slice (see $BUILD/flatten.log)"
            local libraries="" library
            for library in "$KIT"/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                           "$KIT"/sg13g2_sram/lib/RM_IHPSG13_1P_*_c2_bm_bist_typ_1p20V_25C.lib; do
                libraries="$libraries read_liberty -lib $library;"
            done
            yosys -q -p "$libraries read_verilog $top_netlist; read_verilog -lib -overwrite $BUILD/ite_slice_stub.v;
                         hierarchy -top ite_top; flatten; write_verilog -noattr $BUILD/top_flat.v" \
                >> "$BUILD/flatten.log" 2>&1 || cannot_run "top netlist could not be flattened (see $BUILD/flatten.log)"
            echo "INFO   top netlist flattened into $BUILD/top_flat.v"
            top_netlist="$BUILD/top_flat.v"
        fi

        # Slice modules renamed apart from the top's, switched and judged nets listed
        python3 "$SIM_DIR/netlist_prep.py" --slice "$CHECK_SLICE_NETLIST" \
            ${top_netlist:+--top "$top_netlist"} \
            --out "$BUILD/gates.v" --nets "$BUILD/slice_nets.json" \
            --switched "$BUILD/switched_nets.txt" --judged "$BUILD/judged_nets.txt" \
            > "$BUILD/netlist_prep.log" 2>&1 \
            || { cat "$BUILD/netlist_prep.log"; cannot_run "netlists could not be joined (see $BUILD/netlist_prep.log)"; }
        sed 's/^/INFO   /' "$BUILD/netlist_prep.log"

        if [ -z "${CHECK_TOP_NETLIST:-}" ]; then
            local dir
            for dir in common top; do
                ls "$RTL_DIR/$dir"/*.v >/dev/null 2>&1 || cannot_run "no RTL in $RTL_DIR/$dir"
                SOURCES+=("$RTL_DIR/$dir"/*.v)
            done
            DESIGN_LABEL="RTL top, slice netlist $CHECK_SLICE_NETLIST"
        else
            DESIGN_LABEL="top netlist $CHECK_TOP_NETLIST, slice netlist $CHECK_SLICE_NETLIST"
        fi
        SOURCES+=("$BUILD/gates.v")
    else
        local rtl_dir="$RTL_DIR"
        if [ -n "${CHECK_PATCH:-}" ]; then
            require_files "$CHECK_PATCH"
            require_tools patch
            mkdir -p "$BUILD/src"
            cp -r "$RTL_DIR" "$BUILD/src/rtl"
            patch -d "$BUILD/src" -p1 --batch --forward --no-backup-if-mismatch \
                < "$CHECK_PATCH" > "$BUILD/patch.log" 2>&1 \
                || cannot_run "patch does not apply: $CHECK_PATCH (see $BUILD/patch.log)"
            rtl_dir="$BUILD/src/rtl"
        fi
        local dir
        for dir in common slice top; do
            ls "$rtl_dir/$dir"/*.v >/dev/null 2>&1 || cannot_run "no RTL in $rtl_dir/$dir"
            SOURCES+=("$rtl_dir/$dir"/*.v)
        done
        DESIGN_LABEL="RTL${CHECK_PATCH:+ patched with $(basename "$CHECK_PATCH")}"
    fi
}

# Four-state cell models for Icarus: the kit's own, with a Q delay on gates
icarus_models() {
    require_tools iverilog vvp
    if netlist_mode; then
        SOURCES+=("$(delayed_cell_models)")
    else
        SOURCES+=("$CELL_MODELS/sg13g2_stdcell.v")
    fi
    SOURCES+=("$CELL_MODELS/sg13g2_udp.v" "${SRAM_SOURCES[@]}")
}

# Two-state cell models for Verilator, read from the kit's Liberty. Yosys
# leaves out the integrated clock gates, whose models stand in
# clock_gate_cells.v.
verilator_models() {
    require_tools yosys verilator
    local liberty="$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    local models="$BUILD/sg13g2_liberty_cells.v"
    require_files "$liberty" "$SIM_DIR/clock_gate_cells.v"
    yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $models" \
        > "$BUILD/liberty_cells.log" 2>&1 || cannot_run "yosys could not read $liberty (see $BUILD/liberty_cells.log)"
    grep -q "^module sg13g2_sdfrbpq_1" "$models" || cannot_run "no scan flip-flop model in $models"
    MODEL_SOURCES=("$models" "$SIM_DIR/clock_gate_cells.v" "${SRAM_SOURCES[@]}")
    SOURCES+=("${MODEL_SOURCES[@]}")
}

# Flip-flop outputs of the kit's cell models change in the same time step as
# the clock. Behind a clock tree of zero-delay buffers a later flop then
# samples the new value and a scan chain loses bits. The copy built here
# gives every flip-flop's Q and Q_N buffer a 100 ps delay; the kit has no
# define for that. The copy stays in the build folder.
delayed_cell_models() {
    local copy="$BUILD/sg13g2_stdcell_qdelay.v"
    awk '
        /^module / { sequential = ($2 ~ /^sg13g2_(s?df|dl)/) }
        sequential && /^[ \t]*buf[ \t]*\((Q|Q_N)[ \t]*,/ { sub(/buf[ \t]*\(/, "buf #(0.1) (") }
        { print }
    ' "$CELL_MODELS/sg13g2_stdcell.v" > "$copy" || cannot_run "cannot build $copy"
    grep -q 'buf #(0.1) (Q' "$copy" || cannot_run "no flip-flop output found in the cell models"
    echo "$copy"
}

# Slice instance scopes, from the top's source (override with SLICE_SCOPE_0 to 3)
slice_scope() {
    local index="$1"
    local override="SLICE_SCOPE_$index"
    if [ -n "${!override:-}" ]; then
        echo "${!override}"
    elif [ -n "${CHECK_TOP_NETLIST:-}" ]; then
        local name
        name=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))))' "$BUILD/slice_nets.json" \
               | grep -E "(^|[^0-9])$index([^0-9]|\$)" | head -n 1)
        [ -n "$name" ] || cannot_run "no instance of ite_slice with $index in its name in the netlist"
        case "$name" in
            *[!A-Za-z0-9_]*) echo "dut.\\$name " ;;
            *)               echo "dut.$name" ;;
        esac
    elif grep -q "u_slice_$index" "$RTL_DIR/top/ite_top.v"; then
        echo "dut.u_slice_$index"
    else
        echo "dut.g_slice[$index].u_slice"
    fi
}

# ===========================================================================
# Build and run
# ===========================================================================

compile_bench() {
    local bench="$1"
    local top="$2"
    shift 2
    require_files "$SIM_DIR/$bench"
    iverilog -g2012 -o "$BUILD/sim.vvp" -s "$top" -I "$SIM_DIR" \
        "${DEFINES[@]}" "$@" "$SIM_DIR/$bench" "${SOURCES[@]}" \
        > "$BUILD/compile.log" 2>&1
    local status=$?
    grep -v "ifnone with an edge-sensitive path" "$BUILD/compile.log" | grep -iE "error|syntax" | head -n 20
    [ $status -eq 0 ] || cannot_run "compile failed (see $BUILD/compile.log)"
}

# Two-state build for the long scan chains of a netlist. Warnings are
# logged; only errors stop the build.
compile_verilator() {
    local bench="$1"
    local top="$2"
    local folder="$3"
    shift 3
    require_files "$SIM_DIR/$bench"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O1 \
        -j "${CHECK_THREADS:-3}" --build-jobs "${CHECK_THREADS:-3}" \
        --top-module "$top" -I"$SIM_DIR" "${DEFINES[@]}" "$@" \
        "$SIM_DIR/$bench" "${SOURCES[@]}" --Mdir "$folder" -o sim \
        > "$folder.log" 2>&1
    local status=$?
    grep -E "^%Error" "$folder.log" | head -n 20
    [ $status -eq 0 ] && [ -x "$folder/sim" ] || cannot_run "verilator build failed (see $folder.log)"
}

# Runs the bench and turns its summary line into the exit code
run_bench() {
    echo "design: $DESIGN_LABEL"
    vvp -n "$BUILD/sim.vvp" "$@" > "$BUILD/sim.log" 2>&1
    read_results $?
}

# Same for a Verilator model, which is its own executable
run_verilator() {
    local model="$1"
    shift
    echo "design: $DESIGN_LABEL"
    "$model" "$@" > "$BUILD/sim.log" 2>&1
    read_results $?
}

# Turns the bench's summary line into the counts
read_results() {
    local status="$1"
    grep -E "^(FAIL|PASS|INFO|ERROR) " "$BUILD/sim.log"

    local summary
    summary=$(grep -E "^BENCH [0-9]+ passed, [0-9]+ failed$" "$BUILD/sim.log" | tail -n 1)
    [ "$status" -eq 0 ] || cannot_run "simulation ended with status $status (see $BUILD/sim.log)"
    [ -n "$summary" ] || cannot_run "simulation printed no summary (see $BUILD/sim.log)"

    local passed failed
    passed=$(echo "$summary" | awk '{print $2}')
    failed=$(echo "$summary" | awk '{print $4}')
    PASSED=$passed
    FAILED=$failed

    # Immediate assertions of the RTL that fired (Icarus prints "ERROR: file:line:",
    # Verilator "%Error: file:line:")
    local fired
    fired=$(grep -cE "^(ERROR|%Error): " "$BUILD/sim.log")
    if [ "$fired" -gt 0 ]; then
        grep -E "^(ERROR|%Error): " "$BUILD/sim.log" | sort | uniq -c | sort -rn | head -n 10 | sed 's/^/INFO   /'
        echo "FAIL RTL assertions quiet ($fired failures)"
        FAILED=$((FAILED + 1))
    fi
}

finish() {
    echo "log: $BUILD/sim.log"
    if [ "$PASSED" -eq 0 ] && [ "$FAILED" -eq 0 ]; then
        echo "ERROR: no check was made"
        echo "0 passed, 1 failed"
        exit 2
    fi
    echo "$PASSED passed, $FAILED failed"
    [ "$FAILED" -eq 0 ] || exit 1
    exit 0
}
