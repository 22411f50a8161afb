FLOW_HOME ?= /opt/orfs/flow
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
NUM_CORES ?= 8

# The platform list bars *xp* cells, SDF* and ICG*. DFFHQx4 is added because it
# has no scan twin, and the list is given here because the platform would
# overwrite it in a design configuration.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(PROJECT_ROOT)/build/$(1) \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

TILE_RESULTS = $(PROJECT_ROOT)/build/cva_tile/results/asap7/cva_tile/base
TOP_RESULTS = $(PROJECT_ROOT)/build/cva_top/results/asap7/cva_top/base
TILE_VIEWS = $(PROJECT_ROOT)/build/cva_tile/views
TILE_GPL_ODB = build/cva_tile/results/asap7/cva_tile/base/3_3_place_gp.odb
TOP_SYNTH_V = build/cva_top/results/asap7/cva_top/base/1_2_yosys.v

# Every checkout gives the sources new dates, so a stage is judged by the
# content of its inputs instead. Each tracked result keeps a stamp of its
# inputs' sums beside it (<result>.inputs). flow/stamps.sh removes the first
# stale result of a level and everything after it, and touches the others in
# flow order so that ORFS, which goes by dates, leaves them alone.
refresh = @cd $(PROJECT_ROOT) && STAMP_SETTINGS='$(FLOW_DONT_USE)' bash flow/stamps.sh check $(1) $(2)
stamp = @cd $(PROJECT_ROOT) && bash flow/stamps.sh write $(1) $(2)

# stage lists, result:input,input,...
empty :=
space := $(empty) $(empty)
comma := ,
stage = $(1):$(subst $(space),$(comma),$(strip $(2)))

# the RTL files that each config.mk names
level_rtl = $(addprefix rtl/,$(sort $(shell grep -o '[a-z0-9_]*\.sv' $(PROJECT_ROOT)/flow/$(1)/config.mk)))

TILE_CONFIG = flow/cva_tile/config.mk
TILE_STAGES = $(call stage,1_1_yosys_canonicalize.rtlil,$(TILE_CONFIG) $(call level_rtl,cva_tile) constraints/cva_tile.sdc) \
	$(call stage,2_1_floorplan.odb,$(TILE_CONFIG) flow/cva_tile/floorplan.tcl flow/cva_tile/pins.tcl flow/scan_swap.tcl) \
	$(call stage,2_4_floorplan_pdn.odb,$(TILE_CONFIG) flow/cva_tile/pdn.tcl) \
	$(call stage,3_3_place_gp.odb,$(TILE_CONFIG) flow/scan_stitch.tcl)

TOP_CONFIG = flow/cva_top/config.mk
TILE_VIEW_FILES = $(addprefix build/cva_tile/views/,cva_tile.lef cva_tile_slow.lib cva_tile_fast.lib)
TOP_STAGES = $(call stage,1_1_yosys_canonicalize.rtlil,$(TOP_CONFIG) $(call level_rtl,cva_top) constraints/cva_top.sdc flow/cva_top/canonicalize.tcl) \
	$(call stage,1_synth.odb,$(TOP_CONFIG) $(TILE_VIEW_FILES)) \
	$(call stage,2_1_floorplan.odb,$(TOP_CONFIG) flow/cva_top/floorplan.tcl flow/cva_top/pins.tcl flow/scan_swap.tcl) \
	$(call stage,2_2_floorplan_macro.odb,$(TOP_CONFIG) flow/cva_top/macros.tcl) \
	$(call stage,2_4_floorplan_pdn.odb,$(TOP_CONFIG) flow/cva_top/pdn.tcl) \
	$(call stage,3_3_place_gp.odb,$(TOP_CONFIG) flow/scan_stitch.tcl) \
	$(call stage,4_1_cts.odb,$(TOP_CONFIG) constraints/cva_top.sdc flow/pre_cts.tcl flow/post_cts.tcl flow/clock_leaves.tcl flow/gate_balance.tcl flow/leaf_balance.tcl flow/sram_clocks.tcl) \
	$(call stage,6_1_fill.odb,$(TOP_CONFIG) flow/cva_top/final_report.tcl)

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-abstract
.PHONY: top-synth top-views top-floorplan top-gpl top-place top-cts
.PHONY: top-grt top-route top-final top-eco1 top-eco2 top-eco3 top-eco4 top-eco5 top-eco top-signoff flat-timing tile-port-slack
.PHONY: floorplan-check floorplan-check-top floorplan-check-final

