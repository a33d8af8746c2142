# CHECKS FOR EVERY LANDING
# `make -j2 check` runs the function checks beside the flow checks.
.PHONY: check check-function check-flow check-model check-own signoff-function check-top-early

SIGNOFF_CORES ?= 5

check: check-function check-flow

check-function: check-model check-own signoff-function

check-model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

check-own:
	bash scripts/fourstate.sh

signoff-function:
	signoff run signoff/sce_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_tile
	signoff run signoff/sce_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_top

check-flow: ci-flow check-top-early

# The top's constraints on its synthesized netlist, with the tile stood in by its ports.
check-top-early:
	$(MAKE) --no-print-directory top-synth TILE_STANDIN=1
	signoff run signoff/sce_top.toml --early $(TOP_DIR)/1_synth.v -D tile_views=$(TOP_DIR)/standin \
	  --out build/signoff/ci_top_early
