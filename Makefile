SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)
NUM_CORES ?= 12
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
STAGE := flow/run_stage.sh

export TECH_DIR := build/tech
export TILE_DIR := build/tile

.PHONY: all tech tile-synth tile-floorplan tile-global-place tile-place tile tile-image tile-route-probe tile-views \
        tile-cts tile-global-route tile-route tile-final tile-signoff \
        do-tile-cts do-tile-global-route do-tile-route do-tile-final do-tile-views \
        check-tile-floorplan check-floorplan-broken check-tile-vt check-vt-broken ci-flow ci clean-tile \
        do-tile-synth do-tile-floorplan do-tile-global-place do-tile-place

all: tile

# TECHNOLOGY
TECH_INPUTS := flow/tech/make_tech.py \
               $(FLOW_HOME)/platforms/asap7/config.mk \
               $(FLOW_HOME)/platforms/asap7/setRC.tcl flow/tech/rc_fit_tile.tcl flow/tech/rc_fit_top.tcl
TECH_FILES := $(TECH_DIR)/dont_use.txt $(TECH_DIR)/vt.tcl $(TECH_DIR)/layers_tile.tcl \
              $(TECH_DIR)/wire_rc_tile.tcl $(TECH_DIR)/layer_rc_tile.tcl

tech:
	@$(STAGE) $(TECH_DIR)/tech.stamp "$(TECH_INPUTS)" "" \
	  $(PYTHON) flow/tech/make_tech.py --out $(TECH_DIR)

# TILE SETTINGS
export TILE_UTILIZATION ?= 0.52
# Cell area on the final database over the scan netlist's. tile-r01 grew from 3,014 to 3,743 um2
# (tree, hold buffers, repair), so a core sized at 1.10 ended at 56.3% against 52%.
export TILE_GROWTH ?= 1.24
# Height over width. The top's die is five times its height, and its west logic block needs about
# 13,000 um2 beside four tiles and three RAM columns, which a 1.19 tile (about 92 x 109 um) leaves.
export TILE_ASPECT ?= 1.19
export TILE_MARGIN ?= 0.54
export TILE_PIN_CHANNEL ?= 6.0
export TILE_PIN_PITCH ?= 0.48
export TILE_HALO ?= 1.0
export TILE_PLACE_DENSITY ?= 0.62
export TILE_SETUP_MARGIN ?= 50
export TILE_CTS_GATE_CELL ?= ICGx4_ASAP7_75t_L
export TILE_CTS_CLUSTER_SIZE ?= 12
export TILE_CTS_CLUSTER_DIAMETER ?= 10
export TILE_CTS_SETUP_MARGIN ?= 30
export TILE_HOLD_MARGIN ?= 15
export TILE_ROUTE_ADJUSTMENTS ?= M2 0.25 M3 0.25 M4 0.25 M5 0.25
export TILE_GRT_SETUP_MARGIN ?= 30
export TILE_FAST_SLEW_MARGIN ?= 20

