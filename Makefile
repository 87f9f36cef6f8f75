SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

include tools/tools.mk


SDC := constraints/lis.sdc
SIGNOFF := signoff
export FLOW_HOME ?= /opt/orfs/flow

# LEVELS
# Release 1.0 (lis, 800 MHz, on the kit as it stood before its update) builds in build/. The 900 MHz grade builds
# the same RTL on the updated kit in a folder of its own: make LEVEL=lis_900 TARGET. The grade reaches every tool
# through LIS_GRADE, and the updated kit through FLOW_KIT.
LEVEL ?= lis
# Release 1.0 takes its macros and pins from the slot file written from its first floorplan (flow/lis_slot.def), so
# that a new layout keeps them. The grade's floorplan takes die, rows, macros and pins from release 1.0's (SLOT_DEF),
# and its sign-off holds the pins to release 1.0's routed layout (SLOT_LAYOUT). make signoff-900 builds both first.
ifeq ($(LEVEL),lis)
BUILD_DIR := build
export LIS_GRADE := 800
export FLOW_KIT :=
LEVEL_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
LAYOUT_IMAGE := doc/images/layout.png
SLOT_DEF := flow/lis_slot.def
SLOT_LAYOUT :=
HANDOFF_NAME := frozen
else ifeq ($(LEVEL),lis_900)
BUILD_DIR := build/lis_900
export LIS_GRADE := 900
export FLOW_KIT := build/kit
LEVEL_RULES := build/kit/rcx_patterns.rules
LAYOUT_IMAGE := doc/images/layout_900.png
SLOT_DEF := build/pnr/1_floorplan.def
SLOT_LAYOUT := build/pnr/final.def
HANDOFF_NAME := lis_900
LEVEL_SETTINGS := flow/levels/lis_900.tcl
CLOCK_GATE_COPIES := yes
else ifeq ($(LEVEL),lis_900_spares)
# Release 1.2's base: the grade again, with spare cells placed after the first global placement.
BUILD_DIR := build/lis_900_spares
export LIS_GRADE := 900
export FLOW_KIT := build/kit
LEVEL_RULES := build/kit/rcx_patterns.rules
LAYOUT_IMAGE := doc/images/layout_900_spares.png
SLOT_DEF := build/pnr/1_floorplan.def
SLOT_LAYOUT := build/pnr/final.def
HANDOFF_NAME := lis_900_spares
SPARE_CELLS := yes
LEVEL_SETTINGS := flow/levels/lis_900_spares.tcl
CLOCK_GATE_COPIES := yes
else ifeq ($(LEVEL),lis_900_eco)
# Release 1.2's functional change on metal alone: the patched RTL, synthesized, mapped onto the base's spare cells.
BUILD_DIR := build/lis_900_eco
export LIS_GRADE := 900
export FLOW_KIT := build/kit
LEVEL_RULES := build/kit/rcx_patterns.rules
LAYOUT_IMAGE := doc/images/layout_900_eco.png
SLOT_DEF :=
SLOT_LAYOUT := build/lis_900_spares/pnr/final.def
HANDOFF_NAME := lis_900_eco
DESIGN_JSON := designs/lis_900_eco.json
FUNCTIONAL_ECO := yes
SCAN_CHAINS := build/lis_900_spares/pnr/scan_chains.txt
TIMED_CHAINS := $(SCAN_CHAINS)
# The ECO database is read back from DEF, and the flow's extraction of it gives slews that sign-off's does not, so its
# delays for the timed shift take sign-off's parasitics.
SDF_SPEF_DIR := build/signoff/lis_900_eco/parasitics
CLOCK_GATE_COPIES := yes
else
$(error LEVEL is lis, lis_900, lis_900_spares or lis_900_eco, not $(LEVEL))
endif
DESIGN_JSON ?= design.json
LEVEL_SETTINGS ?=
CLOCK_GATE_COPIES ?=
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
# A run after a change that moves the main figures renews their record: make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

# CELLS NEVER CHOSEN
# The kit's own small cells (x1p and xp sizes), which the platform keeps out of its flow
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7*
# Scan flip-flops, which only the scan swap places
DONT_USE_CELLS += SDF*
# Flip-flops without a scan twin: the four-drive flip-flop, falling-edge ones, and those with asynchronous set or reset
DONT_USE_CELLS += DFFHQx4* DFFL* DFFASRHQN*
# Latches, since every register must be a scan flip-flop
DONT_USE_CELLS += DHL* DLL*

