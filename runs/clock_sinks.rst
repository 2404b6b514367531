===================================
Clock sinks of the register files
===================================

The clock tree check (``scripts/check_clock_tree.tcl``) took its sinks from
the timer's list of register clock pins. For ``fakeregfile_128x64`` that
list holds ``rclk`` only: ``wclk`` has setup and hold arcs but no
clock-to-output arc, so the timer does not count it as a register clock.
The delay lines' write clocks were therefore never measured, on any level:
1.2 and 1.3 counted 6 of their 8 memory clock pins, 1.4 to 1.6 8 of 12. A
sink without a rising arrival was also skipped without a word.

Each write clock has its own gate and ``BUFx12`` under the macro, fed from a
leaf chosen apart from the read clock's (``flow/post_cts.tcl``), so its
arrival can differ from ``rclk``'s. On 1.4 and 1.5 the latest sink was
already a delay line's ``rclk``, 28 ps under the limit.

Fix
===

The check now traces the clock network from the ``clk`` port through
buffers, inverters and clock gates, and every other pin it reaches is a
sink. It fails where a sink is not a clock pin of its cell, where a register
or memory clock pin is off the network, and where a sink has no rising
arrival at a corner, and its log lists the arrival of every memory clock
pin. The flat clock insertion of the hand-off port timing
(``flow/handoff_ports.tcl``) took its figures from the timer's latency
report, which counts the same register clock pins, and now takes the same
traced sinks.

Bad cases, in ``make check-own-fails``: a routed register file whose
``wclk`` comes through 24 buffers while ``rclk`` and a flop hang on the
port (``tests/checks/late_write_clock.def``, routed at run time by
``tests/checks/late_write_clock_route.tcl``), and the same with the chain
cut by ``set_disable_timing`` (``tests/checks/stopped_write_clock.sdc``).

.. list-table::
   :header-rows: 1

   * - Bad case
     - Check before the fix
     - Check after the fix
   * - late write clock
     - passed: 2 sinks, insertion 30.3 ps, skew 15.6 ps
     - FAIL insertion delay at slow is 533.7 ps, over 350.0 ps; FAIL skew
       488.5 ps at SS and 264.4 ps at FF
   * - stopped write clock
     - passed: 2 sinks, insertion 30.3 ps
     - FAIL no rising clock arrival at u_ram/wclk, at both corners

Five layouts
============

The layouts were built in an empty build folder from the files of 59c0350,
whose layout scripts e757f9d leaves as they are, and their databases are
those of release 1.6 byte for byte (6_final.odb sha256
edc959609221, c033a68da75e, 3606dd25b8ea, 4ba608436c9d, 66731e8b751a).
Figures are insertion and skew in ps in function mode; shift mode gives the
same.

.. list-table::
   :header-rows: 1

   * - Level
     - Before: sinks, SS, FF
     - After: sinks, SS, FF
     - Latest sink at SS, after
   * - 1.2 ``req_engine``
     - 15,683; 284.6 / 29.7; 184.1 / 25.1
     - 15,685; 284.6 / 29.7; 184.1 / 25.1
     - a flop (``line_set[1]``)
   * - 1.3 ``req_engine_eco``
     - 15,695; 284.7 / 29.8; 184.1 / 25.2
     - 15,697; 284.7 / 29.8; 184.1 / 25.2
     - the same flop
   * - 1.4 ``req_engine_t4``
     - 16,331; 321.3 / 48.3; 213.8 / 43.9
     - 16,335; 322.5 / 49.4; 214.1 / 44.2
     - ``u_tail.line[1]`` ``wclk``
   * - 1.5 ``req_engine_t4_eco``
     - 16,331; 322.0 / 48.3; 214.3 / 43.9
     - 16,335; 323.2 / 49.4; 214.6 / 44.2
     - ``u_tail.line[1]`` ``wclk``
   * - 1.6 ``req_engine_t4_1100``
     - 16,338; 312.5 / 33.2; 203.7 / 29.3
     - 16,342; 312.7 / 33.5; 204.6 / 30.0
     - ``u_tail.line[3]`` ``wclk``

From the 1.5 log (SS)::

  slow: memory clock pin u_tail.line[1].u_ram.u_macro/wclk at 323.2 ps
  slow: memory clock pin u_tail.line[1].u_ram.u_macro/rclk at 322.0 ps
  slow: 16335 sinks, insertion 323.2 ps (u_tail.line[1].u_ram.u_macro/wclk), skew 49.4 ps

The two clocks of one register file differ by up to 3.1 ps (``line[3]`` of
1.6, 312.7 against 309.6 ps). Every level stays within 350 ps and 80 ps at
both corners, so the tree was not changed and no layout was run again.

Hand-off views
==============

On the four-tap layouts the latest flat sink of the hand-off timing is now a
write clock, which the Liberty views' clock tree arcs leave out. On 1.4 the
flat maximum is 297.0 ps at SS and 200.1 ps at FF against the views' 295.7
and 199.4 ps, -1.3 and -0.6 ps, within the 2 ps of the port timing check,
and 1.5 gives the same differences (297.8 against 296.5 ps at SS).
On 1.6 the FF maximum is ``u_tail.line[3]`` ``wclk`` at 190.4 ps against
189.9 ps (-0.5 ps), and at SS the latest sink stays a flop. On 1.2 nothing
changes (211.4 to 274.6 ps at SS, -0.1 ps).

Not changed
===========

The flow's own timing reports (``report_clock_latency`` in
``flow/post_cts.tcl``, ``flow/final_timing.tcl`` and
``flow/handoff_model.tcl``) still print the timer's latency over register
clock pins. They go to the flow logs only, and no check reads them. They
were left as they are, since a change to ``flow/post_cts.tcl`` would rebuild
every layout from its clock tree stage for a log line.

Release run
===========

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean checkout of
af8c3a8 beside the locked files, with an empty build folder, then ``make -j4
handoff THREADS=8`` in the same checkout (the views of 1.2 to 1.5 were built
with ``make -j4`` as each level's sign-off ended) (excerpts in
``runs/excerpts/signoff_af8c3a8.txt``, ``own_checks_af8c3a8.txt`` and
``handoff_af8c3a8.txt``)::

  SIGNOFF PASS req_engine: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS req_engine_eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS req_engine_t4: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS req_engine_t4_eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS req_engine_t4_1100: 31 passed; not applicable: antenna, levels, faults

Every level's record check passed (18 of 18), the own checks passed on all
five layouts with the figures of the table above, and "PASS timing
correlation: 8 figures within 2.0 ps" came at each level. The five
databases came out as those of release 1.6 byte for byte (6_final.odb
sha256 edc959609221, c033a68da75e, 3606dd25b8ea, 4ba608436c9d,
66731e8b751a). The sign-off took 264 min at 8 threads, about 50 min a
level, most of it in the gate-level simulations.

``make handoff`` then gave "handoff check: 0 failures", "PASS port timing:
960 arcs, none more than 2 ps from the flat timing" and "PASS timing
correlation: 8 figures within 2.0 ps" at each of the five levels, with the
bad cases failing, and the checkout stayed clean. The views' port timing
tables in ``views/`` are the ones this run generated.

CI (``.ci/run`` with an empty HOME) passed on af8c3a8 beside the release
run, and on 8c5be42, which adds the documents and this record's first part:
27 passed, 0 failed each time.

