===========
Release 1.3
===========

Release 1.3 is the ECO of release 1.2 (3cee54a) that adds the clipping
monitor to the status packet (``eco_clip_monitor.rst``). The 1.2 RTL,
scripts and vectors are unchanged, so ``make`` builds the 1.2 database as
before, and the ECO stage builds release 1.3 on it. Releases 1.0 (55d1012),
1.1 (1b9ca2d) and 1.2 (3cee54a) each still build from their own checkouts.

Runs
====

From clean checkouts beside the locked files, with empty build folders, we
ran::

  make signoff-record                   # on 19daafb
  make signoff SIGNOFF_FLAGS=--release  # on the release commit
  make handoff                          # on the release commit, after the sign-off

Each ``make signoff`` built the 1.2 layout from synthesis to GDS, ran the own
checks on it, built its views and ran the whole sign-off of
``signoff/req_engine.toml``; then it patched a copy of the RTL, synthesized
it, ran the ECO stage on the 1.2 database, ran the own checks on the ECO
layout and the patched RTL, built the ECO's views and ran the whole sign-off
of ``signoff/req_engine_eco.toml``. The record run wrote both levels'
figures to ``runs/signoff.csv``. The commits after 19daafb add documents and
that table only, so both runs build the same layouts.

Record run
==========

The record run took 78 minutes on 8 threads. Its verdict lines
(``excerpts/signoff_19daafb.txt``)::

  # signoff/req_engine.toml (release 1.2)
  PASS  lock         3 of 3 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 499 s
  PASS  gatesim      24 of 24 items passed, 1503 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: ... cell_area_um2=11330 wire_length_um=4.2054e+05 power_mw=65.738 ... setup_slack_ns=0.039275 hold_slack_ns=0.006278
  SIGNOFF PASS req_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record
  PASS timing correlation: 8 figures within 2.0 ps
  # signoff/req_engine_eco.toml (release 1.3)
  PASS  frozen       7 of 7 items passed, 177 s
  PASS  equiv        6 of 6 items passed, 554 s
  PASS  gatesim      24 of 24 items passed, 1500 s
  PASS  goals        8 of 8 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: ... synth_cells=60986 ... cell_area_um2=11339 wire_length_um=4.2234e+05 power_mw=65.764 ... setup_slack_ns=0.039274 hold_slack_ns=0.006278
  SIGNOFF PASS req_engine_eco: 30 passed; not applicable: antenna, levels, faults, record
  PASS timing correlation: 8 figures within 2.0 ps

Its own checks (``excerpts/own_checks_19daafb.txt``), on the ECO layout and
the patched RTL::

  eco cones: 8 registers changed, 12 added, 57 cells of logic to add, 39 nets reused
  [INFO FLW-0983] ECO adds 69 cells (12 flops, 0 hold buffers, 10.1 um2), removes 10; 114 nets are routed again
  eco cones: the layout has the changed logic (15743 registers compared by 24576 patterns)
  slow: 15695 sinks, insertion 284.7 ps (...), skew 29.8 ps (...)
  fast: 15695 sinks, insertion 184.1 ps (...), skew 25.2 ps (...)
  gating SS setup: 550.0 ps ..., 48 gate enables timed
  gating FF hold: 67.4 ps ..., 48 gate enables timed
  every chain shifted its pattern through
  scan chains: 1959 1959 1960 1967 1959 1960 1963 1960 of 15687 scan flops
  floorplan check: pass
  SLVT share 8.3% (limit 28%)
  XCHECK PASS
  gating: 10 passed, 0 failed, 0 without a verdict

The 1.2 layout came out as in the release run of 1.2 (same figures, same
``runs/signoff.csv`` rows), and the ECO layout as the one that
``eco_clip_monitor.rst`` records, byte for byte (``6_final.odb`` sha256
c033a68da75e...).

Release run
===========

The release commit is f2a73a3. ``make signoff SIGNOFF_FLAGS=--release`` on
a clean checkout of it took 75 minutes and gave **SIGNOFF PASS** at both
levels with nothing open, the lock, the rebuilt views and the recorded
figures passing at each (``excerpts/signoff_f2a73a3.txt``)::

  # signoff/req_engine.toml (release 1.2)
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS req_engine: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS timing correlation: 8 figures within 2.0 ps
  # signoff/req_engine_eco.toml (release 1.3)
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 171 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS req_engine_eco: 31 passed; not applicable: antenna, levels, faults
  PASS timing correlation: 8 figures within 2.0 ps

``make handoff`` on the same checkout then built and checked the views of
both layouts::

  # release 1.2 layout, build/handoff
  handoff check: 0 failures
  PASS port timing: 960 arcs, none more than 2 ps from the flat timing
  PASS timing correlation: 8 figures within 2.0 ps
  the hand-off checks fail on their bad cases
  # release 1.3 ECO layout, build/handoff_eco
  handoff check: 0 failures
  PASS port timing: 960 arcs, none more than 2 ps from the flat timing
  PASS timing correlation: 8 figures within 2.0 ps
  the hand-off checks fail on their bad cases

CI (``.ci/run`` with an empty HOME) on a clean checkout of f2a73a3 ended
``14 passed, 0 failed`` in 12.8 minutes, while the release run shared the
machine.

Release 1.2 from its own checkout
=================================

``make gds`` on a clean checkout of 3cee54a took 3.7 minutes on 8 threads
and wrote a ``6_final.odb`` with sha256 edc959609221..., the same bytes as
the 1.2 database that ``make`` builds on the 1.3 commits and the layout that
the 1.2 port-timing table names, so release 1.2 still builds from its
checkout.

What went unchecked
===================

* The ECO stage's edits come from random patterns; the proof is the
  sign-off's ``equiv``, which passed at both runs.
* The sign-off's mutant draw put no mutant into the new logic; six hand
  mutants of it were run once on ``clips``, outside make, and all caught
  (``eco_clip_monitor.rst``).
* Shift mode is tested as the specification allows it, with a reset after;
  at gate level the sign-off holds ``scan_en`` low, and the scan shift
  simulation covers the chains.
* The gating bench and the four-state check run on the patched RTL, not on
  the ECO netlist.
* As in 1.2: the rtl check's random part, the DRC deck's sampled windows,
  no typical-corner view, and typical-only memory views, so figures that
  rest on them are estimates.
