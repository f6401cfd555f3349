{
  "top": "ppe",
  "files": [
    "rtl/ppe_pkg.sv",
    "rtl/ppe_clock_gate.sv",
    "rtl/ppe_reset_sync.sv",
    "rtl/ppe_sram_256x128.sv",
    "rtl/ppe_sram_256x64.sv",
    "rtl/ppe_queue_ram.sv",
    "rtl/ppe_secded_encode.sv",
    "rtl/ppe_secded_decode.sv",
    "rtl/ppe_directory_match.sv",
    "rtl/ppe_pending_buffer.sv",
    "rtl/ppe_directory.sv",
    "rtl/ppe_alu.sv",
    "rtl/ppe_regfile.sv",
    "rtl/ppe_sequencer.sv",
    "rtl/ppe_execute.sv",
    "rtl/ppe_inq.sv",
    "rtl/ppe_dispatch.sv",
    "rtl/ppe_egress.sv",
    "rtl/ppe_ring.sv",
    "rtl/ppe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "ppe_tb",
    "files": [
      "tb/ppe_tb_pkg.sv",
      "tb/ppe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+5 +seed=5",
      "+test=reset_core +verilator+rand+reset+1 +seed=7",
      "+test=config",
      "+test=ecc",
      "+test=forwarding",
      "+test=backpressure",
      "+test=alu +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ppe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ppe_func.sdc"
    ]
  },
  "goal": {
    "figure": "message_rate_vs_stated",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
