#!/usr/bin/env bash
# proves that no output of fpb_slice depends on the coarse sampler's end-of-pass flag (emit_pass_last unless another
# net of the flattened slice is given), so any change of that flag changes no output. Exit status 0 is a proof, 1 a
# net that reaches an output and 2 a run without a verdict.
set -uo pipefail
cd "$(dirname "$0")/.."

net=${1:-u_src.u_sampler.u_coarse.emit_pass_last}
work=${SURVIVOR_DIR:-build/survivor}
mkdir -p "$work"

fail() {
  echo "prove_pass_last: FAIL, $1"
  exit 2
}

# the slice's files as the mutant check reads them, from the patched copy unless another tree is given
source=${SURVIVOR_SRC:-build/src}
files=$(python3 -c 'import json, sys; print(" ".join(f.replace("build/src", sys.argv[2], 1) for f in json.load(open(sys.argv[1]))["files"]))' designs/fpb_slice.json "$source")
for file in $files; do
  [ -f "$file" ] || fail "$file of the slice's file list is missing"
done
[ -n "$files" ] || fail "no RTL file found in designs/fpb_slice.json"

# the macros and the clock-gate cell are black boxes, so a net that reaches one of their inputs counts as used
cat > "$work/pass_last_boxes.v" << VERILOG
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk,
                        input ce_in);
endmodule
module ICGx2_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
endmodule
VERILOG

# fan-in cone of the outputs, one bit at a time
# Every cell is mapped to single-bit gates and every wire split into bits, so the cone holds exactly the bits on
# some path to an output, through registers and clock pins alike.
cat > "$work/pass_last.ys" << YOSYS
read_verilog -lib $work/pass_last_boxes.v
read_slang --top fpb_slice --ignore-assertions --ignore-timing $files
proc
flatten
delete t:\$print t:\$scopeinfo t:\$check
setattr -set keep 1 w:$net
memory
opt_clean
techmap
opt_clean
splitnets
select -assert-min 1 w:$net w:$net[*]
select -set cone o:* %ci*
select -set reached @cone w:$net w:$net[*] %u %i
select -list @reached
select -assert-none @reached
YOSYS

log=$work/pass_last.log
rm -f "$log"
timeout "${SURVIVOR_TIMEOUT:-600}" yosys -q -l "$log" -s "$work/pass_last.ys" > /dev/null 2>&1
status=$?

if [ "$status" -eq 0 ] && grep -q "End of script" "$log"; then
  echo "prove_pass_last: PASS, no output of the slice depends on $net ($SECONDS s, log $log)"
  exit 0
fi
if [ "$status" -eq 1 ] && grep -q "Assertion failed: selection is not empty" "$log"; then
  echo "prove_pass_last: FAIL, $net reaches an output ($SECONDS s, log $log)"
  exit 1
fi
[ "$status" -eq 124 ] && fail "no verdict within ${SURVIVOR_TIMEOUT:-600} s (log $log)"
fail "no verdict, exit status $status (log $log)"
