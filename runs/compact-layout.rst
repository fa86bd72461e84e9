Compact derivative: clock trees, scan enable and first routed layout
=====================================================================

The tall plan of run C5 (``runs/compact-floorplan.rst``) was taken
through the clock tree, routing and fill. Every stage of the derivative
takes about a minute here, so each change below was judged on a full
layout. Figures are the flow's own at ss and ff, with the second
stepping's constraints, unless a line names a sign-off run.

Clock trees
-----------

Two trees were built on the placed layout of C5. Run K1 kept the base's
sample clock trunk at the butterfly engine's register centroid. Run K2
left the trunk out and split each sample clock gate into copies beside
groups of at most 20 registers, as the speed grade does. The fabric clock
keeps its gates whole in both. Insertion and spread from the project's
clock tree report at the tree stage (placement wire estimates):

.. list-table::
   :header-rows: 1

   * - Run
     - samp_clk ss mean / spread
     - samp_clk ff mean / spread
     - WNS after the tree
   * - K1, trunk at the butterfly
     - 5.199 / 0.490 ns
     - 2.034 / 0.205 ns
     - +1.310 ns
   * - K2, gate copies, no trunk
     - 4.658 / 0.403 ns
     - 1.838 / 0.167 ns
     - +1.383 ns

K2 is taken. The sample clock enters at the north pin, at the spine's
north end, and the butterfly engine lies in the spine, so a trunk there
only adds a stage. The routed tree of the layout as built (run L4 below),
from ``make compact-clock-reports``, beside the base's and the grade's
routed trees (each at its own commit's layout, unchanged since run S7).

.. list-table::
   :header-rows: 1

   * - Clock and corner
     - Base
     - Speed grade
     - Compact
   * - samp_clk ss, mean / spread
     - 4.747 / 0.477 ns
     - 4.022 / 0.486 ns
     - 3.807 / 0.492 ns
   * - samp_clk ff, mean / spread
     - 1.693 / 0.145 ns
     - 1.477 / 0.159 ns
     - 1.400 / 0.162 ns
   * - fab_clk ss, mean / spread
     - 1.465 / 0.026 ns
     - 1.498 / 0.044 ns
     - 1.419 / 0.030 ns
   * - fab_clk ff, mean / spread
     - 0.529 / 0.014 ns
     - 0.538 / 0.020 ns
     - 0.513 / 0.015 ns

The sample clock's insertion is the lowest of the three, but its spread
is the widest, 0.492 ns at ss against the base's 0.477 ns. It was
0.419 ns in run L3, before the read registers were held beside the
macros, where the tree reaches them on long branches.

Scan enable tree
----------------

The speed grade's scan enable tree has 22 levels at placement and 24 in
its final DEF, against 11 and 13 in the base. Placement was run again
step by step on copies of the grade's and the base's power-grid
databases, each reproducing the released ``place.def`` byte for byte, with
a DEF after each step. All of the depth is built by the repair inside the
timing-driven incremental global placement, which runs at iteration 20 of
368, before the loads have settled:

.. list-table::
   :header-rows: 1

   * - Step
     - Base levels
     - Grade levels
   * - after scan stitching
     - 1
     - 1
   * - after the timing-driven global placement
     - 11
     - 21
   * - after setup repair (``place.def``)
     - 11
     - 22
   * - after the clock tree
     - 13
     - 24
   * - after routing and fill
     - 13
     - 24

The cause is the grade's 1.0 ns data transition limit, where the base has
1.5 ns. ``scan_en`` is held by case analysis in the functional
constraints, so its tree has no required time, and the repair meets the
tighter slew limit by chaining small cells (buf_2, inv_1, inv_2) in
series. Trial placements showed it: the grade at 1.5 ns gave 12 levels,
the base at 1.0 ns gave 14. The remaining levels come from the grade's own
netlist and period through the early placement. The placer's repair added
6.51% of area in the grade against 3.95% in the base::

    GPL-0107 Timing-driven: repair_design delta area: 30354.112 um^2 (+6.51%)

The top of the grade's longest path is a spine of about ten weak stages of
fanout 1 or 2 running north along x = 920 um, and scan enables hang at
every level from 6 to 24. At the clock tree stage, the 344 gate copies put
their scan enables on that tree, and 130 more buffers followed. The
released grade is not changed.

The derivative, at the same 1.0 ns limit, got 17 levels from the same
repair. Its tree is now planned (``flow/scan_enable_tree.tcl``): right
after that placement step the repair's tree is taken out, the 10,416 scan
enables are clustered by location into leaves of 18, the leaves into
branches of 6, and a buf_16 trunk runs from the west port buffer, one
repeater every 600 um, to the top branch. Buffers whose slowest load is
over 0.8 ns are upsized, and the tree is kept out of later repairs.

Two faults showed on the way. With leaves of 20, the clock tree stage
stopped, because a gate copy's scan enable could join no leaf::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net scan_enable_1_401

Copies now join the nearest leaf with room, and leaves take 18 loads to
leave that room. Then sign-off's netlist reader refused the final netlist,
because the tree's buffers and nets shared names; the nets are now named
apart.

.. list-table::
   :header-rows: 1

   * - Layout
     - Levels, placement / final
     - Worst slew at a scan enable
     - ss setup / hold
     - ff setup / hold
   * - Base
     - 11 / 13
     - 1.202 ns
     - 30.416 / 0.562 ns
     - 36.626 / 0.171 ns
   * - Speed grade
     - 22 / 24
     - 0.849 ns
     - 26.354 / 0.459 ns
     - 35.373 / 0.107 ns
   * - Compact, planned
     - 9 / 9
     - 0.941 ns
     - 30.787 / 2.993 ns
     - 36.791 / 1.080 ns

Slacks are the worst shift-mode paths from ``scan_en``, on each routed
layout's extraction under its own shift constraints
(``make scan-enable-slack``). Levels are those of the floorplan check's
``scan_enable`` line. The 1.202 ns slew at the base is within its own
1.5 ns limit.

Routed layout
-------------

Three layouts were routed or tried after K2:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Final setup / hold (flow)
   * - L1
     - K2 routed, scan enable tree from repair (17 levels, 20 final)
     - +0.885 / +0.030 ns
   * - L2
     - planned scan enable tree, leaves of 20
     - stopped at the clock tree stage
   * - L3
     - planned tree, leaves of 18, copies on the nearest leaf
     - +0.669 / +0.053 ns
   * - L4
     - read registers held beside their SRAM read pins
     - +0.404 / +0.041 ns

On L3 the read registers of the SRAMs lay up to 1,137 um from their read
pins, where the half-cycle read path should end within about 100 um
(``make compact-sram-read-paths``). The timing-driven placer puts them
near the butterfly engine, which reads them, since the half cycle left
it slack. The base's layout is the same (1,356.6 um at most), and that
check, held to 100 um, fails on it. In L4 each read register is put just
past the rows cut beside its read pin after the first placement
(``flow/read_registers.tcl``) and held there while the placer runs again:

.. list-table::
   :header-rows: 1

   * - Layout
     - Farthest read register
     - Worst read-path setup, ss
     - Final setup WNS (flow)
   * - L3
     - 1,137.5 um (``u_zoom_3``)
     - +2.909 ns (``u_phist_1``)
     - +0.669 ns
   * - L4
     - 62.1 um (``u_xspec_1``)
     - +3.993 ns (``u_zoom_1``)
     - +0.404 ns

The full-cycle paths from the read registers into the butterfly engine
are now the longer ones, and the worst setup slack falls by 0.27 ns, with
0.4 ns left. Hold repair grew from 499 to 913 buffers, 0.76% of the cell
area, and the sample clock's spread at ss from 0.419 to 0.492 ns. The
routed trees of L4: samp_clk 3.807 / 0.492 ns at ss and 1.400 / 0.162 ns
at ff, fab_clk 1.419 / 0.030 ns and 0.513 / 0.015 ns. Scan enable from
``scan_en`` in shift mode: ss setup +31.749, hold +3.026 ns, ff setup
+37.032, hold +1.100 ns, worst slew at a scan enable 0.946 ns.

Run L4 is the layout as committed. The router left no marker. In L3 one
hold buffer stood between the sample reset synchronizer's two stages
(``hold10875``, a clkbuf_1 from ``u_samp_reset.stage1`` to ``stage2``),
which shortens the time the first stage has to settle by its delay. The
chain check read this on L3's final DEF as a first stage out of place
(``first stages out of place: {u_samp_reset.stage1$_DFF_PN0_}``). For a
while it followed the second stage's input through buffers. It is strict
again, so that such a buffer fails it, since in L4 all seven synchronizers
have their stages joined directly. Nothing in the flow keeps hold repair
off those nets, which stays open.

The project's checks on L4: floorplan check on the placed and the final
DEF, the 14 floorplan faults, the placed netlist proved equal to the RTL,
the final netlist proved equal to the placed one with each gate copy
paired with its gate, the four-state run, the hold share, and the scan
shift of the final netlist through all eight chains, all pass.

The first scan shift of the final netlist failed on chain 1, read as
inverting. The chain trace counted sky130's bufinv cells, which invert,
as buffers. It now counts them as inverters, and the derivative's final
netlist is shifted against the polarity traced from its own final layout,
since repair after placement may add an inverter to a chain.
