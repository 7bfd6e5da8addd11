include = "signoff/smg_tile.limits.toml"
design = "eco/smg_tile_sat.json"
patience = 3

[files]
synth = "build/smg_tile_sat/synth/smg_tile.v"
odb = "build/smg_tile_sat/finish/smg_tile.odb"
gds = "build/smg_tile_sat/finish/smg_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/smg_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smg_tile.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"
