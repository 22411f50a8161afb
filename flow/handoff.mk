# hand-off views of cva_top from the final databases of both levels
HANDOFF = $(PROJECT_ROOT)/build/handoff
HANDOFF_WORK = $(PROJECT_ROOT)/build/handoff_work
HANDOFF_CASES = $(PROJECT_ROOT)/build/handoff_cases
HANDOFF_THREADS = 4
HANDOFF_CORNERS = slow typical fast
HANDOFF_PYTHON = $${PYTHON_EXE:-python3}
HANDOFF_INPUTS = $(TOP_FINAL).odb $(TOP_FINAL).gds $(TOP_FINAL).v $(TILE_FINAL).odb $(TILE_FINAL).gds $(TILE_FINAL).v \
	$(addprefix $(TILE_VIEWS)/cva_tile_,$(addsuffix .lib,$(HANDOFF_CORNERS)))
process_of = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# front end, metals and vias, Vt and boundary layers, and the top's pin layers
HANDOFF_GDS_LAYERS = 1/0 2/0 7/0 11/0 12/0 13/0 16/0 17/0 18/0 \
	19/0 21/0 20/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0 65/0 70/0 75/0 80/0 85/0 90/0 \
	97/0 98/0 100/0 40/251 60/251 70/251 90/251
HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# keep-out, 20 um square centred at (223.95, 207.60) um
HANDOFF_KEEPOUT = 213.95 197.60 233.95 217.60

# port paths of the read-back and the comparison, the worst of each group
HANDOFF_PORT_PATHS = max from vin_valid max from vin_data* max from wgt_valid max from wgt_data* \
	max from vout_ready max to vin_ready max to wgt_ready max to vout_valid max to vout_data* \
	max from cfg_hwdata* max to cfg_hrdata* \
	min from vin_valid min from vin_data* min from wgt_data* min from vout_ready \
	min to vin_ready min to vout_data* min from cfg_hwdata* min to cfg_hrdata*

.PHONY: handoff handoff-views handoff-check handoff-compare handoff-manifest handoff-check-cases handoff-cases

handoff:
	@start=$$(date +%s); \
	for step in handoff-views handoff-check handoff-compare handoff-manifest; do \
		$(MAKE) --no-print-directory $$step || { echo "handoff: $$step failed"; exit 1; }; \
	done; \
	echo "handoff: done in $$(( $$(date +%s) - start )) s"

handoff-views:
	@for file in $(HANDOFF_INPUTS); do test -f $$file || { echo "handoff: $$file is missing"; exit 1; }; done
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)

# layout, with the tiles merged by the top's final stage, and netlists
	cp $(TOP_FINAL).gds $(HANDOFF)/cva_top.gds
	cp $(TOP_FINAL).v $(HANDOFF)/cva_top.v
	cp $(TILE_FINAL).v $(HANDOFF)/cva_tile.v

# parasitics, one extraction a level for every corner
	for level in cva_top cva_tile; do \
		database=$(TOP_FINAL).odb; test $$level = cva_tile && database=$(TILE_FINAL).odb; \
		FLOW_HOME=$(FLOW_HOME) DATABASE=$$database SPEF=$(HANDOFF_WORK)/$$level.spef \
		openroad -exit -no_splash -threads $(HANDOFF_THREADS) $(PROJECT_ROOT)/scripts/handoff_extract.tcl \
			> $(HANDOFF_WORK)/extract_$$level.log 2>&1 || exit 1; \
		for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_WORK)/$$level.spef $(HANDOFF)/$${level}_$$corner.spef; done; \
	done

# abstract
	DATABASE=$(TOP_FINAL).odb OUT=$(HANDOFF)/cva_top.lef \
	openroad -exit -no_splash -threads $(HANDOFF_THREADS) $(PROJECT_ROOT)/scripts/handoff_lef.tcl \
		> $(HANDOFF_WORK)/lef.log 2>&1

