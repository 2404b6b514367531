==========================
Hold at FF after routing
==========================

The whole sign-off on the 54% outline failed hold at FF by 2.4 ps on one
endpoint, in both modes::

  FAIL  slack  40 of 42 items passed
        fail hold/func/FF: -0.002405 ns (at least 0), u_tail.write_data[14]$_DFFE_PP_/QN to u_tail.line[1].u_ram.u_macro/wdata_in[14]

The flow's own extraction on the routed layout had read +4.7 ps there, so
the ECO stage, which started only on a negative slack, did nothing. The two
extractions differ by about 7 ps on this short path into a memory pin.

The ECO stage now starts whenever hold at a corner is under 10 ps and
repairs to that margin. On the same layout it took FF hold from +1.3 ps to
+10.8 ps, changed 2,951 cells and routed 277 nets again, with no router
violation and setup unchanged (+35.3 ps at SS).
