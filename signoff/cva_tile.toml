include = "signoff/cva_tile.limits.toml"
design = "designs/cva_tile.json"
patience = 2

[files]
synth = "build/cva_tile/results/asap7/cva_tile/base/1_2_yosys.v"
odb = "build/cva_tile/results/asap7/cva_tile/base/6_final.odb"
gds = "build/cva_tile/results/asap7/cva_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cva_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cva_tile.sdc"]

# port budgets, derived from the top floorplan
# The top drives the broadcast, weight and index inputs from registers and
# SRAMs through buffered nets, on a clock balanced to the tile's registers.
# Each tile counts on 45 ps of it for hold, well within what the routed top
# delivered at FF (specification, Floorplan and clocking).
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.45, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["rst"]
modes = ["shift"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = ["bc_*", "wt_data", "tile_index"]
modes = ["func"]
input_ns = [0.045, 0.5]

[[timing.port]]
name = ["rst"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["ps_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after floorplan and the chains are stitched after global placement"

# the tile on its own ports, beside the top bench that designs/cva_tile.json names
[[extra_bench]]
top = "cva_tile_tb"
files = ["tb/cva_tile_tb.sv", "tb/cva_gate_checks.sv"]
plusargs = ["+test=groups +seed=1", "+test=resets +seed=2"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]
