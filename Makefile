SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
PYTHON ?= python3
SIGNOFF ?= signoff
CASES := $(notdir $(patsubst %/regs.hex,%,$(wildcard tests/cases/*/regs.hex)))

.PHONY: ci signoff model-test cases-check cases function-tile function-top early-tile early-top floorplan-check

CI_CHECKS := model-test cases-check route-usage-cases keepout-cases spef-merge-cases throughput-power-cases handoff-cases four-state function-top function-tile
CI_TILE := tile-gpl early-tile floorplan-check scan-shift-tile tile-abstract
CI_TOP := early-top top-floorplan floorplan-check-top
CI_STEPS := $(CI_CHECKS) $(CI_TILE) top-synth $(CI_TOP)

# Each step runs even after a failure, and the closing line counts them. The
# checks on the sources, the tile's flow and the top's synthesis share no
# results, so they run side by side (sign-off's 8 jobs, the flow's 8 threads
# and one for synthesis), and the top's floorplan follows once the tile's
# views and the netlist are there. Each step writes its own log in build/ci,
# and the logs are printed in step order at the end.
ci:
	@mkdir -p build/ci; rm -f build/ci/*.log build/ci/*.result; \
	lane() { \
		for step; do \
			start=$$SECONDS; \
			if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then result=passed; else result=failed; fi; \
			echo $$result > build/ci/$$step.result; \
			echo "ci: $$step $$result in $$((SECONDS - start)) s"; \
		done; \
	}; \
	lane $(CI_CHECKS) & checks=$$!; \
	lane top-synth & synthesis=$$!; \
	lane $(CI_TILE); \
	wait $$synthesis; \
	lane $(CI_TOP); \
	wait $$checks; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "ci: output of $$step"; \
		cat build/ci/$$step.log 2>/dev/null || true; \
		if [ "$$(cat build/ci/$$step.result 2>/dev/null)" = passed ]; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

SIGNOFF_STEPS := tile-signoff tile-views top-signoff throughput-power flat-timing tile-port-slack clock-branches four-state scan-shift-final vt-share-final cell-count-final floorplan-check-final route-usage keepout-check ir-spread

# every level from its sources to GDS, its sign-off run and the own checks;
# the tile's views come from its routed database before the top is built
signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# reference model
model-test:
	$(PYTHON) -m unittest -v model.test_cva_model

cases:
	$(PYTHON) tests/cases/gen_cases.py

cases-check:
	$(PYTHON) model/cva_model.py $(foreach case,$(CASES),--case tests/cases/$(case))

# sign-off function checks
function-top:
	$(SIGNOFF) run signoff/cva_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function-top

function-tile:
	$(SIGNOFF) run signoff/cva_tile.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function-tile

# constraints before routing
early-tile: tile-gpl
	$(SIGNOFF) run signoff/cva_tile.toml --early $(TILE_GPL_ODB) --out build/signoff/early-tile

early-top: top-synth tile-abstract
	$(SIGNOFF) run signoff/cva_top.toml --early $(TOP_SYNTH_V) --out build/signoff/early-top

include flow/flow.mk
include scripts/checks.mk
include flow/backend.mk
include flow/handoff.mk

# layout pictures in runs/, drawn from the final GDS of each level (M3 to M9),
# and a small one of the top on M3, M4 and the cell outlines
PICTURE_LAYERS = 30/0,40/0,50/0,60/0,70/0,80/0,90/0
.PHONY: pictures
pictures:
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(TOP_ECO_RESULTS)/6_final.gds runs/top-routed.png 1400 1062 --layers $(PICTURE_LAYERS)
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(TILE_RESULTS)/6_final.gds runs/tile-routed.png 1400 700 --layers $(PICTURE_LAYERS)
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(TOP_ECO_RESULTS)/6_final.gds runs/top-small.png 560 425 --layers 30/0,40/0,100/0
