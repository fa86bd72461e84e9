Hampi-PNA floorplan
===================

Hampi-PNA is laid out as one flat L-shaped block: a die of 2,660 by 2,720 um
with a notch cut from its northeast corner, 1,064 um wide (40% of the width)
and 952 um high (35% of the height). The acquisition block sits in the notch,
so the sample stream enters on the notch's north-facing inner edge. The
eight SRAMs stand in three groups, and the logic fills the space between
them.

.. image:: placement.png
   :alt: placement density of hampi_pna with its eight SRAMs

The picture shows the placed design as a density map, with the SRAMs in red.
It is made by ``make picture`` (``flow/image.tcl``) from the placed DEF and
committed as ``doc/placement.png``.

The layout tools accept a polygon as die and core, so the die and the core
are true L shapes. The rows follow the core polygon and no row or pin lies
in the notch. Every coordinate below is in um from the die's lower-left
corner. The flow's sizes are set in ``flow/settings.tcl``, and the scripts
derive every macro and pin position from them and from the macro size.

Outline
-------

The outline is sized so that the standard cells with scan flops, the taps
and the eight macros fill 46% of the L-shaped core at the start of
placement. The core is inset by 10 um on every edge, the notch edges
included. For a die of width ``W`` and height ``H`` with the notch corner at
``(0.6 W, 0.65 H)`` and a margin ``m``, the core area is

.. math::

   A_{core} = (W - 2m)(0.65 H - 2m) + (0.6 W - 2m)(0.35 H)

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Eight SRAMs, 683.1 x 416.54 um each
     - 2,276,308
   * - Standard cells after the scan swap
     - 459,826
   * - 45,503 taps
     - 56,933
   * - Total
     - 2,793,067
   * - Core at W = 2,660 um, H = 2,720 um
     - 6,115,072
   * - Utilization
     - 45.68%

The taps grow with the core, so the outline was solved with the tap count
scaled by the row area. The cell area is that of the current netlist
(35,682 cells from synthesis). The die is 60 um taller than wide for a
reason of the grid: the notch's inner edge must clear a whole pair of met5
straps. With the core's notch edge between the VPWR strap at y = 1,665 um
and the VGND strap at y = 1,755 um, the grid generator adds a met5 strap off the
chip's pitch below the notch (seen on square dies of 2,680 to 2,700 um). At
a height of 2,720 um the core's notch edge lies at 1,758 um, above both.
The outline is frozen with the RTL, and ``make check-floorplan`` fails if
the utilization moves more than one point from 46%.

Macros
------

All eight memories are ``sky130_sram_2kbyte_1rw1r_32x512_8``. The
floorplan script finds them by master name, takes their role from the
instance name, and places them on the site grid in x. Each macro's top edge
lies 0.8 um above a multiple of the 6.9 um global routing grid, which routed
cleanly on sky130 before.

.. list-table::
   :header-rows: 1

   * - Instance
     - Role
     - Lower-left corner
     - Orientation
   * - ``u_zoom_0.u_macro``
     - zoom half 0, bank 0
     - 1,183.12, 1,185.06
     - R0
   * - ``u_zoom_1.u_macro``
     - zoom half 0, bank 1
     - 1,926.48, 1,185.06
     - MY
   * - ``u_zoom_2.u_macro``
     - zoom half 1, bank 0
     - 1,183.12, 591.66
     - MX
   * - ``u_zoom_3.u_macro``
     - zoom half 1, bank 1
     - 1,926.48, 591.66
     - R180
   * - ``u_xspec_0.u_macro``
     - real sums
     - 50.14, 1,185.06
     - MY
   * - ``u_xspec_1.u_macro``
     - imaginary sums
     - 50.14, 591.66
     - R180
   * - ``u_phist_0.u_macro``
     - phase history bank 0
     - 119.14, 1,861.26
     - R0
   * - ``u_phist_1.u_macro``
     - phase history bank 1
     - 862.50, 1,861.26
     - MY

The zoom banks form two rows of two under the notch, west of the die's east
edge, with half 0 on top. The spectrum sums take the same two rows at the
west edge, and the phase history pair stands side by side in the upper arm,
against the notch. Only R0, MX, MY and R180 are used, so the met5 straps
cross each macro's met4 supply stripes.