# tile
tile-synth:
	$(call refresh,$(TILE_RESULTS),$(TILE_STAGES))
	$(call orfs,cva_tile) synth
	$(call stamp,$(TILE_RESULTS),$(TILE_STAGES))

tile-floorplan:
	$(call refresh,$(TILE_RESULTS),$(TILE_STAGES))
	$(call orfs,cva_tile) floorplan
	$(call stamp,$(TILE_RESULTS),$(TILE_STAGES))

tile-gpl:
	$(call refresh,$(TILE_RESULTS),$(TILE_STAGES))
	$(call orfs,cva_tile) 3_3_place_gp
	$(call stamp,$(TILE_RESULTS),$(TILE_STAGES))

tile-place:
	$(call refresh,$(TILE_RESULTS),$(TILE_STAGES))
	$(call orfs,cva_tile) place_repair_timing
	$(call stamp,$(TILE_RESULTS),$(TILE_STAGES))

# The views keep a stamp of the scripts and the database they came from. The
# routed tile's views from tile-views are taken as current here as well. The
# three corners are separate sessions, so they run side by side on a third of
# the threads each.
TILE_VIEW_STAMP = $(TILE_VIEWS)/views.inputs
view_sums = cd $(PROJECT_ROOT) && sha256sum flow/abstract.tcl flow/merge_view.py constraints/cva_tile.sdc $(patsubst $(PROJECT_ROOT)/%,%,$(1))