.PHONY: synth synth-trial synth-units eq eq-synth eq-place early ci signoff signoff-level bench coverage FORCE

# INPUT STAMPS
# A stage depends on a stamp that holds the hash of its inputs and settings. The stamp is rewritten only when the hash
# changes, so a stage is redone when its inputs' content changes, whatever their dates. Each make writes its own
# scratch copy, since two levels built side by side check the shared kit's stamp at the same time.
# $(call stamp,FILES,SETTINGS)
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

SYNTH_DIR := $(BUILD_DIR)/synth

# The layout stages, the protocol models and the simulator runs come from the fragments of their owners.
-include flow/flow.mk
-include model/murphi/model.mk
-include tools/bench.mk
-include eco/eco.mk
-include eco/base_off.mk
-include eco/spare.mk
-include eco/metal_eco.mk

# SYNTHESIS
SYNTH_INPUTS = $(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk $(if $(FLOW_KIT),$(KIT_VIEWS))

synth: $(SYNTH_DIR)/lis.v $(SYNTH_DIR)/lis.sdc $(SYNTH_DIR)/cells.txt
	@cat $(SYNTH_DIR)/cells.txt

$(SYNTH_DIR)/inputs.sha: $(if $(FLOW_KIT),$(KIT_VIEWS)) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(DONT_USE_CELLS) grade $(LIS_GRADE))

