#!/usr/bin/env bash
# Continuous-integration steps, each judged on its own; the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

# Placement takes most of the run, and the function checks about two minutes beside it, so
# the flow gets most of the cores.
cores=${CI_CORES:-3}
threads=${CI_THREADS:-12}
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $logs/$name.log:"
    tail -n 30 "$logs/$name.log"
  fi
}

# The function checks run beside the flow, which has its own threads.
signoff run signoff/hessle_mre.toml --only lock,design,bench,mutants,coverage -j "$cores" \
  --out build/signoff/ci-function > "$logs/function.log" 2>&1 &
function_job=$!

step model-tests python3 -m pytest -q model
step place make place THREADS="$threads"
step early signoff run signoff/hessle_mre.toml --early build/hessle_mre/3_place.odb --out build/signoff/ci-early
step flow-check make flow-check THREADS="$threads"
step flow-check-bad make flow-check-bad THREADS="$threads"

start=$SECONDS
if wait "$function_job"; then
  passed=$((passed + 1))
  echo "ci: function (lock, design, bench, mutants, coverage) passed"
else
  failed=$((failed + 1))
  failures+=("function")
  echo "ci: function (lock, design, bench, mutants, coverage) FAILED; last lines:"
  tail -n 40 "$logs/function.log"
fi
grep -E '^(PASS|FAIL|OPEN) |^figures:|^SIGNOFF' "$logs/function.log" || true

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