tile-abstract: tile-place
	@placed=$$($(call view_sums,$(TILE_RESULTS)/3_6_place_repair_timing.odb)); \
	routed=$$($(call view_sums,$(TILE_FINAL).odb $(TILE_FINAL).spef) 2>/dev/null || true); \
	recorded=$$(cat $(TILE_VIEW_STAMP) 2>/dev/null || true); \
	if [ -n "$$recorded" ] && { [ "$$recorded" = "$$placed" ] || [ "$$recorded" = "$$routed" ]; }; then \
		echo "tile views are up to date"; \
	else \
		rm -f $(TILE_VIEW_STAMP); \
		mkdir -p $(TILE_VIEWS); pids=; \
		for corner in slow typical fast; do \
			CORNER_NAME=$$corner PROJECT_ROOT=$(PROJECT_ROOT) FLOW_HOME=$(FLOW_HOME) \
			DATABASE=$(TILE_RESULTS)/3_6_place_repair_timing.odb VIEWS=$(TILE_VIEWS) \
			openroad -exit -no_splash -threads $$(( ($(NUM_CORES) + 2) / 3 )) $(PROJECT_ROOT)/flow/abstract.tcl \
			> $(TILE_VIEWS)/abstract_$$corner.log 2>&1 & pids="$$pids $$corner:$$!"; \
		done; \
		failed=; for pid in $$pids; do wait $${pid#*:} || failed="$$failed $${pid%%:*}"; done; \
		if [ -n "$$failed" ]; then echo "tile-abstract: failed at$$failed, see $(TILE_VIEWS)/abstract_*.log"; exit 1; fi; \
		echo "$$placed" > $(TILE_VIEW_STAMP); \
	fi

# top
# The top runs on 8 threads whatever NUM_CORES says, as the tile's later
# stages do, and reads the tile's views without building them, since those
# come from the routed tile (tile-views).
TOP_CORES = 8
top_flow = $(call orfs,cva_top) NUM_CORES=$(TOP_CORES)
# The post-route ECO passes run alone on the machine after the tile is
# done, most of each in detailed routing, and take 14 threads, always 14.
TOP_ECO_CORES = 14
top_eco_flow = $(call orfs,cva_top) NUM_CORES=$(TOP_ECO_CORES)
TOP_FINAL = $(TOP_ECO_RESULTS)/6_final
TOP_SIGNOFF = build/signoff/top-full

top-synth:
	$(call refresh,$(TOP_RESULTS),$(TOP_STAGES))
	$(top_flow) $(TOP_RESULTS)/1_2_yosys.v
	$(call stamp,$(TOP_RESULTS),$(TOP_STAGES))

top-views:
	@for view in cva_tile.lef cva_tile_slow.lib cva_tile_typical.lib cva_tile_fast.lib; do \
		test -f $(TILE_VIEWS)/$$view || { echo "top-views: $(TILE_VIEWS)/$$view is missing"; exit 1; }; \
	done

top-floorplan: top-views
	$(call refresh,$(TOP_RESULTS),$(TOP_STAGES))
	$(top_flow) floorplan
	$(call stamp,$(TOP_RESULTS),$(TOP_STAGES))

top-gpl: top-views
	$(call refresh,$(TOP_RESULTS),$(TOP_STAGES))
	$(top_flow) 3_3_place_gp
	$(call stamp,$(TOP_RESULTS),$(TOP_STAGES))

top-place: top-views
	$(call refresh,$(TOP_RESULTS),$(TOP_STAGES))
	$(top_flow) place_repair_timing
	$(call stamp,$(TOP_RESULTS),$(TOP_STAGES))

top-cts: top-views
	$(call refresh,$(TOP_RESULTS),$(TOP_STAGES))
	$(top_flow) cts
	$(call stamp,$(TOP_RESULTS),$(TOP_STAGES))

top-grt: top-views
	$(call refresh,$(TOP_RESULTS),$(TOP_STAGES))
	$(top_flow) grt
	$(call stamp,$(TOP_RESULTS),$(TOP_STAGES))

top-route: top-views
	$(call refresh,$(TOP_RESULTS),$(TOP_STAGES))
	$(top_flow) route
	$(call stamp,$(TOP_RESULTS),$(TOP_STAGES))

# as tile-final (flow/backend.mk), a GDS that the refresh kept stays
top-final: top-views
	$(call refresh,$(TOP_RESULTS),$(TOP_STAGES))
	@if [ -f $(TOP_RESULTS)/6_final.gds ]; then echo "top-final: the GDS matches its inputs"; \
	else $(top_flow) finish; fi
	$(call stamp,$(TOP_RESULTS),$(TOP_STAGES))

# post-route ECO
# flow/cva_top/eco.tcl repairs the routed top in five passes, each from the
# routed top of the one before: pass 1 in the variant eco1 from the base
# run's, pass 2 in eco2, pass 3 in eco3, pass 4 in eco4, pass 5 in eco.
# flow/cva_top/eco_routed.tcl then repairs slew on routed wires and the last
# setup misses as pass 6, in eco6, whose final database, netlist and GDS are
# what sign-off and the checks read. Each pass is judged by the sums of its
# inputs and settings, kept beside its result.
TOP_ECO1_RESULTS = $(PROJECT_ROOT)/build/cva_top/results/asap7/cva_top/eco1
TOP_ECO2_RESULTS = $(PROJECT_ROOT)/build/cva_top/results/asap7/cva_top/eco2
TOP_ECO3_RESULTS = $(PROJECT_ROOT)/build/cva_top/results/asap7/cva_top/eco3
TOP_ECO4_RESULTS = $(PROJECT_ROOT)/build/cva_top/results/asap7/cva_top/eco4
TOP_ECO5_RESULTS = $(PROJECT_ROOT)/build/cva_top/results/asap7/cva_top/eco
TOP_ECO_RESULTS = $(PROJECT_ROOT)/build/cva_top/results/asap7/cva_top/eco6
TOP_ECO_SETTINGS = ECO_SETUP_MARGIN=15 ECO_PORT_SLEW=288 ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 ECO_HOLD_MARGIN=10 \
	ECO_CLOCK_SLEW=50 ECO_TILE_SLEW=180 ECO_CLOCK_RC_LAYER=M5 ECO_TILE_HOLD_MARGIN=25
TOP_ECO_SCRIPTS = $(PROJECT_ROOT)/flow/cva_top/eco.tcl $(PROJECT_ROOT)/flow/port_clocks.tcl \
	$(PROJECT_ROOT)/flow/port_registers.tcl $(PROJECT_ROOT)/flow/port_clock_sizing.tcl \
	$(PROJECT_ROOT)/flow/port_branches.tcl $(PROJECT_ROOT)/flow/spef_merge.py \
	$(PROJECT_ROOT)/$(TOP_CONFIG) $(PROJECT_ROOT)/flow/cva_top/final_report.tcl
# Passes 1 and 2 read neither the clock sizing (pass 3 on) nor the branches
# and the estimate merge (pass 4 on), so their sums leave those out.
TOP_ECO_SCRIPTS_EARLY = $(filter-out $(PROJECT_ROOT)/flow/port_clock_sizing.tcl \
	$(PROJECT_ROOT)/flow/port_branches.tcl $(PROJECT_ROOT)/flow/spef_merge.py,$(TOP_ECO_SCRIPTS))

# $(call eco_pass,pass,variant,input results folder,stamp file)
define eco_pass
sums=$$( (cd / && sha256sum $(3)/6_1_fill.odb $(3)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc \
		$(if $(filter 1 2,$(1)),$(TOP_ECO_SCRIPTS_EARLY),$(TOP_ECO_SCRIPTS)) \
		| sed 's|  /.*/|  |'; echo '$(TOP_ECO_SETTINGS) ECO_PASS=$(1)') | sha256sum | cut -c1-64); \
	results=$(PROJECT_ROOT)/build/cva_top/results/asap7/cva_top/$(2); \
	if [ -f $$results/$(4) ] && [ "$$(cat $$results/$(4).inputs 2>/dev/null)" = "$$sums" ]; then \
		echo "top-eco pass $(1): up to date"; exit 0; \
	fi; \
	for kind in results logs reports objects; do rm -rf $(PROJECT_ROOT)/build/cva_top/$$kind/asap7/cva_top/$(2); done; \
	mkdir -p $$results; \
	cp $(3)/6_1_fill.odb $$results/6_0_eco_in.odb; \
	cp $(3)/6_1_fill.sdc $$results/6_0_eco_in.sdc; \
	cp $(TOP_RESULTS)/6_final.sdc $$results/6_final.sdc; \
	$(top_eco_flow) FLOW_VARIANT=$(2) $(TOP_ECO_SETTINGS) ECO_PASS=$(1) RUN_LOG_NAME_STEM=6_0_eco \
		RUN_SCRIPT=$(PROJECT_ROOT)/flow/cva_top/eco.tcl run; \
	grep -q '^eco: done' $(PROJECT_ROOT)/build/cva_top/logs/asap7/cva_top/$(2)/6_0_eco.log \
		|| { echo "top-eco pass $(1): the ECO did not finish"; exit 1; }; \
	if [ $(1) = 5 ]; then $(top_eco_flow) FLOW_VARIANT=$(2) do-6_report do-gds || exit 1; fi; \
	echo "$$sums" > $$results/$(4).inputs
endef

top-eco1: top-final
	@$(call eco_pass,1,eco1,$(TOP_RESULTS),6_1_fill.odb)

top-eco2: top-eco1
	@$(call eco_pass,2,eco2,$(TOP_ECO1_RESULTS),6_1_fill.odb)

top-eco3: top-eco2
	@$(call eco_pass,3,eco3,$(TOP_ECO2_RESULTS),6_1_fill.odb)

top-eco4: top-eco3
	@$(call eco_pass,4,eco4,$(TOP_ECO3_RESULTS),6_1_fill.odb)

top-eco5: top-eco4
	@$(call eco_pass,5,eco,$(TOP_ECO4_RESULTS),6_final.gds)

# pass 6 (flow/cva_top/eco_routed.tcl), judged by its own script and settings
TOP_ECO6_SETTINGS = ECO_ROUTED_SLEW=288 ECO_ROUTED_SETUP_MARGIN=10 ECO_ROUTED_WIRE=20 ECO_ROUTED_LAYERS=M4-M7 ECO_HOLD_MARGIN=10
TOP_ECO6_SCRIPTS = $(PROJECT_ROOT)/flow/cva_top/eco_routed.tcl $(PROJECT_ROOT)/flow/spef_merge.py \
	$(PROJECT_ROOT)/$(TOP_CONFIG) $(PROJECT_ROOT)/flow/cva_top/final_report.tcl

top-eco: top-eco5
	@sums=$$( (cd / && sha256sum $(TOP_ECO5_RESULTS)/6_1_fill.odb $(TOP_ECO5_RESULTS)/6_1_fill.sdc \
		$(TOP_RESULTS)/6_final.sdc $(TOP_ECO6_SCRIPTS) | sed 's|  /.*/|  |'; echo '$(TOP_ECO6_SETTINGS)') \
		| sha256sum | cut -c1-64); \
	results=$(TOP_ECO_RESULTS); \
	if [ -f $$results/6_final.gds ] && [ "$$(cat $$results/6_final.gds.inputs 2>/dev/null)" = "$$sums" ]; then \
		echo "top-eco pass 6: up to date"; exit 0; \
	fi; \
	for kind in results logs reports objects; do rm -rf $(PROJECT_ROOT)/build/cva_top/$$kind/asap7/cva_top/eco6; done; \
	mkdir -p $$results; \
	cp $(TOP_ECO5_RESULTS)/6_1_fill.odb $$results/6_0_eco_in.odb; \
	cp $(TOP_ECO5_RESULTS)/6_1_fill.sdc $$results/6_0_eco_in.sdc; \
	cp $(TOP_RESULTS)/6_final.sdc $$results/6_final.sdc; \
	$(top_eco_flow) FLOW_VARIANT=eco6 $(TOP_ECO6_SETTINGS) RUN_LOG_NAME_STEM=6_0_eco \
		RUN_SCRIPT=$(PROJECT_ROOT)/flow/cva_top/eco_routed.tcl run; \
	grep -q '^eco: done' $(PROJECT_ROOT)/build/cva_top/logs/asap7/cva_top/eco6/6_0_eco.log \
		|| { echo "top-eco pass 6: the ECO did not finish"; exit 1; }; \
	$(top_eco_flow) FLOW_VARIANT=eco6 do-6_report do-gds || exit 1; \
	echo "$$sums" > $$results/6_final.gds.inputs

top-signoff: top-eco
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/cva_top.toml -j $(TOP_CORES) --out $(TOP_SIGNOFF)

# flat timing of both levels from their sign-off outputs
FLAT_CORNERS = slow fast
FLAT_MODES = func shift
FLAT_OUT = $(PROJECT_ROOT)/build/flat_timing

flat-timing:
	@mkdir -p $(FLAT_OUT); failed=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		CORNER=$$corner MODE=$$mode FLOW_HOME=$(FLOW_HOME) \
		TILE_OUT=$(PROJECT_ROOT)/$(TILE_SIGNOFF) TOP_OUT=$(PROJECT_ROOT)/$(TOP_SIGNOFF) \
		sta -no_splash -exit -threads $(TOP_CORES) $(PROJECT_ROOT)/scripts/flat_timing.tcl \
			> $(FLAT_OUT)/$$mode-$$corner.log 2>&1 || failed=$$((failed + 1)); \
		grep -h -e '^flat_timing' -e '^Error' $(FLAT_OUT)/$$mode-$$corner.log || echo "flat_timing $$mode $$corner: no result"; \
	done; done; \
	test $$failed -eq 0

# slack through each tile copy's ports, read with the tile's views and flat
PORT_SLACK_OUT = $(PROJECT_ROOT)/build/tile_port_slack

tile-port-slack:
	@mkdir -p $(PORT_SLACK_OUT); \
	for tiles in views netlist; do for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		CORNER=$$corner MODE=$$mode TILES=$$tiles FLOW_HOME=$(FLOW_HOME) \
		TOP_OUT=$(PROJECT_ROOT)/$(TOP_SIGNOFF) TILE_OUT=$(PROJECT_ROOT)/$(TILE_SIGNOFF) TILE_VIEWS=$(TILE_VIEWS) \
		OUT=$(PORT_SLACK_OUT)/$$tiles-$$mode-$$corner.tsv \
		sta -no_splash -exit -threads 4 $(PROJECT_ROOT)/scripts/tile_port_slack.tcl \
			> $(PORT_SLACK_OUT)/$$tiles-$$mode-$$corner.log 2>&1 || { echo "tile-port-slack: $$tiles $$mode $$corner failed"; exit 1; }; \
	done; done; done

# floorplan and scan check
# the tile after global placement, the top at its floorplan (standard cells
# and chains reported as not checked there), both levels in full on the final
# layouts
floorplan-check:
	LEVEL=cva_tile CONFIG=$(PROJECT_ROOT)/flow/cva_tile/config.mk DATABASE=$(TILE_RESULTS)/3_3_place_gp.odb \
	openroad -exit -no_splash $(PROJECT_ROOT)/scripts/check_floorplan.tcl

floorplan-check-top: top-floorplan
	LEVEL=cva_top STAGE=floorplan CONFIG=$(PROJECT_ROOT)/flow/cva_top/config.mk DATABASE=$(TOP_RESULTS)/2_floorplan.odb \
	openroad -exit -no_splash $(PROJECT_ROOT)/scripts/check_floorplan.tcl

# the same targets on both final layouts
floorplan-check-final:
	LEVEL=cva_tile CONFIG=$(PROJECT_ROOT)/flow/cva_tile/config.mk DATABASE=$(TILE_RESULTS)/6_final.odb \
	openroad -exit -no_splash $(PROJECT_ROOT)/scripts/check_floorplan.tcl
	LEVEL=cva_top CONFIG=$(PROJECT_ROOT)/flow/cva_top/config.mk DATABASE=$(TOP_ECO_RESULTS)/6_final.odb \
	openroad -exit -no_splash $(PROJECT_ROOT)/scripts/check_floorplan.tcl
