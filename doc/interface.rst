=====================
Ports and registers
=====================

Everything the engine does is visible at its ports, and this page gives what
a testbench needs to predict every output beat to the cycle. Cycle c is the
clock period that ends with rising edge c. An input driven in cycle c is
sampled at that edge, and an output flop that changes at the edge shows its
new value in cycle c + 1.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south, west end
     - 1.0 GHz; 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous reset, active low, at least 16 cycles
   * - ``in_valid``
     - in
     - 1
     - west
     - a beat is offered
   * - ``in_kind``
     - in
     - 2
     - west
     - 0 history, 1 new data, 2 configuration, 3 invalid
   * - ``in_data``
     - in
     - 64
     - west
     - eight signed 8-bit samples, the oldest in bits 7:0; or a
       configuration word
   * - ``in_ready``
     - out
     - 1
     - west
     - a flop; a beat is taken in a cycle with ``in_valid`` and ``in_ready``
   * - ``out_valid``
     - out
     - 1
     - east
     - an output beat
   * - ``out_status``
     - out
     - 1
     - east
     - low for a data beat, high for a status beat
   * - ``out_data``
     - out
     - 16
     - east
     - data: two saturated signed 8-bit samples, the older in bits 7:0;
       status: one status word
   * - ``err_valid``
     - in
     - 1
     - north
     - an error beat
   * - ``err_data``
     - in
     - 16
     - north
     - e[n] in bits 7:0 and e[n + 1] in bits 15:8, signed 8-bit, for the
       output beat of samples n and n + 1; e[n] is the desired sample minus
       the output sample
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable; low in functional mode
   * - ``scan_in``
     - in
     - 8
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - scan chain outputs (inverting chains); 0 in functional mode until
       scan is stitched

Every port is synchronous to ``clk`` except ``rst_n``, and is driven by or
lands on a flop near its pin. ``in_ready`` never depends on ``in_valid`` in the
same cycle.

Intake
======

The intake is in one of three states. Idle: ``in_ready`` is high. A history
beat starts a segment, a configuration beat is applied, and a new-data or
kind-3 beat is a protocol error (counted, nothing else happens). History:
``in_ready`` is high until 72 history beats have been taken; any other kind
is a protocol error and aborts the segment. New data: the first take slot is
the cycle after the 72nd history beat and the others follow every four
cycles, 512 in all; ``in_ready`` is high in take slots only. In a take slot a
new-data beat is taken, a missing beat is an underrun, and any other kind is a
protocol error; both abort the segment. The intake is idle from the cycle
after the 512th take or after an abort.

Configuration beats are applied in idle only. A segment samples the tap
enables, the set number and its sequence number at its first history beat.
The step size and tap enables of an update are sampled when the update
starts, in the cycle of the window's last error beat, and a write in that
cycle applies to the next update. The error offset is sampled when a window
falls due. The capture interval is read at every first history beat. A count
of segments returns to 0 there once it has reached N - 1, and a segment
whose first history beat finds it at 0 is due.

Configuration registers
=======================

A configuration beat writes the register at ``in_data[63:56]`` with the value
in ``in_data[31:0]``. Bits 55:32 and unused value bits are ignored, and a
write to another address has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset
     - Meaning
   * - 0x01
     - step
     - 3:0
     - 4
     - NLMS step size mu = 2^-step
   * - 0x02
     - capture interval N
     - 11:0
     - 1
     - every N-th segment is due for capture; 0 is read as 1
   * - 0x03
     - freeze
     - 0
     - 0
     - no new windows while set; an update already running completes and is
       applied
   * - 0x04
     - tap enables
     - ``TAIL_TAPS``-1:0
     - all ones
     - a cleared bit makes that tail slot contribute 0
   * - 0x05
     - error offset D
     - 11:0
     - 64
     - cycles from an output beat to its error beat; 0 is read as 1
   * - 0x06
     - status request
     - none
     -
     - raises a status packet

Output stream
=============

The output beat of the new-data beat taken in cycle t carries its samples 0
and 1 in cycle t + 135 and samples 2 and 3, 4 and 5, 6 and 7 in the three
following cycles, with ``out_status`` low. Only complete blocks (four
new-data beats, 32 samples) produce output. Within a segment the output beats
form one unbroken run.

Status packets
--------------

A status packet is four consecutive beats with ``out_status`` high.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits 15:8
     - Bits 7:0
   * - 0
     - 0xA0, with the latest complete set number in bit 8
     - event flags
   * - 1
     - completed updates
     - skipped windows
   * - 2
     - discarded windows
     - protocol errors
   * - 3
     - underruns
     - clipped samples in bits 7:1 (from release 1.3), freeze in bit 0

Event flags: bit 0 update completed, 1 protocol error, 2 underrun, 3 status
request, 4 window skipped, 5 window discarded, 6 output clipped (from release
1.3), 7 set applied (from release 1.5, ``req_engine_t4`` only). The five event
counters are 8 bits wide, count from reset and stop at 255. The flags cover
the events since the previous packet.

From release 1.3, beat 3 bits 7:1 count the output samples clipped since the
previous packet, stopping at 127, and flag 6 is set when that count is not
zero. A sample is clipped when its rounded value lies outside -128 to 127
and the saturation replaces it, so a data beat clips zero, one or two
samples, and a clip is an event of its output beat's cycle. Clips raise no
packet. Releases 1.0 to 1.2 send zero in these bits.

