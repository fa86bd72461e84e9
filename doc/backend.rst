Hampi-PNA back end
==================

The back end takes the placed design through the clock trees, timing
repair at two corners, routing on met1 to met4 and fill to a final
database, a GDS and the hand-off views. Each stage is one Tcl script in
``flow/`` that starts from the database of the stage before and writes its
own database and DEF into the build folder. The layout tool and OpenROAD
can't share a database, so every other tool reads the DEF.

Clock trees
-----------

The sample clock enters on the notch edge and is buffered once into a
trunk buffer (``clkbuf_16``), which the script places at the centroid of
the butterfly engine's registers. The tree builder grows the rest of the
tree from that trunk net, so the branches to the zoom buffer, the phase
history and the spectrum sums all start at the butterfly engine. The
fabric clock tree is built from its own pin on the west edge and stays
among the host interface's registers there.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Clock cells
     - ``clkbuf_4``, ``clkbuf_8``, ``clkbuf_16``
     - sized by load, root ``clkbuf_16``
   * - Slew aim at the register pins
     - 0.21 ns at ss
     - the typical corner runs at about two thirds of that, under the
       150 ps that sign-off holds the clock pins to at that corner, and
       well inside the 0.75 ns clock limit
   * - Skew aim
     - 0.15 ns
     -
   * - Sinks per leaf
     - 20, within 60 um
     - the fanout limit of 20 holds on clock nets too
   * - Non-default rules
     - none
     - the repairs after the tree stop on ruled clock nets

The tree builder would put the 16 SRAM clock pins on a macro tree of their
own, clocked ahead of the registers that capture the read data. The
script therefore takes the pins off the clock net before the tree is
built and hangs each one on the sample tree afterwards. For every pin it
finds the leaf buffer nearest to the pin among those that clock the
wrapper's registers, goes two stages up from that leaf, and drives the pin
through two new buffers: a ``clkbuf_16`` beside the branch buffer, which
drives the long wire, and a ``clkbuf_4`` 30 um outside the pin's macro
edge. The pin then sees as many stages as the registers do, and the leaf
and branch nets keep their loads. Hanging a pin on a leaf net directly
gave clock-pin slews of up to 2 ns.

After the tree, the SDC is read again with ``::clock_tree_built`` set, so
that the port budgets count from the mean clock arrival that the tree
gives. ``scripts/clock_tree_report.tcl`` then measures, one corner per
session as sign-off does, the earliest, mean and latest arrival of each
clock at its register pins, and each SRAM clock pin's arrival against the
registers that capture its data. ``make cts`` prints the first lines, and
the full tables are in ``cts_clock_CORNER.rpt`` in the build folder.

Timing repair
-------------

Timing is repaired with the slow corner (``ss_100C_1v60``) and the fast
corner (``ff_n40C_1v95``) loaded together. The SRAM has a typical view
only, which serves at both corners with the 10% derate of the
constraints, so every SRAM path is an estimate. Wires are estimated from
placement until the tree is built, from the global routes after that, and
from extraction with the kit's ``rules.openrcx.sky130A.max.calibre`` and
``min.calibre`` rules at the final stage.

.. list-table::
   :header-rows: 1

   * - Margin
     - Value
   * - Setup
     - 0.05 ns
   * - Hold
     - 0.03 ns
   * - Slew and capacitance
     - 10% of each limit

Each repair runs three times. Setup is repaired in the functional mode with
``scan_en`` and ``scan_mode`` held at 0. Hold is repaired with both
released, so that the shift paths from each flop into the next one's scan
input are padded too. Last, the session switches to the shift constraints,
where the reset pins are timed as inputs, and repairs hold once more,
because the removal checks at the reset synchronizers bind there. The
functional constraints are dropped by that switch, so the functional
reports are written before it. Port buffers are kept out of the repairs,
since the setup repair would remove the buffers of AHB-Lite inputs that
the slave does not read.

Routing
-------

