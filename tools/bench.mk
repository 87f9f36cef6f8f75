# TESTBENCH IN THE SIMULATOR
BENCH_DIR := $(BUILD_DIR)/bench
BENCH_SIM_FILES = $(RTL_FILES) models/fakeregfile_128x64.v models/fakeregfile_32x46.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v model/lis_model.sv tb/lis_tb.sv
BENCH_CORE_PERIOD := 1.25
BENCH_SEED ?= 1
BENCH_RANDOM_STARTS ?= 11 12 13
BENCH_RESET_RUNS := +test=reset_core +test=reset_ring
BENCH_THREADS ?= 3

# One run a line, taken from the bench's plusargs in design.json.
BENCH_RUN_LIST = $(BENCH_DIR)/runs.txt

.PHONY: bench-poppy bench-random

$(BENCH_DIR)/sim.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_SIM_FILES) > $@
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_RUN_LIST)

# Every run of the bench, four-state, from the project's root.
bench-poppy: $(BENCH_DIR)/sim.f
	@status=0; index=0; \
	while read -r run; do \
	  index=$$((index + 1)); \
	  log=$(BENCH_DIR)/poppy_$$index.log; \
	  rc=0; \
	  $(SIM) sim -f $(BENCH_DIR)/sim.f --top lis_tb --seed $(BENCH_SEED) --threads $(BENCH_THREADS) \
	    $$run +period_ns=$(BENCH_CORE_PERIOD) > $$log 2>&1 || rc=$$?; \
	  if [ $$rc -eq 0 ] && [ "$$(grep -v '^\s*$$' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "pass  $$run"; \
	  else \
	    echo "FAIL  $$run (exit $$rc, see $$log)"; status=1; \
	  fi; \
	done < $(BENCH_RUN_LIST); \
	exit $$status

# The reset runs with the design started from random two-state values.
bench-random: $(BENCH_DIR)/sim.f
	@status=0; \
	for start in $(BENCH_RANDOM_STARTS); do \
	  for run in $(BENCH_RESET_RUNS); do \
	    log=$(BENCH_DIR)/random_$${start}_$${run#+test=}.log; \
	    rc=0; \
	    $(SIM) sim -f $(BENCH_DIR)/sim.f --top lis_tb --seed $(BENCH_SEED) --threads $(BENCH_THREADS) \
	      --two-state=random:$$start --two-state-module lis $$run +period_ns=$(BENCH_CORE_PERIOD) > $$log 2>&1 || rc=$$?; \
	    if [ $$rc -eq 0 ] && [ "$$(grep -v '^\s*$$' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	      echo "pass  $$run from random start $$start"; \
	    else \
	      echo "FAIL  $$run from random start $$start (exit $$rc, see $$log)"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# RANDOM-START SEARCH
# Each test from each start, BENCH_SEARCH_JOBS runs at a time on one thread each. The reset synchronizer starts
# as random as the rest, so the first core edges come before reset has acted, and a check that fires there was
# armed by the start state. The start state depends on the start alone, so a few short tests over many starts find
# more than long tests over few.
BENCH_SEARCH_DIR := $(BENCH_DIR)/search
BENCH_SEARCH_STARTS ?= $(shell seq 1 40)
BENCH_SEARCH_TESTS ?= latency workload
BENCH_SEARCH_JOBS ?= 4
BENCH_SEARCH_RESULTS = $(foreach start,$(BENCH_SEARCH_STARTS),\
  $(foreach test,$(BENCH_SEARCH_TESTS),$(BENCH_SEARCH_DIR)/$(test).$(start).result))

.PHONY: bench-random-search

bench-random-search: $(BENCH_DIR)/sim.f
	@rm -rf $(BENCH_SEARCH_DIR)
	@$(MAKE) --no-print-directory -j $(BENCH_SEARCH_JOBS) $(BENCH_SEARCH_RESULTS)
	@cat $(BENCH_SEARCH_RESULTS) | grep -v '^pass' || true
	@runs=$$(cat $(BENCH_SEARCH_RESULTS) | wc -l); failed=$$(cat $(BENCH_SEARCH_RESULTS) | grep -c -v '^pass' || true); \
	echo "random-start search: $$((runs - failed)) of $$runs runs pass, tests $(BENCH_SEARCH_TESTS)," \
	  "starts $(firstword $(BENCH_SEARCH_STARTS)) to $(lastword $(BENCH_SEARCH_STARTS))"; \
	test $$failed -eq 0

# One run, named TEST.START. It writes its verdict and never fails, so that every run is made.
$(BENCH_SEARCH_DIR)/%.result:
	@mkdir -p $(@D)
	@test=$(basename $*); start=$(subst .,,$(suffix $*)); log=$(@D)/$*.log; rc=0; \
	$(SIM) sim -f $(BENCH_DIR)/sim.f --top lis_tb --seed $(BENCH_SEED) --threads 1 \
	  --two-state=random:$$start --two-state-module lis +test=$$test +period_ns=$(BENCH_CORE_PERIOD) > $$log 2>&1 || rc=$$?; \
	if [ $$rc -eq 0 ] && [ "$$(grep -v '^\s*$$' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "pass  +test=$$test from random start $$start" > $@; \
	else \
	  first=$$(grep -m 1 -A 1 '^ERROR' $$log | tr -s ' \n' ' ' || true); \
	  echo "FAIL  +test=$$test from random start $$start (exit $$rc, see $$log): $${first:-no error line}" > $@; \
	fi

# SCAN SHIFT AND FOUR-STATE RESET
# Both run the netlists as the flow left them and fail where one is missing: make place (or make synth) builds them.
SCAN_DIR := $(BUILD_DIR)/scan
SCAN_THREADS ?= 3
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.txt
SCAN_SELFTEST_DIR := $(SCAN_DIR)/selftest
RESET_X_NETLISTS ?= $(SYNTH_DIR)/lis.v $(PLACED_NETLIST)

CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
MACRO_MODELS := models/fakeregfile_128x64.v models/fakeregfile_32x46.v
GATE_MODELS = $(CELL_MODELS) $(SCAN_DIR)/cells/asap7_L.v $(SCAN_DIR)/cells/asap7_SL.v $(MACRO_MODELS)
GATE_SIM_FLAGS = -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --seed 1

.PHONY: scan-shift scan-shift-selftest reset-x reset-x-selftest
OWN_CHECKS += scan-shift reset-x

# The kit models only its RVT cells, so the LVT and SLVT cells are renamed copies. The primitives that the
# sequential cells share stay in the RVT files alone.
$(SCAN_DIR)/cells/asap7_%.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	@sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# $(call gate_sim,LOG,FILE_LIST,TOP,PASS_LINE,EXTRA): a run passes on exit 0 with PASS_LINE as its last line.
gate_sim = rc=0; $(SIM) sim -f $(2) --top $(3) $(GATE_SIM_FLAGS) $(5) > $(1) 2>&1 || rc=$$?; \
  if [ $$rc -eq 0 ] && [ "$$(grep -v '^\s*$$' $(1) | tail -n 1)" = "$(4)" ]; then true; \
  else grep -E 'FAIL|rror|unknown|wrong' $(1) | head -n 20 || true; echo "FAIL  $(1) (exit $$rc)"; false; fi

# $(call need_files,TARGET,FILES,HOW)
need_files = for file in $(2); do test -s $$file || { echo "$(1): $$file is missing ($(3))" >&2; exit 1; }; done

# The chain table comes from the chain file at each run.
scan-shift: $(SCAN_DIR)/cells/asap7_L.v $(SCAN_DIR)/cells/asap7_SL.v
	@test -n "$(SCAN_NETLIST)" || { echo "$@: the flow names no placed netlist (PLACED_NETLIST)" >&2; exit 1; }
	@$(call need_files,$@,$(SCAN_NETLIST) $(SCAN_CHAINS) $(MACRO_MODELS),make place)
	@tclsh scripts/scan_chains.tcl table $(SCAN_CHAINS) $(SCAN_DIR)/scan_chains.svh > $(SCAN_DIR)/chains.log \
	  || { cat $(SCAN_DIR)/chains.log; exit 1; }
	@printf '%s\n' $(GATE_MODELS) $(SCAN_NETLIST) tb/scan_shift_tb.sv > $(SCAN_DIR)/shift.f
	@$(call gate_sim,$(SCAN_DIR)/shift.log,$(SCAN_DIR)/shift.f,lis_scan_tb,SCAN PASS,+incdir+$(SCAN_DIR))
	@grep -E '^chain|^SCAN' $(SCAN_DIR)/shift.log

# Every output is checked for unknown bits after reset, on the RTL and on each netlist, for each order in which
# the two resets are released.
RESET_X_ORDERS := core_first ring_first together

reset-x: $(SCAN_DIR)/cells/asap7_L.v $(SCAN_DIR)/cells/asap7_SL.v
	@$(call need_files,$@,$(RTL_FILES) $(MACRO_MODELS) $(RESET_X_NETLISTS),make synth and make place)
	@printf '%s\n' $(RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS) tb/reset_x_tb.sv > $(SCAN_DIR)/reset_0.f
	@index=0; for netlist in $(RESET_X_NETLISTS); do \
	  index=$$((index + 1)); \
	  printf '%s\n' $(GATE_MODELS) $$netlist tb/reset_x_tb.sv > $(SCAN_DIR)/reset_$$index.f; \
	done
	@status=0; index=0; for design in RTL $(RESET_X_NETLISTS); do \
	  for order in $(RESET_X_ORDERS); do \
	    log=$(SCAN_DIR)/reset_$${index}_$$order.log; \
	    if $(call gate_sim,$$log,$(SCAN_DIR)/reset_$$index.f,lis_reset_x_tb,RESET-X PASS,+release=$$order); then \
	      echo "pass  $$design, $$order: $$(grep -m 1 'loads sent' $$log)"; \
	    else status=1; fi; \
	  done; \
	  index=$$((index + 1)); \
	done; \
	exit $$status

# SELF-TESTS
# Each one must fail, and for its own reason (the pattern in the log).
# $(call scan_must_fail,NAME,COMMAND,PATTERN)
scan_must_fail = if $(2) > $(SCAN_SELFTEST_DIR)/$(1).log 2>&1; then echo "$@: $(1) passed"; exit 1; \
  elif grep -q -E '$(3)' $(SCAN_SELFTEST_DIR)/$(1).log; then \
    echo "$@: $(1) fails as it must: $$(grep -m 1 -E '$(3)' $(SCAN_SELFTEST_DIR)/$(1).log)"; \
  else echo "$@: $(1) fails, but not on '$(3)' (see $(SCAN_SELFTEST_DIR)/$(1).log)"; exit 1; fi

# A chain cut in the middle, a chain that skips two flops, a chain file with a line it can't read, and a
# missing netlist.
scan-shift-selftest: $(SCAN_DIR)/cells/asap7_L.v $(SCAN_DIR)/cells/asap7_SL.v
	@$(call need_files,$@,$(SCAN_NETLIST) $(SCAN_CHAINS),make place)
	@rm -rf $(SCAN_SELFTEST_DIR)/shift_* && mkdir -p $(SCAN_SELFTEST_DIR)
	@tclsh scripts/scan_chains.tcl table $(SCAN_CHAINS) $(SCAN_DIR)/scan_chains.svh > $(SCAN_DIR)/chains.log
	@for fault in cut skip; do \
	  tclsh scripts/scan_chains.tcl fault $(SCAN_CHAINS) $(SCAN_NETLIST) $$fault 3 \
	    $(SCAN_SELFTEST_DIR)/shift_$$fault.v || exit 1; \
	  printf '%s\n' $(GATE_MODELS) $(SCAN_SELFTEST_DIR)/shift_$$fault.v tb/scan_shift_tb.sv \
	    > $(SCAN_SELFTEST_DIR)/shift_$$fault.f; \
	done
	@$(call scan_must_fail,shift_cut,$(SIM) sim -f $(SCAN_SELFTEST_DIR)/shift_cut.f --top lis_scan_tb \
	  $(GATE_SIM_FLAGS) +incdir+$(SCAN_DIR),^chain 3 .* bits wrong)
	@$(call scan_must_fail,shift_skip,$(SIM) sim -f $(SCAN_SELFTEST_DIR)/shift_skip.f --top lis_scan_tb \
	  $(GATE_SIM_FLAGS) +incdir+$(SCAN_DIR),^chain 3 .* comes out after)
	@{ head -n 5 $(SCAN_CHAINS); echo 'chain 3 core_clk'; tail -n +6 $(SCAN_CHAINS); } \
	  > $(SCAN_SELFTEST_DIR)/shift_unreadable.txt
	@$(call scan_must_fail,shift_unreadable,tclsh scripts/scan_chains.tcl table \
	  $(SCAN_SELFTEST_DIR)/shift_unreadable.txt $(SCAN_SELFTEST_DIR)/unused.svh,line not understood)
	@$(call scan_must_fail,shift_missing,$(MAKE) --no-print-directory scan-shift \
	  SCAN_NETLIST=$(SCAN_SELFTEST_DIR)/missing.v,missing)

# The predictor's valid flops without their reset in the RTL, the same flops left unknown in the synthesized
# netlist (their D pins open), and a missing netlist.
reset-x-selftest: $(SCAN_DIR)/cells/asap7_L.v $(SCAN_DIR)/cells/asap7_SL.v
	@$(call need_files,$@,$(SYNTH_DIR)/lis.v,make synth)
	@rm -rf $(SCAN_SELFTEST_DIR)/reset_* && mkdir -p $(SCAN_SELFTEST_DIR)/reset_no_valid_reset
	@sed -e 's/entry_valid\[i\] <= 1.b0;/entry_valid[i] <= entry_valid[i];/' \
	  -e 's/valid_bit <= 1.b0;/valid_bit <= valid_bit;/' rtl/lis_predict.sv \
	  > $(SCAN_SELFTEST_DIR)/reset_no_valid_reset/lis_predict.sv
	@test $$(diff rtl/lis_predict.sv $(SCAN_SELFTEST_DIR)/reset_no_valid_reset/lis_predict.sv | grep -c '^>') -eq 2 \
	  || { echo "$@: the predictor's valid resets were not found in rtl/lis_predict.sv" >&2; exit 1; }
	@printf '%s\n' $(patsubst rtl/lis_predict.sv,$(SCAN_SELFTEST_DIR)/reset_no_valid_reset/lis_predict.sv,$(RTL_FILES)) \
	  $(CELL_MODELS) $(MACRO_MODELS) tb/reset_x_tb.sv > $(SCAN_SELFTEST_DIR)/reset_no_valid_reset/sim.f
	@$(call scan_must_fail,reset_no_valid_reset,$(SIM) sim -f $(SCAN_SELFTEST_DIR)/reset_no_valid_reset/sim.f \
	  --top lis_reset_x_tb $(GATE_SIM_FLAGS),is unknown in core cycle)
	@mkdir -p $(SCAN_SELFTEST_DIR)/reset_open_valid
	@sed -e '/u_predict\.entry_valid\[[0-9]*\]\$$_DFF_P_ /,/\.D(/ s/\.D([^)]*)/.D()/' $(SYNTH_DIR)/lis.v \
	  > $(SCAN_SELFTEST_DIR)/reset_open_valid/lis.v
	@test $$(diff $(SYNTH_DIR)/lis.v $(SCAN_SELFTEST_DIR)/reset_open_valid/lis.v | grep -c '^>') -gt 0 \
	  || { echo "$@: no predictor valid flop found in $(SYNTH_DIR)/lis.v" >&2; exit 1; }
	@printf '%s\n' $(GATE_MODELS) $(SCAN_SELFTEST_DIR)/reset_open_valid/lis.v tb/reset_x_tb.sv \
	  > $(SCAN_SELFTEST_DIR)/reset_open_valid/sim.f
	@$(call scan_must_fail,reset_open_valid,$(SIM) sim -f $(SCAN_SELFTEST_DIR)/reset_open_valid/sim.f \
	  --top lis_reset_x_tb $(GATE_SIM_FLAGS),(iss_valid|crd_count) is unknown)
	@$(call scan_must_fail,reset_missing,$(MAKE) --no-print-directory reset-x \
	  RESET_X_NETLISTS=$(SCAN_SELFTEST_DIR)/missing.v,missing)

# TIMED SCAN SHIFT
# The routed netlist shifts with the layout's delays and timing checks in mode shift: the slow corner's maximum
# delays and the fast corner's minimum delays. Negative limits act through the cell models' delayed pins, a
# violation sets its flop unknown, and the register files are timed at their pins.
TIMED_DIR := $(SCAN_DIR)/timed
TIMED_SELFTEST_DIR := $(TIMED_DIR)/selftest
TIMED_NETLIST ?= $(FINAL_NETLIST)
TIMED_CHAINS ?= $(PNR_DIR)/scan_chains.txt
TIMED_SDF_DIR ?= $(SDF_DIR)
TIMED_CORNERS := SS:max FF:min
TIMED_SIM_FLAGS = --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --seed 1 -neg_tchk -tchk_xgen \
  -sdf_macro fakeregfile_128x64,fakeregfile_32x46

.PHONY: scan-shift-timed scan-shift-timed-selftest
OWN_CHECKS += scan-shift-timed

# $(call timed_inputs,TARGET)
define timed_inputs
	@$(call need_files,$(1),$(TIMED_NETLIST) $(TIMED_CHAINS) $(MACRO_MODELS),make finish)
	@$(call need_files,$(1),$(TIMED_SDF_DIR)/lis_SS_shift.sdf $(TIMED_SDF_DIR)/lis_FF_shift.sdf,make sdf)
	@mkdir -p $(TIMED_DIR)
	@tclsh scripts/scan_chains.tcl table $(TIMED_CHAINS) $(TIMED_DIR)/scan_chains.svh > $(TIMED_DIR)/chains.log \
	  || { cat $(TIMED_DIR)/chains.log; exit 1; }
	@printf '%s\n' $(GATE_MODELS) $(TIMED_NETLIST) tb/scan_shift_tb.sv > $(TIMED_DIR)/shift.f
endef

# $(call timed_sim,RUN,CORNER,DELAYS,SDF): RUN.log and RUN.tchk hold the run and its violations. The simulator
# sets a negative delay to zero, so the SDF's negative gate delays first move onto the wires before them
# (RUN.absorbed.sdf), and the most negative delay left is counted from that file. The wires into the output ports
# are counted too, since the simulator leaves exactly those out.
timed_sim = rc=0; tclsh scripts/sdf_absorb.tcl $(4) $(1).absorbed.sdf > $(1).absorb.log 2>&1 || rc=$$?; \
  if [ $$rc = 0 ]; then \
    $(SIM) sim -f $(TIMED_DIR)/shift.f --top lis_scan_tb $(TIMED_SIM_FLAGS) +incdir+$(TIMED_DIR) \
      -sdf $(3):lis_scan_tb.dut=$(1).absorbed.sdf -tchk_report $(1).tchk > $(1).log 2>&1 || rc=$$?; \
  else cat $(1).absorb.log > $(1).log; fi; \
  tclsh tools/timed_shift.tcl $(2) $(1).log $(1).tchk $$rc \
    $$(grep -c -E '^ *\(INTERCONNECT [^ ]+ [^/ ]+ \(' $(1).absorbed.sdf) \
    $$(grep -E '^ *\((IOPATH|INTERCONNECT) ' $(1).absorbed.sdf | grep -o -E '\(-[0-9.]+' | tr -d '(-' | sort -g \
      | tail -n 1)

scan-shift-timed: $(SCAN_DIR)/cells/asap7_L.v $(SCAN_DIR)/cells/asap7_SL.v \
  $(TIMED_SDF_DIR)/lis_SS_shift.sdf $(TIMED_SDF_DIR)/lis_FF_shift.sdf
	$(call timed_inputs,$@)
	@status=0; for pair in $(TIMED_CORNERS); do \
	  corner=$${pair%:*}; \
	  $(call timed_sim,$(TIMED_DIR)/shift_$$corner,$$corner,$${pair#*:},$(TIMED_SDF_DIR)/lis_$${corner}_shift.sdf) \
	    || status=1; \
	done; \
	exit $$status

# SELF-TESTS OF THE TIMED SHIFT
# Each SDF has one fault at the middle flop of chain 3 and must fail on it, with chain 3 the only one wrong:
#   clock_late   1 ns more into its clock pin at FF, so it takes its neighbour's new bit and the chain loses one
#   scan_in_late 9.95 ns more into its scan input at SS, past the next edge, so the chain gains one
#   hold_limit   a 1 ns hold limit on its scan input at FF, which the timing check must catch
# Three more carry an instance that matches no cell, a construct that does not parse and a delay of -500 ps, longer
# than any wire that could take it, and the last has no SDF.
# $(call timed_must_fail,NAME,CORNER,DELAYS,SDF,PATTERN)
timed_must_fail = if ( $(call timed_sim,$(TIMED_SELFTEST_DIR)/$(1),$(2),$(3),$(4)) ) \
    > $(TIMED_SELFTEST_DIR)/$(1).out 2>&1; then echo "$@: $(1) passed"; exit 1; \
  elif grep -q -E "$(5)" $(TIMED_SELFTEST_DIR)/$(1).out; then \
    echo "$@: $(1) fails as it must: $$(grep -m 1 -E "$(5)" $(TIMED_SELFTEST_DIR)/$(1).out)"; \
  else echo "$@: $(1) fails, but not on '$(5)' (see $(TIMED_SELFTEST_DIR)/$(1).out)"; exit 1; fi

# $(call only_chain_3,NAME)
only_chain_3 = grep -q -x '.*FAIL: chains wrong: 3' $(TIMED_SELFTEST_DIR)/$(1).out \
  || { echo "$@: $(1) breaks another chain than 3 (see $(TIMED_SELFTEST_DIR)/$(1).out)"; exit 1; }

scan-shift-timed-selftest: $(SCAN_DIR)/cells/asap7_L.v $(SCAN_DIR)/cells/asap7_SL.v
	$(call timed_inputs,$@)
	@rm -rf $(TIMED_SELFTEST_DIR) && mkdir -p $(TIMED_SELFTEST_DIR) $(SCAN_SELFTEST_DIR)
	@tclsh scripts/scan_chains.tcl sdf $(TIMED_CHAINS) $(TIMED_SDF_DIR)/lis_FF_shift.sdf clock 1000 3 \
	  $(TIMED_SELFTEST_DIR)/clock_late.sdf
	@tclsh scripts/scan_chains.tcl sdf $(TIMED_CHAINS) $(TIMED_SDF_DIR)/lis_SS_shift.sdf wire 9950 3 \
	  $(TIMED_SELFTEST_DIR)/scan_in_late.sdf
	@tclsh scripts/scan_chains.tcl sdf $(TIMED_CHAINS) $(TIMED_SDF_DIR)/lis_FF_shift.sdf hold 1000 3 \
	  $(TIMED_SELFTEST_DIR)/hold_limit.sdf
	@length=$$(awk '$$1 == "chain" && $$2 == 3 { print $$NF }' $(TIMED_CHAINS)); \
	$(call timed_must_fail,clock_late,FF,min,$(TIMED_SELFTEST_DIR)/clock_late.sdf,chain 3 .* comes out after $$((length - 1)) shifts); \
	$(call only_chain_3,clock_late); \
	$(call timed_must_fail,scan_in_late,SS,max,$(TIMED_SELFTEST_DIR)/scan_in_late.sdf,chain 3 .* comes out after $$((length + 1)) shifts); \
	$(call only_chain_3,scan_in_late)
	@$(call timed_must_fail,hold_limit,FF,min,$(TIMED_SELFTEST_DIR)/hold_limit.sdf,violations on 1 instances)
	@grep -q 'first violation: \$$hold at ' $(TIMED_SELFTEST_DIR)/hold_limit.out \
	  || { echo "$@: hold_limit fails on another check than hold"; exit 1; }
	@$(call only_chain_3,hold_limit)
	@sed '0,/(INSTANCE [^)]/s/(INSTANCE /(INSTANCE missing_/' $(TIMED_SDF_DIR)/lis_SS_shift.sdf \
	  > $(TIMED_SELFTEST_DIR)/unmatched.sdf
	@$(call timed_must_fail,unmatched,SS,max,$(TIMED_SELFTEST_DIR)/unmatched.sdf,cells: .* 1 not found)
	@sed '0,/^ *(INTERCONNECT /s/(INTERCONNECT /(INTERCONNECTS /' $(TIMED_SDF_DIR)/lis_SS_shift.sdf \
	  > $(TIMED_SELFTEST_DIR)/unparsed.sdf
	@$(call timed_must_fail,unparsed,SS,max,$(TIMED_SELFTEST_DIR)/unparsed.sdf,constructs skipped: 1)
	@sed '0,/(IOPATH A Y ([0-9.]*::/s/(IOPATH A Y ([0-9.]*::/(IOPATH A Y (-500.000::/' $(TIMED_SDF_DIR)/lis_FF_shift.sdf \
	  > $(TIMED_SELFTEST_DIR)/negative.sdf
	@$(call timed_must_fail,negative,FF,min,$(TIMED_SELFTEST_DIR)/negative.sdf,the most negative -500.000 ps)
	@rm -f $(TIMED_SELFTEST_DIR)/*.sdf
	@$(call scan_must_fail,timed_missing,$(MAKE) --no-print-directory scan-shift-timed \
	  TIMED_SDF_DIR=$(TIMED_SELFTEST_DIR)/missing,missing/lis_SS_shift.sdf)
