=================
Chip integration
=================

The engine is a flat hard block that the top places 128 times, 32 in each of
four engine rows. Samples arrive from the distributor at its west edge,
equalized samples leave for the merge at its east edge, and the downstream
equalizer returns its error beats at the north edge from across the row.
Clock, reset and scan are on the south edge, with ``clk`` at the south-west
corner. Inside, signals use M1 to M7 and the supply grid M1, M2 and M5 to M9,
and the top sees the block through its LEF abstract and its SS and FF
Liberty views. Port functions are in :doc:`interface`.

The measured figures on this page come from the routed layout of release
1.2, built by the record run of 7f984ea and again by the release commit,
from the ECO layout of release 1.3, from the four-tap layout of release
1.4, and from its ECO layout of release 1.5 and its grade of release 1.6
where a section says so: its
hand-off views, the flow's own logs, the sign-off's checks of the same
layout, ``make idle-power`` and ``make workload-power``. Each section says which. The port
budgets are the constraints', and the latency and the configuration are the
specification's.

Release 1.3
===========

Release 1.3 is the ECO of release 1.2 that adds the clipping monitor to the
status packet. For the top, the only functional change is in the packet:
beat 0 bit 6 flags clipped output samples since the previous packet, and
beat 3 bits 7:1 count them, stopping at 127 (:doc:`interface`, section
Status packets). A top that ignores these bits sees release 1.2.

Nothing else that the top uses moves. The ports, pins, outline, abstract,
memories, supply grid, latency, segment time and port budgets are those of
1.2, and the LEF abstract of the ECO layout is the same as 1.2's byte for
byte. The 1.3 views are in ``views/eco/`` (``make eco-views``, built from
``build/handoff_eco/`` by ``make eco-handoff``), next to the 1.2 views in
``views/``, which stay valid for 1.2. The Liberty views of 1.3 differ from
1.2's by at most 0.37 ps in an arc at SS and 0.16 ps at FF, where the ECO
rerouted a net near a port path, and their area grows by 9.2 um2, the area of
the 69 added cells less the 10 removed. Two scan chains grow, chain 3 by 8
flops and chain 6 by 4 (section Scan), so a top that shifts patterns through
the engine needs the 1.3 lengths. Power at idle and on the workload is 1.2's
within 0.02 mW (section Power).

Release 1.4: the four-tap engine
================================

Release 1.4 adds a second engine, ``req_engine_t4``, with four tail taps and
eight memories, for links with longer reflections. Functionally it is the
engine of release 1.3 with taps 2 and 3 in use: the configuration's tap
enables and the tail slots of the status packets are four wide, as
:doc:`interface` gives them for four taps, and the ports, port budgets,
clock, modes, latency (135 cycles), segment time and status fields are
those of 1.3. Its cell, netlist and views carry its own name, so one chip
can place both engines. Its views are in ``views/t4/`` (``make t4-views``,
built from ``build/t4/handoff/`` by ``make t4-handoff``).

Its layout is its own, so a top cannot swap it for the two-tap engine in
place:

.. list-table::
   :header-rows: 1

   * - Item
     - ``req_engine`` (1.3)
     - ``req_engine_t4``
   * - outline
     - 250.02 x 126.09 um
     - 258.66 x 130.41 um
   * - pins
     - frozen at release 1.0 (:doc:`pin_table`)
     - the same sides and order, at their own positions
       (:doc:`pin_table_t4`); scan pins under their chains' ends
   * - supply pins
     - 23 M9 straps a net
     - 24 M9 straps a net, the same grid
   * - memories
     - 6 (two register files)
     - 8 (four register files, in the north-east corner)
   * - scan chains
     - 8, of 1,959 to 1,967 flops
     - 8, of 2,030 flops (chain 7 2,031), chains 0 to 6 as shifted in and
       chain 7 inverted; 80 spare flops on no chain
   * - clock insertion at SS and FF (sign-off, mean at the registers)
     - 241 and 155 ps
     - 258 and 162 ps
   * - workload power (sign-off, with the stated memory power)
     - 65.76 mW
     - 73.67 mW
   * - static drop, worst rail
     - 0.66%
     - 0.77% (5.38 mV)

The pins keep the engine's sides and order: ``clk`` at x = 3 um on the south
edge, ``rst_n`` and ``scan_en`` near it, the scan pins along the south edge
in chain order, ``in_*`` on the west edge, ``out_*`` on the east edge under
the delay lines and ``err_*`` on the north edge over the capture memory's
channel. The table in :doc:`pin_table_t4` gives every position. The grid,
its layers and the Pad-layer connection are as described below for the
engine, with 24 M9 straps a net across the wider outline.

