.PHONY: prove-survivor prove-survivor-bad

# surviving mutant of the slice, bit 3 of the vertical-step product in bilinear
prove-survivor:
	SURVIVOR_DIR=$(BUILD)/survivor scripts/prove_survivor.sh 3

# Bit 5 carries into the output, so the proof must end with a counterexample (exit status 1).
prove-survivor-bad:
	status=0; SURVIVOR_DIR=$(BUILD)/survivor scripts/prove_survivor.sh 5 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "prove-survivor-bad: FAIL, the bit 5 mutant was not refuted"; exit 1; fi; \
	echo "prove-survivor-bad: pass, the bit 5 mutant was refuted"
