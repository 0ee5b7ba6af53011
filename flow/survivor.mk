.PHONY: prove-survivor prove-survivor-bad

# surviving mutant of the slice, bit 3 of the vertical-step product in bilinear
prove-survivor:
	SURVIVOR_DIR=$(BUILD)/survivor scripts/prove_survivor.sh 3

# Bit 5 carries into the output, so the proof must end with a counterexample (exit status 1).
prove-survivor-bad:
	status=0; SURVIVOR_DIR=$(BUILD)/survivor scripts/prove_survivor.sh 5 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "prove-survivor-bad: FAIL, the bit 5 mutant was not refuted"; exit 1; fi; \
	echo "prove-survivor-bad: pass, the bit 5 mutant was refuted"

# surviving mutants of the top in the patched RTL: the reset write of a pyramid lane's tag[2] forced, and the coarse
# sampler's end-of-pass flag, which no output of the slice depends on
.PHONY: prove-lane-tag prove-pass-last prove-pass-last-bad
prove-lane-tag: $(SRC)/applied
	SURVIVOR_DIR=$(BUILD)/survivor scripts/prove_lane_tag.sh

prove-pass-last: $(SRC)/applied
	SURVIVOR_DIR=$(BUILD)/survivor scripts/prove_pass_last.sh

# The piece-last flag of stage b steers the sampler's output, so the same check must find it reaching an output.
prove-pass-last-bad: $(SRC)/applied
	status=0; SURVIVOR_DIR=$(BUILD)/survivor scripts/prove_pass_last.sh u_src.u_sampler.u_coarse.b_piece_last \
	  || status=$$?; \
	if [ $$status -ne 1 ]; then echo "prove-pass-last-bad: FAIL, b_piece_last was not found on a path to an output"; \
	  exit 1; fi; \
	echo "prove-pass-last-bad: pass, b_piece_last reaches an output"
