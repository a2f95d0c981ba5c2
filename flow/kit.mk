# process kit
# The one list of the kit's views. Make exports it, so that synthesis, every
# layout session, the checks and the GDS merge read the same files.
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# $(call kit_libraries,CORNER), every threshold voltage; the cells come ahead of the SRAM,
# since the first library read sets the units
kit_libraries = $(foreach vt,LVT RVT SLVT,$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_,\
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))

KIT_PLATFORM := $(PLATFORM_DIR)
KIT_LIBS_SS := $(call kit_libraries,SS)
KIT_LIBS_FF := $(call kit_libraries,FF)
# the SRAM has a typical view only, which both corners share
KIT_SRAM_LIB := $(KIT_LIB_DIR)/fakeram_256x64.lib
KIT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
KIT_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell

export KIT_PLATFORM KIT_LIBS_SS KIT_LIBS_FF KIT_SRAM_LIB KIT_TECH_LEF KIT_CELL_LEFS KIT_SRAM_LEF KIT_CELL_MODELS

KIT_FILES := $(KIT_LIBS_SS) $(KIT_LIBS_FF) $(KIT_SRAM_LIB) $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF) $(KIT_CELL_GDS)
