======================================
Hold buffers recovered at their cause
======================================

Release 1.0 of ``req_engine`` routed with 13,721 hold buffers (1,054.1 um2,
8.7% of the cell area). We took the need apart at FF on the routed layout of
1.0 with ``make hold-breakdown``, changed the flow where the numbers pointed,
and rebuilt the layout from the floorplan to GDS, first at ``THREADS=4`` and
then at the default eight threads on 64c03b1, which gave the same layout.
All figures after the change are from that layout's ``6_final`` and its
sign-off runs, except the comparison of candidates, which was made at
global route (``5_1_grt``). Placement is that of 1.0: the first run at four
threads gave the same 12,347 and 13,719 hold buffers after the tree and
after global routing as 1.0. The unit regions of ``unit_regions.rst`` came
later, and the release figures are in ``release_1_1.rst``.

Where the hold need came from
=============================

``make hold-breakdown`` times every endpoint at FF on the routed SPEF, finds
the leaf buffer and clock arrival of both flops, and follows each hold buffer
through the others to the pins it finally reaches. On 1.0 it read:

.. list-table::
   :header-rows: 1

   * - Endpoints at FF
     - Count
     - With hold cells
     - Median slack without them (ps)
     - Median skew (ps)
     - Library hold (ps)
   * - scan inputs (SI)
     - 15,596
     - 8,624
     - +13.2
     - 0.6
     - 6.8
   * - other flop inputs
     - 31,198
     - 2,900
     - +60.1
     - 3.3
     - 5.3
   * - memory inputs
     - 647
     - 630
     - -12.5
     - 26.1
     - 50.0

Skew here is the capture clock's late arrival less the launch clock's early
one, after CRPR, which is what the hold check sees. The slack without hold
cells is the slack less the delay of the hold cells on the worst path, so it
ignores the small change of load once they are gone.

Three causes show in it.

* **The routed target.** A scan stretch whose two flops share a leaf has
  almost no skew, and its own clock-to-QN leaves about 14 ps beyond the SI
  pin's hold time and the 10 ps uncertainty. The repairs before routing aimed
  at 14 ps, so they padded 4,218 of the 9,694 shared-leaf stretches. Without
  hold cells only 857 endpoints miss hold at all, and 9,861 of the buffers
  serve only endpoints that meet the specification without them.
* **Chain order.** The chains were stitched by location before the tree
  existed. 2,957 stretches ran from an earlier-clocked to a later-clocked
  leaf (median skew 5.8 ps, 90% 13.1 ps) and held 2,116 buffers of their own.
* **The memories' clock.** Each memory clock pin hangs on a buffer fed beside
  a leaf, which clocked the memories 26 ps after the flops that write them
  (median), on top of their own 50 ps of hold. About 2,000 buffers led to
  memory pins, in chains of BUFx2 at 11 ps each.

The margin was then measured rather than assumed. ``make top-hold`` times the
routed netlist and SPEF under a wrapper whose clk port drives four BUFx12
spine buffers up to the block's clk pin, with the functional SDC and CRPR on,
and compares every endpoint with the block alone::

  top hold FF from registers: 31589 endpoints, top less alone: least -0.00 ps (u_adapt.u_clock_gate.u_icg/ENA), 0.1% -0.00, 1% -0.00, median 0.00, most 0.00
  top hold FF from registers: without CRPR in the top: least -27.52 ps, 1% -26.81, median -24.08
  top hold FF from input ports: 196 endpoints, top less alone: least -10.01 ps (u_intake.seg_abort$_SDFF_PP0_/D), 0.1% -10.01, 1% -10.01, median -6.86, most -0.16

Between registers the spine is common, so CRPR removes it and hold reads the
same in the top as alone (SS likewise). Only without CRPR does it read worse,
by 24 to 28 ps at FF, which is likely where the "4 to 6 ps worse in a top" of
earlier notes came from. The paths from the input ports are different. Their
budgets count from a reference register, and the timer does not remove the
spine's derate between that reference latency and the capture. They read 7
ps worse at FF (median) with this spine, and the figure grows with the spine.
The flow read hold within 1.3 ps of sign-off on the 1.0 layout
(``timing_correlation.rst``).

Fixes
=====

* **Routed target of 2 ps** beyond the uncertainty (``ECO_HOLD_MARGIN``), for
  the 1.3 ps of correlation. The repairs before routing aim 4 ps further
  (``HOLD_SLACK_MARGIN`` from 14 to 6), and the memories keep their 26 ps of
  uncertainty for those repairs.
