===========
Release 1.0
===========

Release 1.0 of the engine is commit 55d1012. From a clean checkout of it,
with an empty build folder, we ran::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

``make signoff`` rebuilt the design from synthesis to GDS, ran the project's
own checks on the routed layout, built the hand-off views, ran the whole
sign-off with the release bars and compared the flow's final timing with it.
``make handoff`` then built and checked every hand-off view. The layout is
the one of the closing run on 2cec81e (``closure_signoff.rst``), built again
byte for byte, so the figures below equal that run's and those of
``runs/signoff.csv``.

Verdict lines
=============

The sign-off's console (``excerpts/signoff_55d1012.txt``)::

  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  slack        42 of 42 items passed, 665 s
  PASS  gatesim      24 of 24 items passed, 1229 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_segment_cycles=2117 bench_latency_cycles=135 bench_adapt_cycles=15677 synth_cells=61514 die_area_um2=31525 core_area_um2=30717 cell_area_um2=12167 wire_length_um=3.6602e+05 power_mw=83.417 period_ns=1 setup_slack_ns=0.038172 hold_slack_ns=0.010777 timed_endpoints=63628 exceptions=6 excepted_endpoints=8 max_delays_ns=1
  SIGNOFF PASS req_engine: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks and the hand-off::

  slow: 15604 sinks, insertion 262.6 ps (...), skew 32.4 ps (...)
  fast: 15604 sinks, insertion 175.6 ps (...), skew 28.9 ps (...)
  clock tree checks passed
  every chain shifted its pattern through
  floorplan check: pass
  SLVT share 16.2% (limit 28%)
  XCHECK PASS
  SLVT share 8.1% (limit 28%)
  PASS timing correlation: 8 figures within 2.0 ps
  handoff check: 0 failures
  PASS port timing: 482 arcs, none optimistic by more than 2 ps
  PASS timing correlation: 4 figures within 2.0 ps
  the hand-off checks fail on their bad cases
  hand-off views in build/handoff

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release run
   * - setup at SS, func (ps)
     - 0
     - +38.2 (TT +229.2, FF +288.2; shift +961.8)
   * - hold at SS and FF (ps)
     - 0
     - +33.3 at SS, +10.8 at FF
   * - latency L on RTL and on the final netlist (cycles)
     - 160 (worst sample L + 3)
     - 135, checked cycle for cycle by the testbench's latency assertion in
       the bench runs and the gate-level runs of the final netlist
   * - segment time, adaptation latency (cycles)
     - 2,200, 24,576
     - 2,117, 15,677
   * - SLVT share of the routed cells
     - 28%
     - 8.1% (16.2% of the placed cells)
   * - clock insertion and skew at SS (FF) (ps)
     - 350, 80
     - 262.6 (175.6), 32.4 (28.9)
   * - static IR drop, worst rail
     - 2%
     - 1.01% (7.1 mV), VSS
   * - die area (um2)
     - 31,530
     - 31,525
   * - power on the workload at TT (mW)
     - figure only
     - 83.4, with 34.4 in the memories (estimate)

What went unchecked
===================

* The SRAM macros have typical timing and power views only, with a 10%
  derate at SS and FF, so every path through a memory and the memories'
  power and drop share are estimates. There is no typical-corner view of the
  block.
* The DRC deck ran on 68 of the die's 338 windows, and the markers in the
  rules that stock blocks also break are not judged.
* The rtl check left 1,176 of 47,597 compare points to 20,000 random cycles.
* Mode shift was not searched for crossings, and the sign-off times
  ``scan_en`` only as a constant in each mode.
* The views were checked against the flat timing of the block alone, in
  orientation R0, not in a top; the hand-off SDC covers function only.
* The power at idle rests on one idle pattern, without glitches.

Open items
==========

* The main path is not clock-gated between segments, as the plan foresaw
  for power; its transforms keep running at idle.
* The bins step's tag line keeps stale tags after a reset shorter than the
  16-cycle minimum (a mutant that the proofs show only below that length).
* The placer put ``inv_fft`` along the west edge, so its output crosses the
  die to the tail adder.
* Setup at SS is +38.2 ps against +44.3 ps on the earlier layout of 6f8fda6,
  and hold repair takes 13,721 buffers for its 10 ps routed target
  (``closure_signoff.rst``, ``hold_before_routing.rst``).
* The Liberty views are up to 15 ps pessimistic on ``in_data``.
