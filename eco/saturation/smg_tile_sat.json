{
  "top": "smg_tile",
  "files": [
    "build/smg_tile_sat/src/rtl/smg_clock_gate.sv",
    "build/smg_tile_sat/src/rtl/smg_reset.sv",
    "build/smg_tile_sat/src/rtl/smg_sram_128x64.sv",
    "build/smg_tile_sat/src/rtl/smg_sram_64x64.sv",
    "build/smg_tile_sat/src/rtl/smg_mul_rne.sv",
    "build/smg_tile_sat/src/rtl/smg_lane.sv",
    "build/smg_tile_sat/src/rtl/smg_restrict.sv",
    "build/smg_tile_sat/src/rtl/smg_ring.sv",
    "build/smg_tile_sat/src/rtl/smg_rf_bank.sv",
    "build/smg_tile_sat/src/rtl/smg_window_rf.sv",
    "build/smg_tile_sat/src/rtl/smg_plane_buffers.sv",
    "build/smg_tile_sat/src/rtl/smg_config.sv",
    "build/smg_tile_sat/src/rtl/smg_stream_in.sv",
    "build/smg_tile_sat/src/rtl/smg_dir_in.sv",
    "build/smg_tile_sat/src/rtl/smg_sequencer.sv",
    "build/smg_tile_sat/src/rtl/smg_stream_out.sv",
    "build/smg_tile_sat/src/rtl/smg_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "smg_tile_tb",
    "files": [
      "build/smg_tile_sat/src/tb/smg_tile_tb_pkg.sv",
      "build/smg_tile_sat/src/tb/smg_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=operators +seed=2",
      "+test=restriction +seed=3",
      "+test=backpressure +seed=4",
      "+test=gapped +seed=5",
      "+test=reset +seed=6",
      "+test=config +seed=7",
      "+test=malformed +seed=8",
      "+test=saturation +seed=9",
      "+test=mixed +seed=10",
      "+test=packets +seed=11",
      "+test=credits +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/smg_tile_sat/src/model/smg_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/smg_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Emulated digital CNN-UM solution of partial differential equations, Int. J. Circ. Theor. Appl., 2006"
    ]
  }
}
