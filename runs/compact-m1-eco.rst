Metal stepping: the change from spare cells
==========================================

The first metal stepping, ``hampi_pna_compact_m1``, is built from the
routed production layout of the compact derivative (run P1,
``compact-production.rst``) by one scripted stage that changes wiring
alone: ``make compact-m1-final``, which runs ``compact_m1/eco_nets.py``,
``compact_m1/eco.tcl``, ``compact_m1/eco_splice.py`` and
``compact_m1/eco_final.tcl``. The stepping's synthesized netlist is its
golden model and is never matched to the routed one net by net; the patch
is built against the routed netlist. The whole stage takes under a minute
on four threads. The layout described here is trial E4, the fourth form
of the patch, which meets every limit; the three forms before it (E1 to
E3) missed setup and are kept below as trials.

Nets the patch reuses
---------------------

The stage simulates the routed netlist over 2,048 patterns from the
registers and ports, with stimulus biased to the two thresholds, to CONFIG
accesses, to the NCO 0 estimate and to ID reads, and takes for each
signal it needs a net whose signature equals it or its complement. Where
several nets match, it takes the one whose driver lies nearest the cell
that the patch gate serves, with a driver of size 0 or 1 counted 200 um
further away, since a tap's wire slows a weak driver most. A signal that
matches nothing stops the stage. Every needed signal was found:

* the released compare's output and its inner nets: the frequency
  change's bits 14 to 31, and ``|f[21:0]`` with the pins that read them;
* the CONFIG address decode, the low page decode, the CONFIG write enable
  of ``config_dist``, the NCO 0 decode of ``est_nco`` and the ID read
  select of ``hostif_ahb``;
* the registers ``est_valid``, ``hr_ack`` and ``held_wdata[8]``, by name
  or as a buffered copy (``held_wdata[8]`` as the copy beside the register
  file, ``net7308``).

The signatures show equality on the patterns only. The proof is the
equivalence of the whole final netlist with the stepping's synthesized
netlist, which sign-off's ``equiv`` check gives; the project's own proof
gives that synthesized netlist's equivalence with the stepping's RTL.

The quarter test inside the released compare
--------------------------------------------

The released compare flags a frequency change ``f`` with
``|f| > 0x400000``. Its positive side ANDs ``f[22]`` with ``|f[21:0]``
and ORs in ``|f[30:23]``, and its negative side tests ``f[30:22]`` for all
ones. The quarter test is the same test one bit lower, so the patch takes
over three of the compare's input pins, each fed by a spare gate that
selects on the threshold register ``q``:

.. list-table::
   :header-rows: 1

   * - Pin taken over
     - Reads with ``q`` = 0
     - Reads with ``q`` = 1
     - Spare gates
   * - the ``f[21]`` input of ``|f[21:0]`` (``remap9450/B``)
     - ``~f[21]``
     - ``~f[22]``, so the span becomes ``f[22] | f[20:0]``
     - ``nor2_1``, ``a21oi_1``
   * - the ``f[22]`` input of the gate that joins ``f[22]`` and the span
       (``_52161_/B``)
     - ``f[22]``
     - ``f[22] | f[21]``
     - ``inv_1`` on ``f[22]``, ``o21ai_1``, and ``q``'s inverter
   * - the ``f[29]`` input of the all-ones test (``_52160_/A2``)
     - ``f[29]``
     - ``f[29] & f[21]``
     - two ``nand2_1``, ``inv_1``

With ``q`` set, the positive side gives
``(f[22] | f[21]) & (f[22] | |f[20:0]) = f[22] | (f[21] & |f[20:0])``, and
the negative side tests ``f[30:21]``, which is ``|f| > 0x200000``. With
``q`` clear, every pin reads what it read before. The stage checks both
over its patterns before it writes the patch (``rewire: 9 inputs of the
all-ones test serve``) and takes the input nearest the compare's output,
since ``f[21]`` is late. The compare's output net now feeds the ``lost``
register's load gate as before, so no pin there changes.

The patch
---------