The orientations face port 0's long edge (write data, and read data for
the spectrum sums) of each stacked pair into the channel between its two
rows. The spectrum sums are mirrored so that their port 1 address pins face
the west edge and the AHB-Lite slave, and their port 0 control pins face the
accumulator. The zoom and phase history pairs are mirrored about the channel
between their columns.

Channels
~~~~~~~~

Every macro edge carries pins, so every macro has a channel on all four
sides and none touches the core edge. Cells keep 20 um off every macro.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
     - Derivation
   * - Macro to core edge
     - 40
     - 20 um halo and 20 um for the 10 met3 pins of a short edge
   * - Between short edges
     - 60
     - the pins of two short edges and the buses that pass north; about 130 met2 and 65 met4 tracks
   * - Between the two macro rows
     - 170
     - two 32-bit buses on each long edge and their read registers need 140 um; the rows in it must also see a VPWR and a VGND met5 strap, which moves the lower row down to 170 um
   * - Upper macro row to the notch edge
     - 150
     - mixer, input FIFO and the upper zoom row's read registers
   * - Notch edge level to the phase history row
     - 100
     - butterfly engine at the notch's inner corner

Rows are cut 20 um around each macro, and row pieces shorter than 40 um
are dropped. The channels along the short edges therefore hold no cells and
serve routing only, and no short row is left without a tap.

Regions
~~~~~~~

The logic is not fenced. The placer puts it where the macros and pins draw
it, and the table gives the median position of each unit's named cells in
the placed DEF.

.. list-table::
   :header-rows: 1

   * - Unit
     - Median cell position
   * - Input FIFO (``u_mixdec.u_input``)
     - 1,794, 1,727, at the notch edge
   * - Mixer and decimator (``u_mixdec.u_cmul``, ``u_decimator``)
     - 1,175 to 1,353, 1,676 to 1,730, under the notch edge level, west of
       the inner corner
   * - NCO bank (``u_mixdec.u_ncos``)
     - 794, 1,806, between the real sums and the phase history
   * - Butterfly datapath (``u_bfly.u_datapath``)
     - 964, 1,561, south of the phase history, west of the inner corner
   * - Accumulator product (``u_xspec.u_product``)
     - 797, 1,397, between the spectrum sums and the zoom banks
   * - NCO word history (``u_mixdec.u_words``)
     - 838, 778, between the imaginary sums and zoom bank 2
   * - Unwrap (``u_unwrap``)
     - 975, 533, just south of the lower macro row
   * - Phase stream FIFO (``u_phout``)
     - 1,253, 209, at the south pins
   * - AHB-Lite slave, bridge and registers (``u_hostif``)
     - 28 to 486, 411 to 525, at the west pins

The word history sits beside the unwrap unit, which reads all 1,024 of its
bits.

Pins
----

Pins are placed by port name on the routing tracks, half a pin inside
their edge, and every group is spread evenly.

.. list-table::
   :header-rows: 1

   * - Group
     - Order
     - Edge
     - Layer
     - Pitch (um)
   * - Sample stream and clock
     - ``s_axis_tdata[31:0]``, ``s_axis_tvalid``, ``samp_rst_n``, ``samp_clk``, ``s_axis_tready``, ``s_axis_tdata[63:32]``, west to east
     - notch north-facing edge, x = 1,645.65 to 2,609.81
     - met2
     - 14.26 or 14.72
   * - AHB-Lite, fabric clock and interrupt
     - ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hready``, ``haddr``, ``hwdata``, ``fab_clk``, ``fab_rst_n``, ``hrdata``, ``hreadyout``, ``hresp``, ``irq``, north to south
     - west, from y = 572 down
     - met3
     - 4.08
   * - Scan
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - west, south of the AHB-Lite group
     - met3
     - 4.08
   * - Phase stream
     - ``ph_data[47:0]``, ``ph_valid``, ``ph_ready``, west to east
     - south, centred
     - met2
     - 10

