DESIGN := gemm_slice
BUILD := build
NUM_THREADS ?= 8
CHECK_THREADS ?= 4

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CLOCK_PORTS := clk ctl_clk
RESET_PORTS := rst_n ctl_rst_n
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_COMMON := signoff/$(DESIGN)_common.toml

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
EQ_DIR := $(BUILD)/eq
FLOW_DIR := $(BUILD)/fp
SIGNOFF_DIR := $(BUILD)/signoff

SCAN_SWAP := flow/scan_swap.tcl
SCAN_STITCH := flow/scan_stitch.tcl
SCAN_CHAINS := $(FLOW_DIR)/scan_chains.txt

include flow/kit.mk
include tools/tools.mk

$(shell mkdir -p $(SYNTH_DIR) $(EQ_DIR)/synth $(EQ_DIR)/place $(FLOW_DIR) $(SIGNOFF_DIR))

.PHONY: all synth equiv floorplan pdn place flow-check layout-check equiv-place vt-check early bench image ci \
	scan-shift x-check latency-check cells-check vt-check-final power-sources-check power-sources-check-pdn views-check views-probe docs-check targets-check own-checks hold-classes hold-correlation release-signoff-run \
	$(addprefix views-check-,ss ff) $(addprefix models-check-,ss ff) \
	clock-check clock-check-final start-def-check release-rebuild release-rebuild-inputs release-rebuild-check spef-check grade-timer-correlation grade-period-check grade-start-timing derate-figures sram-slack power-breakdown ir-hotspot slack-classes control-units mutant-tests cts route final_db final eco views signoff release-signoff clean FORCE \
	rev2-sources rev2-bench rev2-ci-checks rev2-control-units \
	rev2-synth rev2-patch rev2-place rev2-clock rev2-scan rev2-repair rev2-route rev2-eco rev2-final rev2-views rev2-signoff-run rev2-signoff rev2-own-checks \
	rev2-scan-shift rev2-x-check rev2-latency-check rev2-cells-check rev2-power-sources-check rev2-clock-check-final rev2-views-check rev2-signoff-figures \
	rev2-def-check rev2-frozen-except rev2-frozen-check rev2-model-changes rev2-removals rev2-removals-check rev2-repeat-check rev2-endpoint-slack rev2-rerouted rev2-targets-check \
	grade-synth $(addprefix grade-,floorplan pdn place cts route final_db eco) grade-final grade-views grade-own-checks grade-signoff-run grade-signoff grade-ci-checks grade-model-changes \
	$(addprefix grade-,scan-shift x-check latency-check cells-check power-sources-check clock-check-final views-check signoff-figures hold-classes tree-correlation targets-check) \
	grade-layout-check grade-pins-check grade-clock-check grade-def-check \
	$(addprefix spares-,floorplan pdn place cts route final_db eco final views own-checks signoff-run signoff check ci-checks model-changes timer-correlation tree-correlation hold-classes signoff-figures targets-check) \
	$(addprefix spares-,scan-shift x-check latency-check cells-check power-sources-check clock-check clock-check-final views-check layout-check pins-check image) rev3-image rev3-model-changes

all: flow-check clock-check equiv-place

# content stamps
# $(call stamp,FILE,INPUTS,WORDS) writes one hash of the inputs and the words, and leaves FILE as it was
# when the hash is unchanged. Each stage depends on its stamp, so it runs again only when content changes.
stamp = { sha256sum $(2) && echo '$(3)'; } | sha256sum > $(1).new.$$$$ && \
	if cmp -s $(1).new.$$$$ $(1); then rm -f $(1).new.$$$$; else mv -f $(1).new.$$$$ $(1); fi

# synthesis
SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk

$(SYNTH_DIR)/inputs.sha256: $(SYNTH_INPUTS) FORCE
	@$(call stamp,$@,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(KIT_LIBS_SS) $(KIT_SRAM_LIB))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synth_run,$(SYNTH_DIR)/synth.log)

synth: $(SYNTH_NETLIST)
	@$(synth_summary)

# equivalence of the synthesized netlist with the RTL
EQ_SYNTH := $(EQ_DIR)/synth
EQ_SYNTH_INPUTS := $(SYNTH_NETLIST) $(RTL_FILES) $(call equiv_config,$(EQ_SYNTH)) tools/tools.mk

$(EQ_SYNTH)/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call equiv_write_config,$(EQ_SYNTH),)
	@$(call stamp,$@,$(EQ_SYNTH_INPUTS),$(EQUIV_VERSION) $(SYNTH_VERSION))

$(EQ_SYNTH)/passed: $(EQ_SYNTH)/inputs.sha256
	$(call equiv_prepare,$(EQ_SYNTH),$(SYNTH_NETLIST),)
	$(call equiv_run,$(EQ_SYNTH))
	cp $< $@

equiv: $(EQ_SYNTH)/passed

# layout
# $(call flow_stage,TARGET,SCRIPT,INPUT,OUTPUT,MORE_INPUTS): one session of the router on the output of the stage before
FLOW_INPUTS := flow/setup.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC) $(PNR_HOOKS) tools/tools.mk flow/kit.mk

define flow_stage
$(FLOW_DIR)/$(1).sha256: $(3) $(2) $(5) $(FLOW_INPUTS) FORCE
	@$$(call stamp,$$@,$(3) $(2) $(5) $(FLOW_INPUTS),$(PNR_VERSION) $(NUM_THREADS) $(KIT_FILES))

$(4): $(FLOW_DIR)/$(1).sha256 $(2)
	rm -f $(4) $(4:.odb=.def)
	$$(call pnr_run,$(2),$(FLOW_DIR)/$(1).log) > /dev/null || { tail -n 30 $(FLOW_DIR)/$(1).log; exit 1; }
	test -s $(4)

$(1): $(4)
endef

FLOORPLAN_DB := $(FLOW_DIR)/1_floorplan.odb
PDN_DB := $(FLOW_DIR)/2_pdn.odb
PLACE_DB := $(FLOW_DIR)/3_place.odb
PLACE_DEF := $(PLACE_DB:.odb=.def)
PLACE_NETLIST := $(PLACE_DB:.odb=.v)
CTS_DB := $(FLOW_DIR)/4_cts.odb
ROUTE_DB := $(FLOW_DIR)/5_route.odb
FINAL_DB := $(FLOW_DIR)/6_final.odb
ECO_DB := $(FLOW_DIR)/7_eco.odb
BACK_INPUTS := flow/settings_back.tcl flow/figures.tcl

$(eval $(call flow_stage,floorplan,flow/floorplan.tcl,$(SYNTH_NETLIST),$(FLOORPLAN_DB)))
$(eval $(call flow_stage,pdn,flow/pdn.tcl,$(FLOORPLAN_DB),$(PDN_DB)))
$(eval $(call flow_stage,place,flow/place.tcl,$(PDN_DB),$(PLACE_DB),flow/array_guides.tcl $(SCAN_SWAP) $(SCAN_STITCH)))
$(eval $(call flow_stage,cts,flow/cts.tcl,$(PLACE_DB),$(CTS_DB),$(BACK_INPUTS) flow/sram_trim.tcl))
$(eval $(call flow_stage,route,flow/route.tcl,$(CTS_DB),$(ROUTE_DB),$(BACK_INPUTS)))
$(eval $(call flow_stage,final_db,flow/final.tcl,$(ROUTE_DB),$(FINAL_DB),$(BACK_INPUTS)))
$(eval $(call flow_stage,eco,flow/eco.tcl,$(FINAL_DB),$(ECO_DB),$(BACK_INPUTS)))

# hand-off
# The last database of the flow, that of the ECO stage, gives the DEF, netlist and
# SPEF under build/final, its GDS with the kit's cells as instances, and its picture.
FINAL_DIR := $(BUILD)/final
FINAL_DEF := $(FINAL_DIR)/$(DESIGN).def
FINAL_NETLIST := $(FINAL_DIR)/$(DESIGN).v
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds
FINAL_IMAGE := $(FINAL_DIR)/$(DESIGN).png

$(FINAL_DEF): $(ECO_DB)
	mkdir -p $(FINAL_DIR)
	cp $(ECO_DB:.odb=.def) $@.new
	cp $(ECO_DB:.odb=.v) $(FINAL_NETLIST)
	cp $(ECO_DB:.odb=.spef) $(FINAL_DIR)/$(DESIGN).spef
	mv -f $@.new $@

$(FINAL_GDS): $(FINAL_DEF) flow/gds_merge.py
	rm -f $@
	klayout -zz -rd def_file=$(FINAL_DEF) -rd gds_file=$@ -rd tech_file=$(KIT_LAYER_TECH) \
		-rd lef_files="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF)" -rd cell_gds="$(KIT_CELL_GDS)" -r flow/gds_merge.py > $(FINAL_DIR)/gds_merge.log 2>&1 \
		|| { tail -n 20 $(FINAL_DIR)/gds_merge.log; exit 1; }
	tail -n 1 $(FINAL_DIR)/gds_merge.log
	test -s $@

$(FINAL_IMAGE): $(FINAL_DEF) flow/image.tcl flow/settings.tcl flow/kit.mk
	FLOW_IMAGE_DEF=$(FINAL_DEF) FLOW_IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/image.tcl > $(FINAL_DIR)/image.log 2>&1 || { tail -n 20 $(FINAL_DIR)/image.log; exit 1; }
	test -s $@

final: $(FINAL_GDS) $(FINAL_IMAGE)

# release 1.2's final DEF against its released checksum: it is the frozen start of revision 2 and of the
# 1,250 MHz grade, and equal checksums show that make rebuilds release 1.2's layout byte for byte
START_DEF_SHA256 := signoff/release_1_2_final_def.sha256

start-def-check: $(FINAL_DEF)
	sha256sum --check --strict $(START_DEF_SHA256)

# a release commit's configuration rebuilt in a clean clone under build/rebuild, its final DEF against a pinned checksum
# The checksum file names the DEF from the repository root and is read from this checkout, since it may postdate the commit.
# The layouts depend on the thread count, so NUM_THREADS must be the one of the run that wrote the checksum.
REBUILD_COMMIT ?=
REBUILD_TARGET ?= grade-final
REBUILD_SHA256 ?=
REBUILD_DIR = $(BUILD)/rebuild/$(REBUILD_COMMIT)

release-rebuild-inputs:
	@test -n "$(REBUILD_COMMIT)" && test -n "$(REBUILD_SHA256)" \
		|| { echo "release-rebuild: set REBUILD_COMMIT and REBUILD_SHA256"; exit 1; }
	@test -s $(REBUILD_SHA256) || { echo "release-rebuild: $(REBUILD_SHA256) is missing or empty"; exit 1; }
	git rev-parse --verify --quiet $(REBUILD_COMMIT)^{commit}

release-rebuild: release-rebuild-inputs
	rm -rf $(REBUILD_DIR) $(REBUILD_DIR).log
	mkdir -p $(dir $(REBUILD_DIR))
	git clone -q --no-checkout $(CURDIR) $(REBUILD_DIR)
	git -C $(REBUILD_DIR) checkout -q --detach $(REBUILD_COMMIT)
	mkdir $(REBUILD_DIR)/build
	$(MAKE) -C $(REBUILD_DIR) $(REBUILD_TARGET) NUM_THREADS=$(NUM_THREADS) CHECK_THREADS=$(CHECK_THREADS) > $(REBUILD_DIR).log 2>&1 \
		|| { tail -n 30 $(REBUILD_DIR).log; exit 1; }
	$(MAKE) --no-print-directory release-rebuild-check

release-rebuild-check: release-rebuild-inputs
	test "$$(git -C $(REBUILD_DIR) rev-parse HEAD)" = "$$(git rev-parse $(REBUILD_COMMIT)^{commit})"
	test -z "$$(git -C $(REBUILD_DIR) status --porcelain --untracked-files=no)"
	cd $(REBUILD_DIR) && sha256sum --check --strict $(abspath $(REBUILD_SHA256))

