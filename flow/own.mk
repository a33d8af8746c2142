# OWN CHECKS: RC TABLE, STAGE MARGIN, FLAT TIMING, SCAN SHIFT
OWN_DIR := build/own
RC_CHECK := openroad -python -exit scripts/rc_correlation.py
TILE_RC := --odb $(TILE_DIR)/final.odb --spef $(TILE_DIR)/final.spef --layers "M2 M3 M4 M5"
FLAT_RUN := sta -no_init -exit scripts/flat_timing.tcl
FLAT_TILE := FLAT_DESIGN=sce_tile FLAT_NETLISTS=$(TILE_DIR)/final.v FLAT_BLOCKS= FLAT_SDC=constraints/sce_tile_func.sdc \
             FLAT_REPORTS=$(OWN_DIR)/flat

.PHONY: rc-tile rc-top rc-fit rc-broken vt-final stage-margin-top flat-timing flat-timing-tile flat-timing-broken scan-shift-tile scan-shift-top

rc-tile: tile-final
	mkdir -p $(OWN_DIR)/rc
	$(RC_CHECK) --rc $(TECH_DIR)/layer_rc_tile.tcl $(TILE_RC) --nets-out $(OWN_DIR)/rc/tile_nets.txt \
	  --fit-out $(OWN_DIR)/rc/tile_fit.tcl --fit-csv $(OWN_DIR)/rc/tile_fit.csv | tee $(OWN_DIR)/rc/tile.txt

rc-top: top-final
	mkdir -p $(OWN_DIR)/rc
	$(RC_CHECK) --rc $(TECH_DIR)/layer_rc_top.tcl --odb $(TOP_DIR)/final.odb --spef $(TOP_DIR)/final_slow.spef \
	  --nets-out $(OWN_DIR)/rc/top_nets.txt --fit-out $(OWN_DIR)/rc/top_fit.tcl --fit-csv $(OWN_DIR)/rc/top_fit.csv \
	  | tee $(OWN_DIR)/rc/top.txt

# A new fit of each level's table, written over flow/tech/rc_fit_LEVEL.tcl from the fit CSVs that
# rc-tile and rc-top write (kept in runs/). Each level takes its latest routes, and the table is their
# geometric mean, since one route's fit moved by up to 5.4% on the next route (runs/top-r06.rst).
# It runs only when asked for, since every stage of the level depends on its table.
RC_FIT_TILE ?= runs/rc-c03/tile-r06.csv
# The top's table is fitted on top-r10 alone: the routes before top-r07 ran without the resistance-aware
# layer assignment that bundles the long nets on M6, and on top-r09 M7 had too few nets to measure.
RC_FIT_TOP ?= runs/rc-c05/top-r10.csv
rc-fit:
	$(PYTHON) flow/tech/rc_fit.py --level tile=$(RC_FIT_TILE) --level top=$(RC_FIT_TOP) --out-dir flow/tech

# The check must fail the table with every R and C raised by 10%.
rc-broken: tile-final
	mkdir -p $(OWN_DIR)/rc
	awk '$$1 == "set_layer_rc" && $$2 == "-layer" { for (i = 3; i < NF; i++) if ($$i == "-resistance" || $$i == "-capacitance") $$(i + 1) *= 1.1 } { print }' \
	  $(TECH_DIR)/layer_rc_tile.tcl > $(OWN_DIR)/rc/scaled.tcl
	if $(RC_CHECK) --rc $(OWN_DIR)/rc/scaled.tcl $(TILE_RC) > $(OWN_DIR)/rc/broken.txt; then \
	  echo "rc_correlation passed a table scaled by 1.1"; exit 1; fi
	grep -c "FAIL" $(OWN_DIR)/rc/broken.txt
	@echo "rc_correlation failed the scaled table as expected"

# No endpoint that met its margin at global route may fail after extraction. The tile's final
# stage runs this check itself. The top's stands apart, so that a miss leaves its views built.
stage-margin-top: top-final
	$(PYTHON) flow/tile/stage_margin.py --margin $(TOP_GRT_SETUP_MARGIN) \
	  --global-route $(TOP_REPORTS)/5_1_grt_endpoints.txt \
	  --extracted $(TOP_REPORTS)/6_final_func_slow_endpoints.txt $(TOP_REPORTS)/6_final_func_fast_endpoints.txt \
	  | tee $(TOP_REPORTS)/6_stage_margin.txt

flat-timing: top-final tile-final
	mkdir -p $(OWN_DIR)/flat
	status=0; for corner in SS FF; do \
	  FLAT_CORNER=$$corner FLAT_NETLISTS="$(TOP_DIR)/final.v $(TILE_DIR)/final.v" FLAT_SPEF=$(TOP_DIR)/final_slow.spef \
	    FLAT_BLOCK_SPEF=$(TILE_DIR)/final.spef FLAT_REPORTS=$(OWN_DIR)/flat $(FLAT_RUN) 2>&1 \
	    | tee $(OWN_DIR)/flat/sce_top_$$corner.log || status=1; \
	done; exit $$status

flat-timing-tile: tile-final
	mkdir -p $(OWN_DIR)/flat
	status=0; for corner in SS FF; do \
	  FLAT_CORNER=$$corner $(FLAT_TILE) FLAT_SPEF=$(TILE_DIR)/final.spef $(FLAT_RUN) 2>&1 \
	    | tee $(OWN_DIR)/flat/sce_tile_$$corner.log || status=1; \
	done; exit $$status

