# CHECKS FOR EVERY LANDING
# `make -j2 check` runs the function checks beside the flow checks.
.PHONY: check check-function check-flow check-model check-own signoff-function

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

check-flow: ci-flow
