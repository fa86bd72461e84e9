Power recovery revision: first layouts and power trials
=======================================================

The revision ``hampi_pna_lp`` puts each of the 16 SRAM clock pins behind
its own clock gate (``lp/sram_clock_gates.patch``) and lays the base's
floorplan out again at the second stepping's limits, with spare islands
and synchronizer pairs as in the compact derivative's production layout.
Each trial below was built with ``make lp-final`` in a build folder of its
own, with the trial's settings given through the environment hooks of
``lp/settings.tcl``, and judged by ``signoff run --only`` on its routed and
extracted layout. Power is sign-off's ``power_mw`` at tt on the workload
run, the clock pin slew sign-off's ``clock_slew_ps`` at tt (limit 150 ps).
The base's figures are from run S11 (``runs/lp-power.rst``).

Trial M was the first to meet the power goal of 70.0 mW (69.109 mW) and
the clock pin slew limit together. Its settings, with the three mends
below (rows N, L1 and L2), make the revision as built; its layout and
whole sign-off runs are in ``runs/lp-layout.rst``.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Measures
     - Power mW
     - Clock mW
     - Clock pin slew ps
     - Setup WNS ns
     - Taken
   * - S11 (base)
     - none
     - 101.699
     - 10.354
     - 129.1
     - 1.072
     - released
   * - LP1
     - SRAM port gates; base tree (clusters of 20 within 60 um)
     - 71.224
     - 12.154
     - 125.0
     - 0.679
     - yes (gates)
   * - K100
     - LP1, clusters within 100 um
     - 70.553
     - 11.397
     - 130.4
     - 0.463
     - no
   * - K150
     - LP1, clusters within 150 um
     - 70.447
     - 11.432
     - 132.4
     - 0.763
     - trial default
   * - F
     - K150, power recovery by cell sizing after the tree
     - 70.247
     - 11.269
     - 126.5
     - 0.028
     - no
   * - B2
     - K150, spare flops within 150 um of an ungated register joined
       to the nearest ungated leaf after the tree
     - 69.032
     - 9.990
     - 223.4 (28 pins over)
     - 0.408
     - no
   * - G
     - B2 and F
     - 68.891
     - 9.987
     - 226.7
     - 0.153
     - no
   * - K60j
     - K150, spare flops within 60 um joined, the joined leaves'
       buffers made larger where the slew estimate is over the aim
     - 69.720
     - 10.645
     - 199.4 (2 pins over)
     - 1.173
     - no
   * - K100j
     - as K60j within 100 um
     - 69.137
     - 9.969
     - 189.0 (1 pin over, ``spare_4_sdfrtp_1_0/CLK``)
     - 0.869
     - no
   * - M
     - K100j, a joined flop still over the slew aim moved to the next
       nearest leaf that meets it
     - 69.109
     - 9.979
     - 138.6
     - 0.869
     - yes
   * - N
     - M, no spare flop joined to a net that feeds a clock gate
     - 69.244
     - 10.131
     - 127.2
     - 0.859
     - yes
   * - P
     - N, each SRAM port's clock gate moved beside its macro pin before
       the spare islands are laid out
     - 70.350
     - 11.175
     - 127.1
     - 0.974
     - no
   * - L1
     - N, cells beyond spare reach after placement and after the tree
       moved back 4 um inside it (whole sign-off run)
     - 69.256
     - 10.145
     - 126.1
     - 0.888
     - yes
   * - L2
     - L1, data nets over 0.93 ns on extracted wires mended after
       detailed routing (whole sign-off run)
     - 69.249
     - 10.144
     - 126.1
     - 0.888
     - replaced by R
   * - R
     - L2, the edge after every selected edge passed so the macro closes
       its row (review LP-3), SRAM port gates as ``sdlclkp_4`` (LP-5)
     - 69.570
     - 10.414
     - 136.6
     - 0.649
     - yes, the revision as built
   * - GP
     - R, each slow gate clock pin behind a buffer of its own, inline on
       its net (review LP-6)
     - 69.669
     - 10.505
     - 139.3
     - 0.526
     - no
   * - GW
     - R, that buffer inline or beside the old driver where the register
       arrivals stay within their range and 20 ps, else none
     - 69.743
     - 10.495
     - 137.1
     - 0.711
     - no
   * - GX
     - GW with 50 ps
     - 69.707
     - 10.482
     - 136.5
     - 0.869
     - no