$(SYNTH_DIR)/lis.v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/lis.v
	$(call synth_command,$(SYNTH_DIR),default,$(SDC),$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/cells.txt $(SYNTH_DIR)/libraries.txt: $(SYNTH_DIR)/lis.v
	test -s $@

$(SYNTH_DIR)/lis.sdc: $(SYNTH_DIR)/lis.v
	cp $(SDC) $@

# Sizing runs at another QUEUE_DEPTH, beside the main netlist: make synth-trial QUEUE_DEPTH=24
TRIAL_DIR = $(SYNTH_DIR)/depth$(QUEUE_DEPTH)

synth-trial:
	test -n "$(QUEUE_DEPTH)"
	rm -rf $(TRIAL_DIR)
	$(call synth_command,$(TRIAL_DIR),$(QUEUE_DEPTH),$(SDC),$(RTL_FILES)) > $(TRIAL_DIR).log 2>&1 \
	  || { tail -n 30 $(TRIAL_DIR).log; exit 1; }
	grep -E 'FLOW-04[0-6]' $(TRIAL_DIR).log
	cat $(TRIAL_DIR)/cells.txt

# Standard cells and flip-flops by unit, from a synthesis that keeps every module as a level: make synth-units
UNITS_DIR := $(SYNTH_DIR)/units

synth-units:
	rm -rf $(UNITS_DIR)
	SYNTH_KEEP_HIERARCHY=1 $(call synth_command,$(UNITS_DIR),default,$(SDC),$(RTL_FILES)) > $(UNITS_DIR).log 2>&1 \
	  || { tail -n 30 $(UNITS_DIR).log; exit 1; }
	python3 scripts/unit_cells.py $(UNITS_DIR)/lis.v | tee $(UNITS_DIR)/units.txt

# EQUIVALENCE
# Where the flow copies clock gates into the columns of their registers, the checker finds no partner for the
# copies. Each copy is first checked to take its clock, enable and test enable from its original's sources, and is
# then folded onto the original as a buffer of its output. A metal-only ECO's routed netlist also names each spare
# flop that it took for the register that the flop implements (ECO_SPARE_RECORD).
EQ_DIR := $(BUILD_DIR)/eq

# $(call equivalence,NAME,NETLIST,STAGES_DIR)
define equivalence
	rm -rf $(EQ_DIR)/$(1)/in $(EQ_DIR)/$(1)/pass
	mkdir -p $(EQ_DIR)/$(1)/in
	$(call reference_command,$(EQ_DIR)/$(1)/in,$(SYNTH_DIR)/libraries.txt,$(RTL_FILES)) \
	  > $(EQ_DIR)/$(1)/ref.log 2>&1 || { tail -n 30 $(EQ_DIR)/$(1)/ref.log; exit 1; }
	$(if $(CLOCK_GATE_COPIES),python3 scripts/fold_gate_copies.py $(2) $(EQ_DIR)/$(1)/folded.v \
	  $(SYNTH_DIR)/libraries.txt $(if $(filter final,$(1)),$(ECO_SPARE_RECORD)))
	$(call equiv_job_command,$(EQ_DIR)/$(1),$(if $(CLOCK_GATE_COPIES),$(EQ_DIR)/$(1)/folded.v,$(2)),$(3),$(SYNTH_DIR)/libraries.txt)
	$(call equiv_command,$(EQ_DIR)/$(1)) || { tail -n 30 $(EQ_DIR)/$(1)/run.log; exit 1; }
	grep -m 1 'Verdict' $(EQ_DIR)/$(1)/run.log
	touch $(EQ_DIR)/$(1)/pass
endef

eq: eq-synth $(if $(PLACED_NETLIST),eq-place)

eq-synth: $(EQ_DIR)/synth/pass

$(EQ_DIR)/synth/inputs.sha: $(SYNTH_DIR)/lis.v FORCE
	$(call stamp,$(SYNTH_DIR)/lis.v $(SYNTH_DIR)/libraries.txt $(RTL_FILES) $(EQUIV_JOB) tools/tools.mk,$(EQUIV_VERSION))

$(EQ_DIR)/synth/pass: $(EQ_DIR)/synth/inputs.sha
	$(call equivalence,synth,$(SYNTH_DIR)/lis.v,$(SYNTH_DIR)/stages)

eq-place: $(EQ_DIR)/place/pass

$(EQ_DIR)/place/inputs.sha: $(SYNTH_DIR)/lis.v $(PLACED_NETLIST) FORCE
	@test -n "$(PLACED_NETLIST)" || { echo "eq-place: the flow names no placed netlist (PLACED_NETLIST)" >&2; exit 1; }
	$(call stamp,$(PLACED_NETLIST) $(SYNTH_DIR)/libraries.txt $(RTL_FILES) $(EQUIV_JOB) tools/tools.mk,$(EQUIV_VERSION))

$(EQ_DIR)/place/pass: $(EQ_DIR)/place/inputs.sha
	$(call equivalence,place,$(PLACED_NETLIST),$(SYNTH_DIR)/stages)

# The routed netlists: the frozen layout's and the ECO's, each against the RTL.
.PHONY: eq-final eq-eco

eq-final: $(EQ_DIR)/final/pass

$(EQ_DIR)/final/inputs.sha: $(SYNTH_DIR)/lis.v $(FINAL_NETLIST) FORCE
	$(call stamp,$(FINAL_NETLIST) $(SYNTH_DIR)/libraries.txt $(RTL_FILES) $(EQUIV_JOB) tools/tools.mk \
	  $(if $(CLOCK_GATE_COPIES),scripts/fold_gate_copies.py $(ECO_SPARE_RECORD)),$(EQUIV_VERSION))

$(EQ_DIR)/final/pass: $(EQ_DIR)/final/inputs.sha
	$(call equivalence,final,$(FINAL_NETLIST),$(SYNTH_DIR)/stages)

eq-eco: $(EQ_DIR)/eco/pass

$(EQ_DIR)/eco/inputs.sha: $(SYNTH_DIR)/lis.v $(ECO_DIR)/final.v FORCE
	$(call stamp,$(ECO_DIR)/final.v $(SYNTH_DIR)/libraries.txt $(RTL_FILES) $(EQUIV_JOB) tools/tools.mk,$(EQUIV_VERSION))

$(EQ_DIR)/eco/pass: $(EQ_DIR)/eco/inputs.sha
	$(call equivalence,eco,$(ECO_DIR)/final.v,$(SYNTH_DIR)/stages)

# SIGN-OFF
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 4 --only lock,design,bench --out $(BUILD_DIR)/signoff/bench

coverage:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 4 --only coverage,mutants --out $(BUILD_DIR)/signoff/coverage

early: $(PLACED_DEF)
	@test -n "$(PLACED_DEF)" || { echo "early: the flow names no placed DEF (PLACED_DEF)" >&2; exit 1; }
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 4 --early $(PLACED_DEF)

# The grade's constraints are judged in CI on its synthesized netlist.
.PHONY: early-netlist early-900

early-netlist: $(SYNTH_DIR)/lis.v
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 4 --early $(SYNTH_DIR)/lis.v --out $(BUILD_DIR)/signoff/early

early-900:
	$(MAKE) --no-print-directory LEVEL=lis_900 early-netlist

# Every step runs even when an earlier one fails, so that one run gives each verdict. The ECO starts from the frozen
# layout whether or not that layout passed.
SIGNOFF_STEPS_lis = eq eq-final signoff-level $(OWN_CHECKS) eco-signoff eq-eco eco-checks handoff eco-handoff
SIGNOFF_STEPS_lis_900 = eq eq-final signoff-level $(OWN_CHECKS) handoff
SIGNOFF_STEPS_lis_900_spares = $(SIGNOFF_STEPS_lis_900)
SIGNOFF_STEPS_lis_900_eco = eq-synth eq-final signoff-level eco-own-checks eco-record handoff
SIGNOFF_STEPS = $(SIGNOFF_STEPS_$(LEVEL))

signoff: $(SYNTH_DIR)/lis.v $(FINAL_DEF) $(FINAL_GDS)
	@test -n "$(FINAL_DEF)" -a -n "$(FINAL_GDS)" \
	  || { echo "signoff: the flow does not build the routed DEF and GDS yet (FINAL_DEF, FINAL_GDS)" >&2; exit 1; }
	@test -n "$(OWN_CHECKS)" || { echo "signoff: the project's own checks are not listed yet (OWN_CHECKS)" >&2; exit 1; }
	@failed=; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step SCAN_NETLIST=$(FINAL_NETLIST) \
	    RESET_X_NETLISTS="$(SYNTH_DIR)/lis.v $(FINAL_NETLIST)"; then verdict=passed; \
	  else verdict=failed; failed="$$failed $$step"; fi; \
	  echo "=== $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-level: $(SYNTH_DIR)/lis.v $(FINAL_DEF) $(FINAL_GDS) $(SLOT_LAYOUT)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# THE 900 MHZ GRADE
# One command builds the grade from a clean checkout and signs it off, after release 1.0's layout, whose floorplan
# gives the grade its slot and whose pins the grade's sign-off holds it to.
.PHONY: signoff-900

signoff-900:
	$(MAKE) --no-print-directory LEVEL=lis build/pnr/1_floorplan.def build/pnr/final.def kit-update
	$(MAKE) --no-print-directory LEVEL=lis_900 signoff

# RELEASE 1.2
# One command builds the grade's base with spare cells and its metal-only ECO from a clean checkout, and signs off
# both: release 1.0's layout for the slot, the base, then the ECO on the base's routed layout.
.PHONY: signoff-900-eco

signoff-900-eco:
	$(MAKE) --no-print-directory LEVEL=lis build/pnr/1_floorplan.def build/pnr/final.def kit-update
	status=0; \
	$(MAKE) --no-print-directory LEVEL=lis_900_spares signoff || status=1; \
	$(MAKE) --no-print-directory LEVEL=lis_900_eco signoff || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one fails, and the last line counts them. A step of the project's own that
# signoff/pending lists under its own name is a known miss: its failure is printed and counted apart, and a pass
# fails the run, since the row must then go.
CI_STEPS = bench coverage bench-random-search synth place eq early check-floorplan $(FLOW_CI_CHECKS) early-900 \
  bench-eco coverage-eco
CI_LISTED = $(shell test -f signoff/pending && awk '$$1 !~ /:/ && NF {print $$1}' signoff/pending)

ci:
	@passed=0; failed=0; listed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  known=no; \
	  for row in $(CI_LISTED); do [ "$$row" = "$$step" ] && known=yes; done; \
	  if $(MAKE) --no-print-directory $$step; then \
	    if [ $$known = yes ]; then \
	      failed=$$((failed + 1)); \
	      echo "=== $$step passed but signoff/pending lists it: remove the row"; \
	    else \
	      passed=$$((passed + 1)); \
	    fi; \
	  elif [ $$known = yes ]; then \
	    listed=$$((listed + 1)); \
	    echo "=== $$step failed, a miss listed in signoff/pending"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "=== $$step failed"; \
	  fi; \
	done; \
	echo "listed misses: $$listed"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Stages that the included fragments have not written yet fail here, never pass.
ifeq ($(wildcard flow/flow.mk),)
place check-floorplan:
	@echo "$@: flow/flow.mk is missing, so the layout stages are not built" >&2; exit 1
endif

ifeq ($(wildcard model/murphi/model.mk),)
.PHONY: model
model:
	@echo "model: model/murphi/model.mk is missing" >&2; exit 1
endif

FORCE:
