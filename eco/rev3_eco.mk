# revision 3's layout
# A metal-only ECO on the spare-cell base's routed database: spares are reconnected, the touched nets
# routed again, and no cell is added, removed, resized or moved. It starts only from the base whose
# final DEF matches the pinned checksum.
SPARES_DEF_SHA256 := signoff/spares_final_def.sha256
REV3_FLOW := $(REV3_DIR)/fp
REV3_START_CHECKED := $(REV3_DIR)/start_def.sha256
REV3_ECO_DB := $(REV3_FLOW)/r3_eco.odb
REV3_INPUTS := $(FLOW_INPUTS) $(BACK_INPUTS) eco/rev3_eco.tcl
REV3_SIGNOFF_RUN := $(SIGNOFF_DIR)/$(DESIGN)_rev3

$(shell mkdir -p $(REV3_FLOW))

spares-def-check: $(SPARES_FINAL_DEF)
	sha256sum --check --strict $(SPARES_DEF_SHA256)

$(REV3_START_CHECKED): $(SPARES_FINAL_DEF) $(SPARES_DEF_SHA256)
	sha256sum --check --strict $(SPARES_DEF_SHA256)
	cp $(SPARES_DEF_SHA256) $@

# the base's settings hold for the ECO's sessions, so that its timing reads as the base's did
rev3_pnr_run = $(call pnr_run_for,$(1),$(2),$(SPARES_NETLIST),$(SPARES_SDC),$(REV3_FLOW),$(SPARES_CHAINS),$(SPARES_SETTINGS))

# the base's nets with wires from M6 up, which the ECO leaves in place
REV3_UPPER_NETS := $(REV3_FLOW)/upper_nets.txt

$(REV3_UPPER_NETS): $(REV3_START_CHECKED) eco/changed_masks.py
	python3 eco/changed_masks.py $(SPARES_FINAL_DEF) $@ --nets-on V5 M6 V6 M7

$(REV3_FLOW)/eco.sha256: $(REV3_START_CHECKED) $(SPARES_ECO_DB) $(REV3_INPUTS) $(REV3_UPPER_NETS) FORCE
	@$(call stamp,$@,$(REV3_START_CHECKED) $(SPARES_ECO_DB) $(REV3_INPUTS) $(REV3_UPPER_NETS),$(PNR_VERSION) $(NUM_THREADS) $(KIT_FILES))

$(REV3_ECO_DB): $(REV3_FLOW)/eco.sha256
	rm -f $@ $(@:.odb=.def)
	ECO_RESULTS=$(REV3_FLOW) REV3_START_DB=$(SPARES_ECO_DB) REV3_UPPER_NETS=$(REV3_UPPER_NETS) $(call rev3_pnr_run,eco/rev3_eco.tcl,$(REV3_FLOW)/eco.log) > /dev/null \
		|| { tail -n 30 $(REV3_FLOW)/eco.log; exit 1; }
	grep '^rev3:' $(REV3_FLOW)/eco.log
	test -s $@

rev3-eco: $(REV3_ECO_DB)

# revision 3's hand-off layout under build/rev3/final
REV3_FINAL_DIR := $(REV3_DIR)/final
REV3_FINAL_DEF := $(REV3_FINAL_DIR)/$(DESIGN).def
REV3_FINAL_NETLIST := $(REV3_FINAL_DIR)/$(DESIGN).v
REV3_FINAL_GDS := $(REV3_FINAL_DIR)/$(DESIGN).gds
REV3_FINAL_IMAGE := $(REV3_FINAL_DIR)/$(DESIGN).png

$(REV3_FINAL_DEF): $(REV3_ECO_DB)
	mkdir -p $(REV3_FINAL_DIR)
	cp $(REV3_ECO_DB:.odb=.def) $@.new
	cp $(REV3_ECO_DB:.odb=.v) $(REV3_FINAL_NETLIST)
	cp $(REV3_ECO_DB:.odb=.spef) $(REV3_FINAL_DIR)/$(DESIGN).spef
	cp $(SPARES_CHAINS) $(REV3_FINAL_DIR)/scan_chains.txt
	mv -f $@.new $@

