Congestion from the scan order
==============================

The first placement on the 2,710 um die met timing at ss with ideal clocks
(samp_clk +0.62 ns), and its picture showed the logic packed into the
500 um column between the spectrum sums and the zoom banks. A trial global
route after placement did not close::

    [WARNING GRT-9012] 24% of the die asks for more than detailed routing can
    fill, up to 2414% near (1242.0, 593.4) um.
    worst slack max -2.80
    tns max -103.16

The overflow lay along the macro edges of that column, between y = 500 and
1,000 um, with wires routed over the lower spectrum SRAM and the lower zoom
bank. Among the named nets in the congestion report, those of ``u_unwrap``
and ``u_mixdec.u_words`` led.

Lower and higher placement density were tried first, and neither helped:
at 0.35 the trial route still had 26% of the die over capacity (placed
slack -0.95 ns), at 0.70 it had 20%. A full second global placement after
stitching, in place of the incremental one, cut it to about 10%. That
pointed at the scan nets, and the scan hops measured from the placed DEF
were long::

    scan hops 12061, total 1906.2 mm, mean 158.0 um, over 200 um: 3008

The stitcher sorted the flops by their position along each 40 um strip
first and by strip second, so every chain ran back and forth across the
die. With the sort keys in the right order, strip first:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Scan wire, Q to next scan input
     - 1,906 mm
     - 194 mm
   * - Mean hop
     - 158 um
     - 16 um
   * - Placed samp_clk WNS, ideal clocks
     - +0.62 ns
     - +0.40 ns
   * - Hold WNS, ideal clocks
     - +0.30 ns
     - +0.28 ns
   * - Trial global route
     - 24% over capacity, peak 2414%
     - no congestion reported
   * - WNS on global route lengths
     - -2.80 ns
     - -0.12 ns
   * - Standard cell area
     - 581,376 um2
     - 540,987 um2

The placed slack is lower after the fix, and the setup repair of the next
record more than recovers it. The incremental placement after stitching is
kept. No detailed route was run,
so no DRC count exists yet.