The patch netlist has 21 gates and two registers. The stage chooses every
spare before it connects one: the eight gates of the compare first, in
island 24 beside it, then the rest nearest the cell each serves. The
``LOCK_QUARTER`` read-back and the ``ID`` bit are taken over at the head
of the buffers that carry them to their registers, so that the read-back
gates sit by the register file, 600 um from ``held_rdata[8]``, and the
released ``inv_4`` carries the result down. Far pins are grouped by the
island nearest them, and each group is driven through spare buffers that
hop from island to island, each hop within 250 um, toward its pins; a tap
of a routed net takes its first buffer in the island nearest that net's
driver, and a spare flop drives only its own island (11 buffers). The
count by island:

.. list-table::
   :header-rows: 1

   * - Island (centre, um)
     - Spare cells taken
   * - 0 (122, 540)
     - 2: ``ID`` bit 0
   * - 1 (125, 1,168)
     - 7 gates and a buffer: CONFIG read-back
   * - 4 (338, 1,166)
     - 1 gate and 2 buffers: read-back, ``held_wdata[8]`` and the CONFIG
       decode
   * - 7 (545, 1,171)
     - 2 and 2 buffers: ``LOCK_QUARTER`` (the island's flop), its write
       mux, its own output
   * - 13, 14, 15, 26
     - 1 or 2 buffers each: ``LOCK_QUARTER`` and the NCO 0 decode to
       island 25
   * - 24 (967, 538)
     - 8: the quarter test in the compare's inputs
   * - 25 (968, 750)
     - 3 and a buffer: the threshold register (the island's flop), its load
       and mux

In all 34 spare cells: 2 ``sdfrtp_1``, 11 ``buf_2``, 6 ``inv_1``,
2 ``xor2_1`` standing in for inverters, 5 ``nand2_1``, 4 ``nor2_1``,
1 ``o21ai_1``, 1 ``a21oi_1`` and 2 ``mux2_1``. Inputs that a stand-in
does not use go to its island's tie cells.

Each new register is a spare flop that the tree already clocks. Its data,
reset (the home register's ``RESET_B`` net, on the domain's synchronized
reset), scan enable (the nearest leaf of the planned tree with room) and
scan input are connected by metal, and it is stitched into its chain ahead
of the nearest chained flop of ``samp_clk``: ``lock_quarter``
(``spare_7_sdfrtp_1_0``) ahead of ``u_hostif.u_irq.irq_enable[0]`` in
chain 4, and ``quarter_threshold`` (``spare_25_sdfrtp_1_0``) ahead of
``u_unwrap.estimate_freq[23]`` in chain 2. Both chains grow from 1,454 to
1,455 flops, and ``build/hampi_pna_compact_m1/scan_chains.txt`` gives the
new order.

Routing only the changed nets
-----------------------------

The router moves routed neighbours out of its way, with or without
``dont_touch``: a first try rerouted 13 nets that the change did not
touch, two clock nets among them. The stage therefore makes every signal
net with pins within 60 um of a changed net's pins special for the
routing session, its wires fixed shapes (12,258 nets), routes the changed
nets, and cures antennas with metal bridges only, since a diode would be
a new cell. ``eco_splice.py`` then takes the changed nets' entries from
that session and every other net's entry from the production DEF, and
the final session checks the spliced layout: 0 router violations and 0
antenna violations. Against the production DEF, 72 nets come from the
change, 34 of them new, and 2 tie nets that lost every load are gone;
the other 48,335 nets' wiring is the same text. Sign-off's frozen check in
the release run (S11, ``signoff-release-1.3.rst``) counts 0 cells added,
removed, resized or moved, and 74 nets rerouted.

Masks
-----

``make compact-m1-gds-layers`` compares the two GDS files layer by layer
(``scripts/gds_layer_diff.py``): the library cell instances keep their
masters and places, no library cell's shapes change, and the 855 router
vias that were added or removed are compared as drawn, all cells
flattened, in 280 windows round them.

.. list-table::
   :header-rows: 1

   * - Layers
     - Changed
   * - nwell, diff, tap, poly, licon1, li1 and every other layer below mcon
     - no
   * - mcon, met1, via, met2, via2, met3, via3, met4
     - yes
   * - via4, met5
     - no

Eight masks are cut again; nothing below ``mcon`` changes, since each new
contact lands inside its cell's own ``li1`` pin.

Timing
------

The new and changed paths, from the flow's own extraction, setup at ss and
hold at ff in the functional mode:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - From
     - Setup slack
     - Hold slack
   * - ``u_unwrap.lost``
     - ``u_unwrap.nco[3]``, through the compare
     - +0.253 ns
     - +0.312 ns
   * - ``held_rdata[8]`` (CONFIG read-back)
     - ``held_addr[9]``, under the crossing's bound
     - +2.768 ns
     - +0.793 ns
   * - ``held_rdata[8]``
     - ``u_xspec.hr_ack``
     - +4.535 ns
     -
   * - ``hrdata[0]`` (``ID``)
     - ``haddr[4]``
     - +3.719 ns
     - +0.477 ns
   * - ``quarter_threshold``
     - ``u_toneest.est_nco[0]``
     - +4.919 ns
     - +0.313 ns
   * - ``lock_quarter``
     - ``held_wdata[8]``, under the crossing's bound
     - +4.470 ns
     - +0.442 ns

The worst path of the block is the compare's: ``f[21]`` leaves its adder
at 12.58 ns and passes the spare ``nor2_1`` and ``a21oi_1`` of island 24
(0.74 ns) into ``|f[21:0]``. The released compare met with +0.986 ns on
P1, so the change costs 0.73 ns there, and the taps slow the compare's
own drivers: the ``xor2_1`` that gives ``f[22]`` goes from 0.364 to
0.762 ns, its transition 0.800 ns (review finding ER-11). Hold in shift mode at
ff is +0.040 ns (fabric clock) and +0.093 ns (sample clock), as on P1. No
pin exceeds the 1.0 ns transition limit and no driver its load limit.

Trials
------

Three forms of the quarter test were built before, each a whole run of
the stage on the same production layout, and missed setup on ``lost``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Form of the quarter test
     - Gates
     - Setup WNS at ss (``lost``)
     - Worst transition
   * - E1
     - the whole quarter test and a mux after the released compare, as
       the plan put it (``--form select``)
     - 37
     - -8.013 ns
     - 2.59 ns
   * - E2
     - the band over a quarter bin, gated by the threshold early, joined
       with the released compare last (``--form folded``)
     - 41
     - -6.671 ns
     - 2.86 ns
   * - E3
     - the same band, with the threshold and the released compare joined
       in one AOI21 ahead of ``lost`` (``--form band``)
     - 41
     - -6.215 ns
     - 2.68 ns
   * - E4
     - the threshold taken into three inputs of the released compare
       (``--form rewire``, taken)
     - 21
     - +0.253 ns
     - under 1.0 ns

E1 to E3 missed for two causes, which the review of E3 measured (findings
ER-1 to ER-4 in the design review): the taps loaded the compare's weakest
nets with 160 to 300 um of wire, which moved the released result from
13.85 to 17.69 ns, and the separate quarter test put 13 gates and four
hops between islands on the worst path. E4 removes both: its taps are
short wires in the island beside the compare, and the compare's own gates
do the test. Before E1 to E3, the same three forms on an earlier build of
the same layout (trial T1) gave -7.50, -8.81 and -6.38 ns, with placement
and mapping rules since changed; they are not comparable.

Within E4, two steps were judged on the flow's timing before the last
run. With the read-back gates beside ``held_rdata[8]`` and one buffering
chain a net, the read-back missed its crossing bound by 1.519 ns through
eight hops round the west column's SRAMs; taking over the head of the
released buffers fixed that. A spare flop driving two 200 um wires had a
1.28 ns transition at its output; giving it a buffer of its own island
for each far group fixed that.

What is left
------------

The islands round the compare keep few spares: island 24 has 4 logic
spares left, 25 has 9, and the spares left by region are in
``doc/integration.rst``.

The stage now fails when the routed change misses setup or hold in
either mode, or a transition, load or fanout limit, in its own
extraction. It was seen to fail once, on the band form of E3 built again
with this stage's buffering (``make compact-m1-final ECO_FORM=band`` in a
scratch clone): "the layout misses setup by 5.773 ns, transition on 29
pins, load on 7 pins", against -6.215 ns with the buffering of E3.
