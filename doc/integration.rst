Hampi-PNA integration
=====================

Hampi-PNA is delivered as one flat hard block, ``hampi_pna``, with eight
SRAMs inside. It sits beside the acquisition block, which fills a notch
cut from the block's northeast corner and feeds the sample stream and the
sample clock across the notch edge. The host reaches the block over
AHB-Lite on the west edge, and the phase stream leaves on the south edge.
One supply, ``VPWR`` and ``VGND``, feeds the standard cells and the SRAMs.

Four revisions share the base's outline. The base revision is signed off
at the base limits and is the one for first silicon. The ECO revision is
the same layout re-signed at a tighter hold uncertainty and transition
limit. The speed grade is a new layout of the same function at a 98.304
MHz sample clock. The power recovery revision (``hampi_pna_lp``) is a new
layout of the same function with each SRAM clock pin behind a clock gate
of its own, at the ECO revision's limits, with spare cell islands for
metal changes. All four keep the outline, pins, pin order and supply
straps of the base, and you can exchange them without touching the
floorplan of the chip. The
figures below belong to the base revision unless they say otherwise. The
compact derivative, for a chip that puts the acquisition block against the
block's north edge, is a further layout of the same function with an
outline and pins of its own (see Compact derivative). The four-slot
derivative, for the analyzer's four-tone chip, runs four tone slots on
smaller SRAMs on an L of its own (see Four-slot derivative).

Outline
-------

The die is an L of 2,660 by 2,720 um. The notch is 1,064 um wide and
952 um high, and its inner corner lies at (1,596, 1,768) um. Coordinates
are in um from the block's lower-left corner, with the block placed
unrotated (R0).

.. list-table::
   :header-rows: 1

   * - Corner
     - Die (um)
     - Core (um)
   * - Lower left
     - 0, 0
     - 10.12, 10.88
   * - Lower right
     - 2,660, 0
     - 2,649.60, 10.88
   * - East end of the notch edge
     - 2,660, 1,768
     - 2,649.60, 1,757.12
   * - Inner corner of the notch
     - 1,596, 1,768
     - 1,585.62, 1,757.12
   * - North end of the notch's east-facing edge
     - 1,596, 2,720
     - 1,585.62, 2,709.12
   * - Upper left
     - 0, 2,720
     - 10.12, 2,709.12

The core is inset about 10 um from the die on all sides, the notch edges
included, and snapped to the site and row grid. The layout holds no cell,
wire or pin inside the notch.

The abstract LEF gives the block's bounding rectangle as its size
(``SIZE 2660 BY 2720``) and obstructs every layer up to met5 over the L
alone, as two rectangles: (0, 0) to (2,660, 1,768) and (0, 1,768) to
(1,596, 2,720). The notch is free in the LEF, as in the GDS and the DEF,
so the acquisition block can be placed in it.

Pins
----

The signal pins are on met2 and met3, each with one side on the die edge.
A met2 pin is 0.28 um wide and 1.0 um deep, and a met3 pin is 1.0 um deep
and 0.3 um wide. Each group is spread evenly on the routing tracks of its
layer, which makes the pitch vary by one track. Bit 0 of a bus is its
westernmost or northernmost pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Layer
     - Span (um)
     - Pitch (um)
   * - Notch, north-facing, y = 1,768
     - ``s_axis_tdata[31:0]``, ``s_axis_tvalid``, ``samp_rst_n``,
       ``samp_clk``, ``s_axis_tready``, ``s_axis_tdata[63:32]``, west to
       east (68 pins)
     - met2
     - x = 1,645.65 to 2,609.81
     - 14.26 or 14.72
   * - West, x = 0
     - ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``,
       ``hready``, ``haddr``, ``hwdata``, ``fab_clk``, ``fab_rst_n``,
       ``hrdata``, ``hreadyout``, ``hresp``, ``irq``, north to south
       (100 pins)
     - met3
     - y = 571.54 down to 167.62
     - 4.08
   * - West, x = 0
     - ``scan_en``, ``scan_mode``, ``scan_in[0:7]``, ``scan_out[0:7]``,
       north to south (18 pins)
     - met3
     - y = 163.54 down to 94.18
     - 4.08
   * - South, y = 0
     - ``ph_data[47:0]``, ``ph_valid``, ``ph_ready``, west to east
       (50 pins)
     - met2
     - x = 1,084.91 to 1,574.81
     - 9.66 or 10.12

The outer north and east edges and the notch's east-facing edge carry no
signal pin. The notch pins end on the notch edge, where the acquisition
block's met2 wires meet them from the north.

The exact place of each pin is in the abstract LEF, ``views/hampi_pna.lef``
for the base revision and ``views/hampi_pna_eco.lef`` for the ECO revision.
Both hold the same pins. In the GDS each pin shape is drawn on its layer's
drawing datatype as well as its pin datatype, so that your wires connect
to it as drawn.

Supply and routing over the block
---------------------------------

The block's supply pins are its met5 straps. They run east to west on the
chip's 180 um pitch, 3.2 um wide, and alternate between the two nets.

