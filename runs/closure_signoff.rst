=====================================
Whole sign-off after the closure work
=====================================

The layout of commit 2cec81e (RTL of 9fc042c, ``TAIL_TAPS`` 2, the frozen
outline, the memory pairing and layer reserve of ``route_overflow.rst``, the
hold margins of ``hold_before_routing.rst``, the routed extraction of
``timing_correlation.rst`` and the buses in index order) was rebuilt from a
clean checkout, with an empty build folder, by ``make signoff-record``. The
verdict was SIGNOFF PASS, with 29 checks passed, the die-area goal among them
(31,525 um2 against at most 31,530) and the rebuilt check of the committed
hand-off views, and frozen, antenna, levels, faults and record not
applicable. The console output is in ``excerpts/signoff_2cec81e.txt`` and
the own checks' lines in ``excerpts/own_checks_2cec81e.txt``; the run wrote
``signoff.csv``. ``make handoff`` then built and checked every view on the
same layout, with the hand-off SDC's worst slacks within 0.01 ps of the
sign-off's.

A first whole run on the layout of 9b08b53, before the buses were put in
index order, had also passed (``excerpts/signoff_9b08b53.txt``), with setup
at +43.8 ps, hold at +27.7 ps at SS and +11.2 ps at FF. The new pin order
moved the intake and the forward transform in placement, and setup lost
5.6 ps on two product bits of ``fwd_fft`` stage 3.

.. list-table::
   :header-rows: 1

   * - Figure
     - 6f8fda6
     - 9b08b53
     - 2cec81e
   * - setup at SS (ps)
     - +44.3
     - +43.8
     - +38.2
   * - hold at SS, FF (ps)
     - +27.8, +10.1
     - +27.7, +11.2
     - +33.3, +10.8
   * - flow against sign-off, setup at SS (ps)
     - -9.0
     - -0.7
     - -0.0
   * - global-route overflow (tracks)
     - 4
     - 0
     - 0
   * - ECO: cells changed, nets routed again
     - 2,951, 277
     - 1, 2
     - 3, 6
   * - hold buffers
     - 7,219
     - 14,075
     - 13,721
   * - routed cells, cell area (um2)
     - 72,135, 11,672
     - 78,867, 12,294
     - 78,344, 12,167
   * - utilization after routing
     - 56.2%
     - 58.3%
     - 57.9%
   * - SLVT share of routed cells
     - 16.5%
     - 10.2%
     - 8.1%
   * - clock insertion, skew at SS (own check, ps)
     - 267.1, 32.4
     - 275.3, 45.7
     - 262.6, 32.4
   * - clock insertion, skew at FF (own check, ps)
     - 177.4, 29.3
     - 190.1, 38.8
     - 175.6, 28.9
   * - static drop, worst rail
     - 0.80% (5.6 mV)
     - 1.06% (7.4 mV)
     - 1.01% (7.1 mV)
   * - power on the workload (mW)
     - 82.4
     - 84.5
     - 83.4
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
     - 0, 0

Setup at SS is 6.1 ps below the 6f8fda6 figure. Only two endpoints lie
under +48 ps, ``product_im[28]`` and ``[27]`` of ``fwd_fft`` stage 3, whose
constant multiplier is a ripple of 15 full adders, 14 of them LVT, and
whose capturing register is clocked 28 ps before the launching one. Both
came with the placement of the new pin order, not with a change of method:
on the same method with the old pin order the figure was +43.8 ps. Hold at
SS rose, and hold at FF stays above the 10 ps target. The hold buffers are
LVT, so the SLVT share fell, and they raised the cell area by 4%, the
utilization by 2 points and the power by about 1 mW.

The own checks passed on the same layout: clock insertion and skew above
(limits 350 and 80 ps), the scan shift through all 8 chains of 1,949 or
1,950 flops on the final netlist, SLVT at 16.2% of the placed and 8.1% of
the routed cells, the placed utilization at 54.0% in the frozen outline, the
four-state reset check, and the flow's final timing within 1.3 ps of
sign-off in both modes at SS and FF.

Worst paths
===========

``excerpts/worst_paths.rst`` lists the ten worst endpoints of func, setup at
SS and hold at FF, timed on the final layout with the sign-off run's
parasitics. Setup is limited by the complex and constant multipliers of the
transforms: ``fwd_fft`` stage 3 (+38.1 and +40.4 ps), then ``bin_stage``'s
merge (+48.4 ps), ``fwd_fft`` stage 1 (+49.5 ps) and ``inv_fft`` stage 2
(+49.6 ps), each a path of 23 to 27 cells from a twiddle or operand register
through the partial products or the adder ripple to the product register,
inside one unit. On the worst path the launching register's clock arrives at
229 ps and the capturing register's at 201 ps, so 28 ps of skew works
against it, and the full adders on it are LVT. The next gain would come from
those two: a useful skew of a few tens of ps between the operand and product
registers of the multipliers, and SLVT full adders on their ripple, for which
the SLVT share (8.1% of 28%) has room. The layout picture shows a second
matter that this run does not fix: the placer put ``inv_fft`` along the west
edge, so its output travels the width of the die to the tail adder in the
east. The path is registered and meets timing, but it costs wire and power.

Hold at FF is at +10.8 to +11.6 ps on all ten ends, each a single flop to
flop hop (scan inputs, shift-register entries such as the ``output_pad`` and
``lane0_align`` delay lines) or an ``in_data`` port into its intake
register, which is the 10 ps routed target plus what the estimates before
routing gave away. It is limited by the margin chosen, not by a path.

Not checked by this run: the SRAM macros have typical timing and power views
only, so their paths and power are estimates; the DRC deck ran on 68 of the
die's 338 windows, and 48,752 markers in 14 rules that stock blocks also
break are not judged; mode shift was not searched for crossings; the rtl
check proved 14,422 of 15,598 registers' next states and left 1,176 compare
points to 20,000 random cycles; the TT corner was timed by sign-off but not
correlated with the flow.
