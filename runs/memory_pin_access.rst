=================================
Pin access at the memory macros
=================================

The first global route stopped before routing anything::

  #stdCellPinNoAp        = 1281
  [ERROR DRT-0073] No access point for u_tail.line\[1\].u_ram.u_macro/rdata_out[0] (fakeregfile_128x64).

Every signal pin of all six memories (1,281) was unreachable. The pins are
24 nm squares on M4 at the macro edge, 60 nm above the macro origin plus a
multiple of 144 nm. M4 tracks run at 12 nm plus a multiple of 48 nm, so a
pin is on a track only if the macro's y origin is a multiple of 48 nm. The
floorplan snapped the memories to the 4 nm database grid, which put all of
them at 36 nm past a multiple of 48. Moving them down to the next multiple
of 48 nm gave every pin an access point. For these runs the placement was
rebuilt with that one change to the memory placement (y rounded down to
48 nm), and everything else as committed.

Detailed routing then left 714 violations, all on M4 at the pin column of
the delay line ``u_tail.line[0]`` (MY)::

  Violations left: 353 Metal Spacing on M4, 102 Lef58SpacingEndOfLine on M4, 101 Lef58EolKeepOut on M4, 78 Short on M4, 51 Corner Spacing on M4, ...
    32 at ( 237.63 103.68 ) - ( 237.73 105.00 ): pins or wires hemmed in by obstructions or supply wires

The supply bars of the memories start 48 nm inside the edge, beside the pins.
The router dropped V4 vias onto the pins from M5, and their M4 enclosure
came within corner and end-of-line spacing of the bar ends. Whether a macro
was hit depended on where the M5 tracks fell across its pin column, so a
mirrored macro could fail where its neighbour did not. Shifting the MY
memories so that the tracks fell as in R0 did not help, and a 40 nm gap
that the shift opened between two abutting memories broke spacing itself.

The fix is a V4 blockage over the 100 nm pin column of each memory, placed
before global routing and taken off again after detailed routing. The
router then reaches every pin along M4 from outside the macro.

.. list-table::
   :header-rows: 1

   * - Run
     - Memory y origin
     - Pin access
     - Router violations
   * - as placed
     - 36 nm past a multiple of 48 nm
     - 1,281 pins without access
     - not routed
   * - y on the M4 grid
     - multiple of 48 nm
     - all pins
     - 714
   * - y on the M4 grid, MY shifted
     - multiple of 48 nm
     - all pins
     - 613
   * - y on the M4 grid, V4 blockage
     - multiple of 48 nm
     - all pins
     - 0

The blockage lives in ``flow/route_pin_vias.tcl`` and is used by global
routing, detailed routing and the ECO. The change to the memory placement
belongs in ``flow/macros.tcl``, which still rounds y to 4 nm.
