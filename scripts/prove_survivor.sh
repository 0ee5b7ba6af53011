#!/usr/bin/env bash
# proves that bilinear with one bit of the vertical-step product forced to 0 (bit 3 unless given) matches the
# original at every output. Exit status 0 is a proof, 1 a counterexample and 2 a run without a verdict.
set -uo pipefail
cd "$(dirname "$0")/.."

bit=${1:-3}
work=${SURVIVOR_DIR:-build/survivor}
mkdir -p "$work"

fail() {
  echo "prove_survivor: FAIL, $1"
  exit 2
}

# product width
weight_bits=$(sed -n 's/^ *parameter int WEIGHT_BITS = \([0-9]\+\);.*/\1/p' rtl/fpb_pkg.sv)
[[ $weight_bits =~ ^[0-9]+$ ]] || fail "WEIGHT_BITS not found exactly once in rtl/fpb_pkg.sv"
width=$((12 + 2 * weight_bits))
[[ $bit =~ ^[0-9]+$ ]] && ((bit < width)) || fail "bit '$bit' is not a bit of the ${width}-bit product"

# mutant copy
original="assign total = \$signed({2'b00, top[c], WB'(0)}) + rise[c] * \$signed({1'b0, edge_g}) + HALF;"
mutant="assign total = \$signed({2'b00, top[c], WB'(0)}) + (rise[c] * \$signed({1'b0, edge_g}) & ~((12 + 2 * WB)'(1) << $bit)) + HALF;"
matches=$(grep -oF -- "$original" rtl/bilinear.sv | wc -l)
[ "$matches" -eq 1 ] || fail "the vertical-step sum occurs $matches times in rtl/bilinear.sv, not once"
design=$(< rtl/bilinear.sv)
printf '%s\n' "${design/"$original"/"$mutant"}" > "$work/bilinear_bit$bit.sv"
[ "$(grep -cF -- "$mutant" "$work/bilinear_bit$bit.sv")" -eq 1 ] || fail "the mutant was not written"

# equivalence miter
# Every register is cut into an input shared by both copies and its next state is compared as an output, so a
# proof here holds in every state that the two copies can reach together.
cat > "$work/bit$bit.ys" << EOF
read_slang rtl/fpb_pkg.sv rtl/bilinear.sv --top bilinear
rename bilinear gold
read_slang rtl/fpb_pkg.sv $work/bilinear_bit$bit.sv --top bilinear
rename bilinear gate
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
EOF

log=$work/bit$bit.log
rm -f "$log"
timeout "${SURVIVOR_TIMEOUT:-300}" yosys -q -l "$log" -s "$work/bit$bit.ys" > /dev/null 2>&1
status=$?

if [ "$status" -eq 0 ] && grep -q "no model found: SUCCESS" "$log"; then
  echo "prove_survivor: PASS, bit $bit of the product changes no output ($SECONDS s, log $log)"
  exit 0
fi
if [ "$status" -eq 1 ] && grep -q "model found: FAIL" "$log"; then
  echo "prove_survivor: FAIL, bit $bit of the product reaches an output ($SECONDS s, log $log)"
  exit 1
fi
[ "$status" -eq 124 ] && fail "no verdict within ${SURVIVOR_TIMEOUT:-300} s (log $log)"
fail "no verdict, exit status $status (log $log)"
