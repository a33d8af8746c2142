export TOP_DIR := build/top
export TOP_FLOW_DIR := flow/top
export TOP_RESULTS := $(TOP_DIR)
export TOP_REPORTS := $(TOP_DIR)/reports
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: top-synth top-floorplan top-place top top-standin top-image clean-top \
        top-cts-tree top-cts top-global-route top-route top-eco top-trim top-final top-views \
        do-top-cts-tree do-top-cts do-top-global-route do-top-route do-top-eco do-top-trim do-top-final do-top-views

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
export TILE_LIB_TYPICAL := $(TILE_VIEWS)/sce_tile_typical.lib
export TILE_LIB_FAST := $(TILE_VIEWS)/sce_tile_fast.lib
TILE_VIEW_FILES := $(TILE_LEF) $(TILE_LIB_SLOW)
TILE_CORNER_FILES := $(TILE_VIEW_FILES) $(TILE_LIB_TYPICAL) $(TILE_LIB_FAST) \
                     $(foreach corner,slow typical fast,$(TILE_VIEWS)/sce_tile_$(corner)_insertion.txt)

# The stand-in has no layout, so the top's GDS then holds an empty tile cell.
ifeq ($(TILE_STANDIN),1)
TILE_GDS :=
else
TILE_GDS ?= $(TILE_DIR)/final.gds
endif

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
# Repeaters on the strip: BUFx6f every 150 um on M6 (doc/plan.rst, Long nets and repeaters)
export TOP_MAX_WIRE_LENGTH ?= 150
export TOP_REPEATER_SIZE ?= 6
export TOP_GATE_GROUP_GAP ?= 40
export TOP_GATE_GROUP_SIZE ?= 4
TOP_RTL := $(sort $(wildcard rtl/top/*.sv)) $(filter-out %/sram_64x64_1r1w.sv,$(sort $(wildcard rtl/lib/*.sv)))
TOP_SDC := constraints/sce_top_func.sdc
TOP_TECH := $(TECH_DIR)/dont_use.txt $(TECH_DIR)/wire_rc_top.tcl $(TECH_DIR)/layer_rc_top.tcl $(TECH_DIR)/layers_top.tcl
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
	   $(TOP_FLOW_DIR)/long_nets.tcl \
	   $(TOP_FLOW_DIR)/libraries.tcl $(TOP_SDC) $(TOP_TECH) $(TILE_VIEW_FILES)" \
	  "$(TOP_PLACE_DENSITY) $(TOP_GPL_TIMING) $(TOP_SETUP_MARGIN) $(TOP_MAX_WIRE_LENGTH) $(TOP_REPEATER_SIZE) \
	   $(TOP_GATE_GROUP_GAP) $(TOP_GATE_GROUP_SIZE)" $(MAKE) --no-print-directory do-top-place

do-top-place:
	TOP_SDC=$(TOP_SDC) $(TOP_OPENROAD) -log $(TOP_DIR)/logs/3_place.log $(TOP_FLOW_DIR)/place.tcl
	TOP_SDC=$(TOP_SDC) REPORT_DB=$(TOP_DIR)/3_place.odb REPORT_NAME=3_place \
	  $(TOP_OPENROAD) -log $(TOP_DIR)/logs/3_place_report.log $(TOP_FLOW_DIR)/report.tcl
	$(MAKE) --no-print-directory top-image

top-image:
	$(PYTHON_EXE) flow/tile/layout_image.py --def $(TOP_DIR)/3_place.def --out $(TOP_REPORTS)/3_place.png

# CLOCK TREE AND ROUTING SETTINGS
export TOP_CTS_GATE_CELL ?= ICGx4_ASAP7_75t_L
export TOP_CTS_CLUSTER_SIZE ?= 12
export TOP_CTS_CLUSTER_DIAMETER ?= 10
# Leaf drivers are delayed up to the arrival of all but the latest 5% of the registers, in steps of
# one delay buffer (about 15 ps at SS).
export TOP_CTS_DELAY_CELL ?= BUFx2_ASAP7_75t_L
export TOP_CTS_DELAY_STEP ?= 15
export TOP_CTS_LEAF_SHARE ?= 0.95
# The clock wire per um with which the level balance estimates the top's trees and the tile trunk
# (kohm/um, fF/um). Fitted on top-r10's final database, whose clock network the flow's estimate
# reads unchanged from the tree stage: with the extracted SPEF the top's registers came at a mean
# of 489.8 ps (SS) and 284.2 ps (FF) and the tiles' clock pins at 263.2 and 164.9 ps. The platform
# figures of M5 read the trees 25.8 and 14.1 ps late, those of M6 read the trunk 8.7 ps early at
# both corners; these values read the trees within 1.7 ps and the pins within 1.3 ps at both
# corners (scripts/clock_rc_probe.tcl, runs/top-r11.rst).
export TOP_CLOCK_TREE_RC ?= 0.0155 0.148
export TOP_CLOCK_TRUNK_RC ?= 0.0152 0.126
# The scan reorder at the tree stage charges a link between leaf groups whose capture clock comes
# after its launch at FF this many um of distance a ps (flow/top/scan_reorder.tcl).
export TOP_SCAN_SKEW_WEIGHT ?= 10
# Useful skew on the register-copy hops of the settings pipeline, ps at FF from the median register
# (flow/top/leaf_trim.tcl, runs/top-t10.rst): the capture trees come earlier than the launch trees.
# Only these gates' leaf groups are trimmed, and an FF error weighs twice an SS error.
export TOP_CTS_TRIM_OFFSETS ?= u_pkt_decoder.g_staged* 10 u_sce_ctrl.u_settings_clock_gate* -10
export TOP_CTS_TRIM_ONLY_OFFSETS ?= 1
export TOP_CTS_TRIM_FF_WEIGHT ?= 2
# Setup margins from the largest slack loss to the next stage among the endpoints within 100 ps of
# failing, on top-r04 (doc/plan.rst, Stage margins)
export TOP_CTS_SETUP_MARGIN ?= 70
export TOP_HOLD_MARGIN ?= 10
export TOP_ROUTE_ADJUSTMENTS ?= M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25
export TOP_GRT_SETUP_MARGIN ?= 85
export TOP_GRT_SLEW_MARGIN ?= 25
# fastroute or cugr, the router of every global route in the stage
export TOP_GRT_ROUTER ?= fastroute
TOP_CLOCK := $(TOP_FLOW_DIR)/clock_procs.tcl $(TOP_FLOW_DIR)/clock_report.tcl $(TOP_FLOW_DIR)/repair_setup.tcl \
             $(TOP_FLOW_DIR)/libraries.tcl $(TECH_DIR)/cts_buffers.txt

# CLOCK TREE
# The tree is built in one session at SS. The levels are balanced and the timing repaired in a second
# session that sees SS and FF together.
top-cts-tree: top-place
	@$(STAGE) $(TOP_DIR)/cts_tree.stamp \
	  "$(TOP_DIR)/3_place.odb $(TOP_FLOW_DIR)/cts.tcl $(TOP_CLOCK) $(TOP_SDC) $(TOP_TECH) $(TILE_VIEW_FILES)" \
	  "$(TOP_CTS_GATE_CELL) $(TOP_CTS_CLUSTER_SIZE) $(TOP_CTS_CLUSTER_DIAMETER) $(TOP_CTS_DELAY_CELL) \
	   $(TOP_CTS_DELAY_STEP) $(TOP_CTS_LEAF_SHARE) $(TOP_MAX_WIRE_LENGTH)" \
	  $(MAKE) --no-print-directory do-top-cts-tree

do-top-cts-tree:
	TOP_SDC=$(TOP_SDC) $(TOP_OPENROAD) -log $(TOP_DIR)/logs/4_1_cts.log $(TOP_FLOW_DIR)/cts.tcl

top-cts: top-cts-tree
	@$(STAGE) $(TOP_DIR)/cts.stamp \
	  "$(TOP_DIR)/4_1_cts.odb $(TOP_FLOW_DIR)/cts_repair.tcl $(TOP_FLOW_DIR)/leaf_trim.tcl $(TOP_FLOW_DIR)/scan_reorder.tcl $(TOP_REPORTS)/scan_chains.txt $(TOP_CLOCK) $(TOP_SDC) $(TOP_TECH) $(TILE_CORNER_FILES)" \
	  "$(TOP_CTS_DELAY_CELL) $(TOP_CTS_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(TOP_CLOCK_TREE_RC) $(TOP_CLOCK_TRUNK_RC) $(TOP_SCAN_SKEW_WEIGHT) \
	   $(TOP_CTS_TRIM_OFFSETS) $(TOP_CTS_TRIM_ONLY_OFFSETS) $(TOP_CTS_TRIM_FF_WEIGHT)" \
	  $(MAKE) --no-print-directory do-top-cts

do-top-cts:
	TOP_SDC=$(TOP_SDC) TOP_CORNERS="slow fast" \
	  $(TOP_OPENROAD) -log $(TOP_DIR)/logs/4_cts.log $(TOP_FLOW_DIR)/cts_repair.tcl

# ROUTING
top-global-route: top-cts
	@$(STAGE) $(TOP_DIR)/global_route.stamp \
	  "$(TOP_DIR)/4_cts.odb $(TOP_FLOW_DIR)/global_route.tcl $(TOP_FLOW_DIR)/long_nets.tcl $(TOP_CLOCK) $(TOP_SDC) $(TOP_TECH) $(TILE_CORNER_FILES)" \
	  "$(TOP_ROUTE_ADJUSTMENTS) $(TOP_GRT_SETUP_MARGIN) $(TOP_GRT_SLEW_MARGIN) $(TOP_HOLD_MARGIN) \
	   $(TOP_MAX_WIRE_LENGTH) $(TOP_REPEATER_SIZE) $(TOP_GRT_ROUTER)" \
	  $(MAKE) --no-print-directory do-top-global-route

do-top-global-route:
	TOP_SDC=$(TOP_SDC) TOP_CORNERS="slow fast" \
	  $(TOP_OPENROAD) -log $(TOP_DIR)/logs/5_1_grt.log $(TOP_FLOW_DIR)/global_route.tcl

top-route: top-global-route
	@$(STAGE) $(TOP_DIR)/route.stamp \
	  "$(TOP_DIR)/5_1_grt.odb $(TOP_FLOW_DIR)/detail_route.tcl $(TOP_FLOW_DIR)/libraries.tcl $(TOP_TECH) $(TILE_VIEW_FILES)" "" \
	  $(MAKE) --no-print-directory do-top-route

do-top-route:
	$(TOP_OPENROAD) -log $(TOP_DIR)/logs/5_route.log $(TOP_FLOW_DIR)/detail_route.tcl

# ECO
# The violations that extraction shows are repaired on the routed database. The detailed router has
# no incremental mode, so the stage routes every net again inside the guides, which global route
# keeps for every net that the repair leaves alone (flow/top/eco.tcl, runs/top-e04.rst).
TOP_FINAL_FROM ?= 5_trim
export TOP_ECO_SLEW_MARGIN ?= 25
export TOP_ECO_SETUP_MARGIN ?= 10
export TOP_ECO_HOLD_MARGIN ?= 10
# Register clock slew above which a leaf net is split (flow/top/eco.tcl): sign-off allows 60 ps at TT,
# which the extraction reads about 2 ps higher at SS, and the ECO routes the die again; 45 ps leaves a
# quarter of the limit for that.
export TOP_ECO_CLOCK_SLEW ?= 45

top-eco: top-route
	@$(STAGE) $(TOP_DIR)/eco.stamp \
	  "$(TOP_DIR)/5_route.odb $(TOP_FLOW_DIR)/eco.tcl $(TOP_CLOCK) $(TOP_SDC) $(TOP_TECH) $(TILE_CORNER_FILES)" \
	  "$(TOP_ROUTE_ADJUSTMENTS) $(TOP_ECO_SLEW_MARGIN) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_CLOCK_SLEW)" $(MAKE) --no-print-directory do-top-eco

do-top-eco:
	TOP_SDC=$(TOP_SDC) TOP_CORNERS="slow fast" \
	  $(TOP_OPENROAD) -log $(TOP_DIR)/logs/5_3_eco.log $(TOP_FLOW_DIR)/eco.tcl

# HOLD TRIM
# The ECO's second route moves the clock leaf wires, and with them hold by up to 14 ps (top-r16).
# The stage reads the routed ECO database's extraction and mends the hold paths under the margin by
# threshold voltage swaps, which change no wire (flow/top/hold_trim.tcl). On top-r16 the final
# stage's report and sign-off read the same worst hold, -4.2 ps.
export TOP_TRIM_HOLD_MARGIN ?= 5
export TOP_TRIM_SETUP_FLOOR ?= 20

top-trim: top-eco
	@$(STAGE) $(TOP_DIR)/trim.stamp \
	  "$(TOP_DIR)/5_eco.odb $(TOP_FLOW_DIR)/hold_trim.tcl $(TOP_FLOW_DIR)/hold_trim_apply.tcl $(TOP_CLOCK) $(TOP_SDC) $(TOP_TECH) $(TILE_CORNER_FILES)" \
	  "$(TOP_TRIM_HOLD_MARGIN) $(TOP_TRIM_SETUP_FLOOR)" $(MAKE) --no-print-directory do-top-trim

do-top-trim:
	TOP_SDC=$(TOP_SDC) TOP_CORNERS="slow fast" \
	  $(TOP_OPENROAD) -log $(TOP_DIR)/logs/5_4_trim.log $(TOP_FLOW_DIR)/hold_trim.tcl
	$(TOP_OPENROAD) -log $(TOP_DIR)/logs/5_4_trim_apply.log $(TOP_FLOW_DIR)/hold_trim_apply.tcl

# FINAL LAYOUT
# The stream keeps the cells as instances and takes the tile's own GDS. The kit has no layout of the
# RAM, nor the tile of its register files.
TOP_LYT := $(TOP_DIR)/klayout.lyt
TOP_GDS_CELLS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) $(TILE_GDS)
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(abspath $(TILE_LEF))
TOP_GDS_EMPTY := fake.*$(if $(TILE_GDS),,|sce_tile)

top-final: $(if $(filter 5_trim,$(TOP_FINAL_FROM)),top-trim,$(if $(filter 5_eco,$(TOP_FINAL_FROM)),top-eco,top-route))
	@$(STAGE) $(TOP_DIR)/final.stamp \
	  "$(TOP_DIR)/$(TOP_FINAL_FROM).odb $(TOP_FLOW_DIR)/final.tcl $(TOP_FLOW_DIR)/final_report.tcl $(TOP_CLOCK) \
	   constraints/sce_top_func.sdc constraints/sce_top_shift.sdc $(TOP_TECH) \
	   $(TILE_CORNER_FILES) $(TILE_GDS)" \
	  "$(TOP_GRT_SETUP_MARGIN) $(TOP_GDS_EMPTY)" $(MAKE) --no-print-directory do-top-final

do-top-final:
	TOP_FINAL_FROM=$(TOP_FINAL_FROM) $(TOP_OPENROAD) -log $(TOP_DIR)/logs/6_final.log $(TOP_FLOW_DIR)/final.tcl
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(TOP_LYT) \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP_DIR)
	GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' klayout -zz -rd design_name=sce_top -rd in_def=$(TOP_DIR)/final.def \
	  -rd in_files="$(TOP_GDS_CELLS)" -rd seal_file="" -rd out_file=$(TOP_DIR)/final.gds \
	  -rd tech_file=$(TOP_LYT) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_DIR)/logs/6_stream.log
	for run in func:slow func:fast shift:slow shift:fast; do \
	  REPORT_MODE=$${run%:*} TOP_CORNERS=$${run#*:} \
	    $(TOP_OPENROAD) -log $(TOP_DIR)/logs/6_report_$${run/:/_}.log $(TOP_FLOW_DIR)/final_report.tcl || exit 1; \
	done
	$(PYTHON_EXE) flow/tile/layout_image.py --def $(TOP_DIR)/final.def --out $(TOP_REPORTS)/6_final.png

# VIEWS
# Each view is written in a session of its own, with only its corner loaded.
top-views: top-final
	@$(STAGE) $(TOP_DIR)/views.stamp \
	  "$(TOP_DIR)/final.odb $(TOP_DIR)/final_slow.spef $(TOP_FLOW_DIR)/views.tcl $(TOP_FLOW_DIR)/libraries.tcl \
	   constraints/sce_top_func.sdc constraints/sce_top_shift.sdc $(TILE_CORNER_FILES)" "" \
	  $(MAKE) --no-print-directory do-top-views

do-top-views:
	for corner in slow typical fast; do \
	  TOP_SDC=$(TOP_SDC) TOP_CORNERS=$$corner \
	    $(TOP_OPENROAD) -log $(TOP_DIR)/logs/views_$$corner.log $(TOP_FLOW_DIR)/views.tcl || exit 1; \
	done

top: top-place

clean-top:
	rm -rf $(TOP_DIR)
