#!/bin/bash
# Four-state Icarus run of the RTL: no control output may be unknown after reset.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BUILD:-build}/xcheck
mkdir -p "$out"

# Kit cell models, renamed to the LVT flavour the RTL instantiates
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/cells.v"

# DESIGN and BENCH_DIR name release 1.2's patched sources
design=${DESIGN:-design.json}
bench=${BENCH_DIR:-tests/xcheck}
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
iverilog -g2012 -o "$out/xcheck.vvp" -s smg_tile_xcheck_tb \
  "$out/cells.v" macros/fakeram7_128x64.sv macros/fakeregfile_64x64.sv $files \
  "$bench/smg_tile_xcheck_tb.sv" 2>&1 | tee "$out/build.log"
vvp -n "$out/xcheck.vvp" | tee "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log"
