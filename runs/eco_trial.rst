=====================
ECO on a routed block
=====================

The routed layout met setup and hold at both corners, so the ECO stage
found nothing to do on it::

  [INFO FLW-0941] Routed at SLOW: setup WNS 31.0 ps TNS 0.0 ps, hold WNS 23.2 ps TNS 0.0 ps
  [INFO FLW-0941] Routed at FAST: setup WNS 294.0 ps TNS 0.0 ps, hold WNS 3.5 ps TNS 0.0 ps
  [INFO FLW-0950] Setup and hold are met at every corner; no ECO

To see its repair path work, we ran ``flow/eco.tcl`` on a scratch copy of an
earlier routed database of the same netlist, with the clock in its SDC
tightened from 1,000 to 955 ps. Setup then missed by 16.7 ps at SS on
routed, extracted wires. The stage repaired it, moved only the new and
changed cells, destroyed the wires of the nets whose pins changed, and
routed them again.

With the flow's hold margin of 5 ps the repair also padded 1,539 endpoints
that met hold already, which is too much for an ECO. It now repairs hold to
0 ps, since the stages before it have left their margin.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells changed
     - Nets routed again
     - Router violations
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - before the ECO
     -
     -
     -
     - -16.7
     - +5.1
   * - hold margin 5 ps
     - 1,778
     - 724
     - 0
     - +9.8
     - +7.2
   * - hold margin 0 ps
     - 201
     - 611
     - 0
     - +9.8
     - +5.1

The trial ran on the scratch database only. Its slack was not compared
with sign-off's, and antennas were not checked after it, since the kit has
no antenna rules.
