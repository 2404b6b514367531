=====================================
Four-tap derivative: layout and runs
=====================================

The derivative ``req_engine_t4`` is the engine at four tail taps with the
function of release 1.3, laid out from synthesis in ``build/t4`` by the
engine's scripts with ``t4/config.mk`` on top. Every run below is at 8
threads unless it says otherwise.

Synthesis
=========

The synthesis script of the engine, on the patched copy, gave 64,911 cells,
16,243 of them registers, and 16,024 um^2 with the eight memories, met by
4 ps on its own estimate of the layout. Against the synthesis of the 1.3
patched engine (60,992 cells, 15,689 registers, 14,976 um^2) the two taps
cost 3,919 cells, 554 registers and 1,048 um^2, of which 562 um^2 are the
two register files.

Design and bench
================

The derivative's sign-off configuration on the patched copy (``make
t4-design``) passed lock, design (14 of 14), bench (15 of 15, every run of
the 1.3 bench at four taps) and mutants (2 of 2). The workload printed::

  FIGURE segment_cycles 2117
  FIGURE latency_cycles 135
  FIGURE adapt_cycles 15677

The draw caught 26 of 30 mutants and proved one equivalent, with mutants in
``u_tail.line[3]`` and the tail's sum among those caught. The six survivors
are the engine's six statements (``req_fft_round.v:55``,
``req_adapt_bins.v:82``, ``req_ram_256x64.v:21``, ``req_bin_multiply.v:16``,
``req_adapt_fft.v:252``, ``req_adapt.v:456``). Three of their proofs build
the adaptation unit, which depends on the number of taps, so ``make
t4-formal`` runs those three at four taps on the derivative's RTL; the other
three modules are the same code at either size and keep the engine's
proofs. The testbench's ``tap_enables`` run on a copy whose fourth tap adds
nothing (``tests/checks/t4_no_fourth_tap.patch``) fails at the first output
that the fourth tap changes::

  BENCH FAIL cycle 15581: out_data 1606, expected 1506 (segment 15374, samples 0 and 1)

First placement
===============

The first placement (``t4_first``) ran the engine's floorplan unchanged in
the outline of the estimate, a core of 4,750 sites by 475 rows. It filled
it to 54.1% (17,810 um^2 of cells, taps and memories), every unit's
registers within its region. Setup at SS, with ideal clocks and before any
repair, missed by 112 ps, on the tail's read pointers::

  -111.72 u_bin_stage.v_tag_seq[1] -> u_tail.line[0].read_pointer[8]
  -109.23 u_tail.active_set       -> u_tail.line[1].read_pointer[8]
   -54.54 u_bin_stage.v_tag_seq[1] -> u_tail.line[0].read_pointer[9]
   -12.75 u_inv_fft.transform.commutator2.swap_lower -> u_inv_fft.transform.stage2.difference_re[15]

The segment tag comes from the bin stage, about 150 um west of the tail,
and selects one of four base-table entries and the active or shadow delay
before a ripple add, with a fan-out of 26 on its buffer. At two taps the
engine's first placement missed by 59 ps. The tail's products, which missed
by 60 ps at the first placement of 1.0 at four taps, are not among the
worst now that synthesis times cells 5% late. The same run taken through
the tree and repair to global routing (``t4_first_route``) met setup by
35.8 ps at SS, with hold at +22.3 ps (SS) and +6.3 ps (FF) and no overflow,
so the read pointer needs no RTL change and the latency stays 135.

Spare cells
===========

The first run with spare cells (``t4_spares_1``, still in the estimate's
outline) dropped every cluster centre that fell on a memory to the rows
under it. The spare check failed::

  FAIL spare cells: the point (175.0, 129.0) is 71.5 um from the nearest cluster, the plan allows 30.0

because the two clusters over the response memory and working memory B
ended up side by side under them, and the channel between the working
memories had none. Centres now move to the nearest free rows, a channel
beside the memory or the band under it, and the farthest row point came to
29.8 um. The tree step then stopped::

  [ERROR FLW-0944] scan input of spare_0_0_sdfh_0 comes from no flop or scan port

since the scan ordering took every SDFH for a chained flop. It now leaves
out a flop whose SE is tied, and so does the floorplan check's chain count.

Outline
=======

The plan first took the nearest size to 54% on the first placement's 17,810
um^2, 476 rows (53.9%, die 33,872 um^2), and that layout (``t4_476``) was
built and checked. Two scripts tripped on it on rounding. The region of the
adaptation unit ended 0.00000000000002 um above the core and stopped the
floorplan (FLW-0963), and the memories' origins snapped one 48 nm track
too low, so the floorplan check found them off the north edge. Both now
allow for rounding, and the engine's database is unchanged by either
(6_final.odb sha256 edc959609221 before and after).