Signals route on met1 to met4, clocks on met3 and met4, and met5 carries
only the supply straps. The global router runs with its capacity cut by
45% on met1, 35% on met2 and 10% on met3 and met4, to leave room for pin
access and the SRAM channels, and it stops the stage on any overflow. The
repairs above run again on the global routes, and the changed nets are
routed again incrementally.

Antenna repair follows on the global routes, with a 30% margin on the
ratios, against a run-time copy of the SRAM LEF in which every input pin
has a gate area (``ANTENNAGATEAREA 0.06``). Without that copy the nets into
the SRAMs are not checked at all. The detailed router then runs with a
one-hour limit, and the stage fails on any marker the router leaves,
except one kind. The router counts the die's notch as an obstruction and
reports every sample-stream pin on the notch edge as a short against it.
No wire can mend those, and sign-off's own routing check finds no marker
there, so the stage lets them pass and fails on any other.

Fill and final layout
---------------------

The final stage fills the rows with ``fill_1`` to ``fill_8``, connects
them to the rails, writes the database, the DEF and the netlist (without
fill and taps), extracts each corner with its own rules into SPEF, and
reports both corners in both modes. The GDS is merged by KLayout from the
DEF, the kit's cell GDS and the SRAM's GDS (``flow/gds.py``). The SRAM LEF
names no foreign cell, so every cell is taken from GDS by name, and the
merge fails if any cell is left without a layout. The block's pin shapes
are copied from datatype 16 to the drawing datatype 20, so that wires of
the level above join them.

Power
-----

The power grid is built before placement (see the floorplan document).
Sign-off feeds each net at one point on every met5 strap, at the strap's
west end, where the chip's straps continue into the block. Every strap
reaches the west edge, and a strap fed at one end only is the harder case
for IR drop. Each SRAM counts 4 mW.

Running the stages
------------------

Each stage runs again only when the content of its inputs changes: the
previous database, its scripts, the settings, the constraints and the
tool's version.

.. list-table::
   :header-rows: 1

   * - Command
     - What it makes
   * - ``make cts``
     - ``cts.odb`` and ``cts.def``, the clock tree tables at both corners
   * - ``make route``
     - ``route.odb`` and ``route.def``, the global route report
       ``route_global.rpt`` and the router's markers in ``route_drc.rpt``
   * - ``make final``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.gds`` and
       ``final_CORNER.spef``, with ``final_timing.rpt`` and
       ``final_shift.rpt``
   * - ``make eco``
     - the second-stepping revision in ``build/hampi_pna_eco/``, and the
       timing of both revisions at its limits in ``measure/``
   * - ``make views``
     - each revision's ``views/``: LEF, Liberty and SPEF at each corner,
       the SDC of both modes, the netlist and the GDS
   * - ``make commit-views``
     - copies of both revisions' LEF and Liberty views in ``views/`` of
       the repository
   * - ``make signoff-layout``
     - the sign-off checks that judge the layout, into ``signoff_layout/``

Every Liberty view is written in a session that holds only its own
corner, because with both loaded the fast view takes the slow
clock-to-output delays. The views are written without the input drivers
of the constraints, which a view would count into every arc. They leave
out the exceptions written with ``-to`` (the bounds between the clocks),
so they are tighter than the block.

``make signoff-layout`` runs the configuration named by ``SIGNOFF_CONFIG``
(``signoff/hampi_pna.toml`` unless you give another). To judge a build in
a folder of your own, copy that file, point ``[files]`` at your build and
pass the copy. The margin that the late change needs is counted on the
routed base by ``scripts/eco_margin_count.tcl``: endpoints under 20 ps of
hold slack and data nets over 1.0 ns of transition, at both corners.

The abstract's writer obstructs the whole bounding box, so the view script
cuts each obstruction to the L, and the notch stays free for the
neighbour. Each committed view begins with a line that names the script
and the database it was written from.

Second stepping
---------------

