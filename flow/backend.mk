SIGNOFF ?= signoff

# Detailed routing can come out differently on another number of threads, so
# the tile's later stages run on 8 whatever NUM_CORES says.
TILE_CORES = 8
tile_flow = $(call orfs,cva_tile) NUM_CORES=$(TILE_CORES)

TILE_LATE_STAGES = $(call stage,4_1_cts.odb,$(TILE_CONFIG) constraints/cva_tile.sdc flow/cva_tile/cts.tcl flow/cva_tile/post_cts.tcl flow/gate_balance.tcl) \
	$(call stage,6_1_fill.odb,$(TILE_CONFIG) flow/cva_tile/final.tcl)
TILE_FINAL = $(TILE_RESULTS)/6_final
TILE_SIGNOFF = build/signoff/tile-full

.PHONY: tile-cts tile-grt tile-route tile-final tile-views tile-signoff

tile-cts:
	$(call refresh,$(TILE_RESULTS),$(TILE_STAGES) $(TILE_LATE_STAGES))
	$(tile_flow) cts
	$(call stamp,$(TILE_RESULTS),$(TILE_STAGES) $(TILE_LATE_STAGES))

tile-grt:
	$(call refresh,$(TILE_RESULTS),$(TILE_STAGES) $(TILE_LATE_STAGES))
	$(tile_flow) grt
	$(call stamp,$(TILE_RESULTS),$(TILE_STAGES) $(TILE_LATE_STAGES))

tile-route:
	$(call refresh,$(TILE_RESULTS),$(TILE_STAGES) $(TILE_LATE_STAGES))
	$(tile_flow) route
	$(call stamp,$(TILE_RESULTS),$(TILE_STAGES) $(TILE_LATE_STAGES))

# ORFS merges the GDS again whenever finish runs (its check-klayout step is
# phony), and the new GDS differs from the old in its date, so that the
# sign-off run that judged the old one no longer counts for it. A GDS that
# the refresh kept is therefore left alone.
tile-final:
	$(call refresh,$(TILE_RESULTS),$(TILE_STAGES) $(TILE_LATE_STAGES))
	@if [ -f $(TILE_RESULTS)/6_final.gds ]; then echo "tile-final: the GDS matches its inputs"; \
	else $(tile_flow) finish; fi
	$(call stamp,$(TILE_RESULTS),$(TILE_STAGES) $(TILE_LATE_STAGES))

# views from the routed tile, one corner a session
# They are always written again, because tile-abstract writes the same files
# from the placed tile. The stamp names the routed tile as their source.
tile-views: tile-final
	mkdir -p $(TILE_VIEWS)
	rm -f $(TILE_VIEW_STAMP)
	for corner in slow typical fast; do \
		CORNER_NAME=$$corner PROJECT_ROOT=$(PROJECT_ROOT) FLOW_HOME=$(FLOW_HOME) \
		DATABASE=$(TILE_FINAL).odb SPEF=$(TILE_FINAL).spef VIEWS=$(TILE_VIEWS) \
		openroad -exit -no_splash -threads $(TILE_CORES) $(PROJECT_ROOT)/flow/abstract.tcl \
		> $(TILE_VIEWS)/abstract_$$corner.log 2>&1 || exit 1; \
	done
	$(call view_sums,$(TILE_FINAL).odb $(TILE_FINAL).spef) > $(TILE_VIEW_STAMP)

tile-signoff: tile-final
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/cva_tile.toml -j $(TILE_CORES) --out $(TILE_SIGNOFF)