The review of the plan (finding D1) showed that the nearest size misses the
estimate by 132 um^2, so the level could not pass with nothing open. The
engine's core is the largest 2:1 size of whole rows within placed area /
0.54 (459 rows for 30,767 um^2), and applied the same way the derivative's
core is 475 rows by 4,750 sites, 54.1%, in a die of 33,732 um^2. The
release layout (``t4_475``) uses it.

Review fixes
============

The review's spare findings gave three tie cells a cluster (one tie drove 38
pins) and moved centres that fall in the rowless channels between the delay
lines. The first version of the move searched in steps of 4 um plus one
database unit, so no point was ever seen twice, and the hook ran for over
three minutes before it was stopped. With whole steps and the row lookup by
row index it takes a second.

The 680 spare cells and 120 tie cells take 95.1 um^2 (0.8% of the cell
area). At idle they draw 0.10 mW, nearly all of it the clock pins of the 80
spare flops, and their leakage is 0.9 uW at TT (``make t4-idle-power``).
``make t4-check-spares`` lists the 40 clusters, and on the layout with
cluster ``spare_3_2`` taken out it fails::

  FAIL spare cells: cluster spare_3_2 missing

Views
=====

The first views of the 475-row layout failed the port-timing check by 0.02
ps::

  flagged shift FF scan_* setup: 1 ports where the view is pessimistic by more than 2 ps, most scan_in[4] (+2.02 ps)

The derivative's scan pins stood on eighths of the south edge, as the
engine's rule of release 1.0 puts them, but the chains are stitched in
stripes of equal flop counts, which the memories push west of those
eighths. ``scan_in[4]`` at x = 137.4 um reached its chain's first buffer
at x = 92.7 um, a 45 um port net that the view models less exactly than the
flat timing. The stitching now moves each chain's scan pins under its first
and last flop when ``SCAN_PINS_AT_CHAINS`` is set, which the derivative
does and the engine, whose pins are frozen, does not. The next views
(``t4_scan_pins``) passed: 960 arcs, none more than 2 ps from the flat
timing.

One run of the own checks was started with ``THREADS=4``. The layout
stages' stamps include the thread count, so make rebuilt the derivative at
4 threads under the checks and, in a later run, removed the GDS of the
8-thread layout. Layout targets of either design must always be run with
``THREADS=8``; the release layout was built again at 8 threads.

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (rows)
     - Stage
     - Setup at SS (ps)
     - Hold at SS, FF (ps)
     - Result
   * - ``t4_first``
     - 475
     - detailed placement
     - -111.7 (ideal clocks, no repair)
     - not measured
     - utilization 54.1%, 17,810 um^2
   * - ``t4_first_route``
     - 475
     - global route
     - +35.8 (flow)
     - +22.3, +6.3 (flow)
     - no overflow
   * - ``t4_spares_1``
     - 475
     - tree
     - +29.1 at global route (flow)
     - +22.0, +6.2 (flow)
     - spare reach 71.5 um, FLW-0944
   * - ``t4_476``
     - 476
     - GDS
     - +41.8 (flow)
     - +22.4, +6.5 (flow)
     - own checks pass; die over the estimate
   * - ``t4_475``
     - 475
     - GDS, views
     - +39.6 (flow)
     - +21.4, +6.4 (flow)
     - port timing 2.02 ps off at ``scan_in[4]``
   * - ``t4_scan_pins``
     - 475
     - GDS, views, whole sign-off
     - +41.9 (TT +217.1, FF +278.7)
     - +22.4, +6.1
     - 28 checks passed; rebuilt (views of the 476-row layout) and record
       (no row yet) failed, as expected before the record run

The record run of a7883e7 built the same layout again from a clean
checkout, byte for byte (6_final.odb sha256 3606dd25b8ea), and gave SIGNOFF
PASS with 29 checks passed, the rebuilt views and the recorded figures
among them (``release_1_4.rst``).

A directed segment that the review suggested, samples of -128 against
weights of -2048 in every slot, was added to the tail's unit bench. Its
first version failed, at two taps as at four, in blocks 3 and 4::

  cycle 6822: got set 0 valid 1 status 0 data 7f0a, expected set 0 valid 1 status 0 data 7f7f
  cycle 6827: got set 0 valid 1 status 0 data 227f, expected set 0 valid 1 status 0 data 7f7f

The bench had loaded the new set at cycle 6639, after the segment's first
history beat, which the adaptation unit never does (a set applies from the
first segment whose first history beat follows its last shadow write). By
the RTL, the tail then places the segment's last-read word by the delays
still in its shadow registers, the previous set's (up to 543), so the next
segment's history, written from cycle 6770, can overwrite words that blocks
3 and 4 still read; we did not trace it in a waveform. With the set loaded before
the segment, as the specification requires, every output saturates as the
model gives, at 2, 4 and 6 taps, and the segment is now part of the bench.

Not checked in these runs: the derivative in a top, a TT view, and the spare
cells in use by a metal-only change (their reach and ties are checked, not
an actual change).
