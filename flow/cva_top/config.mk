export PLATFORM = asap7
export DESIGN_NAME = cva_top
export DESIGN_NICKNAME = cva_top

RTL_DIR = $(PROJECT_ROOT)/rtl
TOP_DIR = $(PROJECT_ROOT)/flow/cva_top
TILE_VIEWS = $(PROJECT_ROOT)/build/cva_tile/views
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# synthesis
# The tile is a hardened block here, so its RTL only gives the ports.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(RTL_DIR)/, \
    cva_clock_gate.sv cva_sync.sv cva_input_transform.sv cva_mac.sv \
    cva_share_unit.sv cva_tile.sv cva_reset_ctrl.sv cva_ahb_regs.sv cva_cdc.sv \
    cva_weight_loader.sv cva_sram_256x128.sv cva_sram_64x256.sv \
    cva_weight_banks.sv cva_line_buffer.sv cva_window_builder.sv \
    cva_window_buffer.sv cva_sequencer.sv cva_broadcast.sv cva_share_adder.sv \
    cva_output_stage.sv cva_top.sv)
export SYNTH_BLACKBOXES = cva_tile
export SYNTH_CANONICALIZE_TCL = $(TOP_DIR)/canonicalize.tcl
export SDC_FILE = $(PROJECT_ROOT)/constraints/cva_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.89
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(TILE_VIEWS)/cva_tile.lef

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(TILE_VIEWS)/cva_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(TILE_VIEWS)/cva_tile_fast.lib
export HOLD_SLACK_MARGIN = 10

# floorplan
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export OUTLINE_UTILIZATION = 46
export OUTLINE_GROWTH = 1.00
export TILE_CHANNEL = 4.32
export KEEPOUT_CORRIDOR = 20
export BANK_GAP = 4.32
export LINE_BUFFER_GAP = 5.4
export WINDOW_GAP = 2.16
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
# Repair can leave a buffer over a macro, far from any row, so detailed
# placement may move a cell up to 60 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {60 60}
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAINS = clk 32 clk 33 clk 34 clk 35 clk 36 clk 37 clk 38 hclk 39
export SCAN_ORDER = branch
export SCAN_CHAIN_LIMIT = 2000

# Routed slews came out up to 15% over the estimates that repair works
# from (an 84-load leaf of the output stage read 330 ps at FF against the
# 320 ps limit, run 026), so repair keeps 20% in hand.
export SLEW_MARGIN = 20

# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_CONSTRAINTS = $(SDC_FILE)
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl

# final report and gds
# The SRAMs have no layout in the kit, so they stay empty cells in the GDS.
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_report.tcl
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/cva_tile/results/asap7/cva_tile/base/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*
