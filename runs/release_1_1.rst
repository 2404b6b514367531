===========
Release 1.1
===========

Release 1.1 changes the layout of the engine and its hand-off views, on the
frozen RTL, outline, pins and memories of release 1.0 (55d1012). The hold
repair is sized from a breakdown of its need (``hold_recovery.rst``), the
main path is placed in the order of the data flow by unit regions
(``unit_regions.rst``), the pins are frozen where 1.0 placed them, and the
views cover both modes (``handoff_views.rst``).

Runs
====

From clean checkouts, with empty build folders, we ran::

  make signoff-record                   # on fcbb899
  make signoff SIGNOFF_FLAGS=--release  # on the release commit, 1b9ca2d
  make handoff                          # on the release commit, after the sign-off

The record run rebuilt the design from synthesis to GDS, ran the own checks
on the routed layout, built the views for the rebuilt check and ran the
whole sign-off with ``--record``, which wrote ``runs/signoff.csv``. Its
checkout stood apart from the locked files, so its lock check was not
applicable; the release run's checkout stood beside them. The release
commit adds only documents and the recorded figures to fcbb899, so both
runs built the same layout.

Verdict lines
=============

The record run (``excerpts/signoff_fcbb899.txt``)::

  PASS  equiv        6 of 6 items passed, 418 s
  PASS  slack        42 of 42 items passed, 813 s
  PASS  rtl          7 of 7 items passed, 1213 s
  PASS  gatesim      24 of 24 items passed, 1590 s
  PASS  drc          3 of 3 items passed, 1922 s
  PASS  mutants      2 of 2 items passed, 2151 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS req_engine: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The release run (``excerpts/signoff_1b9ca2d.txt``), with the same figures
as the record run and its own checks passing with the same lines::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 274 s
  PASS  rtl          7 of 7 items passed, 840 s
  PASS  slack        42 of 42 items passed, 938 s
  PASS  gatesim      24 of 24 items passed, 1301 s
  PASS  drc          3 of 3 items passed, 1608 s
  PASS  mutants      2 of 2 items passed, 1805 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... cell_area_um2=11378 wire_length_um=4.1931e+05 power_mw=81.922 period_ns=1 setup_slack_ns=0.042804 hold_slack_ns=0.005768 ...
  SIGNOFF PASS req_engine: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks of the record run (``excerpts/own_checks_fcbb899.txt``)::

  slow: 15604 sinks, insertion 256.4 ps (...), skew 29.8 ps (...)
  fast: 15604 sinks, insertion 173.8 ps (...), skew 22.6 ps (...)
  clock tree checks passed
  every chain shifted its pattern through
  floorplan check: pass
  SLVT share 9.5% (limit 28%)
  XCHECK PASS
  SLVT share 9.7% (limit 28%)
  PASS timing correlation: 8 figures within 2.0 ps

``make handoff`` on the release checkout, after its sign-off::

  handoff check: 0 failures
  PASS port timing: 960 arcs, none more than 2 ps from the flat timing
  PASS timing correlation: 8 figures within 2.0 ps
  the hand-off checks fail on their bad cases
  hand-off views in build/handoff

Its LEF and Liberty views equal the committed ones, as the rebuilt check
had found, and its port-timing table equals ``views/port_timing.rst`` of
the record run's layout but for the commit in its first line.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or bar
     - Release 1.0
     - Release 1.1
   * - setup at SS, func (ps)
     - at least +38.2
     - +38.2
     - +42.8 (TT +195.7, FF +268.8)
   * - hold at SS and FF (ps)
     - 0
     - +33.3, +10.8
     - +21.9, +5.8
   * - latency L on RTL and on the final netlist (cycles)
     - 160, and 135 cycle for cycle
     - 135
     - 135, in the bench runs and the gate-level runs of the final netlist
   * - segment time, adaptation latency (cycles)
     - 2,200, 24,576
     - 2,117, 15,677
     - 2,117, 15,677
   * - hold buffers, routed
     - 4,000 aimed at
     - 13,721 (1,054.1 um2)
     - 1,641 (129.3 um2)
   * - cell area, routed (um2)
     - figure only
     - 12,167
     - 11,378
   * - utilization after routing
     - figure only
     - 57.8%
     - 55.3%
   * - routed wire length (mm)
     - figure only
     - 366.0
     - 419.3
   * - SLVT share of the routed cells
     - 28%
     - 8.1%
     - 9.7%
   * - clock insertion and skew at SS (FF) (ps)
     - 350, 80
     - 262.6 (175.6), 32.4 (28.9)
     - 256.4 (173.8), 29.8 (22.6)
   * - global-route overflow
     - 0
     - 0
     - 0
   * - static IR drop, worst rail
     - 2%
     - 1.01% (7.1 mV), VSS
     - 0.79% (5.55 mV), VSS
   * - die area (um2)
     - 31,530, same outline
     - 31,525
     - 31,525
   * - power on the workload and at idle, TT (mW)
     - figure only
     - 83.4, 49.5
     - 81.9, 49.3

The 1.0 figures are those of ``release_1_0.rst``. The hold buffers come from
``make hold-breakdown``, the utilization from ``make check-floorplan`` on
the routed DEF and the idle power from ``make idle-power``, each on the
record run's layout.

What went unchecked
===================

* The SRAM macros have typical timing and power views only, with a 10%
  derate at SS and FF, so every path through a memory and the memories'
  power and drop share are estimates. There is no typical-corner view of the
  block.
* The DRC deck ran on 68 of the die's 338 windows and does not judge the
  markers of the rules that stock blocks also break (50,014 of them here).
* The rtl check left 1,175 of 47,597 compare points to 20,000 random cycles
  (64 runs, no difference), and mode shift was not searched for crossings.
* The views were compared with the block's own flat timing in orientation
  R0, not in a top, and ``make top-hold`` times the block under a clock
  spine of four buffers that stands in for the top's.
* The chain order after the clock tree has no proof of its own: the flow's
  equivalence proof stops at placement, and the sign-off's ``equiv``,
  ``rtl`` and ``gatesim`` checks of the final netlist cover it.
* The power at idle rests on one idle pattern, without glitches.

Open items
==========

* The main path is not clock-gated between segments, as the plan foresaw
  for power; its transforms keep running at idle.
* The bins step's tag line keeps stale tags after a reset shorter than the
  16-cycle minimum (a mutant that the proofs show only below that length).
* The unit regions cost 15% more routed wire than 1.0, and the delay lines'
  write stream crosses the centre memories on M6 in one hop (design review
  F1).
* Global routing needs the M6 reserve cut to 0.10, and its tightest area
  reads 116% of what detailed routing fills, which detailed routing met
  with no violation.
