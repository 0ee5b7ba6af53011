#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=build/slicesrc
mkdir -p "$build"
python3 tb/unit/slice_src/make_cases.py "$build/cases"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_slice_src \
  -f tb/unit/slice_src/files.f --Mdir "$build/obj" -o tb_slice_src > "$build/compile.log" 2>&1

failures=0
for folder in "$build"/cases/*/; do
  for seed in 1 2; do
    if ! "$build/obj/tb_slice_src" +case="${folder%/}" +seed=$seed +verilator+error+limit+50 > "$build/run.log" 2>&1; then
      failures=$((failures + 1))
    fi
    grep -E "PASS|FAIL" "$build/run.log" || { echo "${folder%/} seed $seed: no result"; failures=$((failures + 1)); }
  done
done

if [ "$failures" -ne 0 ]; then
  echo "$failures runs failed"
  exit 1
fi
