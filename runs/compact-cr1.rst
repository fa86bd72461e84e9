Compact derivative: SRAM input drivers (finding CR-1)
=====================================================

In the tall plan every SRAM address (``addr0``, ``addr1``), mask
(``wmask0``) and write-data (``din0``) pin is driven from the spine. The
macro edges that face the side edges have no cell rows, because the 40 um
edge channel leaves 20 um beyond the halo and rows under 40 um are
dropped, and the corner macros' write-data edges face the core edge,
where rows are cut. The banks also share address nets (both spectrum
banks, and zoom banks 0 and 2, 1 and 3 on port 1), so one driver serves
two macros 630 to 1,250 um apart. Trial C6 tries rows beside the side edges
with a buffer held at each far pin, against the production layout T1
(spare islands and synchronizer pairs). Both were built through placement
from the same synthesized netlist.

The change
----------

With ``COMPACT_SRAM_BUFFERS=1`` the macro columns stand 78.8 um from the
side edges instead of 40 um. Beyond the 20 um halo this leaves a strip of
rows that holds a whole VPWR and a whole VGND met4 strap at any phase (one
strap pitch, one strap width and a micron each side). The columns move to
x = 89.24 and 1,187.72 um, and the spine narrows from 493.6 to 415.4 um.
Both columns move by the same step, so the pins, the die and the 26 met5
straps of C6 are byte-identical to T1's, and the grid generator adds no
strap. ``flow/sram_input_buffers.tcl`` then runs after the timing-driven
placement and the scan enable tree. Each pin whose driver lies more than
``sram_input_reach`` (200 um) away gets a ``buf_4`` of its own at the row
site nearest to it, or its tie cell moved there. The cells are legalized
and held (``FIRM``, and the buffers ``dont_touch``) through the repairs.
``scripts/sram_input_drivers.tcl`` measures every such pin against its
driver on the placed DEF and fails past the reach::

    T1: sram_input_drivers: 432 pins, 265 over 200 um, worst 963.0 um (u_phist_1.u_macro addr0[2] from rebuffer4755/Y), slowest transition 0.812 ns
    C6: sram_input_drivers: 432 pins, 98 over 200 um, worst 513.4 um (u_phist_0.u_macro din0[31] from rebuffer4397/Y), slowest transition 0.764 ns

C6a was the step's first form. It gave all 432 pins a held driver
(400 buffers and 32 tie cells) before the chains were stitched, ahead of
the timing-driven placement. C6 is its one refinement. C6r, a diagnostic,
has C6's floorplan without the step.

Results
-------

Slacks are at ss with ideal clocks. The trial route is
``make compact-floorplan-figures`` with the routing stage's capacity
cuts. Transitions are placement estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - T1
     - C6a, every pin
     - C6r, rows only
     - C6
   * - Placed setup / hold slack
     - +1.53 / +0.26 ns
     - +1.01 / +0.26 ns
     - +1.58 / +0.26 ns
     - +1.00 / +0.26 ns
   * - Trial route setup / hold slack
     - +1.045 / +0.263 ns
     - +0.714 / +0.265 ns
     - +0.964 / +0.260 ns
     - +0.842 / +0.262 ns
   * - Trial route overflow
     - 23 tracks
     - 104 tracks
     - 2 tracks
     - 4 tracks
   * - Utilization (floorplan check)
     - 60.08%
     - 60.11%
     - 60.11%
     - 60.11%
   * - Early IR drop VPWR / VGND
     - 1.32 / 1.35%
     - 1.33 / 1.42%
     - 1.33 / 1.42%
     - 1.33 / 1.43%
   * - Worst data transition
     - 0.85 ns
     - 0.83 ns
     - 0.86 ns
     - 0.82 ns
   * - Worst transition at an SRAM input pin
     - 0.812 ns
     - 0.385 ns
     - 0.603 ns
     - 0.764 ns
   * - Pins driven from beyond 200 um, of 432
     - 265
     - 88
     - 227
     - 98
   * - Farthest driver
     - 963.0 um
     - 330.6 um
     - 958.7 um
     - 513.4 um

The rows alone cost nothing measurable (C6r), but the placer does not use
them to bring the drivers closer. The held buffers bring C6a's pins within
reach except those that geometry forbids, at 0.5 ns of placed slack and
81 more tracks of overflow than T1 (tightest beside ``u_xspec_1``'s port 1
address in the west strip, 102%). C6 buffers only the 187 of 189 pins
still far after the timing-driven placement whose nearest site is nearer
than their driver, and so leaves the placement as C6r has it. Its
overflow falls to 4 tracks, but the slack loss stays, and the later
repairs move or replace some drivers that were within reach when the step
ran (``u_phist_0`` ``din0[31]`` at 513.4 um). The slack loss therefore
comes from the repairs, not the placer. In T1 and C6r the setup repair's
buffering pass removed 1,452 and 1,603 buffers and rebuilt them, and was
kept. In C6a and C6 the same pass was undone, with none removed. The held
buffers carry ``dont_touch`` on timing paths, which nothing in T1 does at
that point, and are the likely cause. This was not tried.

The corner macros' write-data pins cannot come within 200 um in either
form. ``din0[12]`` to ``din0[31]`` lie 185 to 296 um from the port 0 end
of an edge that faces the core edge, and the nearest row lies beyond the
halo at that end, so 22 pins of each corner macro stay between 200 and
331 um in C6a. Rows between those edges and the core edge would need both
met5 straps in the band, which the strap phase does not allow
(``runs/compact-floorplan.rst``, First placement).

Checks
------

``make compact-check-floorplan`` on C6 passes every floorplan rule (the
core edge gap, channels, read edges, channel straps, keep-outs, pin sides
and met5 straps among them). It fails the scan chain rule on chain 1::

    check_floorplan: FAIL scan_chain     chain 1: 749 flops on samp_clk from cell rebuffer7559

The repair put a ``sky130_fd_sc_hd__bufbuf_8`` between
``u_zoom_3.p1_rdata[13]`` and ``[14]``, and the chain trace does not count
``bufbuf`` cells as buffers, so it stops there, and the chain count rule
fails with it. The chain itself is whole.
T1 passes the same check. With the switch off, the floorplan, grid and
placed DEFs are byte-identical to T1's.

C6 is built with ``COMPACT_SRAM_BUFFERS=1`` set for ``make compact-place``,
``make compact-floorplan-figures`` and ``make compact-check-floorplan``, in
a build folder of its own. No make target runs the driver script yet, and
the place stage does not yet list ``flow/sram_input_buffers.tcl`` among
its inputs. You run the script with ``FLOW_BUILD`` set to the layout's
folder, ``FLOW_SETTINGS=compact/settings.tcl`` and
``FLOW_FUNC_SDC=eco/func.sdc``::

    openroad -no_init -exit scripts/sram_input_drivers.tcl

Decision
--------

The change is not taken, and ``COMPACT_SRAM_BUFFERS`` stays off. A next
trial would keep C6a's form, with every pin held, and insert the buffers
after the placement's setup repair, or hold them without ``dont_touch``,
and then check that the repair's buffering pass is kept. Not run: the
clock tree, routing and sign-off of C6, other placement seeds, and the
chain trace with ``bufbuf`` added.
