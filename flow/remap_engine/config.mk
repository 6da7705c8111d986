# Engine top synthesis

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = remap_engine
export DESIGN_NICKNAME = remap_engine

# Sources
export RTL_FILE_LIST ?= $(PROJECT_ROOT)/rtl/files.f
export VERILOG_FILES ?= $(shell $(PROJECT_ROOT)/flow/rtl_files.sh $(RTL_FILE_LIST) $(DESIGN_NAME))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/remap_engine.sdc

# Macros
# The channel's sources define its ports, and they name the channel's SRAMs, so the
# Liberty of both SRAMs is read although only fakeram7_64x256 stands at this level.
export SRAM_NAMES = fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# The channel partition is hardened on its own and placed here four times.
export SYNTH_BLACKBOXES = $(SRAM_NAMES) remap_channel
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/remap_engine/synth_canonicalize.tcl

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
