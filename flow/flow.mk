PNR_DIR := $(BUILD_DIR)/pnr
PNR_LOGS := $(PNR_DIR)/logs
PNR_COMMON = flow/settings.tcl $(LEVEL_SETTINGS) tools/tools.mk $(PNR_HOOKS) $(if $(FLOW_KIT),$(KIT_VIEWS))
PNR_ENV = FLOW_NETLIST=$(SYNTH_DIR)/lis.v FLOW_SDC=$(SDC) FLOW_RESULTS=$(PNR_DIR) FLOW_SLOT=$(SLOT_DEF) \
  FLOW_LEVEL_SETTINGS=$(LEVEL_SETTINGS)

PLACED_DEF := $(PNR_DIR)/6_place.def
PLACED_NETLIST := $(PNR_DIR)/6_place.v
OWN_CHECKS := check-floorplan check-banned check-slvt
FLOW_CI_CHECKS := check-banned check-slvt check-selftest

.PHONY: floorplan pdn scan-swap global-place scan-stitch place picture $(OWN_CHECKS) check-selftest

# LAYOUT STAGES
# Each stage restarts from the database of the one before; its stamp holds the hash of that database, its script,
# the settings and the tool version.
# $(call pnr_stage,LOG_NAME,SCRIPT,EXTRA_ENV)
pnr_stage = @mkdir -p $(PNR_LOGS) && $(PNR_ENV) $(3) $(call pnr_command,$(2),$(PNR_LOGS)/$(1).log) > /dev/null \
  || { grep -E '^(Error|\[ERROR)' $(PNR_LOGS)/$(1).log | tail -n 20; exit 1; }

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
scan-swap: $(PNR_DIR)/3_scan.odb
global-place: $(PNR_DIR)/4_global.odb
scan-stitch: $(PNR_DIR)/5_stitch.odb
place: $(PNR_DIR)/6_place.odb
	@cat $(PNR_DIR)/reports/place_wns.rpt

$(PNR_DIR)/1_floorplan.sha: $(SYNTH_DIR)/lis.v $(SLOT_DEF) FORCE
	$(call stamp,$(SYNTH_DIR)/lis.v $(SLOT_DEF) flow/floorplan.tcl $(PNR_COMMON),$(PNR_VERSION))
$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.sha
	$(call pnr_stage,1_floorplan,flow/floorplan.tcl)
$(PNR_DIR)/1_floorplan.def: $(PNR_DIR)/1_floorplan.odb
	test -s $@

$(PNR_DIR)/2_pdn.sha: $(PNR_DIR)/1_floorplan.odb FORCE
	$(call stamp,$(PNR_DIR)/1_floorplan.odb flow/pdn.tcl $(PNR_COMMON),$(PNR_VERSION))
$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/2_pdn.sha
	$(call pnr_stage,2_pdn,flow/pdn.tcl)

$(PNR_DIR)/3_scan.sha: $(PNR_DIR)/2_pdn.odb FORCE
	$(call stamp,$(PNR_DIR)/2_pdn.odb flow/scan_swap.tcl $(PNR_COMMON),$(PNR_VERSION))
$(PNR_DIR)/3_scan.odb: $(PNR_DIR)/3_scan.sha
	$(call pnr_stage,3_scan_swap,flow/scan_swap.tcl)

$(PNR_DIR)/4_global.sha: $(PNR_DIR)/3_scan.odb FORCE
	$(call stamp,$(PNR_DIR)/3_scan.odb flow/place.tcl $(PNR_COMMON),$(PNR_VERSION))
$(PNR_DIR)/4_global.odb: $(PNR_DIR)/4_global.sha
	$(call pnr_stage,4_global_place,flow/place.tcl,FLOW_PLACE_STEP=global)

# SPARE CELLS
# Where the level has spare cells, they are placed and fixed after the first placement, ahead of the chains.
STITCH_START := $(if $(SPARE_CELLS),4_spares.odb,4_global.odb)

.PHONY: spares
spares: $(PNR_DIR)/4_spares.odb

$(PNR_DIR)/4_spares.sha: $(PNR_DIR)/4_global.odb FORCE
	$(call stamp,$(PNR_DIR)/4_global.odb flow/spares.tcl $(PNR_COMMON),$(PNR_VERSION))
$(PNR_DIR)/4_spares.odb: $(PNR_DIR)/4_spares.sha
	@test -n "$(SPARE_CELLS)" || { echo "spares: level $(LEVEL) has no spare cells" >&2; exit 1; }
	$(call pnr_stage,4_spares,flow/spares.tcl)

