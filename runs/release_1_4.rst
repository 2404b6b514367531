===========
Release 1.4
===========

Release 1.4 adds the four-tap derivative ``req_engine_t4`` beside the engine
(``derivative_t4.rst``). The engine's RTL, scripts and vectors build the 1.2
database and its 1.3 ECO as before, and the derivative is laid out from
synthesis in ``build/t4``. Releases 1.0 (55d1012), 1.1 (1b9ca2d), 1.2
(3cee54a) and 1.3 (f2a73a3) each still build from their own checkouts.

Runs
====

From clean checkouts beside the locked files, with empty build folders, the
release takes::

  make signoff-record                   # on a7883e7
  make signoff SIGNOFF_FLAGS=--release  # on the release commit
  make handoff                          # on the release commit, after the sign-off

Each ``make signoff`` builds and signs off the three levels in turn: the 1.2
layout from synthesis to GDS with its own checks, views and whole sign-off
(``signoff/req_engine.toml``), the ECO of 1.3 on it
(``signoff/req_engine_eco.toml``), and the derivative from its patched copy
through synthesis, layout, own checks (spare cells, proofs at four taps,
gating bench and four-state check among them), views and whole sign-off
(``signoff/req_engine_t4.toml``). The record run writes the three levels'
figures to ``runs/signoff.csv``.

Record run
==========

The record run on a7883e7 took 106 minutes on 8 threads. Its verdict lines
(``excerpts/signoff_a7883e7.txt``)::

  # signoff/req_engine.toml (release 1.2)
  figures: ... synth_cells=61119 ... cell_area_um2=11330 wire_length_um=4.2054e+05 power_mw=65.738 ... setup_slack_ns=0.039275 hold_slack_ns=0.006278
  SIGNOFF PASS req_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record
  PASS timing correlation: 8 figures within 2.0 ps
  # signoff/req_engine_eco.toml (release 1.3)
  figures: ... synth_cells=60986 ... cell_area_um2=11339 wire_length_um=4.2234e+05 power_mw=65.764 ... setup_slack_ns=0.039274 hold_slack_ns=0.006278
  SIGNOFF PASS req_engine_eco: 30 passed; not applicable: antenna, levels, faults, record
  PASS timing correlation: 8 figures within 2.0 ps
  # signoff/req_engine_t4.toml (release 1.4, four-tap derivative)
  PASS  equiv        6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        4 of 4 items passed, 0 s
  figures: ... synth_cells=64903 die_area_um2=33732 core_area_um2=32896 cell_area_um2=12061 wire_length_um=4.6908e+05 power_mw=73.669 ... setup_slack_ns=0.04189 hold_slack_ns=0.006085
  SIGNOFF PASS req_engine_t4: 29 passed; not applicable: frozen, antenna, levels, faults, record
  PASS timing correlation: 8 figures within 2.0 ps

The derivative's own checks (``excerpts/own_checks_a7883e7.txt``)::

  XCHECK PASS
  gating: 10 passed, 0 failed, 0 without a verdict
  slow: 16331 sinks, insertion 321.3 ps (u_tail.line[1].u_ram.u_macro/rclk), skew 48.3 ps (...)
  fast: 16331 sinks, insertion 213.8 ps (u_tail.line[1].u_ram.u_macro/rclk), skew 43.9 ps (...)
  gating SS setup: 435.0 ps ..., 52 gate enables timed
  gating FF hold: 40.7 ps ..., 52 gate enables timed
  every chain shifted its pattern through
  utilization 54.5% of 32896 um2, memories included (17927 um2 placed)
  scan chains: 2030 2030 2030 2030 2030 2030 2030 2031 of 16241 scan flops, 80 spare flops outside them
  floorplan check: pass
  SLVT share 9.2% (limit 28%)
  spare cells: pass
  FAIL spare cells: cluster spare_3_2 missing      (the check's bad case)

The 1.2 and 1.3 layouts came out byte for byte as released (6_final.odb
sha256 edc959609221 and c033a68da75e), with the same ``runs/signoff.csv``
rows, and the derivative's layout is the one that ``derivative_t4.rst``
records (3606dd25b8ea). The run wrote the derivative's 16 figures to
``runs/signoff.csv``.

Not in this run: the proofs at four taps (``make t4-formal``), which came
after a7883e7 and passed when run on their own, and the derivative's power
at idle and on the workload by unit (``make t4-idle-power``,
``make t4-workload-power``), run on the same layout outside the sign-off.

Release run
===========

Not run yet. The release run and ``make handoff`` on the release commit are
the next step; ``make t4-handoff`` on the layout of a7883e7, run on its own,
built and checked the derivative's views ("handoff check: 0 failures", "PASS
timing correlation: 8 figures within 2.0 ps", and the hand-off checks
failing on their bad cases).
