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
is 5 ps off). On the closing layout of 2cec81e every figure agreed within
1.3 ps (``excerpts/own_checks_2cec81e.txt``); on the layout of 9b08b53 it had
been within 0.7 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Flow (ps)
     - Sign-off (ps)
     - Difference (ps)
     - Worst endpoint
   * - func
     - SS
     - setup
     - +38.13
     - +38.17
     - -0.04
     - ``u_fwd_fft.transform.stage3.product_im[28]`` D (both)
   * - func
     - SS
     - hold
     - +31.99
     - +33.29
     - -1.30
     - ``u_intake.beat[43]`` D; sign-off ``u_bin_stage.u_split.u_product.ri[11]`` SI
   * - func
     - FF
     - setup
     - +288.18
     - +288.16
     - +0.02
     - ``u_intake.take_count[6]`` D (both)
   * - func
     - FF
     - hold
     - +10.83
     - +10.78
     - +0.05
     - ``u_adapt.u_fft.write_word[124]`` SI (both)
   * - shift
     - SS
     - setup
     - +961.85
     - +961.81
     - +0.04
     - ``u_reset.sync[1]`` RESETN (both)
   * - shift
     - SS
     - hold
     - +31.99
     - +33.29
     - -1.30
     - as func
   * - shift
     - FF
     - setup
     - +975.42
     - +975.39
     - +0.03
     - ``u_reset.sync[1]`` RESETN (both)
   * - shift
     - FF
     - hold
     - +10.83
     - +10.78
     - +0.05
     - as func

At SS hold the two timers pick different endpoints 1.3 ps apart: the
flow's worst is a data input whose slack sign-off reads a little higher, and
sign-off's worst is a scan input. Elsewhere the worst endpoints are the same.
The flow's margins need no allowance for extraction any more: the ECO stage's
10 ps is the routed target itself, and the margins before routing
(``hold_before_routing.rst``) allow only for the estimates of placement and
global routing. The hand-off SDC, timed in a fresh session a corner with the
routed netlist and the hand-off SPEF, read the sign-off's worst setup and
hold at SS and FF within 0.01 ps (``make handoff``).

Not compared: the TT corner, which sign-off times but the flow does not
repair, and paths below the worst endpoint of each check, apart from the ten
of ``excerpts/worst_paths.rst``.
