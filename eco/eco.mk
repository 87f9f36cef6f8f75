KIT_DIR := build/kit
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_VIEWS := $(KIT_DIR)/dont_use.txt $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules
ECO_DIR := build/eco
ECO_LOGS := $(ECO_DIR)/logs
ECO_START := build/pnr/final.odb
ECO_SIGNOFF_CONFIG := signoff/lis_eco.toml

.PHONY: kit-update eco-layout eco-signoff eco-checks

# KIT UPDATE
# The updated views are written from the kit's own files at build time, and the log keeps one row of each layer.
kit-update: $(KIT_VIEWS)

$(KIT_DIR)/inputs.sha: FORCE
	$(call stamp,eco/kit_update.tcl $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules \
	  $(wildcard $(KIT_PLATFORM)/lef/asap7sc7p5t_28_*_1x_*.lef),)

$(KIT_VIEWS) &: $(KIT_DIR)/inputs.sha
	tclsh eco/kit_update.tcl $(KIT_DIR) > $(KIT_DIR)/kit_update.log 2>&1 \
	  || { grep FAIL $(KIT_DIR)/kit_update.log; exit 1; }
	@grep -E '^kit_update: (banned|setRC|rules Metal [0-9] [A-Z])' $(KIT_DIR)/kit_update.log

# ECO LAYOUT
# The ECO starts from the frozen flow's final database, so a rebuild of that layout redoes it.
eco-layout: $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.gds

$(ECO_DIR)/inputs.sha: $(ECO_START) $(KIT_VIEWS) FORCE
	$(call stamp,$(ECO_START) $(KIT_VIEWS) eco/eco.tcl $(SDC) flow/settings.tcl tools/tools.mk $(PNR_HOOKS),$(PNR_VERSION) $(DONT_USE_CELLS))

$(ECO_DIR)/final.odb: $(ECO_DIR)/inputs.sha
	@mkdir -p $(ECO_LOGS)
	FLOW_RESULTS=$(ECO_DIR) FLOW_SDC=$(SDC) ECO_START=$(ECO_START) ECO_KIT=$(KIT_DIR) \
	  $(call pnr_command,eco/eco.tcl,$(ECO_LOGS)/eco.log) > /dev/null \
	  || { grep -E '^(Error|\[ERROR)' $(ECO_LOGS)/eco.log | tail -n 20; exit 1; }
	@cat $(ECO_DIR)/reports/eco_summary.rpt
	tclsh scripts/banned_cells.tcl $(ECO_DIR)/final.v

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.odb
	test -s $@

# The GDS is merged as the frozen flow merges its own.
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(LEF_FILES)" -rd cell_gds_files="$(CELL_GDS_FILES)" -rd black_boxes='fakeregfile_.*' \
	  > $(ECO_LOGS)/gds.log 2>&1 || { tail -n 20 $(ECO_LOGS)/gds.log; exit 1; }
	@grep '^gds:' $(ECO_LOGS)/gds.log

# SIGN-OFF
# The change budget is a share of the frozen netlist's standard cells, counted as the project's cell checks count them.
FROZEN_NETLIST := build/pnr/final.v
FROZEN_CELLS = $(shell echo 'source scripts/netlist_cells.tcl; puts [tcl::mathop::+ {*}[dict values [netlist_cells $(FROZEN_NETLIST)]]]' | tclsh)

eco-signoff: $(SYNTH_DIR)/lis.v $(FROZEN_NETLIST) $(ECO_DIR)/final.def $(ECO_DIR)/final.gds
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) -D frozen_cells=$(FROZEN_CELLS)

# OWN CHECKS OF THE ECO NETLIST
# The ECO's netlist is handed off too, and equivalence holds scan_en at 0, so its chains are shifted again, without
# and with the delays of its layout on the updated kit. Its logs go to a folder of their own.
eco-checks: $(ECO_DIR)/final.v $(ECO_DIR)/final.odb $(KIT_VIEWS)
	$(MAKE) --no-print-directory -k scan-shift reset-x scan-shift-timed SCAN_DIR=$(ECO_DIR)/scan \
	  SCAN_NETLIST=$(ECO_DIR)/final.v RESET_X_NETLISTS=$(ECO_DIR)/final.v TIMED_NETLIST=$(ECO_DIR)/final.v \
	  SDF_DIR=$(ECO_DIR)/sdf SDF_DATABASE=$(ECO_DIR)/final.odb SDF_RULES=$(KIT_DIR)/rcx_patterns.rules
	tclsh scripts/slvt_share.tcl $(ECO_DIR)/final.v

# HAND-OFF VIEWS
# The ECO's views are timed with the updated extraction rules.
.PHONY: eco-handoff

eco-handoff: $(HANDOFF_DIR)/eco/lis.lef

$(HANDOFF_DIR)/eco/lis.lef: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds $(KIT_VIEWS) flow/handoff.tcl
	$(call handoff_views,$(ECO_DIR)/final.odb,$(ECO_DIR)/final.v,$(KIT_DIR)/rcx_patterns.rules,$(HANDOFF_DIR)/eco)
	cp $(ECO_DIR)/final.gds $(HANDOFF_DIR)/eco/lis.gds
