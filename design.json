{
  "top": "req_engine",
  "files": [
    "rtl/req_engine.v",
    "rtl/req_adapt.v",
    "rtl/req_adapt_bin_twiddle.v",
    "rtl/req_adapt_bins.v",
    "rtl/req_adapt_fft.v",
    "rtl/req_adapt_fft_twiddle.v",
    "rtl/req_adapt_nlms.v",
    "rtl/req_adapt_pick.v",
    "rtl/req_adapt_window.v",
    "rtl/req_bin_bank.v",
    "rtl/req_bin_merge.v",
    "rtl/req_bin_multiply.v",
    "rtl/req_bin_split.v",
    "rtl/req_bin_stage.v",
    "rtl/req_bin_twiddle.v",
    "rtl/req_clock_gate.v",
    "rtl/req_cmul.v",
    "rtl/req_domain_gate.v",
    "rtl/req_fft32.v",
    "rtl/req_fft_commutator.v",
    "rtl/req_fft_constant_stage.v",
    "rtl/req_fft_delay.v",
    "rtl/req_fft_exchange.v",
    "rtl/req_fft_round.v",
    "rtl/req_fft_trivial_stage.v",
    "rtl/req_fft_twiddle.v",
    "rtl/req_fft_twiddle_stage.v",
    "rtl/req_fwd_fft.v",
    "rtl/req_intake.v",
    "rtl/req_inv_fft.v",
    "rtl/req_ram_256x128.v",
    "rtl/req_ram_256x64.v",
    "rtl/req_regfile_128x64.v",
    "rtl/req_reset_sync.v",
    "rtl/req_status.v",
    "rtl/req_tail.v",
    "rtl/req_tail_sum.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "req_engine_tb",
    "files": [
      "tb/req_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tones",
      "+test=tail_moves",
      "+test=reset_traffic",
      "+test=reset_errors",
      "+test=tap_enables",
      "+test=underrun_update",
      "+test=freeze",
      "+test=discard",
      "+test=protocol",
      "+test=reset_phases",
      "+test=mixed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/req_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
