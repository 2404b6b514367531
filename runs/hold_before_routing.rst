=====================================
Hold repaired before detailed routing
=====================================

On the layout of 6f8fda6 most hold repair happened in the ECO stage, on the
routed database. The repairs after the clock tree and after global routing
aimed at 5 ps, and the ECO stage then took FF hold from +1.3 to +10.8 ps by
changing 2,951 cells and routing 277 nets again (``hold_eco.rst``). Every
one of those buffers cost a reroute, and detailed routing never saw them.

We moved the margin to the stages before routing. The routed target stays
at 10 ps beyond the 10 ps hold uncertainty, which leaves room for the top's
flat timing, where hold inside a block reads a few ps worse than alone. The
repairs before routing have to aim further, by what their estimated
parasitics read better than the routed extraction. We measured that on the
routed layout of 6f8fda6, endpoint by endpoint at FF, between the global
route estimate and the sign-off extraction:

.. list-table::
   :header-rows: 1

   * - Endpoints at FF
     - Median (ps)
     - 99% (ps)
     - Largest (ps)
   * - scan inputs (SI)
     - 0.2
     - 3.4
     - not recorded
   * - other flop inputs
     - not recorded
     - 3.8
     - not recorded
   * - memory inputs
     - not recorded
     - 16.0
     - 19.0

The estimate over-reads the wire from the channel into a memory's M4 pin
(23.6 ps of wire delay against 9.6 ps extracted on ``u_work_a`` ``wd_in[104]``,
which read +13.9 ps before routing and -1.1 ps after). So the flop inputs
get a margin of 10 + 4 = 14 ps (``HOLD_SLACK_MARGIN``), and the memories'
clock pins get a hold uncertainty of 10 + 16 = 26 ps (``flow/memory_hold.tcl``)
while the repairs after the tree and after global routing run. It comes off
again before each stage writes its constraints, so the routed stages and
sign-off see the 10 ps of the specification. The ECO stage keeps its margin
of 10 ps, and now repairs only the ends under it: by default the repair also
pads ends that already meet the margin, which added 1,351 buffers for the
two ends that missed on the first rebuilt layout.

The same comparison on the layout of 9b08b53 (a fresh global route of its
database in a separate session against the final extraction) gave 0.3 and
4.7 ps (median and 99%) at the scan inputs, 0.5 and 5.8 ps at the other
flop inputs, and 0.1 and 10.6 ps at the memory inputs, largest 13.9 ps. The
memory margin covers every memory input, and the flop margin about 98% of
the flop inputs. The few ends that it misses are what the ECO stage is for.
On the closing layout, built by 2cec81e with the buses in index order,
routed FF hold before the ECO was +8.0 ps at ``u_intake.hist_words[194]``
(D), and the ECO added 2 buffers and resized 1 cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - 6f8fda6
     - 2cec81e
   * - hold buffers after the clock tree
     - 3,210
     - 12,347 (949.0 um2)
   * - hold buffers after global routing
     - 4,411
     - 13,719 (1,053.9 um2)
   * - hold buffers after the ECO
     - 7,219
     - 13,721 (1,054.1 um2)
   * - ECO: cells changed, nets routed again
     - 2,951, 277
     - 3, 6
   * - utilization after routing
     - 56.2%
     - 57.9%
   * - setup at SS, sign-off (ps)
     - +44.3
     - +38.2
   * - hold at SS, sign-off (ps)
     - +27.8
     - +33.3
   * - hold at FF, sign-off (ps)
     - +10.1
     - +10.8

The area of the old hold buffers was not recorded. The price of the margin
is the number of buffers. The hold repair after the tree found 10,453 ends
under their margin, and its pass that took FF hold from -39 ps to +12 ps
added 8,739 buffers, ending on scan and flop inputs. In the final layout
7,158 hold buffers drive scan inputs alone (flops of a chain stitched by
location sit close together, so Q reaches the next SI with little wire),
1,395 drive flop data inputs, 1,397 both, 348 memory inputs, and 3,098 drive
further hold buffers. On the layout of 9b08b53, with ``-hold_missed_only``
after the tree as well, the count stayed the same (12,305 against 12,304),
so none of them is padding. A lower routed target would save most of them,
at the cost of the FF hold figure; we kept the target of the earlier
sign-off. The setup figure is discussed in ``closure_signoff.rst``.

The figures come from the flow logs of the closing layout (the same in the
sign-off run of 2cec81e, whose layout ``make`` rebuilt from a clean
checkout) and the sign-off tool's slack check of that run. Hold buffer
counts and areas are the instances named ``hold*`` in each stage's DEF, with
the kit's LEF sizes. Not checked: the ECO's behaviour on a layout with more
misses than here, since it repaired only one.