$(PNR_DIR)/5_stitch.sha: $(PNR_DIR)/$(STITCH_START) FORCE
	$(call stamp,$(PNR_DIR)/$(STITCH_START) flow/scan_stitch.tcl $(PNR_COMMON),$(PNR_VERSION))
$(PNR_DIR)/5_stitch.odb: $(PNR_DIR)/5_stitch.sha
	$(call pnr_stage,5_scan_stitch,flow/scan_stitch.tcl,FLOW_STITCH_START=$(STITCH_START))

$(PNR_DIR)/6_place.sha: $(PNR_DIR)/5_stitch.odb FORCE
	$(call stamp,$(PNR_DIR)/5_stitch.odb flow/place.tcl $(SDC) $(PNR_COMMON),$(PNR_VERSION) $(DONT_USE_CELLS))
$(PNR_DIR)/6_place.odb: $(PNR_DIR)/6_place.sha
	$(call pnr_stage,6_place,flow/place.tcl,FLOW_PLACE_STEP=final)

$(PLACED_DEF) $(PLACED_NETLIST) $(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/6_place.odb
	test -s $@

# PICTURE
# The picture comes from the open tools' viewer, which reads the layout as DEF.
picture: doc/images/placement.png

doc/images/placement.png: $(PLACED_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FLOW_HOOKS=$(PNR_HOOKS) FLOW_DEF=$(PLACED_DEF) FLOW_IMAGE=$@ FLOW_RESULTS=$(PNR_DIR) \
	  timeout 300 openroad -gui -no_splash -no_init -threads 4 flow/picture.tcl > $(PNR_LOGS)/picture.log 2>&1
	test -s $@

# PROJECT CHECKS
check-floorplan: $(PLACED_DEF) $(PNR_DIR)/scan_chains.txt
	@mkdir -p $(PNR_DIR)/checks
	@FLOW_DEF=$(PLACED_DEF) FLOW_SETTINGS=flow/settings.tcl FLOW_NETLIST=$(SYNTH_DIR)/lis.v \
	  FLOW_CHAINS=$(PNR_DIR)/scan_chains.txt FLOW_RESULTS=$(PNR_DIR)/checks \
	  $(call pnr_command,scripts/check_floorplan.tcl,$(PNR_DIR)/checks/floorplan.log) > /dev/null \
	  || { grep -E '^(floorplan|Error)' $(PNR_DIR)/checks/floorplan.log; exit 1; }
	@grep '^floorplan' $(PNR_DIR)/checks/floorplan.log

# On the updated kit no banned cell may stand at all.
BANNED_RULE := $(if $(FLOW_KIT),none)

check-banned: $(PLACED_NETLIST)
	tclsh scripts/banned_cells.tcl $(SYNTH_DIR)/lis.v $(BANNED_RULE)
	tclsh scripts/banned_cells.tcl $(PLACED_NETLIST) $(BANNED_RULE)
	$(if $(wildcard $(FINAL_NETLIST)),tclsh scripts/banned_cells.tcl $(FINAL_NETLIST) $(BANNED_RULE))

check-slvt: $(PLACED_NETLIST)
	tclsh scripts/slvt_share.tcl $(SYNTH_DIR)/lis.v
	tclsh scripts/slvt_share.tcl $(PLACED_NETLIST)
	$(if $(wildcard $(FINAL_NETLIST)),tclsh scripts/slvt_share.tcl $(FINAL_NETLIST))

# CHECK SELF-TEST
# Each check gets inputs made bad on purpose from the good ones, and must fail on every one of them.
SELFTEST_DIR := $(PNR_DIR)/selftest
# $(call must_fail,NAME,COMMAND)
must_fail = if $(2) > $(SELFTEST_DIR)/$(1).log 2>&1; then echo "check-selftest: $(1) passed a bad input"; exit 1; \
  else echo "check-selftest: $(1) fails as it must: $$(grep -m 1 -E 'FAIL|Error' $(SELFTEST_DIR)/$(1).log)"; fi

check-selftest: $(PLACED_DEF) $(PLACED_NETLIST) $(PNR_DIR)/scan_chains.txt
	@rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)
	@sed -E 's/^( *)(AND2x2|NAND2xp5|INVx1|BUFx2)_ASAP7_75t_([A-Z]+) /\1AO333x1_ASAP7_75t_\3 /' $(PLACED_NETLIST) \
	  > $(SELFTEST_DIR)/nine_input.v
	@$(call must_fail,banned_cells,tclsh scripts/banned_cells.tcl $(SELFTEST_DIR)/nine_input.v)
	@$(call must_fail,banned_cells_unreadable,tclsh scripts/banned_cells.tcl $(SELFTEST_DIR)/missing.v)
	@sed -E '0,/^( *)(AND2x2|NAND2xp5|INVx1|BUFx2)_ASAP7_75t_([A-Z]+) /s//\1AO333x1_ASAP7_75t_\3 /' $(PLACED_NETLIST) \
	  > $(SELFTEST_DIR)/one_nine_input.v
	@$(call must_fail,banned_cells_one,tclsh scripts/banned_cells.tcl $(SELFTEST_DIR)/one_nine_input.v none)
	@sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)R /\1SL /' $(PLACED_NETLIST) > $(SELFTEST_DIR)/all_slvt.v
	@$(call must_fail,slvt_share,tclsh scripts/slvt_share.tcl $(SELFTEST_DIR)/all_slvt.v)
	@FLOW_DEF=$(PLACED_DEF) FLOW_SETTINGS=flow/settings.tcl FLOW_NETLIST=$(SYNTH_DIR)/lis.v \
	  FLOW_CHAINS=$(PNR_DIR)/scan_chains.txt FLOW_FAULTS=$(SELFTEST_DIR) FLOW_RESULTS=$(SELFTEST_DIR) \
	  $(call pnr_command,scripts/floorplan_faults.tcl,$(SELFTEST_DIR)/faults.log) > /dev/null
	@for fault in $$(cat $(SELFTEST_DIR)/faults.txt); do \
	  def=$(PLACED_DEF); settings=flow/settings.tcl; netlist=$(SYNTH_DIR)/lis.v; \
	  test -f $(SELFTEST_DIR)/$$fault.def && def=$(SELFTEST_DIR)/$$fault.def; \
	  test -f $(SELFTEST_DIR)/$$fault.tcl && settings=$(SELFTEST_DIR)/$$fault.tcl; \
	  test -f $(SELFTEST_DIR)/$$fault.v && netlist=$(SELFTEST_DIR)/$$fault.v; \
	  if FLOW_DEF=$$def FLOW_SETTINGS=$$settings FLOW_NETLIST=$$netlist FLOW_CHAINS=$(PNR_DIR)/scan_chains.txt \
	    FLOW_RESULTS=$(SELFTEST_DIR) $(call pnr_command,scripts/check_floorplan.tcl,$(SELFTEST_DIR)/$$fault.log) \
	    > /dev/null 2>&1; then \
	    echo "check-selftest: check_floorplan passed the fault $$fault"; exit 1; \
	  else echo "check-selftest: check_floorplan fails on $$fault: $$(grep -m 1 'FAIL' $(SELFTEST_DIR)/$$fault.log)"; fi; \
	done

