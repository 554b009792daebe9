{
  "top": "pta",
  "files": [
    "rtl/pta_sync.sv",
    "rtl/pta_reset_sync.sv",
    "rtl/pta_icg.sv",
    "rtl/pta_clk_test_mux.sv",
    "rtl/pta_rf_128x64.sv",
    "rtl/pta_sram_256x64.sv",
    "rtl/pta_crc64.sv",
    "rtl/pta_cdc_fifo.sv",
    "rtl/pta_rate_mux.sv",
    "rtl/pta_rate_ctrl.sv",
    "rtl/pta_ingress.sv",
    "rtl/pta_replay.sv",
    "rtl/pta_tx.sv",
    "rtl/pta_egress.sv",
    "rtl/pta_pcie_tx_port.sv",
    "rtl/pta_apb.sv",
    "rtl/pta_counters.sv",
    "rtl/pta.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_g4",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_g3",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_pcie",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pcie_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pta_tb",
    "files": [
      "tb/pta_ref_pkg.sv",
      "tb/pta_tb_pkg.sv",
      "tb/pta_tb_far_end.sv",
      "tb/pta_tb_switch_port.sv",
      "tb/pta_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=phase +phase_ps=250",
      "+test=phase +phase_ps=700",
      "+test=gen3",
      "+test=errors",
      "+test=replay",
      "+test=rate_switch",
      "+test=resets",
      "+test=apb",
      "+test=backpressure",
      "+test=resync",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/pta_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_g4.sdc"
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
