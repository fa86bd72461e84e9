Layouts of release 1.6
======================

Release 1.6 repairs two faults in RTL that every revision shares, so each
revision was laid out again from its new netlist, the second stepping by
its ECO stage on the new base and the metal stepping by its change of
metal on the new production layout of the compact derivative. Every
layout here was built by ``make`` from the commits named below, in one
build folder on 15 cores, four threads a stage.

The repairs
-----------

The tone estimator screened each snooped bin of a zoom transform's last
stage against the live ``CONFIG[4:0]``, so a ``CONFIG`` write during the
write-back mixed two search distances in one peak search. It now holds
``D`` in a register from the first write-back of a last stage to its last
(commit f60ae6a). The AHB-Lite slave lost or mixed transfers taken around
a fabric reset on a bus whose ``HREADY`` is high when idle. Two flops
without reset now track the data phase it owns through the reset, and a
transfer taken before the fourth ``fab_clk`` edge after ``fab_rst_n``
rises, or left waiting when it falls, ends on edge 5 (same commit). The
testbench's new runs ``search_distance`` and ``reset_transfers`` fail on
the earlier RTL and pass on the new (commit f0e5e45):

::

    earlier RTL: BENCH FAIL: 4 failures, first: phase word 16 is 200540002e9a (block 1, channel 0, slot 0,
                 unlock 0, freq 054000, phase 2e9a), neither 20052650489b ...
    earlier RTL: reset_transfers: BENCH FAIL: 112 failures
    new RTL:     search_distance: 201 checks, 0 failures, BENCH PASS
    new RTL:     reset_transfers: 890 checks, 0 failures, BENCH PASS

Synthesis
---------

=========================  ======  =========
Revision                   Cells   Registers
=========================  ======  =========
base, compact derivative   35,586  10,289
speed grade                37,869  10,289
power recovery             35,664  10,305
four-slot derivative       31,056   7,674
=========================  ======  =========

The compact derivative's netlist is the base's byte for byte, as before.
The stepping's netlist, its golden model, is synthesized by its proof.

Flow results
------------

The flow's own final timing report, at its own derates (sign-off's
figures are in the release record):

=========================  =================  ================
Revision                   Setup WNS, flow    Hold WNS, flow
=========================  =================  ================
base                       +0.717 ns          +0.035 ns
second stepping (ECO)      +0.721 ns (func)   +0.015 ns (60 ps)
speed grade                +0.331 ns          +0.062 ns
compact derivative         +1.067 ns          +0.032 ns
metal stepping             +1.005 ns          +0.032 ns
power recovery             +0.811 ns          +0.059 ns
four-slot derivative       +0.525 ns          +0.056 ns
=========================  =================  ================

The second stepping's ECO stage changed 67 instances of the new base (1
added, 44 resized, 22 moved, none removed), and its worst data transition
is 0.924 ns against 1.0 ns with no slow data net left in either mode.

The metal stepping on the new production layout
------------------------------------------------

The stepping's patch script (``compact_m1/eco_nets.py``) found the nets
of the released compare by simulation, but then took its structure as
synthesis had given it in release 1.3: one net for ``|f[21:0]`` and one
gate between the compare and ``u_unwrap.lost``. The new netlist has
neither, so the script stopped. Its trials on the new production layout:

=====  ==============================================================  ==============
Trial  Change                                                          Stepping setup
=====  ==============================================================  ==============
E5     as released                                                     stopped: no net for ``|f[21:0]``
E6     the three compare inputs found by simulation over every pin     -1.339 ns
       that reads ``f[21]``, ``f[22]`` or ``f[30:22]``
E7     E6, a spare mux for the low bits' input, so that island 24's    -0.451 ns
       one AOI21 serves the join
E8     E7, the all-ones input taken where its bit reaches the output   -0.156 ns
       at the least depth (``f[24]`` in place of ``f[29]``)
E9     E8, ``f[22]`` tapped once through a spare buffer                -0.122 ns
E10    E8, the join of the complement in two NOR2, the AOI21 back on   -0.323 ns
       the low bits' input
E11    E10 on a production layout repaired to 0.95 ns of setup         +0.861 ns
       uncertainty at ``u_unwrap.lost`` (0.6 ns above the clock's)
E12    E11 on the production layout with the scan enable repair        +1.030 ns
       below, the join pair nearest the compare's output
E13    E12, the ID bit also set where the slave loads ``ID`` as it     +1.005 ns
       leaves reset (sign-off's equiv failed on ``hrdata[0]`` in E12)
=====  ==============================================================  ==============

In E6 the two AOI21 that the rewired pins need both wanted island 24,
beside the compare, and one went to island 25, 185 um away; its
``inv_1`` and ``a21oi_1`` drove 0.049 and 0.036 pF and the wire reached
1.2 ns. In E7 to E10 the path left was ``f[22]``: the compare's own
``a32oi_1`` drives it, and with the new pins and the 50 um to island 24
it drove 0.018 to 0.027 pF in 0.75 to 0.97 ns. No metal change can
resize it, so the production layout now holds the slack: its setup
repair works to a larger uncertainty at the loss-of-lock register
(``setup_reserve`` in ``compact/settings.tcl``). The derivative's own
setup slack in the flow's report is +1.067 ns with it. E6 also stopped once on a spare inverter whose output
the production wires shut in (``spare_4_inv_1_0``, no access point),
which the stage now leaves out.

E13 is the stepping's layout: 22 patch gates and 2 registers, with 12
spare buffers on long wires, 36 spare cells in all (34 logic, 2 flops),
75 nets routed, no cell added, removed, moved or resized, and 8 masks
changed (``mcon`` to ``met4``). The compact derivative's production
layout is its start. In E12 the patch set bit 0 of ``ID`` only for an ID
access in its address phase; the repaired slave also loads ``ID`` on the
edge it leaves reset, so sign-off's equiv check failed on
``u_hostif.u_ahb.hrdata[0]``, and E13 takes the routed net of that
condition into the bit's load with two more spare gates.

The compact derivative's scan enable pins
-----------------------------------------

A first sign-off ``electrical`` run on the new production layout failed:
19 clock gate ``SCE`` pins on one planned scan enable leaf saw up to
1.177 ns at ss against 1.0 ns. The clock tree stage moves each split gate
to the centre of its first group of registers, but left its scan enable
on the leaf planned for its placed position. A gate so moved now joins
the nearest leaf with room, as its copies do (commit ff13951). The next
run passed with 0 pins over, the worst an SRAM address pin at 0.694 ns.

Layouts that did not change
---------------------------

The setup reserve and the scan enable repair act only where a revision's
settings ask for them. After each of the two changes the base, the second
stepping, the speed grade, the power recovery revision and the four-slot
derivative were built again; their final DEFs and netlists were
byte-identical to the builds before it.

Not run
-------

Other placements of the production layout, a stepping patch without the
reserve on another seed, and the band, folded and select forms of the
quarter test on the new layout were not tried.