# reference registers, the top's sign-off SDC read in a session a corner
	for corner in $(HANDOFF_CORNERS); do \
		CORNER_NAME=$$corner FLOW_HOME=$(FLOW_HOME) DATABASE=$(TOP_FINAL).odb SPEF=$(HANDOFF_WORK)/cva_top.spef \
		SDC=$(PROJECT_ROOT)/constraints/cva_top.sdc TILE_VIEWS=$(TILE_VIEWS) REFERENCE=$(HANDOFF_WORK)/reference_$$corner.txt \
		openroad -exit -no_splash -threads $(HANDOFF_THREADS) $(PROJECT_ROOT)/scripts/handoff_reference.tcl \
			> $(HANDOFF_WORK)/reference_$$corner.log 2>&1 || exit 1; \
	done

# timing views, one corner a session (the three side by side), from the top's
# SDC without its driver
	grep -v '^set_driving_cell ' $(PROJECT_ROOT)/constraints/cva_top.sdc > $(HANDOFF_WORK)/cva_top_views.sdc
	! grep -q set_driving_cell $(HANDOFF_WORK)/cva_top_views.sdc
	test $$(( $$(wc -l < $(PROJECT_ROOT)/constraints/cva_top.sdc) - $$(wc -l < $(HANDOFF_WORK)/cva_top_views.sdc) )) -eq 1
	pids=; for corner in $(HANDOFF_CORNERS); do \
		CORNER_NAME=$$corner FLOW_HOME=$(FLOW_HOME) DATABASE=$(TOP_FINAL).odb SPEF=$(HANDOFF_WORK)/cva_top.spef \
		SDC=$(HANDOFF_WORK)/cva_top_views.sdc TILE_VIEWS=$(TILE_VIEWS) OUT=$(HANDOFF)/cva_top_$$corner.lib \
		REFERENCE=$(HANDOFF_WORK)/reference_$$corner.txt ARRIVAL=$(HANDOFF_WORK)/arrival_$$corner.txt \
		ARCS=$(HANDOFF_WORK)/arcs_$$corner.txt \
		openroad -exit -no_splash -threads $(HANDOFF_THREADS) $(PROJECT_ROOT)/scripts/handoff_liberty.tcl \
			> $(HANDOFF_WORK)/liberty_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || exit 1; done

# integration constraints by mode and corner
	for corner in $(HANDOFF_CORNERS); do for mode in func shift; do \
		MODE=$$mode CORNER_NAME=$$corner FLOW_HOME=$(FLOW_HOME) TILE_LIB=$(TILE_VIEWS)/cva_tile_slow.lib \
		NETLIST=$(HANDOFF)/cva_top.v ARRIVAL=$(HANDOFF_WORK)/arrival_$$corner.txt OUT=$(HANDOFF)/cva_top_$${mode}_$$corner.sdc \
		sta -no_splash -exit $(PROJECT_ROOT)/scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done

	$(HANDOFF_PYTHON) $(PROJECT_ROOT)/scripts/handoff_notes.py $(HANDOFF) $(HANDOFF_WORK) $(HANDOFF_CORNERS)

# read-back of the views
# Each check ends on a PASS or FAIL line and fails with status 1.
handoff_gds_check = $(HANDOFF_PYTHON) $(PROJECT_ROOT)/scripts/handoff_gds_check.py $(1) \
	--tile-gds $(TILE_FINAL).gds --empty fakeram_256x128 fakeram7_64x256 --layers $(HANDOFF_GDS_LAYERS)
handoff_lef_check = TECH_LEF=$(HANDOFF_TECH_LEF) LEF=$(1) NETLIST=$(HANDOFF)/cva_top.v KEEPOUT="$(HANDOFF_KEEPOUT)" \
	openroad -exit -no_splash $(PROJECT_ROOT)/scripts/handoff_lef_check.tcl
handoff_sta_check = LIBERTY=$(1) SDC=$(2) NETLIST=$(HANDOFF)/cva_top.v WORK=$(3) PORT_PATHS="$(HANDOFF_PORT_PATHS)" \
	DRIVER_LIBS="$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_$(call process_of,$(4))_nldm_*.lib*)" \
	sta -no_splash -exit $(PROJECT_ROOT)/scripts/handoff_sta_check.tcl