# CLOCK TREE, ROUTING AND SIGN-OFF VIEWS
# The same stamps as above: each stage is redone when its database, script, settings or the tool change.
FINAL_DEF := $(PNR_DIR)/final.def
FINAL_GDS := $(PNR_DIR)/final.gds
FINAL_NETLIST := $(PNR_DIR)/final.v
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: cts route eco finish gds layout-picture

cts: $(PNR_DIR)/7_cts.odb
	@cat $(PNR_DIR)/reports/cts_slack.rpt
route: $(PNR_DIR)/8_route.odb
	@cat $(PNR_DIR)/reports/route_summary.rpt
eco: $(PNR_DIR)/9_eco.odb
	@cat $(PNR_DIR)/reports/eco_summary.rpt
finish: $(FINAL_DEF) $(FINAL_NETLIST)
	@cat $(PNR_DIR)/reports/final_summary.rpt
gds: $(FINAL_GDS)

$(PNR_DIR)/7_cts.sha: $(PNR_DIR)/6_place.odb FORCE
	$(call stamp,$(PNR_DIR)/6_place.odb flow/cts.tcl $(SDC) $(PNR_COMMON),$(PNR_VERSION) $(DONT_USE_CELLS))
$(PNR_DIR)/7_cts.odb: $(PNR_DIR)/7_cts.sha
	$(call pnr_stage,7_cts,flow/cts.tcl)

$(PNR_DIR)/8_route.sha: $(PNR_DIR)/7_cts.odb FORCE
	$(call stamp,$(PNR_DIR)/7_cts.odb flow/route.tcl $(SDC) $(PNR_COMMON),$(PNR_VERSION) $(DONT_USE_CELLS))
$(PNR_DIR)/8_route.odb: $(PNR_DIR)/8_route.sha
	$(call pnr_stage,8_route,flow/route.tcl)

