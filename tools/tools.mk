comma := ,
empty :=
space := $(empty) $(empty)

# synthesis
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -n 1)
SYNTH_SCRIPT := tools/synth.tcl
# $(call synth_run,LOG): a run clears the hints, reports and run record of the one before
synth_run = rm -rf $(SYNTH_DIR)/hints $(SYNTH_DIR)/*.txt $(SYNTH_DIR)/run.json && \
	env DESIGN_TOP=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) SYNTH_LIBS="$(KIT_LIBS_SS) $(KIT_SRAM_LIB)" NUM_THREADS=$(NUM_THREADS) \
	RTL_FILES="$(RTL_FILES)" RESET_INPUTS="$(RESET_PORTS)" SDC_FILE=$(FUNC_SDC) \
	gatesyn --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }; \
	grep -E 'FLOW-04[0-2]|SEQ-011' $(1) || true

# cell counts and slack by clock, as the synthesis script writes them
synth_summary = head -n 8 $(SYNTH_DIR)/cells.txt && cat $(SYNTH_DIR)/slack.txt

# place and route
# every flow script runs from the repository root in a session of its own
PNR_VERSION := $(shell laypnr -version 2>/dev/null | head -n 1)
PNR_HOOKS := $(wildcard tools/pnr_hooks.tcl)
# $(call pnr_run_for,SCRIPT,LOG,NETLIST,FUNC_SDC,RESULTS,CHAINS,GRADE_SETTINGS)
pnr_run_for = env FLOW_NETLIST=$(3) FLOW_SDC_FUNC=$(4) FLOW_SDC_SHIFT=$(SHIFT_SDC) FLOW_RESULTS=$(5) NUM_THREADS=$(NUM_THREADS) \
	SCAN_SWAP_TCL=$(SCAN_SWAP) SCAN_STITCH_TCL=$(SCAN_STITCH) SCAN_CHAINS=$(6) FLOW_GRADE=$(7) PNR_HOOKS=$(PNR_HOOKS) \
	laypnr -no_init -no_splash -threads $(NUM_THREADS) -exit -log $(2) $(1)
# $(call pnr_run,SCRIPT,LOG): the release's netlist, constraints and results
pnr_run = $(call pnr_run_for,$(1),$(2),$(SYNTH_NETLIST),$(FUNC_SDC),$(FLOW_DIR),$(SCAN_CHAINS),)

# simulation
-include tools/sim.mk

# equivalence
# The reference is the RTL as written, flat, with the kit's cells and the SRAM as boxes compared at their pins.
# Each job runs in its own real folder with its inputs one folder below, since the checker refuses links and
# files beside the job.
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -n 1)
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600
# $(call equiv_reference,OUTPUT,REMOVED_OUTPUTS)
equiv_reference = gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(KIT_LIBS_SS) $(KIT_SRAM_LIB)) \
	$(addprefix --remove-port ,$(2)) --findings $(1).findings -o $(1) $(RTL_FILES)

# $(call equiv_job,FOLDER,CONSTANTS); the hints are synthesis's stages, which only guide the search
# two clocks, so the pulse guard is off: glitches and crossings are for the crossing check and the timer
define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(KIT_LIBS_SS) $(KIT_SRAM_LIB),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(subst $(space),$(comma) ,$(foreach clock,$(CLOCK_PORTS),'$(clock)'))]
control_rule: off
clock_gates: as_enables
constants: {$(2)}
ignored_cells: [$(subst $(space),$(comma) ,$(foreach cell,$(PHYSICAL_CELLS),'$(cell)'))]
hints: ['in/hints']
budget_wall_s: $(EQUIV_WALL_S)
threads: $(EQUIV_THREADS)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
# $(call equiv_drop_outputs,NETLIST,COPY,PORT): the copy keeps the port's wires but no longer has it as an output
equiv_drop_outputs = perl -0pe 's/^(module\s+\S+\s*\()(.*?)(\);)/$$1 . join(",", grep { !\/^\s*$(3)\s*$$\/ } split(\/,\/, $$2)) . $$3/mse; \
	s/^(\s*)output(\s*\[[^\]]*\])?\s+$(3)\s*;/$$1wire$$2 $(3);/m' $(1) > $(2)

# $(call equiv_config,FOLDER) names the job; $(call equiv_write_config,FOLDER,PORT=VALUE ...) writes it
equiv_config = $(1)/job.yaml
equiv_write_config = $(file >$(1)/job.yaml,$(call equiv_job,$(1),$(subst =,: ,$(subst $(space),$(comma) ,$(strip $(2))))))

# $(call equiv_prepare,FOLDER,NETLIST,REMOVED_OUTPUT): the reference, the netlist and synthesis's stages as hints
equiv_prepare = rm -rf $(1)/in && mkdir -p $(1)/in && \
	{ $(call equiv_reference,$(1)/in/ref.v,$(3)) > $(1)/reference.log 2>&1 || { tail -n 20 $(1)/reference.log; exit 1; }; } && \
	$(if $(3),$(call equiv_drop_outputs,$(2),$(1)/in/net.v,$(3)),cp $(2) $(1)/in/net.v) && \
	cp -r $(SYNTH_DIR)/hints $(1)/in/hints

# $(call equiv_run,FOLDER): only exit 0 is a proof
equiv_run = (cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1) || { tail -n 20 $(1)/run.log; exit 1; }; \
	tail -n 1 $(1)/run.log

# tap, fill and decap cells have no function
PHYSICAL_CELLS := $(foreach vt,L R SL,$(addsuffix _ASAP7_75t_$(vt),\
	TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10))

TOOL_VERSIONS = $(SYNTH_VERSION) $(PNR_VERSION) $(EQUIV_VERSION)

# every tool that the flow calls must be installed, since a missing one fails the run
INSTALLED_TOOLS := gatesyn laypnr eqcheck poppy signoff openroad verilator
.PHONY: tools-check
tools-check:
	@missing=0; for tool in $(INSTALLED_TOOLS); do \
		command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; missing=1; }; \
	done; exit $$missing