The port budgets and the way they count from the mean clock arrival are the
engine's (section Port budgets). The port timing of the derivative's views
against its flat timing is in ``views/t4/port_timing.rst``, with every arc
within 2 ps. The Liberty views are timed from the derivative's own tree, so
a top balances its spine to them as for the engine.

Its power, from ``make t4-idle-power`` and ``make t4-workload-power`` on the
routed netlist at TT (the memories at their typical views, without the
stated memory power that the sign-off adds), by the same breakdown as the
engine's below:

.. list-table::
   :header-rows: 1

   * - Power (mW)
     - Idle, 1.2
     - Idle, 1.4 four taps
     - Workload, 1.2
     - Workload, 1.4 four taps
   * - each register file (delay line)
     - 0.13
     - 0.13
     - 1.37
     - 1.37
   * - other memories, together
     - 0.52
     - 0.52
     - 8.05
     - 8.05
   * - clock buffers and gates
     - 0.85
     - 1.13
     - 6.71
     - 7.36
   * - ``tail``
     - 0.18
     - 0.25
     - 1.78
     - 2.75
   * - each tap's delay line and its registers
     - not listed
     - 0.16
     - not listed
     - 1.69
   * - spare cells
     - none
     - 0.10
     - none
     - 0.10
   * - total
     - 2.84
     - 3.57
     - 53.61
     - 58.53

The other units draw what they drew in the engine within 0.25 mW (the
adaptation unit most, 7.40 against 7.16 mW). The two
taps add 4.9 mW on the workload, as the plan expected (about 4 mW from two
register files and the tail), and 0.73 mW at idle, of which 0.26 mW is the
two register files' leakage, 0.28 mW the clock of four more memory gates and
of the spare flops, and 0.10 mW the spare flops themselves. The sign-off's
workload power with the stated memory power is 73.67 mW.

The derivative carries 40 clusters of spare cells for later metal-only
changes, each of 3 inverters, 2 buffers, 2 NAND2, 2 NOR2, 2 AOI21, 1 OAI21,
2 AO22, 1 XOR2 and 2 scan flops, with their inputs on the cluster's tie
cells and their outputs open (specification, section Spare cells). They
are named ``spare_<column>_<row>_<kind>_<index>``, the tie nets
``spare_<column>_<row>_low_<index>``. The spare flops are clocked from
``clk``, hold 0 and are on no chain, so a top's scan patterns and reset see
the chain lengths above and nothing else. The spares draw 0.10 mW at idle,
almost all of it the spare flops' clock, and their leakage is under 1 uW at
TT.

Release 1.5: the set-applied flag
=================================

Release 1.5 is a metal-only ECO of ``req_engine_t4``. For the top, the only
functional change is in the status packet: beat 0 bit 7 flags that new
coefficients reached the output stream since the previous packet, at the
first output beat of the first block computed with them (:doc:`interface`,
section Status packets). The flag raises no packet of its own, so control
software sees it in the next packet that an update, an error, an underrun
or a status request sends. The update that completes a set always sends a
packet before that set applies, so flag 0 and flag 7 of one set come in
different packets, in that order.

Nothing else that the top uses moves. The module name, ports, pins,
outline, memories, supply grid, latency, segment time and port budgets are
those of 1.4, and the LEF abstract of the ECO layout is the same as 1.4's
byte for byte. The 1.5 views are in ``views/t4eco/`` (``make t4eco-views``,
built from ``build/t4eco/handoff/`` by ``make t4eco-handoff``), next to the
1.4 views in ``views/t4/``. Every arc of the Liberty views is within 0.9 ps
of 1.4's at SS and FF, because the new wires load their neighbours a
little, and the area is unchanged, since the change added no cell.

Seven chains grow by one flop each, so their scan outputs change polarity
where the length changes from even to odd, and a top's 1.4 patterns must be
generated again from the 1.5 netlist:

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 1.4 flops
     - 2,030
     - 2,030
     - 2,030
     - 2,030
     - 2,030
     - 2,030
     - 2,030
     - 2,031
   * - 1.5 flops
     - 2,030
     - 2,031
     - 2,031
     - 2,031
     - 2,031
     - 2,031
     - 2,031
     - 2,032
   * - 1.5 ``scan_out`` inverted
     - no
     - yes
     - yes
     - yes
     - yes
     - yes
     - yes
     - no

Shift mode leaves the new flops with whatever the chains shifted in, as it
does every register, so the engine must be reset for at least 16 cycles
after shift mode before a status packet is used.

