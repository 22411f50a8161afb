CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON ?= python3

.PHONY: four-state scan-shift-tile scan-shift-top vt-share cell-count vt-share-final cell-count-final scan-shift-final

# checks that sign-off does not make
# Each runs on the results at hand and fails when they are missing, so the
# flow target behind it must have run first.
four-state:
	$(PYTHON) $(CHECKS_ROOT)/scripts/four_state.py

scan-shift-tile:
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py cva_tile

scan-shift-top:
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py cva_top

scan-shift-final:
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py cva_tile --odb $(TILE_RESULTS)/6_final.odb
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py cva_top --odb $(TOP_ECO_RESULTS)/6_final.odb --tile-odb $(TILE_RESULTS)/6_final.odb

vt-share:
	openroad -exit -no_splash $(CHECKS_ROOT)/scripts/vt_share.tcl

cell-count:
	openroad -exit -no_splash $(CHECKS_ROOT)/scripts/cell_count.tcl

# the final layouts of both levels
FINAL_DATABASES = TILE_DATABASE=$(TILE_RESULTS)/6_final.odb TOP_DATABASE=$(TOP_ECO_RESULTS)/6_final.odb

vt-share-final:
	$(FINAL_DATABASES) openroad -exit -no_splash $(CHECKS_ROOT)/scripts/vt_share.tcl

cell-count-final:
	$(FINAL_DATABASES) openroad -exit -no_splash $(CHECKS_ROOT)/scripts/cell_count.tcl

# global-route usage around the keep-out
# The report reads the top's route.guide. Its own cases are checked first:
# the good guide gives the counts worked out by hand, the bad one must fail.
USAGE_CASE = --die 5.7 5.7 --keepout 0.5 0.5 1.14 --window 2.28 \
	--layer M2 0.057 h --layer M3 0.057 v --adjustment 0.5

.PHONY: route-usage route-usage-cases

route-usage-cases:
	$(PYTHON) $(CHECKS_ROOT)/scripts/route_usage.py $(CHECKS_ROOT)/tests/cases/route_usage/good.guide $(USAGE_CASE) \
		| diff $(CHECKS_ROOT)/tests/cases/route_usage/good.expected -
	! $(PYTHON) $(CHECKS_ROOT)/scripts/route_usage.py $(CHECKS_ROOT)/tests/cases/route_usage/bad.guide $(USAGE_CASE)

route-usage: route-usage-cases
	mkdir -p $(CHECKS_ROOT)/build/route_usage
	$(PYTHON) $(CHECKS_ROOT)/scripts/route_usage.py $(TOP_RESULTS)/route.guide \
		--die 497.664 377.46 --keepout 0.45 0.55 20 --window 60 --png-window 120 \
		--png $(CHECKS_ROOT)/build/route_usage/top-congestion.png

# keep-out of the final top
# The bad case must fail with status 1, since 2 means the script stopped on
# its input.
KEEPOUT_CASES = $(CHECKS_ROOT)/tests/cases/keepout_shapes
KEEPOUT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
	$(CHECKS_ROOT)/build/cva_tile/views/cva_tile.lef

.PHONY: keepout-cases keepout-check

keepout-cases:
	$(PYTHON) $(CHECKS_ROOT)/scripts/keepout_shapes.py $(KEEPOUT_CASES)/good.def --lef $(KEEPOUT_CASES)/tiny.lef \
		| diff $(KEEPOUT_CASES)/good.expected -
	status=0; $(PYTHON) $(CHECKS_ROOT)/scripts/keepout_shapes.py $(KEEPOUT_CASES)/bad.def --lef $(KEEPOUT_CASES)/tiny.lef \
		|| status=$$?; test $$status -eq 1

# flow/spef_merge.py, which the top's ECO uses to time its changed nets
SPEF_MERGE_CASES = $(CHECKS_ROOT)/tests/cases/spef_merge
spef-merge-cases:
	mkdir -p build
	$(PYTHON) $(CHECKS_ROOT)/flow/spef_merge.py $(SPEF_MERGE_CASES)/extracted.spef $(SPEF_MERGE_CASES)/estimate.spef \
		$(SPEF_MERGE_CASES)/nets.txt build/spef_merge_case.spef
	diff $(SPEF_MERGE_CASES)/expected.spef build/spef_merge_case.spef
	status=0; $(PYTHON) $(CHECKS_ROOT)/flow/spef_merge.py $(SPEF_MERGE_CASES)/extracted.spef \
		$(SPEF_MERGE_CASES)/estimate.spef $(SPEF_MERGE_CASES)/missing.txt build/spef_merge_bad.spef \
		|| status=$$?; test $$status -eq 1

keepout-check: keepout-cases
	$(PYTHON) $(CHECKS_ROOT)/scripts/keepout_shapes.py $(TOP_ECO_RESULTS)/6_final.def --lef $(KEEPOUT_LEFS)

# static IR drop of the top with the tiles' power spread over their pins
# scripts/ir_spread.tcl solves the top's grid with each tile's power at one
# node, as sign-off does, and spread over the tile's M6 pins every 5.4 um, at
# the power of the top's sign-off run and the tile's own power figure. The
# spread drop is held to the top's limit. The bad case, the tile's database,
# has no tile and must fail.
IR_OUT = $(CHECKS_ROOT)/build/ir_spread
IR_SETTINGS = POWER_TSV=$(CHECKS_ROOT)/$(TOP_SIGNOFF)/power/instances.tsv \
	TILE_MW=$$($(PYTHON) -c "import json; print(json.load(open('$(CHECKS_ROOT)/$(TILE_SIGNOFF)/report.json'))['figures']['power_mw'])") \
	MACRO_MW="$$($(PYTHON) -c "import tomllib; d = tomllib.load(open('$(CHECKS_ROOT)/signoff/cva_top.limits.toml', 'rb'))['power']['macro_mw']; print(' '.join(f'{k}={v}' for k, v in d.items()))")" \
	SPREAD_PITCH=5.4 VOLTS=0.7