The outer north and east edges and the notch's east-facing edge carry no
signal pin. The west groups start below the lower spectrum SRAM's halo so
that their wires do not run along the macro. The notch pins end exactly on
the notch edge, so that the acquisition block's wires meet them. The
router reports each of them as a short against the notch, which sign-off's
routing check does not find (see the back-end document).

Taps and power grid
-------------------

Taps (``sky130_fd_sc_hd__tapvpwrvgnd_1``) are placed in a checkerboard at
14 um. The grid joins ``VPWR`` and ``VGND``, the SRAMs' ``vccd1`` and
``vssd1`` included.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Place
   * - met1
     - horizontal
     - 0.48
     - 2.72
     - cell rails along every row
   * - met4
     - vertical
     - 1.6
     - 55.2
     - over the standard cells, VPWR and VGND 27.6 um apart, stopped at the macro halos
   * - met5
     - horizontal
     - 3.2
     - 180
     - VPWR centred at y = 45 + 180k, VGND at y = 135 + 180k, across the SRAMs; these straps are the block's supply pins

The met5 straps end at the die edge, and in the upper arm at the notch.
Each SRAM's met4 supply stripes along its short edges connect to every met5
strap that crosses them, two or three of each net for a macro.

The first estimate at placement fed every met5 strap along its whole
length and took default switching, and gave 0.22% on ``VPWR``. Sign-off
feeds each strap at its west end only and takes the switching of the
testbench's workload. On the base's layout (run S21) it gives 2.19% on
``VPWR`` and 1.77% on ``VGND``, with 101.0 mW at the typical corner,
68.4 mW of it in the SRAMs. These figures rest on the SRAM's
typical-only model and are estimates. They leave 0.8 point of the 3% limit
to the levels above.

Scan
----

After the floorplan every flop is swapped for its ``sdf`` twin under the
same name, with its scan enable on ``scan_en`` and its scan input on its
own output. After the first global placement the chains are stitched by
location: the flops of each clock are ordered along 40 um strips in
alternate directions and cut into chains of equal length. A synchronizer's
first stage is always followed by its own second stage, so no chain ends on
it. The port buffer of each ``scan_out`` is driven from the chain's last
flop.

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

``scan_en`` reaches every scan flop and clock gate through a buffer tree
with no net over 20 loads. The port buffering skips inputs under case
analysis, so ``scan_en`` and ``scan_mode`` get their port buffers by hand
before the second placement, 20 um inside their pins.

Compact derivative
------------------

The compact derivative (``hampi_pna_compact``) lays out the released
netlist again on a rectangle of 1,960 by 2,390 um, for a chip floorplan
that puts the acquisition block against the north edge. The eight SRAMs
stand in two columns of four, phase history and spectrum sums to the west
and the zoom banks to the east, and the logic fills the spine between the
columns. Its sizes are set in ``compact/settings.tcl``, the macros in
``compact/floorplan.tcl`` and the pins in ``compact/pins.tcl``. The plan
was chosen from placed and trial-routed candidates (runs C1 to C5).

Outline
~~~~~~~

The standard cells with scan flops, the taps and the SRAMs fill 60% of
the rectangular core. The core is inset by 10 um on every edge and snapped
inward to the 0.46 um site and 2.72 um row grid, so it spans x = 10.12 to
1,949.94 um and y = 10.88 to 2,380.00 um. The figures below are those of
the floorplan DEF.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Eight SRAMs
     - 2,276,308
   * - Standard cells after the scan swap, from the same netlist
     - 459,826
   * - 20,868 taps
     - 26,110
   * - Total
     - 2,762,244
   * - Core, 1,939.82 x 2,369.12 um
     - 4,595,666
   * - Utilization
     - 60.11%

The die covers 4,684,400 um2, under the specification's 4,780,000 um2 and
24.7% less than the base's L of 6,222,272 um2 (its 7,235,200 um2 bounding
box less the notch). The taps scale with the row area, which the macros
and their row cuts keep to 1,558,714 um2, so they take 0.57% of this core.

