================================================
Release 1.6: the 1.1 GHz grade of req_engine_t4
================================================

The grade ``req_engine_t4_1100`` is the 1.5 function synthesized and laid
out at 909 ps, on the 1.4 floorplan with the pins of the 1.5 abstract
(specification, section Release 1.6: the 1.1 GHz grade). Every run here used
8 threads, from the sources that ``make grade-sources`` copies from release
1.5. No RTL patch was needed, so ``t4_1100/`` holds no patch. The layout
tool took about a minute from synthesis to placement and two more to the
routed database and GDS.

The 1.5 layout at 909 ps
========================

Before any change we timed the routed 1.5 layout with the grade's
functional constraints (``make grade-classes-t4eco``). It missed by 49.2 ps
at 353 endpoints, worst in the forward transform's stage-3 constant products
(28 cells), then the bin multiplies (-41.7 ps) and the tail products
(-38.8 ps). The specification's plan lists all 14 classes. Swapping the 19
LVT cells of the worst path to SLVT in place took it to +28.7 ps, which set
the plan: Vt over whole cones and sizing, no RTL change unless a class still
failed at placement.

Trial 1: synthesis at 909 ps, placement on the 1.4 floorplan
============================================================

Synthesis met 909 ps by its own estimate with 3 ps to spare (65,090 cells,
8,687 of them SLVT, against 8,436 at 1.0 GHz). Placement then missed by
far::

    [INFO FLW-0937] Placement at SS: WNS -80.2 ps, TNS -24615.6 ps

With the sign-off's functional constraints (``scan_en`` held low, so the
scan-enable tree is not timed) ``make grade-classes`` gave -70.7 ps at 240
endpoints:

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Worst (ps)
     - Endpoints
     - Cells
   * - ``u_inv_fft`` stage-2 twiddle multiplier (``ii``)
     - -70.7
     - 13
     - 21
   * - ``u_fwd_fft`` stage-3 constant product (``product_re``)
     - -66.0
     - 5
     - 25
   * - ``u_adapt`` NLMS multiplier (``ii``)
     - -52.7
     - 12
     - 27
   * - ``u_status.u_gate.remaining`` from ``in_valid``
     - -50.7
     - 1
     - 10
   * - ``scan_out[6]`` (output budget of 450 ps in mode ``func``)
     - -42.4
     - 1
     - 4

Two causes showed in the logs. The placed design had only 5,558 SLVT cells
(7.8%), 3,129 fewer than synthesis had mapped. Counting them stage by stage,
the loss came in global placement, whose timing-driven passes keep the
resizing they do (``repair_design`` at overflow 0.3 and 0.18), and it
turned 3,220 of the synthesized SLVT cells back to LVT. The same loss is
seen in release 1.4 (8,436 to 4,502), where 1.0 GHz left room for it.
And nothing repaired setup before the clock tree, so placement was judged
on cells sized for the wire-load estimate of synthesis.

Trial 2: keep the synthesized cells, repair setup at placement
==============================================================

Two changes in ``t4_1100/config.mk``, the grade's settings only:

* ``GPL_KEEP_OVERFLOW = 0``: the placer's timing-driven resizing stays
  virtual, so the cells of synthesis reach the sizing pass after placement.
* ``POST_RESIZE_TCL = flow/place_repair.tcl``: a setup repair at the
  placement estimate, with the 10 ps margin of the repair behind the tree,
  before detailed placement.

The repair started at -174.6 ps (margin included, and with the scan-enable
tree timed, since the layout leaves ``scan_en`` free) on 1,831 endpoints and
ended with every endpoint met, with 2,713 buffers and 28,020 resized cells
(17,738 of them Vt swaps in either direction), 1.3% more area::

    [INFO FLW-0937] Placement at SS: WNS 6.8 ps, TNS 0.0 ps

