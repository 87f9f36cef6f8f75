# SPARE-CELL ECO
# Release 1.2's change goes onto the base's spare cells (make LEVEL=lis_900_eco spare-map). The logic that differs
# between the base's synthesis and the patched RTL's is found, mapped onto the spare types and connected on the
# base's routed layout, whose routing is left to the next step.
SPARE_BASE_DIR := build/lis_900_spares
SPARE_BASE_SYNTH := $(SPARE_BASE_DIR)/synth/lis.v
SPARE_BASE_DEF := $(SPARE_BASE_DIR)/pnr/final.def
SPARE_BASE_NETLIST := $(SPARE_BASE_DIR)/pnr/final.v
SPARE_MAP_DIR := $(BUILD_DIR)/map
SPARE_WRONG_DIR := $(SPARE_MAP_DIR)/wrong
SPARE_EXCLUDE := eco/spare_exclude.txt

.PHONY: spare-patch spare-map eq-spare eq-spare-wrong

# CHANGED LOGIC
spare-patch: $(SPARE_MAP_DIR)/patch_spares.tcl

$(SPARE_MAP_DIR)/patch.v $(SPARE_MAP_DIR)/patch_ports.tsv &: $(SPARE_BASE_SYNTH) $(SYNTH_DIR)/lis.v \
  $(SPARE_BASE_NETLIST) eco/patch_cone.py
	@mkdir -p $(SPARE_MAP_DIR)
	python3 eco/patch_cone.py --base $(SPARE_BASE_SYNTH) --new $(SYNTH_DIR)/lis.v --layout $(SPARE_BASE_NETLIST) \
	  --libraries $(SYNTH_DIR)/libraries.txt --out $(SPARE_MAP_DIR) > $(SPARE_MAP_DIR)/patch_cone.log 2>&1 \
	  || { tail -n 20 $(SPARE_MAP_DIR)/patch_cone.log; exit 1; }
	@grep -E '^(gates|nets|new|changed|patch)' $(SPARE_MAP_DIR)/patch_cone.log

$(SPARE_MAP_DIR)/patch_spares.tcl $(SPARE_MAP_DIR)/patch_spares_wrong.tcl &: $(SPARE_MAP_DIR)/patch.v \
  $(SPARE_MAP_DIR)/patch_ports.tsv eco/spare_map.py
	python3 eco/spare_map.py --patch $(SPARE_MAP_DIR) --libraries $(SYNTH_DIR)/libraries.txt \
	  --work $(SPARE_MAP_DIR)/work --wrong

# SPARES ON THE LAYOUT
spare-map: $(SPARE_MAP_DIR)/spare_eco.def

# $(call spare_layout,PATCH_DATA,RESULTS_DIR,LONG_NETS)
define spare_layout
	@mkdir -p $(2)
	SPARE_BASE=$(SPARE_BASE_DEF) SPARE_PATCH=$(1) SPARE_RESULTS=$(2) FLOW_RESULTS=$(2) SPARE_EXCLUDE=$(SPARE_EXCLUDE) \
	  LONG_NETS=$(3) \
	  $(call pnr_command,eco/spare_eco.tcl,$(2)/spare_eco.log) > /dev/null \
	  || { grep -E '^(Error|\[ERROR|spare_eco)' $(2)/spare_eco.log | tail -n 20; exit 1; }
	@cat $(2)/spare_eco.rpt
endef

# FIRST ROUTE
# The patch is mapped and its nets routed once, with every other net held, to find the connections that the held
# wiring leads over 50 um. The mapping is then made again with spare buffers on those, and that one is routed.
SPARE_FIRST_DIR := $(SPARE_MAP_DIR)/first
SPARE_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

$(SPARE_FIRST_DIR)/spare_eco.def $(SPARE_FIRST_DIR)/touched_nets.txt &: $(SPARE_MAP_DIR)/patch_spares.tcl \
  $(SPARE_BASE_DEF) eco/spare_eco.tcl flow/settings.tcl $(SPARE_EXCLUDE)
	$(call spare_layout,$(SPARE_MAP_DIR)/patch_spares.tcl,$(SPARE_FIRST_DIR),)

