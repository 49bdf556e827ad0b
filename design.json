{
  "top": "raritan_dmr",
  "files": [
    "rtl/dmr_sync.sv",
    "rtl/dmr_reset_sync.sv",
    "rtl/dmr_clock_gate.sv",
    "rtl/dmr_gated_register.sv",
    "rtl/dmr_ring_bank.sv",
    "rtl/dmr_lane_rx.sv",
    "rtl/dmr_lane_fifo.sv",
    "rtl/dmr_deskew.sv",
    "rtl/dmr_ring_write.sv",
    "rtl/dmr_ring.sv",
    "rtl/dmr_grant_queue.sv",
    "rtl/dmr_walker.sv",
    "rtl/dmr_read_column.sv",
    "rtl/dmr_read_skid.sv",
    "rtl/dmr_demap.sv",
    "rtl/dmr_packer.sv",
    "rtl/dmr_read_side.sv",
    "rtl/dmr_tables.sv",
    "rtl/dmr_status_xfer.sv",
    "rtl/dmr_regs.sv",
    "rtl/raritan_dmr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "lane_clk0",
      "period_ns": 62.49,
      "target_ns": 62.49
    },
    {
      "port": "lane_clk1",
      "period_ns": 62.49,
      "target_ns": 62.49
    },
    {
      "port": "lane_clk2",
      "period_ns": 62.49,
      "target_ns": 62.49
    },
    {
      "port": "lane_clk3",
      "period_ns": 62.49,
      "target_ns": 62.49
    },
    {
      "port": "reg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lane0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "raritan_dmr_tb",
    "files": [
      "tb/raritan_dmr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload_stimulus.hex",
      "tests/cases/workload_beats.hex",
      "tests/cases/spacing25_stimulus.hex",
      "tests/cases/spacing25_beats.hex",
      "tests/cases/pilots_stimulus.hex",
      "tests/cases/pilots_beats.hex",
      "tests/cases/profiles_stimulus.hex",
      "tests/cases/profiles_beats.hex",
      "tests/cases/backpressure_stimulus.hex",
      "tests/cases/backpressure_beats.hex",
      "tests/cases/reset_lane_stimulus.hex",
      "tests/cases/reset_lane_beats.hex",
      "tests/cases/reset_core_reg_stimulus.hex",
      "tests/cases/reset_core_reg_beats.hex",
      "tests/cases/reset_sweep_stimulus.hex",
      "tests/cases/reset_sweep_beats.hex",
      "tests/cases/overflow_stimulus.hex",
      "tests/cases/overflow_beats.hex",
      "tests/cases/lane_errors_stimulus.hex",
      "tests/cases/lane_errors_beats.hex",
      "tests/cases/grants_stimulus.hex",
      "tests/cases/grants_beats.hex",
      "tests/cases/table_changes_stimulus.hex",
      "tests/cases/table_changes_beats.hex"
    ],
    "seconds": 36,
    "plusargs": [
      "+test=workload",
      "+test=spacing25",
      "+test=pilots",
      "+test=profiles",
      "+test=backpressure",
      "+test=reset_lane",
      "+test=reset_core_reg",
      "+test=reset_sweep",
      "+test=overflow",
      "+test=lane_errors",
      "+test=grants",
      "+test=table_changes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dmr_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/crossings.sdc"
    ]
  },
  "goal": {
    "figure": "drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
