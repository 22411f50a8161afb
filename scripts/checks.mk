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
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py cva_top --odb $(TOP_RESULTS)/6_final.odb --tile-odb $(TILE_RESULTS)/6_final.odb

vt-share:
	openroad -exit -no_splash $(CHECKS_ROOT)/scripts/vt_share.tcl

cell-count:
	openroad -exit -no_splash $(CHECKS_ROOT)/scripts/cell_count.tcl

# the final layouts of both levels
FINAL_DATABASES = TILE_DATABASE=$(TILE_RESULTS)/6_final.odb TOP_DATABASE=$(TOP_RESULTS)/6_final.odb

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

keepout-check: keepout-cases
	$(PYTHON) $(CHECKS_ROOT)/scripts/keepout_shapes.py $(TOP_RESULTS)/6_final.def --lef $(KEEPOUT_LEFS)
