{
  "top": "pembroke_sgl",
  "files": [
    "rtl/pembroke_pkg.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/tie_cell.sv",
    "rtl/lib/sram_2p_128x64.sv",
    "rtl/lib/sram_2p_64x64.sv",
    "rtl/lib/sram_1p_64x256.sv",
    "rtl/apb_bridge.sv",
    "rtl/regs.sv",
    "rtl/cmd_intake.sv",
    "rtl/desc_queue.sv",
    "rtl/walker.sv",
    "rtl/tag_table.sv",
    "rtl/read_issue.sv",
    "rtl/read_return.sv",
    "rtl/rotator.sv",
    "rtl/staging.sv",
    "rtl/meta_staging.sv",
    "rtl/reseq.sv",
    "rtl/crc16_t10dif.sv",
    "rtl/crc64_nvme.sv",
    "rtl/pi_engine.sv",
    "rtl/cpl_gen.sv",
    "rtl/pembroke_sgl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pembroke_sgl_tb",
    "files": [
      "tb/ref_model_pkg.sv",
      "tb/pembroke_sgl_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=formats",
      "+test=errors",
      "+test=lists",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=long_streams"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ref_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/pembroke_sgl_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 130
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