# A functional ECO level makes its stage-9 database from the base's layout instead (eco/metal_eco.mk).
ifeq ($(FUNCTIONAL_ECO),)
$(PNR_DIR)/9_eco.sha: $(PNR_DIR)/8_route.odb FORCE
	$(call stamp,$(PNR_DIR)/8_route.odb flow/eco.tcl $(SDC) $(PNR_COMMON),$(PNR_VERSION) $(DONT_USE_CELLS))
$(PNR_DIR)/9_eco.odb: $(PNR_DIR)/9_eco.sha
	$(call pnr_stage,9_eco,flow/eco.tcl)
endif

$(PNR_DIR)/final.sha: $(PNR_DIR)/9_eco.odb FORCE
	$(call stamp,$(PNR_DIR)/9_eco.odb flow/finish.tcl $(SDC) $(PNR_COMMON),$(PNR_VERSION))
$(PNR_DIR)/final.odb: $(PNR_DIR)/final.sha
	$(call pnr_stage,10_finish,flow/finish.tcl)
$(FINAL_DEF) $(FINAL_NETLIST): $(PNR_DIR)/final.odb
	test -s $@

# GDS
# The open tools' layout viewer streams the DEF and takes each cell's layout from the kit. The register files have
# no layout and stay empty cells, which the checks treat as black boxes.
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
CELL_GDS_FILES := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$@ -rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(LEF_FILES)" -rd cell_gds_files="$(CELL_GDS_FILES)" -rd black_boxes='fakeregfile_.*' \
	  > $(PNR_LOGS)/gds.log 2>&1 || { tail -n 20 $(PNR_LOGS)/gds.log; exit 1; }
	@grep '^gds:' $(PNR_LOGS)/gds.log

# CLOCK TAPS
# The routed layout's worst setup paths with the tap and clock arrival at each end, the registers under each tap,
# and the clock gates clocked furthest ahead of their registers.
.PHONY: clock-taps
clock-taps: $(PNR_DIR)/reports/final_taps.rpt
	@cat $<

$(PNR_DIR)/reports/final_taps.rpt: $(PNR_DIR)/final.odb flow/clock_taps.tcl
	FLOW_SDC=$(SDC) FLOW_RESULTS=$(PNR_DIR) FLOW_DATABASE=$< FLOW_REPORT=$@ \
	  $(call pnr_command,flow/clock_taps.tcl,$(PNR_LOGS)/clock_taps.log) > /dev/null \
	  || { grep -E '^(Error|\[ERROR)' $(PNR_LOGS)/clock_taps.log | tail -n 20; exit 1; }

# PATH CLASSES
# The worst setup path into each end after placement, after global routing of the clock tree's database and on the
# routed layout, read by path class (make path-classes).
PATH_TABLE_DIR := $(PNR_DIR)/tables
PATH_TABLES := $(PATH_TABLE_DIR)/place.tsv $(PATH_TABLE_DIR)/global.tsv $(PATH_TABLE_DIR)/final.tsv

.PHONY: path-classes
path-classes: $(PATH_TABLES)
	@for table in $^; do python3 scripts/path_classes.py $$table; done

# $(call path_table,DATABASE,PARASITICS)
define path_table
	@mkdir -p $(PATH_TABLE_DIR)
	@FLOW_SDC=$(SDC) FLOW_RESULTS=$(PNR_DIR) FLOW_DATABASE=$(1) FLOW_PARASITICS=$(2) FLOW_TABLE=$@ \
	  $(call pnr_command,flow/path_table.tcl,$(PATH_TABLE_DIR)/$(2).log) > /dev/null \
	  || { grep -E '^(Error|\[ERROR)' $(PATH_TABLE_DIR)/$(2).log | tail -n 20; exit 1; }
endef

$(PATH_TABLE_DIR)/place.tsv: $(PNR_DIR)/6_place.odb flow/path_table.tcl
	$(call path_table,$<,placement)
$(PATH_TABLE_DIR)/global.tsv: $(PNR_DIR)/7_cts.odb flow/path_table.tcl
	$(call path_table,$<,global)
$(PATH_TABLE_DIR)/final.tsv: $(PNR_DIR)/final.odb flow/path_table.tcl
	$(call path_table,$<,extracted)

# LAYOUT PICTURE
layout-picture: $(LAYOUT_IMAGE)

$(LAYOUT_IMAGE): $(FINAL_DEF) flow/layout_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FLOW_HOOKS=$(PNR_HOOKS) FLOW_DEF=$(FINAL_DEF) FLOW_IMAGE=$@ FLOW_RESULTS=$(PNR_DIR) \
	  FLOW_HIGHLIGHT_NETS=$(LAYOUT_HIGHLIGHT) \
	  timeout 300 openroad -gui -no_splash -no_init -threads 2 flow/layout_picture.tcl > $(PNR_LOGS)/layout_picture.log 2>&1
	test -s $@