Every trial passed sign-off's ``slack`` check. LP1 also passed
``bench`` (10 of 10), ``frozen`` (6 of 6 against the base's routed DEF),
``electrical`` (19 of 19) and ``clocks`` (16 of 16), and failed ``goals``
on ``power_mw`` 71.224.

What the figures show
---------------------

The SRAM port gates work as planned. On LP1 the SRAM clock pins take
3.84 mW against 36.36 mW in the base, and each gate's open fraction equals
its port's select duty (zoom port 0 21.4 to 21.5%, port 1 18.5 to 18.6%,
phase history 0.38%, spectrum 0.10 and 0.21%). The rest of the revision
gives power back: clock buffers 11.79 mW against 10.04 mW in the base
(2,927 against 2,753 buffers), flip-flops 15.46 against 15.29 mW.

The extra clock power comes from the spare flops. Each of the 92 islands
of LP1 holds one spare flop on an ungated leaf, and 57 of them ended alone
on a leaf of their own, at the end of branches that reach the far
islands. Their leaf buffers take 0.73 mW and the flops 0.36 mW. Larger
leaf clusters save 0.8 mW (K150). Joining the spare flops to existing
ungated leaves after the tree saves another 1.3 mW (K100j), but a joined
flop far from its leaf's other sinks slows that leaf's edges beyond the
150 ps limit at tt. Power recovery by cell sizing saved only 0.2 mW for
0.7 ns of setup slack.

Trial M adds one step to K100j: a joined flop whose slew estimate stays
over the aim after its leaf buffer is made larger moves to the next
nearest leaf that meets the aim (one flop moved, worst estimate 0.209 ns
at ss). It gives 69.109 mW with the clock pin slew at 138.6 ps, and
passed sign-off's ``power``, ``clocks`` (16 of 16) and ``slack`` (48 of
48). Its settings are now the revision's defaults in
``lp/settings.tcl``. Its sign-off clock skew figure is 1.264 ns, against
0.437 ns on LP1.

