# the wide-bank derivative
# Four fakeram_256x128 activation banks in place of release 1.2's eight 256x64 ones, laid out anew under
# build/wide in release 1.2's outline, rows, pins and grid above M7. The derivative's settings in flow/wide
# are read over the release's, and its floorplan, grid, placement and tree stages are scripts of its own.
WIDE := wide
WIDE_DIR := $(BUILD)/$(WIDE)
WIDE_CONFIG := signoff/$(DESIGN)_$(WIDE).toml
WIDE_DESIGN := design_$(WIDE).json
WIDE_RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(WIDE_DESIGN))
WIDE_SETTINGS := flow/$(WIDE)
WIDE_SETTINGS_FILES := $(wildcard $(WIDE_SETTINGS)/*.tcl)
WIDE_BANKS_SDC := constraints/wide_banks.sdc
WIDE_SDC := $(WIDE_DIR)/func.sdc
WIDE_SHIFT_SDC := $(WIDE_DIR)/shift.sdc
WIDE_SYNTH_DIR := $(WIDE_DIR)/synth
WIDE_NETLIST := $(WIDE_SYNTH_DIR)/$(DESIGN).v
WIDE_FLOW := $(WIDE_DIR)/fp
WIDE_CHAINS := $(WIDE_FLOW)/scan_chains.txt
WIDE_SIGNOFF_RUN := $(SIGNOFF_DIR)/$(DESIGN)_$(WIDE)

$(shell mkdir -p $(WIDE_SYNTH_DIR) $(WIDE_FLOW))

# kit
# The banks' views stand here and not in flow/kit.mk, which every release stage reads. Each session of the
# derivative takes the banks' library after each corner's cells and ahead of the weight buffers' own.
KIT_WIDE_SRAM_LIB := $(KIT_LIB_DIR)/fakeram_256x128.lib
KIT_WIDE_SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
WIDE_KIT_FILES := $(KIT_FILES) $(KIT_WIDE_SRAM_LIB) $(KIT_WIDE_SRAM_LEF)
WIDE_KIT := KIT_LIBS_SS="$$KIT_LIBS_SS $(KIT_WIDE_SRAM_LIB)" KIT_LIBS_FF="$$KIT_LIBS_FF $(KIT_WIDE_SRAM_LIB)" \
	KIT_SRAM_LEF="$$KIT_SRAM_LEF $(KIT_WIDE_SRAM_LEF)"

# constraints: the release's in each mode, then the banks' derates, as sign-off reads them
$(WIDE_SDC): $(FUNC_SDC) $(WIDE_BANKS_SDC)
	cat $^ > $@.new
	mv -f $@.new $@

$(WIDE_SHIFT_SDC): $(SHIFT_SDC) $(WIDE_BANKS_SDC)
	cat $^ > $@.new
	mv -f $@.new $@

# synthesis with the release's script
WIDE_SYNTH_INPUTS := $(WIDE_RTL_FILES) $(WIDE_SDC) $(SYNTH_SCRIPT) tools/tools.mk

$(WIDE_SYNTH_DIR)/inputs.sha256: $(WIDE_SYNTH_INPUTS) FORCE
	@$(call stamp,$@,$(WIDE_SYNTH_INPUTS),$(SYNTH_VERSION) $(KIT_LIBS_SS) $(KIT_SRAM_LIB) $(KIT_WIDE_SRAM_LIB))

$(WIDE_NETLIST): SYNTH_DIR := $(WIDE_SYNTH_DIR)
$(WIDE_NETLIST): RTL_FILES := $(WIDE_RTL_FILES)
$(WIDE_NETLIST): FUNC_SDC := $(WIDE_SDC)
$(WIDE_NETLIST): KIT_SRAM_LIB := $(KIT_SRAM_LIB) $(KIT_WIDE_SRAM_LIB)
$(WIDE_NETLIST): $(WIDE_SYNTH_DIR)/inputs.sha256
	$(call synth_run,$(WIDE_SYNTH_DIR)/synth.log)

wide-synth: $(WIDE_NETLIST)
	@head -n 8 $(WIDE_SYNTH_DIR)/cells.txt && cat $(WIDE_SYNTH_DIR)/slack.txt

# layout
# $(call wide_pnr_run,SCRIPT,LOG): the derivative's netlist, constraints, results, settings and kit
wide_pnr_run = $(WIDE_KIT) $(call pnr_run_for,$(1),$(2),$(WIDE_NETLIST),$(WIDE_SDC),$(WIDE_FLOW),$(WIDE_CHAINS),$(WIDE_SETTINGS))
WIDE_INPUTS := $(FLOW_INPUTS) $(WIDE_SDC) $(WIDE_SHIFT_SDC) $(WIDE_SETTINGS_FILES)

# the pins come from release 1.2's final DEF, once its checksum is the released one
WIDE_START_CHECKED := $(WIDE_DIR)/start_def.sha256

$(WIDE_START_CHECKED): $(FINAL_DEF) $(START_DEF_SHA256)
	sha256sum --check --strict $(START_DEF_SHA256)
	cp $(START_DEF_SHA256) $@

# $(call wide_stage,TARGET,SCRIPT,INPUT,OUTPUT,MORE_INPUTS)
define wide_stage
$(WIDE_FLOW)/$(1).sha256: $(3) $(2) $(5) $(WIDE_INPUTS) FORCE
	@$$(call stamp,$$@,$(3) $(2) $(5) $(WIDE_INPUTS),$(PNR_VERSION) $(NUM_THREADS) $(WIDE_KIT_FILES))

$(4): $(WIDE_FLOW)/$(1).sha256 $(2)
	rm -f $(4) $(4:.odb=.def)
	WIDE_REFERENCE_DEF=$(FINAL_DEF) $$(call wide_pnr_run,$(2),$(WIDE_FLOW)/$(1).log) > /dev/null || { tail -n 30 $(WIDE_FLOW)/$(1).log; exit 1; }
	test -s $(4)

wide-$(1): $(4)
endef

WIDE_FLOORPLAN_DB := $(WIDE_FLOW)/1_floorplan.odb
WIDE_PDN_DB := $(WIDE_FLOW)/2_pdn.odb
WIDE_PLACE_DB := $(WIDE_FLOW)/3_place.odb
WIDE_CTS_DB := $(WIDE_FLOW)/4_cts.odb
WIDE_ROUTE_DB := $(WIDE_FLOW)/5_route.odb
WIDE_FINAL_DB := $(WIDE_FLOW)/6_final.odb
WIDE_ECO_DB := $(WIDE_FLOW)/7_eco.odb

$(eval $(call wide_stage,floorplan,flow/wide_floorplan.tcl,$(WIDE_NETLIST),$(WIDE_FLOORPLAN_DB),$(WIDE_START_CHECKED)))
$(eval $(call wide_stage,pdn,flow/wide_pdn.tcl,$(WIDE_FLOORPLAN_DB),$(WIDE_PDN_DB)))
$(eval $(call wide_stage,place,flow/wide_place.tcl,$(WIDE_PDN_DB),$(WIDE_PLACE_DB),flow/wide_guides.tcl $(SCAN_SWAP) $(SCAN_STITCH)))
$(eval $(call wide_stage,cts,flow/wide_cts.tcl,$(WIDE_PLACE_DB),$(WIDE_CTS_DB),$(BACK_INPUTS) flow/sram_trim.tcl))
$(eval $(call wide_stage,route,flow/route.tcl,$(WIDE_CTS_DB),$(WIDE_ROUTE_DB),$(BACK_INPUTS)))
$(eval $(call wide_stage,final_db,flow/final.tcl,$(WIDE_ROUTE_DB),$(WIDE_FINAL_DB),$(BACK_INPUTS)))
$(eval $(call wide_stage,eco,flow/eco.tcl,$(WIDE_FINAL_DB),$(WIDE_ECO_DB),$(BACK_INPUTS)))

$(WIDE_FLOORPLAN_DB:.odb=.def) $(WIDE_PDN_DB:.odb=.def): %.def: %.odb
	test -s $@

$(WIDE_PLACE_DB:.odb=.def) $(WIDE_PLACE_DB:.odb=.v) $(WIDE_CHAINS): $(WIDE_PLACE_DB)
	test -s $@

# the derivative's hand-off layout under build/wide/final
WIDE_FINAL_DIR := $(WIDE_DIR)/final
WIDE_FINAL_DEF := $(WIDE_FINAL_DIR)/$(DESIGN).def
WIDE_FINAL_NETLIST := $(WIDE_FINAL_DIR)/$(DESIGN).v
WIDE_FINAL_GDS := $(WIDE_FINAL_DIR)/$(DESIGN).gds
WIDE_FINAL_IMAGE := $(WIDE_FINAL_DIR)/$(DESIGN).png
WIDE_CELLS_IMAGE := $(WIDE_FINAL_DIR)/$(DESIGN)_cells.png

$(WIDE_FINAL_DEF): $(WIDE_ECO_DB)
	mkdir -p $(WIDE_FINAL_DIR)
	cp $(WIDE_ECO_DB:.odb=.def) $@.new
	cp $(WIDE_ECO_DB:.odb=.v) $(WIDE_FINAL_NETLIST)
	cp $(WIDE_ECO_DB:.odb=.spef) $(WIDE_FINAL_DIR)/$(DESIGN).spef
	cp $(WIDE_CHAINS) $(WIDE_FINAL_DIR)/scan_chains.txt
	mv -f $@.new $@

$(WIDE_FINAL_GDS): $(WIDE_FINAL_DEF) flow/gds_merge.py
	rm -f $@
	klayout -zz -rd def_file=$(WIDE_FINAL_DEF) -rd gds_file=$@ -rd tech_file=$(KIT_LAYER_TECH) \
		-rd lef_files="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF) $(KIT_WIDE_SRAM_LEF)" -rd cell_gds="$(KIT_CELL_GDS)" \
		-r flow/gds_merge.py > $(WIDE_FINAL_DIR)/gds_merge.log 2>&1 || { tail -n 20 $(WIDE_FINAL_DIR)/gds_merge.log; exit 1; }
	tail -n 1 $(WIDE_FINAL_DIR)/gds_merge.log
	test -s $@

$(WIDE_FINAL_IMAGE): $(WIDE_FINAL_DEF) flow/image.tcl flow/settings.tcl flow/kit.mk
	FLOW_IMAGE_DEF=$(WIDE_FINAL_DEF) FLOW_IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen $(WIDE_KIT) \
		openroad -no_init -no_splash -exit flow/image.tcl > $(WIDE_FINAL_DIR)/image.log 2>&1 || { tail -n 20 $(WIDE_FINAL_DIR)/image.log; exit 1; }
	test -s $@

# the cells without their wires, where the floorplan's bands show
$(WIDE_CELLS_IMAGE): $(WIDE_FINAL_DEF) flow/density_image.tcl flow/settings.tcl flow/kit.mk
	FLOW_IMAGE_DEF=$(WIDE_FINAL_DEF) FLOW_IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen $(WIDE_KIT) \
		openroad -no_init -no_splash -exit flow/density_image.tcl > $(WIDE_FINAL_DIR)/cells_image.log 2>&1 || { tail -n 20 $(WIDE_FINAL_DIR)/cells_image.log; exit 1; }
	test -s $@

wide-final: $(WIDE_FINAL_GDS) $(WIDE_FINAL_IMAGE) $(WIDE_CELLS_IMAGE)

# the layout picture of the documents, from the cells picture
doc/layout_wide.png: $(WIDE_CELLS_IMAGE)
	convert $< -resize 640x -colors 64 PNG8:$@

# the derivative's views, with release 1.2's names, under build/wide/views
WIDE_VIEWS_DIR := $(WIDE_DIR)/views
WIDE_VIEWS_SPEF := $(WIDE_VIEWS_DIR)/$(DESIGN).spef
WIDE_VIEWS := $(addprefix $(WIDE_VIEWS_DIR)/$(DESIGN),.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc)
WIDE_VIEWS_INPUTS := $(WIDE_ECO_DB) flow/views.tcl $(BACK_INPUTS) $(WIDE_INPUTS)

# $(call wide_view_run,KIND,OUTPUT,SETTINGS)
wide_view_run = mkdir -p $(WIDE_VIEWS_DIR) $(WIDE_FLOW)/views && rm -f $(2) && \
	env VIEW_KIND=$(1) VIEW_OUTPUT=$(2) VIEW_DATABASE=$(WIDE_ECO_DB) VIEW_PARASITICS=$(WIDE_VIEWS_SPEF) $(3) \
	$(call wide_pnr_run,flow/views.tcl,$(WIDE_FLOW)/views/$(notdir $(2)).log) > /dev/null \
	|| { tail -n 30 $(WIDE_FLOW)/views/$(notdir $(2)).log; exit 1; }; test -s $(2)

$(WIDE_VIEWS_DIR)/$(DESIGN)_ss.lib: $(WIDE_VIEWS_INPUTS) $(WIDE_VIEWS_SPEF)
	$(call wide_view_run,liberty,$@,VIEW_CORNER=SS)

$(WIDE_VIEWS_DIR)/$(DESIGN)_ff.lib: $(WIDE_VIEWS_INPUTS) $(WIDE_VIEWS_SPEF)
	$(call wide_view_run,liberty,$@,VIEW_CORNER=FF)

$(WIDE_VIEWS_DIR)/$(DESIGN).lef: $(WIDE_VIEWS_INPUTS)
	$(call wide_view_run,abstract,$@,)

$(WIDE_VIEWS_DIR)/$(DESIGN)_%.sdc: $(WIDE_VIEWS_INPUTS) $(WIDE_VIEWS_SPEF)
	$(call wide_view_run,constraints,$@,VIEW_MODE=$*)

$(WIDE_VIEWS_DIR)/$(DESIGN).gds: $(WIDE_FINAL_GDS)
	mkdir -p $(WIDE_VIEWS_DIR)
	cp $< $@

$(WIDE_VIEWS_DIR)/$(DESIGN).v: $(WIDE_FINAL_DEF)
	mkdir -p $(WIDE_VIEWS_DIR)
	cp $(WIDE_FINAL_NETLIST) $@

$(WIDE_VIEWS_SPEF): $(WIDE_FINAL_DEF) flow/views_parasitics.tcl flow/settings.tcl flow/kit.mk
	mkdir -p $(WIDE_VIEWS_DIR) $(WIDE_FLOW)/views
	rm -f $@
	VIEW_DEF=$(WIDE_FINAL_DEF) VIEW_OUTPUT=$@ $(WIDE_KIT) openroad -no_init -no_splash -threads 2 -exit flow/views_parasitics.tcl \
		> $(WIDE_FLOW)/views/$(DESIGN).spef.log 2>&1 || { tail -n 20 $(WIDE_FLOW)/views/$(DESIGN).spef.log; exit 1; }
	test -s $@

wide-views: $(WIDE_VIEWS)
	@ls -l $(WIDE_VIEWS)

# the flow's own checks at placement: constraints that match nothing, unconstrained endpoints, macros and supplies
wide-flow-check: $(WIDE_PLACE_DB)
	$(call wide_pnr_run,flow/checks.tcl,$(WIDE_FLOW)/checks.log) > /dev/null || { grep '^checks:' $(WIDE_FLOW)/checks.log; exit 1; }
	grep '^checks:' $(WIDE_FLOW)/checks.log

# equivalence of the placed netlist with the RTL, in functional use, with the release's job
WIDE_EQ_PLACE := $(WIDE_DIR)/eq/place
WIDE_PLACE_NETLIST := $(WIDE_PLACE_DB:.odb=.v)

$(shell mkdir -p $(WIDE_EQ_PLACE))

$(WIDE_EQ_PLACE)/inputs.sha256 $(WIDE_EQ_PLACE)/passed: RTL_FILES := $(WIDE_RTL_FILES)
$(WIDE_EQ_PLACE)/inputs.sha256 $(WIDE_EQ_PLACE)/passed: SYNTH_DIR := $(WIDE_SYNTH_DIR)
$(WIDE_EQ_PLACE)/inputs.sha256 $(WIDE_EQ_PLACE)/passed: KIT_SRAM_LIB := $(KIT_SRAM_LIB) $(KIT_WIDE_SRAM_LIB)

$(WIDE_EQ_PLACE)/inputs.sha256: $(WIDE_PLACE_NETLIST) FORCE
	$(call equiv_write_config,$(WIDE_EQ_PLACE),scan_en=0)
	@$(call stamp,$@,$(WIDE_PLACE_NETLIST) $(WIDE_RTL_FILES) $(call equiv_config,$(WIDE_EQ_PLACE)) tools/tools.mk,$(EQUIV_VERSION) $(SYNTH_VERSION))

$(WIDE_EQ_PLACE)/passed: $(WIDE_EQ_PLACE)/inputs.sha256 $(WIDE_NETLIST)
	$(call equiv_prepare,$(WIDE_EQ_PLACE),$(WIDE_PLACE_NETLIST),scan_out)
	$(call equiv_run,$(WIDE_EQ_PLACE))
	cp $< $@

wide-equiv-place: $(WIDE_EQ_PLACE)/passed

# sign-off's early checks on the placed design
wide-early: $(WIDE_PLACE_DB:.odb=.def)
	signoff run $(WIDE_CONFIG) --early $(WIDE_PLACE_DB:.odb=.def) -j $(CHECK_THREADS) --out $(SIGNOFF_DIR)/$(DESIGN)_$(WIDE)_early

# the derivative's own checks
# floorplan, grid above M7 and pins against release 1.2's final DEF, whose checksum is the released one,
# and the placed design against the floorplan and scan targets
WIDE_CHECK_FLOORPLAN_DEF ?= $(WIDE_FLOORPLAN_DB:.odb=.def)
WIDE_CHECK_GRID_DEF ?= $(WIDE_PDN_DB:.odb=.def)
WIDE_CHECK_PLACED_DEF ?= $(WIDE_PLACE_DB:.odb=.def)

wide-layout-check: $(WIDE_CHECK_PLACED_DEF) $(WIDE_CHECK_GRID_DEF) $(WIDE_CHECK_FLOORPLAN_DEF) $(WIDE_START_CHECKED)
	FLOW_RESULTS=$(WIDE_FLOW) FLOW_GRADE=$(WIDE_SETTINGS) FLOW_SDC_FUNC=$(WIDE_SDC) CHECK_REFERENCE_DEF=$(FINAL_DEF) \
		CHECK_FLOORPLAN_DEF=$(WIDE_CHECK_FLOORPLAN_DEF) CHECK_GRID_DEF=$(WIDE_CHECK_GRID_DEF) CHECK_PLACED_DEF=$(WIDE_CHECK_PLACED_DEF) \
		$(WIDE_KIT) openroad -no_init -no_splash -exit scripts/check_wide_floorplan.tcl > $(WIDE_FLOW)/check_floorplan.log 2>&1 \
		|| { grep -E '^(check_wide_floorplan:|Error|\[ERROR)' $(WIDE_FLOW)/check_floorplan.log; exit 1; }
	grep '^check_wide_floorplan:' $(WIDE_FLOW)/check_floorplan.log

# The abstract must take release 1.2's place in the cluster: the same pins and size, and
# the same obstructions and shapes above the signal layers, where the cluster's grid runs.
WIDE_PINS_LEF ?= $(WIDE_VIEWS_DIR)/$(DESIGN).lef

wide-pins-check: $(WIDE_PINS_LEF) $(VIEWS_LEF)
	python3 scripts/check_abstract.py $(WIDE_PINS_LEF) --reference $(VIEWS_LEF) --tech-lef $(KIT_TECH_LEF) --above M7

wide-scan-shift: $(WIDE_FINAL_DEF)
	SCAN_SHIFT_WORK=$(WIDE_DIR)/scan/shift DESIGN_JSON=$(WIDE_DESIGN) scripts/scan_shift $(WIDE_FINAL_NETLIST) $(WIDE_FINAL_DIR)/scan_chains.txt

wide-x-check: $(WIDE_FINAL_DEF)
	X_CHECK_WORK=$(WIDE_DIR)/scan/x_after_reset DESIGN_JSON=$(WIDE_DESIGN) scripts/x_after_reset rtl
	X_CHECK_WORK=$(WIDE_DIR)/scan/x_after_reset DESIGN_JSON=$(WIDE_DESIGN) scripts/x_after_reset $(WIDE_FINAL_NETLIST)

# both latency bounds on the routed layout, at SS and at FF
wide-latency-check: $(WIDE_FINAL_DEF) $(WIDE_SDC)
	mkdir -p $(WIDE_FINAL_DIR)/latency
	for corner in SS FF; do \
		LATENCY_CORNER=$$corner LATENCY_DEF=$(WIDE_FINAL_DEF) LATENCY_NETLIST=$(WIDE_FINAL_NETLIST) LATENCY_SPEF=$(WIDE_FINAL_DIR)/$(DESIGN).spef \
			LATENCY_SDC=$(WIDE_SDC) LATENCY_REPORT=$(WIDE_FINAL_DIR)/latency/$$corner.txt $(WIDE_KIT) \
			openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/latency_bounds.tcl \
			> $(WIDE_FINAL_DIR)/latency/$$corner.log 2>&1 || { tail -n 20 $(WIDE_FINAL_DIR)/latency/$$corner.log; exit 1; }; \
		grep '^latency_bounds:' $(WIDE_FINAL_DIR)/latency/$$corner.log; \
	done

wide-cells-check: $(WIDE_FINAL_DEF)
	$(call cells_check,$(WIDE_FINAL_DEF))
	@$(call vt_share,$(WIDE_FINAL_NETLIST))

wide-power-sources-check: $(WIDE_FINAL_DEF)
	python3 scripts/bump_sites.py $(WIDE_FINAL_DEF) --check $(SIGNOFF_COMMON)

# the six SRAMs' clocks against the plan, on the tree and on the extracted layout
wide-clock-check: $(WIDE_CTS_DB)
	CHECK_DB=$(WIDE_CTS_DB) $(call wide_pnr_run,flow/wide_clock_checks.tcl,$(WIDE_FLOW)/clock_checks.log) > /dev/null \
		|| { grep '^clock_checks:' $(WIDE_FLOW)/clock_checks.log; exit 1; }
	grep '^clock_checks:' $(WIDE_FLOW)/clock_checks.log

wide-clock-check-final: $(WIDE_ECO_DB)
	CHECK_DB=$(WIDE_ECO_DB) CHECK_SPEF=$(WIDE_ECO_DB:.odb=.spef) $(call wide_pnr_run,flow/wide_clock_checks.tcl,$(WIDE_FLOW)/clock_checks_final.log) > /dev/null \
		|| { grep '^clock_checks:' $(WIDE_FLOW)/clock_checks_final.log; exit 1; }
	grep '^clock_checks:' $(WIDE_FLOW)/clock_checks_final.log

# the banks' read-data load a net on the hand-off parasitics, at most release 1.2's u_act_bank7's
wide-read-load: $(WIDE_VIEWS_SPEF) $(VIEWS_SPEF)
	python3 scripts/sram_read_load.py $(WIDE_VIEWS_SPEF) --cell fakeram_256x128 --reference $(VIEWS_SPEF) \
		--reference-cell fakeram_256x64 --reference-instance u_act_bank7.u_ram

# The release's view checks with the derivative's kit. The kit's lists are also words of every stage's
# stamp, so the views and the final layout are taken as made, and nothing is built again there.
wide-views-check: $(WIDE_VIEWS) $(WIDE_FINAL_DEF)
	$(MAKE) --no-print-directory views-check spef-check VIEWS_CHECK_BUILD=$(WIDE_DIR) VIEWS_CHECK_SIGNOFF=$(WIDE_SIGNOFF_RUN) \
		VIEWS_CHECK_DIR=$(WIDE_FLOW)/views/check KIT_LIBS_SS="$(KIT_LIBS_SS) $(KIT_WIDE_SRAM_LIB)" \
		KIT_LIBS_FF="$(KIT_LIBS_FF) $(KIT_WIDE_SRAM_LIB)" KIT_SRAM_LEF="$(KIT_SRAM_LEF) $(KIT_WIDE_SRAM_LEF)" \
		$(addprefix -o ,$(WIDE_VIEWS) $(WIDE_FINAL_DEF))

# four banks of 138 SRAM input pins and two weight buffers of 74
WIDE_SRAM_INPUT_PINS := 700

wide-signoff-figures:
	$(MAKE) --no-print-directory sram-slack power-breakdown SIGNOFF_RUN=$(WIDE_SIGNOFF_RUN) CHECK_LOGS=$(WIDE_FLOW) \
		SRAM_SLACK_PINS=$(WIDE_SRAM_INPUT_PINS)

wide-targets-check: $(WIDE_FINAL_DEF)
	python3 scripts/check_targets.py $(DESIGN)_$(WIDE) --build $(BUILD)

# the derivative's final DEF against the released one's checksum, which holds for NUM_THREADS=8 only
WIDE_DEF_SHA256 := signoff/wide_final_def.sha256

wide-def-check: $(WIDE_FINAL_DEF)
	sha256sum --check --strict $(WIDE_DEF_SHA256)

wide-own-checks: wide-def-check wide-layout-check wide-pins-check wide-scan-shift wide-x-check wide-latency-check wide-cells-check \
	wide-power-sources-check wide-clock-check wide-clock-check-final wide-read-load wide-views-check wide-signoff-figures \
	wide-targets-check

wide-signoff-run: $(WIDE_FINAL_GDS) $(WIDE_FINAL_IMAGE) $(WIDE_CELLS_IMAGE) $(WIDE_VIEWS) $(WIDE_START_CHECKED)
	rm -f $(WIDE_SIGNOFF_RUN).failed
	signoff run $(WIDE_CONFIG) $(SIGNOFF_BARS) $(SIGNOFF_FLAGS) -j $(CHECK_THREADS) --out $(WIDE_SIGNOFF_RUN) || touch $(WIDE_SIGNOFF_RUN).failed

wide-signoff: wide-signoff-run
	status=0; \
	test ! -e $(WIDE_SIGNOFF_RUN).failed || status=1; \
	$(MAKE) --no-print-directory -k wide-own-checks || status=1; \
	exit $$status

# the derivative's lock, design and bench, for CI
wide-ci-checks:
	signoff run $(WIDE_CONFIG) --only lock,design,bench -j $(CHECK_THREADS) --out $(SIGNOFF_DIR)/$(DESIGN)_$(WIDE)_ci

.PHONY: wide-synth wide-flow-check wide-equiv-place wide-early $(addprefix wide-,floorplan pdn place cts route final_db eco final views own-checks signoff-run signoff ci-checks) \
	$(addprefix wide-,def-check layout-check pins-check scan-shift x-check latency-check cells-check power-sources-check clock-check \
	clock-check-final read-load views-check signoff-figures targets-check)
