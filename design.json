{
  "top": "stettler_ecc",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_cell.sv",
    "rtl/channel/budget_arbiter.sv",
    "rtl/channel/capture_queue.sv",
    "rtl/channel/ecc_channel.sv",
    "rtl/channel/error_log.sv",
    "rtl/channel/error_record.sv",
    "rtl/channel/read_path.sv",
    "rtl/channel/retry_buffer.sv",
    "rtl/channel/retry_ctrl.sv",
    "rtl/channel/ring_node.sv",
    "rtl/channel/rs_encoder.sv",
    "rtl/channel/sram_log.sv",
    "rtl/channel/sram_retry_check.sv",
    "rtl/channel/sram_retry_data.sv",
    "rtl/channel/symbol_locator.sv",
    "rtl/channel/syndrome_calc.sv",
    "rtl/channel/write_path.sv",
    "rtl/top/apb_core_port.sv",
    "rtl/top/apb_regs.sv",
    "rtl/top/delay_step.sv",
    "rtl/top/error_counters.sv",
    "rtl/top/handshake_receiver.sv",
    "rtl/top/jtag_tap.sv",
    "rtl/top/log_readout.sv",
    "rtl/top/mbist_ctrl.sv",
    "rtl/top/ring_mux.sv",
    "rtl/top/shift_stagger.sv",
    "rtl/top/stettler_ecc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stettler_tb",
    "files": [
      "rtl/models/fakeram7_64x256.sv",
      "rtl/models/fakeram7_64x28.sv",
      "rtl/models/fakeram_256x64.sv",
      "tb/cells/AO22x2_ASAP7_75t_R.v",
      "tb/cells/HB1xp67_ASAP7_75t_R.v",
      "tb/cells/HB2xp67_ASAP7_75t_R.v",
      "tb/cells/HB3xp67_ASAP7_75t_R.v",
      "tb/cells/HB4xp67_ASAP7_75t_R.v",
      "tb/cells/ICGx1_ASAP7_75t_R.v",
      "model/stettler_model_pkg.sv",
      "tb/stettler_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=retry",
      "+test=capture",
      "+test=resets",
      "+test=mbist",
      "+test=mbist_entry", "+test=reset_edge", "+test=mbist_crossings", "+test=apb_reset", "+test=apb_reset_answer",
      "+test=mixed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/stettler_model_pkg.sv",
  "macros": [
    "ecc_channel",
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stettler_ecc.mk",
    "sdc": [
      "constraints/stettler_ecc/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Cerberus: Cross-Layer ECC Co-Design for Robust and Efficient Memory Protection"
    ]
  }
}
