SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
PYTHON ?= python3
SIGNOFF ?= signoff
CASES := $(notdir $(patsubst %/,%,$(wildcard tests/cases/*/)))

.PHONY: ci model-test cases-check cases function-tile function-top early-tile early-top floorplan-check

ci: model-test cases-check four-state function-top function-tile tile-gpl early-tile floorplan-check scan-shift-tile tile-abstract top-synth early-top

# reference model
model-test:
	$(PYTHON) -m unittest -v model.test_cva_model

cases:
	$(PYTHON) tests/cases/gen_cases.py

cases-check:
	$(PYTHON) model/cva_model.py $(foreach case,$(CASES),--case tests/cases/$(case))

# sign-off function checks
function-top:
	$(SIGNOFF) run signoff/cva_top.toml --only lock,design,bench,mutants -j 8 --out build/signoff/function-top

function-tile:
	$(SIGNOFF) run signoff/cva_tile.toml --only lock,design,bench,mutants -j 8 --out build/signoff/function-tile

# constraints before routing
early-tile: tile-gpl
	$(SIGNOFF) run signoff/cva_tile.toml --early $(TILE_GPL_ODB) --out build/signoff/early-tile

early-top: top-synth tile-abstract
	$(SIGNOFF) run signoff/cva_top.toml --early $(TOP_SYNTH_V) --out build/signoff/early-top

include flow/flow.mk
include scripts/checks.mk
