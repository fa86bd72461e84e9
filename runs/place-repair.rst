Setup repair at placement
=========================

With the scan order mended, the trial global route after placement showed
-0.12 ns (TNS -0.22 ns) on samp_clk. The worst placed path ran from
``u_mixdec.nco[3]`` through the NCO select and the phase adder into
``u_mixdec.u_ncos.ring[511]``, with weak cells on it (a ``nand4_1`` of
0.99 ns, an ``or2_0`` of 0.96 ns), since the placement stage only repaired
slew, load and fanout. A setup repair with ideal clocks now follows the
first design repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Without
     - With
   * - Placed samp_clk WNS
     - +0.40 ns
     - +1.28 ns
   * - Placed fab_clk WNS
     -
     - +5.45 ns
   * - TNS
     - 0
     - 0
   * - Hold WNS, ideal clocks
     - +0.28 ns
     - +0.29 ns
   * - WNS on global route lengths
     - -0.12 ns
     - +0.86 ns
   * - Standard cell area
     - 540,987 um2
     - 542,749 um2

The closest samp_clk paths after placement all keep more than 1.2 ns::

     1.278 u_toneest.est_bin -> u_toneest.u_interp.curvature_real
     1.327 u_toneest.g_lane[*].u_power.imag_square -> u_toneest.g_lane[*].u_power.power
     1.331 u_bfly.tone_slope -> u_bfly.u_detrend.ramp_a
     1.345 u_bfly.u_datapath.u_twiddle.wi -> u_bfly.u_datapath.ri_low
     1.409 u_mixdec.u_cmul.table_cosine -> u_mixdec.u_cmul.product
     1.500 u_phist_1.p1_rdata -> u_xspec.u_product.y_imag

These figures use the SRAM's typical model with a 10% derate and ideal
clocks, so they are estimates. The clock tree, hold repair and routing are
not run yet.