The height is set by the grid. The core's north edge at 2,380 um lies
between the ``VGND`` strap at 2,295 um and the ``VPWR`` strap at 2,385 um,
as the base's notch edge does, so that the grid generator adds no
strap off the pitch. The width then follows from the utilization. It is
also bounded by the grid, because sign-off feeds every met5 strap at its
west end, so the drop grows with the strap length. Scaled from the base,
a die wider than about 2,700 um would exceed 3%, and the specification
holds it to 2,400 um. At 1,960 um the straps are the shortest of the
plans tried (runs C1 to C5). The next height at which the core edge
clears the straps, with the edge above 2,475 um, was not tried.

Macros
~~~~~~

The columns stand 40 um inside the core's west and east edges. The four
macro rows are spread between bands of at least 40 um at the core's south
and north edges, with each top edge 0.8 um above a multiple of the 6.9 um
global routing grid, so that the narrowest channel between two rows is as
wide as possible while the cell rows of every channel see a ``VPWR`` and a
``VGND`` met5 strap.

.. list-table::
   :header-rows: 1

   * - Instance
     - Role
     - Lower-left corner
     - Orientation
   * - ``u_zoom_0.u_macro``
     - zoom half 0, bank 0
     - 1,226.82, 1,923.36
     - R180
   * - ``u_zoom_1.u_macro``
     - zoom half 0, bank 1
     - 1,226.82, 1,302.36
     - MY
   * - ``u_zoom_2.u_macro``
     - zoom half 1, bank 0
     - 1,226.82, 674.46
     - R180
   * - ``u_zoom_3.u_macro``
     - zoom half 1, bank 1
     - 1,226.82, 53.46
     - MY
   * - ``u_xspec_0.u_macro``
     - real sums
     - 50.14, 1,302.36
     - R180
   * - ``u_xspec_1.u_macro``
     - imaginary sums
     - 50.14, 674.46
     - MY
   * - ``u_phist_0.u_macro``
     - phase history bank 0
     - 50.14, 1,923.36
     - MX
   * - ``u_phist_1.u_macro``
     - phase history bank 1
     - 50.14, 53.46
     - R0

In R0 a macro has its port 1 read data (``dout1``) on its north edge, its
port 0 write and read data on its south edge, port 0's address on its west
edge and port 1's address on its east edge. The orientations follow three
rules.

* Each pair faces its read data into the channel between them. The bottom
  row faces ``dout1`` north and the top row faces it south, so the long
  edges along the core edge carry only port 0 write data. In the east
  column, zoom banks 1 and 2 face ``dout1`` toward banks 0 and 3, and
  the middle channel holds their write data.
* The spectrum sums take the middle rows of the west column, because they
  read on both ports and both of their long edges face a channel. Their
  ``dout1`` edges face each other, and their port 0 edges face the phase
  history banks.
* The phase history and zoom banks face port 1's address toward the spine,
  where the butterfly engine drives it. The spectrum sums face it toward
  the west pins, where the AHB-Lite readout enters, and their port 0
  address faces the accumulator in the spine.

Only R0, MX, MY and R180 are used, so the met5 straps cross each macro's
met4 supply stripes.

Channels
~~~~~~~~

Every SRAM edge carries pins. A long edge holds 32-bit buses on met4
(``dout1`` with ``clk1`` and two address bits on one side, ``din0``,
``dout0``, ``wmask0`` and four address bits on the other), and a short
edge holds up to ten address and control pins on met3.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
     - Pins and buses along it
   * - West column to the core edge
     - 40.0
     - port 0 address and control of the phase history banks and port 1 address of the spectrum sums, whose met3 wires take 20 um beside the 20 um halo
   * - East column to the core edge
     - 40.0
     - port 0 address and control of the four zoom banks
   * - Bottom row to the core edge, top row to the core edge
     - 42.6, 40.1
     - port 0 write data of four macros, 40 connected met4 pins each, and no cell rows
   * - Between the lower two rows
     - 204.5
     - read data of phase history bank 1 and zoom banks 2 and 3, port 0 data of the imaginary sums, and the AHB-Lite and scan pins at the west end
   * - Between the middle two rows
     - 211.4
     - port 1 read data of both spectrum sums, write data of zoom banks 1 and 2
   * - Between the upper two rows
     - 204.5
     - read data of phase history bank 0 and zoom banks 0 and 1, port 0 data of the real sums
   * - Spine, x = 733.24 to 1,226.82
     - 493.6
     - port 1 address of the phase history and zoom banks, port 0 address of the spectrum sums, the sample stream from the north pins and the phase stream to the south pins