$(REV3_FINAL_GDS): $(REV3_FINAL_DEF) flow/gds_merge.py
	rm -f $@
	klayout -zz -rd def_file=$(REV3_FINAL_DEF) -rd gds_file=$@ -rd tech_file=$(KIT_LAYER_TECH) \
		-rd lef_files="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF)" -rd cell_gds="$(KIT_CELL_GDS)" -r flow/gds_merge.py > $(REV3_FINAL_DIR)/gds_merge.log 2>&1 \
		|| { tail -n 20 $(REV3_FINAL_DIR)/gds_merge.log; exit 1; }
	tail -n 1 $(REV3_FINAL_DIR)/gds_merge.log
	test -s $@

$(REV3_FINAL_IMAGE): $(REV3_FINAL_DEF) flow/image.tcl flow/settings.tcl flow/kit.mk
	FLOW_IMAGE_DEF=$(REV3_FINAL_DEF) FLOW_IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/image.tcl > $(REV3_FINAL_DIR)/image.log 2>&1 || { tail -n 20 $(REV3_FINAL_DIR)/image.log; exit 1; }
	test -s $@

rev3-final: $(REV3_FINAL_GDS) $(REV3_FINAL_IMAGE)

# revision 3's views, with release 1.2's names, under build/rev3/views
REV3_VIEWS_DIR := $(REV3_DIR)/views
REV3_VIEWS_SPEF := $(REV3_VIEWS_DIR)/$(DESIGN).spef
REV3_VIEWS := $(addprefix $(REV3_VIEWS_DIR)/$(DESIGN),.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc)
REV3_VIEWS_INPUTS := $(REV3_ECO_DB) flow/views.tcl $(BACK_INPUTS) $(SPARES_INPUTS)

# $(call rev3_view_run,KIND,OUTPUT,SETTINGS)
rev3_view_run = mkdir -p $(REV3_VIEWS_DIR) $(REV3_FLOW)/views && rm -f $(2) && \
	env VIEW_KIND=$(1) VIEW_OUTPUT=$(2) VIEW_DATABASE=$(REV3_ECO_DB) VIEW_PARASITICS=$(REV3_VIEWS_SPEF) $(3) \
	$(call rev3_pnr_run,flow/views.tcl,$(REV3_FLOW)/views/$(notdir $(2)).log) > /dev/null \
	|| { tail -n 30 $(REV3_FLOW)/views/$(notdir $(2)).log; exit 1; }; test -s $(2)

$(REV3_VIEWS_DIR)/$(DESIGN)_ss.lib: $(REV3_VIEWS_INPUTS) $(REV3_VIEWS_SPEF)
	$(call rev3_view_run,liberty,$@,VIEW_CORNER=SS)

$(REV3_VIEWS_DIR)/$(DESIGN)_ff.lib: $(REV3_VIEWS_INPUTS) $(REV3_VIEWS_SPEF)
	$(call rev3_view_run,liberty,$@,VIEW_CORNER=FF)

$(REV3_VIEWS_DIR)/$(DESIGN).lef: $(REV3_VIEWS_INPUTS)
	$(call rev3_view_run,abstract,$@,)

$(REV3_VIEWS_DIR)/$(DESIGN)_%.sdc: $(REV3_VIEWS_INPUTS) $(REV3_VIEWS_SPEF)
	$(call rev3_view_run,constraints,$@,VIEW_MODE=$*)

$(REV3_VIEWS_DIR)/$(DESIGN).gds: $(REV3_FINAL_GDS)
	mkdir -p $(REV3_VIEWS_DIR)
	cp $< $@

$(REV3_VIEWS_DIR)/$(DESIGN).v: $(REV3_FINAL_DEF)
	mkdir -p $(REV3_VIEWS_DIR)
	cp $(REV3_FINAL_NETLIST) $@

$(REV3_VIEWS_SPEF): $(REV3_FINAL_DEF) flow/views_parasitics.tcl flow/settings.tcl flow/kit.mk
	mkdir -p $(REV3_VIEWS_DIR) $(REV3_FLOW)/views
	rm -f $@
	VIEW_DEF=$(REV3_FINAL_DEF) VIEW_OUTPUT=$@ openroad -no_init -no_splash -threads 2 -exit flow/views_parasitics.tcl \
		> $(REV3_FLOW)/views/$(DESIGN).spef.log 2>&1 || { tail -n 20 $(REV3_FLOW)/views/$(DESIGN).spef.log; exit 1; }
	test -s $@

rev3-views: $(REV3_VIEWS)
	@ls -l $(REV3_VIEWS)

