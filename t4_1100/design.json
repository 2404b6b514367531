{
  "top": "req_engine_t4",
  "files": [
    "build/t4_1100/src/rtl/req_engine_t4.v",
    "build/t4_1100/src/rtl/req_adapt.v",
    "build/t4_1100/src/rtl/req_adapt_bin_twiddle.v",
    "build/t4_1100/src/rtl/req_adapt_bins.v",
    "build/t4_1100/src/rtl/req_adapt_fft.v",
    "build/t4_1100/src/rtl/req_adapt_fft_twiddle.v",
    "build/t4_1100/src/rtl/req_adapt_nlms.v",
    "build/t4_1100/src/rtl/req_adapt_pick.v",
    "build/t4_1100/src/rtl/req_adapt_window.v",
    "build/t4_1100/src/rtl/req_bin_bank.v",
    "build/t4_1100/src/rtl/req_bin_merge.v",
    "build/t4_1100/src/rtl/req_bin_multiply.v",
    "build/t4_1100/src/rtl/req_bin_split.v",
    "build/t4_1100/src/rtl/req_bin_stage.v",
    "build/t4_1100/src/rtl/req_bin_twiddle.v",
    "build/t4_1100/src/rtl/req_clock_gate.v",
    "build/t4_1100/src/rtl/req_cmul.v",
    "build/t4_1100/src/rtl/req_domain_gate.v",
    "build/t4_1100/src/rtl/req_fft32.v",
    "build/t4_1100/src/rtl/req_fft_commutator.v",
    "build/t4_1100/src/rtl/req_fft_constant_stage.v",
    "build/t4_1100/src/rtl/req_fft_delay.v",
    "build/t4_1100/src/rtl/req_fft_exchange.v",
    "build/t4_1100/src/rtl/req_fft_round.v",
    "build/t4_1100/src/rtl/req_fft_trivial_stage.v",
    "build/t4_1100/src/rtl/req_fft_twiddle.v",
    "build/t4_1100/src/rtl/req_fft_twiddle_stage.v",
    "build/t4_1100/src/rtl/req_fwd_fft.v",
    "build/t4_1100/src/rtl/req_intake.v",
    "build/t4_1100/src/rtl/req_inv_fft.v",
    "build/t4_1100/src/rtl/req_ram_256x128.v",
    "build/t4_1100/src/rtl/req_ram_256x64.v",
    "build/t4_1100/src/rtl/req_regfile_128x64.v",
    "build/t4_1100/src/rtl/req_reset_sync.v",
    "build/t4_1100/src/rtl/req_status.v",
    "build/t4_1100/src/rtl/req_tail.v",
    "build/t4_1100/src/rtl/req_tail_sum.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/t4_1100/src/tb/req_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/t4eco/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/t4eco/cases +period_ns=0.909",
      "+test=clips +cases=build/t4eco/cases +period_ns=0.909",
      "+test=set_applied +cases=build/t4eco/cases +period_ns=0.909",
      "+test=reset_traffic +cases=build/t4eco/cases +period_ns=0.909",
      "+test=reset_errors +cases=build/t4eco/cases +period_ns=0.909",
      "+test=tap_enables +cases=build/t4eco/cases +period_ns=0.909",
      "+test=underrun_update +cases=build/t4eco/cases +period_ns=0.909",
      "+test=freeze +cases=build/t4eco/cases +period_ns=0.909",
      "+test=discard +cases=build/t4eco/cases +period_ns=0.909",
      "+test=protocol +cases=build/t4eco/cases +period_ns=0.909",
      "+test=reset_phases +cases=build/t4eco/cases +period_ns=0.909",
      "+test=mixed +cases=build/t4eco/cases +period_ns=0.909"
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
    "config": "t4_1100/config.mk",
    "sdc": [
      "constraints/req_engine_t4_1100_func.sdc"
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
