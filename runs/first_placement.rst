===========================
First placements of the RTL
===========================

The first synthesis of the complete RTL at ``TAIL_TAPS`` 4 gave 64,710
cells, 16,150 of them flops, and 15,948 um2 with the eight memories. The
core was sized from it at 260 x 130 um (54% with scan, tree and repair
allowed for). All 16,148 rising-edge flops were swapped to SDFH after the
floorplan and stitched into eight chains of 2,018 or 2,019 flops after the
first global placement. The placed netlist was proved equal to the RTL, and
the early sign-off run passed lock, placement (taps), constrained,
exceptions and sdc.

Setup at the slow corner missed by 84 ps after detailed placement. The
worst paths are the one-cycle products of the complex multipliers::

  -83.69 u_bin_stage.u_split.bin0[14]  -> u_bin_stage.u_multiply0.u_product.ir[26]
  -74.06 u_inv_fft.transform.stage3.combined_im[2] -> u_inv_fft.transform.stage3.product_im[28]
  -70.00 u_inv_fft.transform.stage1.twiddle_re[1]  -> u_inv_fft.transform.stage1.multiplier.rr[30]
  -60.07 u_tail.line[3].active_tap_weight[1] -> u_tail.line[3].product_second[18]

Synthesis had met the clock by 5 ps on its own estimate, so placement lost
about 90 ps against it. We then had synthesis time cells 5% later than the
layout's derate. That cost 0.2% of area and gave +26.7 ps after placement,
with TNS 0.

The RTL then moved to ``TAIL_TAPS`` 2 (61,676 cells, 15,598 flops). With the
same settings that netlist missed by 92 ps again, now worst on the forward
transform's third stage, where an add and a constant product are built as a
ripple of 16 full adders in one cycle::

  -92.00 u_fwd_fft.transform.stage3.combined_im[3] -> u_fwd_fft.transform.stage3.product_im[27]
  -64.34 u_bin_stage.u_split.bin0[14] -> u_bin_stage.u_multiply0.u_product.ir[26]

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Area (um2, synthesis)
   * - first_rtl (4 taps)
     - -83.7
     - -4.01
     - 15,948
   * - synth_derate (4 taps)
     - +26.7
     - 0.00
     - 15,985
   * - two_taps
     - -92.0
     - -4.02
     - 14,994

No timing repair runs before the clock tree in this flow, and the SLVT share
is 10 to 14%, so sizing and Vt swaps have room to close these misses. Hold
(-15 ps at FF with ideal clocks) is left to the repair after the tree.
