===================================================
Metal-only ECO of release 1.5: the set-applied flag
===================================================

The set-applied flag went into the routed layout of release 1.4 as one
scripted stage (``make t4eco-gds``, ``flow/eco_spares.tcl``) on the choices
of ``scripts/spare_eco.py``, following the plan in the specification's
section Release 1.5. Every run here started from the 1.4 database that
``make t4-gds`` builds at 8 threads, whose ``6_final.odb`` (sha256
3606dd25b8ea) came out byte for byte the same each time it was built in this
work. The stage takes about a minute to the routed database, and the final
report and GDS another minute.

How the planner chose
=====================

The planner simulates the routed 1.4 netlist and the synthesis of the
patched RTL on the same 24,576 random patterns, with every register, memory
output, clock gate and port as a leaf. It finds the nets that the new gates
read by their function (the tail's active set inverted, ``count_read`` in
both polarities, the logic's reset and status bit 7), takes the 16 spares of
the plan, and checks the reconnected netlist against the patched synthesis
at every register. Its first choice already matched at all 16,310
registers. The first trials placed the delay flops from points spaced along
the line from the tail to the status unit, which sent ``applied_delay[3]``
north to ``spare_4_3`` (hops of 36 and 51 um). After the review the delay
flops take the free flops within 15 um of that line in their order along
it, all four clusters of row 2::

    pending       SDFHx1  u_status.applied_pending     spare_4_2_sdfh_1   135.2  64.0   8.4
    delay0        SDFHx1  u_status.applied_delay[0]    spare_6_2_sdfh_0   214.6  65.9   3.9
    delay1        SDFHx1  u_status.applied_delay[1]    spare_6_2_sdfh_1   209.4  64.8   4.7
    delay2        SDFHx1  u_status.applied_delay[2]    spare_5_2_sdfh_0   174.6  65.9   1.8
    delay3        SDFHx1  u_status.applied_delay[3]    spare_5_2_sdfh_1   172.3  64.5   3.1
    delay4        SDFHx1  u_status.applied_delay[4]    spare_4_2_sdfh_0   137.4  65.6   0.1
    delay5        SDFHx1  u_status.applied_delay[5]    spare_3_2_sdfh_0   119.4  65.6   0.8
    spare eco: 16 spares used, 664 left; 41 connections on 21 nets; 16310 registers equal the patched synthesis on 24576 patterns

Scan links and hold
===================

Stitching the seven flops into the chains decided the stage's hold. The
spare flops hang at the ends of the clock tree, so their clocks arrive late
against the flops near them.

.. list-table::
   :header-rows: 1

   * - Trial
     - The flop before each new one
     - Hold at FF, new links (ps)
     - Chains (flops)
   * - 1
     - nearest chained flop, 0.5 to 60 um away
     - -7.6 and -3.9 (clocks 25 to 35 ps early)
     - 2,030 to 2,032
   * - 2
     - latest clock within 50 um, read as the latest arrival over both
       corners against the earliest
     - -20.0 (the mixed corners picked early flops)
     - 2,030 to 2,033
   * - 3
     - latest clock at FF within 80 um
     - +11.2 worst new link, +6.1 overall
     - 2,030 to 2,032
   * - 4
     - nearest whose clock is at most 10 ps early at FF
     - -7.6 and -4.8 on links of 4.3 and 1.7 um
     - 2,030 to 2,032
   * - 5
     - nearest whose clock is no earlier than the new flop's at FF, else
       the latest within 80 um
     - +8.7 worst new path (``active_set`` into ``applied_delay[0]``),
       +17.8 worst new scan link
     - 2,030 to 2,032, one new flop in each of chains 1 to 7

Trial 4 shows that the derates count the skew about twice: a flop 9.7 ps
early, 4.3 um away, missed by 7.6 ps, where clock-to-output (33 ps) against
hold time and uncertainty (15 ps) seemed to leave room. Trial 5 is the
stage. Its links run up to 80 um, which makes the used flops' output nets 22
to 169 um long; the sign-off's slew and capacitance checks pass on them.

Equivalence
===========

The first sign-off of the ECO layout failed ``equiv``::

    ERROR equiv        5 of 6 items passed, 706 s
        error registers: 85 of 16262 registers' next states are undecided: u_adapt.u_multiply.ii[10], ...

The undecided registers were the product registers of the adaptation
unit's multiplier and of the forward transform's first-stage multiplier.
The synthesis of the whole patched RTL differs from the 1.4 synthesis far
beyond the status unit (the two netlists differ on about 700,000 lines),
and it builds those multipliers differently, while the layout keeps 1.4's.
The reference is now the 1.4 synthesis with the patch's register cones
copied in from the patched synthesis (``make t4eco-reference``: 1 register
changed, 7 added, 11 cells of logic), which equals the patched synthesis on
the random patterns at every register. Against it ``equiv`` passed in
180 s::

    PASS  equiv        6 of 6 items passed, 180 s

Other first failures
====================

* ``frozen`` could not read the 1.4 ``6_final.odb`` ("incompatible database
  schema revision 0.139 > 0.129"), since the layout tool writes a newer
  schema than the sign-off's reader. The start is now the same database's
  DEF, and the check passed with all seven kinds kept.
* The floorplan check on the final DEF failed with "chain 5 breaks after
  2031 flops (next: )". On chain 5's path to ``scan_out[5]`` repair had put
  an ``INVx3`` and a ``CKINVDCx20``, and the walk passed only cells named
  BUF, HB and INV. The 1.4 final DEF fails the same way (2,030 flops); the
  1.4 level checks its placed DEF, where neither cell exists. The walk now
  passes clock-class inverters too.
* While the own checks ran once at 4 threads, the derivative's rule for the
  1.4 database rebuilt it from the floorplan, since its stamps hold the
  thread count. The run was stopped at global routing, the database
  restored from the release build, and a rebuild at 8 threads gave the same
  ``6_final.odb`` (3606dd25b8ea). Every later run used 8 threads.

Sign-off of the ECO level
=========================

``make t4eco-signoff SIGNOFF_FLAGS=--record`` at 0ae18e0 built the patched
copy, its synthesis and the reference, ran the own checks of the ECO layout
and the patched RTL, built the views and ran the whole sign-off (35 minutes
at 8 threads, the sign-off 33 of them)::

    PASS  frozen       7 of 7 items passed, 152 s
    PASS  equiv        6 of 6 items passed, 308 s
    PASS  slack        42 of 42 items passed, 566 s
    PASS  rtl          7 of 7 items passed, 938 s
    PASS  gatesim      24 of 24 items passed, 1454 s
    PASS  drc          3 of 3 items passed, 1776 s
    PASS  mutants      2 of 2 items passed, 1996 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS req_engine_t4_eco: 30 passed; not applicable: antenna, levels, faults, record
    PASS timing correlation: 8 figures within 2.0 ps

The frozen check's figures are the ECO's goals: 0 cells added, removed,
moved and resized, and 41 nets routed again against the plan's 50. The own
checks on the ECO layout::

    slow: 16331 sinks, insertion 322.0 ps (u_tail.line[1].u_ram.u_macro/rclk), skew 48.3 ps
    fast: 16331 sinks, insertion 214.3 ps (u_tail.line[1].u_ram.u_macro/rclk), skew 43.9 ps
    gating SS setup: 435.0 ps ..., gating SS hold: 96.6 ps ..., 52 gate enables timed
    gating FF setup: 693.0 ps ..., gating FF hold: 40.7 ps ..., 52 gate enables timed
    chain 1: 2031 flops, inverting, 2034 bits checked   (and the other seven)
    every chain shifted its pattern through
    SLVT share 9.2% (limit 28%)
    spare cells used: 16 (AO22x1 2, INVx2 5, NOR2x1 1, SDFHx1 7, XOR2x1 1); left: 664 (...)
    spare cells: pass            (and "FAIL spare cells: cluster spare_3_2 missing" on the bad case)
    spare eco: the layout equals the patched synthesis (16310 registers, 7 spare flops, 24576 patterns)
    XCHECK PASS
    gating_clips: GATING PASS ... gating_wake: GATING PASS (all ten)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.4, a7883e7
     - 1.5, 0ae18e0
   * - setup at SS, TT, FF (ps)
     - +41.9, +217.1, +278.7
     - +41.9, +217.8, +279.0
   * - hold at SS, FF (ps)
     - +22.4, +6.1
     - +22.4, +6.1
   * - wire length (mm), vias
     - 469.08, 706,766
     - 469.85, 706,980
   * - power on the workload (mW)
     - 73.67
     - 73.67
   * - IR drop, worst rail
     - 0.768% (5.378 mV)
     - 0.768% (5.379 mV)
   * - registers in synthesis
     - 16,243
     - 16,250

The views of the ECO layout: its LEF abstract is the same as 1.4's byte for
byte, and every arc of its Liberty views is within 0.9 ps of 1.4's at SS
and FF (the largest differences are on ``clk`` and the scan ports), since
the new wires couple a little to their neighbours; the tables' templates
are numbered differently. Power at idle and on the workload, by the
project's own runs, is 3.57 mW and 58.53 mW, as in 1.4.

Not checked here: the views in a top, and the bench of the release 1.5
vectors on the routed netlist outside the sign-off's gatesim (which passed
on the reference and the final netlist from three random starts and from
all ones).
