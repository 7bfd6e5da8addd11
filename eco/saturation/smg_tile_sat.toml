include = "signoff/smg_tile.limits.toml"
design = "eco/saturation/smg_tile_sat.json"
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
except = [
  "*clipped*_reg", "u_lane.residual_top*_reg", "u_lane.residual_interior_reg",
  "u_stream_out._39950_", "u_stream_out._39951_", "u_stream_out._39952_", "u_stream_out._39953_",
  "u_stream_out._39954_", "u_stream_out._39957_", "u_stream_out._39958_", "u_stream_out._39959_",
  "u_stream_out._39961_", "u_stream_out._39963_", "u_stream_out._39964_", "u_stream_out._39965_",
  "u_stream_out._39966_", "u_stream_out._39968_", "u_stream_out._39969_", "u_stream_out._39972_",
  "u_stream_out._39973_", "u_stream_out._39974_", "u_stream_out._39976_", "u_stream_out._39980_",
  "u_stream_out._39981_", "u_stream_out._39982_", "u_stream_out._39984_", "u_stream_out._39985_",
  "u_stream_out._39987_", "u_stream_out._39991_", "u_stream_out._39992_", "u_stream_out._39993_",
  "u_stream_out._39995_", "u_stream_out._39998_", "u_stream_out._39999_", "u_stream_out._40000_",
  "u_stream_out._40001_", "u_stream_out._40002_", "u_stream_out._40003_", "u_stream_out._40007_",
  "u_stream_out._40008_", "u_stream_out._40009_", "u_stream_out._40010_", "u_stream_out._40012_",
  "u_stream_out._40013_", "u_stream_out._40014_", "u_stream_out._40015_", "u_stream_out._40016_",
  "u_stream_out._40017_", "u_stream_out._40020_", "u_stream_out._40021_", "u_stream_out._40022_",
  "u_stream_out._40023_", "u_stream_out._40025_", "u_stream_out._40026_", "u_stream_out._40027_",
  "u_stream_out._40028_", "u_stream_out._40029_", "u_stream_out._40030_", "u_stream_out._40033_",
  "u_stream_out._40034_", "u_stream_out._40035_", "u_stream_out._40036_", "u_stream_out._40038_",
  "u_stream_out._40039_", "u_stream_out._40040_", "u_stream_out._40041_", "u_stream_out._40042_",
  "u_stream_out._40043_", "u_stream_out._40046_", "u_stream_out._40047_", "u_stream_out._40048_",
  "u_stream_out._40049_", "u_stream_out._40052_", "u_stream_out._40053_", "u_stream_out._40054_",
  "u_stream_out._40055_", "u_stream_out._40056_", "u_stream_out._40057_", "u_stream_out._40060_",
  "u_stream_out._40061_", "u_stream_out._40064_", "u_stream_out._40065_", "u_stream_out._40067_",
]
reason = "The 37 registers of the clipped-point count (clipped in their names, and the residual's top five bits and interior flag, which the residual's clip test reads one register later) are new sinks of the clock tree, and the 80 u_stream_out gates listed by name (the patch stage's removed.txt) are the part of the old read select of bits 79:72 of the update FIFO that the new cones no longer read, removed when those bits took them. Added cells are not changes of the kept items and are counted by the goals"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "nets_rerouted"
max = 1500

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