The second stepping raises the hold uncertainty to 60 ps at both corners
and lowers the data transition limit to 1.0 ns. It is made as a late
change on the routed base, which stays as it is: ``eco/eco.tcl`` starts
from the base's ``final.odb`` and writes the revision's database, DEF,
netlist, SPEF and GDS into ``build/hampi_pna_eco/``. The constraints of
the revision are ``eco/func.sdc`` and ``eco/shift.sdc``, which source the
base's and then set the two changed figures.

The change may add, resize or move at most 3% of the base's standard-cell
instances. The count is taken over the logic cells alone: the base holds
456,783 instances, of which 366,595 are fill, 45,503 taps, 119 antenna
diodes and 8 SRAMs, which leaves 44,558 logic cells and a cap of 1,336
instances. The revision's sign-off configuration holds a cap as a goal on
``cells_added + cells_resized + cells_moved``, so that a resized cell that
also moved counts twice. The goal there is 1,315, 3% of the 43,846
logic cells of an earlier layout of the base, and lies 21 under the cap of
this layout.

The stage works in this order:

#. Read the base with its own extraction at both corners, under the
   revision's functional constraints, with the case analysis on
   ``scan_en`` and ``scan_mode`` lifted, so that the scan enable tree is
   timed too.
#. Lock every placed cell.
#. Upsize the driver of each data net whose slowest load is over 0.93 ns
   by one drive step of its own family, and repeat while nets remain, up
   to four rounds. The target lies 7% under the limit, because sign-off's
   extraction read the slowest base net 2.7% slower than the flow's.
#. Buffer what resizing leaves, with the resizer's slew repair.
#. Repair setup at ss and hold at 60 ps only where they fail. On the base
   neither does, so no hold buffer is added, and the hold buffers of both
   revisions are the base's, found by the same name rule.
#. Unlock the resized and added cells, legalize them with the rest
   locked, and remove the wires of every net on a cell that changed or
   moved.
#. Route those nets again, globally and in detail, check antennas, fill
   the rows and extract both corners.

The stage writes ``eco_changes.rpt``, which lists every added, resized,
moved and removed cell against the base. ``make eco-measure`` times both
revisions under the revision's constraints, each mode in a session of its
own, and lists every failing hold check and every data net over 1.0 ns.
The clock tree, the pins, the grid and the netlist function are held by
sign-off's frozen check, and the netlist is proved equal to the base's,
register by register with every input free (``make equiv-eco``).

Speed grade
-----------

The speed grade ``hampi_pna_fast`` runs the same stages as the base from
its own synthesis at 10.172 ns, into ``build/hampi_pna_fast/``. You run any
stage of it with the prefix ``fast-``, as in ``make fast-final``, which
calls make again with ``REVISION=hampi_pna_fast``. Make then takes the
patched copy of the RTL, the grade's constraints
(``constraints/fast_func.sdc``, ``constraints/fast_shift.sdc``) and the
settings in ``fast/settings.tcl``, which ``flow/settings.tcl`` reads last
through ``FLOW_SETTINGS``. The grade keeps the base's floorplan script and
settings unchanged, so the outline, the macros, the pins and their order
and the met5 straps come out where the base has them. Its sign-off
configuration holds all of these against the base's routed DEF in a
``[frozen]`` table, and via4 too, because the macros do not move.

Only the sample clock tree differs. In the base, the gates with many
registers each needed a tree of their own below them, four levels deep
for the decimator's 1,120 sums, and the rest of the clock was balanced
to those branches. The grade splits each gate of the sample clock with more
than 20 registers into copies before the tree is built. The script cuts the
gate's registers into compact groups of at most 20 by halving along the
longer side of their bounding box, places one copy of the gate at the
centre of each group with the same clock, enable and test enable, and
moves each group's clock pins onto its own copy. The grade also leaves out
the base's trunk buffer at the butterfly engine, 1.5 mm from the pin,
which the tree builder fed through two stages of its own. The builder
grows the tree from the pin instead.

