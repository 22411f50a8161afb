export PLATFORM = asap7
export DESIGN_NAME = cva_tile
export DESIGN_NICKNAME = cva_tile

RTL_DIR = $(PROJECT_ROOT)/rtl
TILE_DIR = $(PROJECT_ROOT)/flow/cva_tile

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(RTL_DIR)/cva_clock_gate.sv \
                       $(RTL_DIR)/cva_input_transform.sv \
                       $(RTL_DIR)/cva_mac.sv \
                       $(RTL_DIR)/cva_share_unit.sv \
                       $(RTL_DIR)/cva_tile.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/cva_tile.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.89
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# Sign-off times hold with the SDC's 8 ps of uncertainty. The margin covers
# the step from placement estimates to extraction (4 ps in run 023) and the
# tile's paths reading 4 to 6 ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 10

# floorplan
export PRE_FLOORPLAN_TCL = $(TILE_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TILE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(TILE_DIR)/pdn.tcl
export OUTLINE_UTILIZATION = 58
# 2.1 rather than 2.2, so that a row of four tiles fits a die near 1.3:1
export OUTLINE_ASPECT = 2.1
export OUTLINE_GROWTH = 1.00
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAINS = clk 0 clk 1 clk 2 clk 3
export SCAN_ORDER = branch
export SCAN_CHAIN_LIMIT = 2000

# clock tree
# With BUFx12 and BUFx16f alone, every leaf of 6 to 39 registers got a
# BUFx16f, 110 um2 of tree in a 6,600 um2 core (run 027).
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_CONSTRAINTS = $(SDC_FILE)
export PRE_CTS_TCL = $(TILE_DIR)/cts.tcl
export POST_CTS_TCL = $(TILE_DIR)/post_cts.tcl

# final
export POST_FINAL_REPORT_TCL = $(TILE_DIR)/final.tcl
