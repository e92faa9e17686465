include = "signoff/ofe_top.limits.toml"
design = "design.json"
patience = 3
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/ofe_top/1_synth.v"
def = "build/ofe_top/6_final.def"
gds = "build/ofe_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ofe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofe_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "ofe_tile"
lef = "views/ofe_tile.lef"
gds = "build/ofe_tile/6_final.gds"
lib = { slow = "views/ofe_tile_slow.lib", fast = "views/ofe_tile_fast.lib", typical = "views/ofe_tile_typical.lib" }
report = "build/signoff/ofe_tile/report.json"

# Scan flops are swapped in and stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*", "scan_cfg_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
