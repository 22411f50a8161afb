{
  "top": "cva_tile",
  "files": [
    "rtl/cva_clock_gate.sv",
    "rtl/cva_input_transform.sv",
    "rtl/cva_mac.sv",
    "rtl/cva_share_unit.sv",
    "rtl/cva_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "cva_top_tb",
    "files": [
      "rtl/cva_sync.sv",
      "rtl/cva_reset_ctrl.sv",
      "rtl/cva_ahb_regs.sv",
      "rtl/cva_cdc.sv",
      "rtl/cva_weight_loader.sv",
      "rtl/cva_sram_256x128.sv",
      "rtl/cva_sram_64x256.sv",
      "rtl/cva_weight_banks.sv",
      "rtl/cva_line_buffer.sv",
      "rtl/cva_window_builder.sv",
      "rtl/cva_window_buffer.sv",
      "rtl/cva_sequencer.sv",
      "rtl/cva_broadcast.sv",
      "rtl/cva_share_adder.sv",
      "rtl/cva_output_stage.sv",
      "rtl/cva_top.sv",
      "tb/cva_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile_0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=phases",
      "+test=gaps +seed=2",
      "+test=weights,extremes",
      "+test=registers",
      "+test=reset_compute",
      "+test=reset_ahb",
      "+test=reset_both",
      "+test=reset_sweep +seed=3",
      "+test=back_to_back,status_poll",
      "+test=status_poll +period_ns=10 +hclk_half_ns=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cva_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/cva_tile/config.mk",
    "sdc": [
      "constraints/cva_tile.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
