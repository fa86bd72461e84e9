Metal stepping: the change from spare cells
==========================================

The first metal stepping, ``hampi_pna_compact_m1``, is built from the
routed production layout of the compact derivative (run P1,
``compact-production.rst``) by one scripted stage that changes wiring
alone: ``make compact-m1-final``, which runs ``compact_m1/eco_nets.py``,
``compact_m1/eco.tcl``, ``compact_m1/eco_splice.py`` and
``compact_m1/eco_final.tcl``. The stepping's synthesized netlist is its
golden model and is never matched to the routed one net by net; the patch
is built against the routed netlist. The whole stage takes 1 minute
40 seconds on four threads.

Nets the patch reuses
---------------------

The stage simulates the routed netlist over 2,048 patterns from the
registers and ports, with stimulus biased to the two thresholds, to CONFIG
accesses, to the NCO 0 estimate and to ID reads, and takes for each
signal it needs the net with the fewest loads whose signature equals it
or its complement. A signal that matches nothing stops the stage. Every
needed signal was found:

* the released compare's output (one net, one load, the gate before the
  ``lost`` register), the frequency change's bits 14 to 31, and its spans
  ``|f[13:0]``, ``|f[21:0]``, ``|f[30:23]`` and ``&f[28:22]``;
* the CONFIG address decode, the low page decode, the CONFIG write enable
  of ``config_dist``, the NCO 0 decode of ``est_nco`` and the ID read
  select of ``hostif_ahb``;
* the registers ``est_valid``, ``hr_ack`` and ``held_wdata[8]``, by name
  or as a buffered copy.

The signatures show equality on the patterns only. The proof is the
equivalence of the whole final netlist with the stepping's synthesized
netlist, which sign-off's ``equiv`` check gives (6 of 6 items); the
project's own proof gives that synthesized netlist's equivalence with the
stepping's RTL. The project's proof of the final netlist against the RTL
directly ended with no answer within its 30 minutes (exit 2), as for the
derivative's final netlist, and is not counted.

The patch
---------

The patch netlist has 41 gates and two registers. The stage then chooses
every spare before it connects one, nearest to the register each gate
serves, the gates of the ``lost`` register's path first and from its
endpoint backwards, and adds a spare buffer every 300 um on a wire it
makes longer than that (18 buffers). It writes the count by island:

.. list-table::
   :header-rows: 1

   * - Island (centre, um)
     - Spare cells taken
   * - 0 (122, 540)
     - 7: ID bit 0 and the CONFIG read-back
   * - 3 (343, 529)
     - 3: CONFIG read-back
   * - 7 (545, 1,171)
     - 2: ``LOCK_QUARTER`` (the island's flop) and its write mux
   * - 12 (758, 536), 37 (1,175, 746)
     - 1 each: quarter test
   * - 24 (967, 538), 61 (860, 643)
     - 9 each: quarter test and the gate ahead of ``lost``
   * - 25 (968, 750)
     - 11: the threshold register (the island's flop), its load and mux,
       quarter test

In all 61 spare cells: 2 ``sdfrtp_1``, 18 ``buf_2``, 11 ``nor2_1``,
10 ``inv_1``, 7 ``nand2_1``, 4 ``o21ai_1`` and 4 ``xor2_1`` standing in
for NOR2 and inverters, 3 ``a21oi_1`` and 2 ``mux2_1``. Inputs that a
stand-in does not use go to its island's tie cells.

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
routing session, its wires fixed shapes (16,939 nets), routes the changed
nets, and cures antennas with metal bridges only, since a diode would be
a new cell. ``eco_splice.py`` then takes the changed nets' entries from
that session and every other net's entry from the production DEF, and
the final session checks the spliced layout: 0 router violations and 0
antenna violations. Against the production DEF, 62 nets changed, 61 are
new and 3 tie nets that lost every load are gone; every other net's
wiring is the same text. Sign-off's frozen check counts 0 cells added,
removed, resized or moved, and 126 nets rerouted.

Masks
-----

``make compact-m1-gds-layers`` compares the two GDS files layer by layer
(``scripts/gds_layer_diff.py``): the 213,480 library cell instances keep
their masters and places, no library cell's shapes change, and the 1,266
router vias that were added or removed are compared as drawn, all cells
flattened, in windows round each.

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

Setup at ss misses on one endpoint, the ``lost`` register, in every form
the patch was tried in. On P1 the released compare's inputs, the
frequency change's bits and spans, arrive 11.3 to 13.9 ns into the cycle,
and the compare met with +0.986 ns. Two things close that margin, as the
review of the change as built measured (finding ER-2):

* The taps load the released compare. The patch takes, for each signal,
  the matching net with the fewest loads, which is the weakest driver,
  and adds 160 to 300 um of wire to it. The released result ``net9244``
  then arrives at 17.69 ns instead of 13.85 ns, so a quarter test of no
  delay at all would still miss by about 2.7 ns. The ``nand4_1`` that
  gives ``|f[13:0]`` alone goes from 0.40 to 1.93 ns.
* The patch itself: 13 gates and one buffer on the worst path, with four
  wires between islands 12, 61, 25 and 24 that cost 4.6 ns together. The
  quarter test has 27 gates; the three islands within 170 um of the
  compare hold 30 logic spares and 6 buffers of single drive.

The band's inputs are needed by about 14.7 ns at the gate ahead of
``lost``, which leaves about 1.4 ns after the latest of them: one short
hop and three gate levels, in island 24's ten logic cells, with every tap
fed through a buffer there. Whether any patch fits that was not shown.
Three well-founded forms were built on the
same production layout, each a whole run of the stage:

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
       in one AOI21 ahead of ``lost`` (``--form band``, taken)
     - 41
     - -6.215 ns
     - 2.68 ns

Before E1 to E3, the same three forms on an earlier build of the same
layout (trial T1, before the synchronizer leaves were joined after the
tree was evened) gave -7.50 ns (select), -8.81 ns (band) and -6.38 ns
(folded), with placement and mapping rules since changed; they are not
comparable with E1 to E3.

Every other endpoint meets. The new paths, from the flow's own extraction
at ss in functional mode:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - From
     - Setup slack
   * - ``u_unwrap.lost``
     - ``u_unwrap.nco[3]``, through the quarter test
     - -6.215 ns
   * - ``held_rdata[8]`` (CONFIG read-back)
     - ``held_addr[9]``, under the crossing's bound
     - +0.585 ns
   * - ``held_rdata[8]``
     - ``u_xspec.hr_ack``
     - +2.283 ns
   * - ``hrdata[0]`` (ID)
     - ``haddr[4]``
     - +3.714 ns
   * - ``quarter_threshold``
     - ``u_toneest.est_nco[0]``
     - +4.590 ns
   * - ``lock_quarter``
     - ``held_wdata[8]``, under the crossing's bound
     - +5.718 ns

Hold is met at both corners in both modes (worst +0.054 ns in functional
mode and +0.041 ns in shift mode at ff, 60 ps of uncertainty included).

What is left
------------

The stepping is not signed off: its setup miss and the transitions and
loads on the quarter test's wires and taps stay open in ``tb/pending``
with these figures. The review of the change as built
(``doc/design_review.rst``, ER-1 to ER-8) adds what a further attempt
should change: taps chosen by drive strength and fed through a buffer in
the nearest island, the quarter test ordered by arrival time rather than
logic depth, spare buffers taken only near the straight line from driver
to load (the buffering step lengthened two wires from 663 and 957 um to
about 1,600 um), and a stage that fails on a transition over the limit.
The islands round the compare (24, 25 and 61) have one logic spare left
between them, so a next change there has none.