# HAND-OFF VIEWS
# LEF, Liberty at each corner, netlist, SPEF and SDC of a routed database. The timing views come from a copy of the
# constraints without the input drivers, which would otherwise be counted into every arc of the views.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := SS TT FF

.PHONY: handoff

# $(call handoff_views,DATABASE,NETLIST,RULES,OUT_DIR)
define handoff_views
	@mkdir -p $(4)/logs
	sed '/^set_driving_cell/d' $(SDC) > $(4)/views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  FLOW_RESULTS=$(4) FLOW_SDC=$(4)/views.sdc FLOW_DATABASE=$(1) FLOW_RULES=$(3) FLOW_CORNER=$$corner FLOW_MODE=func \
	    FLOW_VIEWS=timing FLOW_HANDOFF=$(4) $(call pnr_command,flow/handoff.tcl,$(4)/logs/views_$$corner.log) > /dev/null \
	    || { grep -E '^(Error|\[ERROR)' $(4)/logs/views_$$corner.log | tail -n 20; exit 1; }; \
	done
	for mode in func shift; do \
	  FLOW_RESULTS=$(4) FLOW_SDC=$(SDC) FLOW_DATABASE=$(1) FLOW_RULES=$(3) FLOW_CORNER=SS FLOW_MODE=$$mode \
	    FLOW_VIEWS=sdc FLOW_HANDOFF=$(4) $(call pnr_command,flow/handoff.tcl,$(4)/logs/sdc_$$mode.log) > /dev/null \
	    || { grep -E '^(Error|\[ERROR)' $(4)/logs/sdc_$$mode.log | tail -n 20; exit 1; }; \
	done
	cp $(2) $(4)/lis.v
	rm $(4)/views.sdc
	@ls $(4)
endef

handoff: $(HANDOFF_DIR)/$(HANDOFF_NAME)/lis.lef

$(HANDOFF_DIR)/$(HANDOFF_NAME)/lis.lef: $(PNR_DIR)/final.odb $(FINAL_GDS) flow/handoff.tcl
	$(call handoff_views,$(PNR_DIR)/final.odb,$(FINAL_NETLIST),$(LEVEL_RULES),$(HANDOFF_DIR)/$(HANDOFF_NAME))
	cp $(FINAL_GDS) $(HANDOFF_DIR)/$(HANDOFF_NAME)/lis.gds

# DELAYS FOR TIMED SIMULATION
# The routed layout's delays and timing checks in mode shift, one SDF a corner. Parasitics come from sign-off's
# extraction where SDF_SPEF_DIR names its folder, and are extracted here otherwise.
SDF_DIR := $(BUILD_DIR)/sdf
SDF_DATABASE ?= $(PNR_DIR)/final.odb
SDF_RULES ?= $(LEVEL_RULES)
SDF_SPEF_DIR ?=
SDF_CORNERS := SS FF

.PHONY: sdf
sdf: $(foreach corner,$(SDF_CORNERS),$(SDF_DIR)/lis_$(corner)_shift.sdf)

$(SDF_DIR)/lis_%_shift.sdf: $(SDF_DATABASE) $(SDF_RULES) flow/sdf.tcl $(SDC) $(PNR_COMMON) $(if $(SDF_SPEF_DIR),$(SDF_SPEF_DIR)/%.spef)
	@mkdir -p $(SDF_DIR)/logs
	@$(if $(SDF_SPEF_DIR),test -s $(SDF_SPEF_DIR)/$*.spef || { echo "sdf: $(SDF_SPEF_DIR)/$*.spef is missing" >&2; exit 1; })
	@FLOW_RESULTS=$(SDF_DIR) FLOW_SDC=$(SDC) FLOW_DATABASE=$(SDF_DATABASE) FLOW_RULES=$(SDF_RULES) \
	  FLOW_SPEF=$(if $(SDF_SPEF_DIR),$(SDF_SPEF_DIR)/$*.spef) FLOW_CORNER=$* FLOW_MODE=shift FLOW_SDF=$@ \
	  $(call pnr_command,flow/sdf.tcl,$(SDF_DIR)/logs/sdf_$*.log) > /dev/null \
	  || { grep -E '^(Error|\[ERROR)' $(SDF_DIR)/logs/sdf_$*.log | tail -n 20; exit 1; }
	@test -s $@
	@grep -E 'write_sdf|VIOLATED' $(SDF_DIR)/logs/sdf_$*.log || true
