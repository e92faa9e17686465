include = "signoff/ofe_tile.limits.toml"
design = "designs/ofe_tile.json"

[files]
synth = "build/ofe_tile/1_synth.v"
def = "build/ofe_tile/6_final.def"
gds = "build/ofe_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ofe_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofe_tile.shift.sdc"]

# Scan flops are swapped in and stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_e_o*", "scan_w_o*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