handoff-check:
	@mkdir -p $(HANDOFF_WORK); failed=0; \
	$(call handoff_gds_check,$(HANDOFF)/cva_top.gds) > $(HANDOFF_WORK)/check_gds.log 2>&1 || failed=$$((failed + 1)); \
	$(call handoff_lef_check,$(HANDOFF)/cva_top.lef) > $(HANDOFF_WORK)/check_lef.log 2>&1 || failed=$$((failed + 1)); \
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,func shift, \
		$(call handoff_sta_check,$(HANDOFF)/cva_top_$(corner).lib,$(HANDOFF)/cva_top_$(mode)_$(corner).sdc,$(HANDOFF_WORK),$(corner)) \
			> $(HANDOFF_WORK)/check_$(corner)_$(mode).log 2>&1 || failed=$$((failed + 1));)) \
	for log in $(HANDOFF_WORK)/check_*.log; do \
		echo "$$(basename $$log .log): $$(grep -h -e ': PASS' -e ': FAIL' $$log || echo 'no result')"; \
	done; \
	test $$failed -eq 0

# every port against flat timing of both netlists, a corner and mode a session
HANDOFF_PAIRS = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,func shift,$(corner)_$(mode)))
HANDOFF_FLAT_LOGS = $(addprefix $(HANDOFF_WORK)/flat_,$(addsuffix .log,$(HANDOFF_PAIRS)))

handoff-compare:
	rm -f $(HANDOFF_FLAT_LOGS)
	$(MAKE) --no-print-directory -j 3 $(HANDOFF_FLAT_LOGS)
	$(HANDOFF_PYTHON) $(PROJECT_ROOT)/scripts/handoff_compare.py --out $(HANDOFF)/compare.txt \
		$(foreach pair,$(HANDOFF_PAIRS),--case $(subst _, ,$(pair)) $(HANDOFF_WORK)/check_$(pair).log $(HANDOFF_WORK)/flat_$(pair).log)
	@cat $(HANDOFF)/compare.txt

$(HANDOFF_WORK)/flat_%.log:
	corner=$(word 1,$(subst _, ,$*)); mode=$(word 2,$(subst _, ,$*)); \
	PROCESS=$$(case $$corner in slow) echo SS;; fast) echo FF;; *) echo TT;; esac) FLOW_HOME=$(FLOW_HOME) \
	TOP_NETLIST=$(HANDOFF)/cva_top.v TILE_NETLIST=$(HANDOFF)/cva_tile.v \
	TOP_SPEF=$(HANDOFF)/cva_top_$$corner.spef TILE_SPEF=$(HANDOFF)/cva_tile_$$corner.spef \
	SDC=$(HANDOFF)/cva_top_$${mode}_$$corner.sdc PORT_PATHS="$(HANDOFF_PORT_PATHS)" \
	sta -no_splash -exit -threads $(HANDOFF_THREADS) $(PROJECT_ROOT)/scripts/handoff_flat.tcl > $@.part 2>&1
	mv $@.part $@

handoff-manifest:
	$(HANDOFF_PYTHON) $(PROJECT_ROOT)/scripts/handoff_manifest.py $(HANDOFF)

