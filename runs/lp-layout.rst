Power recovery revision: the layout as built
============================================

The revision ``hampi_pna_lp`` as built is trial R of ``runs/lp-trials.rst``:
the settings of trial M, the three mends of trials N, L1 and L2, and the
two fixes of the review (LP-3, LP-5 in ``doc/design_review.rst``). The
release run S13 (``runs/signoff-release-1.4.rst``) rebuilt it from commit
42bf215 and signed it off with ``--record``; the figures below are from
that run and its build, which is byte-identical to trial R's. S13's
sign-off run of the revision passed every check (30 passed; lock, levels,
faults and record not applicable, the last since ``--record`` writes the
row), with 69.570 mW against the goal of 70.0 mW and 0 DRC markers.

Two earlier whole sign-off runs judged the layout before the review's
fixes. Run L1 (commit c349b18) failed ``electrical`` on two pins at
1.044 ns and ``record``; run L2 (commit 295caa1, the routing mend) passed
every check but ``record``, at 69.249 mW.

::

    SIGNOFF PASS hampi_pna: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS hampi_pna_eco: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS hampi_pna_fast: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS hampi_pna_compact: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS hampi_pna_compact_m1: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS hampi_pna_lp: 30 passed; not applicable: lock, levels, faults, record

Floorplan and abstract
----------------------

The revision keeps the base's floorplan: outline, macro places, pins, pin
order and met5 straps. Sign-off's ``frozen`` check compares the routed DEF
with the base's on ports, pins, pin order, outline, met5 and via4, and
found no change (6 of 6). ``make lp-abstract-compare`` compares the
revision's LEF abstract with the committed base abstract
(``views/hampi_pna.lef``)::

    abstract_compare: PASSED, outline, pin order and pin shapes unchanged, antenna figures changed on 208 pins