# views for the cluster
# Each view is a target of its own under build/views. The timing models, the
# abstract and the constraints each come from a session of the router of their own.
VIEWS_DIR := $(BUILD)/views
VIEWS_GDS := $(VIEWS_DIR)/$(DESIGN).gds
VIEWS_LEF := $(VIEWS_DIR)/$(DESIGN).lef
VIEWS_SS := $(VIEWS_DIR)/$(DESIGN)_ss.lib
VIEWS_FF := $(VIEWS_DIR)/$(DESIGN)_ff.lib
VIEWS_NETLIST := $(VIEWS_DIR)/$(DESIGN).v
VIEWS_SPEF := $(VIEWS_DIR)/$(DESIGN).spef
VIEWS_SDC := $(foreach mode,func shift,$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEWS := $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_SS) $(VIEWS_FF) $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_SDC)
VIEWS_INPUTS := $(ECO_DB) flow/views.tcl $(BACK_INPUTS) $(FLOW_INPUTS)

# $(call view_run,KIND,OUTPUT,SETTINGS)
view_run = mkdir -p $(VIEWS_DIR) $(FLOW_DIR)/views && rm -f $(2) && \
	env VIEW_KIND=$(1) VIEW_OUTPUT=$(2) VIEW_PARASITICS=$(VIEWS_SPEF) $(3) $(call pnr_run,flow/views.tcl,$(FLOW_DIR)/views/$(notdir $(2)).log) > /dev/null \
	|| { tail -n 30 $(FLOW_DIR)/views/$(notdir $(2)).log; exit 1; }; test -s $(2)

$(VIEWS_SS): $(VIEWS_INPUTS) $(VIEWS_SPEF)
	$(call view_run,liberty,$@,VIEW_CORNER=SS)

$(VIEWS_FF): $(VIEWS_INPUTS) $(VIEWS_SPEF)
	$(call view_run,liberty,$@,VIEW_CORNER=FF)

$(VIEWS_LEF): $(VIEWS_INPUTS)
	$(call view_run,abstract,$@,)

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_INPUTS) $(VIEWS_SPEF)
	$(call view_run,constraints,$@,VIEW_MODE=$*)

$(VIEWS_GDS): $(FINAL_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_NETLIST): $(FINAL_DEF)
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_NETLIST) $@

# the hand-off's parasitics, which the models are written from, extracted in the open timer from the final DEF
$(VIEWS_SPEF): $(FINAL_DEF) flow/views_parasitics.tcl flow/settings.tcl flow/kit.mk
	mkdir -p $(VIEWS_DIR) $(FLOW_DIR)/views
	rm -f $@
	VIEW_DEF=$(FINAL_DEF) VIEW_OUTPUT=$@ openroad -no_init -no_splash -threads 2 -exit flow/views_parasitics.tcl \
		> $(FLOW_DIR)/views/$(DESIGN).spef.log 2>&1 || { tail -n 20 $(FLOW_DIR)/views/$(DESIGN).spef.log; exit 1; }
	test -s $@

views: $(VIEWS)
	@ls -l $(VIEWS)

$(FLOORPLAN_DB:.odb=.def): $(FLOORPLAN_DB)
	test -s $@

$(PDN_DB:.odb=.def): $(PDN_DB)
	test -s $@

$(PLACE_DEF) $(PLACE_NETLIST) $(SCAN_CHAINS): $(PLACE_DB)
	test -s $@

# the flow's own checks: constraints that match nothing, unconstrained endpoints, macros and supplies
flow-check: $(PLACE_DB)
	$(call pnr_run,flow/checks.tcl,$(FLOW_DIR)/checks.log) > /dev/null || { grep '^checks:' $(FLOW_DIR)/checks.log; exit 1; }
	grep '^checks:' $(FLOW_DIR)/checks.log

# SRAM clock arrivals against their plan, at the tree and on the extracted final layout
# CLOCK_CHECK_DB and CLOCK_CHECK_FINAL_DB point the checks at another build's databases, read only.
CLOCK_CHECK_DB ?= $(CTS_DB)
CLOCK_CHECK_FINAL_DB ?= $(ECO_DB)

clock-check: $(CLOCK_CHECK_DB)
	CHECK_DB=$(CLOCK_CHECK_DB) $(call pnr_run,flow/clock_checks.tcl,$(FLOW_DIR)/clock_checks.log) > /dev/null \
		|| { grep '^clock_checks:' $(FLOW_DIR)/clock_checks.log; exit 1; }
	grep '^clock_checks:' $(FLOW_DIR)/clock_checks.log

clock-check-final: $(CLOCK_CHECK_FINAL_DB)
	CHECK_DB=$(CLOCK_CHECK_FINAL_DB) CHECK_SPEF=$(CLOCK_CHECK_FINAL_DB:.odb=.spef) \
		$(call pnr_run,flow/clock_checks.tcl,$(FLOW_DIR)/clock_checks_final.log) > /dev/null \
		|| { grep '^clock_checks:' $(FLOW_DIR)/clock_checks_final.log; exit 1; }
	grep '^clock_checks:' $(FLOW_DIR)/clock_checks_final.log

# the placed design and the flow's settings against the floorplan and scan targets
layout-check: $(PLACE_DEF)
	FLOW_RESULTS=$(FLOW_DIR) CHECK_FLOORPLAN_DEF=$(FLOORPLAN_DB:.odb=.def) CHECK_PLACED_DEF=$(PLACE_DEF) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1 \
		|| { grep '^check_floorplan:' $(FLOW_DIR)/check_floorplan.log; exit 1; }
	grep '^check_floorplan:' $(FLOW_DIR)/check_floorplan.log

image: $(PLACE_DEF)
	FLOW_IMAGE_DEF=$(PLACE_DEF) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl > $(FLOW_DIR)/image.log 2>&1

# equivalence of the placed netlist with the RTL, in functional use: scan_en held low and the chains' outputs left out
EQ_PLACE := $(EQ_DIR)/place
EQ_PLACE_INPUTS := $(PLACE_NETLIST) $(RTL_FILES) $(call equiv_config,$(EQ_PLACE)) tools/tools.mk

$(EQ_PLACE)/inputs.sha256: $(PLACE_NETLIST) FORCE
	$(call equiv_write_config,$(EQ_PLACE),scan_en=0)
	@$(call stamp,$@,$(EQ_PLACE_INPUTS),$(EQUIV_VERSION) $(SYNTH_VERSION))

$(EQ_PLACE)/passed: $(EQ_PLACE)/inputs.sha256 $(SYNTH_NETLIST)
	$(call equiv_prepare,$(EQ_PLACE),$(PLACE_NETLIST),scan_out)
	$(call equiv_run,$(EQ_PLACE))
	cp $< $@

equiv-place: $(EQ_PLACE)/passed

# share of SLVT cells in the placed netlist, held to the specification's 32%
SLVT_LIMIT_PCT := 32

# $(call vt_share,NETLIST); a netlist whose modules do not all end is cut short and fails
vt_share = awk -v limit=$(SLVT_LIMIT_PCT) '$$1 ~ /_ASAP7_75t_(L|R|SL)$$/ && $$1 !~ /^(TAPCELL|FILLER|DECAP)/ { total++; if ($$1 ~ /_SL$$/) slvt++ } \
	$$1 == "module" { open++ } $$1 == "endmodule" { open-- } NF { last = $$1 } \
	END { if (last != "endmodule" || open != 0) { printf "vt-check: FAIL, %s does not end with the endmodule of every module, so it was cut short\n", FILENAME; exit 1 } \
	share = total ? 100 * slvt / total : 100; printf "vt-check: %d of %d cells are SLVT, %.1f%% (at most %d%%)\n", slvt, total, share, limit; exit share > limit }' $(1)

vt-check: $(PLACE_NETLIST)
	@$(call vt_share,$<)

# sign-off
# signoff empties its --out folder, so each run keeps its own
early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) -j $(CHECK_THREADS) --out $(SIGNOFF_DIR)/early

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CHECK_THREADS) --out $(SIGNOFF_DIR)/bench

# the project's own checks of what sign-off does not measure; each fails on a miss
PLACED_CELLS_TARGET := 50000
PLACED_CELLS_TOLERANCE_PCT := 15

scan-shift: $(FINAL_DEF)
	scripts/scan_shift $(FINAL_NETLIST) $(SCAN_CHAINS)

x-check: $(FINAL_DEF)
	scripts/x_after_reset rtl
	scripts/x_after_reset $(FINAL_NETLIST)

latency-check: $(FINAL_DEF)
	mkdir -p $(FINAL_DIR)/latency
	for corner in SS FF; do \
		LATENCY_CORNER=$$corner LATENCY_REPORT=$(FINAL_DIR)/latency/$$corner.txt \
			openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/latency_bounds.tcl \
			> $(FINAL_DIR)/latency/$$corner.log 2>&1 || { tail -n 20 $(FINAL_DIR)/latency/$$corner.log; exit 1; }; \
		grep '^latency_bounds:' $(FINAL_DIR)/latency/$$corner.log; \
	done

# placed standard cells of the final layout, fill, taps and decaps aside, against the planned size
# $(call cells_check,DEF)
cells_check = awk -v target=$(PLACED_CELLS_TARGET) -v tolerance=$(PLACED_CELLS_TOLERANCE_PCT) \
	'/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } \
	inside && /^ *- / && $$3 ~ /_ASAP7_75t_/ && $$3 !~ /^(FILLER|TAPCELL|DECAP)/ { cells++ } \
	END { off = 100 * (cells - target) / target; printf "cells-check: %d placed cells, %+.1f%% from %d (within %d%%)\n", cells, off, target, tolerance; \
	exit (cells == 0 || off > tolerance || off < -tolerance) }' $(1)

cells-check: $(FINAL_DEF)
	$(call cells_check,$(FINAL_DEF))

vt-check-final: $(FINAL_DEF)
	@$(call vt_share,$(FINAL_NETLIST))

# the timing models and the abstract against the final layout, a corner at a time
# views-check-CORNER: flat timing of the layout and each model in a wrapper, both in the router's timer.
# models-check-CORNER: the same figures in the open timer, flat on sign-off's own layout, parasitics and
# libraries, so it needs sign-off's output. It fails only where a model is the more optimistic.
# VIEWS_CHECK_BUILD and VIEWS_CHECK_VIEWS point the check at another build's files, read only.
VIEWS_CHECK_BUILD ?= $(BUILD)
VIEWS_CHECK_VIEWS ?= $(VIEWS_CHECK_BUILD)/views
VIEWS_CHECK_SIGNOFF ?= $(VIEWS_CHECK_BUILD)/signoff/$(DESIGN)
VIEWS_CHECK_DIR := $(FLOW_DIR)/views/check
CHECKED_DEF := $(VIEWS_CHECK_BUILD)/final/$(DESIGN).def
PORT_DRIVER := BUFx4_ASAP7_75t_L
CORNER_NAMES := ss ff

views-check: $(addprefix views-check-,$(CORNER_NAMES)) $(addprefix models-check-,$(CORNER_NAMES))

$(addprefix views-check-,$(CORNER_NAMES)): views-check-%: $(VIEWS_CHECK_VIEWS)/$(DESIGN).lef $(VIEWS_CHECK_VIEWS)/$(DESIGN)_%.lib \
		$(VIEWS_CHECK_VIEWS)/$(DESIGN).spef $(CHECKED_DEF)
	mkdir -p $(VIEWS_CHECK_DIR)
	rm -f $(VIEWS_CHECK_DIR)/flat_$*.txt $(VIEWS_CHECK_DIR)/check_views_$*.txt
	export CHECK_VIEWS_CORNER=$* CHECK_VIEWS_DEF=$(CHECKED_DEF) CHECK_VIEWS_NETLIST=$(CHECKED_DEF:.def=.v) \
		CHECK_VIEWS_SDC=$(VIEWS_CHECK_BUILD)/fp/views_$*_func.sdc CHECK_VIEWS_FIGURES=$(VIEWS_CHECK_DIR)/flat_$*.txt; \
	CHECK_VIEWS_PHASE=flat CHECK_VIEWS_SPEF=$(VIEWS_CHECK_VIEWS)/$(DESIGN).spef \
		$(call pnr_run,scripts/check_views.tcl,$(VIEWS_CHECK_DIR)/flat_$*.log) > /dev/null \
		|| { tail -n 20 $(VIEWS_CHECK_DIR)/flat_$*.log; exit 1; }; \
	status=0; CHECK_VIEWS_PHASE=model CHECK_VIEWS_LIBERTY=$(VIEWS_CHECK_VIEWS)/$(DESIGN)_$*.lib CHECK_VIEWS_LEF=$(VIEWS_CHECK_VIEWS)/$(DESIGN).lef \
		CHECK_VIEWS_REPORT=$(VIEWS_CHECK_DIR)/check_views_$*.txt \
		$(call pnr_run,scripts/check_views.tcl,$(VIEWS_CHECK_DIR)/model_$*.log) > /dev/null || status=1; \
	grep '^check_views: [A-Z]* \(setup\|hold\|late_output\|early_output\) ' $(VIEWS_CHECK_DIR)/model_$*.log || true; \
	{ grep '^check_views: [A-Z]* \(miss\|fail\) ' $(VIEWS_CHECK_DIR)/model_$*.log || true; } | head -n 10; \
	grep '^check_views: [A-Z]* \(pass\|FAIL\)' $(VIEWS_CHECK_DIR)/model_$*.log || { tail -n 20 $(VIEWS_CHECK_DIR)/model_$*.log; exit 1; }; \
	exit $$status