.. list-table::
   :header-rows: 1

   * - Setting
     - Base
     - Speed grade
   * - ``clock_trunk_at_butterfly``
     - 1
     - 0
   * - ``clock_gate_split_sinks``
     - 0, no split
     - 20
   * - ``clock_gate_split_clocks``
     - both clocks, unused
     - ``samp_clk`` only, so that the fabric tree is built as in the base

The routed trees compare as follows, from the project's clock-tree report
on each revision's own extraction, late arrivals with the 5% derate.

.. list-table::
   :header-rows: 1

   * - Sample clock tree
     - Mean insertion at ss
     - Spread at ss
     - Mean insertion at ff
     - Spread at ff
   * - Base
     - 4.384 ns
     - 0.541 ns
     - 1.593 ns
     - 0.139 ns
   * - Speed grade
     - 3.668 ns
     - 0.426 ns
     - 1.340 ns
     - 0.127 ns

The grade's sample clock reaches its registers 0.72 ns sooner than the
base's at ss and 0.25 ns sooner at ff, with a spread 0.12 ns smaller at ss.
The trials that led to the grade's tree, failed ones too, are in
``runs/fast-clock-tree.rst``. The routed spread is two to three times the
tree builder's figure in every revision, because the builder balances on
the placement estimate of the wires, whose error differs between long, sparse
branches and dense ones; ``make clock-spread`` compares the two stages
register by register (``runs/clock-spread.rst``). Scan replacement and stitching, the repairs
at both corners, the antenna repair and the fill run as for the base,
under the grade's own constraints, so hold is repaired at 60 ps of
uncertainty and transitions at 1.0 ns.

The committed views of the grade have their own target, ``make
fast-commit-views``, which copies only the grade's LEF and Liberty, so the
released views of the base and the second stepping are never overwritten
from a new build.

Compact derivative
------------------

The compact derivative ``hampi_pna_compact`` runs the same stages from the
base's synthesized netlist into ``build/hampi_pna_compact/``, with the
prefix ``compact-`` (as in ``make compact-final``). Make then takes its
floorplan and pin scripts in ``compact/``, its settings in
``compact/settings.tcl`` through ``FLOW_SETTINGS``, and the second
stepping's constraints, so that every repair works to 60 ps of hold
uncertainty and a 1.0 ns data transition limit with the base's margins.

Clock trees
~~~~~~~~~~~

The sample clock tree is built as in the speed grade. It has no trunk
buffer, and the builder grows the tree from the ``samp_clk`` pin on the
north edge, which stands at the spine's north end, above the butterfly
engine. Each gate of the sample clock with more than 20 registers is split
into copies beside compact groups of at most 20 of its registers, which
gives 344 copies. The fabric clock keeps its gates whole and its tree
stays at the west pins. The 16 SRAM clock pins hang two stages above the
leaf that clocks their wrapper's registers, as in the base.

The routed trees, from the project's clock report on each layout's own
extraction (late arrivals with the 5% derate), are as follows.

.. list-table::
   :header-rows: 1

   * - Clock and corner
     - Base, mean / spread
     - Speed grade, mean / spread
     - Compact, mean / spread
   * - ``samp_clk`` at ss
     - 4.384 / 0.541 ns
     - 3.668 / 0.426 ns
     - 3.536 / 0.531 ns
   * - ``samp_clk`` at ff
     - 1.593 / 0.139 ns
     - 1.340 / 0.127 ns
     - 1.282 / 0.160 ns
   * - ``fab_clk`` at ss
     - 1.270 / 0.042 ns
     - 1.512 / 0.015 ns
     - 1.380 / 0.038 ns
   * - ``fab_clk`` at ff
     - 0.460 / 0.023 ns
     - 0.544 / 0.029 ns
     - 0.500 / 0.021 ns

