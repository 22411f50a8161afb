include = "signoff/cva_top.limits.toml"
design = "designs/cva_top.json"
patience = 4

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]