A channel between two rows needs 140 um for two 32-bit buses and their
read registers, as in the base, and at least 137 um between the macros
before its cell rows see both met5 straps. The core's height less four
macros and the two edge bands leaves 620 um for the three channels, and
the floorplan script splits it as evenly as the strap rule allows. The
spine is what the die width leaves between the columns.

Rows are cut 46.9 um above and below each macro (the 40 um edge band and
one routing grid step) and 20 um beside its short edges, and row pieces
shorter than 40 um are dropped. With a cut of 20 um, rows were left
between a macro and the core edge whose met4 stripes the macro cut off
from every met5 strap, and the grid generator fed them with met5 straps of
its own at y = 18.7 and 25.5 um, off the chip's pitch (runs C1 and C2).
With the deeper cut no row is left there, and the cell rows are the spine
(x = 753.48 to 1,206.58 um) and three bands across the core at
y = 519.52 to 625.60, 1,139.68 to 1,253.92 and 1,768.00 to 1,874.08 um.

Pins
~~~~

Pins are placed by port name on the routing tracks, half a pin inside
their edge. Positions are those of the placed DEF of run L4.

.. list-table::
   :header-rows: 1

   * - Group
     - Order
     - Edge
     - Layer
     - Pitch (um)
   * - Sample stream and clock
     - ``s_axis_tdata[31:0]``, ``s_axis_tvalid``, ``samp_rst_n``, ``samp_clk``, ``s_axis_tready``, ``s_axis_tdata[63:32]``, west to east
     - north, x = 644.69 to 1,314.91, centred over the spine
     - met2
     - 10 (9.66 or 10.12 on the tracks)
   * - AHB-Lite, fabric clock and interrupt
     - ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hready``, ``haddr``, ``hwdata``, ``fab_clk``, ``fab_rst_n``, ``hrdata``, ``hreadyout``, ``hresp``, ``irq``, north to south
     - west, y = 653.82 down to 519.18
     - met3
     - 1.36
   * - Scan
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - west, y = 517.82 down to 494.70
     - met3
     - 1.36
   * - Phase stream
     - ``ph_data[47:0]``, ``ph_valid``, ``ph_ready``, west to east
     - south, x = 734.85 to 1,224.75, centred
     - met2
     - 10 (9.66 or 10.12 on the tracks)

The west groups fill the channel between the lower two macro rows, between
the halos of the imaginary sums and phase history bank 1, which is how
their pitch is set. The east edge carries no signal pin.

Taps and power grid
~~~~~~~~~~~~~~~~~~~

Taps and grid are those of the base, with the same layers, widths and
pitches. The core holds 13 ``VPWR`` met5 straps (y = 45 to 2,205 um) and
13 ``VGND`` straps (y = 135 to 2,295 um), each across the full die width
and each a supply pin. Sign-off feeds every strap at its west end.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``VPWR``
     - ``VGND``
     - Run
   * - Early estimate at placement, 0.1 switching activity, 4 mW per SRAM
     - 1.33%
     - 1.36%
     - C5
   * - Sign-off, workload switching, 4 mW per SRAM
     - 1.59%
     - 1.40%
     - S21

The early estimate reads about 1.36 times low on the base, so the plan
expected about 1.85% at sign-off. Sign-off reads less, 28.6 mV on
``VPWR`` at zoom bank 0, and leaves 1.4 points of the 3% limit to the
chip. The power at the typical corner on the workload is 104.1 mW, 68.4 mW
of it in the SRAMs (run S21). These figures rest on the SRAM's typical-only
model and are estimates.

Regions
~~~~~~~