From release 1.5, flag 7 reports that new coefficients reach the output
stream. Its event is the first output beat of a block computed with a
coefficient set other than the previous output block's. Sets apply only at
block 0 of a segment, so the event's cycle is t0 + 135, where t0 is the take
of the segment's first new-data beat. After reset the previous set is the
reset set (bins 1.0, tail weights 0), so the first set applied after a reset
is flagged too. A segment aborted before its first block completes produces
no output and no event, and the switch and its flag come with the next
segment's first block. Like clips, the event raises no packet, and it is
reported by the next packet that a raising event sends. Several switches
between two packets give one flag. Releases 1.0 to 1.4 send zero in bit 7.

Updates, protocol errors, underruns and status requests raise a packet. Let E
be the cycle of such an event: the offending beat's cycle, the empty take
slot, the status-request beat's cycle, or the cycle of the update's last
shadow write. A skip is an event of the due segment's first history beat. A
discard is an event of the cycle of the missing error beat, or of the abort
(the offending beat or the empty take slot). The packet's first beat is in the
first cycle s with s >= E + 3 in which none of s to s + 3 is a data cycle
already due (a take in cycle t makes t + 135 to t + 138 data cycles) and no
earlier packet is still being sent. A packet reports exactly the events of
cycles up to s - 3 that the previous packet did not report, clipped output
beats included, and the set number and freeze as they are after the writes and
the set completion of cycle s - 3 (a freeze write in s - 3 is shown in the
packet at s).

Error return
============

The window's errors are the 512 error beats in the cycles T0 + D to
T0 + D + 511, where T0 = t0 + 135 is the cycle of the window's first output
beat and t0 the take of the segment's first new-data beat. ``err_valid`` must
be high in each of them. Error beats at any other time are ignored.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - delay-line write and read of one word
     - cannot happen: reads lie at least 33 samples behind the newest write
       of their segment, and a new segment writes from the word above the
       previous segment's last read
   * - shadow write against the swap
     - cannot happen: the adaptation unit writes no shadow register until both
       the bin stage and the tail use its last set, and they swap only to a
       set that is complete
   * - capture against an update in progress
     - the window that falls due is skipped and counted; the capture memory
       stays reserved from a window's first history beat until its update and
       write-back end or it is discarded
   * - set completion and a first history beat in the same cycle
     - the segment keeps the previous set; a set applies only to segments
       whose first history beat is taken after the completion cycle
   * - a discard and a due window in one cycle
     - the window that falls due is skipped
   * - configuration beat against a running segment
     - it is a protocol error and aborts the segment (configuration is taken
       only while idle)
   * - status against sample beats
     - sample beats keep their fixed cycles; a packet waits for four free
       cycles, which a segment's gap always gives
   * - error beats outside a window
     - ignored, including beats in flight across a reset or an abort
   * - two events in one cycle
     - both are counted and flagged in the same packet
   * - an event while a packet is being sent
     - reported in the next packet if it is later than s - 3 of the current one
   * - clipped beats in s - 2 and s - 1 before a packet (from release 1.3)
     - counted and flagged in the next packet, never in both
   * - a set applied and a packet (from release 1.5)
     - cannot meet at the ports: a set applies at the first of a block's 16
       data beats, and a packet never overlaps data beats, so the event lies
       at s - 16 or earlier, or at s + 4 or later. The status unit takes an
       event of any cycle up to s - 3 into the packet and a later one into
       the next, never both
   * - a set applied and a clip in one output beat (from release 1.5)
     - flags 6 and 7 in the same packet, and the clip is counted
   * - a set applied in the cycle of a raising event (from release 1.5)
     - both flagged in the packet that the raising event sends
   * - two sets applied between packets (from release 1.5)
     - cannot happen at the ports, because each set's completion sends a
       packet before the set applies; the status unit would send one flag
   * - a set applied with its first output beats lost in a reset (from
       release 1.5)
     - no event; a flag pending at the reset is cleared with the other
       events, and the previous set after the reset is the reset set

Reset
=====

Let rst_n be low from cycle r. ``in_ready`` and ``out_valid`` are low from
cycle r + 2. Beats taken in cycles r and r + 1 are lost in the reset, and the
logic is in reset from cycle r + 2 on. If rst_n is high again from cycle f,
``in_ready`` is high from cycle f + 4, and a beat offered in that cycle is
taken. A new assertion in cycle r' takes precedence from r' + 2, also
within f + 1 to f + 3. The minimum assertion is 16 cycles, from any start
state. After the release the engine is in the state described in the
specification (bins 1.0, tail weights 0, set number 0, registers at their
reset values, counters 0) and the response memory is initialized within 255
cycles of the first ready cycle. A window that falls due before cycle
f + 259 (255 cycles after the first ready cycle) is skipped, and from that
cycle on it can be captured.
While the logic is in reset, error beats are ignored.

Shift mode leaves every register with what the chains shifted in, so a
reset of at least 16 cycles must follow it before the engine is used again.
From release 1.5 this includes the set-applied flag and its delay flops,
which would otherwise set flag 7 in the first packet without a set applied.
