${XCHECK_ROOT}/tests/xcheck/req_engine_xcheck.sv
${XCHECK_ROOT}/tests/xcheck/icg_model.v
${XCHECK_ROOT}/models/fakeram_256x128.v
${XCHECK_ROOT}/models/fakeram_256x64.v
${XCHECK_ROOT}/models/fakeregfile_128x64.v
${XCHECK_RTL}/req_adapt.v
${XCHECK_RTL}/req_adapt_bin_twiddle.v
${XCHECK_RTL}/req_adapt_bins.v
${XCHECK_RTL}/req_adapt_fft.v
${XCHECK_RTL}/req_adapt_fft_twiddle.v
${XCHECK_RTL}/req_adapt_nlms.v
${XCHECK_RTL}/req_adapt_pick.v
${XCHECK_RTL}/req_adapt_window.v
${XCHECK_RTL}/req_bin_bank.v
${XCHECK_RTL}/req_bin_merge.v
${XCHECK_RTL}/req_bin_multiply.v
${XCHECK_RTL}/req_bin_split.v
${XCHECK_RTL}/req_bin_stage.v
${XCHECK_RTL}/req_bin_twiddle.v
${XCHECK_RTL}/req_clock_gate.v
${XCHECK_RTL}/req_domain_gate.v
${XCHECK_RTL}/req_cmul.v
${XCHECK_RTL}/req_engine.v
${XCHECK_RTL}/req_fft32.v
${XCHECK_RTL}/req_fft_commutator.v
${XCHECK_RTL}/req_fft_constant_stage.v
${XCHECK_RTL}/req_fft_delay.v
${XCHECK_RTL}/req_fft_exchange.v
${XCHECK_RTL}/req_fft_round.v
${XCHECK_RTL}/req_fft_trivial_stage.v
${XCHECK_RTL}/req_fft_twiddle.v
${XCHECK_RTL}/req_fft_twiddle_stage.v
${XCHECK_RTL}/req_fwd_fft.v
${XCHECK_RTL}/req_intake.v
${XCHECK_RTL}/req_inv_fft.v
${XCHECK_RTL}/req_ram_256x128.v
${XCHECK_RTL}/req_ram_256x64.v
${XCHECK_RTL}/req_regfile_128x64.v
${XCHECK_RTL}/req_reset_sync.v
${XCHECK_RTL}/req_status.v
${XCHECK_RTL}/req_tail.v
${XCHECK_RTL}/req_tail_sum.v
