====
Runs
====

Every run below went through detailed placement with the hooks in ``flow/``.
Slack is setup at the slow corner with ideal clocks, 5% derates and 30 ps of
uncertainty, before any timing repair. No run has reached the clock tree, so
hold, overflow and DRC are not measured yet.

.. list-table::
   :header-rows: 1

   * - Run
     - TAIL_TAPS
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold at FF (ps)
     - Utilization
     - SLVT
     - Record
   * - first_rtl
     - 4
     - detailed placement
     - 69,291
     - -83.7
     - -4.01
     - not measured
     - 52.4%
     - 12.6%
     - ``first_placement.rst``
   * - synth_derate
     - 4
     - detailed placement
     - 67,931
     - +26.7
     - 0.00
     - -14.9
     - not measured
     - 13.9%
     - ``first_placement.rst``
   * - two_taps
     - 2
     - detailed placement
     - 65,855
     - -92.0
     - -4.02
     - not measured
     - 49.4%
     - 9.6%
     - ``first_placement.rst``
   * - high_effort
     - 2
     - detailed placement
     - 64,477
     - +37.8
     - 0.00
     - not measured
     - 49.1%
     - 16.4%
     - ``placement_high_effort.rst``
   * - outline_54
     - 2
     - detailed placement
     - 64,295
     - +31.5
     - 0.00
     - -12.5 (ideal clocks)
     - 54.0%
     - 16.3%
     - ``placement_high_effort.rst``