.. list-table::
   :header-rows: 1

   * - Layer
     - Net
     - Centre (um)
     - Width (um)
     - Extent
   * - met5
     - ``VPWR``
     - y = 45 + 180 k, k = 0 to 14
     - 3.2
     - x = 0 to 2,660 up to y = 1,665, x = 0 to 1,594.4 above the notch
       edge
   * - met5
     - ``VGND``
     - y = 135 + 180 k, k = 0 to 14
     - 3.2
     - x = 0 to 2,660 up to y = 1,755, x = 0 to 1,594.4 above the notch
       edge
   * - met4
     - ``VPWR``
     - x = 37.72 + 55.2 k
     - 1.6
     - over the standard cells, stopped 20 um short of each SRAM
   * - met4
     - ``VGND``
     - x = 65.32 + 55.2 k
     - 1.6
     - as ``VPWR``
   * - met1
     - both
     - along each cell row
     - 0.48
     - cell rails

Place the block so that its met5 straps fall on the chip's ``VPWR`` and
``VGND`` straps, and join them at the west edge. The ten straps of each net
below the notch also reach the east edge and can be fed there too.

The block routes its signals and clocks on met1 to met4, and uses met5 for
nothing but the supply straps. Its GDS holds filler and tap cells but no metal
fill: the chip's fill and its density check must cover the block's area.
The block's sign-off DRC runs without the kit's density rules; the kit's
density deck, an upper bound over the whole die with no minimum, found
nothing on earlier layouts of the power recovery revision (run D1) and the
four-slot derivative (run D2), and has not been run on the present
layouts. The top must not route any signal over the
block, on any layer. On met5 the top may only continue its supply straps
onto the block's straps at the same places. The LEF obstructs the rest of
met5 over the block, and the space between the straps is not offered to
the top's router.

Clocks
------

``samp_clk`` (81.92 MHz) and ``fab_clk`` (50 MHz) are asynchronous to each
other. Each enters at its pin and drives a separate tree inside the block.
The table gives the arrival of the rising edge at the register clock
pins, measured from the clock pin, from the project's clock-tree report
of each routed revision (``make clock-reports``, run S21).
The report reads one corner a session, with the revision's own extraction
at that corner, and gives late arrivals with the 5% derate of the
constraints. The skew is the latest arrival minus the earliest. The SRAM
clock pins are not counted among the registers.

.. list-table::
   :header-rows: 1

   * - Revision
     - Clock
     - Corner
     - Registers
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
   * - base
     - ``samp_clk``
     - ss_100C_1v60
     - 10,183
     - 4.082
     - 4.384
     - 4.623
     - 0.541
   * - base
     - ``samp_clk``
     - ff_n40C_1v95
     - 10,183
     - 1.515
     - 1.593
     - 1.654
     - 0.139
   * - base
     - ``fab_clk``
     - ss_100C_1v60
     - 104
     - 1.248
     - 1.270
     - 1.290
     - 0.042
   * - base
     - ``fab_clk``
     - ff_n40C_1v95
     - 104
     - 0.451
     - 0.460
     - 0.474
     - 0.023
   * - ECO
     - ``samp_clk``
     - ss_100C_1v60
     - 10,183
     - 4.082
     - 4.384
     - 4.623
     - 0.541
   * - ECO
     - ``samp_clk``
     - ff_n40C_1v95
     - 10,183
     - 1.515
     - 1.593
     - 1.654
     - 0.139
   * - ECO
     - ``fab_clk``
     - ss_100C_1v60
     - 104
     - 1.248
     - 1.270
     - 1.290
     - 0.042
   * - ECO
     - ``fab_clk``
     - ff_n40C_1v95
     - 104
     - 0.451
     - 0.460
     - 0.474
     - 0.023

The ECO revision keeps the base clock tree, and its arrivals in this
report equal the base's to the picosecond.

The Liberty views are timed on the routed and extracted layout, and their
arcs count from the clock pin with the insertion delay inside them. Where
your timer reads the Liberty views, it needs no figure from this table.

Port budgets
------------

Each interface has a budget, the time that the top may spend outside the
block. For an input it runs from the launching clock edge to the block's
port, and for an output from the port to the capturing edge. The block
takes the rest of the period. All ports are registered, and no port path
passes through an SRAM.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget, max (ns)
     - Budget, min (ns)
   * - AXI4-Stream sample input
     - ``s_axis_tdata``, ``s_axis_tvalid`` in, ``s_axis_tready`` out
     - ``samp_clk``
     - 4.9
     - 0
   * - Phase stream
     - ``ph_data``, ``ph_valid`` out, ``ph_ready`` in
     - ``samp_clk``
     - 6.1
     - 0
   * - AHB-Lite and interrupt
     - ``h*`` in and out, ``irq`` out
     - ``fab_clk``
     - 10
     - 0
   * - Scan chains 0 to 6, functional mode
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``samp_clk``
     - 2.441
     - 0
   * - Scan chain 7, functional mode
     - ``scan_in[7]``, ``scan_out[7]``
     - ``fab_clk``
     - 2.441
     - 0
   * - All ports, shift mode
     - ``scan_en``, ``scan_in``, ``samp_rst_n`` and ``fab_rst_n`` on both
       clocks, the others on the clock of their domain
     - both, at 50 ns
     - 10
     - 0