TILE_RTL := $(sort $(wildcard rtl/tile/*.sv)) rtl/lib/clock_gate.sv rtl/lib/sram_64x64_1r1w.sv
TILE_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk WORK_HOME=$(CURDIR)/$(TILE_DIR)/orfs \
             NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$$(cat $(CURDIR)/$(TECH_DIR)/dont_use.txt)"
TILE_ORFS_RESULTS := $(TILE_DIR)/orfs/results/asap7/sce_tile/base
TILE_ORFS_REPORTS := $(TILE_DIR)/orfs/reports/asap7/sce_tile/base
TILE_LOAD := flow/tile/load.tcl $(TECH_FILES)
TILE_FLOORPLAN_SETTINGS := $(TILE_UTILIZATION) $(TILE_GROWTH) $(TILE_ASPECT) $(TILE_MARGIN) \
                           $(TILE_PIN_CHANNEL) $(TILE_PIN_PITCH) $(TILE_HALO)
TILE_CHECK := $(PYTHON) scripts/check_floorplan.py --level tile --utilization $(TILE_UTILIZATION) \
              --pin-channel $(TILE_PIN_CHANNEL) --halo $(TILE_HALO) --chains 2 \
              --pin-layer M4 --pin-side west --supply-layer M5 --top-layer M5 \
              --chain-listing $(TILE_DIR)/scan_chains.txt

# TILE STAGES
tile-synth: tech
	@$(STAGE) $(TILE_DIR)/synth.stamp \
	  "$(TILE_RTL) flow/tile/config.mk constraints/sce_tile_func.sdc $(TECH_DIR)/dont_use.txt" \
	  "$(NUM_CORES)" $(MAKE) --no-print-directory do-tile-synth

do-tile-synth:
	mkdir -p $(TILE_DIR)/reports
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth
	cp $(TILE_ORFS_RESULTS)/1_2_yosys.v $(TILE_DIR)/1_synth.v
	cp $(TILE_ORFS_REPORTS)/synth_stat.txt $(TILE_DIR)/reports/synth_stat.txt
	$(PYTHON) flow/tile/count_cells.py $(TILE_DIR)/reports/synth_stat.txt | tee $(TILE_DIR)/reports/synth_count.txt

tile-floorplan: tile-synth
	@$(STAGE) $(TILE_DIR)/floorplan.stamp \
	  "$(TILE_DIR)/1_synth.v flow/tile/floorplan.tcl flow/tile/pdn.tcl flow/tile/scan_swap.tcl \
	   constraints/sce_tile_func.sdc $(TILE_LOAD)" \
	  "$(TILE_FLOORPLAN_SETTINGS)" $(MAKE) --no-print-directory do-tile-floorplan

do-tile-floorplan:
	mkdir -p $(TILE_DIR)/logs
	$(OPENROAD) flow/tile/floorplan.tcl 2>&1 | tee $(TILE_DIR)/logs/2_floorplan.log

tile-global-place: tile-floorplan
	@$(STAGE) $(TILE_DIR)/global_place.stamp \
	  "$(TILE_DIR)/2_floorplan.odb flow/tile/global_place.tcl flow/tile/scan_stitch.tcl \
	   constraints/sce_tile_func.sdc $(TILE_LOAD)" \
	  "$(TILE_PLACE_DENSITY)" $(MAKE) --no-print-directory do-tile-global-place

do-tile-global-place:
	$(OPENROAD) flow/tile/global_place.tcl 2>&1 | tee $(TILE_DIR)/logs/3_1_global_place.log

tile-place: tile-global-place
	@$(STAGE) $(TILE_DIR)/place.stamp \
	  "$(TILE_DIR)/3_1_global_place.odb flow/tile/place.tcl flow/tile/report.tcl \
	   constraints/sce_tile_func.sdc $(TILE_LOAD) flow/tech/check_vt.tcl" \
	  "$(TILE_SETUP_MARGIN)" $(MAKE) --no-print-directory do-tile-place

do-tile-place:
	$(OPENROAD) flow/tile/place.tcl 2>&1 | tee $(TILE_DIR)/logs/3_place.log
	for run in func:SS shift:SS func:FF; do \
	  REPORT_DB=$(TILE_DIR)/3_place.odb REPORT_NAME=3_place REPORT_MODE=$${run%:*} LOAD_CORNER=$${run#*:} \
	    $(OPENROAD) flow/tile/report.tcl 2>&1 | tee $(TILE_DIR)/logs/3_place_report_$${run/:/_}.log || exit 1; \
	done
	$(MAKE) --no-print-directory tile-image

# The picture needs klayout's Python module, which PYTHON_EXE has.
tile-image:
	$(PYTHON_EXE) flow/tile/layout_image.py --def $(TILE_DIR)/3_place.def \
	  --out $(TILE_DIR)/reports/3_place.png

tile: tile-place check-tile-floorplan

# An early global route of the placed tile, outside the stage chain.
tile-route-probe: tile-place
	$(OPENROAD) flow/tile/route_probe.tcl 2>&1 | tee $(TILE_DIR)/logs/route_probe.log

tile-cts: tile-place
	@$(STAGE) $(TILE_DIR)/cts.stamp \
	  "$(TILE_DIR)/3_place.odb flow/tile/cts.tcl flow/tile/cts_repair.tcl flow/tile/clock_report.tcl \
	   flow/tile/load_corners.tcl constraints/sce_tile_func.sdc $(TILE_LOAD) $(TECH_DIR)/cts_buffers.txt" \
	  "$(TILE_CTS_GATE_CELL) $(TILE_CTS_CLUSTER_SIZE) $(TILE_CTS_CLUSTER_DIAMETER) $(TILE_CTS_SETUP_MARGIN) $(TILE_HOLD_MARGIN)" \
	  $(MAKE) --no-print-directory do-tile-cts

do-tile-cts:
	$(OPENROAD) flow/tile/cts.tcl 2>&1 | tee $(TILE_DIR)/logs/4_1_cts.log
	$(OPENROAD) flow/tile/cts_repair.tcl 2>&1 | tee $(TILE_DIR)/logs/4_cts.log

tile-global-route: tile-cts
	@$(STAGE) $(TILE_DIR)/global_route.stamp \
	  "$(TILE_DIR)/4_cts.odb flow/tile/global_route.tcl flow/tile/clock_report.tcl flow/tile/load_corners.tcl \
	   flow/tile/slew_fast.tcl constraints/sce_tile_func.sdc $(TILE_LOAD)" \
	  "$(TILE_ROUTE_ADJUSTMENTS) $(TILE_GRT_SETUP_MARGIN) $(TILE_HOLD_MARGIN) $(TILE_FAST_SLEW_MARGIN)" \
	  $(MAKE) --no-print-directory do-tile-global-route

do-tile-global-route:
	$(OPENROAD) flow/tile/global_route.tcl 2>&1 | tee $(TILE_DIR)/logs/5_1_grt.log
	LOAD_CORNER=FF $(OPENROAD) flow/tile/slew_fast.tcl 2>&1 | tee $(TILE_DIR)/logs/5_2_slew_fast.log

tile-route: tile-global-route
	@$(STAGE) $(TILE_DIR)/route.stamp "$(TILE_DIR)/5_1_grt.odb flow/tile/detail_route.tcl $(TILE_LOAD)" "" \
	  $(MAKE) --no-print-directory do-tile-route

do-tile-route:
	$(OPENROAD) flow/tile/detail_route.tcl 2>&1 | tee $(TILE_DIR)/logs/5_route.log

# The stream keeps the cells as instances. The register file has no layout in the kit.
TILE_LYT := $(TILE_DIR)/klayout.lyt
TILE_GDS_CELLS := $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
TILE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
             $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
             $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

tile-final: tile-route
	@$(STAGE) $(TILE_DIR)/final.stamp \
	  "$(TILE_DIR)/5_route.odb flow/tile/final.tcl flow/tile/final_report.tcl flow/tile/stage_margin.py \
	   constraints/sce_tile_func.sdc constraints/sce_tile_shift.sdc $(TILE_LOAD)" \
	  "$(TILE_GRT_SETUP_MARGIN)" $(MAKE) --no-print-directory do-tile-final

do-tile-final:
	$(OPENROAD) flow/tile/final.tcl 2>&1 | tee $(TILE_DIR)/logs/6_final.log
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(TILE_LYT) \
	  --lef-files $(TILE_LEFS) --reference-dir $(TILE_DIR)
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=sce_tile -rd in_def=$(TILE_DIR)/final.def \
	  -rd in_files="$(TILE_GDS_CELLS)" -rd seal_file="" -rd out_file=$(TILE_DIR)/final.gds \
	  -rd tech_file=$(TILE_LYT) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE_DIR)/logs/6_stream.log
	for run in func:SS func:FF shift:SS shift:FF; do \
	  REPORT_MODE=$${run%:*} LOAD_CORNER=$${run#*:} \
	    $(OPENROAD) flow/tile/final_report.tcl 2>&1 | tee $(TILE_DIR)/logs/6_report_$${run/:/_}.log || exit 1; \
	done
	$(PYTHON) flow/tile/stage_margin.py --margin $(TILE_GRT_SETUP_MARGIN) \
	  --global-route $(TILE_DIR)/reports/5_1_grt_endpoints.txt \
	  --extracted $(TILE_DIR)/reports/6_final_func_SS_endpoints.txt $(TILE_DIR)/reports/6_final_func_FF_endpoints.txt \
	  | tee $(TILE_DIR)/reports/6_stage_margin.txt
	$(PYTHON_EXE) flow/tile/layout_image.py --def $(TILE_DIR)/final.def --out $(TILE_DIR)/reports/6_final.png --size 800

# VIEWS
# Each view is written in a session of its own, with only its corner loaded.
tile-views: tile-final
	@$(STAGE) $(TILE_DIR)/views.stamp \
	  "$(TILE_DIR)/final.odb flow/tile/views.tcl constraints/sce_tile_func.sdc $(TILE_LOAD)" "" \
	  $(MAKE) --no-print-directory do-tile-views

do-tile-views:
	for corner in SS TT FF; do \
	  VIEWS_DB=$(TILE_DIR)/final.odb LOAD_CORNER=$$corner \
	    $(OPENROAD) flow/tile/views.tcl 2>&1 | tee $(TILE_DIR)/logs/views_$$corner.log || exit 1; \
	done

tile-signoff: tile-views
	signoff run signoff/sce_tile.toml -j $(SIGNOFF_JOBS) -D tile_dir=$(TILE_DIR) $(SIGNOFF_ARGS) --out build/signoff/tile

# FLOORPLAN CHECKS
check-tile-floorplan: tile-place
	$(TILE_CHECK) --odb $(TILE_DIR)/3_place.odb

# The check must fail on a copy with a turned macro, a narrowed pin channel and a broken chain.
check-floorplan-broken: tile-global-place
	$(OPENROAD) flow/tile/break_floorplan.tcl 2>&1 | tee $(TILE_DIR)/logs/broken.log
	if $(TILE_CHECK) --odb $(TILE_DIR)/broken.odb > $(TILE_DIR)/reports/broken_check.txt; then \
	  echo "check_floorplan passed a broken floorplan"; exit 1; fi
	grep -q "FAIL orientation" $(TILE_DIR)/reports/broken_check.txt
	grep -q "FAIL channel" $(TILE_DIR)/reports/broken_check.txt
	grep -q "FAIL chain" $(TILE_DIR)/reports/broken_check.txt
	@echo "check_floorplan failed the broken copy as expected"

# THRESHOLD CHECK
check-tile-vt: tile-global-place
	TECH_DIR=$(TECH_DIR) VT_DB=$(TILE_DIR)/3_1_global_place.odb $(OPENROAD) flow/tech/check_vt.tcl

# The check must fail on a copy with every cell that has an SLVT twin swapped to it.
check-vt-broken: tile-global-place
	$(OPENROAD) flow/tile/break_vt.tcl 2>&1 | tee $(TILE_DIR)/logs/broken_vt.log
	if TECH_DIR=$(TECH_DIR) VT_DB=$(TILE_DIR)/broken_vt.odb $(OPENROAD) flow/tech/check_vt.tcl; then \
	  echo "check_vt passed a broken database"; exit 1; fi
	@echo "check_vt failed the broken copy as expected"

# CI
ci-flow: tile-global-place
	for mode in func shift; do \
	  CHECK_MODE=$$mode CHECK_STAGE=global CHECK_DB=$(TILE_DIR)/3_1_global_place.odb \
	    $(OPENROAD) flow/tile/ci_checks.tcl 2>&1 | tee $(TILE_DIR)/logs/ci_checks_$$mode.log || exit 1; \
	done
	$(TILE_CHECK) --stage global --odb $(TILE_DIR)/3_1_global_place.odb
	$(MAKE) --no-print-directory check-tile-vt check-floorplan-broken check-vt-broken
	signoff run signoff/sce_tile.toml --early $(TILE_DIR)/3_1_global_place.odb

ci: ci-flow

clean-tile:
	rm -rf $(TILE_DIR)

-include flow/top/top.mk
-include flow/ci.mk
-include flow/own.mk
