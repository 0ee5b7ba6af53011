#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/   | /'
  fi
}

signoff_only() {
  local config=$1
  local groups=$2
  local out=$3
  signoff run "$config" --only "$groups" -j "${THREADS:-8}" --out "$out"
}

step tools make --no-print-directory tools-check
step model "${PYTHON:-/usr/bin/python3}" -m unittest discover -s model
step cases make --no-print-directory check-cases
step lock signoff lock
step top_function signoff_only signoff/fpb_top.toml lock,design,bench,mutants "$log_dir/top_function"
step slice_function signoff_only signoff/fpb_slice.toml lock,design,bench,mutants "$log_dir/slice_function"
step slice_flow make --no-print-directory ci-flow
step slice_early make --no-print-directory early-slice
step top_early make --no-print-directory early-top

echo "test: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