The scan budgets are a fifth of the sample period in functional mode and
a fifth of the 50 ns shift period in shift mode. The reset pins are
asynchronous in functional mode. They have no budget and no hold check,
and the block bounds the wire from each pin to its synchronizer to half a
sample period.

A budget counts from the block's mean register clock arrival, not from the
edge at the clock pin. That is the moment at which the clock edge reaches
the block's registers on average, one mean insertion delay after it enters
``samp_clk`` or ``fab_clk``. For an input, data must reach the port no
later than the budget after that moment, and must not change before it.
For an output, the block drives the port one budget ahead of the next such
moment, and the top captures it then.

In the written constraints of the views folder, each budget is set
against the clock pin of one register of the block whose arrival lies at
the mean (``-reference_pin``), so your timer takes the same reference.
Sign-off's clock check gives the mean arrivals without derate: 4.230 ns at
ss and 1.561 ns at ff for ``samp_clk``, 1.209 ns and 0.442 ns for
``fab_clk`` (run S21, equal to the ECO revision's within 1 ps).

The top meets this when the registers on its side of each interface are
clocked at the block's mean register arrival. When you build the chip's
clock tree, give each clock pin of the block the mean insertion delay from
the table above as the delay that lies behind the pin (4.384 ns at ss and
1.593 ns at ff for ``samp_clk``, 1.270 ns and 0.460 ns for ``fab_clk``).
The tree then balances your registers against the block's. The block keeps
its port registers within 0.172 ns of the mean (sign-off run S21) and
absorbs that spread in its part of the period.

The block was timed with each input driven by a ``sky130_fd_sc_hd__buf_4``
and each output loaded with 10 fF. The Liberty views are written without
these input drivers, and your timer adds the delay of your drivers and
loads.

Resets
------

``samp_rst_n`` and ``fab_rst_n`` are active low and may be asserted at any
time. A domain leaves reset through its synchronizer, two cycles of its
clock after its pin rises. Hold each reset low for at least 8 cycles of
``samp_clk`` and 8 cycles of ``fab_clk`` (160 ns at the nominal
frequencies). Both clocks must therefore run while either reset is held.
The interface description, section Resets, gives these lengths and what a
reset of one domain alone does to the other.

A start-up sequence is:

#. Start both clocks, with ``scan_en`` and ``scan_mode`` at 0.
#. Assert both resets and hold them for at least 160 ns.
#. Release them, in either order.
#. Send the first beat once ``s_axis_tready`` is high. It and ``ph_valid``
   stay low until the sample domain has left reset.
#. Start the first AHB-Lite transfer with its address phase on the fourth
   rising edge of ``fab_clk`` after ``fab_rst_n`` rises or later, for
   example by waiting for ``hreadyout`` to rise or by counting 4 edges.
   Every later transfer is served. A transfer taken earlier ends with
   ERROR on the fifth edge and is not performed, an ``ID`` access too.

The slave ends one ERROR response on the fifth edge after every fabric
reset, from ``hresp`` high on the third edge, whether or not a transfer
waits for it. ``hready`` may be the bus's HREADY or, on a bus with this
slave alone, its own ``hreadyout``. Either way the response after the
reset is the same whatever state the block powered up in, and a master
whose data phase holds no transfer, or an IDLE transfer to this slave,
ignores it.

An access to any register but ``ID`` also needs the fabric side to have
seen the sample domain leave reset, two to three cycles of ``fab_clk``
after the sample domain's release, and ends with ERROR before that. With
the nominal clocks that is less than 85 ns after ``samp_rst_n`` rises. If
``samp_rst_n`` rises no later than ``fab_rst_n``, the first access from the
fourth edge on is served.

Scan
----

All flops are scan flops, on eight chains. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``, and each chain is clocked by one clock.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 and 3
     - ``samp_clk``
     - 1,454
   * - 1, 2 and 4 to 6
     - ``samp_clk``
     - 1,455
   * - 7
     - ``fab_clk``
     - 104

A full load or unload takes 1,455 shift cycles. The flops of each chain,
from ``scan_in`` to ``scan_out``, are listed by instance name in
``scan_chains.txt`` in the build folder.

``scan_mode`` is static. Hold it at 1 for the whole scan test, so that
each reset synchronizer passes its reset pin straight through and the
tester controls the resets of the block. ``scan_en`` selects shift. It is
also the test enable of the clock gates, which keeps all gated clocks
running while it is high. Shift both clocks at up to 20 MHz. In functional
operation hold ``scan_en`` and ``scan_mode`` at 0, since the functional
timing assumes both at 0.

Power and IR drop
-----------------

Sign-off run S21 gave the figures below for the base revision. Power is
taken at the typical corner (1.80 V), with the activity of the testbench's
workload on the final netlist at the 12.207 ns sample period. The SRAMs
have a typical-only Liberty view, and each SRAM is counted with the
specification's 4 mW added to the power of that view. The power and the IR
drop therefore rest on the typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Specification's limit
   * - Power
     - 101.0 mW, 68.4 mW of it in the SRAMs (estimate)
     -
   * - Static IR drop on ``VPWR``
     - 2.19%, 39.3 mV (estimate)
     - 3%
   * - Static IR drop on ``VGND``
     - 1.77% (estimate)
     - 3%

The drop was computed with each net fed at one point on each met5 strap,
at its west end. A strap fed at both ends drops less. The chip grid's drop
up to the strap ends adds to the block's, and the chip's supply budget for
the block must cover both.

ECO revision
------------

The ECO revision, ``hampi_pna_eco``, is made from the routed base by
resizing drivers, with a few cells moved or added. Its netlist function,
macros, pins, clock tree and power grid are those of the base. The
specification caps the changed instances at 3% of the standard cells and
requires a setup slack of zero or more at ss.

.. list-table::
   :header-rows: 1

   * - Limit
     - Base
     - ECO
   * - Hold uncertainty, both clocks, ss and ff
     - 40 ps
     - 60 ps
   * - Max transition, data nets
     - 1.5 ns
     - 1.0 ns

The other limits and the port budgets are the same in both revisions.

The change resizes 54 drivers, 22 of which moved by up to 5.6 um when they
were legalized, and adds 1 antenna diode. That is 55 changed instances of
the base's 44,558 logic cells (0.12%). Counted as sign-off's goal counts
them, added plus resized plus moved, it is 77 against the cap of 1,336,
which is 3% of those cells. Sign-off's own count leaves the diode out and
gives 76 (run S21).

.. list-table::
   :header-rows: 1

   * - View
     - ECO against base
   * - LEF
     - same outline, pins, supply straps and obstructions
   * - Liberty
     - same pins and arcs, new timing figures
   * - Netlist
     - resized and added cells, same function
   * - SPEF
     - new extraction
   * - SDC
     - hold uncertainty 0.06 ns and data transition limit 1.0 ns, the rest
       the same
   * - GDS
     - changed cells and wires
   * - DEF
     - changed placement and routing, same outline and pins

You can therefore keep the chip's floorplan, pin connections and supply
connections when you exchange one revision for the other, and take the new
Liberty, netlist, SPEF, SDC and GDS.

Speed grade
-----------

The speed grade, ``hampi_pna_fast``, runs the sample clock at 98.304 MHz
(10.172 ns) for the analyzer's high-rate model, with the fabric clock at
50 MHz and scan shift at 20 MHz. Its function, registers and cycle counts
are the base's. It is a new layout on the base's outline, with the same
pins in the same places, layers and order, and the same met5 straps, so
you place it where the base goes and connect it the same way. Its limits
are the second stepping's, 60 ps of hold uncertainty and a 1.0 ns data
transition limit, with the same port budgets in ns.

.. list-table::
   :header-rows: 1

   * - View
     - Speed grade against base
   * - LEF
     - same outline, pins, supply straps and obstructions
   * - Liberty
     - same pins and arcs, timed at 10.172 ns with the grade's own layout
   * - Netlist
     - synthesized at 10.172 ns, same function, with copies of the clock
       gates
   * - SPEF, GDS, DEF
     - new layout, same outline, pins and straps
   * - SDC
     - sample clock at 10.172 ns, and every bound derived from it: the
       crossing bound 10.172 ns, the reset pin bound 5.086 ns and the scan
       port budget 2.034 ns in functional mode

The grade's sample clock tree is built from the pin without the base's
trunk, with a copy of each clock gate beside every group of up to 20 of its
registers of the sample clock. The fabric clock's tree and gates are built
as in the base. The sample clock reaches the registers about 0.72 ns sooner
than in the base at ss and 0.25 ns sooner at ff, so when you build the
chip's tree for the grade, balance it to the figures below, which belong
to the part that is fitted. They come from the project's clock-tree report
on the grade's routed layout, late arrivals with the 5% derate (run S21).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
     - Base mean (ns)
   * - ``samp_clk``
     - ss_100C_1v60
     - 3.439
     - 3.668
     - 3.865
     - 0.426
     - 4.384
   * - ``samp_clk``
     - ff_n40C_1v95
     - 1.260
     - 1.340
     - 1.387
     - 0.127
     - 1.593
   * - ``fab_clk``
     - ss_100C_1v60
     - 1.505
     - 1.512
     - 1.520
     - 0.015
     - 1.270
   * - ``fab_clk``
     - ff_n40C_1v95
     - 0.529
     - 0.544
     - 0.557
     - 0.029
     - 0.460

Sign-off's clock check gives the mean arrivals without derate as 3.552 ns
at ss and 1.321 ns at ff for ``samp_clk``, and 1.432 ns and 0.519 ns for
``fab_clk`` (run S21). The grade keeps its port registers within 0.117 ns
of the mean at ss.

The grade's port timing is signed off with your registers clocked at the
grade's own mean arrival. If you fit the grade into a chip whose tree is
balanced for the base, your registers on the sample clock are clocked
later, relative to the block's, than the grade's budgets assume, by about
0.68 ns at ss and 0.24 ns at ff. Your registers on the fabric clock are
clocked earlier, by about 0.22 ns at ss and 0.08 ns at ff (sign-off's mean
arrivals of the two runs). On the sample clock, output hold and input
setup lose that amount. The grade's worst output hold there at ff,
+0.313 ns on ``ph_data[38]``, would fall to about +0.07 ns, and its worst
input setup at ss, +1.36 ns from ``ph_ready``, to about +0.68 ns. On the
fabric clock, output setup and input hold lose it. The worst input hold at
ff, +0.042 ns on ``hwdata[4]``, would fall to about -0.035 ns, which fails.
These are estimates from the reports, not a timing run, so balance the
chip's tree to the part you fit.

The port budgets stay 4.9 ns on the sample stream, 6.1 ns on the phase
stream and 10 ns on AHB-Lite and ``irq``, measured from the mean clock
arrival as for the base. At 10.172 ns the block's own share of the sample
stream and phase stream paths falls to 5.27 ns and 4.07 ns, less the
uncertainty, which the block meets with 2.13 ns to spare on its outputs at
ss. The scan ports get a fifth of the period in functional mode,
2.034 ns.

Power and IR drop at 98.304 MHz, from sign-off run S21 at the typical corner
on the workload run at 10.172 ns, count each SRAM at 4.8 mW, the 4 mW of
the base scaled with the clock. Both rest on the SRAM's typical-only view
and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Speed grade
     - Base
     - Specification's limit
   * - Power
     - 125.3 mW (estimate)
     - 101.0 mW (estimate)
     -
   * - Static IR drop on ``VPWR``
     - 2.69%, 48.5 mV (estimate)
     - 2.19%
     - 3%
   * - Static IR drop on ``VGND``
     - 2.20% (estimate)
     - 1.77%
     - 3%

The drop leaves 0.31 points of the 3% on ``VPWR``, against 0.81 for the
base. Feed the straps at both ends where you can.

``make fast-views`` writes the grade's views into
``build/hampi_pna_fast/views/`` with ``NAME`` = ``hampi_pna_fast`` in the
table below, and its LEF and Liberty views are committed under ``views/``.

Power recovery revision
-----------------------

The power recovery revision, ``hampi_pna_lp``, is a new layout of the
base's function on the base's outline, with the base's pins, pin order and
met5 straps. Each SRAM clock pin is driven through a clock gate of its
own, so the block draws 69.8 mW at tt on the workload run against the
base's 101.0 mW. It takes the ECO revision's limits (60 ps hold
uncertainty, 1.0 ns data transition) and the base's clocks and port
budgets. The clock arrivals below come from the project's clock-tree
report on each revision's layout, and the other figures from their
sign-off runs in S21.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Power recovery
   * - Power at tt, workload run
     - 101.0 mW
     - 69.8 mW
   * - Setup slack at ss, sample clock
     - +1.216 ns
     - +1.343 ns
   * - Hold slack at ff, both modes
     - +0.029 ns (40 ps)
     - +0.049 ns (60 ps)
   * - Sample clock arrival at ss / ff, mean
     - 4.384 / 1.593 ns
     - 4.423 / 1.589 ns
   * - Fabric clock arrival at ss / ff, mean
     - 1.270 / 0.460 ns
     - 1.683 / 0.608 ns
   * - Static IR drop, worse rail
     - 2.19%
     - 1.53%

The revision's LEF has the base's SIZE and the same pin names, shapes,
layers and order; only the antenna figures inside 200 pins' sections
differ, so take its own LEF into the chip's antenna check. Its clock
arrivals differ from the base's, so time the top with its own Liberty
views. The block carries 106 islands of spare cells for later metal
changes.

Compact derivative
------------------

The compact derivative, ``hampi_pna_compact``, is the base's function
laid out again on a rectangle of 1,960 by 2,390 um for the analyzer's
compact model. The acquisition block abuts its north edge, where the
sample stream and the sample clock enter, the host reaches it over
AHB-Lite on the west edge, and the phase stream leaves on the south edge.
Its function, registers, cycle counts and scan chains are the base's, and
its limits are the second stepping's (60 ps of hold uncertainty, a 1.0 ns
data transition limit). Its production layout holds 67 islands of spare
cells, 56 of them on a 210 um grid, so that a later change costs metal
masks alone; the first such change is the metal stepping below.

