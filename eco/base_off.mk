# PATCHED SOURCES
# Release 1.2's change to the RTL, the reference model and the testbench stands as patches in eco/base_off. They are
# applied in this order to a fresh copy of rtl/, model/ and tb/, and one that is missing or needs fuzz fails the copy.
# A subset while the others are written: make eco-source BASE_OFF_PATCHES=rtl
BASE_OFF_SOURCE := build/lis_900_eco/source
BASE_OFF_PATCHES ?= rtl model bench
BASE_OFF_PATCH_FILES = $(addprefix eco/base_off/,$(addsuffix .patch,$(BASE_OFF_PATCHES)))
BASE_OFF_CONFIG := signoff/lis_900_eco.toml
BASE_OFF_SIGNOFF_DIR := build/lis_900_eco/signoff

.PHONY: eco-source bench-eco coverage-eco

eco-source: $(BASE_OFF_SOURCE)/patched

$(BASE_OFF_SOURCE)/inputs.sha: FORCE
	@for file in $(BASE_OFF_PATCH_FILES); do test -f $$file || { echo "eco-source: $$file is missing" >&2; exit 1; }; done
	$(call stamp,$(sort $(shell find rtl model tb -type f)) $(BASE_OFF_PATCH_FILES),$(BASE_OFF_PATCHES))

$(BASE_OFF_SOURCE)/patched: $(BASE_OFF_SOURCE)/inputs.sha
	rm -rf $(BASE_OFF_SOURCE)/rtl $(BASE_OFF_SOURCE)/model $(BASE_OFF_SOURCE)/tb $@
	cp -r rtl model tb $(BASE_OFF_SOURCE)/
	for file in $(BASE_OFF_PATCH_FILES); do \
	  patch -d $(BASE_OFF_SOURCE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -i $(CURDIR)/$$file || { echo "eco-source: $$file does not apply cleanly" >&2; exit 1; }; \
	done
	touch $@

# The level's synthesis, and with it equivalence, reads the patched copies that its design file names.
BASE_OFF_FILES := $(filter $(BASE_OFF_SOURCE)/%,$(RTL_FILES))
ifneq ($(BASE_OFF_FILES),)
$(BASE_OFF_FILES): $(BASE_OFF_SOURCE)/patched
	@test -s $@

$(SYNTH_DIR)/inputs.sha: $(BASE_OFF_FILES)
endif

# TESTBENCH ON THE PATCHED SOURCES
bench-eco: eco-source
	$(SIGNOFF) run $(BASE_OFF_CONFIG) -j 4 --only lock,design,bench --out $(BASE_OFF_SIGNOFF_DIR)/bench

coverage-eco: eco-source
	$(SIGNOFF) run $(BASE_OFF_CONFIG) -j 4 --only coverage,mutants --out $(BASE_OFF_SIGNOFF_DIR)/coverage
