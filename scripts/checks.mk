CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON ?= python3

.PHONY: four-state scan-shift-tile scan-shift-top vt-share cell-count

# checks that sign-off does not make
# Each runs on the results at hand and fails when they are missing, so the
# flow target behind it must have run first.
four-state:
	$(PYTHON) $(CHECKS_ROOT)/scripts/four_state.py

scan-shift-tile:
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py cva_tile

scan-shift-top:
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py cva_top

vt-share:
	openroad -exit -no_splash $(CHECKS_ROOT)/scripts/vt_share.tcl

cell-count:
	openroad -exit -no_splash $(CHECKS_ROOT)/scripts/cell_count.tcl
