=============
Design review
=============

The plan was reviewed against the requirements before design work began, by
readers who worked concrete cases through it and reported only faults that
they could show with a failing case. A second reading of the plan later
added two cases in the adaptation unit (N1 and N2). The table keeps each
finding, its severity, what the design does about it, and the test or run
that covers it. Runs are the top-level testbench's (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A tap at delay 33 until block 126, moved to 543 at block 127. The
       ring's base rule takes the last read, so the next segment's history
       lands on samples that block 126 still reads, and about 110 outputs are
       wrong without any sign (543 to 33 fails alike).
     - blocker
     - Sets apply at block 0 of a segment only, so a tap's delay is constant
       within a segment and its last read is its highest pending address.
     - ``tail_moves``: delay moves 33 to 543 and 543 to 33 across back-to-back
       segments, bit-exact
   * - R2
     - The active bin bank is clocked only through gates whose enables reset
       to 0, so it keeps its random start value, and a reset in mid-traffic
       keeps the old bins while the tail weights clear.
     - serious
     - Every gate enable includes the reset; the bank resets to 1.0 and the
       tail weights to 0.
     - ``reset_traffic``: reset in mid-traffic after an update, then outputs equal to the inputs;
       gate-level simulation from random and all-ones starts
   * - R3
     - Settings applied at the next segment's first history beat reach the
       tail about 130 cycles before the previous segment's last output, so
       its last blocks use the new tap enables.
     - serious
     - Tap enables, set number and sequence number are sampled at the first
       history beat and travel with the segment's blocks.
     - ``tap_enables``: tap enables changed between back-to-back segments
   * - R4
     - A set completes, block b is tagged, and an underrun aborts the segment
       inside b; the tail never sees b and the shadow stays locked until
       reset.
     - serious
     - Each unit switches at the first block whose set number differs from
       its active one.
     - ``underrun_update``: an underrun and a protocol error before the first block completes, in the
       first segment after an update
   * - R5
     - With a downstream offset above about 224 cycles, error beats for
       outputs from before a reset of the engine alone are counted against
       new outputs, and every later window pairs x[n] with the wrong e[n].
     - serious
     - D is a configuration register; a window's errors are taken exactly D
       cycles after its outputs and all other error beats are ignored.
     - ``reset_errors``: reset in mid-traffic with error beats in flight, then a
       capture and an update
   * - R6
     - The slot holding Z0 and Z16 yields X0, X32 and X16, so 33 bin
       products meet 32 multiplier slots and the stage slips a cycle a block.
     - serious
     - H0 and H32 are real; that slot's first lane forms X0 H0 and X32 H32 as
       two real products.
     - ``tones``: tones at every bin including DC and Nyquist through a
       non-flat set, bit-exact
   * - R7
     - One tail multiplier per tap where two products a cycle are needed.
     - minor
     - Two 8 x 12 multipliers per tap.
     - ``tail_moves`` and every run with a tail set: both lanes compared bit for bit
   * - R8
     - The block-boundary wait was budgeted at 100 cycles; with sets at
       segment starts and 2,341-cycle spacing it is up to about 2,420.
     - minor
     - Budget corrected; ``adapt_cycles`` ends at the first new-data beat
       taken under the new set.
     - ``workload``: ``FIGURE adapt_cycles``
   * - R9
     - Centre column 94% full when drawn in thirds; the 30 um band would
       hold the bin stage at 89%.
     - serious
     - Columns sized by area: west about 55 um, centre about 108 um, east
       about 69 um; bin stage at no more than 65%.
     - first placement: density and layout picture
   * - N1
     - Four tail taps and a channel with five tail reflections (the weakest
       0.08 and 0.06): the unapplied tap gets no feedback through the error,
       grows at every update, displaces an applied one, and the picks keep
       swapping while the response grows towards saturation. A disabled tap
       or a correlation beyond delay 543 grows the same way.
     - serious
     - After the shadow writes the update writes the applied filter back into
       the response (taps 0 to 32, the picked tail taps as rounded, zero
       elsewhere), so an unapplied tap restarts from zero at every update.
     - ``tests/model/unapplied_taps.py`` (ten updates: picks settle, peak
       response 1.7; without the write-back the picks swap and the peak
       reaches 4.1); the adaptation unit's own bench compares the
       write-back bit for bit
   * - N2
     - N = 1, D = 3,000 and segments every 2,341 cycles: window B falls due
       while window A still waits for its errors and overwrites A's inputs
       in the capture memory, so A's update correlates A's errors with B's
       inputs and applies wrong coefficients without a report.
     - serious
     - The capture memory is reserved from a window's first history beat
       until its update and write-back end or it is discarded; windows due
       meanwhile are skipped and counted.
     - ``reset_errors``: D = 3,000 at the system's spacing, the second
       window skipped and the first window's update bit-exact