# the release's own checks on revision 3's layout
rev3-scan-shift: $(REV3_FINAL_DEF)
	SCAN_SHIFT_WORK=$(REV3_DIR)/scan/shift scripts/scan_shift $(REV3_FINAL_NETLIST) $(REV3_FINAL_DIR)/scan_chains.txt

rev3-x-check: $(REV3_FINAL_DEF) rev3-sources
	X_CHECK_WORK=$(REV3_DIR)/scan/x_after_reset DESIGN_JSON=eco/design_rev3.json scripts/x_after_reset rtl
	X_CHECK_WORK=$(REV3_DIR)/scan/x_after_reset DESIGN_JSON=eco/design_rev3.json scripts/x_after_reset $(REV3_FINAL_NETLIST)

rev3-latency-check: $(REV3_FINAL_DEF)
	mkdir -p $(REV3_FINAL_DIR)/latency
	for corner in SS FF; do \
		LATENCY_CORNER=$$corner LATENCY_DEF=$(REV3_FINAL_DEF) LATENCY_NETLIST=$(REV3_FINAL_NETLIST) LATENCY_SPEF=$(REV3_FINAL_DIR)/$(DESIGN).spef \
			LATENCY_REPORT=$(REV3_FINAL_DIR)/latency/$$corner.txt \
			openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/latency_bounds.tcl \
			> $(REV3_FINAL_DIR)/latency/$$corner.log 2>&1 || { tail -n 20 $(REV3_FINAL_DIR)/latency/$$corner.log; exit 1; }; \
		grep '^latency_bounds:' $(REV3_FINAL_DIR)/latency/$$corner.log; \
	done

rev3-cells-check: $(REV3_FINAL_DEF)
	$(call cells_check,$(REV3_FINAL_DEF))
	@$(call vt_share,$(REV3_FINAL_NETLIST))

rev3-power-sources-check: $(REV3_FINAL_DEF)
	python3 scripts/bump_sites.py $(REV3_FINAL_DEF) --check $(SIGNOFF_COMMON)

rev3-clock-check-final: $(REV3_ECO_DB)
	CHECK_DB=$(REV3_ECO_DB) CHECK_SPEF=$(REV3_ECO_DB:.odb=.spef) $(call rev3_pnr_run,flow/clock_checks.tcl,$(REV3_FLOW)/clock_checks_final.log) > /dev/null \
		|| { grep '^clock_checks:' $(REV3_FLOW)/clock_checks_final.log; exit 1; }
	grep '^clock_checks:' $(REV3_FLOW)/clock_checks_final.log

rev3-views-check: $(REV3_VIEWS)
	$(MAKE) --no-print-directory views-check spef-check VIEWS_CHECK_BUILD=$(REV3_DIR) VIEWS_CHECK_SIGNOFF=$(REV3_SIGNOFF_RUN) \
		VIEWS_CHECK_DIR=$(REV3_FLOW)/views/check

rev3-signoff-figures:
	$(MAKE) --no-print-directory sram-slack power-breakdown SIGNOFF_RUN=$(REV3_SIGNOFF_RUN) CHECK_LOGS=$(REV3_FLOW)

# spares after the ECO: the same count, the used ones named, and the rest within reach or the miss listed
REV3_MARKS := $(REV3_FINAL_DIR)/spare_marks.txt
REV3_SPARES_REPORT := $(REV3_FINAL_DIR)/spares_check.txt

rev3-spares-check: $(REV3_FINAL_DEF)
	rm -f $(REV3_MARKS) $(REV3_SPARES_REPORT)
	MARKS_DATABASE=$(REV3_ECO_DB) MARKS_REPORT=$(REV3_MARKS) $(call rev3_pnr_run,scripts/spare_marks.tcl,$(REV3_FLOW)/spare_marks.log) > /dev/null \
		|| { tail -n 20 $(REV3_FLOW)/spare_marks.log; exit 1; }
	python3 scripts/check_spares.py $(REV3_FINAL_DEF) --settings $(SPARES_SETTINGS)/settings.tcl --lef $(KIT_CELL_LEFS) \
		--marks $(REV3_MARKS) --used --pending signoff/pending --key rev3_spare_reach --report $(REV3_SPARES_REPORT)

# masks that the ECO changed, against the base; M6 and up must hold
REV3_HELD_MASKS := V5 M6 V6 M7 V7 M8 V8 M9

