# METAL-ONLY ECO LAYOUT
# The base's routed layout with the patch on its spare cells: the touched nets are routed with every other net held
# as special wiring, the result becomes the level's database ahead of the flow's final stage, and that stage writes
# its views and reports as for any level.
ifneq ($(FUNCTIONAL_ECO),)
ECO_ROUTE_DIR := $(PNR_DIR)/route
ECO_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ECO_MAPPED_DEF := $(SPARE_MAP_DIR)/spare_eco.def
ECO_TOUCHED := $(SPARE_MAP_DIR)/touched_nets.txt
LAYOUT_HIGHLIGHT := $(ECO_TOUCHED)
ECO_SPARE_RECORD := $(SPARE_MAP_DIR)/spares_taken.tsv

.PHONY: eco-route

eco-route: $(PNR_DIR)/9_eco.odb

$(ECO_ROUTE_DIR)/scratch.sha: $(ECO_MAPPED_DEF) $(ECO_TOUCHED) FORCE
	$(call stamp,$(ECO_MAPPED_DEF) $(ECO_TOUCHED) eco/hold_nets.py,)
$(ECO_ROUTE_DIR)/scratch.def: $(ECO_ROUTE_DIR)/scratch.sha
	python3 eco/hold_nets.py $(ECO_TECH_LEF) $(ECO_MAPPED_DEF) $(ECO_TOUCHED) $@

$(ECO_ROUTE_DIR)/routed_scratch.sha: $(ECO_ROUTE_DIR)/scratch.def FORCE
	$(call stamp,$(ECO_ROUTE_DIR)/scratch.def eco/route_touched.tcl $(PNR_COMMON),$(PNR_VERSION))
$(ECO_ROUTE_DIR)/routed_scratch.def: $(ECO_ROUTE_DIR)/routed_scratch.sha
	@mkdir -p $(ECO_ROUTE_DIR)/reports
	@ECO_SCRATCH_DEF=$(ECO_ROUTE_DIR)/scratch.def ECO_TOUCHED_NETS=$(ECO_TOUCHED) ECO_ROUTED_DEF=$@ \
	  FLOW_RESULTS=$(ECO_ROUTE_DIR) $(call pnr_command,eco/route_touched.tcl,$(ECO_ROUTE_DIR)/route.log) > /dev/null \
	  || { grep -E '^(Error|\[ERROR|route_touched)' $(ECO_ROUTE_DIR)/route.log | tail -n 20; exit 1; }
	@grep '^route_touched:' $(ECO_ROUTE_DIR)/route.log

$(ECO_ROUTE_DIR)/routed.sha: $(ECO_ROUTE_DIR)/routed_scratch.def FORCE
	$(call stamp,$(ECO_MAPPED_DEF) $(ECO_ROUTE_DIR)/routed_scratch.def $(ECO_TOUCHED) eco/splice_routes.py,)
$(ECO_ROUTE_DIR)/routed.def: $(ECO_ROUTE_DIR)/routed.sha
	python3 eco/splice_routes.py $(ECO_TECH_LEF) $(ECO_MAPPED_DEF) $(ECO_ROUTE_DIR)/routed_scratch.def $(ECO_TOUCHED) $@

# The spliced layout becomes the database that the flow's final stage reads.
$(PNR_DIR)/9_eco.sha: $(ECO_ROUTE_DIR)/routed.def FORCE
	$(call stamp,$(ECO_ROUTE_DIR)/routed.def eco/eco_database.tcl $(PNR_COMMON),$(PNR_VERSION))
$(PNR_DIR)/9_eco.odb: $(PNR_DIR)/9_eco.sha
	$(call pnr_stage,9_eco_database,eco/eco_database.tcl,ECO_ROUTED_DEF=$(ECO_ROUTE_DIR)/routed.def)

# OWN CHECKS
# The ECO's netlist shifts through the base's chains, since a spare flop that the patch takes keeps its place in
# them, without and with the layout's delays at SS and FF. The four-state reset runs on the patched RTL and both
# netlists, and the SLVT share and the banned cells are counted on the routed netlist.
.PHONY: eco-own-checks

eco-own-checks: $(FINAL_NETLIST) $(PNR_DIR)/final.odb
	$(MAKE) --no-print-directory -k scan-shift reset-x scan-shift-timed SCAN_NETLIST=$(FINAL_NETLIST) \
	  RESET_X_NETLISTS="$(SYNTH_DIR)/lis.v $(FINAL_NETLIST)" TIMED_NETLIST=$(FINAL_NETLIST)
	tclsh scripts/banned_cells.tcl $(FINAL_NETLIST) none
	tclsh scripts/slvt_share.tcl $(FINAL_NETLIST)

# CHANGED MASKS
# The layers on which any net's wiring differs from the base's, and the nets and spares of the change.
.PHONY: eco-record
eco-record: $(PNR_DIR)/reports/eco_masks.rpt
	@cat $<

$(PNR_DIR)/reports/eco_masks.rpt: $(FINAL_DEF) $(SLOT_LAYOUT) eco/mask_changes.py
	python3 eco/mask_changes.py $(SLOT_LAYOUT) $(FINAL_DEF) > $@
endif
