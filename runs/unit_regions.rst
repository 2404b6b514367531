===========================
Unit regions along the flow
===========================

The routed 1.0 layout had ``inv_fft`` along the west edge, split around
``bin_stage``, while the specification's floorplan puts it in the east column
beside ``tail``, the delay lines and the output pins
(``doc/images/routed_1_0.png``). The placer was free to put a unit anywhere,
and it kept the inverse transform next to the intake, whose control it reads.
The transform's output and the tail's reads of it then crossed the die.

Each main-path unit and ``adapt`` now gets a placement region in the floorplan
(``flow/regions.tcl``). The registers are found by their hierarchical names,
the gates are assigned by connectivity, and each region is sized from its
unit's cell area at the placement density of 0.62. The regions fence global
placement and are released after it (``flow/band_release.tcl``). The 65%
blockage over the band is gone, since the bin stage's region does its work.
The derivation and the region table are in the specification, section
Floorplan. ``make check-floorplan`` holds each unit's registers to its region
(``tests/checks/misplaced_unit.def`` fails it), and ``make unit-nets`` reports
the wire length and the longest nets between units.

Every layout was judged at placement and global route first:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at SS, placed / global route (ps)
     - Overflow
     - Verdict
   * - tail in the channel between the delay lines
     - 
     - 
     - GPL-0301: the channel is under 14 um and has no rows
   * - regions at 0.62, forward transform on the south edge
     - -71.0 / not routed
     - 
     - regions full, worst paths inside the multipliers
   * - regions at 0.55, ``adapt`` in the channels, under the response memory and west of the capture memory
     - -72.8 / +27.6
     - 4 (M6)
     - routed: +41.6 ps at sign-off, 83.6 mW
   * - as above, ``adapt`` without the west strip (77% dense)
     - -255.6 / not routed
     - 
     - dropped
   * - as above, ``adapt`` without the rows under the response memory
     - -96.3 / +32.8
     - 8 (M6)
     - dropped
   * - 0.62, ``adapt`` in the channels, under the response memory and in the band west of ``inv_fft``
     - -76.5 / +46.9
     - 6 (M6, M4)
     - dropped
   * - 0.62, ``adapt`` in the channels, under the response memory and across the band between the channels' mouths
     - -69.4 / +30.6
     - 6 (M6)
     - dropped
   * - 0.62, ``adapt`` in the channels and across the band between their mouths
     - -59.8 / +23.0
     - 0
     - routed

Placement missed setup in every run, on the one-cycle products inside
``bin_stage``, ``inv_fft`` and ``fwd_fft``, never on a net between units, and
the figure moved by up to 70 ps with small changes of the geometry. The
regions leave timing-driven placement less freedom to gather a product's
cells, and repair after the tree recovers it (+32.7 ps)::

  [INFO FLW-0937] Placement at SS: WNS -59.8 ps, TNS -1048.2 ps
  [INFO FLW-0941] Clock tree repaired at SLOW: setup WNS 32.7 ps TNS 0.0 ps, hold WNS 34.5 ps TNS 0.0 ps
  [INFO FLW-0941] Global route at SLOW: setup WNS 23.0 ps TNS 0.0 ps, hold WNS 35.0 ps TNS 0.0 ps

The overflow came from ``adapt``. M6 is the only horizontal layer over a
memory, and wherever the unit had cells west of the capture memory or under
the response memory, its nets to the second channel crossed ``capture`` or
``work_a`` on M6. The congestion maps showed M6 full over the lower half of
``work_a`` at the mouth of the second channel::

  M6              565629        136028           24.05%             1 /  0 /  4
  [INFO GRT-9011] Tightest area (177.8, 59.3) (180.1, 61.6) um: 108% of what detailed routing can fill; 1.4% of the die is above 100%.

With the rest of ``adapt`` across the band between the two channels' mouths,
those nets pass under the memories on every layer, and global routing has no
overflow::

  M6              565629        119599           21.14%             0 /  0 /  0
  Total          4148375        707975           17.07%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (177.8, 86.6) (180.1, 88.9) um: 106% of what detailed routing can fill; 0.2% of the die is above 100%.

The routed layout follows the regions (``doc/images/routed.png``). The inverse
transform now sits in the east column and the east end of the band, beside the
tail, and the tail's reads of it are 11 um long on average against 35 um. Wire
grows by 11%, mostly on two connections that the floorplan itself sets: the
intake's writes to the delay lines run from the west edge to the east column
(64 nets, 221 um on average), and its samples for the capture memory reach the
first channel (101 nets, 147 um). The intake placed freely in 1.0 at the north
edge near the capture memory, halfway between its pins and those loads. Setup
at global route is 6.9 ps below 1.0, and routed and signed-off setup is above
it (+40.1 ps at sign-off). Power on the workload rises by 0.9 mW (1%), with
the longer wire. Skew at SS rose from 32.4 to 49.9 ps, at the read clock of
delay line 0, which the tree feeds from beside a leaf buffer 29 um away.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - Unit regions
   * - routed wire (``make unit-nets``)
     - 366,017 um
     - 406,704 um
   * - global route wire
     - 506,988 um
     - 549,726 um
   * - routed wire between units, nets joined through buffers
     - 872 nets, 17,439 um
     - 894 nets, 58,099 um
   * - ``inv_fft`` and ``tail``
     - 37 nets, 35.1 um on average
     - 38 nets, 11.1 um
   * - ``intake`` to ``inv_fft``
     - 60 nets, 81.9 um
     - 3 nets, 244 um
   * - longest net between units
     - ``_000990_``, ``bin_stage`` to ``tail``, 263 um
     - ``_000799_``, ``intake`` to ``tail``, 432 um
   * - setup at SS, placement
     - +23.6 ps
     - -59.8 ps
   * - setup at SS, after the tree's repair
     - +33.4 ps
     - +32.7 ps
   * - setup at SS, global route
     - +29.9 ps
     - +23.0 ps
   * - setup at SS, routed (flow)
     - +38.1 ps
     - +39.8 ps
   * - setup at SS, sign-off
     - +38.2 ps
     - +40.1 ps
   * - hold at SS and FF, sign-off
     - +10.8 ps at FF
     - +33.4 ps at SS, +11.2 ps at FF
   * - global route overflow
     - 0
     - 0
   * - power on the workload
     - 83.4 mW
     - 84.3 mW
   * - utilization after placement
     - 54.0%
     - 54.6%
   * - bin stage band density (limit 67%)
     - 32.6%
     - 62.6%
   * - SLVT share, final (limit 28%)
     - 8.1%
     - 7.6%
   * - clock insertion and skew at SS (limits 350 and 80 ps)
     - 262.6 ps, 32.4 ps
     - 290.0 ps, 49.9 ps

