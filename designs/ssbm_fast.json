{
  "top": "ssbm",
  "files": [
    "rtl/ssbm_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/scan_out_gate.sv",
    "rtl/occ.sv",
    "rtl/ram_2p_128x64.sv",
    "rtl/ram_2p_64x64.sv",
    "rtl/ram_1p_256x256.sv",
    "rtl/rx_ingress.sv",
    "rtl/cdc_fifo.sv",
    "rtl/ingress_parser.sv",
    "rtl/config_regs.sv",
    "rtl/fft_bf_mem.sv",
    "rtl/fft_bf_reg.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft_energy.sv",
    "rtl/fft_round.sv",
    "rtl/fft256.sv",
    "rtl/re_buffer.sv",
    "rtl/lane_sched.sv",
    "rtl/lane_log16.sv",
    "rtl/lane_mul.sv",
    "rtl/lane_cmul.sv",
    "rtl/lane_rd_port.sv",
    "rtl/lane_phase_a.sv",
    "rtl/lane_phase_b.sv",
    "rtl/lane_sdf_stage.sv",
    "rtl/lane_twiddle.sv",
    "rtl/lane_twiddle8.sv",
    "rtl/lane_ifft.sv",
    "rtl/lane_phase_c.sv",
    "rtl/lane.sv",
    "rtl/rmw_loop.sv",
    "rtl/beam_table.sv",
    "rtl/bin_scaler.sv",
    "rtl/beam_tracker.sv",
    "rtl/profile_accum.sv",
    "rtl/report_moments.sv",
    "rtl/report_variance.sv",
    "rtl/report_isqrt.sv",
    "rtl/report_divider.sv",
    "rtl/report_arith.sv",
    "rtl/report.sv",
    "rtl/ssbm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.606,
      "target_ns": 0.606
    },
    {
      "port": "clk_rx",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "clk_shift",
      "period_ns": null,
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
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ssbm_tb",
    "files": [
      "tb/macros/fakeregfile_128x64.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/macros/fakeram7_256x256.sv",
      "tb/ssbm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload_six",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=overflow",
      "+test=backpressure",
      "+test=config",
      "+test=profile_rmw",
      "+test=delay",
      "+test=levels",
      "+test=burst_end",
      "+test=slots",
      "+test=even_pacing"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ssbm_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/ssbm_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_profile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
