=================================
Flow timing against sign-off
=================================

On the routed layout of 6f8fda6 the flow's final report read setup at SS
+35.3 ps where sign-off read +44.3 ps, and on the layout before it the flow
read +4.7 ps of hold at FF on ``u_tail.line[1]`` ``wdata_in[14]`` where
sign-off read -2.4 ps. We took the difference apart on the 6f8fda6 layout
by swapping one ingredient at a time between the two:

.. list-table::
   :header-rows: 1

   * - Timer and parasitics
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - layout tool, its own SPEF (the flow's final report)
     - +35.3
     - +27.9
     - +10.8
   * - OpenROAD, the layout tool's SPEF
     - +36.1
     - not run
     - +10.8
   * - layout tool, the sign-off run's SPEF
     - +43.4
     - +27.7
     - +10.4
   * - sign-off
     - +44.3
     - +27.8
     - +10.1

The timers agree within 0.8 ps on the same SPEF, so the extraction is the
cause. The layout tool's extractor read 58.8 pF of wire capacitance on the
whole layout against 52.9 pF in the sign-off run's SPEF (11% more), and about
2% less resistance, because the technology LEF gives the vias none. The
other suspects were ruled out by reading both setups: both sessions read the
same mode SDC (the flow leaves ``scan_en`` free, so that shift paths get
repair, which makes its func figures the worse of the two modes), so the
memories' 10% derate on their typical-only views, the
5% OCV and the port budgets from the mean clock arrival are the same; both
propagate the clock from the same tree; and the flow now reads the SPEF once
for each corner (``read_spef -corner``), as sign-off does.

The ECO stage and the final report therefore extract the routed DEF with
OpenROAD and the platform's RCX rules, with the vias' resistance taken from
the platform's RC file (``flow/extract.tcl``). ``make signoff`` then runs
``check-correlation``: one timing session a mode and corner on the final
layout and its SPEF, compared with the sign-off run's figures, failing
beyond 2 ps (it fails on ``tests/checks/correlation_off``, where one figure
is 5 ps off). On the layout of 9b08b53 every figure agreed within 0.7 ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Flow (ps)
     - Sign-off (ps)
     - Difference (ps)
     - Worst endpoint (both)
   * - func
     - SS
     - setup
     - +43.15
     - +43.81
     - -0.66
     - ``u_adapt.u_fft.u_multiply.ii[32]`` D
   * - func
     - SS
     - hold
     - +27.73
     - +27.73
     - 0.00
     - ``u_adapt.u_nlms.z_recent[19]`` SI
   * - func
     - FF
     - setup
     - +295.78
     - +296.08
     - -0.30
     - ``u_intake.cfg_offset[11]`` D
   * - func
     - FF
     - hold
     - +11.15
     - +11.15
     - 0.00
     - ``u_status.take_history[72]`` SI
   * - shift
     - SS
     - setup
     - +980.68
     - +980.66
     - +0.01
     - ``u_reset.sync[0]`` RESETN
   * - shift
     - SS
     - hold
     - +27.73
     - +27.73
     - 0.00
     - ``u_adapt.u_nlms.z_recent[19]`` SI
   * - shift
     - FF
     - setup
     - +988.52
     - +988.51
     - +0.01
     - ``u_reset.sync[0]`` RESETN
   * - shift
     - FF
     - hold
     - +11.15
     - +11.15
     - 0.00
     - ``u_status.take_history[72]`` SI

The worst endpoints are the same in both at every corner. The remaining
0.66 ps at SS comes from the timers, not the parasitics. The flow's margins
need no allowance for extraction any more: the ECO stage's 10 ps is the
routed target itself, and the margins before routing (``hold_before_routing.rst``)
allow only for the estimates of placement and global routing.

Not compared: the TT corner, which sign-off times but the flow does not
repair, and paths below the worst endpoint of each check, apart from the ten
of ``excerpts/worst_paths.rst``.
