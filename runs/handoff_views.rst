============================
Hand-off views of both modes
============================

The views of release 1.0 covered function only, and the SS view was up to
15 ps pessimistic on ``in_data`` against the flat timing. We found the cause,
wrote the views again, added the shift-mode hand-off SDC and compared the
views with the flat timing in both modes. Everything here was run on the
release 1.0 layout (``6_final.odb`` sha256 f0bfd04d6742, the layout of
9f05ca5 and 2cec81e), so the figures are those of 1.0 and will change with
the next layout.

Cause of the in_data pessimism
==============================

Only ``in_data`` differed. Every other group, at both corners, was within
0.5 ps of the flat timing, and no worst ``in_data`` path reaches a memory,
so neither a derate counted twice nor the memory paths could explain it. Per
bit, 58 of the 64 ``in_data`` hold arcs at SS were 5 to 15.2 ps too large,
and 21 setup arcs 2 to 13.5 ps too large. The worst bit was
``in_data[35]``:

.. list-table::
   :header-rows: 1

   * - Arc at SS
     - 1.0 view (ps)
     - Flat (ps)
     - Difference (ps)
   * - setup, rising data
     - -27.82
     - -41.28
     - +13.46
   * - hold, falling data
     - 130.19
     - 115.02
     - +15.17

We timed the same paths in the layout tool's session that writes the view
and in sta. The two agreed on every stage but one gate. The intake
registers' next-state logic was mapped to ``AO32x1`` cells with A2 and A3
on the same net, and the layout tool times inputs of a gate that carry one
signal as switching together unless told otherwise. Its delay report of
those gates showed the addition, as below::

  layout tool  _110720_ A2 ^ -> Y ^   52.41 ps   (setup path to u_intake.beat[35])
  sta          _110720_ A2 ^ -> Y ^   39.21 ps
  layout tool  _102929_ A2 v -> Y v   25.83 ps   (hold path to u_intake.hist_words[227])
  sta          _102929_ A2 v -> Y v   41.10 ps

Sign-off's timer, like sta, times each input on its own. The FF view had
the same cause, with up to 9.3 ps on hold and 3.2 ps on setup.

Fix
===

The model session now reads the layout tool's own timer settings from the
file that ``LAYOUT_VIEW_SETTINGS`` names (``tools/view_timing.tcl``), and
the views are not built without it. The setting has each input of a gate
timed on its own. With it, the
``in_data[35]`` arcs at SS came out at -41.11 ps of setup and 114.93 ps of
hold, within 0.2 ps of the flat timing.

The port-timing check now fails on a difference of more than 2 ps either
way, where it used to fail only on an optimistic view. Its new bad case,
``tests/checks/shared_net_inputs.awk``, puts the 1.0 pessimism back on the
``in_data[35]`` arcs of the SS view's log.

Shift mode
==========

The views stay one Liberty file per corner with the arcs of both modes.
The top's sign-off loads a block's Liberty by corner for every mode, so a
view per mode could not be used there. The views were already written with
``scan_en`` free, which gives every scan arc. We wrote an SS view from the
shift SDC (``scan_en`` held high) to compare: it equalled ours but for the
arcs of ``scan_en`` and the clock pin's period and pulse-width figures
(under 0.4 ps apart), so the one view serves shift as it is.

sta has a trap in shift. It passes no rising edge through a clock gate
whose SE is held at 1, and with ``scan_en`` held at the port its flat timing
lost ten arcs: ``scan_in[5]`` to ``scan_in[7]``, ``scan_out[6]`` and
``scan_out[7]``, whose registers sit behind gates.

The shift hand-off SDC (``build/handoff/req_engine_shift.sdc``) is made the
same way as the functional one. In shift, the mean clock arrival is taken
with the scan flops' SE pins held and the clock gates free, for the same
reason, and the budget register then equals the functional one
(``u_fwd_fft.transform.stage3.combined_re[17]$_DFF_P_/CLK``). The flat side
of the port-timing check in shift holds the same pins.

Report lines
============

We ran these before the setting was committed with the tools, with
``LAYOUT_VIEW_SETTINGS`` naming a copy of it::

  signoff run signoff/req_engine.toml --only slack -j 2 --out build/signoff/slack
  make THREADS=4 handoff LAYOUT_VIEW_SETTINGS=FILE HANDOFF_SIGNOFF=build/signoff/slack LAYOUT_COMMIT=9f05ca5
  make THREADS=4 views LAYOUT_VIEW_SETTINGS=FILE LAYOUT_COMMIT=9f05ca5
  signoff run signoff/req_engine.toml --only rebuilt --out build/signoff/rebuilt_check

The copy has no git history, so ``LAYOUT_COMMIT`` names the commit of the
views' label, whose layout has the same bytes. No run of the whole sign-off
was at hand for the slack comparison, so the slack check alone stood in.
The first ``make handoff`` built and compared everything, then stopped in
its bad cases: the doctored sign-off run holds function only, and failed on
the missing shift figures rather than on the slack. That case now reads the
function logs alone. The second run, after the shift SDC's budget register
was mended as well, passed (the port-timing line is from the first run)::

  handoff check: 0 failures
  PASS port timing: 960 arcs, none more than 2 ps from the flat timing
  func SS setup: flow +38.17 ps, sign-off +38.17 ps, difference -0.00 ps ok
  func FF hold: flow +10.78 ps, sign-off +10.78 ps, difference +0.00 ps ok
  shift SS setup: flow +961.81 ps, sign-off +961.81 ps, difference +0.00 ps ok
  shift FF hold: flow +11.09 ps, sign-off +10.78 ps, difference +0.31 ps ok
  PASS timing correlation: 8 figures within 2.0 ps
  the hand-off checks fail on their bad cases

