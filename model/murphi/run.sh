#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : build and check the Murphi models
# ---------------------------------------------------------------------------
set -euo pipefail

model_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$model_dir/../.." && pwd)
build=${MODEL_BUILD:-$root/build/murphi}
threads=2
limit=300
only=${1:-}
mkdir -p "$build"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found" >&2
    exit 1
  fi
done

# ---------------------------------------------------------------------------
# One check: model, switch turned off (or none), expected verdict
# ---------------------------------------------------------------------------

failures=0

check() {
  local model=$1
  local switch=$2
  local expect=$3
  local name=$model
  local source=$model_dir/$model.m

  if [ -n "$only" ] && [ "$model" != "$only" ]; then
    return
  fi

  if [ "$switch" != "-" ]; then
    name=$model.$switch
    if ! grep -Eq "^ *$switch *: *true;" "$source"; then
      echo "$name: switch $switch not found in $model.m"
      failures=$((failures + 1))
      return
    fi
    sed -E "s/^( *$switch *: *)true;/\1false;/" "$source" > "$build/$name.m"
    source=$build/$name.m
  fi

  if ! rumur --threads "$threads" --deadlock-detection stuck \
       --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
    echo "$name: rumur failed, see $build/$name.rumur.log"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c" \
       > "$build/$name.cc.log" 2>&1; then
    echo "$name: compile failed, see $build/$name.cc.log"
    failures=$((failures + 1))
    return
  fi

  local log=$build/$name.log
  local start=$SECONDS
  local status=0
  timeout "$limit" "$build/$name" > "$log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))

  local states
  states=$(sed -nE 's/^[[:space:]]*([0-9]+) states, .*/\1/p' "$log" | tail -n 1)
  local finding
  finding=$(awk '/error trace for the error/ { found = 1; next }
                 found && NF && !/ thread / { sub(/^[ \t]+/, ""); print; exit }' "$log")

  local verdict
  if [ "$status" -eq 124 ]; then
    verdict="FAIL time-out after $limit s"
  elif [ -z "$states" ]; then
    verdict="FAIL no state count in log (exit $status)"
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      verdict="pass"
    else
      verdict="FAIL counterexample: ${finding:-exit $status}"
    fi
  else
    if [ "$status" -ne 0 ] && grep -q "error(s) found" "$log"; then
      verdict="pass, fails as it must: $finding"
    else
      verdict="FAIL fault not found"
    fi
  fi

  printf '%-32s %10s states %5d s  %s\n' "$name" "${states:-?}" "$seconds" "$verdict"
  case $verdict in
    FAIL*) failures=$((failures + 1)) ;;
  esac
}

# ---------------------------------------------------------------------------
# Models with the design's answers, then each answer turned off
# ---------------------------------------------------------------------------

check protocol -                pass
check pipeline -                pass

check protocol FIX_NCQ_ERROR    fail
check protocol FIX_NO_PATH      fail
check protocol FIX_HOME_PHY     fail
check protocol FIX_SENSE_HOLD   fail
check protocol FIX_DROP_SENSE   fail
check protocol FIX_ISOLATE_DRAIN fail
check pipeline FIX_FORWARD      fail
check pipeline FIX_GRANT_COUNT  fail
check pipeline FIX_FREE_TABLE   fail
check pipeline FIX_CONTEXT_B    fail

if [ "$failures" -ne 0 ]; then
  echo "model: $failures check(s) failed"
  exit 1
fi
echo "model: all checks passed"
