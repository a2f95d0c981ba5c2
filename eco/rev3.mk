# revision 3
# Revision 2's patched sources with the revision 3 patches under eco/ applied on top, in patch
# order, to a copy under build/rev3/src. rtl/, model/, tb/ and tests/ stay as released.
REV3_DIR := $(BUILD)/rev3
REV3_SRC := $(REV3_DIR)/src
REV3_PATCHES := $(foreach part,rtl model tb unit,$(wildcard eco/rev3_$(part).patch))
REV3_CONFIG := signoff/$(DESIGN)_rev3.toml

$(shell mkdir -p $(REV3_DIR))

$(REV3_DIR)/sources.sha256: $(REV2_DIR)/sources.sha256 $(REV3_PATCHES) FORCE
	@$(call stamp,$@,$(REV2_DIR)/sources.sha256 $(REV3_PATCHES),$(REV3_PATCHES))

$(REV3_SRC)/applied: $(REV3_DIR)/sources.sha256 $(REV2_SRC)/applied
	rm -rf $(REV3_SRC) $(REV3_SRC).new
	cp -r $(REV2_SRC) $(REV3_SRC).new
	rm -f $(REV3_SRC).new/applied
	for patch in $(REV3_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(REV3_SRC).new < $$patch; done
	mv $(REV3_SRC).new $(REV3_SRC)
	cp $< $@

rev3-sources: $(REV3_SRC)/applied

# the patched bench, and the patched unit tests through the simulator's interface in tools/sim.mk
rev3-bench: rev3-sources
	signoff run $(REV3_CONFIG) --only lock,design,bench,coverage,mutants -j $(CHECK_THREADS) --out $(SIGNOFF_DIR)/rev3_bench

rev3-ci-checks: rev3-sources
	signoff run $(REV3_CONFIG) --only lock,design,bench -j $(CHECK_THREADS) --out $(SIGNOFF_DIR)/rev3_ci

rev3-control-units: rev3-sources
	SIM_MK=$(CURDIR)/tools/sim.mk $(REV3_SRC)/tests/unit/control_units.sh --short --work $(REV3_DIR)/control

# the csr run of revision 3's bench on revision 2's RTL, where each new test must fail by its own
# message, and on copies of revision 3 without one term of the clear's decode each
rev3-tests-on-rev2: rev2-sources rev3-sources
	eco/rev3_tests_on_rev2.sh

# synthesis of the patched RTL with the release's script and constraints
REV3_SYNTH_DIR := $(REV3_DIR)/synth
REV3_SYNTH_NETLIST := $(REV3_SYNTH_DIR)/$(DESIGN).v
REV3_RTL_FILES := $(patsubst rtl/%,$(REV3_SRC)/rtl/%,$(RTL_FILES))
REV3_SYNTH_INPUTS := $(REV3_RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk

$(REV3_SYNTH_DIR)/inputs.sha256: $(REV3_SRC)/applied FORCE
	@mkdir -p $(REV3_SYNTH_DIR)
	@$(call stamp,$@,$(REV3_SYNTH_INPUTS),$(SYNTH_VERSION) $(KIT_LIBS_SS) $(KIT_SRAM_LIB))

$(REV3_SYNTH_NETLIST): SYNTH_DIR := $(REV3_SYNTH_DIR)
$(REV3_SYNTH_NETLIST): RTL_FILES := $(REV3_RTL_FILES)
$(REV3_SYNTH_NETLIST): $(REV3_SYNTH_DIR)/inputs.sha256
	$(call synth_run,$(REV3_SYNTH_DIR)/synth.log)

rev3-synth: SYNTH_DIR := $(REV3_SYNTH_DIR)
rev3-synth: $(REV3_SYNTH_NETLIST)
	@$(synth_summary)

# equivalence of the synthesized netlist with the patched RTL, as for the release
REV3_EQ_SYNTH := $(REV3_DIR)/eq/synth
REV3_EQ_INPUTS := $(REV3_SYNTH_NETLIST) $(REV3_RTL_FILES) $(call equiv_config,$(REV3_EQ_SYNTH)) tools/tools.mk

$(shell mkdir -p $(REV3_EQ_SYNTH))

$(REV3_EQ_SYNTH)/inputs.sha256: SYNTH_DIR := $(REV3_SYNTH_DIR)
$(REV3_EQ_SYNTH)/inputs.sha256: RTL_FILES := $(REV3_RTL_FILES)
$(REV3_EQ_SYNTH)/inputs.sha256: $(REV3_SYNTH_NETLIST) FORCE
	$(call equiv_write_config,$(REV3_EQ_SYNTH),)
	@$(call stamp,$@,$(REV3_EQ_INPUTS),$(EQUIV_VERSION) $(SYNTH_VERSION))

$(REV3_EQ_SYNTH)/passed: SYNTH_DIR := $(REV3_SYNTH_DIR)
$(REV3_EQ_SYNTH)/passed: RTL_FILES := $(REV3_RTL_FILES)
$(REV3_EQ_SYNTH)/passed: $(REV3_EQ_SYNTH)/inputs.sha256
	$(call equiv_prepare,$(REV3_EQ_SYNTH),$(REV3_SYNTH_NETLIST),)
	$(call equiv_run,$(REV3_EQ_SYNTH))
	cp $< $@

rev3-equiv-synth: $(REV3_EQ_SYNTH)/passed

.PHONY: rev3-sources rev3-bench rev3-ci-checks rev3-control-units rev3-tests-on-rev2 rev3-synth rev3-equiv-synth
