export TOP_DIR := build/top
export TOP_FLOW_DIR := flow/top
export TOP_RESULTS := $(TOP_DIR)
export TOP_REPORTS := $(TOP_DIR)/reports
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: top-synth top-floorplan top-place top top-standin top-image clean-top

# TILE VIEWS
# The tile's abstract is used once the tile flow has written it. TILE_STANDIN=1 swaps in a stand-in
# of the same ports, so the top can be developed before that.
TILE_STANDIN ?= 0
ifeq ($(TILE_STANDIN),1)
export TILE_VIEWS := $(TOP_DIR)/standin
else
export TILE_VIEWS ?= $(TILE_DIR)/views
endif
export TILE_LEF := $(TILE_VIEWS)/sce_tile.lef
export TILE_LIB_SLOW := $(TILE_VIEWS)/sce_tile_slow.lib
export TILE_LIB_FAST := $(TILE_VIEWS)/sce_tile_fast.lib
TILE_VIEW_FILES := $(TILE_LEF) $(TILE_LIB_SLOW)

TILE_STANDIN_SIZE ?= 96.282 114.480

top-standin:
	@$(STAGE) $(TOP_DIR)/standin.stamp "$(TOP_FLOW_DIR)/tile_standin.tcl" "$(TILE_STANDIN_SIZE)" \
	  tclsh $(TOP_FLOW_DIR)/tile_standin.tcl $(TOP_DIR)/standin $(TILE_STANDIN_SIZE)

# The top waits for the tile's views, which come from its routed database.
ifeq ($(TILE_STANDIN),1)
TOP_TILE_PREREQ ?= top-standin
else
TOP_TILE_PREREQ ?= tile-views
endif

# SETTINGS
# TOP_ABC_AREA=1 with TOP_SYNTH_VT="LVT RVT" maps the requantizers fast enough for 1 GHz, but
# costs about 11,000 cells (see runs/top-p01.rst).
TOP_ABC_AREA ?= 0
TOP_SYNTH_VT ?= LVT RVT SLVT
export TOP_VT := LVT RVT SLVT
export TOP_SETUP_MARGIN ?= 0
export TOP_PLACE_DENSITY ?= 0.78
export TOP_GPL_TIMING ?= 1
TOP_RTL := $(sort $(wildcard rtl/top/*.sv)) $(filter-out %/sram_64x64_1r1w.sv,$(sort $(wildcard rtl/lib/*.sv)))
TOP_SDC := constraints/sce_top_func.sdc
TOP_TECH := $(TECH_DIR)/dont_use.txt $(TECH_DIR)/wire_rc_top.tcl $(TECH_DIR)/layer_rc.tcl $(TECH_DIR)/layers_top.tcl
TOP_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(CURDIR)/$(TOP_DIR)/orfs \
            NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$$(cat $(CURDIR)/$(TECH_DIR)/dont_use.txt)" \
            TILE_LEF=$(abspath $(TILE_LEF)) TILE_LIB_SLOW=$(abspath $(TILE_LIB_SLOW)) \
            ABC_AREA=$(TOP_ABC_AREA) ASAP7_USE_VT="$(TOP_SYNTH_VT)"
TOP_ORFS_RESULTS := $(TOP_DIR)/orfs/results/asap7/sce_top/base
TOP_ORFS_REPORTS := $(TOP_DIR)/orfs/reports/asap7/sce_top/base
TOP_OPENROAD := DONT_USE_CELLS="$$(cat $(TECH_DIR)/dont_use.txt)" $(OPENROAD)

# TOP STAGES
top-synth: tech $(TOP_TILE_PREREQ)
	@$(STAGE) $(TOP_DIR)/synth.stamp \
	  "$(TOP_RTL) flow/top/config.mk $(TECH_DIR)/dont_use.txt $(TILE_VIEW_FILES) $(TOP_FLOW_DIR)/count_cells.tcl" \
	  "$(NUM_CORES) $(TOP_ABC_AREA) $(TOP_SYNTH_VT)" $(MAKE) --no-print-directory do-top-synth

do-top-synth:
	mkdir -p $(TOP_REPORTS)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $(TOP_DIR)/1_synth.v
	cp $(TOP_ORFS_REPORTS)/synth_stat.txt $(TOP_REPORTS)/synth_stat.txt
	tclsh $(TOP_FLOW_DIR)/count_cells.tcl $(TOP_DIR)/1_synth.v | tee $(TOP_REPORTS)/synth_count.txt

top-floorplan: top-synth
	@$(STAGE) $(TOP_DIR)/floorplan.stamp \
	  "$(TOP_DIR)/1_synth.v $(TOP_FLOW_DIR)/floorplan.tcl $(TOP_FLOW_DIR)/pdn.tcl $(TOP_FLOW_DIR)/libraries.tcl \
	   flow/tile/scan_swap.tcl $(TOP_SDC) $(TOP_TECH) $(TILE_VIEW_FILES)" \
	  "$(TILE_VIEWS)" $(MAKE) --no-print-directory do-top-floorplan

do-top-floorplan:
	mkdir -p $(TOP_DIR)/logs $(TOP_REPORTS)
	TOP_NETLIST=$(TOP_DIR)/1_synth.v TOP_SDC=$(TOP_SDC) \
	  $(TOP_OPENROAD) -log $(TOP_DIR)/logs/2_floorplan.log $(TOP_FLOW_DIR)/floorplan.tcl

top-place: top-floorplan
	@$(STAGE) $(TOP_DIR)/place.stamp \
	  "$(TOP_DIR)/2_floorplan.odb $(TOP_FLOW_DIR)/place.tcl $(TOP_FLOW_DIR)/scan_stitch.tcl $(TOP_FLOW_DIR)/report.tcl \
	   $(TOP_FLOW_DIR)/libraries.tcl $(TOP_SDC) $(TOP_TECH) $(TILE_VIEW_FILES)" \
	  "$(TOP_PLACE_DENSITY) $(TOP_GPL_TIMING) $(TOP_SETUP_MARGIN)" $(MAKE) --no-print-directory do-top-place

do-top-place:
	TOP_SDC=$(TOP_SDC) $(TOP_OPENROAD) -log $(TOP_DIR)/logs/3_place.log $(TOP_FLOW_DIR)/place.tcl
	TOP_SDC=$(TOP_SDC) REPORT_DB=$(TOP_DIR)/3_place.odb REPORT_NAME=3_place \
	  $(TOP_OPENROAD) -log $(TOP_DIR)/logs/3_place_report.log $(TOP_FLOW_DIR)/report.tcl
	$(MAKE) --no-print-directory top-image

top-image:
	$(PYTHON_EXE) flow/tile/layout_image.py --def $(TOP_DIR)/3_place.def --out $(TOP_REPORTS)/3_place.png

top: top-place

clean-top:
	rm -rf $(TOP_DIR)
