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

[frozen]
start = "build/smg_tile/finish/smg_tile.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["*.eco_*", "eco_repair_*", "*clipped*_reg", "sathold_*", "satbuf_*", "FILLER_*"]
reason = "The ECO adds the cells of the clipped-point count's cones (named eco_ within their unit) and the buffers of their setup repair (eco_repair_), its 31 registers (clipped in their names), which are also new clock sinks, and the repair stage's delay cells and buffers; fill cells are taken out around the new cells and placed again"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[fault]]
name = "sat_model_ties_up"
patch = "tests/faults/sat_model_ties_up.patch"
command = "python3 -m pytest -q build/smg_tile_sat/src/model"
says = "failed"

[[fault]]
name = "sat_upd_valid_no_reset"
patch = "tests/faults/sat_upd_valid_no_reset.patch"
command = "BUILD=build/smg_tile_sat DESIGN=eco/smg_tile_sat.json BENCH_DIR=build/smg_tile_sat/src/tests/xcheck scripts/xcheck.sh"
says = "XCHECK FAIL"