Floorplan of release 1.1
========================

Release 1.1 gave each unit a placement region in the order of the data flow
(specification, section Floorplan). A reader who had no part in the change
worked cases through it on a layout built with the regions, and reported
these faults.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The delay lines' write stream does not run along the south band in
       two stages, as the plan said. Its registers are named at the top
       level, so the connectivity vote gave the first stage to the intake
       (x = 8 to 12 um) and the second to the tail (x = 218 to 237 um). The
       hop between them crosses all four centre memories on M6 (4,320 um of
       M6 over the macros, 16 of the 19 M6 segments in the tightest
       global-route cell at the second channel's mouth, 106%).
     - serious
     - Tried: the two stages fenced at the south-west and south-east
       corners, so that the stream runs under the memories. That added
       32 mm of global-route wire and left 2 tracks of M6 overflow over
       work A, from the adaptation unit's nets between its channels, so it
       was not kept. The hop has over 600 ps of slack at SS, and the layout
       kept routes with no overflow. The plan now says what is built.
     - ``runs/unit_regions.rst`` (the trial and its global-route report);
       sign-off ``slack`` and ``routing``
   * - F2
     - The plan left 1,300 um^2 of later cells to the free rows, but 1,566
       um^2 came from placement to routing, nearly all of it inside the
       regions, which ended 69 to 77% full against the 62% they were sized
       for. ``status`` spread from x = 12 to 160 um, not under the response
       memory.
     - minor
     - The plan states the growth and where ``status`` lies. The floorplan
       check fails a region over 80% full at placement.
     - ``make check-floorplan`` (region densities 62 to 64% at placement)
   * - F3
     - The plan still put the transforms and the bin stage in the middle of
       the die with the adaptation unit beside the bin stage, and the
       ``in_*`` pins at mid-height, where they stand at y = 94 to 101 um of
       126.
     - minor
     - Text corrected in the specification's data-flow and floorplan
       sections.
     - the layout picture of the release
   * - F4
     - The plan's 54.0% placed utilization read 54.6%, and the floorplan
       check still judged the band under the centre memories as the bin
       stage's alone (62.6% against 67%), which now holds three units.
     - minor
     - Utilization restated. The band check gave way to a density check of
       each region.
     - ``make check-floorplan``
   * - F5
     - The run record said that the placement stamp does not follow
       ``flow/regions.tcl``, which the Makefile now lists.
     - minor
     - Record corrected.
     - ``runs/unit_regions.rst``

Clock gating
============

The clock-gating plan in the specification (its section on clocking) was read
before the gated RTL was written, by a reader who had no part in it. The
reader worked the first history beat after a long idle, aborts by a
configuration beat and by an underrun, configuration and status requests at
idle, an update while the main path is gated, the delay lines across an idle
gap, resets of 16 cycles with the gates closed, shift mode, memory reads
taken after the clock closes, both segment spacings, a swap after an idle gap
and shadow writes while the bin stage and the tail are gated. All of these
held. The faults below were shown and are fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Each memory clock pin hangs on its own ``ICGx1``. Into the 25 fF of a
       memory clock pin alone it gives 144 ps and a 295 ps slew at SS, so
       the memories would be clocked about 372 ps after the root, beyond the
       350 ps limit, with about 120 ps of skew. The tree scripts looked for
       memory pins on the root net and would have found none.
     - serious
     - Each memory gate is taken off the tree, placed beside its memory,
       fed one level above the nearest leaf and followed by a ``BUFx12``
       (``flow/cts.tcl``, ``flow/post_cts.tcl``).
     - ``make check-clock-tree``; sign-off ``clocks``
   * - G2
     - A reference copy held open by forcing each gate's enable flop is not
       ungated: ``write_valid`` is also the delay lines' write enable and the
       swap flops also toggle ``active_set``, so the reference writes the
       rings every cycle and copies the shadow bank at every edge.
     - serious
     - The bench holds gates open at the clock gate's enable pin, and leaves
       the 32 active-bin gates as built, since their clock is the swap.
     - ``make gating``
   * - G3
     - Built as a domain gate fed by the swap, the active-bin gates would
       open a cycle after ``slot_select`` takes slot 0, and block 0 of each
       new set would use the old H0, H16 and H32. A shadow gate opened a
       cycle after the write, without its data delayed, loses every write.
     - serious
     - The four swap flops are the active-bin gates' enable flops, with no
       further stage. The shadow write's valid, address and data are
       registered together, and that valid flop drives the shadow gate.
     - ``tail_moves``, ``underrun_update`` and every run that applies a set;
       ``make gating`` (``gating_update``)
   * - G4
     - The status wake read as the reserved window of take history only. A
       segment of 10 takes ended by an underrun leaves takes in the lower
       bits, the gate closes, and the next segment's takes shift the stale
       bits into the reserved window 60 cycles late, delaying a packet.
     - minor
     - The status unit wakes on any take still in its history.
     - ``make gating`` (``gating_abort``)
   * - G5
     - A segment can stall in history with its window armed, and the capture
       memory's clock would run for as long as it stalls.
     - minor
     - The capture gate opens from the window's first take, not from the
       arming.
     - ``make gating`` (every case checks each gate closed after 400 quiet
       cycles)
   * - G6
     - The capture gate's hold counter had no reset, so its enable was
       unknown in four-state simulation until the first capture window.
       Seen in the gating bench's first run, not by the reader.
     - minor
     - The counter is reset.
     - ``make gating``

Clipping monitor of release 1.3
===============================

The ECO plan of release 1.3 (specification, section Release 1.3: clipping
monitor as an ECO) was read before the RTL patch was written, by a reader
with no part in it, who worked the listed cases cycle by cycle against the
1.2 RTL: clips in s - 4 to s - 2 around a packet, clips while a packet is
sent and back-to-back packets, zero to two clips a beat and the count at 127,
a request at idle with the status gate closed, reset at the minimum, an abort
by a configuration beat, shift mode, both gates' spans, and the estimates. The
cycle logic held in every case. The faults were in what the plan left out
and in three of its sentences.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan patched the RTL only. The model and the 1.2 vectors still
       expect zero in the new bits, so ``tones``, which saturates 768 samples
       between its packets at cycles 16,703 and 37,917, would fail on the
       patched RTL (0xA041 for the expected 0xA001).
     - serious
     - The model gains the fields behind a release switch, the 1.3 vectors
       are generated from it, and the status packet table gives the fields
       from release 1.3.
     - 1.3 bench (``make eco-design``), run ``clips``, which starts with the
       ``tones`` scenario
   * - C2
     - No gating case clips a sample, so the assertion that the status gate
       is open whenever ``clip_event`` is non-zero, and the comparison of the
       new flops against the gates-open copy, would never be exercised.
     - serious
     - A gating case with clips in a segment's last beats followed by a long
       idle, clips around a packet, two clips a beat, more than 127 clips
       and a request at idle.
     - ``make eco-gating``, case ``gating_clips``
   * - C3
     - The plan said that reset clears the tail's flops two cycles before the
       take history. ``clip_beat``, ``clip_event``, ``count_clip`` and
       ``take_history`` all clear on the logic reset, at the same edge.
     - minor
     - Sentence corrected; the conclusion (no clip is counted after a reset)
       stands.
     - bench run ``clips`` (reset in mid-count)
   * - C4
     - The last ``y_soon`` is four cycles before the last ``total_valid``,
       not five.
     - minor
     - Corrected; the tail gate stays open 67 edges after the last beat.
     - ``make eco-gating``
   * - C5
     - The reason given against a count in the tail (the tail cannot see the
       packet decision in time) is wrong: ``status_valid`` reaches it in
       s - 1, when a count there would hold exactly the clips up to s - 3.
     - minor
     - The reason is now the tail's gate, which is closed for a packet at
       idle.
     - review only

Four-tap derivative of release 1.4
==================================

The plan of the derivative (specification, section Release 1.4: the
four-tap derivative) was read by a reader with no part in it, who had only
the requirements, the specification and the interface page. It was read
after the first placement, which measured the outline, and before the
floorplan that the release carries. The reader worked the four-tap sum and
its saturation, all taps at 33 and at 543 and at neighbouring delays, tap
enables and the pick at a segment boundary, the rings across a boundary with
history, twelve memory clock pins, IR drop at the delay lines' corner, reset
and shift with spare flops, and the spare cells' reach. The sum, the rings,
the enables, the pick and the reach held. The faults were in the outline,
the spare cells and sentences carried over from the engine.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan took the nearest size, 476 rows (53.9%) and a die of 33,872
       um^2, 132 um^2 over the estimate's 33,740, so the die-area goal would
       stay open and the level could not pass with nothing open. 475 rows
       (54.1%) meet it.
     - serious
     - The rule is stated as the engine applied it: the largest 2:1 core of
       whole rows within placed area / 0.54 (the engine's 459 rows, 30,717
       of 30,767 um^2). That is 475 rows, 33,732 um^2 of die.
     - ``make t4-check-floorplan``, the sign-off's goals
   * - D2
     - The plan did not say whether the spare flops go in before or after
       the chains are stitched. After would leave 80 scan flops off the
       chains, and the chain check and the equivalence of the routed netlist
       have no rule for them.
     - serious
     - The spares go in after stitching (global placement's second pass).
       The chain check counts a flop whose SE is tied as a spare, and the
       plan says how equivalence sees them.
     - ``make t4-check-floorplan`` (80 spare flops outside the chains), the
       sign-off's equiv on the routed netlist
   * - D3
     - The clock section said a memory is clocked a gate delay after its
       flops. Since the gating change each memory gate drives a BUFx12 to its
       pin and the memory is clocked with its flops. Built as written, the
       delay-line pins would land near 372 ps of insertion.
     - minor
     - Sentence corrected. The scripts are the engine's.
     - ``make t4-check-clock-tree`` at SS and FF over the 12 memory pins
   * - D4
     - The floorplan said the write stream runs along the south band. The
       engine crosses the centre column in one registered hop over the
       memories, because the south band overflowed M6.
     - minor
     - Sentence corrected.
     - routed overflow of the layout, sign-off ``slack``
   * - D5
     - The engine's floorplan section gave 7 mW per register file, the
       derivative's 1.37 mW, and neither said what the IR analysis charges.
     - minor
     - The 7 mW is marked as before gating. The IR analysis and the sign-off
       power charge the stated 1.5 mW.
     - sign-off ``ir``, ``make t4-workload-power``
   * - D6
     - The delay-line section said the oldest pending read lies more than 448
       samples below the new writes, which is the case that would fail. It
       lies less than 448 below (about 270).
     - minor
     - Sentence corrected.
     - ``tail_moves`` at two and four taps
   * - D7
     - Two cluster centres fall in the channels between the delay lines,
       where rows are cut, and the move rule only moved centres on memories.
     - minor
     - A centre without a row under it moves too, to the tail's strip.
     - ``make t4-check-spares`` (reach and the cluster list)
   * - D8
     - One tie cell per cluster drove 38 inputs on a dont_touch net that
       repair cannot split.
     - minor
     - A tie cell for every six spares, at most 16 loads each.
     - ``make t4-check-spares`` (tie loads), sign-off ``electrical``
   * - D9
     - The plan gave the update's timing only at two taps, while the bench
       predicts the update packet from the last shadow write.
     - minor
     - The four-tap vectors carry the timing from the model at four taps,
       and the adaptation time is measured (15,677 cycles).
     - ``workload`` (``FIGURE adapt_cycles``), every run with an update
   * - D10
     - The cost table compared with the 1.2 synthesis, but the derivative
       carries the 1.3 patch.
     - minor
     - Compared with the synthesis of the patched RTL: +3,919 cells and +554
       registers.
     - review only
   * - D11
     - The levels section named one sign-off configuration.
     - minor
     - It names the three.
     - review only

The reader also suggested a directed vector with x = -128 and a weight of
-2048 on all four taps, the largest product. It is a segment of the tail's
unit bench (``make check-units`` runs it at two taps, and the bench runs at
2, 4 and 6), with every output saturating as the model gives. Its first
version loaded the set 70 cycles after the segment's first history beat,
which the specification rules out (Coefficient sets). A traced run showed
the cause. At that first beat the tail placed each tap's block words with
the old set's delays, which the shadow registers still held, while the reads
used the new ones. The next segment's history then overwrote words that
blocks 2 to 7 still had to read, and the outputs went wrong from block 3 on
(``runs/tail_largest_products.rst``). The RTL behaved as specified. The bench
now stops with its own message (``TAIL BENCH ERROR illegal schedule``) at any
shadow write between the first history beat of a segment tagged with a new
set and the switch to that set, and ``make check-tail-schedule-fails`` runs
the first version's schedule and expects that message. It is not a vector
of the top-level testbench.

Release 1.5
===========

The plan of the metal-only ECO (specification, section Release 1.5: the
set-applied flag as a metal-only ECO) was read by a reader with no part in
it, with the requirements, the specification, the interface page, the
patched RTL, the planner's choices and the log of a trial run of the layout
stage, before the stage and the planner took their final form. The reader
worked the event in each cycle from s - 4 to s + 1 around a packet, a
switch and a clip in one beat, resets with the flag pending and in
mid-packet, the minimum reset from X, shift mode with the used flops on the
chains, hold at FF on each new path, the longest new net at SS and a spare
kind running out. The event timing, the merge, the resets and the minimum
reset held in every case, and timing met. The faults were in verification,
scan and the plan's own figures.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Nothing could test flag 7 yet: the vectors of release 1.5 did not
       exist, the model had no flag 7 and the plan no verification.
     - serious
     - Flag 7 in the model and a release 1.5 of the generator with the
       ``set_applied`` case; the bench checks flag 7 of every packet. Cycles
       from s - 15 to s + 3 cannot occur at the ports (a set applies at the
       first of 16 data beats), so a unit bench of the status unit drives
       them.
     - ``set_applied`` on RTL and netlists, ``check-t4eco-bench-fails``,
       ``check-status-applied``
   * - E2
     - Seven chains grow by one flop, so six of them change the polarity at
       ``scan_out``, and the plan did not tell the top.
     - serious
     - The integration notes give the 1.5 lengths and polarities; a top's
       patterns come from the 1.5 netlist.
     - ``make t4eco-check-scan`` (every chain shifts with its new length)
   * - E3
     - The path from ``active_set`` into the first delay flop, +7.4 ps of
       hold at FF, was in no report, because the stage reported only paths
       through new nets.
     - minor
     - The stage times every path into and out of the used flops and
       through the merge at each corner and stops below a hold of 2 ps; the
       table in the plan gives it (+8.7 ps).
     - stage log (``FLW-0988``), sign-off ``slack``
   * - E4
     - The new nets' lengths left out the scan links on the same nets (up
       to 93 um).
     - minor
     - The stage prints every changed net's length after stitching, and
       the plan gives them (up to 169 um, with anchors whose clocks are no
       earlier than the new flop's).
     - stage log (``FLW-0986``), sign-off ``electrical``
   * - E5
     - The reach was measured from fixed points on a line, so the delay
       line detoured north (hops of 36 and 51 um).
     - minor
     - The delay flops take the free flops within 15 um of the line, in
       their order along it: all in row 2 of the clusters, hops of 34, 36,
       22 and 19 um.
     - ``make t4eco-edits`` (the choices printed)
   * - E6
     - Several sentences did not match the run (which cluster ran out, the
       clock offsets of the spares, the search bound, the cycles to a known
       value from X).
     - minor
     - Corrected in the specification.
     - review only
   * - E7
     - Nothing required a reset after shift mode, after which the first
       packet could report flag 7 from shifted-in values.
     - minor
     - The interface requires a reset of at least 16 cycles after shift
       mode.
     - ``make t4eco-xcheck`` (a reset from X clears every new flop)

The plan of the 1.1 GHz grade (specification, section Release 1.6: the 1.1
GHz grade) was read by a reader with no part in it, with the requirements,
the grade's limits and constraints, the layout settings and the routed 1.5
layout, before the grade's scripts were run or any RTL changed. The reader
timed the 1.5 layout at 909 ps with cells swapped to SLVT in place, and
worked each failing class with its fix, the SLVT count, hold at FF after the
swaps, the bank load and the block-stage enables, the error return, the gate
enables, shift mode and the scan pins, and the spare flops. Every class
closed, with a worst slack of +10.2 ps after 2,385 swaps (12.5% SLVT), and
hold, the bank load, the error return, the gate enables and shift mode held.
The faults were in the plan's figures and reasoning.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The plan said SLVT swaps leave the short paths alone. SLVT flops
       shorten every path they launch: after the swaps, 951 hold endpoints
       at FF lose more than 0.5 ps, and the scan link
       ``u_adapt.u_multiply.ii[23]`` to ``ii[28]`` drops from 24.0 to
       15.1 ps.
     - minor
     - The plan states it; the hold repair after the tree and in the
       routed ECO covers it, and the run record gives the hold of links out
       of SLVT flops.
     - ``runs/speed_grade_1100.rst``, sign-off ``slack`` at FF
   * - F2
     - The plan's count of LVT cells near failing (3,513, 6,902 and 10,817)
       did not reproduce, and its 24.1% was counted on another layout, so
       it was not a bound. Measured: 1,946 distinct LVT cells on the worst
       paths, 2,385 swaps to +10 ps (12.5%), 13.3% from synthesis at 909
       ps.
     - minor
     - The plan gives the measured figures and expects 13 to 16%.
     - ``make grade-check-vt`` on the placed and routed layout
   * - F3
     - The per-cell budget was 31 ps; it is (855 - 95.7) / 28 = 27.1 ps, and
       the 8 ps skew term is the worst path's only.
     - minor
     - Corrected in the plan.
     - review only
   * - F4
     - The tail example was not the class's worst path
       (``product_first[18]``, -38.8 to +42.5 ps with 18 cells swapped).
     - minor
     - Corrected in the plan.
     - review only
   * - F5
     - A larger launch flop gains little (0 to 14 ps, under 0.5 ps in 12 of
       15 classes), and the NLMS multiplier's worst path reaches only
       -0.1 ps with its own LVT cells swapped, with no RTL fallback in the
       plan.
     - minor
     - Vt over whole cones; the partial-product split of ``req_cmul`` is the
       fallback for the NLMS multiplier, the transform twiddles and the bin
       stage.
     - placement trials in ``runs/speed_grade_1100.rst``
   * - F6
     - The error-return budget left out the derate on the clock latency:
       296 ps are left from the pin to the flop, not 313.
     - minor
     - Corrected in the plan.
     - sign-off ``slack`` (port paths)
   * - F7
     - The plan said no port path fails; ``in_data`` to
       ``u_intake.cfg_offset[6]`` fails by 2.7 ps.
     - minor
     - Named in the plan; fixed by Vt (+44.7 ps in place).
     - sign-off ``slack`` (port paths)
   * - F8
     - Both grades keep the name ``req_engine_t4``, so one chip cannot hold
       both, and a top's netlist cannot show which views it was timed with.
     - minor
     - One grade per chip is stated in the plan and the integration notes;
       the 1.1 GHz grade meets the 1.0 GHz timing too.
     - integration notes
   * - F9
     - The grade would reuse the shift constraints, which bound the reset's
       release by 1,000 ps, one period of the 1.0 GHz clock.
     - minor
     - The grade has shift constraints of its own with 909 ps.
     - sign-off ``sdc`` and ``slack`` in mode ``shift``
