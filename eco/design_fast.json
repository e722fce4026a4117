{
  "top": "pembroke_sgl",
  "files": [
    "build/fast/eco/rtl/pembroke_pkg.sv",
    "build/fast/eco/rtl/lib/reset_sync.sv",
    "build/fast/eco/rtl/lib/sync_2ff.sv",
    "build/fast/eco/rtl/lib/clock_gate.sv",
    "build/fast/eco/rtl/lib/tie_cell.sv",
    "build/fast/eco/rtl/lib/sram_2p_128x64.sv",
    "build/fast/eco/rtl/lib/sram_2p_64x64.sv",
    "build/fast/eco/rtl/lib/sram_1p_64x256.sv",
    "build/fast/eco/rtl/apb_bridge.sv",
    "build/fast/eco/rtl/regs.sv",
    "build/fast/eco/rtl/cmd_intake.sv",
    "build/fast/eco/rtl/desc_queue.sv",
    "build/fast/eco/rtl/walker.sv",
    "build/fast/eco/rtl/tag_table.sv",
    "build/fast/eco/rtl/read_issue.sv",
    "build/fast/eco/rtl/read_return.sv",
    "build/fast/eco/rtl/rotator.sv",
    "build/fast/eco/rtl/staging.sv",
    "build/fast/eco/rtl/meta_staging.sv",
    "build/fast/eco/rtl/reseq.sv",
    "build/fast/eco/rtl/crc16_t10dif.sv",
    "build/fast/eco/rtl/crc64_nvme.sv",
    "build/fast/eco/rtl/pi_engine.sv",
    "build/fast/eco/rtl/cpl_gen.sv",
    "build/fast/eco/rtl/pembroke_sgl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/fast/eco/tb/ref_model_pkg.sv",
      "build/fast/eco/tb/pembroke_sgl_tb.sv"
    ],
    "inc": [
      "build/fast/eco/tb"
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
      "+test=long_streams",
      "+test=late_changes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/fast/eco/tb/ref_model_pkg.sv",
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
