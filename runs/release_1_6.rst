===========
Release 1.6
===========

Release 1.6 adds the 1.1 GHz grade of the four-tap engine, level
``req_engine_t4_1100``, laid out from synthesis of the 1.5 function at 909
ps in the slot of release 1.5 (``speed_grade_1100.rst``). The engine's RTL,
scripts and vectors build the 1.2 database, its 1.3 ECO, the 1.4 derivative
and its 1.5 ECO as before, and the grade is built from a copy of the 1.5
sources in ``build/t4_1100``. Releases 1.0 (55d1012), 1.1 (1b9ca2d), 1.2
(3cee54a), 1.3 (f2a73a3), 1.4 (0b1133f) and 1.5 (9b93f78) each still build
from their own checkouts.

Runs
====

The release commit is 6d806a3. On a clean checkout of it beside the locked
files, with an empty build folder, we ran::

  make signoff SIGNOFF_FLAGS=--release THREADS=8
  make handoff THREADS=8                # after the sign-off, in the same checkout

``make signoff`` builds and signs off the five levels in turn: the 1.2
layout, the ECO of 1.3 on it, the derivative of 1.4, the metal-only ECO of
1.5 on the derivative's routed database, and the grade of 1.6 from its copy
through synthesis at 909 ps, layout, own checks, views and whole sign-off
(``signoff/req_engine_t4_1100.toml``).

Where the figures come from. The release run's record check holds every
level's figures to its rows in ``runs/signoff.csv``, so a level that passes
it gave its recorded figures again on the release commit. The rows of 1.2,
1.3 and 1.4 were written by the record run of a7883e7, those of 1.5 by the
level's record run at 0ae18e0, and those of 1.6 by the grade's record run
on the working tree of 588a06a, whose layout the release run built again
byte for byte (below). A whole ``make signoff-record`` of five levels and a
release run would not both fit one session with the work on the grade
(about three and a half hours each), so the record was not run again as a
whole on the release commit.

Release run
===========

It took 192 minutes on 8 threads (``excerpts/signoff_6d806a3.txt``)::

  # signoff/req_engine.toml (release 1.2)
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS req_engine: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS timing correlation: 8 figures within 2.0 ps
  # signoff/req_engine_eco.toml (release 1.3)
  SIGNOFF PASS req_engine_eco: 31 passed; not applicable: antenna, levels, faults
  PASS timing correlation: 8 figures within 2.0 ps
  # signoff/req_engine_t4.toml (release 1.4, four-tap derivative)
  SIGNOFF PASS req_engine_t4: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS timing correlation: 8 figures within 2.0 ps
  # signoff/req_engine_t4_eco.toml (release 1.5, metal-only ECO of the derivative)
  SIGNOFF PASS req_engine_t4_eco: 31 passed; not applicable: antenna, levels, faults
  PASS timing correlation: 8 figures within 2.0 ps
  # signoff/req_engine_t4_1100.toml (release 1.6, the 1.1 GHz grade)
  PASS  equiv        6 of 6 items passed, 130 s
  PASS  frozen       4 of 4 items passed, 140 s
  PASS  slack        42 of 42 items passed, 414 s
  PASS  gatesim      24 of 24 items passed, 1508 s
  PASS  mutants      2 of 2 items passed, 1947 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... synth_cells=65082 die_area_um2=33732 ... cell_area_um2=12336 wire_length_um=4.4108e+05 power_mw=81.767 period_ns=0.909 setup_slack_ns=0.035802 hold_slack_ns=0.005706
  SIGNOFF PASS req_engine_t4_1100: 31 passed; not applicable: antenna, levels, faults
  PASS timing correlation: 8 figures within 2.0 ps

All five levels passed with nothing open, and each level's record check
passed, so every figure in ``runs/signoff.csv`` came out again on the
release commit. The grade's frozen check found no change in ports, pins,
pin order or outline against the routed 1.5 layout, its equivalence proof
decided all 16,262 registers against its own synthesis, and its bench and
gate-level runs held latency 135, segment time 2,117 and adaptation time
15,677 cycles. The grade's own checks passed (``excerpts/own_checks_6d806a3.txt``)::

  XCHECK PASS
  gating: 10 passed, 0 failed, 0 without a verdict
  slow: 16338 sinks, insertion 312.5 ps (...), skew 33.2 ps (...)
  fast: 16338 sinks, insertion 203.7 ps (...), skew 29.3 ps (...)
  gating SS setup: 539.1 ps ..., gating FF hold: 53.6 ps ..., 52 gate enables timed
  every chain shifted its pattern through
  scan chains: 2031 2031 2031 2031 2031 2031 2031 2031 of 16248 scan flops, 80 spare flops outside them
  floorplan check: pass
  SLVT share 14.5% (limit 28%)
  spare cells: pass
  FAIL spare cells: cluster spare_3_2 missing      (the spare check's bad case)

The five databases came out byte for byte as before (``6_final.odb``
sha256): edc959609221 (1.2), c033a68da75e (1.3), 3606dd25b8ea (1.4),
4ba608436c9d (1.5) and 66731e8b751a (1.6, the same as the grade's record
run), and the checkout stayed clean.

The test command on the code of the release commit (``.ci/run`` on a clean
checkout of 6d806a3, empty HOME) passed beside the release run: ``27
passed, 0 failed`` in 21.0 minutes, its two lanes side by side. The first
run in lanes, on 588a06a beside the grade's record run, took 18.3 minutes
and failed one step when the sign-off tool's mutant bench could not start a
script that it had just written (``Text file busy``); the lanes now run such
a step once more.

Hand-off views
==============

``make handoff`` then ran in the same checkout (50 minutes) and built and
checked the views of all five levels in ``build/handoff``,
``build/handoff_eco``, ``build/t4/handoff``, ``build/t4eco/handoff`` and
``build/t4_1100/handoff``. At each level (``excerpts/handoff_6d806a3.txt``)::

  handoff check: 0 failures
  PASS port timing: 960 arcs, none more than 2 ps from the flat timing
  PASS timing correlation: 8 figures within 2.0 ps
  the hand-off checks fail on their bad cases

and the checkout stayed clean, so the committed LEF and Liberty views equal
the rebuilt ones, the grade's in ``views/t4_1100/`` included. The grade's
LEF is the 1.5 abstract byte for byte.

Not checked
===========

The record run of all five levels as a whole on the release commit (see
Runs), the views in a top, and the memories beyond their typical views, as
in 1.4 and 1.5.
