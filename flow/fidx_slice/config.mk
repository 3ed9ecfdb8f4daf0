PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = fidx_slice
export DESIGN_NICKNAME = fidx_slice
export PLATFORM = asap7

SLICE_SOURCES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/fidx_pkg.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
                       $(SLICE_SOURCES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/fidx_slice.sdc
export SYNTH_HDL_FRONTEND = slang

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export GDS_ALLOW_EMPTY = fake.*

# synthesis
# The platform maps for the fast corner unless told otherwise. LVT comes first
# because the first flavour gives the flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 833
export NUM_CORES = 6
