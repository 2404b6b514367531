==================================================
Sparse reflection equalizer engine: specification
==================================================

The engine ``req_engine`` equalizes one tributary of the coherent-lite
optical DSP. The top's distributor hands every 32nd segment of 4,096 new
samples (with 576 samples of history in front) to one of 32 engines, and the
engine returns the equalized segment two samples a cycle. A short main filter
(taps 0 to 32) runs as overlap-save in the frequency domain. A sparse tail of
up to ``TAIL_TAPS`` taps at delays 33 to 543 is added in the time domain from
one delay line per tap. In the background an adaptation unit captures 1,024
inputs with the errors that the downstream equalizer returns for them, runs a
normalized LMS update on a 1,024-point response, and produces a new
coefficient set that takes effect at a segment boundary.

The block is one flat level on ASAP7, clocked by ``clk`` at 1.0 GHz. The
plan had four tail taps and eight SRAM macros. The first synthesis of the full
RTL gave 64,710 cells at four taps against the planned 52,000, and each tap
costs about 1,500 cells and one register file, so ``TAIL_TAPS`` is set to 2
(61,520 cells, six macros), the setting nearest the plan. The ports and registers are specified
in :doc:`interface`. The Python reference model in ``model/`` is the
normative description of the arithmetic, and this document gives its rules in
words.

Data flow
=========

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Cells (est.)
   * - ``intake``
     - beat parser, segment sequencer, take grid, configuration registers,
       8-to-2 serializer, streams to the delay lines and the capture
     - 2,500
   * - ``fwd_fft``
     - overlap buffer, packing of 64 real samples as 32 complex values,
       32-point transform at two values a cycle, reorder into (k, 32 - k) slots
     - 10,500
   * - ``bin_stage``
     - real split, 33 bin coefficients in an active and a shadow bank, two
       bin multipliers, merge for the inverse real transform
     - 12,500
   * - ``inv_fft``
     - reorder, 32-point inverse transform, second-half selection
     - 10,000
   * - ``tail``
     - per tap a delay line, a 12-bit weight and two 8 x 12 multipliers;
       adder with the main path, rounding, saturation, output and status mux
     - 2,000 a tap plus 1,000
   * - ``adapt``
     - capture, serial 1,024-point transform engine, NLMS, inverse, tail
       pick, 64-point transform of taps 0 to 32, shadow writes, write-back
     - 8,500
   * - ``status``
     - status packets on the output stream
     - 300

The estimates above are the plan's. The first synthesis at two taps came to
61,520 cells, of which 15,598 are registers: the two transforms and the bin
stage hold most of them in their pipelines, commutators and coefficient
banks.

Data enters at the west edge and runs east through the forward transform and
the bin stage in the west column, then the inverse transform and the tail
adder in the east column, and leaves at the east edge. The adaptation unit
sits between the bin stage and the inverse transform, in the channels
between its memories and the band under them.

Segment schedule and throughput
===============================

A segment is 72 history beats followed by 512 new-data beats, each of eight
samples. History is taken at one beat a cycle. New data is taken on a fixed
grid of one beat every four cycles, starting in the cycle after the 72nd
history beat, so ``in_ready`` is a registered pattern. The four sample pairs
of a beat enter the main path in the four following cycles, so the main path
runs at one pair a cycle without gaps for the whole segment. The intake is
idle again in the cycle after the 512th take.

Back to back, a segment therefore occupies 72 + 511 x 4 + 1 = 2,117 cycles,
against 2,200 in the requirements. The system offers a segment every 2,341
cycles (32 x 4,096 samples at 56 GS/s), so the engine waits about 224 cycles
between segments.

Every take slot of a segment needs a valid new-data beat. A missing beat is an
underrun, and a beat of another kind in a take slot, a non-history beat during
history, and a new-data or kind-3 beat while idle are protocol errors. An
underrun or a protocol error inside a segment aborts it: the partial block is
dropped, the blocks already complete are output, the event is counted and
reported, and the intake waits for history.

Latency
=======

L is counted from the cycle in which a new-data beat is taken to the cycle in
which the output beat holding its first two samples is valid. The later pairs
of the beat follow in the next three cycles, so the worst sample sees L + 3.
The main path never stalls, so L is constant. It is frozen at

    **L = 135 cycles** (worst sample 138, limit 160).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - intake serializer (take to first pair)
     - 2
   * - ``fwd_fft`` (first pair to slot 0: 34 transform, 17 reorder)
     - 51
   * - ``bin_stage`` (slot 0 to slot 0)
     - 14
   * - ``inv_fft`` (17 reorder, 34 transform, 12 second half)
     - 63
   * - ``tail`` (first main-path pair to output flop)
     - 5
   * - total
     - 135

A block's first output needs all 64 window samples, so L includes the time for
the block's own 16 pairs to arrive. The 25 cycles of margin to the limit are
kept for the downstream, which back-propagates errors at a constant offset.

Number formats
==============

Rounding is half up everywhere: a value is shifted right by s bits after adding
2^(s-1). Every register boundary that can overflow saturates. Twiddles are
W_N^n = exp(-j 2 pi n / N), each part rounded half up to Q12 (main path, 14
bits) or Q14 (adaptation, 16 bits). The inverse transforms use the conjugate.

Main path
---------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Rule
   * - input sample x
     - signed 8 bits
     -
   * - packed value z[m]
     - 16-bit complex
     - (x[2m] << 3) + j (x[2m+1] << 3)
   * - 32-point transform
     - 16-bit complex
     - radix-2 decimation in frequency, five stages; stages 2 and 4 divide by
       two inside their rounding; difference outputs rounded by 12 (13 at a
       scaled stage) after the twiddle
   * - bins X[0..32]
     - 14-bit complex
     - real split: X[k] = (E + W64^k O) / 4 with E = Z[k] + conj Z[32-k],
       O = -j (Z[k] - conj Z[32-k]), one rounding by 14
   * - coefficients H[0..32]
     - 14-bit complex, Q12
     - H[0] and H[32] real
   * - products Y
     - 16-bit complex
     - Y = X H rounded by 12
   * - merged V[0..31]
     - 16-bit complex
     - V[k] = (Y[k] + conj Y[32-k]) + j W64^-k (Y[k] - conj Y[32-k]), halved
       in the rounding by 13
   * - main output y
     - 16 bits, Q3
     - second half of the inverse transform, (re, im) of v[16+i] are
       y[2i] and y[2i+1]
   * - tail weight w
     - signed 12 bits, Q11
     -
   * - output sample
     - signed 8 bits
     - sat8(rnd((y << 8) + sum of w_i x[n - d_i], 11))

The forward and the inverse real transform each count six radix-2 stages (the
real split and the merge included) and divide by two after each pair, so each
scales by 1/8 and together they give the 1/64 of the inverse DFT. A flat
response (every H = 1.0) therefore passes the input through to within one
LSB: about 2 in 100,000 random full-scale samples come out one LSB off.

The formats come from the model's error budget. Input samples are shifted up
by three bits, because a shift of two gave a wrong output sample in 371 of
6,400 samples of random full-scale input with flat bins, and a shift of four
saturates a full-scale DC input inside the transform. With a shift of three,
flat bins reproduce the input exactly on the same 6,400 samples, and random
33-tap filters deviate from the exact convolution by 0.12 LSB rms and by up to
about 0.6 LSB before the output rounding (``model/`` with random input of up
to +-100). Only a full-scale constant input reaches the 14-bit bin limit, by
one LSB.

Adaptation
----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Rule
   * - transform input
     - 16-bit complex
     - z[n] = (x[n] << 2) + j (e[n] << 2)
   * - 1,024-point transform
     - 16-bit complex
     - radix-2 decimation in frequency, ten stages, divided by two at stages
       2, 4, 6, 8 and 10, Q14 twiddles
   * - response W[0..512]
     - 16-bit complex, Q12
     - W[0] and W[512] real, stored together
   * - taps h[0..1023]
     - 16 bits, Q13
     - inverse transform of rnd(W, 4), extended to a Hermitian spectrum
   * - main coefficients
     - 14-bit complex, Q12
     - H[k] = sum over n = 0..32 of h[n] W64^(kn), Q14 twiddles, rounded by 15
   * - tail weights
     - 12 bits, Q11
     - sat12(rnd(h[d], 2))

Coefficient sets
================

A coefficient set is 33 bins and ``TAIL_TAPS`` (delay, weight) pairs. The
adaptation unit writes it into the shadow registers of the bin stage and the
tail. The set is complete in the cycle of its last shadow write, and the set
number (one bit) then toggles. A segment takes the set number, the tap
enables and a two-bit sequence number at its first history beat, and these
travel with its blocks through the main path.

A set applies from block 0 of the first segment whose first history beat is
taken after the set is complete, bins and tail together. The bin stage copies
its shadow bank into the active bank in one cycle, before the first bin of
the first block whose set number differs from its active one. The tail
switches its weights when such a block's first output reaches the adder, and
its read addresses use that set's delays from the block's first read on. A
segment aborted before its first block completes never reaches either unit,
so the switch moves to the next segment and the two units never run different
sets on one block. The adaptation unit writes no shadow register until both
units have switched to its last set.

After reset the active bins are 1.0, the tail weights 0 (delays 33), the set
number 0, and the response memory holds the flat response.

Delay lines
===========