Power does not move: 3.57 mW at idle and 58.53 mW on the workload from
``make t4eco-idle-power`` and ``make t4eco-workload-power`` (TT, without the
stated memory power), and 73.67 mW from the sign-off, all as in 1.4 within
0.01 mW. The seven new flops were clocked as spares in 1.4 already, and the
new logic switches only when a set applies.

Release 1.6: the 1.1 GHz grade
==============================

Release 1.6 is a speed grade of the four-tap engine for a top whose ADCs run
at 61.6 GS/s: ``req_engine_t4`` with the function of release 1.5, laid out
again and signed off at a clock of 909 ps. It takes the same slot as 1.5.
The module name, ports, pins, pin order, outline and supply pins are those
of 1.5, and the grade's LEF abstract is the 1.5 abstract byte for byte. The
cycle behaviour is that of 1.5 (latency 135 cycles, segment time 2,117,
adaptation 15,677), so the distributor and the downstream equalizer see the
same engine, only faster: 122.7 ns of latency and a segment every 1.92 us.

A top chooses the grade by its views, in ``views/t4_1100/`` (``make
grade-views``, built from ``build/t4_1100/handoff/`` by ``make
grade-handoff``): the LEF, the Liberty views at SS and FF timed for the
grade's layout, the GDS, the routed netlist and the SPEF. The port budgets
are those of 1.4 in absolute terms (450 ps in and out, 550 ps on the error
return, from the mean clock arrival), so the top's launching flops and
wires need not be faster than for 1.5. Because both grades carry the same
name, one chip holds one grade of the four-tap engine. The 1.1 GHz grade
also meets every timing of the 1.0 GHz grade, so a chip that mixes clock
rates can use it throughout.

The chains are stitched again by location, so their lengths and scan-out
polarities differ from 1.5's, and a top's patterns for 1.5 do not fit the
grade. Every chain has 2,031 flops, an odd count, so every ``scan_out`` is
the inverse of what entered its ``scan_in`` 2,032 shift cycles before. As
in 1.5, the engine must be reset for at least 16 cycles after shift mode
before a status packet is used.

On the sign-off's workload (TT, with the stated memory power of 1.65 and
2.75 mW) the grade draws 81.77 mW against 73.67 mW for 1.5 at 1.0 GHz. The
energy of a segment is about the same (157 against 156 nJ), since a segment
takes the same cycles. The grade has 14.5% SLVT cells against 9.2%, so its
leakage is higher, which shows at idle: 3.88 mW at 1.1 GHz, of which 1.36
mW leakage, against 3.57 mW and 1.27 mW for 1.5 at 1.0 GHz (``make
grade-idle-power`` and ``make t4eco-idle-power``, TT, without the memories'
stated power).

Outline and pins
================

The abstract of the routed layout (``build/handoff/req_engine.lef``, written
by ``make handoff``) gives the outline and every pin. Its origin is the
south-west corner of the die. The core, which holds every cell, tap, rail and
memory, lies 1.08 um inside the outline on every side. The table below is
generated from the abstract by ``scripts/pin_table.py`` (``make
pin-table``), which also checks every pin against the ports of
``rtl/req_engine.v``.

.. include:: pin_table.rst

Signal pins sit on the M4 and M5 tracks counted from the block's origin
(48 nm pitch, first track at 12 nm). With the platform's tracks at the top,
each engine must be placed with its origin on a multiple of 48 nm in x and
y, or its pins fall between the top's tracks.

Each bus lies in index order along its edge, with the control pins of its
group ahead of bit 0 (``in_valid`` and ``in_kind`` below ``in_data[0]`` on
the west edge, for example), so a top can run the buses straight across the
channel. The bit order column gives the sequence from the lowest position.

Supply pins and the top's grid
==============================

``VDD`` and ``VSS`` are the M9 straps in the table above. They run north to
south over the height of the core, and the two nets alternate with 1.0 um
between neighbouring straps. Underneath, the block's grid (``flow/pdn.tcl``)
is:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each net (um)
     - Notes
   * - M1, M2
     - east-west
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - north-south
     - 0.12
     - 5.4
     - 2.7 over the memories, crossing their M4 supply pins
   * - M6
     - east-west
     - 0.288
     - 5.4
     -
   * - M7
     - north-south
     - 0.544
     - 10.8
     - 2.7 over the two register files
   * - M8
     - east-west
     - 1.6
     - 10.8
     - supply only
   * - M9
     - north-south
     - 1.6
     - 10.8
     - supply only; the block's supply pins