# Each read-back must fail on a damaged copy: the GDS, the LEF and the slow
# view cut to half their length, and the LEF without the pin vin_valid.
handoff-check-cases:
	rm -rf $(HANDOFF_CASES)
	mkdir -p $(HANDOFF_CASES)
	head -c $$(( $$(stat -c %s $(HANDOFF)/cva_top.gds) / 2 )) $(HANDOFF)/cva_top.gds > $(HANDOFF_CASES)/cva_top.gds
	head -n $$(( $$(wc -l < $(HANDOFF)/cva_top.lef) / 2 )) $(HANDOFF)/cva_top.lef > $(HANDOFF_CASES)/cva_top.lef
	head -c $$(( $$(stat -c %s $(HANDOFF)/cva_top_slow.lib) / 2 )) $(HANDOFF)/cva_top_slow.lib > $(HANDOFF_CASES)/cva_top_slow.lib
	sed '/^  PIN vin_valid$$/,/^  END vin_valid$$/d' $(HANDOFF)/cva_top.lef > $(HANDOFF_CASES)/cva_top_pin.lef
	test $$(( $$(wc -l < $(HANDOFF)/cva_top.lef) - $$(wc -l < $(HANDOFF_CASES)/cva_top_pin.lef) )) -gt 0
	status=0; $(call handoff_gds_check,$(HANDOFF_CASES)/cva_top.gds) > $(HANDOFF_CASES)/gds.log 2>&1 || status=$$?; \
	grep -h ': FAIL' $(HANDOFF_CASES)/gds.log && test $$status -eq 1
	status=0; $(call handoff_lef_check,$(HANDOFF_CASES)/cva_top.lef) > $(HANDOFF_CASES)/lef.log 2>&1 || status=$$?; \
	grep -h ': FAIL' $(HANDOFF_CASES)/lef.log && test $$status -eq 1
	status=0; $(call handoff_lef_check,$(HANDOFF_CASES)/cva_top_pin.lef) > $(HANDOFF_CASES)/lef_pin.log 2>&1 || status=$$?; \
	grep -h ': FAIL' $(HANDOFF_CASES)/lef_pin.log && test $$status -eq 1
	status=0; $(call handoff_sta_check,$(HANDOFF_CASES)/cva_top_slow.lib,$(HANDOFF)/cva_top_func_slow.sdc,$(HANDOFF_CASES),slow) \
		> $(HANDOFF_CASES)/liberty.log 2>&1 || status=$$?; \
	grep -h ': FAIL' $(HANDOFF_CASES)/liberty.log && test $$status -eq 1
	@echo "handoff-check-cases: each read-back failed on its damaged copy"

# scripts/handoff_delays.py and scripts/handoff_compare.py on hand-written
# cases: each must give the expected view and table, and fail on a delay for
# a pin that the view lacks, a port that misses, and a check only flat timing
# makes
HANDOFF_CASE_FILES = $(PROJECT_ROOT)/tests/cases/handoff
handoff-cases:
	mkdir -p $(PROJECT_ROOT)/build/handoff_cases_scripts
	$(PYTHON) $(PROJECT_ROOT)/scripts/handoff_delays.py $(HANDOFF_CASE_FILES)/view.lib $(HANDOFF_CASE_FILES)/delays.txt \
		$(HANDOFF_CASE_FILES)/tables.txt $(PROJECT_ROOT)/build/handoff_cases_scripts/view.lib
	diff $(HANDOFF_CASE_FILES)/view.expected $(PROJECT_ROOT)/build/handoff_cases_scripts/view.lib
	status=0; $(PYTHON) $(PROJECT_ROOT)/scripts/handoff_delays.py $(HANDOFF_CASE_FILES)/view.lib \
		$(HANDOFF_CASE_FILES)/delays_bad.txt $(HANDOFF_CASE_FILES)/tables.txt \
		$(PROJECT_ROOT)/build/handoff_cases_scripts/bad.lib || status=$$?; test $$status -eq 1
	$(PYTHON) $(PROJECT_ROOT)/scripts/handoff_compare.py --out $(PROJECT_ROOT)/build/handoff_cases_scripts/compare.txt \
		--case fast func $(HANDOFF_CASE_FILES)/view.log $(HANDOFF_CASE_FILES)/flat.log
	diff $(HANDOFF_CASE_FILES)/compare.expected $(PROJECT_ROOT)/build/handoff_cases_scripts/compare.txt
	status=0; $(PYTHON) $(PROJECT_ROOT)/scripts/handoff_compare.py --out $(PROJECT_ROOT)/build/handoff_cases_scripts/miss.txt \
		--case fast func $(HANDOFF_CASE_FILES)/view.log $(HANDOFF_CASE_FILES)/flat_miss.log || status=$$?; test $$status -eq 1
	status=0; $(PYTHON) $(PROJECT_ROOT)/scripts/handoff_compare.py --out $(PROJECT_ROOT)/build/handoff_cases_scripts/unchecked.txt \
		--case fast func $(HANDOFF_CASE_FILES)/view_unchecked.log $(HANDOFF_CASE_FILES)/flat.log || status=$$?; test $$status -eq 1
