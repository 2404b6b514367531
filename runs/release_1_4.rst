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
  make signoff SIGNOFF_FLAGS=--release  # on 0b1133f, the release commit
  make handoff                          # on 0b1133f, after the sign-off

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

The release commit is 0b1133f. On a clean checkout of it beside the locked
files, with an empty build folder, we first started ``make signoff-record``
again. It built the 1.2 layout and gave the same verdict as on a7883e7
(``SIGNOFF PASS req_engine: 29 passed``, ``runs/signoff.csv`` unchanged),
and we stopped it in the ECO's sign-off, after 110 minutes, because the
sign-off ran about half again as slowly as in the record run and a whole
record and release would not have fitted the time left. The record of the
three levels stands from a7883e7.

``make signoff SIGNOFF_FLAGS=--release`` then ran in the same checkout, on
the 1.2 and 1.3 layouts that the stopped run had built and the derivative,
which it built from its patched copy. It took 102 minutes on 8 threads. Its
verdict lines (``excerpts/signoff_0b1133f.txt``)::

  # signoff/req_engine.toml (release 1.2)
  PASS  record       18 of 18 items passed, 0 s
  figures: ... synth_cells=61119 ... cell_area_um2=11330 wire_length_um=4.2054e+05 power_mw=65.738 ... setup_slack_ns=0.039275 hold_slack_ns=0.006278
  SIGNOFF PASS req_engine: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS timing correlation: 8 figures within 2.0 ps
  # signoff/req_engine_eco.toml (release 1.3)
  PASS  frozen       7 of 7 items passed, 127 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... synth_cells=60986 ... cell_area_um2=11339 wire_length_um=4.2234e+05 power_mw=65.764 ... setup_slack_ns=0.039274 hold_slack_ns=0.006278
  SIGNOFF PASS req_engine_eco: 31 passed; not applicable: antenna, levels, faults
  PASS timing correlation: 8 figures within 2.0 ps
  # signoff/req_engine_t4.toml (release 1.4, four-tap derivative)
  PASS  equiv        6 of 6 items passed, 669 s
  PASS  gatesim      24 of 24 items passed, 1445 s
  PASS  mutants      2 of 2 items passed, 1858 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... synth_cells=64903 die_area_um2=33732 core_area_um2=32896 cell_area_um2=12061 wire_length_um=4.6908e+05 power_mw=73.669 ... setup_slack_ns=0.04189 hold_slack_ns=0.006085
  SIGNOFF PASS req_engine_t4: 30 passed; not applicable: frozen, antenna, levels, faults

All three levels passed with nothing open and the record check holding each
level's figures to ``runs/signoff.csv``. The derivative's own checks passed
as in the record run (``excerpts/own_checks_0b1133f.txt``), now with the
proofs at four taps::

  XCHECK PASS
  gating: 10 passed, 0 failed, 0 without a verdict
  formal: every proof passed
  slow: 16331 sinks, insertion 321.3 ps (...), skew 48.3 ps (...)
  fast: 16331 sinks, insertion 213.8 ps (...), skew 43.9 ps (...)
  every chain shifted its pattern through
  utilization 54.5% of 32896 um2, memories included (17927 um2 placed)
  SLVT share 9.2% (limit 28%)
  spare cells: pass
  FAIL spare cells: cluster spare_3_2 missing      (the check's bad case)
  PASS timing correlation: 8 figures within 2.0 ps

The three databases are the released ones byte for byte (6_final.odb
sha256 edc959609221, c033a68da75e and 3606dd25b8ea), so every figure of the
record run holds for the release commit.

``make handoff`` then ran in the same checkout (35 minutes) and built the
views of the three levels: GDS, LEF, routed netlist, SPEF and Liberty at SS
and FF and the SDCs of both modes, for ``req_engine``, its ECO and
``req_engine_t4``. Its checks passed at each level, and the timing
correlation and port timing checks failed on their bad cases
(``excerpts/handoff_0b1133f.txt``)::

  handoff check: 0 failures
  PASS port timing: 960 arcs, none more than 2 ps from the flat timing
  PASS timing correlation: 8 figures within 2.0 ps
  FAIL timing correlation: 4 figures differ by more than 2.0 ps      (bad case)
  FAIL port timing: 56 figures where the view and the flat timing ... (bad case)

The committed LEF and Liberty views in ``views/``, ``views/eco/`` and
``views/t4/`` are the rebuilt ones, as the sign-off's ``rebuilt`` check
found at each level, and the checkout was clean after the runs.

The test command (``make check`` through ``.ci/run``, with an empty home
folder) on a clean checkout of cbeea10, the release commit with these
records, gave ``17 passed, 0 failed`` in 14.7 minutes on 8 threads, beside
the hand-off run.

Not checked by the release run: the derivative's power at idle and on the
workload by unit, which ``make t4-idle-power`` and ``make t4-workload-power``
measured on the same layout (``derivative_t4.rst``), and the ``faults``,
``levels`` and ``antenna`` checks, which have nothing to judge here (no
planted fault is listed, no hardened block is inside, and the kit has no
antenna rules).