The abstract obstructs M1 to M9 over the whole outline, so the top can
neither route nor run a grid of its own through the engine on those layers.
Its grid reaches the engine from above: straps on the Pad layer, which runs
east-west, cross the row and drop V9 vias onto every M9 strap they pass. A
Pad strap over an engine meets all 46 of its supply straps, so the engine's x
position does not matter to the grid.

The sign-off's ``ir`` check on the layout of release 1.2 feeds each net at its
23 M9 straps as ideal supplies and measured a static drop of 0.66% (4.60 mV)
on ``VDD`` and 0.62% (4.34 mV) on ``VSS`` at the workload's power, against a
limit of 2% a rail, both at the clock buffer of working memory B on the
north edge. Release 1.1 read 0.76% and 0.79% beside delay line 0, whose
clocks now stop between accesses. The top's own drop comes on top of that, and so does the
drop along each M9 strap between the Pad straps that feed it, so the Pad
straps should cross the engines at a short pitch.

Placement and the engine row
============================

The block asks for no halo of its own, because its cells, taps and rails
stop 1.08 um inside its outline. Nothing of the top may be placed or routed
inside the outline below the Pad layer, and the abstract obstructs the
implant layers there as well.

Engines cannot abut. Every edge carries pins, and the top reaches them only
from outside the outline on M4 (west and east) and M5 (north and south). In a
row the engines therefore stand side by side with a routing channel between
the east edge of one and the west edge of the next, which carries the output
of the one to the merge and the sample bus of the other from the
distributor. The error pins on the north edge and the clock, reset and scan
pins on the south edge need a channel between the rows as well. The width of
each channel is the top's choice and follows from the pin spans in the table
above and the top's own wiring.

The views and checks cover the engine in orientation R0 only.

Hand-off views
==============

``make handoff`` builds every view from the routed layout in ``build/`` and
checks it, and ``make views`` copies the abstract, the two Liberty views and
the port-timing table into ``views/``. The sign-off's ``rebuilt`` check then
compares the committed abstract and Liberty views with fresh builds.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Used for
   * - abstract
     - ``views/req_engine.lef``
     - placement and routing at the top
   * - Liberty, slow
     - ``views/req_engine_SS.lib``
     - timing at SS, in function and in shift
   * - Liberty, fast
     - ``views/req_engine_FF.lib``
     - timing at FF, in function and in shift
   * - SDC, function
     - ``build/handoff/req_engine.sdc``
     - flat timing of the block at 1.0 GHz with ``scan_en`` low
   * - SDC, shift
     - ``build/handoff/req_engine_shift.sdc``
     - flat timing of the block at 100 MHz with ``scan_en`` high
   * - netlist, parasitics, layout
     - ``build/handoff/req_engine.v``, ``req_engine_SS.spef``,
       ``req_engine_FF.spef``, ``req_engine.gds``
     - flat timing and the GDS merge