.PHONY: ir-spread ir-spread-case

ir-spread-case:
	mkdir -p $(IR_OUT)
	status=0; $(IR_SETTINGS) DATABASE=$(TILE_RESULTS)/6_final.odb NET=VDD MODE=spread OUT=$(IR_OUT)/bad \
		openroad -exit -no_splash $(CHECKS_ROOT)/scripts/ir_spread.tcl > $(IR_OUT)/bad.log 2>&1 || status=$$?; \
	grep -q '^ir_spread: FAIL no tile' $(IR_OUT)/bad.log && test $$status -eq 1

ir-spread: ir-spread-case
	@failed=0; for net in VDD VSS; do for mode in point spread; do \
		limit=; test $$mode = spread && limit=LIMIT_PCT=1.5; \
		env $(IR_SETTINGS) $$limit DATABASE=$(TOP_ECO_RESULTS)/6_final.odb NET=$$net MODE=$$mode OUT=$(IR_OUT) \
			openroad -exit -no_splash $(CHECKS_ROOT)/scripts/ir_spread.tcl > $(IR_OUT)/$$net-$$mode.log 2>&1 \
			|| failed=$$((failed + 1)); \
		grep -h '^ir_spread: [A-Z]' $(IR_OUT)/$$net-$$mode.log || { echo "ir_spread $$net $$mode: no result"; failed=$$((failed + 1)); }; \
	done; done; test $$failed -eq 0

# clock-gate branches of the final levels
# scripts/clock_branches.tcl reports each gated branch's mean clock latency
# at SS and FF and the spread between the branches. The bad case, the placed
# tile, has no tree and must fail.
BRANCH_OUT = $(CHECKS_ROOT)/build/clock_branches
BRANCH_MACROS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

.PHONY: clock-branches clock-branches-case

clock-branches-case:
	mkdir -p $(BRANCH_OUT)
	! DATABASE=$(TILE_RESULTS)/3_place.odb SDC=$(CHECKS_ROOT)/constraints/cva_tile.sdc REPORT=$(BRANCH_OUT)/bad.rpt \
		openroad -exit -no_splash $(CHECKS_ROOT)/scripts/clock_branches.tcl > $(BRANCH_OUT)/bad.log 2>&1
	grep -q 'no clock tree in 3_place.odb' $(BRANCH_OUT)/bad.log

clock-branches: clock-branches-case
	DATABASE=$(TILE_RESULTS)/6_final.odb SPEF=$(TILE_RESULTS)/6_final.spef SDC=$(CHECKS_ROOT)/constraints/cva_tile.sdc \
		REPORT=$(BRANCH_OUT)/cva_tile.rpt openroad -exit -no_splash $(CHECKS_ROOT)/scripts/clock_branches.tcl > $(BRANCH_OUT)/cva_tile.log 2>&1
	SLOW_EXTRA="$(BRANCH_MACROS) $(TILE_VIEWS)/cva_tile_slow.lib" FAST_EXTRA="$(BRANCH_MACROS) $(TILE_VIEWS)/cva_tile_fast.lib" \
		DATABASE=$(TOP_ECO_RESULTS)/6_final.odb SPEF=$(TOP_ECO_RESULTS)/6_final.spef SDC=$(CHECKS_ROOT)/constraints/cva_top.sdc \
		REPORT=$(BRANCH_OUT)/cva_top.rpt openroad -exit -no_splash $(CHECKS_ROOT)/scripts/clock_branches.tcl > $(BRANCH_OUT)/cva_top.log 2>&1
	grep -h '^slow\|^fast' $(BRANCH_OUT)/cva_tile.rpt $(BRANCH_OUT)/cva_top.rpt

# throughput and power of one sign-off run of each level
# scripts/throughput_power.py reads cycles per block from the workload run on
# RTL, on each gate-level netlist and in the power run, and the power of each
# level and of the whole macro. The good case must give its expected table,
# the bad one (a bench log with no figure) must stop with status 2.
THROUGHPUT_CASES = $(CHECKS_ROOT)/tests/cases/throughput_power

.PHONY: throughput-power throughput-power-cases

throughput-power-cases:
	$(PYTHON) $(CHECKS_ROOT)/scripts/throughput_power.py $(THROUGHPUT_CASES)/top $(THROUGHPUT_CASES)/tile \
		| diff $(THROUGHPUT_CASES)/good.expected -
	status=0; $(PYTHON) $(CHECKS_ROOT)/scripts/throughput_power.py $(THROUGHPUT_CASES)/top \
		$(THROUGHPUT_CASES)/tile_no_figure > /dev/null || status=$$?; test $$status -eq 2

throughput-power: throughput-power-cases
	$(PYTHON) $(CHECKS_ROOT)/scripts/throughput_power.py $(CHECKS_ROOT)/$(TOP_SIGNOFF) $(CHECKS_ROOT)/$(TILE_SIGNOFF)
