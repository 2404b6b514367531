======================
Global-route overflow
======================

On the layout of 6f8fda6 global routing ended 4 tracks over on M6, on four
edges of the gcell column at x = 180 um between y = 43 and 54 um, each with a
capacity of 8 and a usage of 9. Detailed routing resolved them, but it
started from guides that did not fit. The first routes were 5,902 tracks
over.

Two things met there. The working memories then faced different channels
(work A towards the capture memory, work B towards the response memory),
while the transform engine reads one and writes the other at every
butterfly. Both 128-bit read buses therefore crossed a macro, and over a
macro M6 is the only horizontal layer. We turned the pair around
(``flow/macros.tcl``): work A and work B now face one channel, and the
capture memory faces the response memory across the other. The first routes
fell to 5,706 tracks over and the end to 1 track, on one M6 edge at
(179.55, 50.73) to (180.12, 51.30) um, just inside the east edge of work A,
with a capacity of 6 and a usage of 7::

  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (177.8, 50.2) (180.1, 52.4) um: 96% of what detailed routing can fill; 0.0% of the die is above 100%.

Its nets are three read-data bits of work A (``rd_out[32]``, ``[35]``,
``[88]``) and four nets from adaptation logic that the placer put under the
response memory, between x = 151 and 162 um, to cells in the working
memories' channel. They cross work A on M6 and come down at its pin edge.
The edge was over its adjusted capacity only: the platform keeps 25% of
every layer in reserve for pin access, and on M6 that is the last track.

M5 to M7 carry no cell pins, so they need less of that reserve than M2 to
M4. They now keep 15% (``flow/route_setup.tcl``), and M2 to M4 keep 25%.
Global routing then ended with no overflow, after 4,524 tracks over in the
first routes, and detailed routing ended with no violation. A region
adjustment over the macros was tried first, but it only takes capacity
away: at 0.1 over every macro, 106 edges ended 141 tracks over.

.. list-table::
   :header-rows: 1

   * - Run
     - First routes over (tracks)
     - Left over (tracks)
     - Tightest area, share of what detailed routing can fill
     - Router violations
   * - 6f8fda6
     - 5,902
     - 4 (M6)
     - not recorded
     - 0
   * - memories paired
     - 5,706
     - 1 (M6)
     - 96%
     - 0
   * - M5 to M7 at 15% (this layout)
     - 4,524
     - 0
     - 102%
     - 0

.. image:: ../doc/images/congestion_before.png
   :width: 600

.. image:: ../doc/images/congestion_after.png
   :width: 600

The pictures (``make congestion-pictures`` draws the current layout's) show
the M6 demand of the global routes as nets per track in each 0.57 um gcell,
with the macros outlined, the reserve of each run marked on the scale, and
the edge that was over circled. The first is the run with the memories
paired and 25% reserve, the second this layout. The demand hardly changed:
the peak is 9 nets on 8.9 tracks in both, on the east edge of work A at
y = 49 to 52 um, in a band from y = 45 to 57 um that crosses work A and work B,
and the mean stays at 0.13. What changed is the capacity that the router may
fill: the gcells above 0.75 nets per track went from 65 to 369. The hot spot
therefore stays where it was, and the router now fills it to 102% of what
detailed routing can fill, which detailed routing met with a detour and no
violation. A change that moves more adaptation logic under the response
memory would make it worse first. Not done: moving that logic into the
working memories' channel with a region, which would remove the crossing
itself.

On the closing layout of 2cec81e, whose buses lie in index order, global
routing again ended with no overflow after 3,816 tracks over in the first
routes. Its tightest area moved to the north-west corner of the capture
memory, at (110.6, 120.8) um, 105% of what detailed routing can fill, and
detailed routing ended with no violation.
