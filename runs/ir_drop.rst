===============================================
Static IR drop at the north-east register files
===============================================

The first whole sign-off failed the static drop with 3.8% on VDD and 4.1% on
VSS (260 x 130 um core), and the run on the 54% outline with 2.4% on both::

  OPEN  ir  0 of 2 items passed
        fail drop/VDD: 2.3806 % (at most 2), 16.7 mV at u_tail.line[1].u_ram.u_macro (244.76, 108.336)
        fail drop/VSS: 2.411 % (at most 2), 16.9 mV at u_tail.line[1].u_ram.u_macro (244.76, 107.952)

The drop map showed under 9 mV everywhere but at the two register files in
the north-east corner. Each of them draws about 7 mW on the workload (its
Liberty power plus the 1.5 mW that the specification adds), and the grid
gave that current a poor way up. The core's M6 and M7 straps do run over
the macros, but at 10.8 um pitch an 8.36 um wide register file sees at most
one M7 strap a net, and often none, so the current left the M5 straps
sideways on thin M6. Above it, M8 at 21.6 um gave one strap a net across the
macro's 33.6 um height.

We gave the register files a grid of their own with M7 straps at 2.7 um over
them and an M7 to M8 connect, and halved the pitch of M8 and M9 to 10.8 um
(M8 and M9 carry no signals). A quick analysis of our own, with the sign-off
tool's layer resistances and the run's macro and cell power, matched the
sign-off figure on the old layout (26.7 mV) and compared the variants:

.. list-table::
   :header-rows: 1

   * - Grid on the 54% outline
     - VDD
     - VSS
   * - before
     - 2.38%
     - 2.41%
   * - M8 and M9 at 10.8 um only
     - 1.61%
     - 1.62%
   * - register-file M7 straps only
     - 1.06%
     - 1.47%
   * - both
     - 0.77%
     - 0.80%

One trap: a macro grid that owns M7 removes the core's M7 over that macro,
and without its own M7 to M8 connect the drop rose to 6.9%.

The sign-off tool's power, ir, routing, drc, grid and macros checks on the
new layout passed, with 0.77% (5.4 mV) on VDD and 0.80% (5.6 mV) on VSS and
no router violation. The unjudged stock marker V7.M8.AUX.2 rose with the
number of M8 straps.
