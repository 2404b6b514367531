==========
RTL freeze
==========

The RTL was first frozen at commit 9fc042c, and is frozen again at commit
79f80cb after the clock-gating change described below. Later RTL changes
need a reason from a report, a review finding or a failing test.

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

Clock gating after the freeze
=============================

Release 1.1 drew 49.3 mW at idle against 81.9 mW on the workload, from the
routed layout (``make idle-power`` and the sign-off's ``power``). Its
breakdown named the causes: the main path was not gated between segments,
so both transforms' counters and commutators kept moving stale data, and
every memory clock pin toggled whether the memory was accessed or not (21.5
mW of the memories' 22.3 mW at idle was clock energy). The top holds 128
engines, which idle about 224 of every 2,341 cycles and for whole segments
when a tributary is down, so this was the block's largest power loss and
the reason the RTL was reopened.

The change adds a clock gate to every unit of the main path, the status
unit and every memory clock, as the specification's clocking section
describes, and was reviewed before it was written (``doc/design_review.rst``,
G1 to G6). The ports, pins, memories, outline, model and latency are
unchanged, and the locked testbench passes as it stands.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 RTL
     - Gated RTL (79f80cb)
   * - synthesized cells
     - 61,520, of which 15,598 registers
     - 61,119, of which 15,677 registers
   * - clock gates
     - 33
     - 48
   * - latency, segment, adaptation (cycles)
     - 135, 2,117, 15,677
     - 135, 2,117, 15,677

