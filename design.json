{
  "top": "keta_sfp",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_groups.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_out_scan.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/reset_ctrl.sv",
    "rtl/reset_sync.sv",
    "rtl/spi_slave.sv",
    "rtl/spi_sync.sv",
    "rtl/regs.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/pix_rx.sv",
    "rtl/sram_cal.sv",
    "rtl/cal_port.sv",
    "rtl/cal_lane.sv",
    "rtl/nbr_window.sv",
    "rtl/clu_event.sv",
    "rtl/bin_map.sv",
    "rtl/sram_bank.sv",
    "rtl/hist_queue.sv",
    "rtl/hist_bank.sv",
    "rtl/hist_array.sv",
    "rtl/out_stream.sv",
    "rtl/keta_core.sv",
    "rtl/keta_sfp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "spi_cs_n",
      "active": "high",
      "sync": false
    }
  ],
  "bench": {
    "top": "keta_sfp_tb",
    "files": [
      "tb/keta_sfp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=random",
      "+test=shapes",
      "+test=spi",
      "+test=calibration",
      "+test=dump",
      "+test=clear",
      "+test=resets",
      "+test=mbist",
      "+test=counts"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/keta_sfp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/keta_sfp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
