# the spare-cell base
# Revision 2's synthesized netlist, laid out anew under build/spares with spare-cell islands, at the release's
# clocks and constraints, with the base's settings in flow/spares read over the release's.
SPARES := spares
SPARES_DIR := $(BUILD)/$(SPARES)
SPARES_CONFIG := signoff/$(DESIGN)_$(SPARES).toml
SPARES_DESIGN := eco/design_rev2.json
SPARES_SETTINGS := flow/$(SPARES)
SPARES_SETTINGS_FILES := $(wildcard $(SPARES_SETTINGS)/*.tcl) $(GRADE_SETTINGS)/clock_built.tcl flow/spare_islands.tcl
SPARES_SDC := $(FUNC_SDC)
SPARES_NETLIST := $(REV2_SYNTH_NETLIST)
SPARES_FLOW := $(SPARES_DIR)/fp
SPARES_CHAINS := $(SPARES_FLOW)/scan_chains.txt
SPARES_SIGNOFF_RUN := $(SIGNOFF_DIR)/$(DESIGN)_$(SPARES)

$(shell mkdir -p $(SPARES_FLOW))

# the release's stage scripts on revision 2's netlist, with the base's results folder and settings
# $(call spares_pnr_run,SCRIPT,LOG)
spares_pnr_run = $(call pnr_run_for,$(1),$(2),$(SPARES_NETLIST),$(SPARES_SDC),$(SPARES_FLOW),$(SPARES_CHAINS),$(SPARES_SETTINGS))
SPARES_INPUTS := $(FLOW_INPUTS) $(SPARES_SDC) $(SPARES_SETTINGS_FILES)

# $(call spares_stage,TARGET,SCRIPT,INPUT,OUTPUT,MORE_INPUTS)
define spares_stage
$(SPARES_FLOW)/$(1).sha256: $(3) $(2) $(5) $(SPARES_INPUTS) FORCE
	@$$(call stamp,$$@,$(3) $(2) $(5) $(SPARES_INPUTS),$(PNR_VERSION) $(NUM_THREADS) $(KIT_FILES))

$(4): $(SPARES_FLOW)/$(1).sha256 $(2)
	rm -f $(4) $(4:.odb=.def)
	$$(call spares_pnr_run,$(2),$(SPARES_FLOW)/$(1).log) > /dev/null || { tail -n 30 $(SPARES_FLOW)/$(1).log; exit 1; }
	test -s $(4)

spares-$(1): $(4)
endef

SPARES_FLOORPLAN_DB := $(SPARES_FLOW)/1_floorplan.odb
SPARES_PDN_DB := $(SPARES_FLOW)/2_pdn.odb
SPARES_PLACE_DB := $(SPARES_FLOW)/3_place.odb
SPARES_CTS_DB := $(SPARES_FLOW)/4_cts.odb
SPARES_ROUTE_DB := $(SPARES_FLOW)/5_route.odb
SPARES_FINAL_DB := $(SPARES_FLOW)/6_final.odb
SPARES_ECO_DB := $(SPARES_FLOW)/7_eco.odb

$(eval $(call spares_stage,floorplan,flow/floorplan.tcl,$(SPARES_NETLIST),$(SPARES_FLOORPLAN_DB)))
$(eval $(call spares_stage,pdn,flow/pdn.tcl,$(SPARES_FLOORPLAN_DB),$(SPARES_PDN_DB)))
$(eval $(call spares_stage,place,flow/place.tcl,$(SPARES_PDN_DB),$(SPARES_PLACE_DB),flow/array_guides.tcl $(SCAN_SWAP) $(SCAN_STITCH)))
$(eval $(call spares_stage,cts,flow/cts.tcl,$(SPARES_PLACE_DB),$(SPARES_CTS_DB),$(BACK_INPUTS) flow/sram_trim.tcl))
$(eval $(call spares_stage,route,flow/route.tcl,$(SPARES_CTS_DB),$(SPARES_ROUTE_DB),$(BACK_INPUTS)))
$(eval $(call spares_stage,final_db,flow/final.tcl,$(SPARES_ROUTE_DB),$(SPARES_FINAL_DB),$(BACK_INPUTS)))
$(eval $(call spares_stage,eco,flow/eco.tcl,$(SPARES_FINAL_DB),$(SPARES_ECO_DB),$(BACK_INPUTS)))

$(SPARES_PLACE_DB:.odb=.def) $(SPARES_PLACE_DB:.odb=.v) $(SPARES_CHAINS): $(SPARES_PLACE_DB)
	test -s $@

# the base's hand-off layout under build/spares/final
SPARES_FINAL_DIR := $(SPARES_DIR)/final
SPARES_FINAL_DEF := $(SPARES_FINAL_DIR)/$(DESIGN).def
SPARES_FINAL_NETLIST := $(SPARES_FINAL_DIR)/$(DESIGN).v
SPARES_FINAL_GDS := $(SPARES_FINAL_DIR)/$(DESIGN).gds
SPARES_FINAL_IMAGE := $(SPARES_FINAL_DIR)/$(DESIGN).png

$(SPARES_FINAL_DEF): $(SPARES_ECO_DB)
	mkdir -p $(SPARES_FINAL_DIR)
	cp $(SPARES_ECO_DB:.odb=.def) $@.new
	cp $(SPARES_ECO_DB:.odb=.v) $(SPARES_FINAL_NETLIST)
	cp $(SPARES_ECO_DB:.odb=.spef) $(SPARES_FINAL_DIR)/$(DESIGN).spef
	cp $(SPARES_CHAINS) $(SPARES_FINAL_DIR)/scan_chains.txt
	mv -f $@.new $@

$(SPARES_FINAL_GDS): $(SPARES_FINAL_DEF) flow/gds_merge.py
	rm -f $@
	klayout -zz -rd def_file=$(SPARES_FINAL_DEF) -rd gds_file=$@ -rd tech_file=$(KIT_LAYER_TECH) \
		-rd lef_files="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF)" -rd cell_gds="$(KIT_CELL_GDS)" -r flow/gds_merge.py > $(SPARES_FINAL_DIR)/gds_merge.log 2>&1 \
		|| { tail -n 20 $(SPARES_FINAL_DIR)/gds_merge.log; exit 1; }
	tail -n 1 $(SPARES_FINAL_DIR)/gds_merge.log
	test -s $@

$(SPARES_FINAL_IMAGE): $(SPARES_FINAL_DEF) flow/image.tcl flow/settings.tcl flow/kit.mk
	FLOW_IMAGE_DEF=$(SPARES_FINAL_DEF) FLOW_IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/image.tcl > $(SPARES_FINAL_DIR)/image.log 2>&1 || { tail -n 20 $(SPARES_FINAL_DIR)/image.log; exit 1; }
	test -s $@

# the base's cells without their wires, where the spare islands show
SPARES_CELLS_IMAGE := $(SPARES_FINAL_DIR)/$(DESIGN)_cells.png

$(SPARES_CELLS_IMAGE): $(SPARES_FINAL_DEF) flow/density_image.tcl flow/settings.tcl flow/kit.mk
	FLOW_IMAGE_DEF=$(SPARES_FINAL_DEF) FLOW_IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/density_image.tcl > $(SPARES_FINAL_DIR)/cells_image.log 2>&1 || { tail -n 20 $(SPARES_FINAL_DIR)/cells_image.log; exit 1; }
	test -s $@

spares-final: $(SPARES_FINAL_GDS) $(SPARES_FINAL_IMAGE) $(SPARES_CELLS_IMAGE)

# the base's views, with release 1.2's names, under build/spares/views
SPARES_VIEWS_DIR := $(SPARES_DIR)/views
SPARES_VIEWS_SPEF := $(SPARES_VIEWS_DIR)/$(DESIGN).spef
SPARES_VIEWS := $(addprefix $(SPARES_VIEWS_DIR)/$(DESIGN),.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc)
SPARES_VIEWS_INPUTS := $(SPARES_ECO_DB) flow/views.tcl $(BACK_INPUTS) $(SPARES_INPUTS)

# $(call spares_view_run,KIND,OUTPUT,SETTINGS)
spares_view_run = mkdir -p $(SPARES_VIEWS_DIR) $(SPARES_FLOW)/views && rm -f $(2) && \
	env VIEW_KIND=$(1) VIEW_OUTPUT=$(2) VIEW_DATABASE=$(SPARES_ECO_DB) VIEW_PARASITICS=$(SPARES_VIEWS_SPEF) $(3) \
	$(call spares_pnr_run,flow/views.tcl,$(SPARES_FLOW)/views/$(notdir $(2)).log) > /dev/null \
	|| { tail -n 30 $(SPARES_FLOW)/views/$(notdir $(2)).log; exit 1; }; test -s $(2)

$(SPARES_VIEWS_DIR)/$(DESIGN)_ss.lib: $(SPARES_VIEWS_INPUTS) $(SPARES_VIEWS_SPEF)
	$(call spares_view_run,liberty,$@,VIEW_CORNER=SS)

$(SPARES_VIEWS_DIR)/$(DESIGN)_ff.lib: $(SPARES_VIEWS_INPUTS) $(SPARES_VIEWS_SPEF)
	$(call spares_view_run,liberty,$@,VIEW_CORNER=FF)

$(SPARES_VIEWS_DIR)/$(DESIGN).lef: $(SPARES_VIEWS_INPUTS)
	$(call spares_view_run,abstract,$@,)

$(SPARES_VIEWS_DIR)/$(DESIGN)_%.sdc: $(SPARES_VIEWS_INPUTS) $(SPARES_VIEWS_SPEF)
	$(call spares_view_run,constraints,$@,VIEW_MODE=$*)

$(SPARES_VIEWS_DIR)/$(DESIGN).gds: $(SPARES_FINAL_GDS)
	mkdir -p $(SPARES_VIEWS_DIR)
	cp $< $@

$(SPARES_VIEWS_DIR)/$(DESIGN).v: $(SPARES_FINAL_DEF)
	mkdir -p $(SPARES_VIEWS_DIR)
	cp $(SPARES_FINAL_NETLIST) $@

$(SPARES_VIEWS_SPEF): $(SPARES_FINAL_DEF) flow/views_parasitics.tcl flow/settings.tcl flow/kit.mk
	mkdir -p $(SPARES_VIEWS_DIR) $(SPARES_FLOW)/views
	rm -f $@
	VIEW_DEF=$(SPARES_FINAL_DEF) VIEW_OUTPUT=$@ openroad -no_init -no_splash -threads 2 -exit flow/views_parasitics.tcl \
		> $(SPARES_FLOW)/views/$(DESIGN).spef.log 2>&1 || { tail -n 20 $(SPARES_FLOW)/views/$(DESIGN).spef.log; exit 1; }
	test -s $@

spares-views: $(SPARES_VIEWS)
	@ls -l $(SPARES_VIEWS)

# the release's own checks on the base's layout
spares-scan-shift: $(SPARES_FINAL_DEF)
	SCAN_SHIFT_WORK=$(SPARES_DIR)/scan/shift scripts/scan_shift $(SPARES_FINAL_NETLIST) $(SPARES_FINAL_DIR)/scan_chains.txt

spares-x-check: $(SPARES_FINAL_DEF) rev2-sources
	X_CHECK_WORK=$(SPARES_DIR)/scan/x_after_reset DESIGN_JSON=$(SPARES_DESIGN) scripts/x_after_reset rtl
	X_CHECK_WORK=$(SPARES_DIR)/scan/x_after_reset DESIGN_JSON=$(SPARES_DESIGN) scripts/x_after_reset $(SPARES_FINAL_NETLIST)

spares-latency-check: $(SPARES_FINAL_DEF)
	mkdir -p $(SPARES_FINAL_DIR)/latency
	for corner in SS FF; do \
		LATENCY_CORNER=$$corner LATENCY_DEF=$(SPARES_FINAL_DEF) LATENCY_NETLIST=$(SPARES_FINAL_NETLIST) LATENCY_SPEF=$(SPARES_FINAL_DIR)/$(DESIGN).spef \
			LATENCY_SDC=$(SPARES_SDC) LATENCY_REPORT=$(SPARES_FINAL_DIR)/latency/$$corner.txt \
			openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/latency_bounds.tcl \
			> $(SPARES_FINAL_DIR)/latency/$$corner.log 2>&1 || { tail -n 20 $(SPARES_FINAL_DIR)/latency/$$corner.log; exit 1; }; \
		grep '^latency_bounds:' $(SPARES_FINAL_DIR)/latency/$$corner.log; \
	done

# the base's hold repair cells, named hold* by the repair, fewer than revision 2's 1,556
SPARES_HOLD_BUFFERS_MAX := 1555

spares-cells-check: $(SPARES_FINAL_DEF)
	$(call cells_check,$(SPARES_FINAL_DEF))
	@$(call vt_share,$(SPARES_FINAL_NETLIST))
	awk -v bound=$(SPARES_HOLD_BUFFERS_MAX) '/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } \
		inside && /^ *- hold[0-9]+ / { holds++ } \
		END { printf "hold buffers: %d, at most %d\n", holds, bound; exit (holds > bound) }' $(SPARES_FINAL_DEF)

spares-power-sources-check: $(SPARES_FINAL_DEF)
	python3 scripts/bump_sites.py $(SPARES_FINAL_DEF) --check $(SIGNOFF_COMMON)

spares-clock-check: $(SPARES_CTS_DB)
	CHECK_DB=$(SPARES_CTS_DB) $(call spares_pnr_run,flow/clock_checks.tcl,$(SPARES_FLOW)/clock_checks.log) > /dev/null \
		|| { grep '^clock_checks:' $(SPARES_FLOW)/clock_checks.log; exit 1; }
	grep '^clock_checks:' $(SPARES_FLOW)/clock_checks.log

spares-clock-check-final: $(SPARES_ECO_DB)
	CHECK_DB=$(SPARES_ECO_DB) CHECK_SPEF=$(SPARES_ECO_DB:.odb=.spef) $(call spares_pnr_run,flow/clock_checks.tcl,$(SPARES_FLOW)/clock_checks_final.log) > /dev/null \
		|| { grep '^clock_checks:' $(SPARES_FLOW)/clock_checks_final.log; exit 1; }
	grep '^clock_checks:' $(SPARES_FLOW)/clock_checks_final.log

spares-views-check: $(SPARES_VIEWS)
	$(MAKE) --no-print-directory views-check spef-check VIEWS_CHECK_BUILD=$(SPARES_DIR) VIEWS_CHECK_SIGNOFF=$(SPARES_SIGNOFF_RUN) \
		VIEWS_CHECK_DIR=$(SPARES_FLOW)/views/check

spares-signoff-figures:
	$(MAKE) --no-print-directory sram-slack power-breakdown SIGNOFF_RUN=$(SPARES_SIGNOFF_RUN) CHECK_LOGS=$(SPARES_FLOW)

# in the router's timer with the base's own settings
spares-hold-classes: NUM_THREADS = $(HOLD_THREADS)
spares-hold-classes: $(SPARES_ECO_DB)
	mkdir -p $(SPARES_FLOW)/holds
	HOLD_DATABASE=$(SPARES_ECO_DB) HOLD_SPEF=$(SPARES_ECO_DB:.odb=.spef) HOLD_REPORT=$(SPARES_FLOW)/holds/hold_classes.txt \
		$(call spares_pnr_run,scripts/hold_classes.tcl,$(SPARES_FLOW)/holds/hold_classes.log) > /dev/null \
		|| { grep '^hold_classes:' $(SPARES_FLOW)/holds/hold_classes.log || tail -n 20 $(SPARES_FLOW)/holds/hold_classes.log; exit 1; }
	cat $(SPARES_FLOW)/holds/hold_classes.txt

# the router's timer against sign-off's, end by end, on the base's routed layout: hold at FF and
# setup at SS under each aim of the router's timer, on the router's own extraction as its repairs read it
SPARES_TIMERS_DIR := $(SPARES_FLOW)/holds/timers
spares-timer-correlation: $(SPARES_ECO_DB)
	rm -rf $(SPARES_TIMERS_DIR)
	mkdir -p $(SPARES_TIMERS_DIR)/signoff_side $(addprefix $(SPARES_TIMERS_DIR)/,$(TIMER_AIMS))
	for mode in func shift; do \
		for corner in FF SS; do \
			log=$(SPARES_TIMERS_DIR)/signoff_side/$${mode}_$$corner.log; \
			{ HOLD_SIDE=signoff HOLD_OUTPUT=$(SPARES_TIMERS_DIR)/signoff_side HOLD_SIGNOFF=$(SPARES_SIGNOFF_RUN) HOLD_MODE=$$mode \
				HOLD_CORNER=$$corner FLOW_SDC_FUNC=$(SPARES_SDC) NUM_THREADS=1 \
				openroad -no_init -no_splash -threads 1 -exit scripts/hold_correlation.tcl > $$log 2>&1 \
				|| { grep '^hold_correlation:' $$log || tail -n 20 $$log; echo failed > $$log.failed; }; } & \
		done; \
	done; \
	for aim in $(TIMER_AIMS); do \
		{ HOLD_SIDE=flow HOLD_AIM=$$aim HOLD_OUTPUT=$(SPARES_TIMERS_DIR)/$$aim HOLD_DATABASE=$(SPARES_ECO_DB) \
			HOLD_SPEF=$(SPARES_ECO_DB:.odb=.spef) $(call spares_pnr_run,scripts/hold_correlation.tcl,$(SPARES_TIMERS_DIR)/$$aim/flow.log) \
			> /dev/null || { grep '^hold_correlation:' $(SPARES_TIMERS_DIR)/$$aim/flow.log || tail -n 20 $(SPARES_TIMERS_DIR)/$$aim/flow.log; \
			echo failed > $(SPARES_TIMERS_DIR)/$$aim/flow.log.failed; }; } & \
	done; \
	wait
	! ls $(SPARES_TIMERS_DIR)/*/*.failed 2> /dev/null
	for aim in $(TIMER_AIMS); do \
		cp $(SPARES_TIMERS_DIR)/signoff_side/signoff_*.tsv $(SPARES_TIMERS_DIR)/$$aim/ && \
		python3 scripts/hold_correlation.py $(SPARES_TIMERS_DIR)/$$aim --setup-window 100 \
			--report $(SPARES_TIMERS_DIR)/$$aim/correlation.txt > /dev/null || exit 1; \
		echo "aim $$aim:"; sed '/endpoints where sign-off reads less/,$$d' $(SPARES_TIMERS_DIR)/$$aim/correlation.txt; \
	done

# Hold as the tree stage's repair reads it, on placement estimates of the tree database, against
# sign-off's on the final layout, end by end and by class; the same on the final layout's extraction,
# with sign-off's need for hold buffers at 0 ps and at the routed repair's margin; and one stream
# input's hold path in full in both timers (SPARES_PATH_END).
SPARES_TREE_TIMERS_DIR := $(SPARES_FLOW)/holds/tree
SPARES_PATH_END ?= u_wgt_ingress.skid_data[58]$$_DFFE_PP_/D
SPARES_HOLD_MARGIN = $(shell sed -n 's/^set hold_margin \([0-9.-]*\)$$/\1/p' $(SPARES_SETTINGS)/settings_back.tcl)

spares-tree-correlation: $(SPARES_CTS_DB) $(SPARES_ECO_DB) spares-hold-classes
	test -s $(SPARES_FLOW)/holds/hold_classes_buffers.tsv
	test -n "$(SPARES_HOLD_MARGIN)"
	rm -rf $(SPARES_TREE_TIMERS_DIR)
	mkdir -p $(addprefix $(SPARES_TREE_TIMERS_DIR)/,signoff_side tree final)
	for mode in func shift; do \
		for corner in FF SS; do \
			log=$(SPARES_TREE_TIMERS_DIR)/signoff_side/$${mode}_$$corner.log; \
			{ HOLD_SIDE=signoff HOLD_OUTPUT=$(SPARES_TREE_TIMERS_DIR)/signoff_side HOLD_SIGNOFF=$(SPARES_SIGNOFF_RUN) HOLD_MODE=$$mode \
				HOLD_CORNER=$$corner HOLD_PATH_END='$(SPARES_PATH_END)' FLOW_SDC_FUNC=$(SPARES_SDC) NUM_THREADS=1 \
				openroad -no_init -no_splash -threads 1 -exit scripts/hold_correlation.tcl > $$log 2>&1 \
				|| { grep '^hold_correlation:' $$log || tail -n 20 $$log; echo failed > $$log.failed; }; } & \
		done; \
	done; \
	for stage in tree final; do \
		if [ $$stage = tree ]; then database=$(SPARES_CTS_DB); parasitics=placement; \
		else database=$(SPARES_ECO_DB); parasitics=$(SPARES_ECO_DB:.odb=.spef); fi; \
		{ HOLD_SIDE=flow HOLD_AIM=none HOLD_OUTPUT=$(SPARES_TREE_TIMERS_DIR)/$$stage HOLD_DATABASE=$$database HOLD_SPEF=$$parasitics \
			HOLD_PATH_END='$(SPARES_PATH_END)' $(call spares_pnr_run,scripts/hold_correlation.tcl,$(SPARES_TREE_TIMERS_DIR)/$$stage/flow.log) \
			> /dev/null || { grep '^hold_correlation:' $(SPARES_TREE_TIMERS_DIR)/$$stage/flow.log || tail -n 20 $(SPARES_TREE_TIMERS_DIR)/$$stage/flow.log; \
			echo failed > $(SPARES_TREE_TIMERS_DIR)/$$stage/flow.log.failed; }; } & \
	done; \
	wait
	! ls $(SPARES_TREE_TIMERS_DIR)/*/*.failed 2> /dev/null
	for stage in tree final; do \
		cp $(SPARES_TREE_TIMERS_DIR)/signoff_side/signoff_*.tsv $(SPARES_TREE_TIMERS_DIR)/signoff_side/signoff_path.txt $(SPARES_TREE_TIMERS_DIR)/$$stage/ || exit 1; \
	done
	python3 scripts/hold_correlation.py $(SPARES_TREE_TIMERS_DIR)/tree --report $(SPARES_TREE_TIMERS_DIR)/tree/correlation.txt > /dev/null
	for margin in 0 $(SPARES_HOLD_MARGIN); do \
		python3 scripts/hold_correlation.py $(SPARES_TREE_TIMERS_DIR)/final --classes $(SPARES_FLOW)/holds/hold_classes_buffers.tsv \
			--settings $(SPARES_SETTINGS)/settings_back.tcl --margin $$margin --report $(SPARES_TREE_TIMERS_DIR)/final/need_$$margin.txt > /dev/null || exit 1; \
	done
	echo "tree stage on placement estimates:"; sed '/endpoints where sign-off reads less/,$$d' $(SPARES_TREE_TIMERS_DIR)/tree/correlation.txt
	for margin in 0 $(SPARES_HOLD_MARGIN); do \
		echo "final layout, sign-off's need at $$margin ps:"; sed -n '/^hold buffers that timing would not need/,/^total/p' $(SPARES_TREE_TIMERS_DIR)/final/need_$$margin.txt; \
	done

spares-targets-check: $(SPARES_FINAL_DEF) $(REV2_SIGNOFF_RUN)/report.json spares-check spares-tree-correlation
	python3 scripts/check_targets.py $(DESIGN)_$(SPARES) --build $(BUILD)

spares-own-checks: spares-check spares-layout-check spares-pins-check spares-scan-shift spares-x-check spares-latency-check spares-cells-check \
	spares-power-sources-check spares-clock-check spares-clock-check-final spares-views-check spares-signoff-figures spares-hold-classes \
	spares-targets-check

spares-signoff-run: $(SPARES_FINAL_GDS) $(SPARES_FINAL_IMAGE) $(SPARES_CELLS_IMAGE) $(SPARES_VIEWS) start-def-check
	rm -f $(SPARES_SIGNOFF_RUN).failed
	signoff run $(SPARES_CONFIG) $(SIGNOFF_BARS) $(SIGNOFF_FLAGS) -j $(CHECK_THREADS) --out $(SPARES_SIGNOFF_RUN) || touch $(SPARES_SIGNOFF_RUN).failed

# under make signoff the own checks wait for revision 2's sign-off run, whose power the base's target reads
spares-signoff: spares-signoff-run $(if $(filter signoff,$(MAKECMDGOALS)),rev2-signoff-run)
	status=0; \
	test ! -e $(SPARES_SIGNOFF_RUN).failed || status=1; \
	$(MAKE) --no-print-directory -k spares-own-checks || status=1; \
	exit $$status

# the base's own checks
# The base's floorplan DEF is held to release 1.2's, and its placed utilization to its bound.
SPARES_CHECK_REFERENCE_DEF ?= $(FLOORPLAN_DB:.odb=.def)
SPARES_CHECK_FLOORPLAN_DEF ?= $(SPARES_FLOORPLAN_DB:.odb=.def)
SPARES_CHECK_PLACED_DEF ?= $(SPARES_PLACE_DB:.odb=.def)

spares-layout-check: $(SPARES_CHECK_PLACED_DEF) $(SPARES_CHECK_REFERENCE_DEF)
	FLOW_RESULTS=$(SPARES_FLOW) FLOW_GRADE=$(SPARES_SETTINGS) CHECK_REFERENCE_DEF=$(SPARES_CHECK_REFERENCE_DEF) \
		CHECK_FLOORPLAN_DEF=$(SPARES_CHECK_FLOORPLAN_DEF) CHECK_PLACED_DEF=$(SPARES_CHECK_PLACED_DEF) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(SPARES_FLOW)/check_floorplan.log 2>&1 \
		|| { grep -E '^(check_floorplan:|Error|\[ERROR)' $(SPARES_FLOW)/check_floorplan.log; exit 1; }
	grep '^check_floorplan:' $(SPARES_FLOW)/check_floorplan.log

# The base's abstract must take release 1.2's place in the cluster: the same pins and size, and
# the same obstructions and shapes above the signal layers, where the cluster's grid runs.
SPARES_PINS_LEF ?= $(SPARES_VIEWS_DIR)/$(DESIGN).lef
SPARES_PINS_REFERENCE_LEF ?= $(VIEWS_LEF)

spares-pins-check: $(SPARES_PINS_LEF) $(SPARES_PINS_REFERENCE_LEF)
	python3 scripts/check_abstract.py $(SPARES_PINS_LEF) --reference $(SPARES_PINS_REFERENCE_LEF) --tech-lef $(KIT_TECH_LEF) --above M7

# the timing models' figures that moved between revision 2 and the base
spares-model-changes: $(REV2_VIEWS_DIR)/$(DESIGN)_ss.lib $(REV2_VIEWS_DIR)/$(DESIGN)_ff.lib $(SPARES_VIEWS_DIR)/$(DESIGN)_ss.lib $(SPARES_VIEWS_DIR)/$(DESIGN)_ff.lib
	for corner in ss ff; do \
		python3 scripts/compare_liberty.py $(REV2_VIEWS_DIR)/$(DESIGN)_$$corner.lib $(SPARES_VIEWS_DIR)/$(DESIGN)_$$corner.lib | sed "s/^/$$corner /"; \
	done

# spare islands by kind, held, and within reach of every register (the specification's spare-cell base)
# The don't-touch marks live only in the database, so they are read from the one that the final DEF was written from.
SPARES_MARKS := $(SPARES_FINAL_DIR)/spare_marks.txt
SPARES_CHECK_REPORT := $(SPARES_FINAL_DIR)/spares_check.txt

spares-check: $(SPARES_FINAL_DEF)
	rm -f $(SPARES_MARKS) $(SPARES_CHECK_REPORT)
	MARKS_DATABASE=$(SPARES_ECO_DB) MARKS_REPORT=$(SPARES_MARKS) $(call spares_pnr_run,scripts/spare_marks.tcl,$(SPARES_FLOW)/spare_marks.log) > /dev/null \
		|| { tail -n 20 $(SPARES_FLOW)/spare_marks.log; exit 1; }
	python3 scripts/check_spares.py $(SPARES_FINAL_DEF) --settings $(SPARES_SETTINGS)/settings.tcl --lef $(KIT_CELL_LEFS) \
		--marks $(SPARES_MARKS) --report $(SPARES_CHECK_REPORT)

# the base's configuration and its lock, for CI
spares-ci-checks:
	signoff validate $(SPARES_CONFIG)

# the base's cells with the spare islands in colour
SPARES_ISLANDS_IMAGE := $(SPARES_FINAL_DIR)/$(DESIGN)_spares.png

$(SPARES_ISLANDS_IMAGE): $(SPARES_FINAL_DEF) flow/spares_image.py
	$(or $(PYTHON_EXE),python3) flow/spares_image.py $(SPARES_FINAL_DEF) $@ --lef $(KIT_CELL_LEFS) $(KIT_SRAM_LEF)

spares-image: $(SPARES_ISLANDS_IMAGE)
