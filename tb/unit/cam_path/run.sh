#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=build/campath/unit
mkdir -p "$build"

python3 tb/unit/cam_path/make_frames.py "$build/frames"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_cam_path \
  -f tb/unit/cam_path/files.f --Mdir "$build/obj" -o tb_cam_path > "$build/compile.log" 2>&1

failures=0
for seed in 1 2 3 4; do
  log="$build/run$seed.log"
  if ! "$build/obj/tb_cam_path" +verilator+seed+$seed +frames="$build/frames" > "$log" 2>&1; then
    failures=$((failures + 1))
  fi
  grep -E "intake rate" "$log" || true
  grep -E "PASS|FAIL" "$log" | tail -1 || { echo "seed $seed: no result"; failures=$((failures + 1)); }
done

if [ "$failures" -ne 0 ]; then
  echo "$failures runs failed"
  exit 1
fi