The bad case of inputs that share a net::

  flagged func SS in_* setup: 1 ports where the view is pessimistic by more than 2 ps, most in_data[35] (+13.63 ps)
  flagged func SS in_* hold: 1 ports where the view is pessimistic by more than 2 ps, most in_data[35] (+15.08 ps)
  FAIL port timing: 2 figures where the view and the flat timing differ by more than 2 ps or have no match

The sign-off's check of the views that ``make views`` copied::

  PASS  rebuilt      3 of 3 items passed, 0 s

The sign-off's slack, whose figures the correlation reads::

  PASS  slack        42 of 42 items passed, 464 s

Before and after
================

Largest difference of any port in the group, view minus flat, in ps. The
1.0 views were compared in function only.

.. list-table::
   :header-rows: 1

   * - Ports
     - Corner
     - Arc
     - 1.0 views
     - Function
     - Shift
   * - ``in_*``
     - SS
     - setup
     - +13.5
     - +0.3
     - +0.3
   * - ``in_*``
     - SS
     - hold
     - +15.2
     - -0.2
     - -0.2
   * - ``in_*``
     - SS
     - clock to output, latest and earliest
     - +0.0, -0.3
     - +0.0, -0.3
     - +0.0, -0.3
   * - ``out_*``
     - SS
     - clock to output, latest and earliest
     - +0.3, -0.5
     - +0.3, -0.5
     - +0.3, -0.5
   * - ``err_*``
     - SS
     - setup, hold
     - +0.1, -0.1
     - +0.1, -0.1
     - +0.1, -0.1
   * - ``scan_*``
     - SS
     - setup, hold
     - +0.1, -0.1
     - +0.1, -0.1
     - +0.1, -0.1
   * - ``scan_*``
     - SS
     - clock to output, latest and earliest
     - +0.2, -0.3
     - +0.2, -0.3
     - +0.2, -0.3
   * - ``rst_n``
     - SS
     - recovery
     - +0.0
     - +0.0
     - +0.0
   * - ``in_*``
     - FF
     - setup
     - +3.2
     - +0.1
     - +0.1
   * - ``in_*``
     - FF
     - hold
     - +9.3
     - -0.1
     - -0.1
   * - ``in_*``
     - FF
     - clock to output, latest and earliest
     - +0.2, -0.2
     - +0.2, -0.2
     - +0.2, -0.2
   * - ``out_*``
     - FF
     - clock to output, latest and earliest
     - +0.4, -0.2
     - +0.4, -0.2
     - +0.4, -0.2
   * - ``err_*``
     - FF
     - setup, hold
     - +0.0, +0.0
     - +0.0, +0.0
     - +0.0, +0.0
   * - ``scan_*``
     - FF
     - setup, hold
     - +0.0, -0.1
     - +0.0, -0.1
     - +0.0, -0.1
   * - ``scan_*``
     - FF
     - clock to output, latest and earliest
     - +0.4, -0.2
     - +0.4, -0.2
     - +0.4, -0.2
   * - ``rst_n``
     - FF
     - recovery
     - +0.0
     - +0.0
     - +0.0

The clock insertion of the views stayed within 0.1 ps of the flat timing in
both modes. In shift the ``scan_*`` group has no ``scan_en``, which is held,
so its worst setup is that of ``scan_in`` alone (-23.2 ps at SS).

Unchecked and open
==================

* The timer setting is not yet in ``tools/``. Until it is, ``make handoff``
  and ``make signoff`` stop at the Liberty views with "no timer settings for
  the views".
* The views were compared with the block's own flat timing, not timed in a
  top, and only in orientation R0.
* The flat shift timing and the shift SDC's budget register rest on holding
  the scan flops' SE pins in place of ``scan_en``. The sign-off times the
  gated registers in its own way, and its shift hold at FF ends at
  ``u_adapt.u_fft.write_word[124]``, behind a clock gate, which plain sta
  with the hand-off shift SDC leaves unclocked (+11.09 against +10.78 ps).
* Two inputs of a gate switching together is a real effect that neither
  the sign-off nor the views now count, inside the block or at its ports.
* ``views/port_timing.rst`` is a report with a commit label, not a view, and
  stays outside the sign-off's ``rebuilt`` check.

On the layout of release 1.1
============================

The views were built again from the layout of release 1.1 (fcbb899, with
the unit regions and the new hold repair), and ``make handoff`` on the
record run's checkout passed every check::

  handoff check: 0 failures
  PASS port timing: 960 arcs, none more than 2 ps from the flat timing
  PASS timing correlation: 8 figures within 2.0 ps
  the hand-off checks fail on their bad cases

The largest difference of any port group between the views and the flat
timing is 0.5 ps, and ``in_*`` reads +0.3 ps of setup and -0.1 ps of hold
at SS (``views/port_timing.rst``).
