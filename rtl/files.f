rtl/rxfe_reset_sync.sv
rtl/rxfe_clock_gate.sv
rtl/rxfe_sram_1p512x32.sv
rtl/rxfe_sram_2p256x32.sv
rtl/rxfe_sram_1p256x32.sv
rtl/rxfe_cmd.sv
rtl/rxfe_mbist.sv
rtl/rxfe_delay.sv
rtl/rxfe_preamble.sv
rtl/rxfe_iq_filter.sv
rtl/rxfe_derotator.sv
rtl/rxfe_twiddle.sv
rtl/rxfe_fft.sv
rtl/rxfe_equalizer.sv
rtl/rxfe_reorder.sv
rtl/rxfe.sv
