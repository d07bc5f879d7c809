{
  "top": "tso",
  "files": [
    "rtl/tso_sync2.sv",
    "rtl/tso_reset_sync.sv",
    "rtl/tso_sram_ctx.sv",
    "rtl/tso_sram_resync.sv",
    "rtl/tso_sram_hdr.sv",
    "rtl/tso_sram_obuf.sv",
    "rtl/tso_byte_rotator.sv",
    "rtl/tso_patcher.sv",
    "rtl/tso_ahb_sub.sv",
    "rtl/tso_assembly.sv",
    "rtl/tso_back.sv",
    "rtl/tso_cpl_queue.sv",
    "rtl/tso_csr.sv",
    "rtl/tso_ctx.sv",
    "rtl/tso_cutter.sv",
    "rtl/tso_front.sv",
    "rtl/tso_front_payload.sv",
    "rtl/tso_hdr_store.sv",
    "rtl/tso_ingress.sv",
    "rtl/tso_out_buffer.sv",
    "rtl/tso_regs.sv",
    "rtl/tso_resync.sv",
    "rtl/tso_skid.sv",
    "rtl/tso_slot.sv",
    "rtl/tso_tracker.sv",
    "rtl/tso.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.98,
      "target_ns": 0.98
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tso_tb",
    "files": [
      "tb/tso_tb_pkg.sv",
      "tb/tso_tb_protocol.sv",
      "tb/tso_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tcp",
      "+test=tls",
      "+test=psp",
      "+test=one_beat",
      "+test=errors",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=tls_follow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tso_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/tso_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_psp64k_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}