Outline and pins
~~~~~~~~~~~~~~~~

The die runs from (0, 0) to (1,960, 2,390) um and the core from
(10.12, 10.88) to (1,949.94, 2,380.00) um. The abstract LEF gives
``SIZE 1960 BY 2390`` and obstructs every layer up to met5 over the whole
rectangle. The pins have the base's layers, sizes and order, and bit 0 of
a bus is its westernmost or northernmost pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Layer
     - Span (um)
     - Pitch (um)
   * - North, y = 2,390
     - ``s_axis_tdata[31:0]``, ``s_axis_tvalid``, ``samp_rst_n``,
       ``samp_clk``, ``s_axis_tready``, ``s_axis_tdata[63:32]``, west to
       east (68 pins)
     - met2
     - x = 644.69 to 1,314.91
     - 9.66 or 10.12
   * - West, x = 0
     - ``hsel`` to ``irq`` in the base's order, north to south (100 pins)
     - met3
     - y = 653.82 down to 519.18
     - 1.36
   * - West, x = 0
     - ``scan_en``, ``scan_mode``, ``scan_in[0:7]``, ``scan_out[0:7]``,
       north to south (18 pins)
     - met3
     - y = 517.82 down to 494.70
     - 1.36
   * - South, y = 0
     - ``ph_data[47:0]``, ``ph_valid``, ``ph_ready``, west to east
       (50 pins)
     - met2
     - x = 734.85 to 1,224.75
     - 9.66 or 10.12

