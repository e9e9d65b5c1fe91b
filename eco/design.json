{
  "top": "tpa_top",
  "files": [
    "build/eco/tree/rtl/tpa_pkg.sv",
    "build/eco/tree/rtl/tpa_sync.sv",
    "build/eco/tree/rtl/tpa_reset_sync.sv",
    "build/eco/tree/rtl/tpa_clock_gate.sv",
    "build/eco/tree/rtl/tpa_clock_mux.sv",
    "build/eco/tree/rtl/tpa_sram_256x64.sv",
    "build/eco/tree/rtl/tpa_sram_64x28.sv",
    "build/eco/tree/rtl/tpa_async_fifo.sv",
    "build/eco/tree/rtl/tpa_pcie_port.sv",
    "build/eco/tree/rtl/tpa_usb_port.sv",
    "build/eco/tree/rtl/tpa_ingress_parser.sv",
    "build/eco/tree/rtl/tpa_buffer_manager.sv",
    "build/eco/tree/rtl/tpa_encapsulator.sv",
    "build/eco/tree/rtl/tpa_decapsulator.sv",
    "build/eco/tree/rtl/tpa_pcie_framer.sv",
    "build/eco/tree/rtl/tpa_credit_link.sv",
    "build/eco/tree/rtl/tpa_registers.sv",
    "build/eco/tree/rtl/tpa_ring_node.sv",
    "build/eco/tree/rtl/tpa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pcie_g4_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "pcie_g3_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "usb_g3_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "usb_g2_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pcie_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "usb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpa_tb",
    "files": [
      "build/eco/tree/tb/tpa_tb.sv"
    ],
    "inc": [
      "build/eco/tree/tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=reduced",
      "+test=rate_switch",
      "+test=hec_errors",
      "+test=credits",
      "+test=l1",
      "+test=ring",
      "+test=resets",
      "+test=core_reset",
      "+test=l1_exit",
      "+test=pcie_reset_count"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tpa_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tpa_top_full.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_beats_per_1000_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