SIZE, every pin's name, direction, use, layer, shape and order are the
base's. The antenna figures inside 208 pin sections follow the new
wiring, so a chip's antenna check must read the revision's own abstract.
Cells fill 45.68% of the L-shaped core (floorplan check; sign-off gives
40.2% over the core's bounding box).

Spare cells and synchronizers
-----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Placed
     - Final
   * - Islands
     - 105 (65 on the 210 um grid, 40 for reach)
     - 105
   * - Spare cells
     - 1,575 of 10 types, 10,641 um2
     - 1,575, 10,641 um2
   * - Share of standard cell area
     - 2.12% of 502,701 um2
     - 2.00% of 532,134 um2
   * - Farthest logic cell from an island
     - 146.9 um (``output245``, a port buffer)
     - 146.9 um (``output245``)
   * - Widest tie output
     - 14 inputs (limit 20)
     - 14 inputs
   * - Synchronizer pairs
     - 7, stages 3.3 to 12.0 um apart
     - 7, each on one clock net

Each island holds the plan's mix. Of the 105 spare flops, 60 lie within
100 um of an ungated register and joined an ungated leaf after the tree;
the other 45 are sinks of the tree builder. All 105 trace to
``samp_clk`` through clock buffers alone. The spares are held in place,
``dont_touch``, and left out of the scan chains and the scan enable tree.

The spare area misses the plan's figure of about 1%. The 210 um grid alone
needs 65 islands on the L's logic, 6,588 um2 or 1.24% of the cell area,
and the long macro edges of the base's floorplan, where tie cells, port
buffers and the SRAM port gates stand by their pins, needed 40 more for
the 150 um reach. After placement three cells and after the tree two
(a trunk buffer and a repair buffer) stood up to 152.9 um from an island
and were moved back within reach.

Clock trees
-----------

From the project's routed clock report on the revision's own extraction
(late arrivals with the 5% derate), against the base's release layout
(run S11):

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Revision
   * - Clock buffers (sample / fabric)
     - 2,753
     - 1,542 built by the tree stage (1,514 / 28), 1,562 with the later repairs
   * - Clock gates
     - 136
     - 152 (136 and the 16 SRAM port gates)
   * - ``samp_clk`` insertion at ss, mean / spread
     - 4.747 / 0.477 ns
     - 5.202 / 0.610 ns
   * - ``samp_clk`` insertion at ff, mean / spread
     - 1.693 / 0.145 ns
     - 1.874 / 0.199 ns
   * - ``fab_clk`` insertion at ss / ff, mean
     - 1.465 / 0.529 ns
     - 1.476 / 0.531 ns
   * - Clock pin slew at tt (sign-off, limit 150 ps)
     - 129.1 ps
     - 136.6 ps (``u_mixdec.u_words.history_word_2[25]``)
   * - Power of clock buffers and gates at tt (``scripts/power_groups.py``)
     - 10.354 mW
     - 10.414 mW
   * - Hold buffers
     - 1.35% of cell area
     - 1,587, 1.32% of cell area

The earliest sample clock sinks are spare flops on ungated leaves
(4.774 ns at ss). The SRAM clock pins, which sign-off's clock pin slew
leaves out, see 95.1 ps at worst at tt (``u_zoom_3.u_macro/clk0``) on
sign-off's extraction, from the ``sdlclkp_4`` gates, against 234.2 ps
with the ``sdlclkp_1`` in run L1 and 93.8 ps from the base's pin buffers.
The gates' own clock pins, which sign-off leaves out too, are 40 of 152
over 150 ps at tt, the worst 239.8 ps at ``u_xspec.u_odd_gate`` (``make
lp-clock-pin-slew`` in run S16; the base 13 of 136, 180.5 ps; review
LP-6, open, trials in ``runs/lp-trials.rst``). No gate was split: 141 of
the 152 gates are open in under 10% of the workload's cycles, and only
the decimator's sum gate and the NCO ring gate are open in most (98.0%),
with 1,280 registers between them.

Timing and electrical checks
----------------------------

From run S13 (trial R gave the same figures):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Setup, func, ss / tt / ff
     - +0.649 / +3.611 / +4.457 ns
   * - Hold, func and shift, ff / ss
     - +0.038 / +0.250 ns (60 ps uncertainty)
   * - Setup, shift, ss
     - +21.51 ns
   * - Worst data transition, ss
     - 0.616 ns at ``u_zoom_2.u_macro/addr0[0]`` (limit 1.0 ns)
   * - Port skew, ``samp_clk`` at ss
     - 0.220 ns (limit 0.5 ns)
   * - Static IR drop
     - VPWR 1.54%, VGND 1.34% (limit 3%)
   * - DRC, LVS, antenna, routing
     - 0 markers, lvs 10 of 10, 0 nets, 0 violations

The routing stage's mend after detailed routing found no data net over
0.93 ns on this layout and changed nothing; on L2's layout it had made
four drivers larger and routed 13 nets again. The router leaves the same 68
markers on the notch edge pins as in the base, byte for byte in its
report, and no other.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan check, placed and final DEF
     - every rule passed, with the spare and synchronizer rules
   * - Placed netlist against the RTL (``make lp-equiv``)
     - equivalent
   * - Final netlist against the placed one (``make lp-equiv-layout``)
     - equivalent
   * - Four-state run (``make lp-four-state``)
     - passed, 825 samples of the control outputs, none unknown
   * - Hold share (``make lp-hold-share``)
     - 1.32% (limit 8%)
   * - Scan shift through the final netlist's eight chains
     - passed
   * - Synchronizer hold at ff
     - +0.182 ns in both modes
   * - SRAM read paths (``make lp-sram-read-paths``)
     - worst slack 3.104 ns (``u_xspec_0`` ``dout1``), farthest read
       register 1,380 um, as the base's floorplan leaves them
   * - Scan enable (``make lp-scan-enable-slack``)
     - setup 21.27 / 33.37 ns, hold 0.419 / 0.090 ns at ss / ff; worst
       slew at a scan enable pin 0.759 ns
   * - SRAM port gates (``make lp-sram-gate-check``)
     - clean run passed (1,315 and 1,670 edges, as selected and one
       after); a gate held closed, a gate held open and a gate that drops
       the edge after a select each seen
   * - Zoom port selects (``make lp-zoom-select-check``)
     - clean run passed; a planted select without an access seen
   * - Abstract (``make lp-abstract-compare``)
     - passed

Mutants
-------

In run S13 sign-off's mutants check passed both bars (30 mutants over all
modules and 20 in control logic). The five
survivors are the base's (the ``write_phase`` reset, the IRQ clear, the
CORDIC constant, the unwrap hold enable and ``win_busy``), with their
reasons in ``tb/pending``.

Run L2's draw, on the RTL before the row-closing edge, had one survivor
that the base's draw lacks: the term ``zw_en & (zw_half ==
bank_index[1])`` stuck at 1 in zoom bank 0's port 0 select
(``hampi_pna.sv`` line 373). In the filling half it selects the port in
every cycle in which the mixer's bank index is 0 and writes the held
address and data again, so the bench's checks and outputs can't see it;
it only clocks the macro for nothing. The revision's RTL now asserts that
a zoom port is selected only for an access, and ``make
lp-zoom-select-check`` plants exactly this fault and sees the assertion
stop the bench. Sign-off's mutant runs read the RTL without assertions,
so a draw that takes this mutant again would leave it a survivor, and the
locked ``tb/pending`` doesn't list it.

Not run
-------

The reviewer's cases were worked on the layout of run L1, before the
review's fixes (``doc/design_review.rst``); the fixed layout was not
reviewed again. The macro column that showed LP-3 was not simulated
again with the fix, nor with the macro's extracted bitline load. The
clock gates' clock pin slews (LP-6) were not measured on this layout.
