TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = sce_top
export PLATFORM = asap7

# SOURCES
# The tile is a hardened block here: its Liberty view makes sce_tile a black box, so none of
# its RTL is read. The register file wrapper belongs to the tile alone.
export VERILOG_FILES = $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv)) \
                       $(filter-out %/sram_64x64_1r1w.sv,$(sort $(wildcard $(TOP_ROOT)/rtl/lib/*.sv)))
export SDC_FILE = $(TOP_ROOT)/constraints/sce_top_func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
# TILE_LEF and TILE_LIB_SLOW come from flow/top/top.mk: the tile's abstract, or the stand-in.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(TILE_LIB_SLOW)

# LIBRARIES
# As in the tile: LVT gives the flops and ties, and RVT must stay for the kit cells that the RTL
# instantiates (ICGx1 and DFFASRHQNx1).
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# MAPPING
# The core clock sets the mapping target. The stock adder map and the generic ABC pass are left
# out, as in the tile, so the liberty ABC pass maps the adders and multipliers for delay.
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0
export SYNTH_HIERARCHICAL = 0
