Four-slot derivative: outline and macro plan
============================================

The four-slot derivative ``hampi_pna_s4`` takes an L of its own, with the
base's notch of 1,064 by 952 um at the northeast corner and eight
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros of 479.78 by 397.5 um. Its
settings are in ``s4/settings.tcl``, and the base's floorplan script
places its macros (``flow/floorplan.tcl``, with the notch given by its
size). The figures below come from the revision's first layout, run F1,
built from the first synthesis (31,138 cells, 7,665 registers, see
``runs/s4-rtl.rst``).

Height from the strap rule
--------------------------

The core is inset 10 um and snapped to the 2.72 um rows from y = 10.88 um,
so the core's north edge lies at the highest row line below the die
height less 10 um, and the notch edge at the highest one below the notch
corner less 10 um. Both must lie above a ``VGND`` strap
(y = 135 + 180k um) and below the next ``VPWR`` strap (y = 225 + 180k um),
at least 2.6 um clear of each (half the 3.2 um strap and a micron), as on
the base's frozen die. Since the notch is 952 um tall, or 52 um more than
five strap pitches, the two edges differ by 52 um in strap phase, and both
rules hold only for die heights of about 2,179 to 2,213 um or 2,359 to
2,393 um. In the lower window the 1,243 um under the notch would hold the
mixer's band, two zoom rows and the channel between them with about 90 um
to spare, too little for the south band of logic and pins, so the die is
2,375 um tall, near the middle of the upper window.

.. list-table::
   :header-rows: 1

   * - Edge
     - y (um)
     - Strap below
     - Clearance (um)
   * - Core north edge
     - 2,363.68
     - ``VGND`` at 2,295
     - 68.68 (allowed 2.6 to 87.4)
   * - Core notch edge
     - 1,411.68
     - ``VGND`` at 1,395
     - 16.68 (allowed 2.6 to 87.4)

A 2,320 um die, as first planned, puts the notch edge at 1,357.28 um,
between ``VPWR`` at 1,305 and ``VGND`` at 1,395, which is the arrangement
that added a strap off the pitch on a 2,690 um base die.

Width from the cell area
------------------------

The floorplan DEF holds 1,938,708 um2 of cells: the eight SRAMs
(1,525,700 um2), the standard cells after the scan swap and the taps. The
spare islands add about 7,700 um2 at placement. The width then sets the
starting utilization of the L core.

.. list-table::
   :header-rows: 1

   * - Die width (um)
     - L core (um2)
     - Utilization
     - With spares
     - Die box (um2)
   * - 2,240
     - 4,209,131
     - 46.06%
     - 46.24%
     - 5,320,000
   * - 2,250 (taken)
     - 4,232,941
     - 45.80%
     - 45.98%
     - 5,343,750
   * - 2,265 (first trial)
     - 4,268,656
     - 45.42%
     - 45.60%
     - 5,379,375

The floorplan check, which counts its own core area, gives 45.73% for the
2,250 um die. The box of 5,343,750 um2 is under the ceiling of
5,500,000 um2, which would still hold 46% with 3% more cell area.

Macro plan
----------

The plan follows the base's data flow. The zoom banks stand in two rows
of two under the notch, beside the mixer and the sample pins, with the
mixer's band of 150 um between the notch edge and the upper row. The
spectrum sums stand in the west in the same two rows, beside the AHB-Lite
pins, and the phase history pair in the upper arm against the notch's west
edge, 100 um above the notch level. The butterfly engine, the tone
estimator and the unwrap unit fill the column between the spectrum sums
and the zoom banks, which meets every macro's read edge. Each pair faces
its write data into the channel between its macros, and the orientations
are the base's. The channels are the base's: 40 um at the core edge, 60 um
between the columns of a pair and 140 um between macro rows, widened to
209.7 um so that the cell rows between the rows see a ``VPWR`` and a
``VGND`` strap. The 1 kbyte macro's LEF puts its pins on the 2 kbyte
macro's edges, except ``clk0`` and four ``addr1`` bits, which are on the
south edge. Of the address bits, ``addr0`` has seven on the west edge and
one on the south, and ``addr1`` three on the east, four on the south and
only ``addr1[0]`` on the north. The channels carry the base's pin counts.

Two other plans were judged at placement and after a trial global route
with the routing stage's capacity cuts, with static IR drop from the
early estimate (``make s4-floorplan-figures``, each in a build folder of
its own):

.. list-table::
   :header-rows: 1

   * - Plan
     - Setup WNS after global route (ns)
     - Global route usage
     - GCells over capacity
     - IR drop VPWR / VGND
   * - A, phase history 100 um above the notch level (taken)
     - +0.999
     - 16.16%
     - 68
     - 1.47% / 1.67%
   * - B, phase history against the core's north edge (``S4_PHASE_BAND=510``)
     - +0.956
     - 16.65%
     - 26
     - 1.32% / 1.55%
   * - C, zoom rows 50 um nearer the notch (``S4_MIXER_BAND=100``)
     - +0.536
     - 15.80%
     - 18
     - 1.49% / 1.63%

Plan A was taken. It has the most setup slack, and the wire it adds over C
buys the mixer room for its sums under the sample pins, where C squeezes
them against the upper zoom row and loses 0.46 ns. Plan B moves the phase
history 410 um further from the unwrap unit and the butterfly, for 3% more
wire and no gain in timing. Plan A's tightest area after global route is
the corner between the column and zoom bank 0 (102% of what the router can
fill, none of the die above 100%), and detailed routing left no marker but
the notch-edge pin markers that the base also has. Every plan is well
inside the 3% IR drop limit.

Pins and scan enable
--------------------

``s4/pins.tcl`` keeps the base's sides in a new order: on the notch's
north-facing edge ``samp_clk`` and ``samp_rst_n`` at the inner corner,
nearest the butterfly engine, then the stream handshake and the 64 data
bits at a 14.39 um pitch; on the west edge the scan pins from the south
end, then ``fab_clk``, ``fab_rst_n``, ``irq`` and AHB-Lite, at 1.36 um up
to the lower spectrum sum macro; the phase stream centred on the south
edge under the column. The scan enable tree is planned from the west pin,
as in the compact derivative. Synthesis inverts ``scan_en`` into the 14
select terms of the SRAM port gates, so those take it from one inverter
on the tree. The placed tree has four levels of 521 buffers and a trunk of
three, 10 levels from the pin to any scan enable in the floorplan check
(12 on the final layout), against 31 and 35 in the power recovery
revision.

Not done
--------

Plans with the spectrum sums elsewhere than the west were not tried. The
floorplan check's new rules for this outline (notch size, core north and
notch edges against the strap phase) were each seen to fail on a bad copy
of the placed DEF (``make s4-check-outline-faults``)::

    check_outline_faults: narrower_notch: seen by notch, failed rules ['notch']
    check_outline_faults: lower_core_top: seen by core_north, failed rules ['core_north']
    check_outline_faults: lower_notch_edge: seen by core_notch, failed rules ['core_notch', 'notch', 'pin_side']
    check_outline_faults: PASSED
