===========
Release 1.5
===========

Release 1.5 adds the set-applied flag to the four-tap derivative as a
metal-only ECO of its routed 1.4 database (``eco_set_applied.rst``). The
engine's RTL, scripts and vectors build the 1.2 database, its 1.3 ECO and
the 1.4 derivative as before, and the ECO stage runs on the 1.4 database in
``build/t4/flow/results/asap7/req_engine_t4/eco``. Releases 1.0 (55d1012),
1.1 (1b9ca2d), 1.2 (3cee54a), 1.3 (f2a73a3) and 1.4 (0b1133f) each still
build from their own checkouts.

Runs
====

The release commit is 9b93f78. On a clean checkout of it beside the locked
files, with an empty build folder, we ran::

  make signoff SIGNOFF_FLAGS=--release THREADS=8
  make handoff THREADS=8                # after the sign-off, in the same checkout

``make signoff`` builds and signs off the four levels in turn: the 1.2
layout from synthesis to GDS with its own checks, views and whole sign-off
(``signoff/req_engine.toml``), the ECO of 1.3 on it
(``signoff/req_engine_eco.toml``), the derivative from its patched copy
through synthesis, layout, own checks, views and whole sign-off
(``signoff/req_engine_t4.toml``), and the metal-only ECO of 1.5 on the
derivative's routed database with its own checks, views and whole sign-off
(``signoff/req_engine_t4_eco.toml``).

The record run was not repeated on the release commit, because a record
run and a release run of four levels would not both fit the session (the
release run alone took 152 minutes). The record of 1.2, 1.3 and 1.4 stands
from a7883e7 (``release_1_4.rst``), and that of 1.5 from the level's own
record run at 0ae18e0 (``eco_set_applied.rst``), whose layout is the same
byte for byte. The release run's record check held every level's figures to
those rows.

Release run
===========

It took 152 minutes on 8 threads. Its verdict lines
(``excerpts/signoff_9b93f78.txt``)::

  # signoff/req_engine.toml (release 1.2)
  PASS  record       18 of 18 items passed, 0 s
  figures: ... synth_cells=61119 ... cell_area_um2=11330 wire_length_um=4.2054e+05 power_mw=65.738 ... setup_slack_ns=0.039275 hold_slack_ns=0.006278
  SIGNOFF PASS req_engine: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS timing correlation: 8 figures within 2.0 ps
  # signoff/req_engine_eco.toml (release 1.3)
  SIGNOFF PASS req_engine_eco: 31 passed; not applicable: antenna, levels, faults
  PASS timing correlation: 8 figures within 2.0 ps
  # signoff/req_engine_t4.toml (release 1.4, four-tap derivative)
  figures: ... synth_cells=64903 die_area_um2=33732 ... wire_length_um=4.6908e+05 power_mw=73.669 ... setup_slack_ns=0.04189 hold_slack_ns=0.006085
  SIGNOFF PASS req_engine_t4: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS timing correlation: 8 figures within 2.0 ps
  # signoff/req_engine_t4_eco.toml (release 1.5, metal-only ECO of the derivative)
  PASS  frozen       7 of 7 items passed, 160 s
  PASS  equiv        6 of 6 items passed, 478 s
  PASS  gatesim      24 of 24 items passed, 1569 s
  PASS  mutants      2 of 2 items passed, 1931 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... synth_cells=64921 die_area_um2=33732 ... wire_length_um=4.6985e+05 power_mw=73.67 ... setup_slack_ns=0.041889 hold_slack_ns=0.006088
  SIGNOFF PASS req_engine_t4_eco: 31 passed; not applicable: antenna, levels, faults
  PASS timing correlation: 8 figures within 2.0 ps

All four levels passed with nothing open. The ECO level's goals held: no
cell added, removed, moved or resized, and 41 nets routed again against
the plan's 50. The own checks of the ECO layout and the patched RTL passed
(``excerpts/own_checks_9b93f78.txt``)::

  spare eco: the layout equals the patched synthesis (16310 registers, 7 spare flops, 24576 patterns)
  slow: 16331 sinks, insertion 322.0 ps (u_tail.line[1].u_ram.u_macro/rclk), skew 48.3 ps (...)
  fast: 16331 sinks, insertion 214.3 ps (u_tail.line[1].u_ram.u_macro/rclk), skew 43.9 ps (...)
  gating SS setup: 435.0 ps ..., gating FF hold: 40.7 ps ..., 52 gate enables timed
  every chain shifted its pattern through
  scan chains: 2030 2031 2031 2031 2031 2031 2031 2032 of 16248 scan flops, 73 spare flops outside them
  floorplan check: pass
  SLVT share 9.2% (limit 28%)
  spare cells used: 16 (AO22x1 2, INVx2 5, NOR2x1 1, SDFHx1 7, XOR2x1 1); left: 664 (...)
  spare cells: pass
  FAIL spare cells: cluster spare_3_2 missing      (the spare check's bad case)
  XCHECK PASS
  gating: 10 passed, 0 failed, 0 without a verdict

The four databases came out byte for byte as before (``6_final.odb``
sha256): edc959609221 (1.2), c033a68da75e (1.3), 3606dd25b8ea (1.4) and
4ba608436c9d (1.5, the same as the level's record run at 0ae18e0).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, release run)
     - ``req_engine_t4`` (1.4)
     - ``req_engine_t4_eco`` (1.5)
   * - setup, hold at SS (ps)
     - +41.9, +22.4
     - +41.9, +22.4
   * - hold at FF (ps)
     - +6.1
     - +6.1
   * - wire length (mm)
     - 469.08
     - 469.85
   * - power on the workload (mW)
     - 73.67
     - 73.67
   * - cells synthesized (the ECO's reference)
     - 64,903
     - 64,921

Outside the sign-off, on the same layouts: the release 1.5 testbench fails
on the 1.4 RTL and on the routed 1.4 netlist at its first flagged packet
(``BENCH FAIL cycle 37187: set-applied flag 0, expected 1``, ``make
check-t4eco-bench-fails`` and ``check-t4eco-bench-fails-netlist``, at
9b93f78 in the working build), and the test command on the release commit
(``.ci/run``, empty HOME) passed: ``25 passed, 0 failed`` in 24.5 minutes,
beside the release run.

Hand-off views
==============

``make handoff`` then ran in the same checkout (40 minutes) and built and
checked the views of all four levels in ``build/handoff``,
``build/handoff_eco``, ``build/t4/handoff`` and ``build/t4eco/handoff``.
At each level (``excerpts/handoff_9b93f78.txt``)::

  handoff check: 0 failures
  PASS port timing: 960 arcs, none more than 2 ps from the flat timing
  PASS timing correlation: 8 figures within 2.0 ps
  the hand-off checks fail on their bad cases

and the checkout stayed clean, so the committed LEF, Liberty and
port-timing views equal the rebuilt ones, those of 1.5 in ``views/t4eco/``
included.

Not checked
===========

The record run of the four levels on the release commit (see Runs), the
views in a top, and the memories beyond their typical views, as in 1.4.
