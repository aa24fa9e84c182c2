{
  "top": "pcmrx_chip",
  "files": [
    "rtl/pcmrx_pkg.sv",
    "rtl/add_compare_select.sv",
    "rtl/async_fifo.sv",
    "rtl/branch_metric_unit.sv",
    "rtl/byte_packer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_inverter.sv",
    "rtl/clock_mux.sv",
    "rtl/code_to_linear.sv",
    "rtl/egress_reader.sv",
    "rtl/estimator.sv",
    "rtl/h1_write_stage.sv",
    "rtl/mac_lane.sv",
    "rtl/mbist_controller.sv",
    "rtl/pcmrx_chip.sv",
    "rtl/pcmrx_core.sv",
    "rtl/register_bank.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_stage.sv",
    "rtl/ring_interface.sv",
    "rtl/scheduler.sv",
    "rtl/signed_multiplier.sv",
    "rtl/slot_monitor.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/tdm_interface.sv",
    "rtl/traceback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "tdm_bclk",
      "period_ns": 488.281,
      "target_ns": 488.281
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pcmrx_tb",
    "files": [
      "tb/pcmrx_tb_pkg.sv",
      "tb/ring_host.sv",
      "tb/tdm_highway.sv",
      "tb/pcmrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=limits",
      "+test=bits6",
      "+test=rst_n",
      "+test=rst_core",
      "+test=rst_tdm",
      "+test=host_idle",
      "+test=alarms",
      "+test=ring",
      "+test=enable_midframe",
      "+test=mbist"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pcmrx_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/pcmrx_func.sdc"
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