rev3-masks: $(REV3_FINAL_DEF) $(REV3_START_CHECKED)
	python3 eco/changed_masks.py $(SPARES_FINAL_DEF) $(REV3_FINAL_DEF) --held $(REV3_HELD_MASKS)

# the start nets whose wiring the ECO changed, each with its cause
rev3-rerouted: $(REV3_FINAL_DEF)
	python3 eco/rerouted_nets.py $(SPARES_FINAL_DEF) $(REV3_FINAL_DEF) $(REV3_FLOW)/routed_nets.txt --report $(REV3_FLOW)/rerouted_nets.txt

rev3-targets-check: $(REV3_FINAL_DEF) rev3-rerouted rev3-spares-check
	python3 scripts/check_targets.py $(DESIGN)_rev3 --build $(BUILD)

# revision 3's final DEF against the released one's checksum, which holds for NUM_THREADS=8 only
REV3_DEF_SHA256 := signoff/rev3_final_def.sha256

rev3-def-check: $(REV3_FINAL_DEF)
	sha256sum --check --strict $(REV3_DEF_SHA256)

rev3-own-checks: spares-def-check rev3-def-check rev3-tests-on-rev2 rev3-masks rev3-rerouted rev3-ends rev3-spares-check rev3-scan-shift rev3-x-check rev3-latency-check rev3-cells-check rev3-power-sources-check \
	rev3-clock-check-final rev3-views-check rev3-signoff-figures rev3-targets-check

rev3-signoff-run: $(REV3_FINAL_GDS) $(REV3_FINAL_IMAGE) $(REV3_VIEWS) $(REV3_SYNTH_NETLIST) rev3-sources
	rm -f $(REV3_SIGNOFF_RUN).failed
	signoff run $(REV3_CONFIG) $(SIGNOFF_BARS) $(SIGNOFF_FLAGS) -j $(CHECK_THREADS) --out $(REV3_SIGNOFF_RUN) || touch $(REV3_SIGNOFF_RUN).failed

rev3-signoff: rev3-signoff-run
	status=0; \
	test ! -e $(REV3_SIGNOFF_RUN).failed || status=1; \
	$(MAKE) --no-print-directory -k rev3-own-checks || status=1; \
	exit $$status

.PHONY: spares-def-check rev3-def-check rev3-eco rev3-final rev3-views rev3-scan-shift rev3-x-check rev3-latency-check rev3-cells-check rev3-power-sources-check \
	rev3-clock-check-final rev3-views-check rev3-signoff-figures rev3-spares-check rev3-masks rev3-rerouted rev3-ends rev3-targets-check rev3-own-checks rev3-signoff-run rev3-signoff

# sign-off's slack at the changed ends against the ECO's own reading
rev3-ends: $(REV3_FINAL_DEF)
	python3 eco/rev3_ends.py $(REV3_FLOW)/r3_ends.txt $(REV3_SIGNOFF_RUN)

# revision 3's cells with the free spares and the used ones in colours of their own
REV3_ISLANDS_IMAGE := $(REV3_FINAL_DIR)/$(DESIGN)_spares.png

$(REV3_ISLANDS_IMAGE): $(REV3_FINAL_DEF) flow/spares_image.py
	$(or $(PYTHON_EXE),python3) flow/spares_image.py $(REV3_FINAL_DEF) $@ --lef $(KIT_CELL_LEFS) $(KIT_SRAM_LEF) \
		--used $$(sed -n 's/^rev3: [0-9]* spares in use: //p' $(REV3_FLOW)/eco.log | tr -d ',')

rev3-image: $(REV3_ISLANDS_IMAGE)

# the timing models' figures that moved between the base and revision 3
rev3-model-changes: $(SPARES_VIEWS_DIR)/$(DESIGN)_ss.lib $(SPARES_VIEWS_DIR)/$(DESIGN)_ff.lib $(REV3_VIEWS_DIR)/$(DESIGN)_ss.lib $(REV3_VIEWS_DIR)/$(DESIGN)_ff.lib
	for corner in ss ff; do \
		python3 scripts/compare_liberty.py $(SPARES_VIEWS_DIR)/$(DESIGN)_$$corner.lib $(REV3_VIEWS_DIR)/$(DESIGN)_$$corner.lib | sed "s/^/$$corner /"; \
	done
