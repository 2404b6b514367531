=====================================
Whole sign-off after the closure work
=====================================

The layout of commit 9b08b53 (RTL of 9fc042c, ``TAIL_TAPS`` 2, the frozen
outline, the memory pairing of ``route_overflow.rst``, the hold margins of
``hold_before_routing.rst`` and the routed extraction of
``timing_correlation.rst``) was rebuilt from a clean checkout, with an empty
build folder, by ``make signoff-record``. The verdict was SIGNOFF PASS, with
28 checks passed, the die-area goal among them (31,525 um2 against at most
31,530), and frozen, antenna, rebuilt, levels, faults and record not
applicable. The console output is in ``excerpts/signoff_9b08b53.txt`` and
the own checks' lines in ``excerpts/own_checks_9b08b53.txt``; the run wrote
``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 6f8fda6
     - 9b08b53
   * - setup at SS (ps)
     - +44.3
     - +43.8
   * - hold at SS, FF (ps)
     - +27.8, +10.1
     - +27.7, +11.2
   * - flow against sign-off, setup at SS (ps)
     - -9.0
     - -0.7
   * - global-route overflow (tracks)
     - 4
     - 0
   * - ECO: cells changed, nets routed again
     - 2,951, 277
     - 1, 2
   * - hold buffers
     - 7,219
     - 14,075
   * - routed cells, cell area (um2)
     - 72,135, 11,672
     - 78,867, 12,294
   * - utilization after routing
     - 56.2%
     - 58.3%
   * - SLVT share of routed cells
     - 16.5%
     - 10.2%
   * - clock insertion, skew at SS (own check, ps)
     - 267.1, 32.4
     - 275.3, 45.7
   * - clock insertion, skew at FF (own check, ps)
     - 177.4, 29.3
     - 190.1, 38.8
   * - static drop, worst rail
     - 0.80% (5.6 mV)
     - 1.06% (7.4 mV)
   * - power on the workload (mW)
     - 82.4
     - 84.5
   * - router violations, DRC violations
     - 0, 0
     - 0, 0

Setup at SS is 0.5 ps and hold at SS 0.1 ps below the 6f8fda6 figures. Both
moved with the memory pairing and the doubled hold buffers, which load the
flop outputs that also start the setup paths; hold at SS is set by a scan
input (``u_adapt.u_nlms.z_recent[19]`` SI), which the repairs take only to
their FF margin. The hold buffers are LVT, so the SLVT share fell, and they
raised the cell area by 5%, the utilization by 2 points and the power by
2.1 mW. The clock skew rose at both corners, with the register file
``u_tail.line[0]``'s read clock as the late end of the worst pair; it stays
well inside the 80 ps limit.

The own checks passed on the same layout: clock insertion and skew above
(limits 350 and 80 ps), the scan shift through all 8 chains of 1,949 or
1,950 flops on the final netlist, SLVT at 16.2% of the placed and 10.2% of
the routed cells, the placed utilization at 54.0% in the frozen outline, the
four-state reset check, and the flow's final timing within 0.7 ps of
sign-off in both modes at SS and FF.

Worst paths
===========

``excerpts/worst_paths.rst`` lists the ten worst endpoints of func, setup at
SS and hold at FF. Setup is limited by the complex multipliers: the serial
transform of ``adapt`` (+43.1 ps in that session, +43.8 ps in sign-off),
then the multipliers of ``inv_fft`` stage 2 (+44.2 ps), ``bin_stage`` (+45.4
ps) and ``fwd_fft`` (+47.1 ps), each a path of 20 to 27 cells from a twiddle
register through the partial products to the first product register, inside
one unit. On the worst path the launching twiddle register's clock arrives
at 234 ps and the capturing product register's at 199 ps, so 35 ps of skew
works against it, and all but the first few cells after the partial-product
select are LVT. The next gain would come from those two: a useful skew of a
few tens of ps between the twiddle registers and the product registers, and
SLVT cells on the adder tree of the four multipliers, for which the SLVT
share (10.2% of 28%) has room. The layout picture shows a second matter
that this run does not fix: the placer put ``inv_fft`` along the west edge,
so its output travels the width of the die to the tail adder in the east.
The path is registered and meets timing, but it costs wire and power.

Hold at FF is at +11.2 to +12.3 ps on all ten ends, each a single flop to
flop hop (scan inputs, and shift-register entries such as the
``lane0_align`` delay lines), which is the 10 ps routed target plus what the
estimates before routing gave away. It is limited by the margin chosen, not
by a path.

Not checked by this run: the SRAM macros have typical timing and power views
only, so their paths and power are estimates; the DRC deck ran on 68 of the
die's 338 windows, and 49,624 markers in 15 rules that stock blocks also
break are not judged; mode shift was not searched for crossings; the rtl
check proved 14,420 of 15,598 registers' next states and left 1,178 compare
points to 20,000 random cycles; the TT corner was timed by sign-off but not
correlated with the flow.
