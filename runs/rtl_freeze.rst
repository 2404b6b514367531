==========
RTL freeze
==========

The RTL is frozen at commit 9fc042c (the last change to ``rtl/``). Later RTL
changes need a reason from a report, a review finding or a failing test.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Measured by
   * - ``TAIL_TAPS``
     - 2
     - nearest setting to the planned 52,000 cells (2 taps 61.5k, 3 taps
       63.0k, 4 taps 64.7k)
   * - synthesized cells
     - 61,520, of which 15,598 registers
     - synthesis report
   * - die
     - 250.02 x 126.09 um, 31,525 um2
     - ``make check-floorplan`` on the placed DEF
   * - core
     - 247.86 x 123.93 um (4,590 sites by 459 rows), 30,717 um2
     - ``make check-floorplan``
   * - utilization, placed, memories counted
     - 54.0%
     - ``make check-floorplan``

The outline is the 2:1 rectangle that the specification's 54% gives for the
placed design; its derivation is in the specification's floorplan section.
After the clock tree, repair and the ECO the routed design fills more of the
core (the whole sign-off reports it), which is expected and leaves the
outline as frozen.
