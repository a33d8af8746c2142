TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = sce_tile
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES = $(sort $(wildcard $(TILE_ROOT)/rtl/tile/*.sv)) \
                       $(TILE_ROOT)/rtl/lib/clock_gate.sv \
                       $(TILE_ROOT)/rtl/lib/sram_64x64_1r1w.sv
export SDC_FILE = $(TILE_ROOT)/constraints/sce_tile_func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# LIBRARIES
# The first flavour gives the flops, ties and clock buffers. RVT must stay in the list
# because the RTL instantiates ICGx1_ASAP7_75t_R.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# MAPPING
# The stock adder map (FAx1, HAxp5) and the generic ABC pass give slow 8x8 multipliers at
# the slow corner, so both are left out and the liberty ABC pass maps for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0

# Flat synthesis: kept hierarchy gave 6% more cells and a 36% SLVT share, over the cap.
export SYNTH_HIERARCHICAL ?= 0