# $(call models_check,LOG)
models_check = openroad -no_init -no_splash -threads 2 -exit scripts/check_models.tcl > $(1) 2>&1
models_check_env = MODEL_CHECK_CORNER=$* MODEL_CHECK_SIGNOFF=$(VIEWS_CHECK_SIGNOFF) MODEL_CHECK_DESIGN=$(DESIGN) \
	MODEL_CHECK_DRIVER=$(PORT_DRIVER) MODEL_CHECK_FIGURES=$(VIEWS_CHECK_DIR)/models_flat_$*.txt

# flat figures follow sign-off's run alone, so they are kept between model changes
$(VIEWS_CHECK_DIR)/models_flat_%.txt: $(VIEWS_CHECK_SIGNOFF)/report.json scripts/check_models.tcl scripts/view_figures.tcl
	mkdir -p $(VIEWS_CHECK_DIR)
	rm -f $@
	$(models_check_env) MODEL_CHECK_PHASE=flat $(call models_check,$(VIEWS_CHECK_DIR)/models_flat_$*.log) \
		|| { tail -n 20 $(VIEWS_CHECK_DIR)/models_flat_$*.log; exit 1; }
	tail -n 1 $(VIEWS_CHECK_DIR)/models_flat_$*.log
	test -s $@

$(addprefix models-check-,$(CORNER_NAMES)): models-check-%: $(VIEWS_CHECK_DIR)/models_flat_%.txt \
		$(VIEWS_CHECK_VIEWS)/$(DESIGN).lef $(VIEWS_CHECK_VIEWS)/$(DESIGN)_%.lib
	rm -f $(VIEWS_CHECK_DIR)/check_models_$*.txt
	status=0; $(models_check_env) MODEL_CHECK_PHASE=model MODEL_CHECK_LIBERTY=$(VIEWS_CHECK_VIEWS)/$(DESIGN)_$*.lib \
		MODEL_CHECK_LEFS="$(KIT_TECH_LEF) $(VIEWS_CHECK_VIEWS)/$(DESIGN).lef" MODEL_CHECK_REPORT=$(VIEWS_CHECK_DIR)/check_models_$*.txt \
		$(call models_check,$(VIEWS_CHECK_DIR)/models_$*.log) || status=1; \
	grep '^check_models: [A-Z]* \(setup\|hold\|late_output\|early_output\) ' $(VIEWS_CHECK_DIR)/models_$*.log || true; \
	{ grep '^check_models: [A-Z]* \(miss\|fail\) ' $(VIEWS_CHECK_DIR)/models_$*.log || true; } | head -n 10; \
	grep '^check_models: [A-Z]* \(pass\|FAIL\)' $(VIEWS_CHECK_DIR)/models_$*.log || { tail -n 20 $(VIEWS_CHECK_DIR)/models_$*.log; exit 1; }; \
	exit $$status

# the hand-off SPEF against sign-off's own extraction at each of its corners, after sign-off
SPEF_CHECK_CORNERS := SS FF TT

spef-check:
	python3 scripts/spef_compare.py $(VIEWS_CHECK_VIEWS)/$(DESIGN).spef $(VIEWS_CHECK_SIGNOFF)/parasitics $(SPEF_CHECK_CORNERS)

# the integration notes' derate figures: sign-off's layout flat with and without the block's derates,
# and the SS model in a wrapper without derates, with the cluster's cell derates and with a check derate
DERATE_DIR := $(FLOW_DIR)/views/derates

derate-figures: $(VIEWS_CHECK_SIGNOFF)/report.json $(VIEWS_CHECK_VIEWS)/$(DESIGN).lef $(VIEWS_CHECK_VIEWS)/$(DESIGN)_ss.lib
	mkdir -p $(DERATE_DIR)
	for phase in flat model; do \
		DERATE_PHASE=$$phase DERATE_SIGNOFF=$(VIEWS_CHECK_SIGNOFF) DERATE_OUTPUT=$(DERATE_DIR) DERATE_DESIGN=$(DESIGN) \
		DERATE_LIBERTY=$(VIEWS_CHECK_VIEWS)/$(DESIGN)_ss.lib DERATE_LEFS="$(KIT_TECH_LEF) $(VIEWS_CHECK_VIEWS)/$(DESIGN).lef" \
			openroad -no_init -no_splash -threads 2 -exit scripts/derate_figures.tcl > $(DERATE_DIR)/$$phase.log 2>&1 \
			|| { tail -n 20 $(DERATE_DIR)/$$phase.log; exit 1; }; \
		grep '^derate_figures:' $(DERATE_DIR)/$$phase.log; \
	done

# diagnostic of the timing models: the same reports in the writer's session, in one with a single
# mode and scene (which also writes an SS model), and in the check's session; see scripts/views_probe.tcl
PROBE_DIR := $(FLOW_DIR)/views/probe
views-probe:
	test -s $(ECO_DB)
	mkdir -p $(PROBE_DIR)
	for setup in writer single; do \
		env PROBE_SETUP=$$setup PROBE_DATABASE=$(ECO_DB) PROBE_REPORT=$(PROBE_DIR)/$$setup.txt PROBE_MODEL=$(PROBE_DIR)/$${setup}_ss.lib \
			$(call pnr_run,scripts/views_probe.tcl,$(PROBE_DIR)/$$setup.log) > /dev/null || { tail -n 20 $(PROBE_DIR)/$$setup.log; exit 1; }; \
	done
	PROBE_SETUP=check PROBE_DATABASE=$(ECO_DB) PROBE_REPORT=$(PROBE_DIR)/check.txt \
		openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/views_probe.tcl > $(PROBE_DIR)/check.log 2>&1 \
		|| { tail -n 20 $(PROBE_DIR)/check.log; exit 1; }
	ls -l $(PROBE_DIR)

# the sign-off configuration's bump sites against those regenerated from the layout's M9 straps
power-sources-check: $(FINAL_DEF)
	python3 scripts/bump_sites.py $(FINAL_DEF) --check $(SIGNOFF_COMMON)

# the same from the power grid stage, for CI, which stops at placement
power-sources-check-pdn: $(PDN_DB:.odb=.def)
	python3 scripts/bump_sites.py $(PDN_DB:.odb=.def) --check $(SIGNOFF_COMMON)

# the README's picture, generated from the final layout's, or from another build's with LAYOUT_IMAGE
LAYOUT_IMAGE ?= $(FINAL_IMAGE)
doc/layout.png: $(LAYOUT_IMAGE)
	convert $< -resize 640x -colors 64 PNG8:$@