# The check must fail on a missing SPEF and on one that lacks every tenth net.
flat-timing-broken: tile-final
	mkdir -p $(OWN_DIR)/flat
	awk '/^\*D_NET/ { count++; skip = count % 10 == 0 } /^\*END/ && skip { skip = 0; next } !skip' \
	  $(TILE_DIR)/final.spef > $(OWN_DIR)/flat/broken.spef
	if FLAT_CORNER=FF $(FLAT_TILE) FLAT_SPEF=$(OWN_DIR)/flat/missing.spef $(FLAT_RUN) > $(OWN_DIR)/flat/broken_missing.log 2>&1; then \
	  echo "flat_timing passed without a SPEF"; exit 1; fi
	grep "FAIL missing" $(OWN_DIR)/flat/broken_missing.log
	if FLAT_CORNER=FF $(FLAT_TILE) FLAT_SPEF=$(OWN_DIR)/flat/broken.spef $(FLAT_RUN) > $(OWN_DIR)/flat/broken_spef.log 2>&1; then \
	  echo "flat_timing passed a SPEF without every tenth net"; exit 1; fi
	grep "FAIL parasitics" $(OWN_DIR)/flat/broken_spef.log
	@echo "flat_timing failed both broken inputs as expected"

# Both levels shift on their routed netlists. The top's chains are listed in their order after
# the clock tree, which reorders them by leaf group.
SCAN_TILE := --netlist $(TILE_DIR)/final.v
SCAN_TOP := --level top --netlist $(TOP_DIR)/final.v --chains $(TOP_REPORTS)/scan_chains_cts.txt

scan-shift-tile: tile-final
	$(PYTHON) scripts/scan_shift.py $(SCAN_TILE)
	$(PYTHON) scripts/scan_shift.py $(SCAN_TILE) --self-test

scan-shift-top: top-final tile-final
	$(PYTHON) scripts/scan_shift.py $(SCAN_TOP)
	$(PYTHON) scripts/scan_shift.py $(SCAN_TOP) --self-test

# SLVT share on both final databases, the cap of 28% of cells
vt-final: top-final tile-final
	mkdir -p $(OWN_DIR)
	TECH_DIR=$(TECH_DIR) VT_DB=$(TILE_DIR)/final.odb $(OPENROAD) flow/tech/check_vt.tcl | tee $(OWN_DIR)/vt_tile.txt
	TECH_DIR=$(TECH_DIR) VT_DB=$(TOP_DIR)/final.odb $(OPENROAD) flow/tech/check_vt.tcl | tee $(OWN_DIR)/vt_top.txt

# SIGN-OFF OF EVERY LEVEL
# `make -k signoff` rebuilds both levels to GDS and views, runs the command on each and then the
# project's own checks. It takes hours and runs outside CI.
.PHONY: signoff top-signoff own-checks handoff
SIGNOFF_JOBS ?= 6

top-signoff: top-views tile-views
	signoff run signoff/sce_top.toml -j $(SIGNOFF_JOBS) -D top_dir=$(TOP_DIR) -D tile_views=$(TILE_DIR)/views -D tile_gds=$(TILE_DIR)/final.gds \
	  $(SIGNOFF_ARGS) --out build/signoff/top

own-checks: check-own rc-tile rc-top rc-broken vt-final stage-margin-top flat-timing flat-timing-broken scan-shift-tile scan-shift-top

signoff: tile-signoff top-signoff own-checks

# HAND-OFF VIEWS
# GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC of both levels, in one folder.
HANDOFF_DIR := build/handoff

handoff: tile-views top-views
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/sce_tile $(HANDOFF_DIR)/sce_top $(HANDOFF_DIR)/tech
	cp $(TILE_DIR)/final.gds $(TILE_DIR)/views/sce_tile.lef $(TILE_DIR)/views/sce_tile_*.lib \
	  $(TILE_DIR)/views/sce_tile.v $(TILE_DIR)/views/sce_tile_*.spef constraints/sce_tile_*.sdc $(HANDOFF_DIR)/sce_tile/
	cp $(TOP_DIR)/final.gds $(TOP_DIR)/views/* $(HANDOFF_DIR)/sce_top/
	cp $(TECH_DIR)/dont_use.txt $(TECH_DIR)/cts_buffers.txt $(TECH_DIR)/hold_cells.txt $(TECH_DIR)/vt.tcl \
	  $(TECH_DIR)/layer_rc_*.tcl $(TECH_DIR)/layer_rc_*.csv $(HANDOFF_DIR)/tech/
	cd $(HANDOFF_DIR) && sha256sum sce_tile/* sce_top/* tech/* > SHA256SUMS

# LAYOUT PICTURES FROM THE MERGED GDS
# flow/gds_image.py draws each level's final GDS, the tiles' contents included at the top.
.PHONY: gds-images
gds-images: top-final tile-final
	$(PYTHON_EXE) flow/gds_image.py --gds $(TILE_DIR)/final.gds --out $(TILE_DIR)/reports/6_final_gds.png --width 800
	$(PYTHON_EXE) flow/gds_image.py --gds $(TOP_DIR)/final.gds --out $(TOP_REPORTS)/6_final_gds.png --width 1600
