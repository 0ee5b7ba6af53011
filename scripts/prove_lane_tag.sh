#!/usr/bin/env bash
# proves that window_lane with the write of 0 to tag[2] enabled in every cycle, not only in reset, matches the
# original at every output and in every next state. Exit status 0 is a proof, 1 a counterexample and 2 a run without
# a verdict.
set -uo pipefail
cd "$(dirname "$0")/.."

work=${SURVIVOR_DIR:-build/survivor}
mkdir -p "$work"

fail() {
  echo "prove_lane_tag: FAIL, $1"
  exit 2
}

# mutant copy
# The tag pipeline is a memory in synthesis, and the mutant forces the enable of its reset write port for tag[2].
# An unconditional write placed ahead of the original ones is the same port, since a later write to the same word in
# one block takes priority.
original="    if (!rst_n) begin
      tag[0] <= '0;"
mutant="    tag[2] <= '0;
    if (!rst_n) begin
      tag[0] <= '0;"
source=${SURVIVOR_SRC:-build/src}
lane=$source/rtl/window_lane.sv
[ -f "$lane" ] || fail "$lane is missing"
design=$(< "$lane")
matches=$(grep -c "^      tag\[0\] <= '0;$" "$lane")
[ "$matches" -eq 1 ] || fail "the reset of tag[0] occurs $matches times in $lane, not once"
printf '%s\n' "${design/"$original"/"$mutant"}" > "$work/window_lane_tag2.sv"
[ "$(grep -c "^    tag\[2\] <= '0;$" "$work/window_lane_tag2.sv")" -eq 1 ] || fail "the mutant was not written"

# equivalence miter
# Every register is cut into an input shared by both copies and its next state is compared as an output, so a
# proof here holds in every state that the two copies can reach together.
cat > "$work/lane_tag2.ys" << YOSYS
read_slang $lane --top window_lane
rename window_lane gold
read_slang $work/window_lane_tag2.sv --top window_lane
rename window_lane gate
proc
memory
opt_clean
expose -evert-dff t:\$dff
opt_clean
select -assert-none t:\$*ff* t:\$*latch* t:\$mem*
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
check -assert
sat -verify -prove trigger 0 -show-inputs -show-outputs miter
YOSYS

log=$work/lane_tag2.log
rm -f "$log"
timeout "${SURVIVOR_TIMEOUT:-300}" yosys -q -l "$log" -s "$work/lane_tag2.ys" > /dev/null 2>&1
status=$?

if [ "$status" -eq 0 ] && grep -q "no model found: SUCCESS" "$log"; then
  echo "prove_lane_tag: PASS, the forced write of tag[2] changes no output or next state ($SECONDS s, log $log)"
  exit 0
fi
if [ "$status" -eq 1 ] && grep -q "model found: FAIL" "$log"; then
  echo "prove_lane_tag: FAIL, the forced write of tag[2] reaches an output ($SECONDS s, log $log)"
  exit 1
fi
[ "$status" -eq 124 ] && fail "no verdict within ${SURVIVOR_TIMEOUT:-300} s (log $log)"
fail "no verdict, exit status $status (log $log)"