# every reStructuredText document parses without a warning
DOCUMENTS := README.rst $(wildcard doc/*.rst runs/*.rst tools/*.rst)
docs-check:
	python3 scripts/check_docs.py $(DOCUMENTS)

# figures read from sign-off's own output: SRAM pin slack in its timer, and power by group of cells
SIGNOFF_RUN ?= $(SIGNOFF_DIR)/$(DESIGN)
CHECK_LOGS ?= $(FLOW_DIR)

sram-slack:
	for corner in SS FF; do \
		SRAM_SLACK_SESSION=$(SIGNOFF_RUN)/timing/func/$$corner/sta.tcl SRAM_SLACK_CORNER=$$corner \
			openroad -no_init -no_splash -threads 1 -exit scripts/sram_pin_slack.tcl > $(CHECK_LOGS)/sram_slack_$$corner.log 2>&1 \
			|| { tail -n 5 $(CHECK_LOGS)/sram_slack_$$corner.log; exit 1; }; \
		grep '^sram_pin_slack:' $(CHECK_LOGS)/sram_slack_$$corner.log; \
	done

power-breakdown:
	python3 scripts/power_breakdown.py $(SIGNOFF_RUN)/power/instances.tsv --report $(SIGNOFF_RUN)/report.json

# the worst point of a rail in a sign-off run, the cells and current around it and the grid path up to the bumps,
# against a reference layout when IR_REFERENCE names its sign-off run and DEF
IR_RUN ?= $(SIGNOFF_RUN)
IR_DEF ?= $(FINAL_DIR)/$(DESIGN).def
IR_REFERENCE ?=
IR_NET ?= VSS
IR_RADIUS ?= 10

ir-hotspot:
	python3 scripts/ir_hotspot.py $(IR_RUN) $(IR_DEF) $(if $(IR_REFERENCE),--reference $(IR_REFERENCE)) \
		--net $(IR_NET) --radius $(IR_RADIUS) --sources $(SIGNOFF_COMMON) --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF)

# timed ends by path class in sign-off's own sessions of a run: setup at SS under 100 ps and hold at FF under 30 ps, in each mode
SLACK_CLASSES_DIR ?= $(FLOW_DIR)/classes

slack-classes:
	mkdir -p $(SLACK_CLASSES_DIR)
	for item in "func SS max 100" "func FF min 30" "shift SS max 100" "shift FF min 30"; do \
		set -- $$item; \
		SLACK_SESSION=$(SIGNOFF_RUN)/timing/$$1/$$2/sta.tcl SLACK_SIDE=$$3 SLACK_WINDOW_PS=$$4 SLACK_REPORT=$(SLACK_CLASSES_DIR)/$$1_$$2_$$3.txt \
			openroad -no_init -no_splash -threads 2 -exit scripts/slack_classes.tcl > $(SLACK_CLASSES_DIR)/$$1_$$2_$$3.log 2>&1 \
			|| { tail -n 5 $(SLACK_CLASSES_DIR)/$$1_$$2_$$3.log; exit 1; }; \
		cat $(SLACK_CLASSES_DIR)/$$1_$$2_$$3.txt; \
	done

# each standing target of signoff/targets.toml against the configuration's run, a miss passing only where signoff/pending lists it
targets-check: $(FINAL_DEF)
	python3 scripts/check_targets.py $(DESIGN) --build $(BUILD)

own-checks: layout-check scan-shift x-check latency-check cells-check vt-check-final power-sources-check clock-check clock-check-final views-check \
	spef-check sram-slack power-breakdown docs-check targets-check

# hold buffers of a flow database by the class of pin where their chains end,
# in the router's timer with the flow's setup; the ECO stage's by default
HOLD_DIR := $(FLOW_DIR)/holds
HOLD_DATABASE ?= $(ECO_DB)
HOLD_SPEF ?= $(HOLD_DATABASE:.odb=.spef)
HOLD_THREADS ?= 2

hold-classes: NUM_THREADS = $(HOLD_THREADS)
hold-classes:
	mkdir -p $(HOLD_DIR)
	HOLD_DATABASE=$(HOLD_DATABASE) HOLD_SPEF=$(HOLD_SPEF) HOLD_REPORT=$(HOLD_DIR)/hold_classes.txt \
		$(call pnr_run,scripts/hold_classes.tcl,$(HOLD_DIR)/hold_classes.log) > /dev/null \
		|| { grep '^hold_classes:' $(HOLD_DIR)/hold_classes.log || tail -n 20 $(HOLD_DIR)/hold_classes.log; exit 1; }
	cat $(HOLD_DIR)/hold_classes.txt

# hold slack per endpoint in the flow's timer on a flow database against sign-off's
# timer on sign-off's own layout and parasitics, one session per mode and corner on
# one thread as sign-off runs them, and the hold buffers that sign-off would not need
HOLD_SIGNOFF ?= $(SIGNOFF_DIR)/$(DESIGN)
# the SRAM clock plan's proposed later lead, less the present one, in ps
HOLD_SRAM_LEAD ?= 20
HOLD_CORRELATION_DIR := $(HOLD_DIR)/correlation

hold-correlation: NUM_THREADS = $(HOLD_THREADS)
hold-correlation: hold-classes
	rm -rf $(HOLD_CORRELATION_DIR)
	mkdir -p $(HOLD_CORRELATION_DIR)
	HOLD_SIDE=flow HOLD_OUTPUT=$(HOLD_CORRELATION_DIR) HOLD_DATABASE=$(HOLD_DATABASE) HOLD_SPEF=$(HOLD_SPEF) \
		$(call pnr_run,scripts/hold_correlation.tcl,$(HOLD_CORRELATION_DIR)/flow.log) > /dev/null \
		|| { grep '^hold_correlation:' $(HOLD_CORRELATION_DIR)/flow.log || tail -n 20 $(HOLD_CORRELATION_DIR)/flow.log; exit 1; }
	for mode in func shift; do \
		for corner in FF SS; do \
			log=$(HOLD_CORRELATION_DIR)/signoff_$${mode}_$$corner.log; \
			HOLD_SIDE=signoff HOLD_OUTPUT=$(HOLD_CORRELATION_DIR) HOLD_SIGNOFF=$(HOLD_SIGNOFF) HOLD_MODE=$$mode HOLD_CORNER=$$corner \
				FLOW_SDC_FUNC=$(FUNC_SDC) FLOW_SDC_SHIFT=$(SHIFT_SDC) NUM_THREADS=1 \
				openroad -no_init -no_splash -threads 1 -exit scripts/hold_correlation.tcl > $$log 2>&1 \
				|| { grep '^hold_correlation:' $$log || tail -n 20 $$log; exit 1; }; \
		done; \
	done
	python3 scripts/hold_correlation.py $(HOLD_CORRELATION_DIR) --classes $(HOLD_DIR)/hold_classes_buffers.tsv \
		--sram-lead $(HOLD_SRAM_LEAD) --report $(HOLD_CORRELATION_DIR)/hold_correlation.txt

# The release bars leave nothing open, and a run with SIGNOFF_BARS= lets pending items stand.
# The own checks run whatever sign-off's verdict, and either failing fails the target. Release 1.2,
# revision 2 and the 1,250 MHz grade are each built and signed off with the same checks on their layouts.
# With make -k -j3 the three run side by side: revision 2 starts from release 1.2's routed database,
# and the grade needs release 1.2's files only for its sign-off and its checks against them.
SIGNOFF_BARS ?= --release
SIGNOFF_FLAGS ?=

signoff: release-signoff rev2-signoff grade-signoff spares-signoff rev3-signoff wide-signoff

# Each sign-off run is a target of its own, which keeps a failure in RUN.failed beside its folder for the
# own checks that follow. Make runs a line that holds $(MAKE) even under make -n, so the run stands on a line of its own.
release-signoff-run: $(FINAL_GDS) $(VIEWS)
	rm -f $(SIGNOFF_DIR)/$(DESIGN).failed
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_BARS) $(SIGNOFF_FLAGS) -j $(CHECK_THREADS) --out $(SIGNOFF_DIR)/$(DESIGN) || touch $(SIGNOFF_DIR)/$(DESIGN).failed

release-signoff: release-signoff-run
	status=0; \
	test ! -e $(SIGNOFF_DIR)/$(DESIGN).failed || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

# the control units alone at the design's row count, short form
control-units:
	tests/unit/control_units.sh --short

# hand-made mutants of the arbiter's row-complete flag and of the survivors of sign-off's draws,
# each on a patched copy of the RTL, and of the bench for its check, under build/mutants, with
# one line for each experiment
MUTANT_THREADS ?= 2
MUTANT_GROUPS ?=
mutant-tests:
	SIM_THREADS=$(MUTANT_THREADS) scripts/mutant_experiments.sh $(MUTANT_GROUPS)

# the reset tests against hand-made faults of the resets, in the same way
.PHONY: reset-mutant-tests
reset-mutant-tests:
	SIM_THREADS=$(MUTANT_THREADS) scripts/mutant_experiments.sh reset

# revision 2
# The released sources with the patches under eco/ applied, in patch order, to a copy under
# build/rev2/src. rtl/, model/, tb/ and tests/ stay as released.
REV2_DIR := $(BUILD)/rev2
REV2_SRC := $(REV2_DIR)/src
REV2_PATCHES := $(foreach part,rtl model tb unit,$(wildcard eco/$(part).patch))
REV2_SOURCE_DIRS := rtl model tb sim tests/unit
REV2_SOURCE_FILES := $(shell find $(REV2_SOURCE_DIRS) -type f | sort)
REV2_CONFIG := signoff/$(DESIGN)_rev2.toml

$(shell mkdir -p $(REV2_DIR))

$(REV2_DIR)/sources.sha256: $(REV2_SOURCE_FILES) $(REV2_PATCHES) FORCE
	@$(call stamp,$@,$(REV2_SOURCE_FILES) $(REV2_PATCHES),$(REV2_PATCHES))

$(REV2_SRC)/applied: $(REV2_DIR)/sources.sha256
	rm -rf $(REV2_SRC) $(REV2_SRC).new
	mkdir -p $(REV2_SRC).new/tests
	cp -r rtl model tb sim $(REV2_SRC).new/
	cp -r tests/unit $(REV2_SRC).new/tests/
	for patch in $(REV2_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(REV2_SRC).new < $$patch; done
	mv $(REV2_SRC).new $(REV2_SRC)
	cp $< $@

rev2-sources: $(REV2_SRC)/applied

# the patched bench, and the patched unit tests through the simulator's interface in tools/sim.mk
rev2-bench: rev2-sources
	signoff run $(REV2_CONFIG) --only lock,design,bench,coverage,mutants -j $(CHECK_THREADS) --out $(SIGNOFF_DIR)/rev2_bench

rev2-ci-checks: rev2-sources
	signoff run $(REV2_CONFIG) --only lock,design,bench -j $(CHECK_THREADS) --out $(SIGNOFF_DIR)/rev2_ci

rev2-control-units: rev2-sources
	SIM_MK=$(CURDIR)/tools/sim.mk $(REV2_SRC)/tests/unit/control_units.sh --short --work $(REV2_DIR)/control

# synthesis of the patched RTL with the release's script
REV2_SYNTH_DIR := $(REV2_DIR)/synth
REV2_SYNTH_NETLIST := $(REV2_SYNTH_DIR)/$(DESIGN).v
REV2_RTL_FILES := $(patsubst rtl/%,$(REV2_SRC)/rtl/%,$(RTL_FILES))
REV2_SYNTH_INPUTS := $(REV2_RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk

$(REV2_SYNTH_DIR)/inputs.sha256: $(REV2_SRC)/applied FORCE
	@mkdir -p $(REV2_SYNTH_DIR)
	@$(call stamp,$@,$(REV2_SYNTH_INPUTS),$(SYNTH_VERSION) $(KIT_LIBS_SS) $(KIT_SRAM_LIB))

$(REV2_SYNTH_NETLIST): SYNTH_DIR := $(REV2_SYNTH_DIR)
$(REV2_SYNTH_NETLIST): RTL_FILES := $(REV2_RTL_FILES)
$(REV2_SYNTH_NETLIST): $(REV2_SYNTH_DIR)/inputs.sha256
	$(call synth_run,$(REV2_SYNTH_DIR)/synth.log)

rev2-synth: $(REV2_SYNTH_NETLIST)

# the ECO on release 1.2's final database, a session of the router for each step
# REV2_FLOW may name another folder, for a second run of the same ECO.
REV2_FLOW := $(REV2_DIR)/fp
REV2_PATCH := $(REV2_FLOW)/patch.tcl
REV2_INPUTS := $(FLOW_INPUTS) $(BACK_INPUTS) eco/rev2_start.tcl
REV2_REMOVALS := eco/rev2_removals.txt
REV2_ROUTED_SPEF := $(REV2_FLOW)/r2_6_route_signoff.spef

$(shell mkdir -p $(REV2_FLOW))

# the frozen start is release 1.2's final DEF as released, and the patch session's own
# DEF of the database that it starts from must match the same checksum
REV2_START_CHECKED := $(REV2_DIR)/start_def.sha256

$(REV2_START_CHECKED): $(FINAL_DEF) $(START_DEF_SHA256)
	sha256sum --check --strict $(START_DEF_SHA256)
	cp $(START_DEF_SHA256) $@

$(REV2_FLOW)/start_db.sha256: $(REV2_FLOW)/r2_1_patch.odb $(START_DEF_SHA256)
	test "$$(sha256sum < $(REV2_FLOW)/start.def | cut -d ' ' -f 1)" = "$$(cut -d ' ' -f 1 $(START_DEF_SHA256))" \
		|| { echo "rev2: the ECO's start database does not give release 1.2's final DEF"; exit 1; }
	cp $(START_DEF_SHA256) $@

# The start cells that the patch may remove, derived from the synthesized netlists and release
# 1.2's final netlist before the ECO is placed. make rev2-removals writes the committed list,
# and rev2-removals-check derives it again and fails on any difference.
rev2-removals: $(REV2_PATCH) $(SYNTH_NETLIST) $(FINAL_DEF)
	python3 eco/removals.py $(REV2_PATCH) $(SYNTH_NETLIST) $(FINAL_NETLIST) --lef $(KIT_CELL_LEFS) $(KIT_SRAM_LEF) --output $(REV2_REMOVALS)

rev2-removals-check: $(REV2_PATCH) $(SYNTH_NETLIST) $(FINAL_DEF)
	python3 eco/removals.py $(REV2_PATCH) $(SYNTH_NETLIST) $(FINAL_NETLIST) --lef $(KIT_CELL_LEFS) $(KIT_SRAM_LEF) \
		--output $(REV2_FLOW)/removals.txt
	diff $(REV2_REMOVALS) $(REV2_FLOW)/removals.txt || { echo "rev2-removals-check: FAIL, $(REV2_REMOVALS) differs from its derivation"; exit 1; }

$(REV2_PATCH): $(SYNTH_NETLIST) $(REV2_SYNTH_NETLIST) eco/patch_netlist.py
	python3 eco/patch_netlist.py $(SYNTH_NETLIST) $(REV2_SYNTH_NETLIST) --lef $(KIT_CELL_LEFS) $(KIT_SRAM_LEF) \
		--liberty $(KIT_LIBS_SS) --tcl $@.new --summary $(REV2_FLOW)/patch_summary.txt
	mv -f $@.new $@

# $(call rev2_stage,TARGET,SCRIPT,INPUT,OUTPUT,MORE_INPUTS); each step writes under ECO_RESULTS, and
# NUM_THREADS must stay that of the release's stages, whose stamps hold it
define rev2_stage
$(REV2_FLOW)/$(1).sha256: $(3) $(2) $(5) $(REV2_INPUTS) FORCE
	@$$(call stamp,$$@,$(3) $(2) $(5) $(REV2_INPUTS),$(PNR_VERSION) $(NUM_THREADS) $(KIT_FILES))

$(4): $(REV2_FLOW)/$(1).sha256 $(2)
	rm -f $(4) $(4:.odb=.def)
	ECO_RESULTS=$(REV2_FLOW) ECO_START_DB=$(ECO_DB) ECO_START_SPEF=$(VIEWS_SPEF) ECO_START_CHAINS=$(SCAN_CHAINS) \
		ECO_PATCH_TCL=$(REV2_PATCH) ECO_REMOVALS=$(REV2_REMOVALS) ECO_ROUTED_SPEF=$(REV2_ROUTED_SPEF) \
		$$(call pnr_run,$(2),$(REV2_FLOW)/$(1).log) > /dev/null \
		|| { tail -n 30 $(REV2_FLOW)/$(1).log; exit 1; }
	test -s $(4)

$(1): $(4)
endef

REV2_PATCH_DB := $(REV2_FLOW)/r2_1_patch.odb
REV2_PLACE_DB := $(REV2_FLOW)/r2_2_place.odb
REV2_CLOCK_DB := $(REV2_FLOW)/r2_3_clock.odb
REV2_SCAN_DB := $(REV2_FLOW)/r2_4_scan.odb
REV2_REPAIR_DB := $(REV2_FLOW)/r2_5_repair.odb
REV2_ROUTE_DB := $(REV2_FLOW)/r2_6_route.odb
REV2_ECO_DB := $(REV2_FLOW)/r2_7_eco.odb

$(eval $(call rev2_stage,rev2-patch,eco/rev2_patch.tcl,$(ECO_DB),$(REV2_PATCH_DB),$(REV2_PATCH) $(REV2_REMOVALS) $(REV2_START_CHECKED)))
$(eval $(call rev2_stage,rev2-place,eco/rev2_place.tcl,$(REV2_PATCH_DB),$(REV2_PLACE_DB),$(REV2_FLOW)/start_db.sha256))
$(eval $(call rev2_stage,rev2-clock,eco/rev2_clock.tcl,$(REV2_PLACE_DB),$(REV2_CLOCK_DB)))
$(eval $(call rev2_stage,rev2-scan,eco/rev2_scan.tcl,$(REV2_CLOCK_DB),$(REV2_SCAN_DB),$(SCAN_CHAINS)))
$(eval $(call rev2_stage,rev2-repair,eco/rev2_repair.tcl,$(REV2_SCAN_DB),$(REV2_REPAIR_DB),$(VIEWS_SPEF) eco/spef_filter.py))
$(eval $(call rev2_stage,rev2-route,eco/rev2_route.tcl,$(REV2_REPAIR_DB),$(REV2_ROUTE_DB)))
$(eval $(call rev2_stage,rev2-eco,eco/rev2_eco.tcl,$(REV2_ROUTE_DB),$(REV2_ECO_DB),$(REV2_ROUTED_SPEF)))

# the routed ECO's parasitics for its last repair, from the extraction that equals sign-off's
$(REV2_ROUTED_SPEF): $(REV2_ROUTE_DB) flow/views_parasitics.tcl flow/settings.tcl flow/kit.mk
	rm -f $@
	VIEW_DEF=$(REV2_ROUTE_DB:.odb=.def) VIEW_OUTPUT=$@ openroad -no_init -no_splash -threads 2 -exit flow/views_parasitics.tcl \
		> $(REV2_FLOW)/r2_6_route_signoff.log 2>&1 || { tail -n 20 $(REV2_FLOW)/r2_6_route_signoff.log; exit 1; }
	test -s $@

# a second run of the ECO in its own folder, at the same thread count, must give the same DEF at every step
REV2_REPEAT := $(REV2_DIR)/fp_repeat

rev2-repeat-check: $(REV2_ECO_DB)
	$(MAKE) --no-print-directory $(REV2_REPEAT)/r2_7_eco.odb REV2_FLOW=$(REV2_REPEAT)
	status=0; for step in r2_1_patch r2_2_place r2_3_clock r2_4_scan r2_5_repair r2_6_route r2_7_eco; do \
		sha256sum $(REV2_FLOW)/$$step.def $(REV2_REPEAT)/$$step.def | sed 's/^/rev2-repeat-check: /'; \
		cmp -s $(REV2_FLOW)/$$step.def $(REV2_REPEAT)/$$step.def || { echo "rev2-repeat-check: FAIL, $$step differs"; status=1; }; \
	done; exit $$status

# revision 2's hand-off layout under build/rev2/final
REV2_FINAL_DIR := $(REV2_DIR)/final
REV2_FINAL_DEF := $(REV2_FINAL_DIR)/$(DESIGN).def
REV2_FINAL_NETLIST := $(REV2_FINAL_DIR)/$(DESIGN).v
REV2_FINAL_GDS := $(REV2_FINAL_DIR)/$(DESIGN).gds
REV2_FINAL_IMAGE := $(REV2_FINAL_DIR)/$(DESIGN).png

$(REV2_FINAL_DEF): $(REV2_ECO_DB)
	mkdir -p $(REV2_FINAL_DIR)
	cp $(REV2_ECO_DB:.odb=.def) $@.new
	cp $(REV2_ECO_DB:.odb=.v) $(REV2_FINAL_NETLIST)
	cp $(REV2_ECO_DB:.odb=.spef) $(REV2_FINAL_DIR)/$(DESIGN).spef
	cp $(REV2_FLOW)/scan_chains.txt $(REV2_FINAL_DIR)/scan_chains.txt
	mv -f $@.new $@

$(REV2_FINAL_GDS): $(REV2_FINAL_DEF) flow/gds_merge.py
	rm -f $@
	klayout -zz -rd def_file=$(REV2_FINAL_DEF) -rd gds_file=$@ -rd tech_file=$(KIT_LAYER_TECH) \
		-rd lef_files="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF)" -rd cell_gds="$(KIT_CELL_GDS)" -r flow/gds_merge.py > $(REV2_FINAL_DIR)/gds_merge.log 2>&1 \
		|| { tail -n 20 $(REV2_FINAL_DIR)/gds_merge.log; exit 1; }
	tail -n 1 $(REV2_FINAL_DIR)/gds_merge.log
	test -s $@

rev2-final: $(REV2_FINAL_GDS)

# revision 2's views, written as release 1.2's are, under build/rev2/views
# the sessions take the ECO's folder for their own copies of the constraints
rev2_pnr_run = $(subst FLOW_RESULTS=$(FLOW_DIR) ,FLOW_RESULTS=$(REV2_FLOW) ,$(call pnr_run,$(1),$(2)))
REV2_VIEWS_DIR := $(REV2_DIR)/views
REV2_VIEWS_SPEF := $(REV2_VIEWS_DIR)/$(DESIGN).spef
REV2_VIEWS := $(addprefix $(REV2_VIEWS_DIR)/$(DESIGN),.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc)
REV2_VIEWS_INPUTS := $(REV2_ECO_DB) flow/views.tcl $(BACK_INPUTS) $(FLOW_INPUTS)

# $(call rev2_view_run,KIND,OUTPUT,SETTINGS)
rev2_view_run = mkdir -p $(REV2_VIEWS_DIR) $(REV2_FLOW)/views && rm -f $(2) && \
	env VIEW_KIND=$(1) VIEW_OUTPUT=$(2) VIEW_DATABASE=$(REV2_ECO_DB) VIEW_PARASITICS=$(REV2_VIEWS_SPEF) $(3) \
	$(call rev2_pnr_run,flow/views.tcl,$(REV2_FLOW)/views/$(notdir $(2)).log) > /dev/null \
	|| { tail -n 30 $(REV2_FLOW)/views/$(notdir $(2)).log; exit 1; }; test -s $(2)

$(REV2_VIEWS_DIR)/$(DESIGN)_ss.lib: $(REV2_VIEWS_INPUTS) $(REV2_VIEWS_SPEF)
	$(call rev2_view_run,liberty,$@,VIEW_CORNER=SS)

$(REV2_VIEWS_DIR)/$(DESIGN)_ff.lib: $(REV2_VIEWS_INPUTS) $(REV2_VIEWS_SPEF)
	$(call rev2_view_run,liberty,$@,VIEW_CORNER=FF)

$(REV2_VIEWS_DIR)/$(DESIGN).lef: $(REV2_VIEWS_INPUTS)
	$(call rev2_view_run,abstract,$@,)

$(REV2_VIEWS_DIR)/$(DESIGN)_%.sdc: $(REV2_VIEWS_INPUTS) $(REV2_VIEWS_SPEF)
	$(call rev2_view_run,constraints,$@,VIEW_MODE=$*)

$(REV2_VIEWS_DIR)/$(DESIGN).gds: $(REV2_FINAL_GDS)
	mkdir -p $(REV2_VIEWS_DIR)
	cp $< $@

$(REV2_VIEWS_DIR)/$(DESIGN).v: $(REV2_FINAL_DEF)
	mkdir -p $(REV2_VIEWS_DIR)
	cp $(REV2_FINAL_NETLIST) $@

$(REV2_VIEWS_SPEF): $(REV2_FINAL_DEF) flow/views_parasitics.tcl flow/settings.tcl flow/kit.mk
	mkdir -p $(REV2_VIEWS_DIR) $(REV2_FLOW)/views
	rm -f $@
	VIEW_DEF=$(REV2_FINAL_DEF) VIEW_OUTPUT=$@ openroad -no_init -no_splash -threads 2 -exit flow/views_parasitics.tcl \
		> $(REV2_FLOW)/views/$(DESIGN).spef.log 2>&1 || { tail -n 20 $(REV2_FLOW)/views/$(DESIGN).spef.log; exit 1; }
	test -s $@

rev2-views: $(REV2_VIEWS)
	@ls -l $(REV2_VIEWS)

# the layout with the ECO's cells marked
$(REV2_FINAL_IMAGE): $(REV2_FINAL_DEF) eco/rev2_image.tcl flow/settings.tcl flow/kit.mk
	ECO_IMAGE_DEF=$(REV2_FINAL_DEF) ECO_IMAGE_PNG=$@.plain.png ECO_START_CELLS=$(REV2_FLOW)/start_cells.txt QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit eco/rev2_image.tcl > $(REV2_FINAL_DIR)/image.log 2>&1 || { tail -n 20 $(REV2_FINAL_DIR)/image.log; exit 1; }
	test -s $@.plain.png.draw
	convert $@.plain.png -fill none -stroke magenta -strokewidth 2 -draw "$$(cat $@.plain.png.draw)" $@
	grep '^eco image:' $(REV2_FINAL_DIR)/image.log

# revision 2's sign-off and the release's own checks on its layout
REV2_SIGNOFF_RUN := $(SIGNOFF_DIR)/$(DESIGN)_rev2

rev2-scan-shift: $(REV2_FINAL_DEF)
	SCAN_SHIFT_WORK=$(REV2_DIR)/scan/shift scripts/scan_shift $(REV2_FINAL_NETLIST) $(REV2_FINAL_DIR)/scan_chains.txt

rev2-x-check: $(REV2_FINAL_DEF) rev2-sources
	X_CHECK_WORK=$(REV2_DIR)/scan/x_after_reset DESIGN_JSON=eco/design_rev2.json scripts/x_after_reset rtl
	X_CHECK_WORK=$(REV2_DIR)/scan/x_after_reset DESIGN_JSON=eco/design_rev2.json scripts/x_after_reset $(REV2_FINAL_NETLIST)

rev2-latency-check: $(REV2_FINAL_DEF)
	mkdir -p $(REV2_FINAL_DIR)/latency
	for corner in SS FF; do \
		LATENCY_CORNER=$$corner LATENCY_DEF=$(REV2_FINAL_DEF) LATENCY_NETLIST=$(REV2_FINAL_NETLIST) LATENCY_SPEF=$(REV2_FINAL_DIR)/$(DESIGN).spef \
			LATENCY_REPORT=$(REV2_FINAL_DIR)/latency/$$corner.txt \
			openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/latency_bounds.tcl \
			> $(REV2_FINAL_DIR)/latency/$$corner.log 2>&1 || { tail -n 20 $(REV2_FINAL_DIR)/latency/$$corner.log; exit 1; }; \
		grep '^latency_bounds:' $(REV2_FINAL_DIR)/latency/$$corner.log; \
	done

rev2-cells-check: $(REV2_FINAL_DEF)
	$(call cells_check,$(REV2_FINAL_DEF))
	@$(call vt_share,$(REV2_FINAL_NETLIST))

rev2-power-sources-check: $(REV2_FINAL_DEF)
	python3 scripts/bump_sites.py $(REV2_FINAL_DEF) --check $(SIGNOFF_COMMON)

rev2-clock-check-final: $(REV2_ECO_DB)
	CHECK_DB=$(REV2_ECO_DB) CHECK_SPEF=$(REV2_ECO_DB:.odb=.spef) $(call pnr_run,flow/clock_checks.tcl,$(REV2_FLOW)/clock_checks_final.log) > /dev/null \
		|| { grep '^clock_checks:' $(REV2_FLOW)/clock_checks_final.log; exit 1; }
	grep '^clock_checks:' $(REV2_FLOW)/clock_checks_final.log

rev2-views-check: $(REV2_VIEWS)
	$(MAKE) --no-print-directory views-check spef-check VIEWS_CHECK_BUILD=$(REV2_DIR) VIEWS_CHECK_SIGNOFF=$(REV2_SIGNOFF_RUN) \
		VIEWS_CHECK_DIR=$(REV2_FLOW)/views/check

rev2-signoff-figures:
	$(MAKE) --no-print-directory sram-slack power-breakdown SIGNOFF_RUN=$(REV2_SIGNOFF_RUN) CHECK_LOGS=$(REV2_FLOW)

# the [frozen] except list from the committed removals and the patch's new registers, and the
# check that both it and the final layout's removals match that list
rev2-frozen-except: $(REV2_PATCH)
	python3 eco/frozen_except.py $(REV2_REMOVALS) $(REV2_PATCH) $(REV2_CONFIG) --write

rev2-frozen-check: $(REV2_FINAL_DEF) $(REV2_START_CHECKED)
	python3 eco/frozen_except.py $(REV2_REMOVALS) $(REV2_PATCH) $(REV2_CONFIG) --start-def $(FINAL_DEF) --final-def $(REV2_FINAL_DEF)

# The timing models' figures that moved between release 1.2 and revision 2. The model writer picks
# each table's index points from the layout, so the revision's tables are read at the release's
# points; every pin's capacitance is compared too.
rev2-model-changes: $(VIEWS_SS) $(VIEWS_FF) $(REV2_VIEWS_DIR)/$(DESIGN)_ss.lib $(REV2_VIEWS_DIR)/$(DESIGN)_ff.lib
	for corner in ss ff; do \
		python3 eco/model_changes.py $(VIEWS_DIR)/$(DESIGN)_$$corner.lib $(REV2_VIEWS_DIR)/$(DESIGN)_$$corner.lib $(MODEL_CHANGES_FLAGS) | sed "s/^/$$corner /"; \
	done

# Sign-off's own slack at the new and changed endpoints, the flow's timer at the same ends on its own
# extraction and on sign-off's, with and without its sign-off aim, and sign-off's timing through the
# tapped start nets in revision 2 and in release 1.2, after rev2-signoff and signoff
REV2_ENDPOINTS_DIR := $(REV2_FLOW)/endpoints
RELEASE_SIGNOFF_RUN ?= $(SIGNOFF_DIR)/$(DESIGN)

rev2-endpoint-slack: $(REV2_SIGNOFF_RUN)/report.json $(RELEASE_SIGNOFF_RUN)/report.json
	mkdir -p $(REV2_ENDPOINTS_DIR)
	for variant in flow:$(REV2_ECO_DB:.odb=.spef):on signoff_spef:$(REV2_SIGNOFF_RUN)/parasitics/SS.spef:on \
			signoff_spef_no_aim:$(REV2_SIGNOFF_RUN)/parasitics/SS.spef:off; do \
		IFS=: read -r name spef aim <<< "$$variant"; \
		FLOW_SLACK_DB=$(REV2_ECO_DB) FLOW_SLACK_SPEF=$$spef FLOW_SLACK_AIM=$$aim FLOW_SLACK_PATCH=$(REV2_PATCH) \
			FLOW_SLACK_REPORT=$(REV2_ENDPOINTS_DIR)/$$name.txt $(call rev2_pnr_run,eco/rev2_flow_slack.tcl,$(REV2_ENDPOINTS_DIR)/$$name.log) > /dev/null \
			|| { tail -n 20 $(REV2_ENDPOINTS_DIR)/$$name.log; exit 1; }; \
		grep '^flow_slack:' $(REV2_ENDPOINTS_DIR)/$$name.log; \
	done
	python3 eco/rev2_endpoints.py $(REV2_PATCH) $(REV2_SIGNOFF_RUN) --report $(REV2_ENDPOINTS_DIR)/endpoints.txt \
		--flow flow=$(REV2_ENDPOINTS_DIR)/flow.txt signoff_spef=$(REV2_ENDPOINTS_DIR)/signoff_spef.txt \
		signoff_spef_no_aim=$(REV2_ENDPOINTS_DIR)/signoff_spef_no_aim.txt
	rm -f $(REV2_ENDPOINTS_DIR)/tap_pins.txt
	for corner in SS FF; do \
		for run in rev2:$(REV2_SIGNOFF_RUN) release:$(RELEASE_SIGNOFF_RUN); do \
			IFS=: read -r name folder <<< "$$run"; \
			TAP_SLACK_SESSION=$$folder/timing/func/$$corner/sta.tcl TAP_SLACK_PINS=$(REV2_ENDPOINTS_DIR)/tap_pins.txt TAP_SLACK_ROOT=$(CURDIR) \
				TAP_SLACK_REPORT=$(REV2_ENDPOINTS_DIR)/taps_$${name}_$$corner.txt \
				openroad -no_init -no_splash -threads 1 -exit eco/rev2_tap_slack.tcl > $(REV2_ENDPOINTS_DIR)/taps_$${name}_$$corner.log 2>&1 \
				|| { tail -n 5 $(REV2_ENDPOINTS_DIR)/taps_$${name}_$$corner.log; exit 1; }; \
			grep '^tap_slack:' $(REV2_ENDPOINTS_DIR)/taps_$${name}_$$corner.log | sed "s/^/$$name /"; \
		done; \
	done

# the start nets whose wiring the final layout changed, each with its cause, and the new and removed nets
rev2-rerouted: $(REV2_FINAL_DEF)
	python3 eco/rerouted_nets.py $(FINAL_DEF) $(REV2_FINAL_DEF) $(REV2_FLOW)/routed_nets.txt --report $(REV2_FLOW)/rerouted_nets.txt

rev2-targets-check: $(REV2_FINAL_DEF)
	python3 scripts/check_targets.py $(DESIGN)_rev2 --build $(BUILD)

# revision 2's final DEF against the released one's checksum, which holds for NUM_THREADS=8 only
REV2_DEF_SHA256 := signoff/rev2_final_def.sha256

rev2-def-check: $(REV2_FINAL_DEF)
	sha256sum --check --strict $(REV2_DEF_SHA256)

rev2-own-checks: rev2-def-check rev2-removals-check rev2-frozen-check rev2-rerouted rev2-scan-shift rev2-x-check rev2-latency-check rev2-cells-check rev2-power-sources-check \
	rev2-clock-check-final rev2-views-check rev2-signoff-figures rev2-targets-check

rev2-signoff-run: $(REV2_FINAL_GDS) $(REV2_FINAL_IMAGE) $(REV2_VIEWS) rev2-sources
	rm -f $(REV2_SIGNOFF_RUN).failed
	signoff run $(REV2_CONFIG) $(SIGNOFF_BARS) $(SIGNOFF_FLAGS) -j $(CHECK_THREADS) --out $(REV2_SIGNOFF_RUN) || touch $(REV2_SIGNOFF_RUN).failed

rev2-signoff: rev2-signoff-run
	status=0; \
	test ! -e $(REV2_SIGNOFF_RUN).failed || status=1; \
	$(MAKE) --no-print-directory -k rev2-own-checks || status=1; \
	exit $$status

include eco/rev3.mk

# the 1,250 MHz speed grade
# Release 1.2's RTL, closed on a layout of its own under build/1250 with clk at 800 ps and ctl_clk at 1,600 ps.
# The release's stage scripts run with the grade's constraints (its period ahead of the functional SDC) and
# the grade's settings in flow/1250, which settings.tcl and settings_back.tcl read over their own. Release 1.2's
# files and build stay as they are.
GRADE := 1250
GRADE_DIR := $(BUILD)/$(GRADE)
GRADE_CONFIG := signoff/$(DESIGN)_$(GRADE).toml
GRADE_DESIGN := design_$(GRADE).json
GRADE_SETTINGS := flow/$(GRADE)
GRADE_SETTINGS_FILES := $(wildcard $(GRADE_SETTINGS)/*.tcl)
GRADE_PERIOD_SDC := constraints/grade_$(GRADE).sdc
GRADE_SDC := $(GRADE_DIR)/func.sdc
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_NETLIST := $(GRADE_SYNTH_DIR)/$(DESIGN).v
GRADE_FLOW := $(GRADE_DIR)/fp
GRADE_CHAINS := $(GRADE_FLOW)/scan_chains.txt
GRADE_SIGNOFF_RUN := $(SIGNOFF_DIR)/$(DESIGN)_$(GRADE)

$(shell mkdir -p $(GRADE_SYNTH_DIR) $(GRADE_FLOW))

# the functional constraints with the grade's period read first, as sign-off reads them
$(GRADE_SDC): $(GRADE_PERIOD_SDC) $(FUNC_SDC)
	cat $^ > $@.new
	mv -f $@.new $@

# synthesis at the grade's period with the release's script
GRADE_SYNTH_INPUTS := $(RTL_FILES) $(GRADE_SDC) $(SYNTH_SCRIPT) tools/tools.mk

$(GRADE_SYNTH_DIR)/inputs.sha256: $(GRADE_SYNTH_INPUTS) FORCE
	@$(call stamp,$@,$(GRADE_SYNTH_INPUTS),$(SYNTH_VERSION) $(NUM_THREADS) $(KIT_LIBS_SS) $(KIT_SRAM_LIB))

$(GRADE_NETLIST): SYNTH_DIR := $(GRADE_SYNTH_DIR)
$(GRADE_NETLIST): FUNC_SDC := $(GRADE_SDC)
$(GRADE_NETLIST): $(GRADE_SYNTH_DIR)/inputs.sha256
	$(call synth_run,$(GRADE_SYNTH_DIR)/synth.log)

grade-synth: $(GRADE_NETLIST)
	@head -n 8 $(GRADE_SYNTH_DIR)/cells.txt && cat $(GRADE_SYNTH_DIR)/slack.txt

# the release's stage scripts on the grade's netlist, constraints, results folder and settings
# $(call grade_pnr_run,SCRIPT,LOG)
grade_pnr_run = $(call pnr_run_for,$(1),$(2),$(GRADE_NETLIST),$(GRADE_SDC),$(GRADE_FLOW),$(GRADE_CHAINS),$(GRADE_SETTINGS))
GRADE_INPUTS := $(FLOW_INPUTS) $(GRADE_SDC) $(GRADE_SETTINGS_FILES)

# $(call grade_stage,TARGET,SCRIPT,INPUT,OUTPUT,MORE_INPUTS)
define grade_stage
$(GRADE_FLOW)/$(1).sha256: $(3) $(2) $(5) $(GRADE_INPUTS) FORCE
	@$$(call stamp,$$@,$(3) $(2) $(5) $(GRADE_INPUTS),$(PNR_VERSION) $(NUM_THREADS) $(KIT_FILES))

$(4): $(GRADE_FLOW)/$(1).sha256 $(2)
	rm -f $(4) $(4:.odb=.def)
	$$(call grade_pnr_run,$(2),$(GRADE_FLOW)/$(1).log) > /dev/null || { tail -n 30 $(GRADE_FLOW)/$(1).log; exit 1; }
	test -s $(4)

grade-$(1): $(4)
endef

GRADE_FLOORPLAN_DB := $(GRADE_FLOW)/1_floorplan.odb
GRADE_PDN_DB := $(GRADE_FLOW)/2_pdn.odb
GRADE_PLACE_DB := $(GRADE_FLOW)/3_place.odb
GRADE_CTS_DB := $(GRADE_FLOW)/4_cts.odb
GRADE_ROUTE_DB := $(GRADE_FLOW)/5_route.odb
GRADE_FINAL_DB := $(GRADE_FLOW)/6_final.odb
GRADE_ECO_DB := $(GRADE_FLOW)/7_eco.odb

$(eval $(call grade_stage,floorplan,flow/floorplan.tcl,$(GRADE_NETLIST),$(GRADE_FLOORPLAN_DB)))
$(eval $(call grade_stage,pdn,flow/pdn.tcl,$(GRADE_FLOORPLAN_DB),$(GRADE_PDN_DB)))
$(eval $(call grade_stage,place,flow/place.tcl,$(GRADE_PDN_DB),$(GRADE_PLACE_DB),flow/array_guides.tcl $(SCAN_SWAP) $(SCAN_STITCH)))
$(eval $(call grade_stage,cts,flow/cts.tcl,$(GRADE_PLACE_DB),$(GRADE_CTS_DB),$(BACK_INPUTS) flow/sram_trim.tcl))
$(eval $(call grade_stage,route,flow/route.tcl,$(GRADE_CTS_DB),$(GRADE_ROUTE_DB),$(BACK_INPUTS)))
$(eval $(call grade_stage,final_db,flow/final.tcl,$(GRADE_ROUTE_DB),$(GRADE_FINAL_DB),$(BACK_INPUTS)))
$(eval $(call grade_stage,eco,flow/eco.tcl,$(GRADE_FINAL_DB),$(GRADE_ECO_DB),$(BACK_INPUTS)))

$(GRADE_PLACE_DB:.odb=.def) $(GRADE_PLACE_DB:.odb=.v) $(GRADE_CHAINS): $(GRADE_PLACE_DB)
	test -s $@

# the grade's hand-off layout under build/1250/final
GRADE_FINAL_DIR := $(GRADE_DIR)/final
GRADE_FINAL_DEF := $(GRADE_FINAL_DIR)/$(DESIGN).def
GRADE_FINAL_NETLIST := $(GRADE_FINAL_DIR)/$(DESIGN).v
GRADE_FINAL_GDS := $(GRADE_FINAL_DIR)/$(DESIGN).gds
GRADE_FINAL_IMAGE := $(GRADE_FINAL_DIR)/$(DESIGN).png

$(GRADE_FINAL_DEF): $(GRADE_ECO_DB)
	mkdir -p $(GRADE_FINAL_DIR)
	cp $(GRADE_ECO_DB:.odb=.def) $@.new
	cp $(GRADE_ECO_DB:.odb=.v) $(GRADE_FINAL_NETLIST)
	cp $(GRADE_ECO_DB:.odb=.spef) $(GRADE_FINAL_DIR)/$(DESIGN).spef
	cp $(GRADE_CHAINS) $(GRADE_FINAL_DIR)/scan_chains.txt
	mv -f $@.new $@

$(GRADE_FINAL_GDS): $(GRADE_FINAL_DEF) flow/gds_merge.py
	rm -f $@
	klayout -zz -rd def_file=$(GRADE_FINAL_DEF) -rd gds_file=$@ -rd tech_file=$(KIT_LAYER_TECH) \
		-rd lef_files="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF)" -rd cell_gds="$(KIT_CELL_GDS)" -r flow/gds_merge.py > $(GRADE_FINAL_DIR)/gds_merge.log 2>&1 \
		|| { tail -n 20 $(GRADE_FINAL_DIR)/gds_merge.log; exit 1; }
	tail -n 1 $(GRADE_FINAL_DIR)/gds_merge.log
	test -s $@

$(GRADE_FINAL_IMAGE): $(GRADE_FINAL_DEF) flow/image.tcl flow/settings.tcl flow/kit.mk
	FLOW_IMAGE_DEF=$(GRADE_FINAL_DEF) FLOW_IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/image.tcl > $(GRADE_FINAL_DIR)/image.log 2>&1 || { tail -n 20 $(GRADE_FINAL_DIR)/image.log; exit 1; }
	test -s $@

# the grade's cells without their wires, where the placement's density shows
GRADE_CELLS_IMAGE := $(GRADE_FINAL_DIR)/$(DESIGN)_cells.png

$(GRADE_CELLS_IMAGE): $(GRADE_FINAL_DEF) flow/density_image.tcl flow/settings.tcl flow/kit.mk
	FLOW_IMAGE_DEF=$(GRADE_FINAL_DEF) FLOW_IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/density_image.tcl > $(GRADE_FINAL_DIR)/cells_image.log 2>&1 || { tail -n 20 $(GRADE_FINAL_DIR)/cells_image.log; exit 1; }
	test -s $@

grade-final: $(GRADE_FINAL_GDS) $(GRADE_FINAL_IMAGE) $(GRADE_CELLS_IMAGE)

# the grade's views, with release 1.2's names, under build/1250/views
GRADE_VIEWS_DIR := $(GRADE_DIR)/views
GRADE_VIEWS_SPEF := $(GRADE_VIEWS_DIR)/$(DESIGN).spef
GRADE_VIEWS := $(addprefix $(GRADE_VIEWS_DIR)/$(DESIGN),.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc)
GRADE_VIEWS_INPUTS := $(GRADE_ECO_DB) flow/views.tcl $(BACK_INPUTS) $(GRADE_INPUTS)

# $(call grade_view_run,KIND,OUTPUT,SETTINGS)
grade_view_run = mkdir -p $(GRADE_VIEWS_DIR) $(GRADE_FLOW)/views && rm -f $(2) && \
	env VIEW_KIND=$(1) VIEW_OUTPUT=$(2) VIEW_DATABASE=$(GRADE_ECO_DB) VIEW_PARASITICS=$(GRADE_VIEWS_SPEF) $(3) \
	$(call grade_pnr_run,flow/views.tcl,$(GRADE_FLOW)/views/$(notdir $(2)).log) > /dev/null \
	|| { tail -n 30 $(GRADE_FLOW)/views/$(notdir $(2)).log; exit 1; }; test -s $(2)

$(GRADE_VIEWS_DIR)/$(DESIGN)_ss.lib: $(GRADE_VIEWS_INPUTS) $(GRADE_VIEWS_SPEF)
	$(call grade_view_run,liberty,$@,VIEW_CORNER=SS)

$(GRADE_VIEWS_DIR)/$(DESIGN)_ff.lib: $(GRADE_VIEWS_INPUTS) $(GRADE_VIEWS_SPEF)
	$(call grade_view_run,liberty,$@,VIEW_CORNER=FF)

$(GRADE_VIEWS_DIR)/$(DESIGN).lef: $(GRADE_VIEWS_INPUTS)
	$(call grade_view_run,abstract,$@,)

$(GRADE_VIEWS_DIR)/$(DESIGN)_%.sdc: $(GRADE_VIEWS_INPUTS) $(GRADE_VIEWS_SPEF)
	$(call grade_view_run,constraints,$@,VIEW_MODE=$*)

$(GRADE_VIEWS_DIR)/$(DESIGN).gds: $(GRADE_FINAL_GDS)
	mkdir -p $(GRADE_VIEWS_DIR)
	cp $< $@

$(GRADE_VIEWS_DIR)/$(DESIGN).v: $(GRADE_FINAL_DEF)
	mkdir -p $(GRADE_VIEWS_DIR)
	cp $(GRADE_FINAL_NETLIST) $@

$(GRADE_VIEWS_SPEF): $(GRADE_FINAL_DEF) flow/views_parasitics.tcl flow/settings.tcl flow/kit.mk
	mkdir -p $(GRADE_VIEWS_DIR) $(GRADE_FLOW)/views
	rm -f $@
	VIEW_DEF=$(GRADE_FINAL_DEF) VIEW_OUTPUT=$@ openroad -no_init -no_splash -threads 2 -exit flow/views_parasitics.tcl \
		> $(GRADE_FLOW)/views/$(DESIGN).spef.log 2>&1 || { tail -n 20 $(GRADE_FLOW)/views/$(DESIGN).spef.log; exit 1; }
	test -s $@

grade-views: $(GRADE_VIEWS)
	@ls -l $(GRADE_VIEWS)

# the release's own checks on the grade's layout
grade-scan-shift: $(GRADE_FINAL_DEF)
	SCAN_SHIFT_WORK=$(GRADE_DIR)/scan/shift scripts/scan_shift $(GRADE_FINAL_NETLIST) $(GRADE_FINAL_DIR)/scan_chains.txt

grade-x-check: $(GRADE_FINAL_DEF)
	X_CHECK_WORK=$(GRADE_DIR)/scan/x_after_reset DESIGN_JSON=$(GRADE_DESIGN) scripts/x_after_reset rtl
	X_CHECK_WORK=$(GRADE_DIR)/scan/x_after_reset DESIGN_JSON=$(GRADE_DESIGN) scripts/x_after_reset $(GRADE_FINAL_NETLIST)

grade-latency-check: $(GRADE_FINAL_DEF) $(GRADE_SDC)
	mkdir -p $(GRADE_FINAL_DIR)/latency
	for corner in SS FF; do \
		LATENCY_CORNER=$$corner LATENCY_DEF=$(GRADE_FINAL_DEF) LATENCY_NETLIST=$(GRADE_FINAL_NETLIST) LATENCY_SPEF=$(GRADE_FINAL_DIR)/$(DESIGN).spef \
			LATENCY_SDC=$(GRADE_SDC) LATENCY_REPORT=$(GRADE_FINAL_DIR)/latency/$$corner.txt \
			openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/latency_bounds.tcl \
			> $(GRADE_FINAL_DIR)/latency/$$corner.log 2>&1 || { tail -n 20 $(GRADE_FINAL_DIR)/latency/$$corner.log; exit 1; }; \
		grep '^latency_bounds:' $(GRADE_FINAL_DIR)/latency/$$corner.log; \
	done

# the grade's hold repair cells, named hold* by the repair: sign-off's need at the routed repair's 4 ps
# margin on R25's layout (567, make grade-tree-correlation) and one buffer more for each of its 356
# padded chain ends, since one buffer's 10 to 14 ps at FF overshoots the margin
GRADE_HOLD_BUFFERS_MAX := 923

grade-cells-check: $(GRADE_FINAL_DEF)
	$(call cells_check,$(GRADE_FINAL_DEF))
	@$(call vt_share,$(GRADE_FINAL_NETLIST))
	awk -v bound=$(GRADE_HOLD_BUFFERS_MAX) '/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } \
		inside && /^ *- hold[0-9]+ / { holds++ } \
		END { printf "hold buffers: %d, at most %d\n", holds, bound; exit (holds > bound) }' $(GRADE_FINAL_DEF)

grade-power-sources-check: $(GRADE_FINAL_DEF)
	python3 scripts/bump_sites.py $(GRADE_FINAL_DEF) --check $(SIGNOFF_COMMON)

grade-clock-check: $(GRADE_CTS_DB)
	CHECK_DB=$(GRADE_CTS_DB) $(call grade_pnr_run,flow/clock_checks.tcl,$(GRADE_FLOW)/clock_checks.log) > /dev/null \
		|| { grep '^clock_checks:' $(GRADE_FLOW)/clock_checks.log; exit 1; }
	grep '^clock_checks:' $(GRADE_FLOW)/clock_checks.log

grade-clock-check-final: $(GRADE_ECO_DB)
	CHECK_DB=$(GRADE_ECO_DB) CHECK_SPEF=$(GRADE_ECO_DB:.odb=.spef) $(call grade_pnr_run,flow/clock_checks.tcl,$(GRADE_FLOW)/clock_checks_final.log) > /dev/null \
		|| { grep '^clock_checks:' $(GRADE_FLOW)/clock_checks_final.log; exit 1; }
	grep '^clock_checks:' $(GRADE_FLOW)/clock_checks_final.log

grade-views-check: $(GRADE_VIEWS)
	$(MAKE) --no-print-directory views-check spef-check VIEWS_CHECK_BUILD=$(GRADE_DIR) VIEWS_CHECK_SIGNOFF=$(GRADE_SIGNOFF_RUN) \
		VIEWS_CHECK_DIR=$(GRADE_FLOW)/views/check

grade-signoff-figures:
	$(MAKE) --no-print-directory sram-slack power-breakdown SIGNOFF_RUN=$(GRADE_SIGNOFF_RUN) CHECK_LOGS=$(GRADE_FLOW)

# in the router's timer with the grade's own settings, aim included
grade-hold-classes: NUM_THREADS = $(HOLD_THREADS)
grade-hold-classes: $(GRADE_ECO_DB)
	mkdir -p $(GRADE_FLOW)/holds
	HOLD_DATABASE=$(GRADE_ECO_DB) HOLD_SPEF=$(GRADE_ECO_DB:.odb=.spef) HOLD_REPORT=$(GRADE_FLOW)/holds/hold_classes.txt \
		$(call grade_pnr_run,scripts/hold_classes.tcl,$(GRADE_FLOW)/holds/hold_classes.log) > /dev/null \
		|| { grep '^hold_classes:' $(GRADE_FLOW)/holds/hold_classes.log || tail -n 20 $(GRADE_FLOW)/holds/hold_classes.log; exit 1; }
	cat $(GRADE_FLOW)/holds/hold_classes.txt

# the router's timer against sign-off's, end by end, on the grade's routed layout: hold at FF and
# setup at SS under each aim of the router's timer, on the router's own extraction as its repairs read it
GRADE_TIMERS_DIR := $(GRADE_FLOW)/holds/timers
TIMER_AIMS := signoff tables none

grade-timer-correlation: $(GRADE_ECO_DB)
	rm -rf $(GRADE_TIMERS_DIR)
	mkdir -p $(GRADE_TIMERS_DIR)/signoff_side $(addprefix $(GRADE_TIMERS_DIR)/,$(TIMER_AIMS))
	for mode in func shift; do \
		for corner in FF SS; do \
			log=$(GRADE_TIMERS_DIR)/signoff_side/$${mode}_$$corner.log; \
			{ HOLD_SIDE=signoff HOLD_OUTPUT=$(GRADE_TIMERS_DIR)/signoff_side HOLD_SIGNOFF=$(GRADE_SIGNOFF_RUN) HOLD_MODE=$$mode \
				HOLD_CORNER=$$corner FLOW_SDC_FUNC=$(GRADE_SDC) NUM_THREADS=1 \
				openroad -no_init -no_splash -threads 1 -exit scripts/hold_correlation.tcl > $$log 2>&1 \
				|| { grep '^hold_correlation:' $$log || tail -n 20 $$log; echo failed > $$log.failed; }; } & \
		done; \
	done; \
	for aim in $(TIMER_AIMS); do \
		{ HOLD_SIDE=flow HOLD_AIM=$$aim HOLD_OUTPUT=$(GRADE_TIMERS_DIR)/$$aim HOLD_DATABASE=$(GRADE_ECO_DB) \
			HOLD_SPEF=$(GRADE_ECO_DB:.odb=.spef) $(call grade_pnr_run,scripts/hold_correlation.tcl,$(GRADE_TIMERS_DIR)/$$aim/flow.log) \
			> /dev/null || { grep '^hold_correlation:' $(GRADE_TIMERS_DIR)/$$aim/flow.log || tail -n 20 $(GRADE_TIMERS_DIR)/$$aim/flow.log; \
			echo failed > $(GRADE_TIMERS_DIR)/$$aim/flow.log.failed; }; } & \
	done; \
	wait
	! ls $(GRADE_TIMERS_DIR)/*/*.failed 2> /dev/null
	for aim in $(TIMER_AIMS); do \
		cp $(GRADE_TIMERS_DIR)/signoff_side/signoff_*.tsv $(GRADE_TIMERS_DIR)/$$aim/ && \
		python3 scripts/hold_correlation.py $(GRADE_TIMERS_DIR)/$$aim --setup-window 100 \
			--report $(GRADE_TIMERS_DIR)/$$aim/correlation.txt > /dev/null || exit 1; \
		echo "aim $$aim:"; sed '/endpoints where sign-off reads less/,$$d' $(GRADE_TIMERS_DIR)/$$aim/correlation.txt; \
	done

# Hold as the tree stage's repair reads it, on placement estimates of the tree database, against
# sign-off's on the final layout, end by end and by class; the same on the final layout's extraction,
# with sign-off's need for hold buffers at 0 ps and at the routed repair's margin; and one stream
# input's hold path in full in both timers (GRADE_PATH_END).
GRADE_TREE_TIMERS_DIR := $(GRADE_FLOW)/holds/tree
GRADE_PATH_END ?= u_wgt_ingress.skid_data[58]$$_DFFE_PP_/D
GRADE_HOLD_MARGIN = $(shell sed -n 's/^set hold_margin \([0-9.-]*\)$$/\1/p' $(GRADE_SETTINGS)/settings_back.tcl)

grade-tree-correlation: $(GRADE_CTS_DB) $(GRADE_ECO_DB) grade-hold-classes
	test -s $(GRADE_FLOW)/holds/hold_classes_buffers.tsv
	test -n "$(GRADE_HOLD_MARGIN)"
	rm -rf $(GRADE_TREE_TIMERS_DIR)
	mkdir -p $(addprefix $(GRADE_TREE_TIMERS_DIR)/,signoff_side tree final)
	for mode in func shift; do \
		for corner in FF SS; do \
			log=$(GRADE_TREE_TIMERS_DIR)/signoff_side/$${mode}_$$corner.log; \
			{ HOLD_SIDE=signoff HOLD_OUTPUT=$(GRADE_TREE_TIMERS_DIR)/signoff_side HOLD_SIGNOFF=$(GRADE_SIGNOFF_RUN) HOLD_MODE=$$mode \
				HOLD_CORNER=$$corner HOLD_PATH_END='$(GRADE_PATH_END)' FLOW_SDC_FUNC=$(GRADE_SDC) NUM_THREADS=1 \
				openroad -no_init -no_splash -threads 1 -exit scripts/hold_correlation.tcl > $$log 2>&1 \
				|| { grep '^hold_correlation:' $$log || tail -n 20 $$log; echo failed > $$log.failed; }; } & \
		done; \
	done; \
	for stage in tree final; do \
		if [ $$stage = tree ]; then database=$(GRADE_CTS_DB); parasitics=placement; \
		else database=$(GRADE_ECO_DB); parasitics=$(GRADE_ECO_DB:.odb=.spef); fi; \
		{ HOLD_SIDE=flow HOLD_AIM=none HOLD_OUTPUT=$(GRADE_TREE_TIMERS_DIR)/$$stage HOLD_DATABASE=$$database HOLD_SPEF=$$parasitics \
			HOLD_PATH_END='$(GRADE_PATH_END)' $(call grade_pnr_run,scripts/hold_correlation.tcl,$(GRADE_TREE_TIMERS_DIR)/$$stage/flow.log) \
			> /dev/null || { grep '^hold_correlation:' $(GRADE_TREE_TIMERS_DIR)/$$stage/flow.log || tail -n 20 $(GRADE_TREE_TIMERS_DIR)/$$stage/flow.log; \
			echo failed > $(GRADE_TREE_TIMERS_DIR)/$$stage/flow.log.failed; }; } & \
	done; \
	wait
	! ls $(GRADE_TREE_TIMERS_DIR)/*/*.failed 2> /dev/null
	for stage in tree final; do \
		cp $(GRADE_TREE_TIMERS_DIR)/signoff_side/signoff_*.tsv $(GRADE_TREE_TIMERS_DIR)/signoff_side/signoff_path.txt $(GRADE_TREE_TIMERS_DIR)/$$stage/ || exit 1; \
	done
	python3 scripts/hold_correlation.py $(GRADE_TREE_TIMERS_DIR)/tree --report $(GRADE_TREE_TIMERS_DIR)/tree/correlation.txt > /dev/null
	for margin in 0 $(GRADE_HOLD_MARGIN); do \
		python3 scripts/hold_correlation.py $(GRADE_TREE_TIMERS_DIR)/final --classes $(GRADE_FLOW)/holds/hold_classes_buffers.tsv \
			--settings $(GRADE_SETTINGS)/settings_back.tcl --margin $$margin --report $(GRADE_TREE_TIMERS_DIR)/final/need_$$margin.txt > /dev/null || exit 1; \
	done
	echo "tree stage on placement estimates:"; sed '/endpoints where sign-off reads less/,$$d' $(GRADE_TREE_TIMERS_DIR)/tree/correlation.txt
	for margin in 0 $(GRADE_HOLD_MARGIN); do \
		echo "final layout, sign-off's need at $$margin ps:"; sed -n '/^hold buffers that timing would not need/,/^total/p' $(GRADE_TREE_TIMERS_DIR)/final/need_$$margin.txt; \
	done

grade-targets-check: $(GRADE_FINAL_DEF) grade-tree-correlation
	python3 scripts/check_targets.py $(DESIGN)_$(GRADE) --build $(BUILD)

# the grade's final DEF against the released one's checksum, which holds for NUM_THREADS=8 only
GRADE_DEF_SHA256 := signoff/grade_final_def.sha256

grade-def-check: $(GRADE_FINAL_DEF)
	sha256sum --check --strict $(GRADE_DEF_SHA256)

grade-own-checks: grade-def-check grade-period-check grade-layout-check grade-pins-check grade-scan-shift grade-x-check grade-latency-check grade-cells-check \
	grade-power-sources-check grade-clock-check grade-clock-check-final grade-views-check grade-signoff-figures grade-hold-classes grade-targets-check

grade-signoff-run: $(GRADE_FINAL_GDS) $(GRADE_FINAL_IMAGE) $(GRADE_CELLS_IMAGE) $(GRADE_VIEWS) start-def-check
	rm -f $(GRADE_SIGNOFF_RUN).failed
	signoff run $(GRADE_CONFIG) $(SIGNOFF_BARS) $(SIGNOFF_FLAGS) -j $(CHECK_THREADS) --out $(GRADE_SIGNOFF_RUN) || touch $(GRADE_SIGNOFF_RUN).failed

grade-signoff: grade-signoff-run
	status=0; \
	test ! -e $(GRADE_SIGNOFF_RUN).failed || status=1; \
	$(MAKE) --no-print-directory -k grade-own-checks || status=1; \
	exit $$status

# the grade's own checks
# The grade's floorplan DEF is held to release 1.2's, and its placed utilization to the grade's bound.
GRADE_CHECK_REFERENCE_DEF ?= $(FLOORPLAN_DB:.odb=.def)
GRADE_CHECK_FLOORPLAN_DEF ?= $(GRADE_FLOORPLAN_DB:.odb=.def)
GRADE_CHECK_PLACED_DEF ?= $(GRADE_PLACE_DB:.odb=.def)

grade-layout-check: $(GRADE_CHECK_PLACED_DEF) $(GRADE_CHECK_REFERENCE_DEF)
	FLOW_RESULTS=$(GRADE_FLOW) FLOW_GRADE=$(GRADE_SETTINGS) CHECK_REFERENCE_DEF=$(GRADE_CHECK_REFERENCE_DEF) \
		CHECK_FLOORPLAN_DEF=$(GRADE_CHECK_FLOORPLAN_DEF) CHECK_PLACED_DEF=$(GRADE_CHECK_PLACED_DEF) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(GRADE_FLOW)/check_floorplan.log 2>&1 \
		|| { grep -E '^(check_floorplan:|Error|\[ERROR)' $(GRADE_FLOW)/check_floorplan.log; exit 1; }
	grep '^check_floorplan:' $(GRADE_FLOW)/check_floorplan.log

# The grade's abstract must take release 1.2's place in the cluster: the same pins and size, and
# the same obstructions and shapes above the signal layers, where the cluster's grid runs.
GRADE_PINS_LEF ?= $(GRADE_VIEWS_DIR)/$(DESIGN).lef
GRADE_PINS_REFERENCE_LEF ?= $(VIEWS_LEF)

grade-pins-check: $(GRADE_PINS_LEF) $(GRADE_PINS_REFERENCE_LEF)
	python3 scripts/check_abstract.py $(GRADE_PINS_LEF) --reference $(GRADE_PINS_REFERENCE_LEF) --tech-lef $(KIT_TECH_LEF) --above M7

# the timing models' figures that moved between release 1.2 and the grade
grade-model-changes: $(VIEWS_SS) $(VIEWS_FF) $(GRADE_VIEWS_DIR)/$(DESIGN)_ss.lib $(GRADE_VIEWS_DIR)/$(DESIGN)_ff.lib
	for corner in ss ff; do \
		python3 scripts/compare_liberty.py $(VIEWS_DIR)/$(DESIGN)_$$corner.lib $(GRADE_VIEWS_DIR)/$(DESIGN)_$$corner.lib | sed "s/^/$$corner /"; \
	done

# the grade's starting point (run R17): release 1.2's layout timed by sign-off at the grade's clocks
GRADE_START_CONFIG := signoff/studies/$(DESIGN)_$(GRADE)_start.toml
GRADE_START_RUN := $(SIGNOFF_DIR)/$(DESIGN)_$(GRADE)_start

grade-start-timing: $(FINAL_GDS) start-def-check
	signoff run $(GRADE_START_CONFIG) --only timing -j $(CHECK_THREADS) --out $(GRADE_START_RUN)
	$(MAKE) --no-print-directory slack-classes SIGNOFF_RUN=$(GRADE_START_RUN) SLACK_CLASSES_DIR=$(GRADE_START_RUN)/classes

# the grade's period in its constraints, its sign-off configuration and its design description
grade-period-check:
	python3 scripts/check_grade_period.py $(GRADE_PERIOD_SDC) $(GRADE_CONFIG) $(GRADE_DESIGN)

# the grade's configuration, its lock and its design description, for CI
grade-ci-checks: grade-period-check
	signoff run $(GRADE_CONFIG) --only lock,design -j $(CHECK_THREADS) --out $(SIGNOFF_DIR)/$(DESIGN)_$(GRADE)_ci

include flow/spares.mk
include flow/wide.mk
include eco/rev3_eco.mk

# what CI runs
ci: docs-check bench control-units rev2-ci-checks rev2-control-units rev3-ci-checks rev3-control-units grade-ci-checks spares-ci-checks wide-ci-checks wide-flow-check wide-equiv-place wide-early flow-check clock-check layout-check equiv-place vt-check power-sources-check-pdn early

clean:
	rm -rf $(SYNTH_DIR) $(EQ_DIR) $(FLOW_DIR) $(SIGNOFF_DIR) $(FINAL_DIR) $(VIEWS_DIR)

FORCE:
