Sample clock spread: traced from the tree stage to the routed layout
====================================================================

The routed sample clock of every revision reaches its registers over a
spread of about 0.46 ns at ss (0.486 ns of late arrivals with derates in
the grade's run S6), while the tree builder reports 0.23 ns for the
grade's tree (``CTS-0901``: latency 3,734.5 to 3,968.0 ps). This run
finds where the difference comes from. It changes no layout: it reads the
tree stage's and the final databases of the base and the grade, which are
byte-identical to those of run S6 (``cts.def``, ``final.def`` and the ss
SPEF compared with ``cmp``).

Method
------

``make clock-spread`` and ``make fast-clock-spread`` run
``scripts/clock_spread_trace.tcl`` twice a revision: on the tree stage's
database with the placement estimate of the wires, as the tree builder
timed them, and on the final database with the revision's own extraction.
Both are timed at ss with the functional constraints and no derates, so
that only the wires differ. The script writes the arrival at every
register clock pin of ``samp_clk`` with its leaf net and place, and the
capacitance of every tree net with its routed length.
``scripts/clock_spread_summary.py`` compares the two into
``build/REVISION/clock_spread.rpt``. A register counts as free when its
leaf net belongs to the register tree (its name holds ``samp_clk``) and as
gated when it lies behind a clock gate.

The clock cells are the same in both databases: every clock buffer and
clock gate has the same master and place in ``cts.def`` and
``final.def`` of the grade.

Results
-------

Arrivals at ss without derates (ns), from ``clock_spread.rpt``:

.. list-table::
   :header-rows: 1

   * - Revision, stage
     - Registers
     - Min
     - Mean
     - Max
     - Spread
     - Free registers, spread
     - Gated registers, spread
   * - Base, tree stage (estimate)
     - 10,177
     - 4.290
     - 4.463
     - 4.605
     - 0.315
     - 0.295
     - 0.315
   * - Base, final (extracted)
     - 10,177
     - 4.281
     - 4.521
     - 4.735
     - 0.454
     - 0.344
     - 0.367
   * - Grade, tree stage (estimate)
     - 10,177
     - 3.734
     - 3.855
     - 3.969
     - 0.234
     - 0.175
     - 0.234
   * - Grade, final (extracted)
     - 10,177
     - 3.538
     - 3.831
     - 4.001
     - 0.463
     - 0.380
     - 0.422

The grade's spread doubles between the two stages, while its mean moves
by 24 ps. The change is not spread evenly: it follows where the register
sits. Change of arrival, final minus tree stage, by 500 um square of the
grade's die (x, y of the square's lower left corner):

.. list-table::
   :header-rows: 1

   * - Square
     - Registers
     - Mean change
     - Largest advance
   * - 0, 0 to 0, 1000 (west edge)
     - 674
     - -0.156 to -0.243 ns
     - -0.267 ns
   * - 500 to 1000, 0 to 1500 (the centre)
     - 8,705
     - -0.037 to +0.022 ns
     - -0.264 ns
   * - 1500 to 2500, 500 to 1500 (the east arm, near the pin)
     - 798
     - -0.092 to -0.265 ns
     - -0.279 ns

The registers that moved most are the SRAM read-data registers of the
east arm and the cross-spectrum address registers on the west edge, each
on a leaf of a long branch of the free tree with few registers
(``u_zoom_3.p1_rdata[1]`` -0.279 ns, ``u_xspec.xs1_addr[7]`` -0.267 ns).
The registers that came later are those of dense leaves behind a gate
(``u_mixdec.u_decimator.sum_real[276]`` +0.072 ns). The base shows the
same pattern with a smaller swing: its east-arm registers advance by up to
0.230 ns, and its centre, behind the trunk, comes 0.02 to 0.11 ns later.

The clock path to ``u_zoom_3.p1_rdata[1]`` in the grade, per stage
(delay in ns, net capacitance in pF), shows how: seven of its nine stages
are 0.02 to 0.06 ns faster on the extracted wires, two are 0.01 and 0.03
ns slower, and together they take 0.279 ns less::

    stage                    tree stage        final
                             cap    delay      cap    delay
    samp_clk (in)            0.035  0.124      0.023  0.089
    clkbuf_0_samp_clk        0.249  0.508      0.224  0.449
    clkbuf_1_0_0_samp_clk    0.101  0.488      0.130  0.519
    clkbuf_2_1_0_samp_clk    0.154  0.424      0.148  0.436
    clkbuf_3_4_0_samp_clk    0.078  0.384      0.059  0.363
    clkbuf_4_6_0_samp_clk    0.232  0.490      0.184  0.428
    clkbuf_5_10_0_samp_clk   0.254  0.604      0.220  0.537
    clkbuf_6_13__f_samp_clk  0.187  0.571      0.150  0.515
    clkbuf_leaf_177          0.006  0.333      0.006  0.310

Taken over all tree nets, the extraction gives 7 to 9% more capacitance
than the estimate on nets under 700 um, and 6% less on the 20 longer nets
of the grade (4% more in the base). The estimate prices every clock wire
at met3's resistance and capacitance (the platform's ``set_wire_rc -clock
-layer met3``) and takes no pin access, while the routed tree runs on met3
and met4, the flow's clock layers, and reaches its pins on met1 and met2
(in the grade's final DEF: 71 mm of clock wire on met3, 54 mm on met4, 60
mm on met1 and 58 mm on met2). A short leaf net is mostly pin access and
comes out heavier than estimated; a long upper net is mostly met3 and met4
wire, and met4's capacitance per micron is a third below met3's in the
same table.

Cause
-----

The tree builder balances the branches on the placement estimate, and
the estimate's error differs by branch: a long branch to a few far
registers spends most of its delay in long upper wires, which extract
lighter, and a dense branch behind a clock gate spends it in short leaf
nets and the gate, which extract heavier. After routing the long, sparse
branches therefore arrive early, by up to 0.28 ns, and the spread doubles.
It is not skew left by the builder, and it is not the 5% derate (which
adds 0.023 ns to the grade's 0.463 ns).

What it means
-------------

Setup and hold are timed on the extracted wires in every sign-off, so
the spread is inside the figures of run S6. Its cost falls on the paths
between the early registers and the rest: the SRAM read-data registers of
the east arm capture early, which shortens the SRAM read paths that the
grade's first timing found to have more than 0.8 ns to spare. The port
budgets are set against the mean register arrival, which moves by 24 ps.

Not tried: balancing the tree on extracted wires, either by a clock wire
estimate taken from the routed mix of layers or by delaying the early
leaves after routing (``insert_buffer`` on their leaf nets in a scripted
ECO stage). Either would change the layout of a signed-off revision, and
neither is needed by any limit.
