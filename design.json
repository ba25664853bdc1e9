{
  "top": "palermo_peq",
  "files": [
    "rtl/peq_sync.sv",
    "rtl/peq_reset_sync.sv",
    "rtl/peq_clock_mux.sv",
    "rtl/peq_clock_gate.sv",
    "rtl/peq_sram_512x64.sv",
    "rtl/peq_sram_256x32.sv",
    "rtl/peq_sram_64x64.sv",
    "rtl/peq_reset_exchange.sv",
    "rtl/peq_async_fifo.sv",
    "rtl/peq_sample_port.sv",
    "rtl/peq_gate_port.sv",
    "rtl/peq_stream_decoder.sv",
    "rtl/peq_config_regs.sv",
    "rtl/peq_scheduler.sv",
    "rtl/peq_burst_store.sv",
    "rtl/peq_tap_store.sv",
    "rtl/peq_line_buffer.sv",
    "rtl/peq_output_formatter.sv",
    "rtl/peq_cordic.sv",
    "rtl/peq_capture.sv",
    "rtl/peq_mac_lane.sv",
    "rtl/peq_mac_array.sv",
    "rtl/peq_lms_solver.sv",
    "rtl/peq_equalizer.sv",
    "rtl/palermo_peq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_smp",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "clk_mom",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_mom_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "palermo_peq_tb",
    "files": [
      "tb/palermo_peq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload +prt_us=400",
      "+test=resets,mom_waiting,mom_dropped,mom_full,mom_info_queued,mom_second_reset,mom_header_taken",
      "+test=resets_step,clock_stop",
      "+test=seeds",
      "+test=malformed,resync_cut",
      "+test=overrun",
      "+test=solver",
      "+test=registers,saturated,saturated_bound",
      "+test=backpressure",
      "+test=short",
      "+test=resets,backpressure +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/peq_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pulse_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