At ss the derivative's sample clock reaches its registers 0.85 ns sooner
than the base's and 0.13 ns sooner than the grade's, and its spread lies
between theirs.

Scan enable tree
~~~~~~~~~~~~~~~~

Under a 1.0 ns transition limit, the repair inside the timing-driven
global placement builds the ``scan_en`` tree from chains of small cells,
because ``scan_en`` is held by case analysis and its tree has no required
time. It gives the speed grade 16 levels at placement. The derivative
therefore plans its own tree (``flow/scan_enable_tree.tcl``), right after
that placement step:

#. Take out the repair's tree, 903 cells in the production layout, and
   keep its 10,423 scan enables.
#. Cluster the scan enables by location into leaves of at most 18, each
   driven by a ``buf_4`` at its centre, and those buffers into branches of
   at most 6, each driven by a ``buf_8``, until one group is left.
#. Lay a trunk of ``buf_16`` cells from the ``scan_en`` port buffer on the
   west edge to that group, one every 600 um.
#. Upsize each buffer whose slowest load sees more than 0.8 ns, one drive
   step at a time.
#. Keep the tree's cells and nets out of every later repair, which would
   rebuild it.

The clock tree stage adds the scan enables of the gate copies after the
tree is fixed. Each copy joins the nearest leaf with room, and the leaves
take 18 loads to leave that room under the fanout limit of 20. The stage
also moves each split gate to the centre of its first group, and a gate
so moved leaves its planned leaf and joins the nearest leaf with room in
the same way. The final tree drives 10,767 scan enables, 344 of them on
the copies, and its widest net has 20 loads, the fanout limit.

.. list-table::
   :header-rows: 1

   * - Layout
     - Levels at placement
     - Levels in the final DEF
   * - Base
     - 11
     - 11
   * - Speed grade
     - 16
     - 17
   * - Compact
     - 9
     - 9

Levels are those that the floorplan check counts on ``scan_en``. On the
routed production layout the worst transition at a scan enable pin is
0.798 ns, and the worst shift-mode slack from ``scan_en`` is 31.889 ns for
setup and 2.600 ns for hold at ss, and 37.087 ns and 0.947 ns at ff
(``make compact-scan-enable-slack``).

Repair
~~~~~~

The repairs run as in the base, at both corners and with the base's
margins, under the derivative's constraints. Hold is therefore repaired at
60 ps of uncertainty and transitions at 1.0 ns. On the final layout the
flow's own timing gives a setup WNS of +0.569 ns and a hold WNS of
+0.040 ns. The 878 hold buffers take 0.70% of the cell area. The read
registers are placed before the repairs (see the floorplan document,
Compact derivative), and 312 of the 320 read-data nets run straight from
the SRAM pin into the register's input gate.

Production layout and metal stepping
------------------------------------

The derivative's production layout places spare islands after the first
legalization (``flow/spare_cells.tcl``) and synchronizer pairs after the
timing-driven placement (``flow/synchronizers.tcl``), as
``runs/compact-production.rst`` describes. It holds 67 islands, 56 on the
210 um grid and 11 added for logic cells out of reach, with 1,005 spare
cells: 15 in each island, of which 12 are logic, one is an ``sdfrtp_1``
and two are tie cells. The spares are held (``FIRM``; the layout tool
takes no ``FIXED`` status on an instance) and ``dont_touch``, their tie
nets too, so no repair resizes, buffers or moves them. Each spare
flop's clock is on the flop's nearest ungated clock net before the tree is
built, and the flop becomes ``dont_touch`` once the tree stands. The
synchronizer stages are joined on one leaf after ``repair_clock_tree``,
which may split them again if it runs later.

The setup repairs after the clock tree and after global routing work to
0.95 ns of setup uncertainty at ``u_unwrap.lost``, 0.6 ns above the
clock's (``setup_reserve`` in ``compact/settings.tcl``). The metal
stepping puts its spare gates between the released compare and that
register, and a metal change can't resize the compare's own weak drivers,
so the production layout holds the slack for it. Sign-off times the
compare's path on the production layout at +1.535 ns (run S21).

