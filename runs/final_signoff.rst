===================
Whole sign-off pass
===================

The layout of commit 6f8fda6 (RTL of 9fc042c, ``TAIL_TAPS`` 2, the 54%
outline, the register-file grid of ``ir_drop.rst`` and the ECO hold margin of
``hold_eco.rst``) was rebuilt from synthesis to GDS by ``make``, and the
whole sign-off ran on it with ``--record``. The verdict was SIGNOFF PASS, with
28 checks passed and frozen, antenna, rebuilt, levels, faults and record not
applicable (the record run writes ``runs/signoff.csv``; the design is flat,
so there is no second level for the levels check). The console output
is in ``excerpts/signoff_6f8fda6.txt`` and the own checks' lines in
``excerpts/own_checks_6f8fda6.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (first whole run, 260 x 130 um)
     - This run
   * - setup slack at SS (ps)
     - +37.6
     - +44.3
   * - hold slack at FF (ps)
     - +6.1 (and -2.4 on the 54% outline before the ECO margin)
     - +10.1
   * - static drop, worst rail
     - 4.1%
     - 0.80% (5.6 mV)
   * - clock latency and skew at SS, sign-off (ps)
     - 230, 17
     - 222, 17
   * - clock slew at TT (ps)
     - 28.8
     - 24.2
   * - power on the workload (mW)
     - 81.4
     - 82.4
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - placed cells, cell area (um2)
     - 69,303, 11,488
     - 72,135, 11,672
   * - utilization after routing
     - 50.5%
     - 56.2%

The own checks passed on the same layout: clock insertion 267.1 ps at SS and
177.4 ps at FF with 32.4 and 29.3 ps of skew (limits 350 and 80), the scan
shift through all 8 chains on the final netlist, SLVT at 16.5% of cells, the
placed utilization at 54.0%, and the four-state reset check.

Not checked by this run: the SRAM macros have typical timing and power views
only, so their paths and power are estimates; the DRC deck ran on 68 of the
die's 338 windows and 49,484 markers in 13 rules that stock blocks also
break are not judged; mode shift was not searched for crossings.
