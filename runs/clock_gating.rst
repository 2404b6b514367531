=============
Clock gating
=============

Release 1.1 drew 49.3 mW at idle, against 81.9 mW on the workload, because
its main path ran at idle and every memory clock toggled whether the memory
was used or not. The gated RTL (79f80cb) puts a clock gate on every unit of
the main path, the status unit and every memory clock, with enables set a
cycle ahead of each unit's first data (the specification's clocking
section). The locked testbench passed on it unchanged, and the gating bench
(``make gating``) passed its nine cases after one fault that the bench
found: the capture gate's hold counter had no reset, so its enable was
unknown in four-state simulation until the first capture window (G6 in
``doc/design_review.rst``).

First layout
============

The first tree through the gates put a delay line's read clock pin at 436 ps
of insertion at SS, because the memory pins now hung on single-drive gates
under their memories and the old script, which looked for memory pins on
the root net, no longer took them off the tree. The flow's own latency
report read::

  149.59         network latency u_bin_stage.u_bank.gen_active[20].gen_complex.im[5]$_SDFF_PP0_/CLK
          436.13 network latency u_tail.line[1].u_ram.u_macro/rclk

The memory gates are now taken off the tree, placed beside their memories,
fed one level above the nearest leaf and followed by a ``BUFx12``, as the
memory pins were before (``flow/cts.tcl``, ``flow/post_cts.tcl``). The hold
repair after the tree fell from 2,504 buffers to 1,431 with it.

The domain gates needed nothing of the flow: global placement put each
among its sinks inside its unit's region, and the tree builder balanced
their branches against the free ones.

Layout of the gated RTL
=======================

The flow at 8 threads, from synthesis to GDS, on the gated RTL with the
memory gates fed as above (the same layout that the record run builds):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Gated RTL
   * - clock insertion, skew at SS (``make check-clock-tree``)
     - 256.4, 29.8 ps
     - 284.6, 29.7 ps
   * - clock insertion, skew at FF
     - 173.8, 22.6 ps
     - 184.1, 25.1 ps
   * - hold buffers (area)
     - 1,641 (129.3 um2)
     - 1,841 (150.2 um2)
   * - SLVT share of the cells
     - 9.7%
     - 6.1%
   * - power at idle (``make idle-power``)
     - 49.31 mW
     - 2.84 mW
   * - power on the workload, own estimate without the stated memory power
       (``make workload-power``)
     - 70.04 mW
     - 53.61 mW

The gates add one level to every gated branch, which costs about 28 ps of
insertion at SS. At idle, the memories fall from 22.29 to 0.77 mW (their
leakage), the clock network from 6.55 to 0.85 mW, and the three units of the
main path from 17.87 to 0.20 mW. On the workload the memories fall from
22.33 to 10.79 mW, because their clocks now follow their writes and access
windows, and the main path's units lose the gap between segments.

The workload estimate needed one fix before it ran: the simulator's SAIF
file lists the memory models' pins as nets of their own, which matched no
net of the netlist, and the script's coverage check failed on them
(``only 73362 of 74718 nets of the SAIF file matched the netlist``). It now
reads the engine's own nets only, and matched all 74,079 on the 1.1 layout.

Record runs
===========

The first ``make signoff-record``, on a clean checkout of 0eb8fdf, built the
same layout (its final DEF equals the one above byte for byte) and passed
every check but ``rebuilt``, because the committed Liberty views were still
those of release 1.1::

  FAIL  rebuilt      1 of 3 items passed, 0 s
  PASS  slack        42 of 42 items passed, 722 s
  PASS  power        3 of 3 items passed, 818 s
  PASS  mutants      2 of 2 items passed, 1864 s
  figures: ... cell_area_um2=11330 wire_length_um=4.2054e+05 power_mw=65.738 period_ns=1 setup_slack_ns=0.039275 hold_slack_ns=0.006278 ...
  SIGNOFF FAIL req_engine (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

The views that it built were committed (e4573cd), and the record run was
repeated on 7f984ea
(``release_1_2.rst``). The mutant draw of the gated RTL kept the six
survivors of release 1.1, which the proofs of ``make formal`` settle, and
found no new one.

A run of the test command on a clean checkout of 249c315 then failed two of
its twelve steps: the transform bench did not connect the new look-ahead
outputs, and three mutant proofs did not read ``req_domain_gate.v`` nor give
the unit its early reset. The load-step proof also needed its reset held
for two cycles, because the registered gate enable opens one cycle after the
early reset. These are fixed in the benches and proofs, not in the design.
