=======================
Clocks of the memories
=======================

The first routed layout met setup and hold at both corners, but sign-off's
clock check failed on the slew at the typical corner::

  fail slew/func/TT: 84.805 ps (at most 60), u_tail.line[0].window[17]$_DFF_P_/CLK; 102 of 15598 pins over

The memory clock pins had been hung straight on the nearest ungated leaf
net. Three memory pins of 25 fF each, 35 um from the leaf buffer, loaded one
leaf so much that its own flops and the memories saw slow edges (92 ps at
the delay line's ``rclk``). The same leaves also made the memories the
latest sinks, 53 ps after the earliest flop at SS.

Each memory clock pin now gets a BUFx12 SLVT buffer of its own, fed from
the net above the nearest leaf buffer, so the memories sit at leaf depth
like the flops. Two more problems showed on the way. One buffer per memory
(the delay lines have two clock pins) still gave 84 ps at the line's
``rclk``. And the delay lines have no rows in their 15 um channel, so the
detailed placer moved a buffer placed there 27 um away. Buffers now go
beside the pin where rows reach and under the macro otherwise, one per pin.

.. list-table::
   :header-rows: 1

   * - Memory clocks
     - Insertion at SS (ps)
     - Skew at SS (ps)
     - Worst clock slew at SS (ps)
     - Worst clock slew at FF (ps)
   * - on the nearest leaf net
     - 297.6
     - 53.2
     - 122.6
     - 91.2
   * - a BUFx4 per memory
     - 316.0
     - 71.7
     - 163.6
     - 89.0
   * - a BUFx12 per memory
     - 274.5
     - 33.2
     - 83.8
     - 71.1
   * - a BUFx12 per pin
     - 261.7
     - 19.1
     - 56.2
     - 45.0

The figures come from ``scripts/check_clock_tree.tcl`` on the routed DEF
with extracted parasitics. Skew there is the spread of the sink arrivals
taken midway between early and late, memories included. The slew columns
were read with a temporary SDC that set a 60 ps clock slew limit, since the
committed SDC sets none. The typical corner, where sign-off applies its
limit, is not loaded by that script.
