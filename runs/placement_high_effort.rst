=====================================================
Placement at high synthesis effort and at 54% outline
=====================================================

At medium effort synthesis sizes adders and products to its own estimate of
the layout, and the placed design lost about 90 ps against that estimate
(``first_placement.rst``). A 5% late derate in synthesis had recovered the
four-tap netlist but not the two-tap one. Synthesis at high effort builds the
sums and products with wider carry networks where time is short, and the
placed design met 1.0 ns at SS with 37.8 ps to spare, TNS 0, at 61,520 cells
(fewer than at medium effort). The placed netlist was proved equal to the RTL
again.

The core was then shrunk from 260 x 130 um to 247.86 x 123.93 um, so that
the placed design fills 54.0% of it, the specification's utilization at RTL
freeze. Setup still meets at SS with 31.5 ps to spare. The worst paths are
now the one-cycle products of the complex multipliers, as expected::

  31.53 u_inv_fft.transform.stage2.twiddle_im[2] -> u_inv_fft.transform.stage2.multiplier.ii[29]
  34.28 u_bin_stage.u_merge.twiddle_im[3] -> u_bin_stage.u_merge.u_product.ii[30]
  34.69 u_bin_stage.u_bank.coefficient1[14] -> u_bin_stage.u_multiply1.u_product.ii[21]
  35.94 u_inv_fft.transform.stage1.twiddle_re[1] -> u_inv_fft.transform.stage1.multiplier.ir[29]

Hold at FF with ideal clocks misses by 12.5 ps on short paths; it is repaired
after the clock tree.

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - Core (um)
     - Cells placed
     - WNS at SS (ps)
     - TNS (ns)
     - Utilization
     - SLVT
   * - medium effort, two taps (38e07bc)
     - 260 x 130
     - 65,855
     - -92.0
     - -4.02
     - 49.4%
     - 9.6%
   * - high effort (21c5fc8)
     - 260 x 130
     - 64,477
     - +37.8
     - 0
     - 49.1%
     - 16.4%
   * - high effort, 54% outline (b205ba6)
     - 247.86 x 123.93
     - 64,295
     - +31.5
     - 0
     - 54.0%
     - 16.3%

Not checked at this stage: clock tree, hold after repair, routing.