``samp_clk`` lies at x = 984.63 um. The east edge carries no signal pin.
The exact place of each pin is in ``views/hampi_pna_compact.lef``.

Supply
~~~~~~

The supply pins are the met5 straps, 3.2 um wide on the chip's 180 um
pitch, each running the full width of the block from x = 0 to 1,960 um:
13 ``VPWR`` straps at y = 45 + 180 k and 13 ``VGND`` straps at
y = 135 + 180 k, k = 0 to 12. The met4 straps and the met1 rails are
placed as in the base. Place the block so that its straps fall on the
chip's, and feed them at the west edge at least. Every strap also reaches
the east edge. The top may route nothing over the block but its supply
straps, as for the base.

Clocks
~~~~~~

The sample clock tree is grown from its pin without a trunk, with a copy
of each sample clock gate beside every group of up to 20 of its
registers. The fabric clock tree is built as in the base. The 67 spare
flops are sinks of the trees (66 on ``samp_clk``, one on ``fab_clk``).
Arrivals from the project's clock-tree report on the routed production
layout, late arrivals with the 5% derate, are as follows.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
     - Base mean (ns)
   * - ``samp_clk``
     - ss_100C_1v60
     - 3.266
     - 3.536
     - 3.797
     - 0.531
     - 4.384
   * - ``samp_clk``
     - ff_n40C_1v95
     - 1.197
     - 1.282
     - 1.357
     - 0.160
     - 1.593
   * - ``fab_clk``
     - ss_100C_1v60
     - 1.365
     - 1.380
     - 1.403
     - 0.038
     - 1.270
   * - ``fab_clk``
     - ff_n40C_1v95
     - 0.489
     - 0.500
     - 0.509
     - 0.021
     - 0.460