Each hand-off SDC is the block's own constraints of that mode, in ps and fF,
with the register that the port budgets count from written out. It sources
nothing and names no file of the build machine, so a top can read it as it
stands. Note that OpenSTA, given the shift SDC, leaves the registers behind
the block's clock gates unclocked (see below), and since release 1.2 that is
14,861 of the 15,685 clock sinks. The sign-off times them. A top that times
the block's inside in shift must hold the scan flops' SE pins high in place
of ``scan_en``, as ``make handoff`` does: it then reads the sign-off's worst
hold in shift exactly (+22.1 ps at SS and +6.3 ps at FF, on a scan input
behind the bin stage's gate), where plain sta on the SDC as written reads
+32.0 ps at SS on one of the few registers outside the gates.

There is one Liberty view per corner, and it holds the arcs of both modes.
The top's sign-off loads a block's Liberty by corner whatever the mode, so
the views are written with ``scan_en`` free: the functional ports, the scan
paths from ``scan_in`` and to ``scan_out``, and ``scan_en`` itself all have
arcs. A view written with ``scan_en`` held high came out the same, but for
the arcs of ``scan_en``. The arcs carry no condition, so the top's case
analysis on an engine's ``scan_en`` pin cuts none of them. In each mode the
top uses the views as follows:

* Function: the top holds ``scan_en`` low at its own driver. The scan arcs
  stay, so the wiring between one engine's ``scan_out`` and the next
  engine's ``scan_in`` is timed at 1.0 GHz. It must meet the functional scan
  budgets below (450 ps each way), or the top cuts those paths with an
  exception of its own.
* Shift: the top holds ``scan_en`` high and times its 10 ns clock against
  the ``scan_in`` setup and hold arcs and the ``scan_out`` clock-to-output
  arcs. The functional ports keep their arcs, which have a wide margin at
  100 MHz, and the arcs of ``scan_en`` go unused because the pin is constant.

The port timing of both modes is compared with the flat timing of the
routed netlist (the tables in the next section). In shift, the flat side
holds the scan flops' SE pins high instead of ``scan_en``, because OpenSTA
passes no rising edge through a clock gate whose SE is held at 1. Held at
the port, ``scan_en`` would leave the registers behind the gates unclocked,
and with them the ends of chains 5 to 7. A port that differs by more than
2 ps either way fails ``make handoff``.

The in_data arcs
----------------

The views of release 1.0 were pessimistic on ``in_data``, by up to 15.2 ps
at SS and 9.3 ps at FF, while every other port agreed with the flat timing
within 0.5 ps. At SS, ``in_data[35]`` needed 130.2 ps of hold after the edge
at ``clk`` in the view against 115.0 ps flat, and -27.8 ps of setup against
-41.3 ps. Synthesis had built the next-state logic of the intake registers
from ``AO32x1`` gates whose A2 and A3 inputs share the bit's net, and the
layout tool, which writes the views, times inputs of a gate that carry one
signal as switching together unless told otherwise. On ``in_data[35]`` that
added 13.2 ps to the rising arc through one such gate (52.4 against
39.2 ps) and took 15.3 ps from the falling arc through another (25.8 against
41.1 ps). The sign-off's timer times each input of a gate on its own, so the
views are now written that way as well, and the check above would fail on a
repeat. Neither a derate counted twice nor the memory paths played a part,
because no worst ``in_data`` path reaches a memory and the other groups
show no difference.

Note that two inputs of one gate switching together is a real effect,
which neither the flat sign-off timing nor the views count. It is the same
inside the block, where the sign-off never counted it either.

Clock
=====

``clk`` is the only clock: 1.0 GHz in function and 100 MHz in scan shift.
It enters on M5 at the south-west corner, where the top's spine should end.
The block's own tree runs from the pin to every register and memory.

The port budgets below count from the mean clock arrival at the block's
registers, not from the pin. The top therefore balances its spine so that
the engine's registers are clocked at the same time as the top's registers
that launch into or capture from the engine's ports: the clock must reach an
engine's pin earlier than those registers by the engine's mean insertion
delay. The block's own clock tree check measures every clock pin that the tree
reaches, the read and the write clock of each register file included. Its
insertion and skew at SS are 284.6 and 29.7 ps for release 1.2, 284.7 and
29.8 ps for 1.3, 322.5 and 49.4 ps for 1.4, 323.2 and 49.4 ps for 1.5 and
312.7 and 33.5 ps for 1.6, and at FF 184.1 and 25.1, 184.1 and 25.2, 214.1
and 44.2, 214.6 and 44.2, and 204.6 and 30.0 ps, against the 350 ps and
80 ps of the specification. The flat clock insertion in the hand-off tables
counts the same sinks. On the four-tap layouts a delay line's write clock
can be the latest sink, and the Liberty views' clock tree arcs leave it out,
so their maximum is up to 1.3 ps under the flat figure (1.4 and 1.5 at SS).

The port timing of the hand-off views in each mode and the clock
insertion at each corner, which ``make views`` generates for the layout of
release 1.2, are:

.. include:: ../views/port_timing.rst

Port budgets
============

The budgets come from ``constraints/req_engine_func.sdc`` and
``constraints/req_engine_shift.sdc``, in ps from the mean clock arrival at
the registers. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every
output drives 10 fF. An input budget is the latest arrival at the pin that
the block accepts, and an output budget is the time that the top's path from
the pin to its capturing register may take. Every minimum is 0, so the top
may change an input at the mean clock arrival, and no output changes before
it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Function, 1.0 GHz (min, max)
     - Shift, 100 MHz (min, max)
   * - ``in_valid``, ``in_kind``, ``in_data``
     - west
     - input 0, 450
     - input 0, 450
   * - ``in_ready``
     - west
     - output 0, 450
     - output 0, 450
   * - ``out_valid``, ``out_status``, ``out_data``
     - east
     - output 0, 450
     - output 0, 450
   * - ``err_valid``, ``err_data``
     - north
     - input 0, 550
     - input 0, 550
   * - ``scan_in``
     - south
     - input 0, 450
     - input 0, 3,000
   * - ``scan_out``
     - south
     - output 0, 450
     - output 0, 3,000
   * - ``scan_en``
     - south
     - input 0, 450
     - held high
   * - ``rst_n``
     - south
     - at most 1,000 to the synchronizer, no hold check
     - the same

The clock uncertainty is 30 ps for setup and 10 ps for hold in both modes,
with 5% on-chip variation (10% on the memories). The error input gets 100 ps
more than the others because its source sits across the row. In the sign-off's
functional mode ``scan_en`` is held low, which cuts every scan path, so the
functional budgets of the scan ports bind only the layout's own timing (which
leaves ``scan_en`` free) and the Liberty views, which keep them timed (see
`Hand-off views`_).

