# ---------------------------------------------------------------------------
# sim_common.sh : shared setup for the Icarus own checks
# ---------------------------------------------------------------------------
# Sourced by the check scripts. Exit codes of a check: 0 pass, 1 a counted
# check failed, 2 the check could not run (tool, file, patch, compile, crash).

ROOT="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
SIM_DIR="$ROOT/scripts/sim"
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
# RTL mode takes rtl/, optionally patched in a copy (CHECK_PATCH). Netlist
# mode takes CHECK_NETLIST, a list of gate netlists (top, then slice).

setup_sources() {
    local name="$1"
    [ -z "${CHECK_NETLIST:-}" ] || name="${name}_netlist"
    BUILD="$ROOT/build/checks/$name"
    rm -rf "$BUILD"
    mkdir -p "$BUILD"

    require_tools iverilog vvp
    require_files "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
                  "$SRAM_MODELS/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
                  "$SRAM_MODELS/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
                  "$SRAM_MODELS/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
                  "$CELL_MODELS/sg13g2_stdcell.v" \
                  "$CELL_MODELS/sg13g2_udp.v"

    SOURCES=()
    DEFINES=(-DFUNCTIONAL)

    if [ -n "${CHECK_NETLIST:-}" ]; then
        local netlist
        for netlist in $CHECK_NETLIST; do
            require_files "$netlist"
            SOURCES+=("$netlist")
        done
        SOURCES+=("$(delayed_cell_models)")
        DESIGN_LABEL="netlist: $CHECK_NETLIST"
    else
        local rtl_root="$ROOT"
        if [ -n "${CHECK_PATCH:-}" ]; then
            require_files "$CHECK_PATCH"
            require_tools patch
            mkdir -p "$BUILD/src"
            cp -r "$ROOT/rtl" "$BUILD/src/rtl"
            patch -d "$BUILD/src" -p1 --batch --forward --no-backup-if-mismatch \
                < "$CHECK_PATCH" > "$BUILD/patch.log" 2>&1 \
                || cannot_run "patch does not apply: $CHECK_PATCH (see $BUILD/patch.log)"
            rtl_root="$BUILD/src"
        fi
        local dir
        for dir in common slice top; do
            ls "$rtl_root/rtl/$dir"/*.v >/dev/null 2>&1 || cannot_run "no RTL in rtl/$dir"
            SOURCES+=("$rtl_root/rtl/$dir"/*.v)
        done
        SOURCES+=("$CELL_MODELS/sg13g2_stdcell.v")
        DESIGN_LABEL="RTL${CHECK_PATCH:+ patched with $(basename "$CHECK_PATCH")}"
    fi

    SOURCES+=("$CELL_MODELS/sg13g2_udp.v"
              "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
              "$SRAM_MODELS/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
              "$SRAM_MODELS/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
              "$SRAM_MODELS/RM_IHPSG13_1P_256x32_c2_bm_bist.v")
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
    elif [ -n "${CHECK_NETLIST:-}" ]; then
        local name
        name=$(grep -hoE "^[[:space:]]*ite_slice[[:space:]]+[^[:space:](]+" $CHECK_NETLIST \
               | awk '{print $2}' | grep -F "$index" | head -n 1)
        [ -n "$name" ] || cannot_run "no instance of ite_slice with $index in its name in the netlist"
        echo "dut.$name "
    elif grep -q "u_slice_$index" "$ROOT/rtl/top/ite_top.v"; then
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

# Runs the bench and turns its summary line into the exit code
run_bench() {
    echo "design: $DESIGN_LABEL"
    vvp -n "$BUILD/sim.vvp" "$@" > "$BUILD/sim.log" 2>&1
    local status=$?
    grep -E "^(FAIL|PASS|INFO|ERROR) " "$BUILD/sim.log"

    local summary
    summary=$(grep -E "^BENCH [0-9]+ passed, [0-9]+ failed$" "$BUILD/sim.log" | tail -n 1)
    [ $status -eq 0 ] || cannot_run "simulation ended with status $status (see $BUILD/sim.log)"
    [ -n "$summary" ] || cannot_run "simulation printed no summary (see $BUILD/sim.log)"

    local passed failed
    passed=$(echo "$summary" | awk '{print $2}')
    failed=$(echo "$summary" | awk '{print $4}')
    PASSED=$passed
    FAILED=$failed

    # Immediate assertions of the RTL that fired (Icarus prints "ERROR: file:line:")
    local fired
    fired=$(grep -c "^ERROR: " "$BUILD/sim.log")
    if [ "$fired" -gt 0 ]; then
        grep "^ERROR: " "$BUILD/sim.log" | sort | uniq -c | sort -rn | head -n 10 | sed 's/^/INFO   /'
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
