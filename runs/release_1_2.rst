===========
Release 1.2
===========

Release 1.2 adds clock gating to the engine: every unit of the main path,
the status unit and every memory clock has a gate whose enable is set a
cycle ahead of the unit's first data (``clock_gating.rst``). The RTL was
reopened for it and is frozen again at 79f80cb (``rtl_freeze.rst``). The
ports, pins, memories, outline, model and latency are those of releases 1.0
(55d1012) and 1.1 (1b9ca2d).

Runs
====

From clean checkouts, with empty build folders, we ran::

  make signoff-record                   # on 7f984ea
  make signoff SIGNOFF_FLAGS=--release  # on the release commit
  make handoff                          # on the release commit, after the sign-off

The record run rebuilt the design from synthesis to GDS, ran the own checks
on the routed layout, built the views for the rebuilt check and ran the
whole sign-off with ``--record``, which wrote ``runs/signoff.csv``. Its
checkout stood apart from the locked files, so its lock check was not
applicable; the release run's checkout stands beside them. The commits
after 7f984ea add the count of gated sinks, mend two unit benches and three
mutant proofs for the gated RTL, hold the scan flops' SE pins in the
hand-off slack check of shift, and add documents, so both runs build the
same layout. An earlier record run, of 0eb8fdf, failed only the
rebuilt check, because the views of 1.1 were still committed
(``clock_gating.rst``).

Verdict lines
=============

The record run (``excerpts/signoff_7f984ea.txt``)::

  PASS  rebuilt      3 of 3 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 320 s
  PASS  slack        42 of 42 items passed, 878 s
  PASS  power        3 of 3 items passed, 890 s
  PASS  gatesim      24 of 24 items passed, 1470 s
  PASS  mutants      2 of 2 items passed, 1909 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: ... cell_area_um2=11330 wire_length_um=4.2054e+05 power_mw=65.738 period_ns=1 setup_slack_ns=0.039275 hold_slack_ns=0.006278 ...
  SIGNOFF PASS req_engine: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
  PASS timing correlation: 8 figures within 2.0 ps

The own checks of the record run (``excerpts/own_checks_7f984ea.txt``)::

  slow: 15683 sinks, insertion 284.6 ps (...), skew 29.7 ps (...)
  fast: 15683 sinks, insertion 184.1 ps (...), skew 25.1 ps (...)
  gating SS setup: 550.0 ps at u_adapt.u_clock_gate.u_gate.u_icg/ENA, 48 gate enables timed
  gating FF hold: 67.4 ps at u_tail.line[0].u_ram.u_read_gate.u_icg/ENA, 48 gate enables timed
  every chain shifted its pattern through
  floorplan check: pass
  SLVT share 8.3% (limit 28%)
  XCHECK PASS
  gating: 9 passed, 0 failed, 0 without a verdict

The release run, on a clean checkout of the release commit 3cee54a beside
the locked files (``excerpts/signoff_3cee54a.txt``), with the same figures
as the record run and its own checks passing with the same lines::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 195 s
  PASS  slack        42 of 42 items passed, 654 s
  PASS  rtl          7 of 7 items passed, 1231 s
  PASS  gatesim      24 of 24 items passed, 1476 s
  PASS  drc          3 of 3 items passed, 1552 s
  PASS  mutants      2 of 2 items passed, 1775 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... cell_area_um2=11330 wire_length_um=4.2054e+05 power_mw=65.738 period_ns=1 setup_slack_ns=0.039275 hold_slack_ns=0.006278 ...
  SIGNOFF PASS req_engine: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS timing correlation: 8 figures within 2.0 ps

``make handoff`` on the same checkout, after the sign-off::

  handoff check: 0 failures
  PASS port timing: 960 arcs, none more than 2 ps from the flat timing
  PASS timing correlation: 8 figures within 2.0 ps

Its LEF and Liberty views equal the committed ones, and ``make views`` wrote
the port-timing table of the integration notes from them.

The test command (``.ci/run``, with an empty ``HOME``) passed on a clean
checkout of the release commit: ``12 passed, 0 failed`` in 525 s.

Release 1.1 was built again from a clean checkout of 1b9ca2d, to GDS and
through ``make idle-power`` (49.31 mW, the figure it released), for the
power by unit of the tables above.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - power at idle (``make idle-power``)
     - 49.3 mW
     - 2.8 mW
   * - power on the workload (sign-off)
     - 81.9 mW
     - 65.7 mW
   * - clock gates, sinks behind them (``make gated-sinks``)
     - 33, 4,037
     - 48, 14,861
   * - setup at SS, hold at SS and FF
     - +42.8, +21.9, +5.8 ps
     - +39.3, +22.1, +6.3 ps
   * - clock insertion, skew at SS
     - 256.4, 29.8 ps
     - 284.6, 29.7 ps
   * - hold buffers
     - 1,641
     - 1,841
   * - cell area, wire length
     - 11,378 um2, 419.3 mm
     - 11,330 um2, 420.5 mm

The README gives the full table with both corners and the power split.

What went unchecked
===================

The gating bench runs on the RTL, not on the routed netlist; the netlist's
gates are covered by the sign-off's equivalence and gate-level runs and by
the scan shift, which runs through every gate's test enable. Glitch power is
not counted, because the activity comes from simulations without cell
delays. The memories' power rests on their typical views. The views were not
tried in a top.
