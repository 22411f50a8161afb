SIGNOFF ?= signoff

# Detailed routing can come out differently on another number of threads, so
# the tile's later stages run on 8 whatever NUM_CORES says.
TILE_CORES = 8
tile_flow = $(call orfs,cva_tile) NUM_CORES=$(TILE_CORES)

TILE_LATE_STAGES = 4_1_cts.odb:flow/cva_tile/cts.tcl,flow/cva_tile/post_cts.tcl \
	6_1_fill.odb:flow/cva_tile/final.tcl
TILE_FINAL = $(TILE_RESULTS)/6_final
TILE_SIGNOFF = build/signoff/tile-full

.PHONY: tile-cts tile-grt tile-route tile-final tile-views tile-signoff

tile-cts:
	$(call refresh,$(TILE_RESULTS),$(TILE_STAGES) $(TILE_LATE_STAGES))
	$(tile_flow) cts

tile-grt:
	$(call refresh,$(TILE_RESULTS),$(TILE_STAGES) $(TILE_LATE_STAGES))
	$(tile_flow) grt

tile-route:
	$(call refresh,$(TILE_RESULTS),$(TILE_STAGES) $(TILE_LATE_STAGES))
	$(tile_flow) route

tile-final:
	$(call refresh,$(TILE_RESULTS),$(TILE_STAGES) $(TILE_LATE_STAGES))
	$(tile_flow) finish

# views from the routed tile, one corner a session
# They are always written again, because tile-abstract writes the same files
# from the placed tile, and a date alone can't tell the two apart.
tile-views: tile-final
	mkdir -p $(TILE_VIEWS)
	for corner in slow typical fast; do \
		CORNER_NAME=$$corner PROJECT_ROOT=$(PROJECT_ROOT) FLOW_HOME=$(FLOW_HOME) \
		DATABASE=$(TILE_FINAL).odb SPEF=$(TILE_FINAL).spef VIEWS=$(TILE_VIEWS) \
		openroad -exit -no_splash -threads $(TILE_CORES) $(PROJECT_ROOT)/flow/abstract.tcl \
		> $(TILE_VIEWS)/abstract_$$corner.log 2>&1 || exit 1; \
	done

tile-signoff: tile-final
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/cva_tile.toml -j $(TILE_CORES) --out $(TILE_SIGNOFF)
