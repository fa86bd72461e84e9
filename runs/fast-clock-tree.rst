Speed grade: sample clock tree
==============================

With the base's tree, the grade's routed sample clock reached its
registers 4.730 ns after the pin at ss, 47% of the 10.172 ns period (run
G1). The 5% derate on the uncommon part of that tree costs setup, and the
chip has to balance the same delay on its side of every port. The tree was
therefore redesigned from where the pin and the sinks are. Each idea was
judged at the clock tree stage on G1's placement, and the two that helped
were taken through routing.

Where the delay went
--------------------

The clock path to one of the decimator's sums in G1, after the tree
(placement wires, ss)::

    0.116  samp_clk (in)
    0.539  clkbuf_0_samp_clk             builder's root at the pin
    0.410  samp_clk_trunk                trunk buffer at the butterfly, 1.5 mm away
    0.256  clkbuf_0_samp_clk_trunk
    ...    five levels of the register tree
    0.322  u_mixdec.u_decimator.u_sum_gate.u_cell/GCLK
    0.508  clkbuf_0__00577_              tree below the gate, four levels
    ...
    4.730  u_mixdec.u_decimator.sum_imag[135]/CLK

Two parts stand out. The trunk buffer stood 1.5 mm from the pin, so the
tree builder drove the wire to it through stages of its own, about 1 ns
before the register tree even starts. And a clock gate that drives many
registers spread over a large area gets a tree of its own below it: the
decimator's sum gate drives 1,120 registers over 770 by 780 um through 102
buffers, the butterfly datapath's gate 522, and each of the 16 tracking
gates of the unwrap unit 122 registers over about 550 by 370 um through 48
to 68 buffers. The builder balances every other register against the deepest of
these branches (``samp_clk reaches a clock gate or divider 1845.9 ps before
its last register``).

Trials
------

The builder's own latency line is from the clock tree stage, the report's
from ``scripts/clock_tree_report.tcl`` on the routed and extracted layout
(late arrivals, 5% derate). Setup is the flow's routed WNS at ss.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from G1
     - Builder's latency at ss
     - Routed mean and spread at ss
     - Routed mean and spread at ff
     - Setup
     - Outcome
   * - G1
     - none, the base's tree
     - 4.42 to 4.59 ns, 11 to 14 levels
     - 4.730, 0.396 ns
     - 1.717, 0.120 ns
     - +0.622 ns
     - reference
   * - T1
     - slew aim 0.40 ns in place of 0.21
     - 4.53 to 4.75 ns, 8 to 10 levels
     - not routed
     -
     -
     - slower, since each stage is slower at the higher slew
   * - T2
     - leaf clusters up to 150 um in place of 60
     - 4.25 to 4.47 ns, 1,085 leaves in place of 2,350
     - not routed
     -
     -
     - small gain, and worse with T3's split (4.73 to 4.97 ns)
   * - T3, G2
     - each clock gate split into copies for every 20 registers
     - 4.04 to 4.25 ns
     - 4.348, 0.500 ns
     - 1.587, 0.159 ns
     - +0.486 ns
     - taken on
   * - T4
     - T3 with ``clkbuf_8`` and ``clkbuf_16`` only
     - 3.84 to 4.09 ns
     - not routed (4.630, 0.448 ns placed)
     -
     -
     - dropped, skew 0.16 ns higher than T3 placed
   * - G3
     - split for every 40 registers
     - not taken
     - 4.960, 0.503 ns
     - 1.782, 0.156 ns
     - +0.517 ns
     - worse than G1
   * - T5
     - T3 with the trunk placed at the centroid of all registers
     - 4.04 to 4.25 ns, as T3
     - not routed
     -
     -
     - no change, the builder takes its own places
   * - G4
     - T3 without the trunk buffer
     - 3.73 to 3.97 ns, 8 to 11 levels
     - 3.992, 0.489 ns
     - 1.468, 0.159 ns
     - +0.606 ns
     - signed off (run G4), then replaced by G5
   * - G5
     - G4 with the fabric clock's gates left whole
     - as G4 for ``samp_clk``
     - 4.022, 0.486 ns
     - 1.477, 0.159 ns
     - +0.554 ns
     - taken, the grade's tree

G4 took 0.74 ns (16%) off the mean insertion delay at ss against G1, and
0.25 ns at ff, for 0.09 ns more spread at ss, and passed sign-off (run G4,
SIGNOFF PASS, setup +0.808 ns, hold +0.054 ns). But it split the fabric
clock's gates too, and the fabric tree's mean arrival grew from 1.465 ns
in the base to 1.859 ns at ss (0.668 ns at ff, base 0.529). The grade's
review found that a chip balanced for the base would take that delay out
of the AHB-Lite hold budget: ``haddr[3]`` to
``u_hostif.u_bridge_fab.held_addr[1]``, +0.054 ns at ff, would fall to
-0.074 ns (finding SG-7). Splitting the fabric gates gains nothing at a
20 ns period, so G5 splits the sample clock's gates alone
(``clock_gate_split_clocks``). Its fabric clock arrives at 1.498 ns at ss
and 0.538 ns at ff, within 33 ps and 9 ps of the base's, and its sample
clock keeps 0.71 ns of G4's gain. G5's flow hold WNS at ff is
+0.055 ns.

Against the base
----------------

.. list-table::
   :header-rows: 1

   * - Sample clock, routed
     - Mean at ss
     - Spread at ss
     - Mean at ff
     - Spread at ff
   * - Base (the layout of run S3, rebuilt)
     - 4.747 ns
     - 0.477 ns
     - 1.693 ns
     - 0.145 ns
   * - Grade (G5)
     - 4.022 ns
     - 0.486 ns
     - 1.477 ns
     - 0.159 ns

Not tried: an own trunk with placed buffers and ``-clk_nets``, and useful
skew. (An earlier version of this record also listed splitting only the
gates of one clock as not tried, which is what G5 does.) Left open: the spread at
ss stays near 0.5 ns in every routed trial, against the builder's own
0.2 ns. Its source was traced later, on the layouts of run S6, in
``runs/clock-spread.rst``: the placement estimate of the clock wires errs
differently on long, sparse branches than on dense ones.