Reset
=====

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. It must stay low for at least 16 cycles of ``clk``, from any
state. With ``rst_n`` low from cycle r and high again from cycle f (cycles
counted as in :doc:`interface`), the ports behave as follows.

.. list-table::
   :header-rows: 1

   * - Port
     - While ``rst_n`` is low
     - After the release
   * - ``in_ready``
     - low from r + 2
     - high from f + 4; a beat offered in that cycle is taken
   * - ``in_valid``, ``in_kind``, ``in_data``
     - beats taken in r and r + 1 are lost; none is taken later
     - taken in every cycle with ``in_ready`` high
   * - ``out_valid``, ``out_status``
     - low from r + 2
     - low until the first output beat or status packet
   * - ``out_data``
     - 0 from r + 2
     - 0 until the first output beat or status packet
   * - ``err_valid``, ``err_data``
     - ignored
     - ignored outside the error cycles of a capture window
   * - ``scan_out``
     - the inverted output of the last flop of each chain
     - the same; it carries meaning only while shifting
   * - ``scan_en``
     - must be low in function
     - must be low in function

After the release the configuration registers hold their reset values, the
coefficient set is flat (bins 1.0, tail weights 0, set number 0), and the
response memory is initialized in the background within 255 cycles of the
first ready cycle. A capture window that falls due before cycle f + 259 (255
cycles after the first ready cycle) is skipped, and from that cycle on it can
be captured.
The top may write configuration from the first ready cycle on.

``rst_n`` reaches only the synchronizer, whose two flops are not on a scan
chain, so a reset while shifting leaves the chains alone.

Scan
====

Every register except the two synchronizer flops is a scan flop, 15,675 in
release 1.2 and 15,687 in release 1.3, in 8 chains from ``scan_in[i]`` to
``scan_out[i]``. The chains are
stitched by location after a first global placement: the die is cut into 8
north-south stripes with equal flop counts, chain 0 in the west. Once the
clock tree stands, each chain's flops are put in a new order along the tree,
leaf buffer by leaf buffer with the latest-clocked leaf first, so that
most stretches stay on one leaf and the others run from a later- to an
earlier-clocked leaf (``flow/scan_order.tcl``). The lengths of release 1.2
come from the flow's stitch report (the ``FLW-0921`` lines of the placement
log ``3_1_place_gp_skip_io.log``), which the reordering keeps. The ECO of
release 1.3 puts its 12 new flops into chains 3 and 6, after the nearest
chained flop of their own clock domain, and its log gives the new lengths
(the ``FLW-0980`` lines of ``5_eco.log``).

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops, release 1.2
     - Flops, release 1.3
     - Bit at ``scan_out``
   * - 0
     - 1,959
     - 1,959
     - inverted
   * - 1
     - 1,959
     - 1,959
     - inverted
   * - 2
     - 1,960
     - 1,960
     - as shifted in
   * - 3
     - 1,959
     - 1,967
     - inverted
   * - 4
     - 1,959
     - 1,959
     - inverted
   * - 5
     - 1,960
     - 1,960
     - as shifted in
   * - 6
     - 1,959
     - 1,963
     - inverted
   * - 7
     - 1,960
     - 1,960
     - as shifted in

The kit's scan flop has only an inverted output, so each flop drives the next
one's scan input from QN. A bit shifted into ``scan_in[i]`` is held by the
k-th flop of the chain inverted k - 1 times, and leaves at ``scan_out[i]``
after as many rising edges as the chain has flops, inverted if that number is
odd. Hold repair and buffering put buffers and pairs of inverters between
some flops of the routed netlist, which change neither the count nor the
inversion. The order of the flops is the chain of scan-input connections in
the routed netlist (``6_final.v``), and the stitch report names the first and
last flop of each chain.

Shift runs in mode ``shift`` at 100 MHz with ``scan_en`` high. ``scan_en``
selects the scan input of every flop and forces every clock gate open, so
the gated registers shift too, and it has a buffer tree of its own. The
sign-off times ``scan_en`` only as a constant (low in function, high in
shift). Its switching was timed by the layout at 1 GHz with the 450 ps
budget, so a top that switches it only at shift speed or with the clock
stopped stays within what was checked. The memories are not tested by scan.

