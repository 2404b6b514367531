=====================================
ECO of release 1.3: clipping monitor
=====================================

The clipping monitor went into the routed layout of release 1.2 as one
scripted stage (``make eco-gds``, ``flow/eco_function.tcl``), on the plan of
the specification's section Release 1.3. Every run here started from the
1.2 database that ``make gds`` builds at 8 threads, whose ``6_final.odb``
came out byte for byte the same each time it was built in this work. The
stage itself takes about 1.5 minutes to the routed and filled database, and
the final report and GDS another half minute.

How the stage found its edits
=============================

``scripts/eco_cones.py`` simulates the routed netlist and the netlist of the
patched RTL on the same 24,576 random patterns (a third each with ones at
densities of 1/2, 1/8 and 7/8), with every register, memory output, clock
gate and port as a leaf of its own. A register whose next state differs is
changed, one that the layout lacks is added, and the cone of each is built
from the patched netlist down to the first nets whose values and supports
the layout already has. It found what the plan named, 8 registers changed
(``words_waiting[7:1]`` and ``status_data[6]``) and 12 added, and 57 gates
to build on 39 nets of the layout. Patterns can't prove anything, so the
sign-off's ``equiv`` check is the proof, and ``make eco-check-edits`` runs
the same finder on the ECO layout, where it must find nothing, and on the
1.2 layout, where it must find the 20 registers.

The 1.3 testbench on the 1.2 RTL
================================

The patched testbench must see the difference. Its run ``clips``, on the
1.3 vectors, in the simulator, fails on the 1.2 RTL and passes on the
patched RTL (both at 595a818, by hand outside make)::

    1.2 RTL:
    BENCH FAIL cycle 37917: status word a001, expected a041
    BENCH FAIL cycle 37917: clip flag 0, expected 1 (743 clipped samples since the previous packet)
    BENCH FAIL cycle 37920: clip count 0, expected 743 clipped samples since the previous packet
    clip monitor: 13 packets and 1651 clipped samples checked
    BENCH FAIL 41 mismatches in case clips

    patched RTL:
    case clips: 99270 cycles, 36154 data beats, 92 status beats, 9076 new-data takes
    clip monitor: 23 packets and 1749 clipped samples checked
    BENCH PASS

With the 1.2 vectors, which carry no clips in their status words, the
patched testbench passes all twelve runs on the 1.2 RTL. Six hand mutants of
the patched RTL, run on the final ``clips`` case in the same way, were each
caught::

    read_load: 5 mismatch lines, BENCH FAIL 5 mismatches in case clips        (count cleared, not loaded, in the read cycle)
    no_saturation: 7 mismatch lines, BENCH FAIL 7 mismatches in case clips    (no stop at 127)
    one_lane: 12 mismatch lines, BENCH FAIL 23 mismatches in case clips       (second lane not counted)
    flag_incoming: 12 mismatch lines, BENCH FAIL 42 mismatches in case clips  (flag only from pending clips)
    no_valid: 12 mismatch lines, BENCH FAIL 22 mismatches in case clips       (clip_beat without total_valid)
    count_no_reset: 11 mismatch lines, BENCH FAIL 11 mismatches in case clips (count kept through reset)

Runs
====

First trial
-----------

The first trial put each new cell at the centre of the cells it connects
to. The status unit's flops landed among the status unit, but the tail's
four flops went to x = 131 to 138 um, y = 112 um, half way to the status
unit, because ``clip_event`` connects only to the new count logic there. They
were then clocked from the nearest leaf of the tail's gate, some 90 um away.
The chain lengths that the stage printed were wrong (128, 7, 1,960 and so
on), because its tracer stopped at inverter pairs, and the scan input of
``clip_beat[0]``, chained after a flop of the adaptation unit, missed hold
by 12.6 ps at SS and 20.5 ps at FF::

    u_tail.clip_beat[0]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  195.71  175.24  -20.47 (VIOLATED)

Each added flop now moves beside the nearest clock leaf of its domain, and
the logic is placed again around the flops; the tracer follows buffers, hold
buffers and inverters. The second trial put the tail's flops at x = 220 to
224 um, y = 81 to 85 um, inside the tail's region, chained them after a
tail flop, and needed no hold buffer: hold stayed at +22.1 ps (SS) and
+6.3 ps (FF), as in 1.2. The stage keeps its hold round for the case that a
new path misses.

Equivalence
-----------

The first sign-off of the ECO layout failed ``equiv``::

    fail registers: 4 of 15697 registers' next states differ from the synthesised netlist:
      u_status.count_clip[0], u_status.count_clip[1], u_tail.clip_event[0], u_tail.clip_event[1]

The finder then matched the new logic against the nets of the frozen
synthesis and looked them up in the layout by their driver's name. For the
tail's reset term it took ``_016798_``, the output of ``_068055_``, but in the
routed database repair had moved that inverter's input from ``_016749_`` to
``net5878``, a net of another function, and moved the loads with it. A name
in the layout therefore need not carry the function that it had in
synthesis. The finder now simulates the routed netlist itself and takes its
nets directly. With that, ``equiv`` passed (15,697 registers), and the finder
run on the ECO layout finds nothing left to add.

Parasitics
----------

The next sign-off failed ``parasitics``::

    fail SS: 30 of 73370 loaded nets have no or partial parasitics (unrouted or open?):
      _000023_, _000559_, clknet_leaf_4__016255_, clknet_leaf_8__016254_, eco_net_10 and 25 more

The timer had warned ``instance u_status.count_clip\[0\]$_SDFF_PP0_:SI not
found``. The stage created the new registers with plain brackets in their
names, while the database keeps the escapes that the netlist reader left in
the names of the registers already there, so the written netlist and the
SPEF named the new flops differently. With the escapes, every net of the
new flops is annotated.

