{
  "top": "rast_tile",
  "files": [
    "rtl/rast_pkg.sv",
    "rtl/rast_clock_gate.sv",
    "rtl/rast_booth_mul.sv",
    "rtl/rast_tile.sv",
    "rtl/rast_tile_add3.sv",
    "rtl/rast_tile_index.sv",
    "rtl/rast_tile_lookup.sv",
    "rtl/rast_tile_multiples.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.90909,
      "target_ns": 0.90909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rast_tb",
    "files": [
      "rtl/rast.sv",
      "rtl/rast_axi.sv",
      "rtl/rast_collector.sv",
      "rtl/rast_cov_fifo.sv",
      "rtl/rast_out_queue.sv",
      "rtl/rast_prim_fifo.sv",
      "rtl/rast_profile_store.sv",
      "rtl/rast_rsqrt.sv",
      "rtl/rast_rsqrt_seed.sv",
      "rtl/rast_setup.sv",
      "rtl/rast_setup_delay.sv",
      "rtl/rast_setup_reciprocal.sv",
      "rtl/rast_setup_reciprocal_seed.sv",
      "rtl/rast_setup_squares.sv",
      "rtl/rast_sideband.sv",
      "rtl/rast_sram_1p_64x256.sv",
      "rtl/rast_sram_1r1w_128x64.sv",
      "rtl/rast_stall.sv",
      "rtl/rast_walker.sv",
      "rtl/rast_walker_broadcast.sv",
      "rtl/rast_walker_column_gen.sv",
      "rtl/rast_walker_column_queue.sv",
      "rtl/rast_walker_line_queue.sv",
      "rtl/rast_walker_packer.sv",
      "rtl/models/fakeregfile_128x64.sv",
      "rtl/models/fakeram7_64x256.sv",
      "tb/rast_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=clipped",
      "+test=one_beat",
      "+test=profile_race",
      "+test=axi",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets",
      "+test=fifo_full",
      "+test=commit_in_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rast_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/rast_tile/synth.tcl",
    "sdc": [
      "constraints/rast_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}