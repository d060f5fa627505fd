{
  "top": "column_partition",
  "files": [
    "rtl/common/pyrenees_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_1024x64.sv",
    "rtl/partition/analog_entries.sv",
    "rtl/partition/bank_controller.sv",
    "rtl/partition/beat_sequencer.sv",
    "rtl/partition/column_partition.sv",
    "rtl/partition/pixel_capture.sv",
    "rtl/partition/plane_packer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "pyrenees_tcon_tb",
    "files": [
      "rtl/common/clock_mux.sv",
      "rtl/common/reset_sync_assert.sv",
      "rtl/common/sram_256x16.sv",
      "rtl/common/sync_2ff.sv",
      "rtl/top/register_pkg.sv",
      "rtl/top/apb_regs.sv",
      "rtl/top/core_regs.sv",
      "rtl/top/dsi_checksum.sv",
      "rtl/top/dsi_config_send.sv",
      "rtl/top/dsi_config_take.sv",
      "rtl/top/dsi_header_ecc.sv",
      "rtl/top/dsi_lane_align.sv",
      "rtl/top/dsi_packet.sv",
      "rtl/top/dsi_receiver.sv",
      "rtl/top/dsi_stream.sv",
      "rtl/top/gray_lookup.sv",
      "rtl/top/pixel_broadcast.sv",
      "rtl/top/pixel_fifo.sv",
      "rtl/top/ppi_capture.sv",
      "rtl/top/pyrenees_tcon.sv",
      "rtl/top/reg_request.sv",
      "rtl/top/reg_response.sv",
      "rtl/top/row_scheduler.sv",
      "rtl/top/status_collect.sv",
      "tb/tcon_model_pkg.sv",
      "tb/dsi_host.sv",
      "tb/apb_master.sv",
      "tb/column_monitor.sv",
      "tb/pyrenees_tcon_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_partition0",
    "plusargs": [
      "+test=workload",
      "+test=porch",
      "+test=lookup",
      "+test=registers",
      "+test=core_reset",
      "+test=phy_reset",
      "+test=apb_reset",
      "+test=reset_sweep",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=link_errors",
      "+test=tall_frame"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/tcon_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/partition/config.mk",
    "sdc": [
      "constraints/column_partition.func.sdc"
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