Each tap has a 128 x 64 register file that holds 1,024 samples as a ring. All
taps write every history and new-data beat, one word of eight samples a
write. The write stream crosses the die in two pipeline stages, which the
tail never notices because its shortest delay is 33 samples. The first stage
is placed with the intake on the west edge and the second with the tail in
the east column, so the stream crosses the centre column in one registered
hop over the memories on M6 (about 240 um, with over 600 ps of slack at SS).
Routed along the south band instead, it cost 6% more wire and overflowed M6
elsewhere (``runs/unit_regions.rst``).

Ring addresses count samples modulo 1,024. Each tap has a base address per
segment, and sample j of the segment (j from -576) sits at base + j. The base
is a multiple of eight, so every beat fills one whole word. A tap's delay d is
constant within a segment, so the highest sample that the tap reads for any
complete block is its last read, last_read = base + 32 b + 31 - d after block
b. At the next segment's first history beat the tap's base becomes
ceil8(last_read + 577). The history of the next segment then starts above the
last read, and the oldest read still pending (the previous segment's outputs
drain for 135 cycles, about 270 samples) lies less than 448 samples below the
start of the new writes, outside the 576 that the new history overwrites. The live span stays below 912 of the 1,024 samples.
Because the rule depends on the delay being constant within a segment, a set
applies only at block 0.

A tap reads samples n - d and n + 1 - d for output pair (n, n + 1) from a
window of two words and needs a new word every fourth cycle. Writes and reads
never meet on one word in one cycle: a read lies at least 33 samples behind
the newest write of its own segment, and the next segment's first write is a
whole word above the last read.

Adaptation
==========

Capture window
--------------

A capture window is the first 1,024 new samples of a segment. With capture
interval N, every N-th segment (counted from reset at each first history
beat, the first one included, with N as it stands at that beat) is due. A
due segment is captured if the adaptation unit is idle and ``freeze`` is
off. If the unit is busy the window is skipped and counted. While ``freeze``
is set, a due segment is neither captured nor counted as skipped. The unit
is busy from a window's first history beat until its update and write-back
have finished or the window is discarded, and during the initialization of
the response memory after reset. A window that falls due in the cycle of a
discard is skipped. Reserving the
capture memory for the whole of that time means that a second window can never
overwrite the inputs of one that still waits for its errors, whatever the
error offset.

The downstream returns the error beat of an output beat exactly D cycles
later, where D is the error-offset register (1 to 4,095). The window's outputs
are its 512 output beats starting L cycles after its first take, so its errors
are taken in the 512 cycles that start D cycles after that. If ``err_valid``
is low in any of them, or the segment is aborted before its 1,024th sample,
the window is discarded and counted. Error beats at any other time are
ignored, so beats in flight across a reset or an abort are never paired with
the wrong output.

Update sequence
---------------

After the window's last error beat the unit runs a fixed sequence. Step size
and tap enables are sampled in the cycle of the window's last error beat,
and a write in that cycle applies to the next update.

.. list-table::
   :header-rows: 1

   * - Step
     - Operation
   * - 1
     - load x + j e into the working memory and run the forward 1,024-point
       transform
   * - 2
     - split into X and E and update the 513 response bins by NLMS
   * - 3
     - inverse transform of the Hermitian-extended response (1,024-point
       complex)
   * - 4
     - pick the ``TAIL_TAPS`` largest taps from 33 to 543
   * - 5
     - 64-point transform of taps 0 to 32, rounded to 14 bits
   * - 6
     - shadow writes (the set is complete after the last one)
   * - 7
     - write-back: the forward transform of the applied taps into the
       response memory

The NLMS step is W[k] += mu conj(X[k]) E[k] / P[k] with mu = 2^-step and P[k]
the power of two at or above 4 |X[k]|^2 + 1,024 (the model works with
2X and 2E). The normalization is a shift, so no divider is built.

The tail pick takes the ``TAIL_TAPS`` largest magnitudes of h[33..543], ties
to the lower index. Slot i holds the i-th strongest.

The write-back replaces the response by the filter that is actually applied:
taps 0 to 32 as computed, the picked tail taps with their rounded weights if
enabled, and zero everywhere else. Without it, a tap that is never applied
(a sixth reflection with four tail taps, a disabled tap, a correlation beyond
delay 543) gets no feedback through the error and grows at every update until
it displaces a correct tap or saturates the response, which corrupts every
bin. With it, an unapplied tap starts from zero at every update, so it can
only be picked when its one-update estimate exceeds an applied tap.

The sequence has a fixed length. The set is complete (last shadow write)
13,780 cycles after the window's last error beat, and the unit is idle again,
write-back done, after 19,713 cycles. Each 1,024-point transform takes 5,160
cycles at one butterfly a cycle, and the sequence runs three of them. After a
reset the response memory is initialized within 255 cycles of the first ready
cycle. With ``rst_n`` high again from cycle f, a window that falls due before
cycle f + 259 (255 cycles after the first ready cycle) is skipped, and from
that cycle on it can be captured. The model holds the same numbers
(``INIT_CYCLES``, ``UPDATE_SET_CYCLES``, ``UPDATE_IDLE_CYCLES`` in
``model/engine.py``). The adaptation latency (``adapt_cycles``) runs from the
window's last error beat to the take of the first new-data beat of the first
segment that uses the new set: the update up to its shadow writes, plus the
wait for the next segment's first history beat and its 72 history cycles. The
requirements allow 24,576 cycles; with segments at the system's spacing the
workload measures 15,677, and the worst case is 13,780 + 2,341 + 72 = 16,193.

Status packets
==============

A status packet is four beats on the output stream with ``out_status`` high.
A completed update, a protocol error, an underrun and a status request each
raise a packet; skipped and discarded windows are only counted and flagged.
A packet reports the events up to three cycles before its first beat, and its
first beat is in the first cycle that leaves all four beats clear of data
beats already due (a new-data take at t makes t + 135 to t + 138 data cycles)
and of the previous packet. During a segment the output stream is full, so
packets go out in the gap of about 72 cycles between two segments' outputs.

Clipping monitor
----------------

From release 1.3 each packet also tells the chip's gain control how often
the engine's output saturated. An output sample is clipped when its rounded
value lies outside -128 to 127 and the saturation replaces it, so a data beat
clips zero, one or two samples. Beat 0 sets event flag bit 6 when at least
one sample was clipped since the previous packet, and beat 3 carries the
number of clipped samples in bits 7:1, stopping at 127 (bit 0 stays the
freeze bit). A clip counts in the cycle of its output beat and joins the
same window as the other events: the packet whose first beat is in cycle s
reports the clips of output beats up to s - 3, and the count then starts
again from the clips after s - 3. A clip raises no packet, and reset clears
the count. Releases before 1.3 send these bits as zero.

Reset
=====

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer, then distributed through two levels of replicated flops as a
synchronous reset. The first level resets the port handshake flops
(``in_ready``, ``out_valid``), the second the logic, one cycle later, so that
no beat is taken while the logic behind the port is in reset. Only control
state is reset; data registers are qualified by valid bits.

The minimum assertion is 16 cycles. This covers the two synchronizer cycles,
the two distribution levels and the longest control pipeline that must see
the reset (the 14-cycle bin stage with its clock-gate enables). The response
memory is initialized in the background after the release, and windows that
fall due during it are skipped.

Clocking and test
=================

``clk`` is the only clock. It enters at the southwest corner. The tree must
stay within 350 ps of insertion delay and 80 ps of skew, to the flops and to
the memories' clock pins, and the farthest sinks (the north-east delay lines
and the north-edge memories) are about 340 um of wire away, so the trunk runs
on M5 and above with SLVT buffers.

Clock gating
------------