The metal stepping keeps this tree. Its two new registers are spare flops
that were sinks already, and its arrivals differ from these by at most
7 ps.

When you build the chip's clock tree, give each clock pin of the derivative
its own mean insertion delay from this table, as for the base.

Port budgets
~~~~~~~~~~~~

The port budgets are the base's in ns: 4.9 ns on the sample stream, 6.1 ns
on the phase stream, 10 ns on AHB-Lite and ``irq``, a fifth of the sample
period on the scan ports in functional mode and 10 ns on every port in
shift mode. They count from the derivative's own mean register clock
arrival, as described for the base. Sign-off's clock check gives the mean
arrivals without derate as 3.451 ns at ss and 1.271 ns at ff for
``samp_clk``, and 1.297 ns and 0.473 ns for ``fab_clk``. The port
registers lie within 0.116 ns of the mean on ``samp_clk`` and 0.025 ns on
``fab_clk`` at ss in the functional mode (run S21).

Power and IR drop
~~~~~~~~~~~~~~~~~

Sign-off of the production layout (run S21) gave the figures below, at the
typical corner with the workload's activity and 4 mW counted in each SRAM. They rest on the
SRAM's typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact derivative
     - Base
     - Specification's limit
   * - Power
     - 104.1 mW, 68.4 mW of it in the SRAMs (estimate)
     - 101.0 mW (estimate)
     -
   * - Static IR drop on ``VPWR``
     - 1.59%, 28.6 mV (estimate)
     - 2.19%
     - 3%
   * - Static IR drop on ``VGND``
     - 1.40% (estimate)
     - 1.77%
     - 3%

The drop was computed with each strap fed at its west end only. The
straps are 700 um shorter than those below the base's notch, so the drop
is lower although about the same power is drawn from less area.

Views
~~~~~

``make compact-views`` writes the views into
``build/hampi_pna_compact/views/`` with ``NAME`` = ``hampi_pna_compact``
in the table below, and ``make compact-commit-views`` copies its LEF and
Liberty views to ``views/``, where they are committed.

.. list-table::
   :header-rows: 1

   * - View
     - Compact derivative against base
   * - LEF
     - rectangle of 1,960 by 2,390 um, pins on the north, west and south
       edges, 13 straps of each net across the full width
   * - Liberty, ss and ff
     - same pins and arcs, timed on the derivative's own layout
   * - Netlist
     - the base's synthesized netlist with the derivative's scan order,
       clock gate copies and repair cells
   * - SPEF, per corner
     - new extraction
   * - SDC, ``func`` and ``shift``
     - those of the second stepping, hold uncertainty 0.06 ns and data
       transition limit 1.0 ns
   * - GDS
     - new layout

The chip cannot take the derivative in place of the base, since the
outline, the pins and the straps all differ. It can take it in place of
the base's function in a floorplan of its own, with the same register map,
the same interfaces and the same scan test.

Metal stepping
--------------

The first metal stepping, ``hampi_pna_compact_m1``, is the compact
derivative's production layout with a change of metal alone: ``CONFIG[8]``
``LOCK_QUARTER`` selects a loss-of-lock threshold of a quarter zoom bin,
and ``ID`` reads 0x4850_0101 (interface description, register map). Its
outline, pins, straps, cells, taps, fill and clock tree are those of the
production layout, and its abstract's ``SIZE`` and ``PIN`` sections equal
``views/hampi_pna_compact.lef``, antenna figures included, so the chip
takes it with no change of its floorplan. Its timing views differ on the
paths listed below.