The metal stepping's stage (``compact_m1/``) works on the routed
production layout and changes only wiring:

#. ``eco_nets.py`` simulates the routed netlist over 2,048 patterns and
   takes the net for each signal the change needs. The quarter test takes
   over three inputs of the released compare, which the script also finds
   by simulation over every input of the compare that reads ``f[21]``,
   ``f[22]`` or ``f[30:22]``: the ``f[21]`` input of its test of the low
   bits, the ``f[22]`` input of the gate that joins ``f[22]`` to that
   test, and one input of its all-ones test. Of the pairs that serve for
   the first two it takes the one nearest the compare's output, and of the
   all-ones inputs the one whose bit reaches the output at the least
   depth. It then builds the patch as a netlist of NAND2, NOR2, inverter,
   AOI21, OAI21 and mux gates over those nets, joining the shallowest
   inputs first. The patch is 19 gates and 2 registers, and takes over
   5 pins: the three compare inputs, the ``CONFIG`` read-back of bit 8
   and the ``ID`` bit.
#. ``eco.tcl`` takes each gate's spare, nearest to the register it serves
   (the tightest register's first), counts them by island, connects them,
   joins each new register's data, reset, scan enable and scan input, and
   stitches it into its chain. It leaves out ``spare_4_inv_1_0``, whose
   output the production layout's wires shut in. A patch wire over 250 um,
   one that a flop drives over more than 50 um, or one that a released
   driver drives over more than 100 um, is driven through spare buffers
   from island to island, each hop nearer the far pins. A wire that taps a
   routed net starts at a buffer in the island nearest that net's driver
   where one lies within reach. The stepping takes 18 buffers this way,
   and 39 spares in all (37 logic, 2 flops) from 14 islands. Stand-ins are
   tied at their unused inputs (an XOR as an inverter, an OAI21 as a NOR2,
   an AOI21 as a NAND2). Tie nets that lose every load are removed.
#. Every signal net with pins within 60 um of a changed net's pins is made
   special, its wires fixed shapes; the changed nets are routed globally
   and in detail, with antennas cured by metal bridges alone.
#. ``eco_splice.py`` writes the final DEF: the production DEF with the
   changed nets' entries from the routing session, after checking that
   cells, pins and vias are the same. ``eco_final.tcl`` reads it, counts
   the router's markers on it and checks antennas, and extracts and times
   it at both corners.

The router otherwise moves routed neighbours to make way, ``dont_touch``
or not: a first try rerouted 13 nets outside the change, two clock nets
among them.

The stepping routes 81 nets (42 whose pins changed and 39 new ones),
adds, removes, moves or resizes no cell, and changes 8 masks, ``mcon`` to
``met4``. Its setup WNS in the flow's final timing is +0.019 ns, on the
compare's path, and sign-off gives that path +0.274 ns (run S21).

Power recovery revision
-----------------------

The power recovery revision ``hampi_pna_lp`` runs the base's stages on its
own RTL (the released RTL with ``lp/sram_clock_gates.patch``) into
``build/hampi_pna_lp/``, with the prefix ``lp-`` (as in ``make
lp-final``), the base's floorplan and pins, the second stepping's
constraints and the settings in ``lp/settings.tcl``. Every setting that
the revision changes is off in ``flow/settings.tcl``, so the released
revisions build as before.

Placement lays out spare islands and synchronizer pairs as in the compact
derivative's production layout, with the islands for reach planned 10 um
inside the 150 um reach. The repairs after the islands and the clock tree
can still leave a cell beyond reach (a tie cell moved to its SRAM pin, an
SRAM port's clock gate hung beside its pin), so after placement and again
after the tree each such cell is moved back 4 um inside reach of the
nearest island's centroid and the design is legalized
(``flow/spare_reach.tcl``).

Clock trees
~~~~~~~~~~~

The tree stage takes each SRAM port's clock gate off the tree with the
macro pins, and hangs the gate's clock pin where the base hangs the macro
pin: two stages above the leaf that clocks the wrapper's registers, with
the gate beside the pin in place of the base's pin buffer. Every logic
gate keeps its whole subtree, and leaf clusters reach 150 um against the
base's 60 um. Spare flops within 150 um of an ungated register are taken
off before the tree is built and joined afterwards to the ungated leaf
whose nearest register lies nearest (``flow/spare_flop_leaves.tcl``). A
net that feeds a clock gate is not a leaf and takes none, since it is
clocked about 1.2 ns ahead of the leaves. A joined leaf whose slew
estimate passes the 0.21 ns aim gets the next larger buffer, and a flop
whose leaf still misses the aim moves to the next nearest leaf. The other
35 spare flops are sinks of the tree builder, as in the derivative.

The tree builder hangs each clock gate high in the tree, where its
subtree makes up the stages below, so a gate can share a long branch net
with the next level's buffers: 58 of the 152 gate clock pins see over
150 ps at tt on the routed layout (run S21), the worst 242.1 ps. The tree stage can give the slow gates
a buffer of their own after the skew repair (``gate_clock_pin_mend``,
``flow/gate_clock_pins.tcl``): inline on their net, or, balanced, inline
or beside their old driver wherever the register arrivals stay within
their range. The revision leaves it off, since the trials (GP, GW, GX in
``runs/lp-trials.rst``) cost 0.10 to 0.17 mW and either widened the
clock spread or left the slowest gates as they were.

Routing
~~~~~~~

After detailed routing the stage extracts both corners and mends every
data net over 0.93 ns on those wires, first by larger drivers and then by
buffers, and routes the changed nets again
(``route_slew_target``, the steps shared with the second stepping's
change in ``flow/slow_nets.tcl``). The global route's estimate can read a
long net far faster than extraction does (0.72 against 1.00 ns on one net
of four loads over 1.3 mm), beyond what the margins of the earlier
repairs cover.

Four-slot derivative
--------------------

The four-slot derivative ``hampi_pna_s4`` runs the base's stages on its
own RTL (the power recovery revision's patch, then ``s4/*.patch``) into
``build/hampi_pna_s4/``, with the prefix ``s4-`` (as in ``make
s4-final``), the second stepping's constraints and the settings in
``s4/settings.tcl``. The flow's copies of the SRAM views take the 1 kbyte
macro's names (``SRAM_MACRO``, ``SRAM_VIEW`` in the Makefile). Its
outline, macros and pins are described in the floorplan guide (Four-slot
derivative).

Placement plans the scan enable tree from the west pin and holds the read
registers just beyond their macros' halos, as the compact derivative does,
and lays out spare islands and synchronizer pairs as the power recovery
revision does. Synthesis feeds ``scan_en`` inverted into the select terms
of the 16 SRAM port gates' close registers (14 loads), so the planned tree
drives those from one inverter of its own
(``scan_enable_inverted_loads``).

The clock trees are the power recovery revision's: each SRAM port's
gate takes its macro pin's place two stages above the wrapper's leaf,
every logic gate keeps its whole subtree, leaf clusters reach 150 um, and
spare flops near an ungated register join the nearest ungated leaf. The
tree builder still hangs some gates on long branch nets. Moving each slow
gate beside its net's driver at the larger gate cell (trial G,
``gate_clock_pin_mend`` set to ``placed``) brought 2 of the 15 gates over
the 0.21 ns aim at ss under it. The other 13 still saw 0.17 to 0.28 ns
beside the driver, because the slow edge is the whole branch net's. The
step is left off, and the gates over 150 ps at tt are listed in the
layout record.

Routing mends data nets over 0.93 ns on extracted wires, as the power
recovery revision does. The router leaves the base's notch-edge pin
markers (68), and sign-off's DRC finds nothing there.