* **Registers that capture from the ports** (``in_*``, ``err_*``,
  ``scan_in*``, 415 of them) get a hold uncertainty of 18 ps in the ECO
  (``PORT_HOLD_UNCERTAINTY``), so that the port paths keep the 10 ps of 1.0.
  Set in the repair after the tree instead, it did nothing, because the
  port paths lose up to 18 ps between the tree and routing (``u_intake``
  ``beat[62]`` read +20.8 ps at the tree and +2.3 ps routed).
* **Chains ordered after the tree** (``flow/scan_order.tcl``, sourced from
  ``flow/post_cts.tcl`` once the memories hang on the tree). Each chain keeps
  its flops, ports and length. Its flops are taken leaf by leaf, the
  latest-clocked leaf first, and within a leaf by nearest neighbour. A line
  per chain is printed, and ``SCAN_CHAINS`` still reads the lengths from the
  stitch log::

    [INFO FLW-0946] Scan chain 4 ordered: 1949 flops on 99 leaves, 1850 stretches on one leaf, 55 later to earlier, capture at most 4.0 ps after launch at FAST, 6474 um between flops (3743 as stitched)

* **Memory clock buffers one level higher**, fed from the net above the
  parent of the nearest leaf. Paths into the memories had 102.9 ps of setup
  slack at SS, and the memories are now the earliest sinks.
* **The kit's delay cells** (HB1xp67 to HB4xp67) are freed for the hold
  repair after the tree only. Freed for the setup repair as well, they changed
  its sizing, and sign-off setup fell to +34.1 ps.

Candidates at global route
==========================

.. list-table::
   :header-rows: 1

   * - Flow
     - Hold cells after the tree
     - Hold cells after global route
     - Area (um2)
     - Setup at SS, global route (ps)
     - Wire (mm)
   * - release 1.0
     - 12,347
     - 13,719
     - 1,053.9
     - +29.9
     - 507.0
   * - targets 6 and 2 ps
     - 4,358
     - 5,760
     - 467.3
     - +29.9
     - 496.2
   * - and chains ordered
     - 3,272
     - 3,767
     - 311.1
     - +27.5
     - 524.4
   * - and memories one level up
     - 2,612
     - 3,162
     - 256.4
     - +28.9
     - 520.0
   * - and delay cells in the hold repair
     - 982
     - 1,478
     - 116.5
     - +29.5
     - 518.7

The chain order costs 28 mm of wire at global route (6%), since a chain now
jumps between the leaves of its stripe. Fewer hold cells give part of it
back, and the final flow routes 11.7 mm more than 1.0. Global routing ended
without overflow in every case.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This flow
   * - hold cells, routed
     - 13,721 (1,054.1 um2)
     - 1,490 (117.4 um2)
   * - reaching scan inputs only
     - 7,486 (562.2 um2)
     - 93 (6.6 um2)
   * - reaching scan and other inputs
     - 1,557 (117.1 um2)
     - 0
   * - reaching flop data inputs only
     - 1,462 (108.8 um2)
     - 596 (41.6 um2)
   * - reaching memory inputs
     - 2,050 (168.8 um2)
     - 726 (63.0 um2)
   * - reaching logic gates only
     - 1,166 (97.3 um2)
     - 75 (6.1 um2)
   * - cells, routed
     - 78,344
     - 66,153
   * - utilization after routing
     - 57.8% (17,761 um2)
     - 54.8% (16,845 um2)
   * - setup at SS, sign-off (ps)
     - +38.2
     - +43.4
   * - hold at SS and FF, sign-off (ps)
     - +33.3, +10.8
     - +22.0, +6.5
   * - shift setup at SS, sign-off (ps)
     - not recorded
     - +6,740.9
   * - reset recovery at SS, sign-off (ps)
     - +961.8
     - +962.4
   * - worst hold at FF in the top of ``make top-hold`` (ps)
     - +4.6
     - +4.5
   * - clock insertion at SS (FF) (ps)
     - 262.6 (175.6)
     - 261.1 (175.3)
   * - clock skew at SS (FF) (ps)
     - 32.4 (28.9)
     - 44.3 (33.3)
   * - SLVT share
     - 8.1%
     - 8.6%
   * - ECO: cells changed, nets routed again
     - 3, 6
     - 15, 30