The logic is not fenced, except for the read registers. Right after the
first global placement, each wrapper's read registers are put just
outside the row cut beside their read pins, on the side those pins face,
and held there while the placer runs again (``flow/read_registers.tcl``,
with ``read_register_reach`` at 100 um in ``compact/settings.tcl``). The
half-cycle read paths from the SRAMs' falling-edge outputs need them
there. The placer puts the rest where the macros and pins draw it, and
the table gives the median cell positions in the placed DEF of run L4.

.. list-table::
   :header-rows: 1

   * - Unit
     - Median cell position
   * - Input FIFO (``u_mixdec.u_input``)
     - 1,021, 2,324, at the north pins
   * - Mixer and decimator (``u_mixdec.u_cmul``, ``u_decimator``)
     - 1,067 to 1,164, 1,835 to 1,962, north end of the spine
   * - NCO bank (``u_mixdec.u_ncos``)
     - 841, 1,816
   * - Accumulator product (``u_xspec.u_product``)
     - 855, 1,650, in the spine, beside the real sums
   * - Butterfly datapath (``u_bfly.u_datapath``)
     - 1,068, 1,459, in the spine, level with the real sums and zoom bank 1
   * - Tone estimator (``u_toneest``)
     - 1,164, 1,141
   * - NCO word history (``u_mixdec.u_words``)
     - 835, 1,076
   * - Unwrap (``u_unwrap``)
     - 933, 690
   * - Phase stream FIFO (``u_phout``)
     - 997, 249, at the south pins
   * - AHB-Lite slave and bridge (``u_hostif.u_ahb``, ``u_bridge_fab``, ``u_bridge_samp``)
     - 59 to 74, 543 to 594, at the west pins
   * - Registers (``u_hostif.u_regs``)
     - 260, 1,195, between the spectrum sums
   * - Read registers (``p1_rdata`` and ``p0_rdata`` of each wrapper)
     - at most 65.0 um from their read pins

``make compact-sram-read-paths`` reports, for each macro's read port, the
worst setup slack at ss on the routed layout's extraction and the farthest
read register. On the production layout, which run S21 signs off, the
slack is 4.241 ns at the least (zoom bank 0), and the farthest register
stands 65.0 um from its pin.

Four-slot derivative
--------------------

The four-slot derivative (``hampi_pna_s4``) has an L of its own, 2,250 by
2,375 um with the base's notch of 1,064 by 952 um at the northeast corner,
and eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros of 479.78 by
397.5 um. The base's floorplan script places them
(``flow/floorplan.tcl``, with ``notch_width`` and ``notch_height`` set),
and its sizes are in ``s4/settings.tcl`` and its pins in ``s4/pins.tcl``.
The derivation and the plans judged are in ``runs/s4-floorplan.rst``.

The height follows the strap rule of the base's frozen die: the core's
north edge (2,363.68 um) and its notch edge (1,411.68 um) each lie above a
``VGND`` strap and below the next ``VPWR`` strap, 68.68 and 16.68 um above
``VGND``, so the grid generator adds no strap off the pitch and the band
under the notch sees both nets. The width makes the standard cells with
scan flops, the taps and the SRAMs fill 45.75% of the L core (46.0% with
the spare islands). The die box of 5,343,750 um2 is under the ceiling of
5,500,000 um2.

The macros stand as the base's, in the same orientations and channels:
the zoom banks in two rows of two under the notch with the mixer's 150 um
band above them, the spectrum sums in the west in the same rows, and the
phase history pair in the upper arm, 100 um above the notch level and
40 um from its west edge. The cell rows between the macro rows see both
met5 straps, which lowers the lower row to a 209.7 um channel.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower-left corner
     - Orientation
   * - ``u_zoom_0.u_macro``
     - 1,179.90, 859.10
     - R0
   * - ``u_zoom_1.u_macro``
     - 1,719.94, 859.10
     - MY
   * - ``u_zoom_2.u_macro``
     - 1,179.90, 251.90
     - MX
   * - ``u_zoom_3.u_macro``
     - 1,719.94, 251.90
     - R180
   * - ``u_xspec_0.u_macro``
     - 50.14, 859.10
     - MY
   * - ``u_xspec_1.u_macro``
     - 50.14, 251.90
     - R180
   * - ``u_phist_0.u_macro``
     - 115.92, 1,514.60
     - R0
   * - ``u_phist_1.u_macro``
     - 655.96, 1,514.60
     - MY

