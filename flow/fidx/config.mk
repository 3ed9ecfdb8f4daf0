export DESIGN_NAME     = fidx
export DESIGN_NICKNAME = fidx
export PLATFORM        = asap7

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_BUILD ?= $(PROJECT_ROOT)/build/top
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/slice/views
TOP_SLICE_LEF ?= $(TOP_BUILD)/abstract/fidx_slice.lef
TOP_SLICE_LIB_DIR ?= $(if $(wildcard $(SLICE_VIEWS)/fidx_slice_ss.lib),$(SLICE_VIEWS),$(TOP_BUILD)/abstract)

# sources
# The slice is a hardened block here, known from its Liberty alone, so its RTL and
# the SRAM wrappers that only it uses stay out of the top's synthesis.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/fidx_pkg.sv \
                        $(filter-out %/fidx_ram_1p_256x64.sv %/fidx_ram_2p_128x64.sv, \
                          $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv))) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) \
                        $(PROJECT_ROOT)/rtl/fidx.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/fidx.sdc

# slice views
# The abstract is the top's own (see slice_views.tcl). The Liberty views are the
# slice's once it has written them, else those written beside the abstract.
export ADDITIONAL_LEFS = $(TOP_SLICE_LEF)
export ADDITIONAL_LIBS = $(TOP_SLICE_LIB_DIR)/fidx_slice_ss.lib

# synthesis
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 833
export SYNTH_REPEATABLE_BUILD  = 1