The sign-off figures are from ``signoff run --only slack`` (42 of 42 items
passed)::

  setup/func/SS pass 0.043405 ns (at least 0), u_adapt.u_multiply.ir[0]$_DFF_P_/QN to u_adapt.u_multiply.p_im[33]$_DFF_P_/D
  hold/func/SS pass 0.022044 ns (at least 0), u_adapt.u_fft.twiddle_re[5]$_DFF_P_/QN to u_adapt.u_fft.u_multiply.rr[28]$_DFF_P_/SI
  hold/func/FF pass 0.006454 ns (at least 0), u_adapt.operand_a_re[5]$_DFF_P_/QN to u_adapt.operand_a_re[6]$_DFF_P_/SI
  setup/shift/SS pass 6.7409 ns (at least 0), scan_in[5] to u_tail.write_data[62]$_DFFE_PP_/SI

Hold in shift mode is the same as in func mode. The flow's final report read
hold +22.1 and +6.5 ps at SS and FF, so the flow and sign-off still agree.
Utilization is the cell area over the core's 30,717 um2. The skew grew
because the memories now arrive first (``u_adapt.u_capture`` ``clk``). The
scan shift simulation passed on every chain, and detailed routing, ECO
included, ended with no violation. The ECO found 19 port endpoints under
their margin and added 12 buffers.

A whole sign-off run of this layout (64c03b1, ``signoff run`` without
``--record``) passed every check but two that it was expected to fail: the
rebuilt check, because the committed views were still those of 1.0, and the
record check, because three figures had left the recorded ones::

  fail cell_area_um2: 11250, recorded as 12167 (within 243)
  fail power_mw: 81.501, recorded as 83.417 (within 1.67)
  fail wire_length_um: 3.8215e+05, recorded as 3.6602e+05 (within 7.32e+03)

So the hold cells that went took 1.9 mW of the workload power with them,
and the chain order added 16 mm of routed wire.

What failed or went unchecked
=============================

* Delay cells freed for the whole repair after the tree took the hold cells
  to 1,515 but cost 9 ps of setup (+34.1 ps at sign-off), under the 1.0
  figure. The hold repair now runs on its own after the setup repair.
* A port margin in the repair after the tree added 149 buffers and left the
  port paths at +2.3 ps, for the reason above.
* The top-level figures come from a made-up spine of four BUFx12 with 20 fF
  each, not from the real top. For the port paths they depend on it.
* The slack without hold cells ignores the load and wire that the cells add.
* The memories' timing views are typical only, so the memory figures are
  estimates, as before.
* Only the slack group of the sign-off ran. IR drop, power, DRC and the
  other checks were not run on this layout, and the full sign-off of the
  integrated layout has to cover them.
* The chain order ignores wire length between leaves. A leaf order that also
  follows the stripe could take back part of the 28 mm.

A fault of the chain order, found by the sign-off
=================================================

With the unit regions and the frozen pins in (``unit_regions.rst``), the
first whole sign-off of the new layout (d0458ab, ``make signoff-record`` on
a clean checkout) failed three checks that the layout of 64c03b1 had
passed::

  FAIL  equiv        5 of 6 items passed
  FAIL  rtl          5 of 6 items passed
        fail registers: 58 of 15598 registers' next states differ from the RTL: u_inv_fft.transform.stage2.multiplier.ii[10], ...
  FAIL  gatesim      12 of 24 items passed
        fail final/test=workload: ... BENCH FAIL cycle 3554: out_data 14e2, expected 13e2

The cone of ``ii[10]`` in the routed netlist held an adaptation register,
``u_adapt.u_fft.operand_p[16]``. On that layout, placement repair had
buffered the functional loads of chain 6's last flop behind the buffer that
led to ``scan_out[6]`` (``rebuffer5435``, fed from ``scan_out_buffered_6``).
The chain order took the first buffer on the way to ``scan_out`` as the
chain's tail and moved its input to the chain's new last flop, so those 22
gates were handed to another flop. The hold-only layout had no functional
load on that way, so nothing showed there.

The tail is now the first pin after which the way to ``scan_out`` carries
nothing else (``chain_tail`` in ``flow/scan_order.tcl``), and on the
rebuilt layout ``rebuffer5435`` stays on ``scan_out_buffered_6``. Buffers
that a moved stretch leaves without loads are removed through the timer's
network commands rather than the database's. The release run's ``equiv``,
``rtl`` and ``gatesim`` checks cover the fix (``release_1_1.rst``). Not
done: a check of the chain order alone, since the flow's own equivalence
proof stops at placement, before the chains are ordered.