Latency and configuration
=========================

The latency is fixed at L = 135 cycles. The output beat of the new-data beat
taken in cycle t carries its samples 0 and 1 in cycle t + 135 and the other
three pairs in the following three cycles, so the worst sample sees 138
against the limit of 160. The main path never stalls. A segment takes 72
history beats at one a cycle and 512 new-data beats on a grid of one every
four cycles, 2,117 cycles back to back, so at the system's spacing of 2,341
cycles the intake is idle for about 224 cycles between segments.

The top configures the engine with configuration beats (``in_kind`` 2) while
the intake is idle, which is after reset and between segments. A
configuration beat during a segment is a protocol error and aborts the
segment. The beat writes the register at ``in_data[63:56]`` with the value in
``in_data[31:0]``.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Reset
     - What the top writes
     - Sampled
   * - 0x05
     - error offset D
     - 64
     - the cycles from an output beat at the east pins to its error beat at
       the north pins, 1 to 4,095; it must equal the top's path through the
       downstream equalizer exactly
     - when a window falls due
   * - 0x02
     - capture interval N
     - 1
     - every N-th segment is due for capture; 0 reads as 1
     - at every first history beat
   * - 0x01
     - step
     - 4
     - the NLMS step size, mu = 2^-step
     - when an update starts, in the cycle of the window's last error beat
   * - 0x04
     - tap enables
     - 0b11
     - bit i lets tail slot i contribute
     - at each segment's first history beat, and for an update in the cycle
       of the window's last error beat
   * - 0x03
     - freeze
     - 0
     - 1 stops new capture windows; an update already running completes and
       is applied
     - when a window falls due
   * - 0x06
     - status request
     -
     - any value; raises a status packet
     -

For a captured window the top must return an error beat with ``err_valid``
high in each of the 512 cycles from T0 + D on, where T0 = t0 + 135 is the
cycle of the window's first output beat and t0 the take of its segment's
first new-data beat. A single missing beat discards the window, and error
beats at any other time are ignored.

Power
=====

Every unit, the status unit and every memory clock are behind clock gates
(the specification's clocking section), so an idle engine draws little more
than its leakage. Both figures are at the typical corner and 1.0 GHz, from
the final netlist with its extracted parasitics. The memories have typical
views only, and their share is an estimate.

.. list-table::
   :header-rows: 1

   * - Condition
     - Release 1.1 (mW)
     - Release 1.2 (mW)
     - Release 1.3 (mW)
     - Source
   * - workload, total
     - 81.9
     - 65.74
     - 65.76
     - the sign-off's ``power`` check on each release's layout
   * - workload, memories
     - 34.4
     - 22.9
     - 22.9
     -
   * - workload, clock network
     - 8.1
     - 6.7
     - 6.7
     -
   * - idle, total
     - 49.3
     - 2.84
     - 2.84
     - ``make idle-power`` on each release's routed layout (``make
       eco-idle-power`` for 1.3)
   * - idle, memories
     - 22.3
     - 0.8
     - 0.8
     -
   * - idle, clock network
     - 6.6
     - 0.9
     - 0.9
     -

The 1.3 ECO adds 0.02 mW on the workload and nothing visible at idle: its
twelve flops sit behind the tail's and the status unit's gates, and its
logic switches only with clipped output beats. By unit, ``make
eco-workload-power`` gives the tail 1.79 mW (1.78 in 1.2) and the status
unit 0.40 mW (0.39), and every other unit and memory as in 1.2; at idle
every unit reads as in 1.2.

The workload figure includes the stated power of the memories (1.5 mW for
each 128 x 64 and 256 x 64 macro and 2.5 mW for each 256 x 128, 12 mW in
all), which the sign-off adds to their views. The idle figure does not.

Idle is one segment of random samples, then no beat offered for 4,000
cycles, with every input holding its last value and ``err_valid`` and
``scan_en`` low. Its activity is a window of 1,000 cycles from a simulation
of the routed netlist (``tests/power/idle_power_tb.sv``), read by
``scripts/activity_power.tcl`` for every cell pin, and summed by memory, clock
network and unit by ``scripts/power_units.py`` (a cell belongs to the unit
of its name, else to the placement region that it stands in).

