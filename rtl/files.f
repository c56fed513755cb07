rtl/bru_pkg.sv
rtl/bru_fp32_add.sv
rtl/bru_fp32_mul.sv
rtl/bru_tf32_add.sv
rtl/bru_tf32_mul.sv
rtl/bru_gauss_exp.sv
rtl/bru_lane_delay.sv
rtl/bru_lane_geometry.sv
rtl/bru_lane_read.sv
rtl/bru_lane_forward.sv
rtl/bru_lane_backward.sv
rtl/bru_lane.sv
rtl/bru_reduce_accumulator.sv
rtl/bru_reduce.sv
rtl/bru_sram_1rw_256x64.sv
rtl/bru_sram_1rw_256x128.sv
rtl/bru_sram_2p_128x64.sv
rtl/bru_sram_2p_64x64.sv
rtl/bru_clock_gate.sv
rtl/bru_macro_clock_gate.sv
rtl/bru_clock_mux.sv
rtl/bru_sync.sv
rtl/bru_reset_sync.sv
rtl/bru_loader.sv
rtl/bru_sequencer.sv
rtl/bru_regs.sv
rtl/bru_top.sv
