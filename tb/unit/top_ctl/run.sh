#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=build/topctl/unit
mkdir -p "$build"

failures=0
for bench in apb_cross rd_arb disp_merge; do
  verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --top-module "tb_$bench" \
    -f "tb/unit/top_ctl/$bench.f" --Mdir "$build/$bench" -o "tb_$bench" > "$build/$bench.compile.log" 2>&1
  for seed in 1 2 3 4; do
    if ! "$build/$bench/tb_$bench" +seed=$seed > "$build/$bench.run.log" 2>&1; then
      failures=$((failures + 1))
    fi
    grep -E "PASS|FAIL" "$build/$bench.run.log" | tail -1 || { echo "$bench seed $seed: no result"; failures=$((failures + 1)); }
  done
done

if [ "$failures" -ne 0 ]; then
  echo "$failures runs failed"
  exit 1
fi
