.PHONY: eco-src

# Release 1.1 is a functional ECO on the routed top of release 1.0. The RTL, the testbench, the model and the cases of
# 1.0 stay as they are; the ECO's changes to them are the patches in eco/, which are applied to a copy in
# build/eco/src. The copy is made again whenever a patch or a frozen file changes, and the target fails when a patch
# does not apply cleanly.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tests.patch)
ECO_FROZEN := $(RTL) $(shell find tb model tests -type f 2>/dev/null)

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.sha256: $(ECO_PATCHES) $(ECO_FROZEN) FORCE
	@$(call content_stamp,$@,$(ECO_PATCHES) $(ECO_FROZEN))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $@
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet < $$patch \
	    || { echo "eco-src: $$patch does not apply to the frozen files"; exit 1; }; \
	done
	touch $@
