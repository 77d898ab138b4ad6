{
  "top": "grossular_tai",
  "files": [
    "rtl/tai_clock_gate.sv",
    "rtl/tai_sync.sv",
    "rtl/tai_reset_sync.sv",
    "rtl/tai_sram_256x128.sv",
    "rtl/tai_sram_256x64.sv",
    "rtl/tai_sram_256x256.sv",
    "rtl/tai_sram_64x256.sv",
    "rtl/tai_ingress.sv",
    "rtl/tai_session.sv",
    "rtl/tai_tcp_tracker.sv",
    "rtl/tai_record_tracker.sv",
    "rtl/tai_cutter.sv",
    "rtl/tai_pipeline.sv",
    "rtl/tai_aes_sbox.sv",
    "rtl/tai_aes_key.sv",
    "rtl/tai_aes.sv",
    "rtl/tai_ghash.sv",
    "rtl/tai_alert.sv",
    "rtl/tai_context.sv",
    "rtl/tai_verdict.sv",
    "rtl/tai_inject.sv",
    "rtl/tai_egress.sv",
    "rtl/tai_csr.sv",
    "rtl/tai_csr_sync.sv",
    "rtl/tai_ring_node.sv",
    "rtl/tai_tap.sv",
    "rtl/tai_test_ctrl.sv",
    "rtl/tai_mbist.sv",
    "rtl/grossular_tai.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tap_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grossular_tai_tb",
    "files": [
      "tb/grossular_tai_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tracking",
      "+test=tracking +ready_pct=60",
      "+test=cut_alert",
      "+test=cut_alert +ready_pct=40",
      "+test=ordering",
      "+test=ordering +ready_pct=70",
      "+test=resets",
      "+test=ring_tap_bist",
      "+test=bist_fault +sram_fault=u_sram_tcp1:77",
      "+test=ingress_gaps +valid_pct=40",
      "+test=core_release"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tai_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc",
      "constraints/capture.sdc",
      "constraints/bist.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fault Detection Structures of the S-boxes and the Inverse S-boxes for the Advanced Encryption Standard",
      "The Galois/Counter Mode of Operation (GCM)",
      "FIPS 197, Advanced Encryption Standard"
    ]
  }
}
