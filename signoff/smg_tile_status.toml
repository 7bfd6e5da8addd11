include = "signoff/smg_tile.limits.toml"
design = "eco/smg_tile_status.json"
patience = 3

[files]
synth = "build/smg_tile_status/synth/smg_tile.v"
odb = "build/smg_tile_status/finish/smg_tile.odb"
gds = "build/smg_tile_status/finish/smg_tile.gds"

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

[frozen]
start = "build/smg_tile/finish/smg_tile.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

[[fault]]
name = "status_upd_valid_no_reset"
patch = "tests/faults/status_upd_valid_no_reset.patch"
command = "BUILD=build/smg_tile_status DESIGN=eco/smg_tile_status.json BENCH_DIR=build/smg_tile_status/src/tests/xcheck scripts/xcheck.sh"
says = "XCHECK FAIL"
