{
  "top": "rast",
  "files": [
    "rtl/rast_pkg.sv",
    "rtl/rast_clock_gate.sv",
    "rtl/rast_booth_mul.sv",
    "rtl/rast_tile.sv",
    "rtl/rast_tile_add3.sv",
    "rtl/rast_tile_index.sv",
    "rtl/rast_tile_lookup.sv",
    "rtl/rast_tile_multiples.sv",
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
    "rtl/rast_walker_packer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.90909,
      "target_ns": 0.90909
    },
    {
      "port": "aclk",
      "period_ns": 1.81818,
      "target_ns": 1.81818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rast_tb",
    "files": [
      "rtl/models/fakeregfile_128x64.sv",
      "rtl/models/fakeram7_64x256.sv",
      "tb/rast_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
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
      "+test=commit_in_reset",
      "+test=column_queue"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rast_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "rast_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/rast/synth.tcl",
    "sdc": [
      "constraints/rast.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stamps_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}