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

RECORD

RELEASE

What went unchecked
===================

* The ECO stage's edits come from random patterns; the proof is the
  sign-off's ``equiv``, which passed at both runs.
* The sign-off's mutant draw put no mutant into the new logic; the ten hand
  mutants of the 1.3 bench's verification were run once, outside make.
* Shift mode is tested as the specification allows it, with a reset after;
  at gate level the sign-off holds ``scan_en`` low, and the scan shift
  simulation covers the chains.
* The gating bench and the four-state check run on the patched RTL, not on
  the ECO netlist.
* As in 1.2: the rtl check's random part, the DRC deck's sampled windows,
  no typical-corner view, and typical-only memory views, so figures that
  rest on them are estimates.