Shift mode in the gate-level runs
---------------------------------

The first whole sign-off of the ECO configuration passed every check but
``gatesim`` (and ``record``, which needs a recorded run)::

    fail final/test=clips,cases=cases: fails from seed1, seed2, seed3, ones:
      BENCH FAIL cycle 75073: in_ready 0, expected 1

The ``clips`` case raised ``scan_en`` three times and checked the outputs
right through, since in RTL it only holds the gates open. The synthesized
netlist passed the same way, but in the routed netlist every flop is a scan
flop, so the chains shifted and the state was lost, as the specification
says it is in shift mode. The case now raises ``scan_en`` once at idle with
30 clips pending, follows it with a reset, as the specification asks after
shift mode, and expects the next packet to report none; the 1.3 testbench
checks nothing from the cycle ``scan_en`` rises to the release of that
reset. Both netlists and the RTL then pass.

Other failures on the way
-------------------------

* The first make rule for the patched synthesis called the synthesis target
  with the ECO's folder, and since the ECO file also defined that folder's
  netlist, make called itself until it was stopped. The rule now runs only
  where the folders differ.
* A run of the ECO's own checks at 4 threads started the 1.2 floorplan and
  placement again, because the thread count is part of the floorplan's
  stamp. It was stopped and the 1.2 layout built again at 8 threads; its
  database came out the same, so the ECO did not rerun.
* The floorplan check traced the chains of the routed ECO layout as broken,
  because its tracer passed buffers and inverters but not hold buffers. It
  now passes those too, and both routed layouts pass: 15,675 flops in 1.2 in
  chains of 1,959 and 1,960, and 15,687 in 1.3, chain 3 at 1,967 and chain 6
  at 1,963.

The ECO layout
==============

``make eco-gds`` at d0d47ad::

    eco cones: 8 registers changed, 12 added, 57 cells of logic to add, 39 nets reused
    [INFO FLW-0978] 8 flops of u_status.u_gate.u_gate.u_icg join the chain after u_status.status_data\[6\]$_DFFE_PP_
    [INFO FLW-0978] 4 flops of u_tail.u_gate.u_gate.u_icg join the chain after u_tail.line\[0\].window\[33\]$_DFF_P_
    [INFO FLW-0983] ECO adds 69 cells (12 flops, 0 hold buffers, 10.1 um2), removes 10; 114 nets are routed again
    Total          3406062          3897            0.11%             0 /  0 /  0
    [INFO FLW-0941] Final at SLOW: setup WNS 39.1 ps TNS 0.0 ps, hold WNS 22.1 ps TNS 0.0 ps
    [INFO FLW-0941] Final at FAST: setup WNS 274.2 ps TNS 0.0 ps, hold WNS 6.3 ps TNS 0.0 ps

The stage counts 114 nets whose pins changed. The sign-off's ``frozen`` and
``scripts/layer_changes.py`` on the two DEFs both count 138 nets whose wiring
changed, because the router also moved a few neighbours:

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets with changed wires
   * - M2, V1 to V2 (VIA12, VIA23)
     - 136 (127 and 134 with changed vias)
   * - M3
     - 135
   * - M4, VIA34
     - 89
   * - M5, VIA45
     - 35
   * - M6, VIA56
     - 29
   * - M7, VIA67
     - 11
   * - base layers
     - 69 cells added and 10 removed in 42 rows; fill in those rows placed
       again (88 fill cells added, 112 removed, 28 resized)

M1, M8, M9 and the supply grid did not change. The added cells are marked in
``doc/images/routed_eco.png`` (``make picture-eco``): the count and flag
logic beside the status unit, the tail's four flops and their overflow
logic at the west edge of the tail, and a few gates of the count's adder in
the adaptation unit's channels, between the two.

The whole sign-off
==================

``signoff run signoff/req_engine_eco.toml`` on that layout, before the
``clips`` case was mended, passed every check but ``gatesim`` (above) and
``record``, which wants a recorded run first::

    PASS  frozen       7 of 7 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 313 s
    PASS  slack        42 of 42 items passed, 458 s
    PASS  rtl          7 of 7 items passed, 642 s
    PASS  power        3 of 3 items passed, 966 s
    PASS  drc          3 of 3 items passed, 1602 s
    PASS  mutants      2 of 2 items passed, 1803 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... cell_area_um2=11339 wire_length_um=4.2234e+05 power_mw=65.764
      setup_slack_ns=0.039274 hold_slack_ns=0.006278

After the mend, ``--only bench,gatesim`` passed (``gatesim 24 of 24 items
passed``). The record and release runs repeat the whole of it from clean
checkouts (``release_1_3.rst``).

Against the plan
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan (specification), goal
     - Measured
   * - cells added
     - 90 to 120, at most 120
     - 69 (12 flops, 57 gates, no repeater or hold buffer)
   * - cells removed
     - 10 to 20
     - 10
   * - cells resized, moved
     - 0, at most 0
     - 0, 0
   * - nets rerouted
     - about 140, at most 150
     - 138

The plan expected 10 to 20 repeaters for the two nets that cross the die and
some hold buffers. The tail's flops stay at its west edge and the count's
gates sit between, so no net needed a repeater for slew (the sign-off's
``electrical`` passes), and the flop-to-flop paths met hold as placed.

What was not checked
====================

The finder's patterns only point at the edits, and the proof is the
sign-off's ``equiv``. The gating bench and the four-state check ran on the
patched RTL only. The new logic held no mutant of the sign-off's draw, so
the mutants that cover it are the six hand mutants above, run outside make,
not the sign-off's.
