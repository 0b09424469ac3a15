{
  "top": "corinna_zc",
  "files": [
    "rtl/corinna_zc_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/axi_master.sv",
    "rtl/clock_gate.sv",
    "rtl/corinna_zc.sv",
    "rtl/depth_compare.sv",
    "rtl/fabric_bridge.sv",
    "rtl/fifo_handshake.sv",
    "rtl/fill_evict.sv",
    "rtl/input_stage.sv",
    "rtl/overflow_ram.sv",
    "rtl/pixel_update.sv",
    "rtl/record_ram.sv",
    "rtl/register_slice.sv",
    "rtl/result_stage.sv",
    "rtl/stencil_update.sv",
    "rtl/sync_cell.sv",
    "rtl/tag_unit.sv",
    "rtl/test_lane.sv",
    "rtl/tile_lookup.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "corinna_zc_tb",
    "files": [
      "tb/bench_common.sv",
      "tb/reference_model.sv",
      "tb/stimulus.sv",
      "tb/link_driver.sv",
      "tb/result_checker.sv",
      "tb/axi_memory.sv",
      "tb/corinna_zc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=persample +seed=2",
      "+test=miss +seed=3",
      "+test=expand +seed=4",
      "+test=stencil +seed=5",
      "+test=command +seed=6",
      "+test=pause +seed=7",
      "+test=core_reset +seed=8",
      "+test=fabric_reset +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=core_reset +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