The engine idles between segments (about 224 of every 2,341 cycles at the
system's spacing) and for whole segments when its tributary is down. Every
unit that has nothing to do then has its clock stopped by a clock gate, and
so does the clock pin of every memory. A gate is the kit's integrated clock
gate (``ICGx1_ASAP7_75t_L``) behind the wrapper ``req_clock_gate``. Its
enable ``ENA`` is driven by one flop and nothing else, and its test enable
``SE`` is ``scan_en``. No clock passes through any other logic.

Each domain gate sits in ``req_domain_gate``, which holds the enable flop
``open`` and a hold counter on the free clock (``u_gate.open`` in the table
below)::

    open      <= rst_early | wake | (remaining != 0)
    remaining <= (rst_early | wake) ? HOLD : remaining - (remaining != 0)

``wake`` is the domain's look-ahead: it is high in cycle t when the domain's
first registers take data at the end of cycle t + 1, so it is the next-state
value of the domain's input valid, taken from the upstream unit. A wake in
cycle t opens the gate for the edges at the ends of cycles t + 1 to
t + 1 + HOLD. The gate therefore opens for exactly the edge that takes the
first data, one cycle after the wake, and stays open HOLD edges after the
last one, which is long enough for the domain's longest strobe pipeline to
drain to zero. A domain whose gate is closed holds only data that no later
output reads (every counter and commutator position restarts at the next
block's first strobe), so stopping its clock changes no output.

``rst_early`` is the first level of the reset distribution, one cycle ahead
of the logic's reset, so every gate is open at every edge at which the
logic's reset is high, and every register behind a gate takes its reset
value whatever the gate was doing when the reset arrived.

.. list-table::
   :header-rows: 1

   * - Domain
     - Gate
     - Registers behind it
     - Wake (high the cycle before the first edge)
     - HOLD
   * - intake
     - ``u_intake.u_gate``
     - history window and 8-to-2 serializer
     - a history beat or take offered, ``cap_valid``, pairs left
     - 0
   * - ``fwd_fft``
     - ``u_fwd_fft.u_gate``
     - the whole unit
     - next ``pair_valid`` (``cap_valid`` or pairs left in the intake)
     - 63
   * - ``bin_stage``
     - ``u_bin_stage.u_gate``
     - the unit but the banks
     - ``z_valid`` or the output start strobe of ``fwd_fft``
     - 23
   * - active bins
     - ``u_bin_stage.u_bank.gen_gate[k].u_gate``
     - active bin k (gate 0 also bin 32)
     - the swap request or the early reset, taken by the four swap flops
       ``swap_copy``, which are the enable flops themselves
     - 0
   * - shadow bins
     - ``u_bin_stage.u_bank.u_shadow_gate``
     - the shadow bank
     - a shadow write, registered once on the free clock (``load_valid``,
       which is the enable flop itself)
     - 0
   * - ``inv_fft``
     - ``u_inv_fft.u_gate``
     - the whole unit
     - next ``v_valid`` (one stage ahead in the bin stage's valid pipe)
     - 79
   * - ``tail``
     - ``u_tail.u_gate``
     - the unit but its shadow taps and output flops
     - next delay-line write, next early segment strobe, ``y_valid`` or the
       output start strobe of ``inv_fft``
     - 71
   * - status
     - ``u_status.u_gate``
     - the whole unit
     - a take, any take still in its 135-cycle history, an event of the next
       cycle, a pending raising event, a packet being sent
     - 3
   * - adaptation
     - ``u_adapt.u_clock_gate``
     - the update datapath
     - the next cycle's update step (the window's last error beat or a
       running step that does not end)
     - 0

The intake's gate opens in the cycle after a beat is taken. Its HOLD of 0
suffices because each of its registers is loaded from a flag set in the cycle
before (the shifted history from ``beat`` one cycle after the port, the
serializer from ``cap_valid`` and the pairs left). The forward transform's
HOLD covers 52 edges from its last pair to the clearing of ``z_valid`` (35 to
the output start and 17 for the block's output) and the 50 edges of its
strobe chain (11 pad, 24 transform, 14 reorder, 1 start). The bin stage needs
15 edges after its last input to clear its 14-stage valid pipe, and the
inverse transform 64 after its last input (63 cycles of latency and the
clearing of ``y_valid``). The tail's HOLD bridges the 63 cycles from the early
segment strobe to the first ``y_valid``, during which it counts the lead to
its first delay-line reads. The HOLD values keep at least 8 edges of margin
over these counts.

The memories have gates of their own in their wrappers, placed beside their
clock pins. Their enable flops are listed below.

.. list-table::
   :header-rows: 1

   * - Memory clock
     - Gate
     - Enable flop
     - Open for
   * - delay line i, write clock
     - ``u_tail.line[i].u_ram.u_write_gate``
     - ``u_tail.write_valid``, which is also the write enable
     - exactly the write edges
   * - delay line i, read clock
     - ``u_tail.line[i].u_ram.u_read_gate``
     - ``u_tail.line[i].read_open``
     - each read slot whose pointer enters a new word, and the prefetch slot,
       of an enabled tap (a superset of the reads)
   * - capture memory
     - ``u_adapt.u_capture.u_gate``
     - ``u_adapt.capture_open``
     - a capture window from its first take to its last error word, and the
       update's load step, and 3 edges after
   * - working memories A and B
     - ``u_adapt.u_work_a.u_gate``, ``u_adapt.u_work_b.u_gate``
     - ``u_adapt.work_open``
     - a running update
   * - response memory
     - ``u_adapt.u_response.u_gate``
     - ``u_adapt.response_open``
     - the initialization after reset and a running update

The delay lines' write enable is a flop, so their write clock follows every
write exactly, and their read clock is opened a cycle ahead from the read
pointer and the read slots. The adaptation memories' access enables are
decoded from the update step and its counters in the cycle of the access, too
late for a registered enable, so those clocks run for the whole of their
access window instead. A
memory's read data is held in its output register after its clock closes, so
the data of the last read is still there when the reader takes it a cycle
later.

Clock tree through the gates
----------------------------

Each unit has one gate, never copied to its leaves. Global placement puts it
among its sinks, inside its unit's region (the forward transform's at x = 49
um, y = 60 um, the inverse transform's at 208, 23), and the tree builder
builds the unit's subtree below it and balances the gated branches against
the free ones. The memory gates are taken off the tree before it is built,
placed beside their memories' clock pins and fed one level above the
nearest leaf buffer of the free clock, each with a ``BUFx12`` to its pin, so
a memory is clocked with the flops that write it and not a gate delay after
them. The gates add one level to every gated branch.

``make check-clock-tree`` (and its ``eco-``, ``t4-``, ``t4eco-`` and
``grade-`` forms) traces the clock network from the ``clk`` pin through
buffers, inverters and clock gates and measures every clock pin that it
reaches: the flops, each memory's ``clk`` and both the read and the write
clock of each register file. A sink without an arrival fails the check.
Insertion is the latest late arrival, and skew is the spread of the arrivals
taken midway between early and late, so that the derates do not count as
skew. The limits are 350 ps and 80 ps at both corners. On the routed layouts
(``runs/clock_sinks.rst``):

.. list-table::
   :header-rows: 1

   * - Level
     - Sinks (memory clock pins)
     - Insertion, skew at SS (ps)
     - Insertion, skew at FF (ps)
     - Latest sink at SS
   * - ``req_engine`` (1.2)
     - 15,685 (8)
     - 284.6, 29.7
     - 184.1, 25.1
     - a flop (``line_set[1]``)
   * - ``req_engine_eco`` (1.3)
     - 15,697 (8)
     - 284.7, 29.8
     - 184.1, 25.2
     - the same flop
   * - ``req_engine_t4`` (1.4)
     - 16,335 (12)
     - 322.5, 49.4
     - 214.1, 44.2
     - ``u_tail.line[1]`` write clock
   * - ``req_engine_t4_eco`` (1.5)
     - 16,335 (12)
     - 323.2, 49.4
     - 214.6, 44.2
     - ``u_tail.line[1]`` write clock
   * - ``req_engine_t4_1100`` (1.6)
     - 16,342 (12)
     - 312.7, 33.5
     - 204.6, 30.0
     - ``u_tail.line[3]`` write clock

A register file's write clock has its own gate and ``BUFx12`` under the
macro, fed from a leaf that is chosen apart from the read clock's, so it is
measured on its own. On the four-tap layouts a write clock is the latest
sink, and the two clocks of one register file differ by up to 3.1 ps.

Registers on the free clock
---------------------------

The registers that must see a port or a request in the cycle it arrives stay
on the free clock, because no flop can know a cycle ahead that it will come:

* the intake's beat parser, segment sequencer, take grid, ``in_ready``,
  configuration and tag registers, the taken ``beat`` and the event flags;
* the error port flops and the adaptation unit's window, which waits up to
  4,095 cycles for the error beats;
* the tail's shadow taps (written by the adaptation unit at any time) and the
  output port flops (status beats can come at idle);
* the reset synchronizer and distribution, the delay-line write stream
  across the die, the enable flops and hold counters of the domain gates,
  the swap flops and the shadow write stage of the bin bank, and the
  adaptation memories' enable flops.

The delay lines' enable flops (``write_valid`` and ``read_open``) are the
exception: they sit in the tail's domain, and the tail's HOLD keeps its
clock running until both are low.

On the layout of release 1.2 these are 824 of the 15,685 clock sinks, and
the other 14,861 (the six memories' eight clock pins among them) sit behind
the 48 gates (``make gated-sinks``).

Reset and shift mode
--------------------

A reset opens every domain gate one cycle after ``rst_early`` rises and
keeps it open until one cycle after the logic's reset falls, so the 16-cycle
minimum is unchanged: a gated unit sees every edge at which its reset is
high, at least 16 of them, against the 14-cycle bin stage it must clear. The memories need no
reset, and the response memory's initialization opens its gate from the
initialization step.

While ``scan_en`` is high every gate passes the clock through its test
enable, whatever its ``open`` flop holds, so every scan flop shifts. The
enable flops and hold counters are on the chains like every other flop. At
the capture edge (``scan_en`` low) each gate follows its own ``open`` flop,
so captures are timed like functional cycles. Leaving shift mode needs no
wake: the first functional cycle's gates follow whatever the chains left in
``open``, and a reset afterwards opens them all.

Wake-up seen at the ports
-------------------------

None. Gates open from look-ahead flags one cycle before the first data of
their domain, so the latency (135 cycles), the segment time (2,117 cycles)
and the adaptation latency are unchanged, cycle for cycle, and ``in_ready``
is the same registered pattern. A top that holds an engine idle for any
length of time sees the same first output as one that never idled.

Verification of the gating
--------------------------

The bench ``tests/gating`` instantiates the engine twice with the same
stimulus, once as built and once with every gate held open, and requires
every output to be equal in every cycle. A gate is held open by forcing the
enable pin of its clock gate, never a flop, because the write enable of the
delay lines and the swap flops also act on the logic. The 32 active-bin gates
are left as they are, since their clock is the swap itself. It
also compares the outputs with the reference model's, and it asserts that

* every domain gate and every memory gate is closed after 400 cycles in
  which no beat was taken, no error beat is due and no update runs;
* a memory's clock pin rises at every edge at which its enable is high;
* every strobe and valid of a domain is zero in each cycle in which its gate
  is closed.

Its cases are: the first history beat after a long idle; a segment aborted
by a configuration beat; a configuration beat and a status request at idle;
error beats and an update running while the main path is gated; the delay
lines' history across an idle gap; resets of 16 cycles with every gate
closed; entering and leaving shift mode with the gates closed; and a memory
read whose data is taken on the cycle after its clock closes.

Scan
----

Scan is full, in 8 chains of about equal length, stitched by location after
global placement, with ``scan_en`` on its own buffer tree. The kit's scan
flops have only an inverted output, so the chains invert. Shift runs at
100 MHz in mode ``shift``.

Floorplan
=========

The outline is a 2:1 rectangle, long side east-west, at 54% utilization at
RTL freeze with the macros counted. The plan's estimate, 8,600 um^2 of cells
after the tree and repair plus 6,039 um^2 of macros, gave a core of about
232 x 116 um. The first synthesis gave 10,030 um^2 of cells; with about
1,300 um^2 for scan and 7% for the tree and repair that is 12,100 um^2, and
with the macros (5,477 um^2 at two taps, 6,039 at four) a first core of
260 x 130 um. The placed design at two taps filled 49.1% of that core
(16,614 um^2 of cells, taps and memories), so the core was set to 16,614 /
0.54 = 30,767 um^2 at 2:1: 4,590 sites by 459 rows, 247.86 x 123.93 um,
30,717 um^2, in a die of 250.02 x 126.09 um (31,525 um^2) with 1.08 um
margins. The placed design of release 1.0 filled 54.0% of it, and with the
unit regions of release 1.1 it fills 54.6% (``make check-floorplan``).

The memories fix three columns. The centre column runs from x = 110 to
217 um, with the four adaptation memories on its north edge, a 20 um logic
channel in each facing pair, free rows under the response memory and a band
39 um high under all of them. The east column is 31.7 um wide, with the delay
lines in its north end and the output pins on the east edge. The west column
is 108 um wide, about twice the plan's 55 um. The channel between the delay
lines is 13 um wide inside the halos, and rows under 14 um are cut, so it
holds no cells.

Each unit of the main path and the adaptation unit has a placement region
(``flow/regions.tcl``), laid out west to east in the order of the data flow.
A unit is its registers and macros, found by their hierarchical names, and
the gates that synthesis names ``_NNN_``, each of which takes the unit of most
of its neighbours. A region is sized from its unit's cell area at the
placement density of 0.62. The regions steer global placement only. They are
released before legalization, so that the clock tree and the repair and hold
buffers are placed freely, and their boxes stay in the layout for the
floorplan check.

The east end is short of room, so the regions are laid out from there. The
tail needs 967 um^2, a strip 31 um high across the east column under the
delay lines, beside the output pins. The inverse transform takes the rest of
the east column (1,767 um^2), the band east of the second channel (1,427
um^2) and a strip 9 um high along the south edge for the other 362 um^2. The
adaptation unit takes both channels (3,063 um^2) and, for the other 1,590
um^2, the top 30 um of the band between the two channels' mouths, so that its
nets between the channels pass under the memories. Cells of the unit west of
the capture memory or under the response memory sent those nets over the
memories on M6, the only horizontal layer there, and global routing
overflowed. The bin stage fills the band west of the first channel, 108 um
long, so it reaches 90 um into the west column. The intake stands on the west
edge level with its pins, and the forward transform over the bin stage's
band, from the intake to the capture memory. The rows under the response
memory belong to no region.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (um^2)
     - Region (um^2)
     - Boxes, x and y (um)
   * - ``intake``
     - 286
     - 460
     - 1.1-13.1, 78.6-116.9
   * - ``fwd_fft``
     - 1,981
     - 3,198
     - 13.1-109.3, 40.0-73.2
   * - ``bin_stage``
     - 2,680
     - 4,328
     - 20.1-128.0, 1.1-40.0 and 128.0-142.3, 1.1-10.3
   * - ``inv_fft``
     - 2,205
     - 3,562
     - 218.2-248.9, 1.1-58.9; 181.5-218.2, 1.1-40.0;
       142.3-181.5, 1.1-10.3
   * - ``tail``
     - 600
     - 962
     - 218.2-248.9, 58.9-90.2
   * - ``adapt``
     - 2,885
     - 4,651
     - 128.0-146.1, 40.0-125.0; 181.5-199.5, 40.0-125.0;
       128.0-181.5, 10.3-40.0

``status``, the reset synchronizer and the clock, repair and hold buffers
have no region. They add about 1,500 um^2 from placement to routing, nearly
all of it inside the regions, which end 69 to 77% full, and ``status``
spreads along its readers between the intake and the channels.
``make check-floorplan`` requires 95% of each unit's registers and clock
gates within 5 um of its region, the main path's regions in west-to-east
order, and no region more than 80% full at placement. The pins are frozen
where release 1.0 placed them (``flow/frozen_pins.tcl``, made from that
release's abstract), because the top routes to them: ``clk`` at the west end
of the south edge with ``rst_n`` and ``scan_*``, the intake's ``in_*`` on the west edge in the upper half
(y = 94 to 101 um), ``out_*`` on the east edge under the
delay lines and ``err_*`` on the north edge over the capture memory's channel.
Macros use orientations R0 and MY only, sit on the manufacturing grid and
have a halo.

Signals route on M1 to M7. M8 and M9 carry power only, the block's supply
pins are M9 straps, and the macros get M5 straps over their M4 supply pins.
The static IR-drop limit is 2% a rail, with 1.5 mW for each 128 x 64 and
256 x 64 macro and 2.5 mW for each 256 x 128.

The grid has rails on M1 and M2, straps on M5 (5.4 um pitch), M6 (5.4 um) and
M7 (10.8 um), and M8 and M9 at 10.8 um, which gives 23 M9 supply pins a net.
The register files drew about 7 mW each on the workload before their clocks were gated (1.37 mW since release 1.2) and sit in the
north-east corner, so they get M7 straps of their own at 2.7 um with a
connection to M8. With them the static drop is 0.8% on each rail, against
2.4% without (``runs/ir_drop.rst``).

Release 1.3: clipping monitor as an ECO
=======================================

Release 1.2 was handed off before the clipping monitor was asked for, so the
monitor enters as a functional ECO on the routed 1.2 database. The RTL,
scripts and vectors of 1.2 stay as they are and still build that database.
The RTL change is a patch in ``eco/`` that ``make`` applies to a copy, and a
scripted stage adds its logic to the routed layout. Ports, pins, memories,
outline, data path, the latency of 135 cycles, the segment time of 2,117 and
the adaptation time of 15,677 do not change.

Where the count lives
---------------------

Saturation is decided in the tail at the east edge (``u_tail.u_sum_first``
and ``u_sum_second``, near x = 241 um, y = 80 um), while the status unit sits
in the north, west of the capture memory (x = 90 to 108 um, y = 106 to
124 um), about 175 um of wire away. The count lives in the status unit beside
the other event counters, so it is read in the same cycle and covers the same
window as they do, and the tail only reports clips. We considered keeping the
count in the tail and writing it into the status beats as they pass its
output mux, which needs no crossing. It was not taken, because a packet at
idle comes while the tail's gate is closed, so a count behind that gate could
not be read and restarted by it, and putting it on the free clock would cost
idle power for a count that changes only with output beats.

The tail gets two pairs of flops, one bit per output lane, in its own
domain:

``clip_beat``
  loaded at the edge that loads the output port, so in cycle c it holds the
  clips of the data beat in ``out_data`` in cycle c. It is the overflow of
  each lane's saturation while ``total_valid`` is high, and zero otherwise.

``clip_event``
  ``clip_beat`` one cycle later (cycle c + 1).

The status unit takes ``clip_event`` as an event of port cycle c, exactly
as it takes the intake's events one cycle after their port cycle. In the
decision cycle s - 2 it sees the clips of port cycles up to s - 3, so
``flags_due`` bit 6 (``|clip_event`` or the pending clip flag) goes into beat
0. A new register ``count_clip`` (7 bits) adds 0, 1 or 2 each cycle and
stops at 127. In cycle s - 1, when the counters are read for beats 1 to 3,
``count_clip`` goes into ``words_waiting`` bits 7:1 (beat 3) and is loaded
with the clips of that cycle's ``clip_event`` (port cycle s - 2) instead of
being cleared, so that no clip is lost or counted twice. The clip flag is
pending like the other non-raising flags and is cleared by the packet's
start. The crossing, ``clip_event`` to the count, is flop to flop in one
cycle, with repeaters as needed.

Clock gate
----------

The status gate closes when nothing is due, so a clip must never arrive
behind a closed gate. It cannot, because every output beat comes from a
take, and a take keeps the gate open. A take in port cycle t sits in
``take_history`` until cycle t + 136, so ``busy`` opens the gate for the
edges at the ends of cycles t + 137 to t + 140 (one cycle to the enable flop
and the HOLD of 3). The take's last beat leaves the port in t + 138, and its
``clip_event`` is counted at the end of t + 139, one edge before the gate can
close. A reset clears ``clip_beat``, ``clip_event``, ``count_clip`` and
the take history at the same edge, at which every gate is open, so no clip
is counted after it. We add no
wake: a wake from the tail would never be the only reason for an open gate,
and it would be logic that no test can tell apart from its absence. The
gating bench asserts instead that the status gate is open at every edge at
which ``clip_event`` is non-zero.

The tail's new flops sit behind the tail's own gate, which is open for every
output beat and at least 60 edges after the last one (its HOLD of 71 runs
from the last ``y_soon``, four cycles before the last ``total_valid``). No
gate is added. Reset opens both gates as before, and ``count_clip``, the
clip flag, ``clip_beat`` and ``clip_event`` reset with the logic. In shift
mode the new flops are scan flops on the chains like every other flop.

Registers and cells
-------------------

.. list-table::
   :header-rows: 1

   * - Register
     - Change
     - Domain
   * - ``u_tail.clip_beat[1:0]``, ``u_tail.clip_event[1:0]``
     - added
     - tail gate
   * - ``u_status.count_clip[6:0]``, ``u_status.pending_flags[6]``
     - added
     - status gate
   * - ``u_status.words_waiting[7:1]``
     - next state takes ``count_clip`` where it took zero
     - status gate
   * - ``u_status.status_data[6]``
     - next state takes the clip flag in beat 0
     - status gate

We expect 12 flops and about 60 gates of new logic (the two overflow tests,
the saturating count with its load and the flag), 10 to 20 repeaters for the
two nets that cross the die, and a few hold buffers at the fast corner, so
90 to 120 cells added. About 10 to 20 cells of the old next-state logic of
``words_waiting`` and ``status_data[6]`` fall away. No existing cell needs a
new size, and none moves. About 140 nets are routed again: the nets of the
new cells, the nets that gain a load (the old nets that the new logic
reads, two clock leaves, the scan enable and the two chain links) and those
that lose one.

Into the 1.2 layout
-------------------

The ECO stage starts from the routed 1.2 database that ``make`` builds:

1. Synthesize the patched RTL with the 1.2 synthesis script.
2. Compare the 1.2 and the patched netlist. A net of the patched netlist
   that is made by the same gates from the same registers, ports and
   memories as a net of 1.2 is taken to be that net, which the routed
   database still holds at the driver of the same name. A register whose
   next-state net has no such equal is changed, and a register that 1.2
   lacks is added.
3. Build the fan-in cone of each changed and added register in the database,
   from the patched netlist, down to the first nets that 1.2 already has.
   Connect it to the register's D pin and remove the cells that then drive
   nothing.
4. Add the new registers as scan flops. Each is clocked from the nearest
   leaf net of its domain's subtree (the tail's or the status unit's gate),
   takes ``scan_en`` from the nearest scan-enable net and joins the chain of
   its nearest chained flop, after it.
5. Place the new cells at the centre of their connections and legalize them
   with every other cell locked, in gaps that the fill held. Repair slew and
   hold on the changed nets only, and stop if any cell of 1.2 moved or
   changed.
6. Route incrementally: destroy the wires of every net whose pins changed,
   route those nets again, put the fill back and write the database and GDS.

The layout has no spare cells, so the ECO changes base layers in the rows
that take new cells, and every metal from M1 to M7 that the rerouted nets
use. The release record lists them. The sign-off configuration of the ECO
(``signoff/req_engine_eco.toml``) compares the result with the 1.2 database
and keeps ports, pins, pin order, outline, placement and the clock tree,
except for the cells that the patch removes and the flops that it adds.

Verification of release 1.3
----------------------------

The 1.3 testbench is a patch to a copy of the locked testbench
(``eco/tb.patch``), run on the 1.3 vectors that the model writes with its
clipping monitor on. Besides comparing every status word with the model, it
adds up the clips of the data beats that it sees by output cycle and checks
flag 6 and the count of each packet against the window rule, and it can
raise ``scan_en``. Its run ``clips`` takes the place of ``tones``, whose
scenario it starts with, and then works every case of the plan's review:
clips in s - 4 to s - 1, clips whose events reach the status unit while a
packet is sent, packets four cycles apart, zero to two clips a beat, counts
of 127, 128 and 600, a request 700 cycles after the last clip, aborts by
configuration beats with clipped blocks in flight, a reset at the minimum
in mid-count, and shift mode with a count pending, followed by the reset
that shift mode needs. The gating bench of 1.3 (``eco/gating.patch``)
requires the status gate to pass every edge at which ``clip_event`` is
non-zero, in place of a wake, and its case ``gating_clips`` closes every gate
after clipped beats. The ECO layout and its figures against this plan are
in ``runs/eco_clip_monitor.rst``.

Release 1.4: the four-tap derivative
====================================

A chip whose links have longer reflections needs the tail the plan first
had, four taps and four delay lines. Release 1.4 adds that engine as a
derivative, ``req_engine_t4``, beside the two-tap engine, with the function
of release 1.3. It is laid out from synthesis on an outline of its own and
signed off as a level of its own (``signoff/req_engine_t4.toml``). Both
engines can stand in one chip, so the derivative's top module, netlist and
views carry its own name. Releases 1.2 and 1.3 are built as before, byte for
byte.

Design
------

``make`` builds the derivative's RTL in ``build/t4/src`` from committed
files: a copy of ``rtl/`` with the 1.3 patch (``eco/rtl.patch``), the top
renamed to ``req_engine_t4.v``, and ``t4/rtl.patch``, which renames the
module and sets ``TAIL_TAPS`` to 4 as its default. Nothing else changes.
The RTL was written for up to six taps, so the delay lines, the tap weights,
the tap enables, the pick and the sum all follow the parameter. The ports,
the clock, the modes, the 8 scan chains, the clock gates (one for each
memory clock pin, the two new delay lines' included) and the status fields
of 1.3 are those of the engine. The configuration's tap enables and the
adaptation's tail slots are four wide, as the interface gives them for four
taps. Latency stays 135 cycles, the segment time 2,117 and the adaptation
time is bounded as before.

The layout flow runs on the copy in ``build/t4`` with the engine's scripts.
``t4/config.mk`` includes the engine's settings and changes only the names,
the outline, the pin placement and the spare cells.

Four-tap sum
~~~~~~~~~~~~

Each output lane adds the main path's value, one product per tap and the
rounding half in two levels of three-input adds (``req_tail_sum``), then
rounds and saturates from a flop. At two taps the first level adds the main
value and both products in one group, and the second group holds only the
rounding half. At four taps the second group adds the third and fourth
products and the half, which is the same depth as the first group, and the
second level still adds two partial sums. The cycles and the latency are
therefore those of two taps. The sum is 26 bits wide in Q11. The main value
moves up by 8 bits (at most 2^23 in magnitude) and four 8 x 12 products
add at most 2^21, so no add can wrap and saturation sees the exact sum.

The first placement at four taps in release 1.0 missed by 60 ps on the
tail's one-cycle products (``runs/first_placement.rst``). Synthesis now times
cells 5% late, and at the derivative's first placement the products no
longer show among the worst paths. The worst was the tail's read pointer
(-112 ps before any repair), loaded from the bin stage's segment tag across
about 150 um, through the base-table mux and a ripple add. Repair after the
clock tree closes it with the same margins as at two taps, so no RTL change
is needed.

Cost of two taps
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``req_engine`` with the 1.3 patch
     - ``req_engine_t4``
     - Two taps
   * - synthesized cells
     - 60,992
     - 64,911
     - +3,919
   * - registers
     - 15,689
     - 16,243
     - +554
   * - cell and memory area (um^2, synthesis)
     - 14,976
     - 16,024
     - +1,048, of which 562 for the two register files
   * - macros
     - 6
     - 8
     - +2 register files

Each tap brings a register file, a delay-line read port with its pointer and
window, a 12-bit weight with its shadow, two 8 x 12 multipliers and a third
of an add group. On the 1.2 workload (``make workload-power``, memories at
their typical views) each register file drew 1.37 mW and the tail unit 1.78
mW with two taps, of which about 0.6 mW a tap, so we expect about 4 mW more
on the workload and under 0.3 mW more at idle, where the delay lines' clocks
stop. The sign-off's power and the static IR analysis count the stated 1.5
mW for each register file instead, as they did for the engine.

Outline
-------

The outline follows the engine's rule: a 2:1 rectangle, long side east-west,
54% utilization of the placed design with the memories counted, and 1.08 um
margins. For the engine the placed design asked for 16,614 / 0.54 = 30,767
um^2 of core, and the core is the largest 2:1 size of whole rows within it,
459 rows by 4,590 sites (30,717 um^2, 54.1%). The derivative's first
placement ran in the outline of the four-tap estimate (a core of 4,750 sites
by 475 rows) and filled it with 17,810 um^2 of cells, taps and memories
(``make t4-check-floorplan``). At 54% that asks for 32,981 um^2, 475.6 rows
at 2:1. The largest 2:1 core within it is again 475 rows by 4,750 sites,
256.50 x 128.25 um (32,896 um^2, 54.1%), in a die of 258.66 x 130.41 um,
33,732 um^2, just under the 33,740 um^2 of the estimate. The next size, 476
rows, would be 53.9% full, marginally nearer to 54%, but larger than the rule
allows and than the estimate. The spare cells below add 95 um^2, so the
placed design fills 54.5% (``make t4-check-floorplan`` on the release
layout).

Floorplan
---------

The memories fix the columns as in the engine, and ``flow/macros.tcl``
places them by query. The four delay lines stand in the north-east corner
as two facing pairs, each pair's pins towards a 15 um channel, from the east
edge in: line 3 (R0) at x = 249.2 um, line 2 (MY) at 225.9, line 1 (R0) at
217.5 and line 0 (MY) at 194.1, all 33.6 um tall under the north edge. The
adaptation memories stand back to back with them to the west, as in the
engine: working memory B (R0) at 177.4, working memory A (MY) at 140.7 facing
it across a 20 um channel, the response memory (R0) at 124.0 and the capture
memory (MY) at 87.3 facing it across the other channel. The centre column
therefore runs from x = 87.3 to 194.1 um and the east column, 63 um wide,
holds the delay lines over the tail, which is twice the engine's 31.7 um.

The pins follow the engine's rule on the new outline (``flow/pins.tcl``),
since no top routes to this block yet: ``clk`` at x = 3 um on the south
edge, ``rst_n`` and ``scan_en`` at 8 to 40 um, the scan pins in the order
of the chains along the south edge, each under its chain's first or last
flop once the chains are stitched (``SCAN_PINS_AT_CHAINS``), ``in_*`` on the west edge between 20
and 80% of the height, ``out_*`` on the east edge between 25 and 60%, under
the delay lines and beside the tail, and ``err_*`` on the north edge over
the capture memory's channel.

The unit regions are sized by ``flow/regions.tcl`` from each unit's cell
area at the density of 0.62, as in the engine, and come out as follows
(first placement).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (um^2)
     - Region (um^2)
     - Boxes, x and y (um)
   * - ``intake``
     - 291
     - 466
     - 1.1-13.1, 81.5-120.4
   * - ``fwd_fft``
     - 1,988
     - 3,201
     - 13.1-86.2, 44.3-88.0
   * - ``bin_stage``
     - 2,703
     - 4,362
     - 17.7-105.0, 1.1-44.3 and 105.0-158.4, 1.1-12.2
   * - ``inv_fft``
     - 2,207
     - 5,783
     - 195.2-257.6, 1.1-68.3 and 158.4-195.2, 1.1-44.3
   * - ``tail``
     - 1,015
     - 1,635
     - 195.2-257.6, 68.3-94.5
   * - ``adapt``
     - 2,961
     - 4,776
     - 105.0-123.0 and 158.4-176.4, 44.3-129.3; 105.0-158.4, 12.2-44.3

The tail's strip spans the whole east column under the delay lines, 26 um
high, and the inverse transform takes the rest of that column at 38%, since
the regions are laid out from the east edge and the column is wider than it
needs. Its surplus lets the tree and repair buffers of the east end stand
near their loads. The write stream of the delay lines crosses the centre
column as in the engine, in one registered hop over the memories on M6: its
first stage stands with the intake and its second in the tail's strip, from
where it fans out into the two channels between the delay lines.

Clock tree
----------

The tree is built as in the engine. Each memory clock pin has its own clock
gate: the register files have a read and a write clock each, so the eight
memories have 12 clock pins, against 8 in the engine. The gates come off the
tree before it is built and are placed beside their pins, each with a BUFx12
that drives its pin, and hang on the register tree one level above the
nearest leaf, so that a memory is clocked with the flops beside it, as in
the engine. The four delay lines' eight gates share the leaves of the
north-east corner. ``make
t4-check-clock-tree`` measures insertion and skew at SS and FF over every
clock pin, the 12 memory pins and the spare flops included, against 350 ps
and 80 ps. The figures of each level are in the table of the section "Clock
tree through the gates".

Power grid
----------

The grid is the engine's (``flow/pdn.tcl``). Every register file gets the M7
straps at 2.7 um with a connection to M8 that the engine's two delay lines
needed, so the north-east corner carries four of them in 64 um. The static
analysis charges each register file 1.5 mW, 6 mW in that corner against 3
in the engine, beside the working memory's 2.5 mW. The engine dropped 0.8%
a rail with the same straps, so we expect about 1% at the corner, within the
2% limit. The sign-off's static analysis of the layout gives 0.77% (5.38 mV)
on ``VDD`` and 0.70% on ``VSS``, worst at a clock buffer at the mouth of the
capture memory's channel (x = 105.6 um, y = 46.2 um) and not at the delay
lines, which their own M7 straps feed.

Scan
----

The flops are scan flops stitched by location into 8 chains of 2,030 or
2,031 flops (16,241), within one flop of each other. The spare flops are not
on a chain.

Spare cells
-----------

A functional change without spare cells rewrote base layers in 42 rows in
release 1.3. The derivative carries spare cells, so that a later change of
the same size can be made in metal alone. They are 40 clusters on a grid of
8 columns by 5 rows over the core (32.1 um by 25.7 um apart), each with the
same mix:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``INVx2``
     - 3
     - inverters, and the select of a mux
   * - ``BUFx4``
     - 2
     - repeaters
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - general logic
   * - ``AOI21x1``, ``OAI21x1``
     - 2, 1
     - AND-OR and OR-AND
   * - ``AO22x1``
     - 2
     - a 2:1 mux with an inverter for the select (the kit has no mux cell)
   * - ``XOR2x1``
     - 1
     - parity, compare and add
   * - ``SDFHx1``
     - 2
     - scan flops
   * - ``TIELOx1``
     - 3
     - tie cells, one for every six spares

That is 680 spare cells (0.94% of the routed cells) and 120 tie cells, 95
um^2. ``flow/spare_cells.tcl`` adds them after global placement, once the
scan chains are stitched and the unit regions released, so no spare flop
joins a chain. A centre that falls on a memory or in a channel without rows
(those between the delay lines) moves to the nearest free rows, a channel
beside it or the band under it. Every input is tied low, a tie cell for
every six spares so that no tie drives more than 16 pins, and every output
is left open. The gates and the tie nets are dont_touch, so repair leaves
them as they are.
The flops are left free, because the tree builder stops on a dont_touch
sink. Their clock is ``clk``, so the tree reaches them and a later change
finds them clocked, and with D, SI and SE tied low they hold 0 after the
first edge in functional and in shift mode, with QN at 1. They are not on a
chain, and nothing reads them, so reset and shift are unchanged. The chain
check counts a flop whose SE is tied as a spare, and the equivalence of the
routed netlist with the RTL sees the spares as logic that drives nothing. A metal-only change
reaches a cluster within 30 um (Manhattan) from any point of a row, which
``make t4-check-spares`` measures on the layout together with the mix and
the ties.

Verification of the derivative
------------------------------

The derivative's testbench is the locked testbench with the 1.3 patch and
``t4/tb.patch``, run on vectors that the model writes at four taps
(``tests/cases/generate.py --taps 4``). Every run of the 1.3 bench runs at
four taps, and the vectors add reflections in all four tail slots at
delays over 33 to 543 with the ends, two reflections at neighbouring delays,
each slot's tap enable alone and changing between segments, and picks that
move among four taps. The sign-off runs the bench on the RTL and the
netlists of the derivative, with its own mutant draw. Its six survivors are
the engine's six statements, and the three proofs among theirs that build
the adaptation unit run again at four taps (``make t4-formal``).

Release 1.5: the set-applied flag as a metal-only ECO
=====================================================

A top that runs the four-tap engine must know when adapted coefficients
reach the output stream, and flag 0 of a status packet only says that a set
is complete. Release 1.5 adds event flag 7, set applied, to status beat 0 of
``req_engine_t4`` (the rule is in :doc:`interface`, Status packets). The
change is made in metal on the routed 1.4 database: the cells of 1.4 stay
as they are and where they are, and the new logic takes spare cells that
1.4 placed for this purpose. Releases 1.2, 1.3 and 1.4 are built as before,
byte for byte, and the new level is ``req_engine_t4_eco``.

Logic
-----

The tail switches its active set (``u_tail.active_set``) at the first pair of
a segment whose set differs, five cycles before that block's first output
beat. A clip reaches the status unit one cycle after its output beat, so the
switch is delayed by six flops to arrive as the event of the same beat, and
the event is the exclusive OR of the last two (``applied_delay[4]`` and
``applied_delay[5]`` in ``req_status``). A level is delayed rather than the
switch pulse, so a stopped tail clock can never repeat an event.

The pending flag ``applied_pending`` collects events until a packet takes
them. The status unit decides on a packet in cycle s - 2 and holds beat 0
in ``status_data`` during s - 1, the cycle in which it reads its counters
(``count_read``). The flag therefore collects through s - 2, is ORed into
bit 7 of beat 0 on the way from ``status_data`` to the output register
during s - 1, and restarts there from the event of s - 1. Events up to
port cycle s - 3 thus join the packet and later ones the next, as for clips.
The seven flops run on the free clock, because that is where the spare flops
are clocked, and they are not behind the status unit's gate.

The spare flop (``SDFHx1``) has no reset pin, so the reset enters through
the data input: ``applied_pending`` loads 0 while the logic's reset is high.
The delay flops have no reset. The tail's active set resets to 0 in the
first cycle of the logic's reset, the six flops follow it within six
cycles, and any event that the change makes arrives while the reset still
holds the pending flag at 0, since the shortest reset holds the logic in
reset for at least 16 cycles. From a start of X, the delay flops are known
seven cycles into the logic's reset, and the pending flag one cycle in.

In gates, with each register's value inverted on its scan flop's QN, as
synthesis maps them, the change takes 16 spare cells:

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare kind
     - Function
   * - ``applied_delay[0]`` to ``[5]``
     - 6 ``SDFHx1``
     - delay line; the first takes ``active_set`` from an inverter that the
       tail already has, each later one the previous QN through an inverter
   * - 5 inverters
     - ``INVx2``
     - between the delay flops
   * - event
     - ``XOR2x1``
     - exclusive OR of the last two QN outputs
   * - hold
     - ``NOR2x1``
     - the pending flag (QN) NOR ``count_read``
   * - next pending
     - ``AO22x1``
     - (event AND not reset) OR (hold AND not reset), into the D pin
   * - ``applied_pending``
     - ``SDFHx1``
     - pending flag
   * - merge
     - ``AO22x1``
     - (status bit 7 QN AND not ``count_read``) OR (status bit 7 QN AND
       pending QN); it replaces status bit 7 at the one gate of the output
       mux that leads to ``u_tail.out_data[7]``

The nets that the new gates read (``active_set`` inverted, ``count_read``
in both polarities and the logic's reset) are found in the layout by their
function over the registers, with random patterns, and the one with a pin
nearest the new load is taken, so that each new branch is short.

Spares
------

``scripts/spare_eco.py`` takes each gate from the nearest cluster that
still has a free spare of its kind, looking from the gate's own place. The
pending flop looks from the status unit's control flops (around x = 128 um),
the logic from the flop that it drives and the merge from the gate that it
feeds, each within 30 um (Manhattan), the reach of the spare-cell plan. The
delay flops form a path: they take the free flops within 15 um of the line
from ``active_set`` (x = 200 um) to the status unit, from a reach before
its east end to a reach past its west end, in their order along the line.
Where a kind runs out within reach, the stage stops and names the gate. On
the 1.4 layout it takes:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Centre (um)
     - Spares taken
   * - ``spare_6_2``
     - 212, 65
     - ``applied_delay[0]`` and ``[1]``, 1 inverter
   * - ``spare_5_2``
     - 174, 65
     - ``applied_delay[2]`` and ``[3]``, 2 inverters
   * - ``spare_4_2``
     - 136, 65
     - ``applied_pending``, ``applied_delay[4]``, 1 inverter, the XOR, the
       NOR and both AO22
   * - ``spare_3_2``
     - 117, 65
     - ``applied_delay[5]``, 1 inverter

The delay line's hops between clusters are 34, 36, 22 and 19 um by
half-perimeter, every other logic net is under 5 um, and the new loads on
existing nets (``active_set``, ``count_read`` in both polarities, the
reset, status bit 7) add branches of a few um to nets of up to 92 um. The
scan links make the new flops' output nets longer, up to 169 um (below).

Scan
----

Full scan stays full: each used flop joins a chain, its SE on the scan
enable net of the nearest chained flop and its SI behind a chained flop
whose output goes straight to the next scan input. The spare flops hang at
the ends of the clock tree, and at FF their clocks arrive up to 34 ps after
the flops near them. The first trial took the nearest flop as the one
before and missed hold on two new links by up to 7.6 ps, and a second one,
which allowed a flop 10 ps early, still missed by up to 7.6 ps on links of
2 to 4 um, because the derates count the skew about twice. The stage
therefore takes the nearest flop, within 80 um, whose clock arrives no
earlier than the new flop's at FF, read from the 1.4 parasitics since no
clock net changes, or else the latest one there, and it prefers a chain
that has no new flop yet. Each of seven chains then takes one flop: they
hold 2,030 to 2,032 flops, against 2,030 and 2,031 in 1.4.

A chain's output is inverted when it holds an odd number of flops, since
the kit's scan flops have only QN. Chains 1 to 6 change parity, so a top's
1.4 patterns must be generated again from the 1.5 netlist (the integration
notes give the lengths). The new links run up to 80 um to their anchors,
which makes the used flops' output nets 22 to 169 um long. They shift at
100 MHz, and the sign-off's slew and capacitance checks cover them.

Shift mode leaves the new flops with what the chains shifted in, like every
other register, so the engine must be reset after shift mode before flag 7
is valid (interface, Reset).

Routing and timing
------------------

The stage reconnects the pins, takes the wires off every net whose pins
changed, and routes those nets again incrementally: the 21 nets of the
plan, the scan enable nets and scan links that gain or lose a pin, and the
tie nets of the used spares, at most 50 nets (42 on the 1.4 layout, of
which the sign-off finds 41 with new wires). No
cell is added, removed, moved or resized, and the fill stays. The stage then
times every path into the used flops, out of them and through the merge at
each corner, and stops if one holds less than the ECO's margin of 2 ps.
The new paths are short against the period (routed, functional mode, from
the stage's own timing):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - status bit 7 through the merge to ``out_data[7]``
     - +305.0
     - +145.6
     - +619.7
     - +60.0
   * - into the used flops (D and SI), ``active_set`` to
       ``applied_delay[0]`` included
     - +518.6
     - +35.9
     - +732.5
     - +8.7
   * - out of the used flops
     - +609.6
     - +52.7
     - +784.4
     - +20.3

The thinnest is ``active_set`` into ``applied_delay[0]`` at FF: the tail's
flop sits on a gated branch whose clock arrives about 30 ps before the
spare's.
In shift mode, timed with the scan flops' SE pins held high as the sign-off
times that mode, the paths into the used flops hold +45.5 ps at SS and
+17.8 ps at FF, those out of them +52.7 and +20.3 ps, and every new path has
more than 9.6 ns of setup. The sign-off times every path in both modes at SS
and FF.

Verification of release 1.5
---------------------------

The model gives flag 7 (``set_applied_flag`` in ``model/engine.py``), and
``tests/cases/generate.py --release 1.5 --taps 4`` writes every case with it.
Its ``set_applied`` case starts with the four switches of ``tail_moves`` and
adds a switch whose first beats are lost in a reset, the first switch after
a reset in a beat that clips and with a status request in the same cycle, a
switch just after an underrun packet, a switch in the first block after a
segment aborted before its first block, a reset with the flag pending and a
reset in mid-packet. ``t4eco/tb.patch`` makes the bench check flag 7 of
every packet against the vectors in a message of its own. On the 1.4 RTL
and on the routed 1.4 netlist the run fails at the first packet that
reports a switch (``make check-t4eco-bench-fails`` and
``check-t4eco-bench-fails-netlist``), and six hand mutants of the new logic
each fail it (``make check-t4eco-mutants``).

A set applies at the first of a block's 16 data beats, and a packet never
overlaps data beats, so at the ports an event is never within s - 15 to
s + 3 of a packet, and two sets never apply between two packets. The status
unit's own bench (``tests/unit/status/applied_tb.sv``, ``make
check-status-applied``) drives ``req_status`` alone and puts an event in
each cycle from s - 6 to s + 5 of a packet, two between packets, one during
a packet, one with a clip and several around resets. A copy whose pending
flag clears a cycle late passes the top-level bench, since no event comes
that close to a packet there, and fails this one at the event in s - 2.

The equivalence of the ECO layout is proved against the 1.4 synthesis with
the patch's register cones copied in from the synthesis of the patched RTL
(``make t4eco-reference``). The synthesis of the whole patched RTL builds
the multipliers of the adaptation unit and the forward transform
differently, and a proof of the layout against it left 85 of their product
registers undecided. The random-pattern check of ``make t4eco-check-edits``
compares the layout with that whole synthesis at every register.

Release 1.6: the 1.1 GHz grade
==============================

A top that runs its ADCs at 61.6 GS/s instead of 56 needs the four-tap
engine at 1.1 GHz. Release 1.6 adds that speed grade, level
``req_engine_t4_1100``, with the cycle behaviour of release 1.5: latency 135
cycles, segment time 2,117 cycles and adaptation time 15,677 cycles, on the
same vectors. Only the functional clock is faster (909 ps). The port
budgets stay absolute (450 ps in and out, 550 ps on the error return),
because the top's launching flops and wires do not get faster, so the whole
gain is taken inside the block. Shift mode stays at 100 MHz.

The grade is a new layout from synthesis of the 1.5 function, with flag 7
in the RTL (``t4eco/rtl.patch``) and not in spare cells. It keeps the 1.4
outline, pins and pin order, so that a top can place either grade in the
same slot, and it carries the spare cells of 1.4. The top module keeps the
name ``req_engine_t4``: the grades differ only in their views, and a top
chooses one by its LEF, Liberty and GDS, with no change to its netlist.
One chip therefore holds one grade of the four-tap engine, never both. That
costs nothing, since the 1.1 GHz grade also meets every timing of the 1.0
GHz one.
Releases 1.2 to 1.5 are built as before, byte for byte.

Timing of the 1.5 layout at 909 ps
----------------------------------

We timed the routed 1.5 layout, as it stands, with the grade's functional
constraints (``constraints/req_engine_t4_1100_func.sdc``, the 1.5
constraints with a 909 ps period) on its SS parasitics (``make
grade-classes-t4eco``, ``scripts/path_classes.tcl``). Setup misses by
49.2 ps at 353 endpoints. Every failing path but one runs inside one unit,
from register to register, and each is a one-cycle arithmetic stage of 20 to
31 cells. The one port path that fails is the intake's configuration load
(last row). No output, error-return, clock gate enable, bin bank load or
memory path fails.

.. list-table::
   :header-rows: 1

   * - Path class
     - Failing endpoints
     - Worst slack (ps)
     - Cells on the worst path
   * - ``fwd_fft`` stage-3 constant products (``product_re``, ``product_im``)
     - 8
     - -49.2
     - 28
   * - ``bin_stage`` bin multiplies (``u_multiply0``, ``u_multiply1``)
     - 38
     - -41.7
     - 25
   * - ``tail`` products (8 x 12)
     - 31
     - -38.8
     - 24
   * - ``inv_fft`` butterflies and rounding
     - 10
     - -37.5
     - 26
   * - ``adapt`` NLMS multiplier (``u_multiply``)
     - 41
     - -35.9
     - 25
   * - ``inv_fft`` twiddle multipliers
     - 56
     - -34.3
     - 25
   * - ``fwd_fft`` twiddle multipliers
     - 41
     - -34.0
     - 22
   * - ``bin_stage`` split and merge twiddle products
     - 58
     - -33.2
     - 25
   * - ``bin_stage`` split and merge sums
     - 8
     - -29.9
     - 22
   * - ``adapt`` transform multiplier (``u_fft.u_multiply``)
     - 48
     - -28.3
     - 25
   * - ``tail`` sums
     - 3
     - -19.6
     - 26
   * - ``adapt`` NLMS power compare
     - 4
     - -16.9
     - 24
   * - ``fwd_fft`` butterflies and rounding
     - 6
     - -14.4
     - 22
   * - ``intake`` configuration load from ``in_data``
     - 1
     - -2.7
     - 10

The worst path shows the budget. It launches at 269.6 ps of clock arrival,
and the capture flop's clock arrives 36.5 ps earlier, of which reconvergence
pessimism gives back 28.8 ps. The launch flop (an LVT ``SDFHx2`` driving
nine loads) takes 95.7 ps, and 28 cells, 19 of them LVT, take 808.4 ps. A
register-to-register stage therefore has 909 - 30 (uncertainty) - 16
(setup) - 8 (this path's skew) = 855 ps for the launch flop and its logic at
SS, with 5% late derate on both, which is (855 - 95.7) / 28 = 27.1 ps a cell.
The path's cells average 28.9 ps, so they must get about 6% faster. About two thirds of the cells on these paths are LVT. With the
19 LVT cells of the worst path swapped to their SLVT versions in place, the
path meets with 28.7 ps to spare (+78 ps), and the same swap takes the worst
tail product (``product_first[18]``) from -38.8 to +42.5 ps (18 cells). The
classes therefore close by Vt, with no change to the logic, if the cells
that need it can take SLVT within the cap. The NLMS multiplier has the
least headroom: its worst path reaches only -0.1 ps with its own 12 LVT
cells swapped, and closes once the LVT cells of its neighbouring paths are
swapped too.

Plan
----

Each class is fixed at its cause, which is the delay of its cells, and
the fix is the same for all of them.

Synthesis
  The 1.5 RTL is synthesized with the grade's constraints, so the mapper
  builds the products and adds for 909 ps and takes SLVT cells where they
  are needed, as it did at 1.0 GHz (``SYNTH_VTS`` stays LVT and SLVT).

Vt
  Every unit's data path may take SLVT in synthesis and repair, the flops
  included, over whole cones rather than one path at a time. Clock buffers
  stay SLVT and the memories, taps and ties as they are. On the 1.5 layout
  at 909 ps, the worst paths to the failing endpoints hold 1,946 distinct
  LVT cells, and swapping in rounds until every endpoint has the repair's
  10 ps of margin takes 2,385 swaps, which would raise the SLVT share from
  9.2% (6,708 of 72,579 cells) to 12.5%. Synthesis of the 1.5 RTL at 909
  ps maps 8,687 SLVT cells of 65,090 (13.3%), against 8,436 at 1.0 GHz. We
  therefore expect 13 to 16% after repair, well under the 28% cap.

Sizing
  The repair after the clock tree sizes the cells of each path that has
  less than its 10 ps setup margin, as in 1.4. Larger launch flops gain
  little: an SDFHx4 SLVT launch flop gains 0 to 14 ps over the 15 classes,
  and under 0.5 ps in 12 of them.

Unit regions
  Unchanged. The failing paths stay within one unit, and the unit regions
  and the floorplan of 1.4 keep each unit's multipliers together.

Clock tree
  Built as in 1.4, with no useful skew: the tree builder keeps its skew
  bound and the repair does not move clock arrivals. The 1.5 tree had
  323.2 ps of insertion and 49.4 ps of skew at SS with every memory clock
  pin counted, within the 350 ps and 80 ps of the clock check.

RTL
  No change is planned. RTL may be retimed within a pipeline stage or
  rebalanced between stages, never by a cycle more, and each change goes
  in ``t4_1100/rtl.patch``, which ``make`` applies after ``t4eco/``, with
  the report line that calls for it. If a class still fails at placement
  after Vt and sizing, its candidates are: in the complex multipliers
  (``req_cmul``, which the NLMS multiplier, the transform twiddles and the
  bin stage use), each partial product split at the middle of its second
  operand, with the halves added in the combine stage ahead of its adder;
  in the stage-3 constant product, the select between the diagonal product
  and the bare term moved into the ``combined`` register's stage; in the
  tail products, the same split as in the complex multipliers.

Other paths at 909 ps
---------------------

Shadow-coefficient load
  The bank swap stays a one-cycle load through the gated clocks of
  ``u_bin_stage.u_bank``, from replicated swap flops near the bin stage.
  On the 1.5 layout at 909 ps the loads of the active bank have 259 ps of
  setup slack, and the bin stage's gate enables 478 ps. The block-stage
  enables and the swap gates sit in the bin stage's region, far from the
  south-west clock entry, and the tree balances them with the rest.

Error return
  ``err_*`` arrive 550 ps after the mean clock arrival, which leaves
  909 - 550 - 30 = 329 ps inside. The late derate on the reference
  latency and the early derate on the capture flop's clock take 16 ps of
  that, and setup another 16.5 ps, so 296 ps are left from the pin to the
  flop. On the 1.5 layout the port buffer and the four hold buffers that
  hold at FF needs take 219 ps, and the worst error flop has 77 ps of
  setup slack. The port
  flops stay at the north edge beside the pins, and the hold repair keeps
  its port uncertainty of 18 ps.

Intake and output
  The worst intake path, ``in_data`` to ``u_intake.cfg_offset``, misses by
  2.7 ps through ten cells and is fixed by sizing. Outputs leave from flops
  with 192 ps of slack at 909 ps, ``in_ready`` with 242 ps.

Clock gate enables
  The enables are timed against each gate's clock by ``make
  grade-check-gating-timing``. At 909 ps on the 1.5 layout the worst
  setup slack is 344 ps, at the write gate of delay line 2.

Hold at FF
  1.5 holds with 6.1 ps at FF. An SLVT flop also shortens every path that
  it launches, its scan link included: with the swaps above, 951 hold
  endpoints at FF lose more than 0.5 ps, and scan links between swapped
  product flops lose up to 9 ps (``u_adapt.u_multiply.ii[23]`` to
  ``ii[28]``, from 24.0 to 15.1 ps). The worst hold at FF stays at 6.1 ps on
  that layout. The hold repair after the tree and after routing works with
  the margins of 1.4 (6 ps before routing, 2 ps in the routed ECO, 26 ps
  for memory inputs, 18 ps for port registers), and the run record gives
  the hold of the links out of SLVT flops.

Shift mode
  Unchanged: 10 ns and the same chain rules. The grade's shift constraints
  (``constraints/req_engine_t4_1100_shift.sdc``) differ from the engine's
  only in the bound on the reset's release, one period of the grade's
  functional clock (909 ps).

Spare cells
  The 40 clusters of 1.4 (680 cells) are placed by ``flow/spare_cells.tcl``
  as before. The spare flops stay on the free clock, as in 1.4 and 1.5.

Pins
  The grade places its pins from the abstract of release 1.5
  (``views/t4eco/req_engine_t4.lef``, which is the 1.4 abstract byte for
  byte) through ``flow/frozen_pins_t4.tcl``, generated by
  ``scripts/frozen_pins.py``. The scan chains are stitched by location as
  in 1.4, and their ends are joined to the fixed scan pins.

IR drop
  The static analysis charges 1.65 mW to each 128x64 and 256x64 memory and
  2.75 mW to each 256x128, 10% more than at 1.0 GHz. The logic draws about
  10% more dynamic power and SLVT leaks more, so from the 0.77% of 1.5 we
  expect about 0.9% on the worst rail against the 2% limit.

Power
  1.5 draws 73.67 mW on the workload and 3.57 mW at idle. At 1.1 GHz the
  dynamic part grows by the clock, about 81 mW on the workload, and the
  extra SLVT cells add leakage, which shows most at idle. The energy per
  segment stays about the same, since the segment takes the same cycles.

Verification
  The grade runs the 1.5 testbench (``t4eco/tb.patch``, locked) on the 1.5
  vectors, on the RTL and the routed netlist, and the sign-off checks
  latency, segment and adaptation time in cycles. Equivalence runs against
  the grade's own synthesis of the whole patched RTL, which is the next
  trial of the 85 product registers that stayed undecided in 1.5.

Layout of the grade
-------------------

``make grade-gds`` builds the grade in ``build/t4_1100`` with the flow of
1.4 and the settings of ``t4_1100/config.mk``. The first placement missed by
80 ps, because timing-driven placement kept resizing that turned 3,220 of
the cells that synthesis had mapped to SLVT back to LVT, and because no
setup repair ran before the clock tree. The grade's placement therefore
keeps the synthesized cells (``GPL_KEEP_OVERFLOW = 0``) and repairs setup at
the placement estimate with the 10 ps margin of the later repairs
(``flow/place_repair.tcl``). It then places with +6.8 ps, routes globally
with no overflow, and routes with +35.5 ps of setup at SS and +5.7 ps of
hold at FF. The RTL fallbacks above were not needed. The layout has 74,596
cells, 14.5% of them SLVT, in the 1.4 outline at 56.2%, and its LEF abstract
is the 1.5 abstract byte for byte. The runs are recorded in
``runs/speed_grade_1100.rst``.

Levels
======

Each design is flat, with no hardened partition, so each levels check has
nothing to judge. There are five sign-off configurations, one a level:
``signoff/req_engine.toml`` for the engine of release 1.2,
``signoff/req_engine_eco.toml`` for its ECO of release 1.3,
``signoff/req_engine_t4.toml`` for the four-tap derivative of release 1.4,
``signoff/req_engine_t4_eco.toml`` for its metal-only ECO of release 1.5,
and ``signoff/req_engine_t4_1100.toml`` for its 1.1 GHz grade of release
1.6. The grade's frozen table holds its ports, pins, pin order and outline
to the routed 1.5 layout, whose DEF is the start, since the sign-off cannot
read the layout tool's database.
