#!/usr/bin/env bash
# make signoff: every level built to GDS, the sign-off command on each, and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff_all
mkdir -p "$log_dir"
rm -f "$log_dir"/*.status
threads=${THREADS:-8}
jobs=${SIGNOFF_JOBS:-4}
python=${PYTHON:-/usr/bin/python3}

# each step keeps its log and verdict, and a failed step does not stop the ones that do not need it
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" > "$log_dir/$name.status"
  else
    echo "FAIL $((SECONDS - start))" > "$log_dir/$name.status"
  fi
  echo "== $name: $(cat "$log_dir/$name.status")"
}

passed() {
  grep -q '^pass' "$log_dir/$1.status" 2>/dev/null
}

# The committed files that the layout writes must equal those just written.
same_as_committed() {
  local committed=$1
  shift
  "$@" && git diff --exit-code -- "$committed"
}

step src make --no-print-directory src
step slice_layout make --no-print-directory gds-slice views-slice THREADS="$threads"
step slice_signoff signoff run signoff/fpb_slice.toml -j "$jobs"
passed slice_layout && step slice_scan make --no-print-directory scan-slice
step top_layout make --no-print-directory gds-top THREADS="$threads"
passed top_layout && step top_floorplan make --no-print-directory check-top check-top-final probe-top \
  build/fpb_top/place/fill_nets.txt PYTHON="$python"
passed top_layout && step top_power same_as_committed signoff/fpb_top.power.toml \
  make --no-print-directory power-sources PYTHON="$python"
passed top_layout && step top_signoff signoff run signoff/fpb_top.toml -j "$jobs"
passed top_layout && step top_scan make --no-print-directory scan-top
passed top_layout && step flat_timing make --no-print-directory -j 3 flat-timing PYTHON="$python"
passed top_layout && step clock_targets make --no-print-directory -j 3 clock-targets PYTHON="$python"
passed top_layout && step insertion_sheet same_as_committed doc/clock_insertion.csv \
  make --no-print-directory -j 3 insertion-sheet PYTHON="$python"
step xcheck env XCHECK_DIR="$log_dir/xcheck" scripts/xcheck.sh

failed=0
for name in src slice_layout slice_signoff slice_scan top_layout top_floorplan top_power top_signoff top_scan flat_timing \
    clock_targets insertion_sheet xcheck; do
  verdict=FAIL
  if [ -f "$log_dir/$name.status" ]; then
    read -r verdict seconds < "$log_dir/$name.status"
  fi
  [ "$verdict" = pass ] || failed=$((failed + 1))
  printf '%-20s %s\n' "$name" "$verdict"
done | tee "$log_dir/summary.txt"
grep -h '^SIGNOFF' "$log_dir"/slice_signoff.log "$log_dir"/top_signoff.log 2>/dev/null | tee -a "$log_dir/summary.txt"
! grep -q FAIL "$log_dir/summary.txt"
