===========================================
Tail bench: segment of the largest products
===========================================

The tail's unit bench has a segment in which every tap multiplies samples of
-128 by a weight of -2048. Its first version loaded that set after the
segment's first history beat and failed. We ran that version once more at
four taps (seed 1) with a waveform dump, to see whether the fault lies in the
schedule or in the RTL. The bench was built with its usual Verilator line
plus ``--trace`` and a small module bound into ``tb_req_tail`` that dumps
everything below it, and the VCD was read back cycle by cycle. Cycles below
are lines of ``stimulus.txt``, as the bench prints them.

The run
=======

The run ended with 67 mismatches, every one in the largest segment::

    cycle 6822: got set 0 valid 1 status 0 data 7f0a, expected set 0 valid 1 status 0 data 7f7f
    cycle 6824: got set 0 valid 1 status 0 data 7f2e, expected set 0 valid 1 status 0 data 7f7f
    ...
    4 taps, 11649 cycles: 9443 data beats, 20 status beats, 6508 reads, 1 read-ahead words dropped
    [116495] %Fatal: tb_req_tail.sv:196: Assertion failed in tb_req_tail: FAIL: 67 errors

The bench prints only its first 20 mismatches, and these end in block 4. In
the dump the wrong outputs run from cycle 6822 to 6900, which is blocks 3 to
7 of the segment (its first pair is at 6768). The schedule around the
segment was as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 6569
     - ``dl_start`` of the segment, tagged with set 0 (sequence 2), while the
       active set is 1
   * - 6570
     - ``write_start``, where each tap places its block word with the
       delays of the set being tagged
   * - 6639 to 6642
     - shadow writes of set 0, slots 0 to 3 (delays 33 to 36, weights
       -2048)
   * - 6705
     - ``early_seg``, where the read pointers are set from the delays
   * - 6768
     - ``y_seg`` and the switch to set 0
   * - 6770
     - ``dl_start`` of the next segment, whose history is written in cycles
       6771 to 6842

What the trace shows
====================

At ``write_start`` the segment's tag differs from the active set, so every
tap takes ``write_delay_words`` from its shadow delay. The shadow still held
set 1 (delays 512, 543, 33 and 77), because set 0 was written 70 cycles
later. The block words therefore started 60, 63, 0 and 5 words below where
delays 33 to 36 put them. The read pointers were set at ``early_seg``, when
the shadow already held 33 to 36, so the segment's own reads were addressed
correctly and blocks 0 to 2 came out right. After the switch every tap ran
with its new active delay (33 to 36) and a weight of -2048, in blocks 3 and 4
as in the rest, so no product used a wrong weight.

The damage came through ``last_word``. At the end of the segment it stood at
76, 70, 68 and 58 instead of 8, 5, 68 and 63, and the next segment wrote its
72 history words from ``last_word + 1`` on. On taps 0, 1 and 3 these writes
landed on words that the largest segment had still to read. Tap 0 first read
such a word in cycle 6811 (word 116, written in 6810), tap 1 in 6816 (word
114, written in 6814) and tap 3 in 6877 (word 59, written in 6771). Tap 2 was
not hit, because delays 33 and 35 both come to four words.

Counted per block of 32 operands, tap 0 used 7 wrong ones in block 2, 31 in
block 3 and 32 in each later block. Tap 1 used 30 in block 3 and 32 after,
and tap 3 used 4 in block 6 and 32 in block 7. Block 2 still matched, because
each tap adds 128 to an output whose main path gives -128, so at four taps
one wrong tap leaves the sum at 129 or more and it still saturates. The
outputs go wrong once taps 0 and 1 are both wrong, which is block 3. The same
schedule failed at two taps (84 mismatches, from cycle 6817) and at six (44
mismatches), but those runs were not traced.

.. list-table:: Largest segment at four taps, first version against the current bench
   :header-rows: 1

   * - Signal
     - First version
     - Current bench
   * - shadow writes of set 0
     - 6639 to 6642
     - 6562 to 6565
   * - ``write_delay_words`` at 6570, taps 0 to 3
     - 64, 67, 4, 9
     - 4, 4, 4, 4
   * - ``read_delay`` at 6705
     - 33, 34, 35, 36
     - 33, 34, 35, 36
   * - ``last_word`` at the next ``write_start`` (6771)
     - 76, 70, 68, 58
     - 8, 5, 68, 63
   * - first read of an overwritten word
     - 6811 (tap 0), 6816 (tap 1), 6877 (tap 3)
     - none
   * - output mismatches
     - 67, cycles 6822 to 6900
     - 0

Conclusion
==========

The fault is in the schedule, not in the RTL. The tail reads a new set's
delays from the shadow registers at the first history beat of the segment
tagged with it, at the early tag and at the switch. That is correct under
the rule of the specification (Coefficient sets), which makes the set
complete before that first beat. The first version tagged the segment with
set 0 in cycle 6569, while set 0 was only complete in 6642. With the set
loaded before the segment, as the current bench does, the same segment
passes at two, four and six taps.

The bench now stops at the first shadow write that falls between such a
first history beat and the switch to its set. ``make_vectors.py --late-set``
(``LATE_SET=1`` for ``run.sh``) keeps the first version's schedule, and
``make check-tail-schedule-fails`` expects the bench to stop on it::

    [66400] %Fatal: tb_req_tail.sv:144: Assertion failed in tb_req_tail: TAIL BENCH ERROR illegal schedule: shadow write to slot 0 in cycle 6639, once a segment tagged with set 0 took its first history beat (cycle 6569) and before the switch to that set

The stimulus that ``--late-set`` writes is the same, byte for byte, as the
first version's.

Not checked
===========

Only seed 1 at four taps was traced. The bench's rule covers the tail alone.
The bin stage's side of the schedule and the adaptation unit's own ordering
of shadow writes are left to their own benches. The RTL itself has no guard
against a late set and depends on the adaptation unit keeping the rule.
