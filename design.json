{
  "top": "lesath_sync",
  "files": [
    "rtl/lesath_pkg.sv",
    "rtl/apb_register_file.sv",
    "rtl/apb_regs.sv",
    "rtl/apb_slave.sv",
    "rtl/classifier.sv",
    "rtl/classifier_equalizer.sv",
    "rtl/clock_gate.sv",
    "rtl/cordic_vector.sv",
    "rtl/corrector.sv",
    "rtl/corrector_adder.sv",
    "rtl/corrector_multiplier.sv",
    "rtl/farrow.sv",
    "rtl/farrow_control.sv",
    "rtl/lesath_sync.sv",
    "rtl/loop_controller.sv",
    "rtl/loop_divider.sv",
    "rtl/nco.sv",
    "rtl/nco_table.sv",
    "rtl/ncp_buffer.sv",
    "rtl/ncp_check_node.sv",
    "rtl/ncp_decoder.sv",
    "rtl/ncp_demapper.sv",
    "rtl/ncp_layered.sv",
    "rtl/pilot_engine.sv",
    "rtl/pilot_product.sv",
    "rtl/plc_tracker.sv",
    "rtl/reset_sync.sv",
    "rtl/rotator.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9765625,
      "target_ns": 0.9765625
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "lesath_sync_tb",
    "files": [
      "tb/lesath_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=powerup",
      "+test=commit",
      "+test=map8k",
      "+test=fullscale",
      "+test=chain",
      "+test=plc_loss",
      "+test=reload",
      "+test=short_symbol",
      "+test=fold_worst"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lesath_sync.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/lesath_sync.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
