Compact derivative: production layout with spare cells
======================================================

The compact derivative goes to its chip's tapeout with spare cells, so
that a late change costs only metal masks. Run P1 lays it out once more,
from the same synthesized netlist, with spare islands and with its
synchronizers placed in pairs; this layout is the derivative's
production database and the start of its metal stepping
(``compact-m1-eco.rst``). Outline, pins, macros and met5 straps are those
of release 1.2. Trial T1 was the same flow in a build folder of its own;
P1 rebuilt it in ``build/`` with the same result, byte for byte.

Spare islands
-------------

``flow/spare_cells.tcl`` runs after the first legalization. Each 210 um
tile of the core with at least 20 logic cells gets an island at the
legalized cell nearest its centre, so that every island stands on rows
with logic; then islands are added, each where it reaches the most cells
still out of reach, until every logic cell lies within 145 um of one
(5 um less than the 150 um asked, for the cells that legalization moves).
The grid gave 56 islands and the cover 9 more. Tiling at 200 um, tried
first, gave 93 islands from the positions of global placement, where the
placer's own buffers still stand inside macro halos; the islands were
then moved after legalization.

Each island holds the plan's mix, two tie cells and nothing else. The
cells are held after they are legalized, with each tie cell a site clear
of its neighbours, and every spare but the flop is ``dont_touch``, as are
the tie nets. The spare flop's clock joins the net of the nearest ungated
flop of the clock that most flops within 150 um share, before the clock
tree is built, so the tree counts it in a leaf and balances it; after the
tree it is ``dont_touch`` too.

.. list-table::
   :header-rows: 1

   * - Figure (floorplan check, final DEF of P1)
     - Value
   * - Islands
     - 65 (56 on the grid, 9 added)
   * - Spare cells
     - 975: 65 each of ``sdfrtp_1``, ``mux2_1``, ``xor2_1``, ``a21oi_1``
       and ``o21ai_1``; 130 each of ``nand2_1``, ``nor2_1``, ``inv_1``,
       ``buf_2`` and ``conb_1``
   * - Spare area
     - 6,588 um2, 1.31% of the cell area at placement and 1.22% of the
       final 541,519 um2
   * - Farthest logic cell from an island
     - 146.0 um (``scan_enable_1_449``, from island 39), within 150 um
   * - Widest tie output
     - 14 inputs (``spare_0_lo0``), limit 20
   * - Spare flop clocks
     - 64 on ``samp_clk`` and 1 on ``fab_clk``, through clock buffers
       only, each a sink of a leaf (widest such leaf 9 sinks at the
       leaf of ``fab_clk``)

The island picture is ``doc/hampi_pna_compact_m1_spares.png``, drawn from
the stepping's DEF by ``scripts/spare_picture.py``: spares in red, those
that the stepping took in blue, macros grey.

With the spares, the starting utilization is 60.23% of the rectangular
core (cells with scan flops, taps, SRAMs and spares over 4,595,666 um2),
against 60.08% without them, inside 60% one point either way. The
floorplan check's own figure, 60.08%, is taken at the floorplan stage,
before the spares exist.

Synchronizer pairs
------------------

``flow/synchronizers.tcl`` puts each synchronizer's second stage beside
its first after the timing-driven placement, keeps the net between them
out of the repairs (``dont_touch``), and after the clock tree is evened
moves one stage onto the other's leaf where the two differ, the stage
whose leaf has more sinks, within the cluster size of 20. The join first
ran before the tree was evened, and the evening split ``u_fab_reset``'s
stages again; the floorplan check's new ``synchronizer_pair`` rule failed
on that build, and the join now runs after it.

.. list-table::
   :header-rows: 1

   * - Figure, P1
     - Value
   * - Pairs
     - 7, 3.3 to 12.9 um apart, each on one leaf, nothing else on the net
       between the stages
   * - Hold from the first stage into the second at ff
     - worst +0.173 ns (``u_samp_reset``) in both modes
       (``make compact-synchronizer-hold``)

