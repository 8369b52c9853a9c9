{
  "top": "evb",
  "files": [
    "rtl/evb_pkg.sv",
    "rtl/evb_clock_gate.sv",
    "rtl/evb_reset_sync.sv",
    "rtl/evb_sram.sv",
    "rtl/evb_queue.sv",
    "rtl/evb_link_decoder.sv",
    "rtl/evb_derand_fifo.sv",
    "rtl/evb_config.sv",
    "rtl/evb_fast_cmd.sv",
    "rtl/evb_occupancy.sv",
    "rtl/evb_event_table.sv",
    "rtl/evb_allocator.sv",
    "rtl/evb_scatter_lane.sv",
    "rtl/evb_crossbar.sv",
    "rtl/evb_write_path.sv",
    "rtl/evb_bank_slice.sv",
    "rtl/evb_readout.sv",
    "rtl/evb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "bx_clk",
      "period_ns": 24.999,
      "target_ns": 24.999
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "evb_tb",
    "files": [
      "tb/evb_model.sv",
      "tb/evb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=bursts",
      "+test=stalls",
      "+test=tags",
      "+test=errors",
      "+test=overflow",
      "+test=config",
      "+test=reset",
      "+test=bcr",
      "+test=seeds +seed=1",
      "+test=seeds +seed=2"
    ],
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "tb/evb_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/evb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}