The pins keep the base's sides in a new order. The notch's north-facing
edge carries ``samp_clk`` and ``samp_rst_n`` at its inner corner, then
``s_axis_tvalid``, ``s_axis_tready`` and the 64 data bits. The west edge
carries the scan pins from its south end, then ``fab_clk``, ``fab_rst_n``,
``irq`` and AHB-Lite up to the lower spectrum sum macro. The phase stream
is centred on the south edge under the logic column.

Each wrapper's read registers are placed just beyond the halo of their
read pins (``read_register_reach``, as in the compact derivative), since
the read gets half a cycle. The scan enable tree is planned from the west
pin. Synthesis inverts ``scan_en`` into the SRAM port gates' select terms,
and those 14 loads take it from one inverter on the tree
(``scan_enable_inverted_loads``).

Checks
------

``make check-floorplan`` holds the placed design and the flow settings to
the floorplan and scan targets. It fails on any of the following:

* a starting utilization more than one point from 46%,
* a die that is not an L with the notch of the stated size,
* a macro outside R0, MX, MY and R180, off the manufacturing grid, outside
  its region, or less than 14 um from the core edge or another macro,
* a cell within 20 um of a macro,
* a signal pin on another edge than its group's, or on a layer above met4,
* scan pins north of the AHB-Lite group,
* signal routing layers other than met1 to met4,
* a met5 strap off the 180 um pitch or the 3.2 um width,
* a chain that does not run from ``scan_in[i]`` to ``scan_out[i]`` on one
  clock, a count other than seven chains on ``samp_clk`` and one on
  ``fab_clk``, a scan flop in no chain, or a first synchronizer stage
  without its second stage behind it,
* a scan flop or clock gate that ``scan_en`` does not reach, or a net of
  that tree over 20 loads.

The compact derivative (``hampi_pna_compact``) is held to its own outline
and plan. ``make REVISION=hampi_pna_compact check-floorplan`` keeps the
macro, keep-out, pin layer, routing layer, strap pitch and scan rules above,
replaces the notch and region rules, and fails on any of the following:

* a die that is not a rectangle from the origin, or is wider than 2,400 um,
* a starting utilization more than one point from 60% of the rectangular
  core, counted from the floorplan's standard cells, taps and SRAMs,
* a core north edge that does not lie between a ``VGND`` strap
  (y = 135 + 180k um) and the ``VPWR`` strap above it, at least 2.6 um
  clear of both,
* a sample stream, ``samp_clk`` or ``samp_rst_n`` pin off the north edge,
  or any signal pin on the east edge,
* a read-data edge that does not face another macro across a channel of
  cell rows. The check finds the ports that the logic reads from the nets
  on ``dout0`` and ``dout1`` (both for the spectrum sums, port 1 only for
  the zoom and phase history banks), and looks out from the edge that holds
  their pins. A read-data edge that faces the core edge fails, because its
  read register would sit in the band along the edge,
* a channel between two macro rows whose cell rows do not see a ``VPWR``
  and a ``VGND`` met5 strap across its full width, with each strap's
  centre at least 3.6 um inside the halos.

The four-slot derivative is held to the L rules above, with the notch
rule taking the notch's size, and to the compact derivative's strap rule
for both the core's north edge and its notch edge (``core_north``,
``core_notch``). Its spare, synchronizer and scan enable rules are the
power recovery revision's.

To see each rule fail once, run ``make REVISION=hampi_pna_compact
check-floorplan-faults``. It writes bad copies of the placed DEF (a wider
or L-shaped die, the core edge on the wrong strap phase, fillers beyond the
utilization window, a pin on the east edge or on met5, scan above AHB-Lite,
an R90 macro, a macro off the grid, at the core edge or 10 um from another,
a cell in a halo, a channel without its ``VPWR`` strap, and a bank's read
data facing the core edge). It passes only if the check fails each copy on
that copy's own rule and passes the good DEF. It takes about half a minute.