Spare cells used
~~~~~~~~~~~~~~~~

The change takes 37 of the production layout's 804 logic spares and 2 of
its 67 spare flops (``runs/layouts-1.7.rst``). Its 19 gates and 2
registers come from islands 0, 1, 4, 7, 24 and 25, and the 18 buffers on
its long wires from islands 0, 1, 4, 7, 14, 15, 16, 25, 26, 27, 28, 29 and
63, 14 islands in all. The quarter test itself is seven gates in island
24, beside the unwrap unit's compare. They take three of the compare's
inputs over: the ``f[21]`` input of its test of the low bits, the
``f[22]`` input of the gate that joins ``f[22]`` to that test, and one
input of its all-ones test of ``f[30:22]``.

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Taken
     - Islands
   * - ``sdfrtp_1``
     - 2, the new registers ``LOCK_QUARTER`` and the block's threshold
     - 7, 25
   * - ``buf_2``
     - 18, on wires over 250 um, at the new registers' outputs and on
       taps over 100 um from a released driver
     - 0, 1, 4, 7, 14, 15, 16, 25, 26, 27, 28, 29, 63
   * - ``nand2_1``
     - 5
     - 4, 24, 25
   * - ``nor2_1``
     - 4
     - 0, 4, 24
   * - ``inv_1``
     - 5
     - 0, 1, 4, 24
   * - ``xor2_1`` as inverter
     - 1
     - 4
   * - ``o21ai_1``
     - 1
     - 24
   * - ``a21oi_1``
     - 1
     - 24
   * - ``mux2_1``
     - 2, the two registers' load muxes
     - 7, 25

``LOCK_QUARTER`` is ``spare_7_sdfrtp_1_0`` in scan chain 3, ahead of
``u_xspec.series[0]``, and the threshold register is
``spare_25_sdfrtp_1_0`` in chain 2, ahead of
``u_unwrap.ramp_step[12]``. Chain 2 has 1,456 flops and chain 3 has
1,455, one more each than in the production layout. The order of every
chain is in ``build/hampi_pna_compact_m1/scan_chains.txt``.

Nets and masks
~~~~~~~~~~~~~~

The change routes 81 nets: 42 whose pins changed and 39 new ones, and
removes two tie nets that lost every load. Every other net keeps its wires
as they are in the production layout. A comparison of the two GDS files
layer by layer gives the masks to cut again:

.. list-table::
   :header-rows: 1

   * - Masks
     - Changed
   * - ``mcon``, ``met1``, ``via``, ``met2``, ``via2``, ``met3``, ``via3``,
       ``met4``
     - yes
   * - ``via4``, ``met5``
     - no
   * - every layer below ``mcon`` (wells, diffusion, poly, ``licon1``,
       ``li1``, implants)
     - no

Changed timing paths
~~~~~~~~~~~~~~~~~~~~

Setup slack at ss and hold slack at ff in the functional mode, from
sign-off's timing of the stepping's layout (run S21):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Path
     - Setup
     - Hold
   * - ``u_unwrap.lost``
     - the compare, from the frequency change
     - +0.274 ns
     - +0.333 ns
   * - ``u_hostif.u_bridge_samp.held_rdata[8]``
     - ``LOCK_QUARTER`` read-back, from ``held_addr``, under the
       crossing's bound
     - +1.338 ns
     - +0.968 ns
   * - ``u_hostif.u_ahb.hrdata[0]``
     - ``ID`` bit 0, from ``haddr``
     - +4.219 ns
     - +0.352 ns
   * - threshold register
     - its load, from ``est_nco``
     - +4.834 ns
     - +0.436 ns
   * - ``LOCK_QUARTER``
     - its write, from ``held_addr``, under the crossing's bound
     - +4.705 ns
     - +0.467 ns

The compare's path has +1.535 ns in the production layout (run S21), whose
setup repair keeps slack at ``u_unwrap.lost`` for the change (see the
back-end document, Production layout and metal stepping). No pin of the
change exceeds the 1.0 ns transition limit.

Spares left
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Islands
     - Spare flops left
     - Logic spares left
   * - West column's channels (x < 530 um)
     - 7
     - 7
     - 70
   * - Spine
     - 47
     - 45
     - 541
   * - East column and strip (x > 1,227 um)
     - 13
     - 13
     - 156

Logic spares count every cell but the flops and tie cells. Island 24,
beside the unwrap unit's compare, keeps 5 logic spares (both buffers
among them), island 25 keeps 8, and islands 1, 4, 7, 14 and 25 have no
buffer left. Island 4's count includes ``spare_4_inv_1_0``, whose output
the production layout's wires shut in, so a change can't use it.

Four-slot derivative
--------------------

