#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.status
threads=${THREADS:-8}

# Each step writes its log and a status file, so that steps in the background report like the others.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" > "$log_dir/$name.status"
  else
    echo "FAIL $((SECONDS - start))" > "$log_dir/$name.status"
  fi
}

signoff_only() {
  local config=$1
  local groups=$2
  local out=$3
  local cores=$4
  signoff run "$config" --only "$groups" -j "$cores" --out "$out"
}

step tools make --no-print-directory tools-check
step src make --no-print-directory src
step model "${PYTHON:-/usr/bin/python3}" -m unittest discover -s model
step model_patched "${PYTHON:-/usr/bin/python3}" -m unittest discover -s build/src/model
step cases make --no-print-directory check-cases
step lock signoff lock
step survivor make --no-print-directory prove-survivor prove-survivor-bad prove-lane-tag prove-pass-last \
  prove-pass-last-bad

# the bench and mutant checks of both levels run beside the layout flow
function_cores=$(( (threads + 1) / 2 ))
step top_function signoff_only signoff/fpb_top.toml lock,design,bench,mutants,coverage "$log_dir/top_function" \
  "$function_cores" &
step slice_function signoff_only signoff/fpb_slice.toml lock,design,bench,mutants,coverage "$log_dir/slice_function" \
  "$function_cores" &

step xcheck env XCHECK_DIR="$log_dir/xcheck" scripts/xcheck.sh &

step slice_flow make --no-print-directory ci-flow THREADS="$threads"
step slice_early make --no-print-directory early-slice THREADS="$threads"
step top_early make --no-print-directory early-top THREADS="$threads" SLICE_VIEW_SOURCE=placed
wait

passed=0
failed=0
for name in tools src model model_patched cases lock survivor top_function slice_function xcheck slice_flow slice_early \
    top_early; do
  verdict=FAIL
  seconds=0
  if [ -f "$log_dir/$name.status" ]; then
    read -r verdict seconds < "$log_dir/$name.status"
  fi
  echo "== $name: $verdict ($seconds s)"
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 25 "$log_dir/$name.log" | sed 's/^/   | /'
  fi
done

echo "test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