.. list-table::
   :header-rows: 1

   * - Idle power (mW)
     - Release 1.1
     - Release 1.2
   * - each register file (delay line)
     - 5.51
     - 0.13
   * - each 256 x 128 and the 256 x 64 memory
     - 2.82
     - 0.13
   * - clock buffers and gates
     - 6.55
     - 0.85
   * - ``intake``
     - 0.67
     - 0.27
   * - ``fwd_fft``
     - 5.34
     - 0.04
   * - ``bin_stage``
     - 4.84
     - 0.11
   * - ``inv_fft``
     - 7.69
     - 0.05
   * - ``tail``
     - 1.05
     - 0.18
   * - ``adapt``
     - 0.56
     - 0.56
   * - ``status`` and the rest
     - 0.30
     - 0.01
   * - total (leakage)
     - 49.31 (0.98)
     - 2.84 (0.98)

Of the 2.84 mW at idle, 0.98 mW is leakage (0.77 mW of it the memories'
views), and most of the rest is the clock of the registers that must see a
port or a request in the cycle it comes and so stay on the free clock: the
intake's parser and history capture, the adaptation unit's sequencer and
capture window, the error port, the tail's shadow taps and output flops,
and the delay-line write stream. That is what holds the idle figure, and it
lies well under the 15 mW aimed at. The memories' views charge a fixed
energy at every clock edge, so with their clocks stopped only their leakage
remains. Neither figure counts glitches, because both simulations run
without cell delays.

The workload is the locked testbench's workload run (26,478 cycles of
segments with an update), in which the engine idles only between segments,
so gating saves less there: the units close for the gaps, and the memory
clocks follow their writes and access windows. The sign-off gives only its
total and groups, so ``make workload-power`` simulates the same run on the
routed netlist and sums its power the same way as at idle. Its totals (70.04
and 53.61 mW) leave out the 12 mW of stated memory power that the sign-off
adds, and otherwise agree with the sign-off's within 0.1 mW.

.. list-table::
   :header-rows: 1

   * - Workload power (mW)
     - Release 1.1
     - Release 1.2
   * - each register file (delay line)
     - 5.52
     - 1.37
   * - capture memory
     - 2.82
     - 0.38
   * - working memories A and B, each
     - 2.83
     - 2.55
   * - response memory
     - 2.82
     - 2.57
   * - clock buffers and gates
     - 8.15
     - 6.71
   * - ``intake``
     - 0.86
     - 0.82
   * - ``fwd_fft``
     - 9.47
     - 8.82
   * - ``bin_stage``
     - 8.40
     - 6.76
   * - ``inv_fft``
     - 11.05
     - 10.13
   * - ``tail``
     - 1.75
     - 1.78
   * - ``adapt``
     - 7.33
     - 7.16
   * - ``status`` and the rest
     - 0.69
     - 0.63
   * - total (leakage)
     - 70.04 (0.94)
     - 53.61 (0.93)

Wake-up
=======

The top sees none. Every gate opens a cycle ahead of its unit's first data
from a flag that the unit upstream already has, so the latency stays 135
cycles, the segment time 2,117 and the adaptation latency the same, cycle
for cycle, after any length of idle. The locked testbench checks these
figures on the RTL and on the routed netlist, and the gating bench
(``make gating``) checks, for the first history beat after a long idle and
after resets with every gate closed, that every output equals that of a copy
with every gate held open.

What was checked
================

Checked on the layout of release 1.2 (the release run of 3cee54a):

* the pin table: every signal pin is an RTL port bit of the same direction on
  exactly one edge, the supply pins are there (``make pin-table``; the script
  fails on a truncated abstract, ``tests/checks/truncated_abstract.lef``), and
  the abstract's 122 signal pin shapes equal the routed DEF's;
* the chains: traced in the routed netlist from ``scan_in`` to ``scan_out``,
  they have the lengths of the stitch report, and every stretch between two
  flops has an even number of inverters;
* the idle power: every loaded net has its parasitics and every cell pin its
  simulated activity, and the sum by unit equals the timer's total;
* the workload power and the block's static drop: the sign-off's ``power``
  and ``ir`` checks, run on their own;
* the Liberty views against the flat timing of the routed netlist, port by
  port in function and in shift at SS and FF, and the hand-off SDCs of both
  modes, whose worst setup and hold agree with the sign-off's
  (``make handoff``).

Not checked: the Pad-layer connection to the M9 straps and the top's drop, a
row of engines with its channels and the top's cells beside the outline, any
orientation but R0, the views in a top (only against the block's own flat
timing), the switching of ``scan_en`` at 1 GHz in the sign-off,
the memories' timing and power beyond their typical views (there is no
typical-corner view of the block), and the error offset D, which the top must
match to its own path.
