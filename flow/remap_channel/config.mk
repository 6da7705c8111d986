# Channel partition synthesis

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = remap_channel
export DESIGN_NICKNAME = remap_channel

# Sources
export RTL_FILE_LIST ?= $(PROJECT_ROOT)/rtl/files.f
export VERILOG_FILES ?= $(shell $(PROJECT_ROOT)/flow/rtl_files.sh $(RTL_FILE_LIST) $(DESIGN_NAME))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/remap_channel.sdc

# Macros
export SRAM_NAMES = fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export SYNTH_BLACKBOXES = $(SRAM_NAMES)

# Libraries and corners
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Mapping
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 833
export SYNTH_HIERARCHICAL = 0

export NUM_CORES = 4
