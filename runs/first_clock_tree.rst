===========================
First clock tree and repair
===========================

The first clock tree was built on the placed netlist of ``two_taps``
(15,598 flops, six memories) with SLVT buffers of sizes 4, 8 and 12, trunk
wires estimated on M5, and the memory clock pins taken off the clock net
before the tree and put back after it. The tree builder reported::

  [INFO CTS-0010]  Clock net "clk" has 15598 sinks.
  [INFO CTS-0901]  Latency 250.5 - 261.2 ps, skew 10.7 ps, largest slew at a register 41.1 ps

Timing was repaired in the hook after the tree, once the functional SDC had
been read again with the tree built. Setup at SS went from -101.6 ps to
+29.6 ps, mostly by Vt swaps (9,444 of 15,623 resized cells). Hold needed
far more cells than setup. Most of them went to endpoints that already met
hold but lay inside the hold margin, largely scan shift paths from QN to SI.
A margin of 5 ps in place of 15 ps cut the hold buffers to a third at the
same setup slack.

.. list-table::
   :header-rows: 1

   * - Hold margin
     - Hold buffers
     - Utilization after repair
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - 15 ps
     - 13,293
     - 52.9%
     - +29.6
     - +14.9
   * - 5 ps
     - 4,421
     - 50.9%
     - +24.7
     - +5.2

Global routing of this database then stopped at pin access, which is the
subject of ``memory_pin_access.rst``. Both figures above are estimates on
placement wires, before any routing.
