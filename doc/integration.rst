=================
Chip integration
=================

The engine is a hard block of about 232 x 116 um of core that the top places
32 times in each of four engine rows. This page lists what the top needs to
place it, clock it, reset it, test it and power it. Port functions are in
:doc:`interface`.

Pins
====

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Notes
   * - west
     - ``in_valid``, ``in_kind[1:0]``, ``in_data[63:0]``, ``in_ready``
     - from the distributor; 450 ps input and output delay, drivers BUFx4
       (LVT), 10 fF loads
   * - east
     - ``out_valid``, ``out_status``, ``out_data[15:0]``
     - to the merge; 450 ps output delay
   * - north
     - ``err_valid``, ``err_data[15:0]``
     - from the downstream equalizer across the engine row; 550 ps input
       delay
   * - south
     - ``clk`` (west end), ``rst_n``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - ``clk`` where the top's spine ends

Signal pins are on M4 and M5 (layers M1 to M7 carry signals inside). The
supply pins ``VDD`` and ``VSS`` are M9 straps; M8 and M9 carry power only.

Clock
=====

``clk`` is the only clock, 1.0 GHz in function and 100 MHz in scan shift. The
block's own tree starts at the pin and must stay within 350 ps of insertion
delay and 80 ps of skew at SS. The port budgets above count from the mean
clock arrival at the block's registers, so the top balances its spine to that
arrival, which the block's timing views give.

Reset
=====

``rst_n`` is asynchronous and active low, and is synchronized inside the
block. It must be low for at least 16 cycles of ``clk``. The block takes no
beat while its logic is in reset, and is ready four cycles after the release.

Scan
====

Full scan in 8 chains of about equal length with inverting chains
(``scan_in[i]`` to ``scan_out[i]``). ``scan_en`` high selects shift and also
forces every clock gate open. The top holds ``scan_en`` low in function.

Power
=====

One supply (0.7 V nominal), one ground. The static IR-drop limit of 2% is
for the block alone; the top's drop adds to it. The block's power comes from
the sign-off run's workload; the macros count 1.5 mW for each 128 x 64 and
256 x 64 macro and 2.5 mW for each 256 x 128 in the IR analysis.

Views
=====

``make gds`` builds the routed layout, and ``make handoff`` then collects the
hand-off views in ``build/handoff/``: the GDS, the block's LEF abstract
(die outline, signal pins on M4 and M5, ``VDD`` and ``VSS`` on M9), SS and FF
Liberty timing models, SPEF of the routed design, the routed netlist and its
SDC. Each Liberty view is written in a session with only its own corner
loaded, from a copy of the functional SDC without driving cells, and the
target checks that the LEF matches the DEF, that both views read back with
timing arcs on every port but ``clk``, and that the FF view's clock-to-output
is below the SS view's. The views keep ``scan_en`` timed, so they cover
function and shift together. There is no typical-corner view. The SRAM
macros have typical views only, so timing through them carries a 10% derate,
and figures that rest on them are estimates.
