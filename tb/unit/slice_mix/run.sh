#!/usr/bin/env bash
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${BUILD:-$root/build/slicemix}"
seed="${SEED:-1}"

python3 "$root/tb/unit/slice_mix/make_streams.py" "$build/cases" --seed "$seed"

verilator --binary --timing --assert --timescale 1ns/1ps -Wno-INITIALDLY --top-module tb_collapse -Mdir "$build/obj" -j 4 \
  "$root/rtl/fpb_pkg.sv" "$root/rtl/sram_256x128.sv" "$root/rtl/sample_queue.sv" "$root/rtl/gaze_weight.sv" \
  "$root/rtl/pix_out.sv" "$root/rtl/collapse.sv" "$root/tb/models/fakeram_256x128.sv" \
  "$root/tb/unit/slice_mix/tb_collapse.sv" >"$build/verilate.log"

failed=0
for case in "$build"/cases/*/; do
  for stall in 0 30 70; do
    if ! "$build/obj/Vtb_collapse" +case="${case%/}" +stall="$stall" +verilator+seed+"$seed" \
        | grep -E "PASS|FAIL|Assertion|pixel"; then
      failed=1
    fi
  done
done
if [ "$failed" -ne 0 ]; then
  echo "slice_mix: FAIL"
  exit 1
fi
echo "slice_mix: all cases pass"
