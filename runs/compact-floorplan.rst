Compact derivative: floorplan candidates
========================================

The compact derivative lays out the base's synthesized netlist (35,643
cells, byte-identical to the base's ``synth.v``) on a rectangle at 60%
starting utilization, under the second stepping's constraints
(``eco/func.sdc``, ``eco/shift.sdc``). Three macro plans were derived, and
the two that fit the grid were placed and judged before any clock tree.
Every figure below is at ss with scan flops, clock gates, OCV and the
0.35 ns setup and 60 ps hold uncertainty, with ideal clocks. The trial
global route is ``make floorplan-figures`` (``scripts/floorplan_judge.tcl``),
which routes the placed design with the routing stage's capacity cuts
(0.45, 0.35, 0.1 and 0.1 on met1 to met4). The IR drop figure is
``scripts/early_ir.tcl``: 0.1 switching activity on every net, 4 mW in
each SRAM, each met5 strap fed at its west end.

The early IR figure is an estimate for comparing plans. The same script
on the base's placed layout gives 1.62% on VPWR, where the base's
sign-off gives 2.20%, so sign-off reads about 1.36 times the early figure
on this design.

Plans
-----

Ring (C1, C4)
   Three columns and three rows of macros with the centre slot left to
   the butterfly engine, die 2,400 by 1,960 um. The spectrum sums take
   the middle row, whose long edges both face channels, the mixer a north
   band of 146 um, and the AHB-Lite and scan pins the channel between the
   lowest two rows at the west edge.

Square columns (C3)
   Two columns of four macros with a spine of logic between them, die
   2,195 by 2,140 um. Rejected by the floorplan script before placement::

       floorplan: no stacking of 4 macro rows gives every channel both straps

   Four rows leave 453 um of the core's height for five channels. With
   40 um at each core edge the three inner channels get about 124 um each,
   and the cell rows of a channel see a VPWR and a VGND met5 strap only
   from about 137 um up, and only at the best phase against the straps.
   The 118 west pins at 1.36 um also need 160 um between two halos.

Tall columns (C2, C5)
   The same two columns of four on a die of 1,960 by 2,390 um, the tallest
   whose core's north edge (2,380 um) still lies between the VGND strap at
   2,295 um and the VPWR strap at 2,385 um. Phase history and spectrum
   sums stand in the west column, the zoom banks in the east column, and
   the logic fills the 533 um spine between them. The channels between
   macro rows are 204 um or more.

First placement
---------------

The first placements of both plans met timing, but the grid generator
added met5 straps off the chip's pitch::

    [INFO PDN-0263] Straps added or lengthened for rails whose straps blocks cut short: 8.

Those straps lay at y = 18.7 and 25.5 um (and 2,368.1 and 2,374.9 um in
the tall plan), over the macro columns. The rows between a macro's halo
and the core edge had met4 stripes that the macro cut off from every met5
strap, and the generator fed them with straps of its own. Rows are now cut
46.9 um above and below each macro (the 40 um edge channel and one routing
grid step), which leaves no row there. The straps then all lie on the
pitch, and the routing check of the first sign-off passes.

.. list-table::
   :header-rows: 1

   * - Run
     - Plan
     - Placed WNS
     - Trial route WNS
     - Overflow (tracks)
     - Die over capacity
     - Early IR VPWR / VGND
   * - C1
     - ring, rows beside the core edge
     - +0.97 ns
     - +0.667 ns
     - 1,066
     - 0.6%
     - 1.62% / 1.73%
   * - C2
     - tall, rows beside the core edge
     - +0.84 ns
     - +0.774 ns
     - 31
     - 0.0%
     - 1.25% / 1.31%
   * - C4
     - ring, rows cut
     - +1.19 ns
     - +0.897 ns
     - 453
     - 0.3%
     - 1.72% / 1.79%
   * - C5
     - tall, rows cut
     - +1.52 ns
     - +0.883 ns
     - 10
     - 0.0%
     - 1.33% / 1.36%

The base's placed layout, routed the same way, shows 765 tracks of
overflow at this stage and routes clean after the clock tree. C4's
overflow lies at the mouths of the column channels beside the top row
(tightest at 814, 1,394 um, 108% of what detailed routing can fill), where
the mixer band, the centre and the phase history all pass between two
macros 125 um apart. C5's tightest spot is 99% full, in the spine beside
the east column.

.. list-table::
   :header-rows: 1

   * - Plan
     - Die (um)
     - Die area (um2)
     - Core area (um2)
     - Taps
     - Utilization
   * - ring
     - 2,400 x 1,960
     - 4,704,000
     - 4,608,390
     - 21,551
     - 59.94%
   * - tall
     - 1,960 x 2,390
     - 4,684,400
     - 4,595,666
     - 20,868
     - 60.08%

Placed timing by unit
---------------------

Both plans meet the clock by more than a nanosecond at placement. Worst
slack by unit, from ``tools/unit_timing.tcl`` and
``scripts/failing_by_unit.py`` on the placed layouts:

.. list-table::
   :header-rows: 1

   * - Unit
     - Ring (C4)
     - Tall (C5)
   * - ``u_bfly``
     - +1.191 ns
     - +1.588 ns
   * - ``u_mixdec``
     - +1.254 ns
     - +1.660 ns
   * - ``u_xspec``
     - +1.304 ns
     - +1.706 ns
   * - ``u_unwrap``
     - +1.325 ns
     - +1.698 ns
   * - ``u_toneest``
     - +1.343 ns
     - +1.606 ns
   * - top level and ports
     - +1.709 ns
     - +1.516 ns

Choice
------

The tall plan is taken. It has more slack at placement (+1.52 against
+1.19 ns), next to no overflow, and the lower IR drop, because its straps
are 440 um shorter. Its die is also the smaller, 4,684,400 um2 against
the ring's 4,704,000 um2 and the limit's 4,780,000 um2, and 24.7% less
than the base's L of 6,222,272 um2. The butterfly engine lies in the spine
between the six macros it reads, and the sample stream enters at the
spine's north end. The ring would leave its IR drop estimate at about
2.3% on VGND once scaled to sign-off, against about 1.85% for the tall
plan. Signed off (run S8, the layout of run L4 in
``runs/compact-layout.rst``), the tall plan reads 1.60% on ``VPWR`` and
1.41% on ``VGND``, both worst at the centre of the east column's zoom
banks, so the scale taken from the base overstated it.

A first partial sign-off of the tall layout read 2.86% on ``VPWR``,
worst at the top of the die. Its configuration fed only the straps below
1,960 um, the ring's height, so the four highest straps had no source.
With every strap in the core fed it read 1.59%.

What was not tried: a ring with wider column channels, which the
2,400 um width does not allow, and plans with the spectrum sums in the
east column.