That skew came from three spare flops joined to nets that feed clock
gates. Such a net lies above the leaves by a gate's share of the tree,
so the flops were clocked about 1.2 ns early (sample clock minimum
4.326 ns at ss against a mean of 5.499 ns, in the tree stage's report).
From trial N on, a net that feeds a clock gate takes no spare flop: the
spread at ss fell to 0.494 ns (minimum 5.001, mean 5.319 ns) and the
sign-off skew figure to 0.521 ns (run L1), for 0.14 mW more.

Trial N's floorplan check failed ``spare_reach`` twice: a tie cell that
repair moved to its SRAM pin after the islands were laid out (151.2 um
at placement), and an SRAM port's clock gate that the tree stage hangs
beside its macro pin (153.5 um on the final layout). Trial P placed the
gates beside their pins before the islands were laid out, which kept
them in reach, but the placement then gave a tree of 1,637 clock
buffers against 1,492, and 70.350 mW. It was not taken. L1 keeps N's
placement and moves each cell beyond reach back 4 um inside it, after
placement and after the tree, then legalizes: one tie cell at
placement, that tie and the gate after the tree. The farthest logic cell
is then 149.9 um from an island at placement and 148.7 um on the final
layout.

L1's whole sign-off run failed ``electrical`` on two pins of one net at
1.044 ns against 1.0 ns at ss (``net3553``, a ``clkinv_8`` driving four
loads over about 1.3 mm, 0.339 pF of wire). The global route had
estimated that net at 0.72 ns, so no margin of the repairs before
detailed routing would have caught it. The routing stage now mends the
data nets over 0.93 ns on its own extraction after detailed routing, as
the second stepping's change does, which made four drivers larger and
rerouted 13 nets (run L2, in ``runs/lp-layout.rst``).

Checks on LP1
-------------

- ``make lp-sram-gate-check``: the wrapper's assertions pass on a clean
  run (798 and 1,051 gated edges, equal to the selected cycles, with a
  shift window and an asynchronous reset pulse) and stop the simulator on
  a gate held closed and on a gate held open.
- Sign-off's ``gatesim`` on LP1's synthesized and final netlists: 12 of
  12 runs passed.
- Equivalence of the placed netlist with the revision's RTL: equivalent.
- Four-state run: passed. Hold buffers 2.07% of cell area (limit 8%).
  Synchronizer hold at ff +0.175 ns in both modes.
- Router markers: the same 68 notch-edge markers as the base's, byte for
  byte in the router's report.
- Floorplan check: every rule passed but ``spare_reach``, where one cell
  lay 155.8 um from an island against 150 um. The reach margin of the
  islands was raised to 10 um since, which has not been checked on a
  full build. The spare cells take 1.86% of the standard cell area
  (92 islands), against about 1% asked, because the L's core spreads the
  logic over 6.1 mm2.

The review of L1's layout (``doc/design_review.rst``, LP-3 to LP-7)
found that a gated port leaves the row of its last access open while its
clock stays low, which can break the other port's write into that row,
and that the ``sdlclkp_1`` gates gave the macro clock pins up to
234.2 ps at tt. Trial R passes one more edge after each run of selected
cycles, which adds 0.144 mW on the SRAM pins (zoom port 0 clocked in
22.38% of cycles for 21.52% selected), and gives the SRAM gates the
``sdlclkp_4`` (macro clock pins 95.1 ps at worst at tt, on sign-off's
extraction). The wrapper's 16 new registers moved the placement, and the
tree came out with 1,562 clock buffers against 1,493, for 69.570 mW in
all. Trial R was judged by ``power``, ``clocks``, ``slack``,
``electrical``, ``bench`` and ``gatesim``, all passed.

The checks of the revision as built, its whole sign-off runs and the
release run are in ``runs/lp-layout.rst``. The trials above other than
L1 were judged by ``power``, ``clocks`` and ``slack`` alone.

Gate clock pins (review LP-6)
-----------------------------

Sign-off's clock pin slew covers the registers alone. Measured on run
S13's extraction at tt (``make lp-clock-pin-slew``), 40 of the 152 clock
gates' clock pins of R are over 150 ps, the worst 239.8 ps at
``u_xspec.u_odd_gate`` (the base: 13 of 136, worst 180.5 ps). The tree
builder hangs a gate high in the tree, where its own subtree makes up the
stages below, so the gate shares a long branch net with the next level's
buffers: the odd and run gates of the spectrum sums share a 1,000 um net
with three clock buffers 400 um away, and the twelve phase tracking gates
of ``u_unwrap`` a 680 um net with four.

Trials GP, GW and GX give the slow gates of one net within the cluster
diameter a buffer of their own after the tree's skew repair
(``flow/gate_clock_pins.tcl``, ``LP_GATE_PINS`` and ``LP_GATE_TOL``); on
R's tree the flow's estimate finds 58 gates on 14 nets over the aim of
0.21 ns at ss. Each trial was judged by ``signoff run --only
electrical,slack,clocks,power`` and the gate clock pins measured on that
run's extraction at tt.

.. list-table::
   :header-rows: 1

   * - Run
     - Gate clock pins over 150 ps at tt, worst
     - Sample clock at ss, mean / spread
     - Sample clock at ff, mean / spread
     - Hold buffers
     - Hold WNS at ff
   * - R (S13)
     - 40 of 152, 239.8 ps
     - 5.202 / 0.610 ns
     - 1.874 / 0.199 ns
     - 1,587 (1.32%)
     - +0.038 ns
   * - GP
     - 0, 136.0 ps
     - 5.288 / 0.931 ns
     - 1.904 / 0.312 ns
     - 2,785 (2.28%)
     - +0.037 ns
   * - GW
     - 22, 235.3 ps
     - 5.260 / 0.520 ns
     - 1.889 / 0.184 ns
     - 1,746 (1.46%)
     - +0.038 ns
   * - GX
     - 10, 249.1 ps
     - 5.206 / 0.639 ns
     - 1.871 / 0.209 ns
     - 1,785 (1.52%)
     - +0.036 ns

GP fixed every gate clock pin, but the buffer adds a stage above each
mended gate's subtree: the registers behind the phase tracking gates
became the latest of the sample clock, 0.29 ns later than R's latest, and
hold repair took 1,198 more buffers. A buffer hung beside the old driver
instead, on the net above it, keeps the stage count; where that net is
weak, as above the phase tracking gates, its other loads slowed and the
spread grew just as much (two forms of the step tried on the way to GW,
not kept). GW and GX try both places for each buffer and keep it only
where every clock's register arrivals stay within their range before the
mend and a tolerance of 20 or 50 ps. Neither place passes for the
slowest gates: the spectrum sums' odd and run gates, the decimator's sum
gate, the history gate and four of the tracking gates stay over 150 ps,
with two more just over it in GX (the even gate of the spectrum sums at
150.6 ps), and with neighbours moved the worst pin is 249.1 ps there.

None was taken. GX leaves 10 gate pins over the limit, and each costs
0.10 to 0.17 mW of the 0.43 mW between R and the power goal. The gates'
enable and hold checks are timed with these edges, and every one passes
(the review's worked cases in ``doc/design_review.rst``); LP-6 stays open.
