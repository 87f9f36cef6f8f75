# SYNTHESIS
SYNTH := gatesyn
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
SYNTH_SCRIPT := tools/synth.tcl

# $(call synth_command,OUT_DIR,QUEUE_DEPTH or default,SDC,RTL_FILES)
synth_command = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4)

# The reference for equivalence, with the libraries that synthesis read and without the scan outputs.
# $(call reference_command,OUT_DIR,LIBRARY_LIST_FILE,RTL_FILES)
reference_command = $(SYNTH) ref --top lis --threads 4 $$(sed 's/^/--lib /' $(2)) --remove-port scan_out \
  --findings $(1)/ref.findings -o $(1)/ref.v $(3)

# PLACE AND ROUTE
PNR := laypnr
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null | head -n 1)
PNR_FLAGS := -exit -no_init -no_splash -threads 4

PNR_HOOKS := tools/layout_hooks.tcl

# $(call pnr_command,SCRIPT,LOG)
pnr_command = FLOW_HOOKS=$(PNR_HOOKS) $(PNR) $(PNR_FLAGS) -log $(2) $(1)

# SIMULATION
SIM := poppy
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null | head -n 1)

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null | head -n 1)
EQUIV_JOB := tools/eqcheck/job.tcl

# $(call equiv_job_command,WORK_DIR,NETLIST,STAGES_DIR,LIBRARY_LIST_FILE)
equiv_job_command = tclsh $(EQUIV_JOB) $(1) $(2) $(3) $$(cat $(4))

# Run in the real folder, since the checker refuses a path through a link. The log is WORK_DIR/run.log.
# $(call equiv_command,WORK_DIR)
equiv_command = (cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml > run.log 2>&1)

TOOL_VERSIONS := $(SYNTH_VERSION) | $(PNR_VERSION) | $(SIM_VERSION) | $(EQUIV_VERSION)