SRAM input drivers
------------------

Trial C6 (``compact-cr1.rst``) brought most SRAM address, mask and
write-data drivers within 200 um of their pins but cost 0.5 ns of placed
slack; it was not taken, and P1 keeps release 1.2's floorplan.

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - Release 1.2 (S8)
   * - Global route, detailed route
     - no overflow, 0 router violations
     - no overflow, 0
   * - Setup / hold WNS, flow's final timing
     - +0.707 / +0.054 ns
     - +0.673 / +0.031 ns (sign-off)
   * - ``samp_clk`` mean insertion / spread, ss
     - 3.916 / 0.509 ns
     - 3.807 / 0.492 ns
   * - ``samp_clk`` mean insertion / spread, ff
     - 1.424 / 0.151 ns
     - 1.400 / 0.162 ns
   * - ``fab_clk`` mean insertion / spread, ss
     - 1.391 / 0.038 ns
     - 1.419 / 0.030 ns
   * - ``fab_clk`` mean insertion / spread, ff
     - 0.507 / 0.033 ns
     - 0.513 / 0.015 ns
   * - Hold buffers
     - 1,562, 1.23% of the cell area
     - 913, 0.76%
   * - Scan enable tree levels
     - 9
     - 9
   * - Read registers from their read pins
     - 62.1 um at most, worst read slack +3.980 ns at ss
     - 62.1 um, +3.993 ns

Clock figures are the project's routed report (``make
compact-clock-reports``), late arrivals with the 5% derate. The sample
clock's spread at ss grew by 17 ps with 64 more sinks; the fabric clock's
by 8 ps at ss and 18 ps at ff, with its one spare flop and the joined
pairs on its seven leaves. Hold buffers grew from 913 to 1,562, still
under the 8% limit; the repairs now see the synchronizer nets as fixed.

Abstract
--------

``scripts/abstract_compare.py`` compares the committed abstract of
release 1.2 with P1's: ``SIZE 1960 BY 2390`` is the same, the 238 pins are
the same in name, direction, use, layer and shape, so the chip's
integration is unchanged. The antenna figures inside 194 pins' sections
differ, as they follow the wires that reach each pin inside the block;
the chip's antenna check must read them from the new abstract.

Sign-off
--------

A whole sign-off run of P1 (``signoff run signoff/hampi_pna_compact.toml
--record``, 32 minutes on 7 threads) passed 29 checks and failed one,
``rebuilt``, because the committed views were still release 1.2's; they
were committed from P1 after it (``make compact-commit-views``). The run
rewrote the derivative's 16 rows of ``runs/signoff.csv``. The release run
(``signoff-release-1.3.rst``) judges the committed files.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, P1)
     - P1
     - Release 1.2 (S8)
   * - Setup WNS, func ss / ff
     - +0.895 / +4.898 ns
     - +0.673 / +4.784 ns
   * - Setup WNS, shift ss / ff
     - +22.985 / +23.845 ns
     - +22.944 / +23.822 ns
   * - Hold WNS, func and shift, ss / ff (60 ps)
     - +0.236 / +0.035 ns
     - +0.259 / +0.031 ns
   * - Worst data transition, ss
     - 0.719 ns (``u_zoom_1`` ``addr0[7]``)
     - 0.675 ns
   * - Static IR drop, VPWR / VGND
     - 1.61% / 1.41% (estimate)
     - 1.60% / 1.41%
   * - Power at tt on the workload
     - 104.2 mW, 68.4 mW in the SRAMs (estimate)
     - 104.0 mW, 68.4 mW
   * - Port skew at ss in the functional mode, samp_clk / fab_clk
     - 0.137 / 0.021 ns
     - 0.177 / 0.014 ns
   * - Cells: synthesis / sign-off's logic count / cell area
     - 35,635 / 35,226 / 541,519 um2
     - 35,635 / 35,226 / 540,242 um2