$(SPARE_FIRST_DIR)/routed_scratch.def: $(SPARE_FIRST_DIR)/spare_eco.def eco/hold_nets.py eco/route_touched.tcl
	python3 eco/hold_nets.py $(SPARE_TECH_LEF) $< $(SPARE_FIRST_DIR)/touched_nets.txt $(SPARE_FIRST_DIR)/scratch.def
	@ECO_SCRATCH_DEF=$(SPARE_FIRST_DIR)/scratch.def ECO_TOUCHED_NETS=$(SPARE_FIRST_DIR)/touched_nets.txt \
	  ECO_ROUTED_DEF=$@ ECO_ROUTE_TRIAL=1 FLOW_RESULTS=$(SPARE_FIRST_DIR) \
	  $(call pnr_command,eco/route_touched.tcl,$(SPARE_FIRST_DIR)/route.log) > /dev/null \
	  || { grep -E '^(Error|\[ERROR|route_touched)' $(SPARE_FIRST_DIR)/route.log | tail -n 20; exit 1; }
	@grep '^route_touched:' $(SPARE_FIRST_DIR)/route.log

$(SPARE_MAP_DIR)/long_nets.txt: $(SPARE_FIRST_DIR)/routed_scratch.def eco/long_nets.py
	python3 eco/long_nets.py $< 50 $@

$(SPARE_MAP_DIR)/spare_eco.def $(SPARE_MAP_DIR)/spare_eco.v &: $(SPARE_MAP_DIR)/patch_spares.tcl $(SPARE_BASE_DEF) \
  eco/spare_eco.tcl flow/settings.tcl $(SPARE_EXCLUDE) $(SPARE_MAP_DIR)/long_nets.txt
	$(call spare_layout,$(SPARE_MAP_DIR)/patch_spares.tcl,$(SPARE_MAP_DIR),$(SPARE_MAP_DIR)/long_nets.txt)

$(SPARE_WRONG_DIR)/spare_eco.v: $(SPARE_MAP_DIR)/patch_spares_wrong.tcl $(SPARE_BASE_DEF) eco/spare_eco.tcl \
  flow/settings.tcl
	$(call spare_layout,$(SPARE_MAP_DIR)/patch_spares_wrong.tcl,$(SPARE_WRONG_DIR),)

# PROOF
# Sign-off's equivalence check proves the edited layout's netlist equal to the patched RTL's synthesis, on a copy of
# the level's configuration that names the edited DEF. A wrong mapping, with one gate input moved to another base
# signal, must fail it: only a failed comparison passes there, so a check that doesn't run fails too.
SPARE_CONFIG := signoff/lis_900_eco.toml

# $(call spare_equiv,DEF,NAME)
spare_equiv = sed 's|^def = .*|def = "$(1)"|' $(SPARE_CONFIG) > $(SPARE_MAP_DIR)/$(2).toml && \
  $(SIGNOFF) run $(SPARE_MAP_DIR)/$(2).toml -j 4 --only equiv --out $(SPARE_MAP_DIR)/$(2) > $(SPARE_MAP_DIR)/$(2).log 2>&1

eq-spare: $(SPARE_MAP_DIR)/spare_eco.def $(SYNTH_DIR)/lis.v
	$(call spare_equiv,$<,equiv) || { cat $(SPARE_MAP_DIR)/equiv.log; exit 1; }
	grep -E '^(PASS|FAIL) +equiv' $(SPARE_MAP_DIR)/equiv.log

eq-spare-wrong: $(SPARE_WRONG_DIR)/spare_eco.v $(SYNTH_DIR)/lis.v
	if $(call spare_equiv,$(SPARE_WRONG_DIR)/spare_eco.def,equiv_wrong); then \
	  echo "eq-spare-wrong: the proof passed a wrong mapping" >&2; exit 1; fi
	grep -E 'differ from the synthesised netlist' $(SPARE_MAP_DIR)/equiv_wrong.log
