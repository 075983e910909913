rtl/ssbm_pkg.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/scan_out_gate.sv
rtl/occ.sv
rtl/ram_2p_128x64.sv
rtl/ram_2p_64x64.sv
rtl/ram_1p_256x256.sv
rtl/rx_ingress.sv
rtl/cdc_fifo.sv
rtl/ingress_parser.sv
rtl/config_regs.sv
rtl/fft256.sv
rtl/re_buffer.sv
rtl/lane_sched.sv
rtl/lane.sv
rtl/beam_tracker.sv
rtl/profile_accum.sv
rtl/report.sv
rtl/ssbm.sv