The sign-off's functional constraints give +5.8 ps with no failing
endpoint, and 7,431 SLVT cells (10.6%). That is within the 3% of the period
(27 ps) set as the bar for routing, and global route ended with no overflow
(after 4,701 tracks over on the first routes, the tightest gcell at 120% of
what detailed routing can fill, at x = 101.5 um, y = 92.3 um in the
adaptation unit's channel), so the trial went on to detailed routing:

.. list-table::
   :header-rows: 1

   * - Stage (flow's figures)
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - placement
     - +6.8
     - 
     - 
   * - clock tree, before repair
     - -51.0
     - -36.2
     - -37.8
   * - clock tree, repaired
     - +13.4
     - +20.5
     - +6.0
   * - global route
     - +24.7
     - +22.1
     - +6.2
   * - routed, after the ECO stage
     - +35.5
     - +20.7
     - +5.7

The ECO stage on the routed database changed two cells and routed four nets
again. The design has 74,596 cells after routing, 10,780 of them SLVT
(14.5%): the repairs behind the tree swapped the rest, 12,673 of its 23,099
resized cells being Vt swaps.

Sign-off of the grade
=====================

``make grade-signoff`` on the trial 2 layout (built from the files of
629853b) passed every check but the record, since ``runs/signoff.csv`` had
no row for the level yet::

    SIGNOFF FAIL req_engine_t4_1100 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The record run that followed (``make grade-signoff SIGNOFF_FLAGS=--record``
on the working tree of 588a06a, the same layout) passed and wrote the
level's 16 figures to ``runs/signoff.csv``::

    SIGNOFF PASS req_engine_t4_1100: 30 passed; not applicable: antenna, levels, faults, record
    PASS timing correlation: 8 figures within 2.0 ps

Its verdict lines and the own checks that ran again are in
``runs/excerpts/signoff_t4_1100_record.txt``. The figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``req_engine_t4_eco`` (1.5, 1.0 GHz)
     - ``req_engine_t4_1100`` (1.6, 909 ps)
   * - setup at SS, TT, FF (ps)
     - +41.9, +217.8, +279.0
     - +35.8, +157.9, +217.7
   * - hold at SS, FF (ps)
     - +22.4, +6.1
     - +20.7, +5.7
   * - wire length (mm)
     - 469.8
     - 441.1
   * - power on the workload (mW, TT)
     - 73.67
     - 81.77
   * - static IR drop, worst rail
     - 0.77% (5.38 mV)
     - 0.68% (4.77 mV), at the buffer of a memory clock gate
   * - equivalence with the synthesis
     - 16,262 of 16,262 registers, against the 1.4 synthesis with the
       patch's cones
     - 16,262 of 16,262 registers, against the grade's own synthesis

Power at idle is 3.88 mW at 1.1 GHz (``make grade-idle-power``, TT, of
which 1.36 mW leakage), against 3.57 mW for 1.5 at 1.0 GHz, which ``make
t4eco-idle-power`` gave again after the idle bench took its period as a
plusarg. That run was made with 4 threads by mistake, which made the 1.4
and 1.5 layouts build again at 4 threads, and both came out byte for byte
the same (sha256 3606dd25b8ea and 4ba608436c9d).

The own checks on the routed grade: clock insertion and skew 312.5 / 33.2
ps at SS and 203.7 / 29.3 ps at FF over 16,338 sinks; the 52 gate enables
+539.1 / +113.6 ps at SS and +690.4 / +53.6 ps at FF; every chain shifted
through (8 chains of 2,031 flops); the floorplan check passed (56.2% used,
every unit in its region); the spare check passed with all 680 spares and
120 ties, and failed on the layout with a cluster taken out. The worst
path at SS now runs in the adaptation unit's transform multiplier
(``u_adapt.u_fft.twiddle_im[1]`` to ``u_adapt.u_fft.u_multiply.ii[29]``).

Worst paths before and after
----------------------------

The classes that failed on the 1.5 layout at 909 ps and at the first
placement are the ten worst setup endpoints of the routed grade, now with
+35.5 to +40.9 ps at SS (``make grade-worst-paths``,
``runs/excerpts/worst_paths_t4_1100.rst``, on the sign-off's SS SPEF):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.5 layout at 909 ps
     - Trial 1, placed
     - Grade, routed
   * - ``u_adapt`` transform multiplier
     - -28.3 ps, 25 cells
     - -20.6 ps, 27 cells
     - +35.5 ps, 18 cells (the worst path)
   * - ``u_bin_stage`` bin multiplies
     - -41.7 ps, 25 cells
     - -20.5 ps, 20 cells
     - +36.3 ps, 15 cells
   * - ``u_fwd_fft`` twiddle multipliers
     - -34.0 ps, 22 cells
     - -47.5 ps, 24 cells
     - +38.8 ps, 22 cells
   * - ``u_inv_fft`` twiddle multipliers
     - -34.3 ps, 25 cells
     - -70.7 ps, 21 cells
     - +39.3 ps, 25 cells
   * - paths from the intake ports
     - -2.7 ps, 10 cells (``in_data`` to ``u_intake.cfg_offset``)
     - -50.7 ps, 10 cells (``in_valid`` to ``u_status.u_gate``)
     - +39.7 ps, 12 cells (``in_valid`` to ``u_intake.beat``)

The worst hold at FF is +5.7 ps on two scan links inside the bin stage and
the inverse transform, one cell each.

Abstract
--------

The grade's LEF abstract (``views/t4_1100/req_engine_t4.lef``) is the 1.5
abstract (``views/t4eco/req_engine_t4.lef``) byte for byte: the same macro
name, outline, pins, pin shapes and layers, and obstructions. The sign-off's
frozen check found no change in ports, pins, pin order or outline against
the routed 1.5 layout.

Equivalence
-----------

The grade's layout was proved equal to its own synthesis of the whole 1.5
RTL at every register, with none undecided. In release 1.5 the layout came
from the 1.4 synthesis, and the synthesis of the patched RTL builds the
adaptation unit's and the forward transform's multipliers differently, so
85 of their product registers stayed undecided against it. The grade's
netlist descends from the synthesis that it is compared with, so the
multipliers match in structure. The sign-off's rtl check against the RTL
itself still takes 1,238 of 49,857 compare points by random cycles, in the
same multipliers, as at 1.4 and 1.5.

Hold of the links out of SLVT flops
-----------------------------------

The review (F1) expected SLVT flops to shorten their scan links. ``make
grade-launch-hold`` times every path that one of the 866 SLVT flops
launches, at FF on the sign-off's FF parasitics::

    launch hold: 866 SLVT flops, worst 5.7 ps from u_bin_stage.u_split.bin0[4]$_DFF_P_/QN to u_bin_stage.u_split.bin0[8]$_DFF_P_/SI, 153 endpoints under 10 ps (153 of them scan links)

The design's worst hold at FF is this scan link, 0.4 ps below release 1.5's
6.1 ps, and every path under 10 ps is a scan link.

Not done or not checked
=======================

The RTL fallbacks of the plan (the partial-product split of ``req_cmul``
and the others) were not needed and not built. No FF extraction exists:
the rules hold one model, so the FF timing uses the same SPEF.
