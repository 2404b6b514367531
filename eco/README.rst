=====================
Release 1.3 patches
=====================

Release 1.2 is frozen, so the clipping monitor of release 1.3 is kept here as
patches against the 1.2 sources. ``make eco-sources`` (``flow/eco.mk``) copies
``rtl/``, ``tb/req_engine_tb.sv`` and ``tests/gating/req_gating_tb.sv`` to
``build/eco/src`` and applies the patches there with ``patch -p1`` from the
root of the copy, so the 1.2 sources are never edited. The patched RTL is then synthesized and added to the
routed 1.2 layout as *Sparse reflection equalizer engine: specification*,
section "Release 1.3: clipping monitor as an ECO", describes.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl.patch``
     - the clip flags of the tail and the clip count and flag of the status
       unit
   * - ``tb.patch``
     - the top-level testbench of release 1.3
   * - ``gating.patch``
     - the clock-gating bench of release 1.3 (``tests/gating/README.rst``)
   * - ``design.json``
     - the design and bench of the patched copy, for the sign-off

Vectors
=======

The 1.3 vectors are generated rather than patched. The same target runs
``tests/cases/generate.py --release 1.3 --out build/eco/cases``, where the
model runs with its clipping monitor on and every data beat in
``expect.hex`` carries its number of clipped samples (0 to 2) in bits 70:69,
which are bits 2:1 of the status field. Without ``--release`` the generator
writes the 1.2 vectors byte for byte.

The case ``clips`` exists only in 1.3 and replaces ``tones`` among the twelve
runs, because it starts with exactly the scenario of ``tones``. After a reset
it learns a set with a gain of about 2 and freezes it, so an input sample of
100 or more clips and one of 16 or less never does, and every output pair
clips as its input is drawn. It places clipped beats in each of the last four
cycles before a packet, sends two packets four cycles apart, drives the count
past 127, requests a packet 700 cycles after the last clip, aborts segments
with clipped blocks still in flight, resets in mid-count, and at the end
raises ``scan_en`` for 40 cycles at idle with a count pending, then resets,
after which a packet reports no clip. The generator asserts each of these at its cycle
and recounts every packet from the drawn clips.

Testbench
=========

The patched bench differs from the locked one in three ways:

- ``+cases=DIR`` names the vector folder (``tests/cases`` by default).
- It adds up the clipped samples of the data beats that it checks, by output
  cycle. At every status packet it compares flag bit 6 of beat 0 and bits 7:1
  of beat 3 with the clips of the output cycles up to three cycles before the
  first beat since the previous packet, stopping at 127, and it requires the
  flag to be set when the count is non-zero and clear otherwise. This check does not read
  the status words of the vectors, which are still compared bit for bit as
  well. Each run prints one line with the number of packets and clipped
  samples it checked.
- Event code 0x09 drives ``scan_en`` to the event's value from its cycle on.
  In a netlist every flop then shifts, and the specification asks for a
  reset after shift mode, so nothing is checked from the cycle ``scan_en``
  rises to the release of the next reset. In RTL, which has no chains, a
  high ``scan_en`` only holds every clock gate open.

Note that a packet in the first two cycles of a reset still reports the clips
before it, so the bench clears its own count when ``rst_n`` rises again, not
when it falls.

The bench runs with ``+test=NAME +cases=build/eco/cases``. Against the 1.2
RTL the 1.3 runs of ``clips`` and ``tones`` fail on the clip fields, and the
1.2 vectors still pass there with the patched bench, because their clip
fields are zero.
