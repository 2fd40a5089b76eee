rtl/kit/ihp/rsp_sync.sv
rtl/kit/ihp/rsp_reset_sync.sv
rtl/kit/ihp/rsp_clock_gate.sv
rtl/kit/ihp/rsp_sram_512x32.sv
rtl/kit/ihp/rsp_sram_256x32.sv
rtl/rsp_window_rom.sv
rtl/rsp_twiddle_rom.sv
rtl/rsp_input.sv
rtl/rsp_sequencer.sv
rtl/rsp_fft_agu.sv
rtl/rsp_cube.sv
rtl/rsp_butterfly.sv
rtl/rsp_cfar.sv
rtl/rsp_pair.sv
rtl/rsp_output.sv
rtl/rsp_regs.sv
rtl/rsp_cdc.sv
rtl/manakin_rsp.sv