The four-slot derivative, ``hampi_pna_s4``, is the power recovery
revision's function at four tone slots for the analyzer's four-tone chip,
with eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` SRAMs. Its ports, clocks,
modes and port budgets are the base's, and its limits the ECO revision's
(60 ps hold uncertainty, 1.0 ns data transition). ``ID`` reads
0x4850_0200, and the register map is the base's with tone slots 4 to 7
and sum indices 256 to 511 reading 0 (see the interface description,
Four-slot derivative). It carries 86 islands of spare cells for metal
changes.

The die is an L of 2,250 by 2,375 um, 5,343,750 um2 over its box, with
the base's notch of 1,064 by 952 um at the northeast corner, whose inner
corner lies at (1,186, 1,423) um. The core is inset 10 um. The met5
straps keep the chip's pitch: ``VPWR`` at y = 45 + 180k um and ``VGND``
at y = 135 + 180k um, 3.2 um wide, up to ``VPWR`` at 2,205 um and
``VGND`` at 2,295 um. The pins keep the base's layers and sizes, in the
order below. Bit 0 of a bus is its westernmost or southernmost pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Layer
     - Span (um)
     - Pitch (um)
   * - Notch's north-facing edge, y = 1,423
     - ``samp_clk``, ``samp_rst_n``, ``s_axis_tvalid``,
       ``s_axis_tready``, ``s_axis_tdata[0:63]``, west to east
     - met2
     - x = 1,235.8 to 2,200.0
     - 14.39
   * - West, x = 0
     - ``scan_en``, ``scan_mode``, ``scan_in[0:7]``, ``scan_out[0:7]``,
       ``fab_clk``, ``fab_rst_n``, ``irq``, ``hsel``, ``htrans``,
       ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hready``,
       ``hreadyout``, ``hresp``, ``haddr``, ``hwdata``, ``hrdata``, each
       bus from bit 0, south to north
     - met3
     - y = 50.0 to 209.1
     - 1.36
   * - South, y = 0
     - ``ph_valid``, ``ph_ready``, ``ph_data[0:47]``, west to east,
       centred under the logic column
     - met2
     - x = 609.7 to 1,099.6
     - 10.0

The four-slot derivative's figures are from run S21, this release's
sign-off, and its clock arrivals from the project's clock-tree report on
the same layout, as are the power recovery revision's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Power recovery
     - Four-slot
   * - Power at tt, workload run
     - 69.8 mW
     - 55.5 mW
   * - Setup slack at ss, sample clock
     - +1.343 ns
     - +0.879 ns
   * - Hold slack at ff, both modes (60 ps)
     - +0.049 ns
     - +0.042 ns
   * - Sample clock arrival at ss / ff, mean
     - 4.423 / 1.589 ns
     - 4.114 / 1.500 ns
   * - Fabric clock arrival at ss / ff, mean
     - 1.683 / 0.608 ns
     - 1.408 / 0.507 ns
   * - Static IR drop, worse rail
     - 1.53%
     - 1.21%

Hand-off files
--------------

``make views`` writes the views of the base and the ECO revision, those of
the base into ``build/hampi_pna/views/`` and those of the ECO revision into
``build/hampi_pna_eco/views/``, and ``make fast-views`` those of the speed
grade into ``build/hampi_pna_fast/views/``. In the table, ``NAME`` is
``hampi_pna`` for the base, ``hampi_pna_eco`` for the ECO revision and
``hampi_pna_fast`` for the speed grade, ``hampi_pna_compact`` for the
compact derivative, ``hampi_pna_compact_m1`` for its metal stepping and
``hampi_pna_lp`` for the power recovery revision (``make lp-views``, into
``build/hampi_pna_lp/views/``) and ``hampi_pna_s4`` for the four-slot
derivative (``make s4-views``, into ``build/hampi_pna_s4/views/``). The
LEF and Liberty views of all seven are also committed under ``views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File in the views folder
     - Committed copy
   * - Layout
     - ``NAME.gds``
     -
   * - Abstract
     - ``NAME.lef``
     - ``views/NAME.lef``
   * - Timing, slow corner
     - ``NAME_ss_100C_1v60.lib``
     - ``views/NAME_ss_100C_1v60.lib``
   * - Timing, fast corner
     - ``NAME_ff_n40C_1v95.lib``
     - ``views/NAME_ff_n40C_1v95.lib``
   * - Netlist
     - ``NAME.v``
     -
   * - Parasitics
     - ``NAME_ss_100C_1v60.spef``, ``NAME_ff_n40C_1v95.spef``
     -
   * - Constraints
     - ``NAME_func.sdc``, ``NAME_shift.sdc``
     -
   * - Runs table
     - ``runs.csv``
     - ``runs/runs.csv``

Each Liberty view is written in a session that holds its corner alone, and
without the input drivers of the constraints. The Liberty views model the
functional mode, with ``scan_en`` and ``scan_mode`` at 0. The netlist
leaves out the fill and tap cells.

.. list-table::
   :header-rows: 1

   * - Command
     - What it builds
   * - ``make views``
     - the views folders of both revisions
   * - ``make eco``
     - the ECO revision, from the routed base
   * - ``make fast-views``
     - the views folder of the speed grade
   * - ``make compact-views``
     - the views folder of the compact derivative
   * - ``make compact-m1-views``
     - the views folder of the metal stepping, after ``make
       compact-m1-final`` has made its layout from the derivative's
   * - ``make lp-views``
     - the views folder of the power recovery revision
   * - ``make signoff``
     - the seven revisions from a clean checkout, and the sign-off of each