The 1.0 figures are those of the layout in the build and of the release
record. Detailed routing ended with no violations. Not checked on this
layout: the full sign-off, scan shift and equivalence of the new netlist, and
the own checks other than the floorplan and clock tree checks.

With the hold changes, and the write stream
===========================================

The regions were then built together with the hold changes of
``hold_recovery.rst`` (chains ordered after the tree, 2 ps routed hold
target), at eight threads in a scratch copy. Global routing again ended
with no overflow, and detailed routing with no violation::

  Total          4148278        709936           17.11%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (119.7, 87.8) (122.0, 90.1) um: 103% of what detailed routing can fill; 0.2% of the die is above 100%.
  [INFO GRT-0018] Total wirelength: 543796 um

The design review of the new floorplan (``doc/design_review.rst``, F1)
found that the delay lines' two write-stream stages, whose registers sit at
the top level, had joined the intake and the tail by the connectivity vote,
so that the stream crossed the centre memories on M6 in one hop. We fenced
the two stages into boxes of their own at the south-west and south-east
corners, so that the stream would run under the memories. Global routing
then read 32 mm more wire and left 2 tracks of M6 over the east edge of
work A, on nets of the adaptation unit between its two channels that the
new placement had spread further::

  M6              565629        128181           22.66%             1 /  0 /  2
  [INFO GRT-9011] Tightest area (177.8, 59.3) (180.1, 61.6) um: 107% of what detailed routing can fill; 0.0% of the die is above 100%.
  [INFO GRT-0018] Total wirelength: 575916 um

We did not keep it. The hop over the memories has over 600 ps of slack at
SS and routes with no overflow, so the stream stays as the vote placed it,
and the specification now says so.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - Regions and hold changes
   * - routed wire (``make unit-nets``)
     - 366,017 um
     - 409,141 um
   * - global route wire
     - 506,988 um
     - 543,796 um
   * - routed wire between units
     - 872 nets, 17,439 um
     - 949 nets, 63,573 um
   * - region density at placement
     - no regions
     - 62.2 to 64.2%
   * - hold buffers, routed
     - 13,721 (1,054.1 um2)
     - 1,829 (152.7 um2)
   * - setup at SS, sign-off (``--only slack,power``)
     - +38.2 ps
     - +43.3 ps
   * - hold at SS and FF, sign-off
     - +33.3 ps, +10.8 ps
     - +21.3 ps, +6.2 ps
   * - power on the workload at TT
     - 83.4 mW
     - 82.1 mW
   * - clock insertion and skew at SS (FF)
     - 262.6 (175.6) ps, 32.4 (28.9) ps
     - 278.5 (183.7) ps, 50.4 (30.1) ps
   * - SLVT share of the routed cells
     - 8.1%
     - 9.5%

The regions alone cost 0.9 mW on the workload, and the hold changes alone
saved 1.9 mW (81.5 mW on the layout of the hold changes with 1.0's
placement, in its whole sign-off run), so the two together land 1.3 mW
under 1.0.

Pins and the last M6 track
==========================

The layout above still let the flow's pin placer, which runs after global
placement, choose each pin's place on its edge from the cells that it
drives. With the regions, 105 of the 124 pins moved against release 1.0,
``out_data[11]`` by 6 um, while the pins are frozen for the top. The
floorplan now places every signal pin where the abstract of release 1.0
has it (``flow/frozen_pins.tcl``), and the placer leaves placed pins alone
(``Number of I/O 0`` in its log). The routed DEF's pins equal those of 1.0.

The changed pins moved the placement a little, and one M6 gcell at the east
edge of working memory A went one track over again, on the adaptation
unit's nets between its two channels::

  M6              565629        129073           22.82%             1 /  0 /  1
  violation type: Horizontal congestion, capacity:7 usage:8, bbox = (179.5500, 47.8800) - (180.1200, 48.4500)

M6 is the only horizontal layer over a memory and carries no cell pins, so
its reserve went from 0.15 to 0.10 (``flow/route_setup.tcl``). Global
routing then ended with no overflow, and detailed routing with no
violation, though the router's own estimate reads the tightest area at
123% of what detailed routing fills::

  Total          4224954        730983           17.30%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (177.8, 50.2) (180.1, 52.4) um: 123% of what detailed routing can fill; 0.9% of the die is above 100%.
  [INFO DRT-0199]   Number of violations = 0.

A cut of the reserve over the memories alone did not serve: the router's
region adjustment only takes capacity away, and the run went to 178 tracks
over. The release figures are those of this layout, in ``release_1_1.rst``.
