Layouts of release 1.7
======================

Release 1.7 mends the AHB-Lite slave's response after a fabric reset, in
RTL that every revision shares, so each revision was laid out again: the
base, the speed grade, the compact derivative's production layout, the
power recovery revision and the four-slot derivative by new runs of the
flow, the second stepping by its ECO stage on the new base and the metal
stepping by its change of metal on the new production layout. Every
layout here was built by ``make`` in one build folder on 15 cores, four
threads a stage.

The repair
----------

Release 1.6 kept a data phase that the slave owned through a fabric reset
in two flops without reset (``owned``, ``owned_id``), cleared by any edge
with ``hready`` high, and loaded ``hresp`` from them on edge 3. On a bus
whose ``HREADY`` is the slave's own ``hreadyout``, which is low through
the reset, the flops kept their power-up value, so ``hresp`` was unknown
in four states and in some two-state power-ups rose on edge 3 with no
transfer on the bus. The flops are gone: edge 3 now raises ``hresp``
whatever the bus holds, so every fabric reset ends with one ERROR on edge
5 (commit c6688e2). A transfer taken in reset or before edge 4, or left
waiting, gets that ERROR, an ``ID`` access too.

The project's checks on the earlier and the new slave (commits 73dbaf5,
0a7ae9e):

::

    earlier slave: four_state_tb (slave alone on the bus): FAIL, 641 unknown samples
                   (hresp=x from 256 ns, fabric edge 3)
    earlier slave: traces: FAIL, 5 of 15 traces differ from seed1: seed8 seed13 seed14 seed15 seed16
    earlier slave: reset_transfers: BENCH FAIL: 21 failures, first: after fabric edge 3 of a reset
                   hresp=0 hreadyout=0, expected hresp=1 hreadyout=0
    new slave:     four_state_tb: PASS, both buses, every revision
    new slave:     traces: PASS, 16 traces of 643 samples alike (602 for the speed grade)
    new slave:     reset_transfers: 1336 checks, 0 failures, BENCH PASS

The four-state run with the bus's ``HREADY`` passed on the earlier slave
too (827 samples, none unknown), since that bus clears the flops in
reset. The two-state power-ups compare the control outputs and ``hrdata``
at every edge of either clock over 400 sample cycles after the release;
no other register without reset reaches them.

Synthesis
---------

=========================  ======  =========
Revision                   Cells   Registers
=========================  ======  =========
base, compact derivative   35,682  10,287
speed grade                37,727  10,287
power recovery             35,778  10,303
four-slot derivative       31,267   7,672
=========================  ======  =========

Each revision has two registers fewer than in release 1.6. The cell
counts moved by up to 211 with the new netlist's structure.

Flow results
------------

The flow's own final timing report, at its own derates (sign-off's
figures are in the release record):

=========================  =================  ================
Revision                   Setup WNS, flow    Hold WNS, flow
=========================  =================  ================
base                       +0.978 ns          +0.038 ns
second stepping (ECO)      +1.010 ns (func)   +0.018 ns (60 ps)
speed grade                +0.335 ns          +0.050 ns
compact derivative         +0.569 ns          +0.040 ns
metal stepping             +0.019 ns          +0.040 ns
power recovery             +0.705 ns          +0.059 ns
four-slot derivative       +1.325 ns          +0.050 ns
=========================  =================  ================

The second stepping's ECO stage changed 77 instances of the new base (1
added, 54 resized, 22 moved, none removed); its worst data transition is
0.932 ns against 1.0 ns, with no slow data net left in either mode.

The metal stepping on the new production layout
------------------------------------------------

The patch script stopped on the new netlist, and the patch it then built
missed the stepping's limits twice. Its trials on the new production
layout:

=====  ==============================================================  ==========================
Trial  Change                                                          Stepping, flow's report
=====  ==============================================================  ==========================
E14    as released                                                     stopped: no net for the compare
E15    the compare's enable held high in the script's stimulus         setup -2.492 ns, 18 pins over
                                                                       transition, 2 over load
E16    E15, every spare buffer hop nearer the pins                     setup -0.030 ns, 23 pins over
                                                                       transition, 2 over load
E17    E16, a tap's first buffer in the island nearest its driver      setup +0.018 ns, 8 pins over
       where one is within reach                                       transition
E18    E17, the read-back's chain head found past an antenna diode     setup +0.013 ns, 8 pins over
                                                                       transition
E19    E18, a released driver gives a patch pin beyond 100 um a        setup +0.019 ns, none over
       spare buffer
=====  ==============================================================  ==========================

In E14 the new netlist joined the compare's enable (``step_compare``)
into the compare's last gate, an ``o21ai_1`` ahead of the ``lost``
register, so no net carried the compare alone. The stimulus now holds
the enable high, and the register's input carries the compare. In E15
the read-back's buffer chain stopped at a net with an antenna diode, so
the read-back gates stood beside the register at (55, 558), 585 um from
the read logic, and the read data wire went through eight spare buffers
that walked away from the pins (island 2 at 1,296 um from them, island
8 at 1,681), ending on a 0.265 pF wire with 2.0 ns of slew: -2.492 ns on
the ``held_rdata[8]`` path. From E16 every hop must come nearer the pins.
In E16 a spare flop's first buffer left its own island, and
``spare_7_sdfrtp_1_0`` drove 0.17 pF at 2.14 ns. In E17 the wires to the
read-back gates beside the register still took long hops between sparse
islands (up to 1.51 ns). From E18 diodes are not loads, so the read-back
gates stand beside the read logic (island 4). In
E18 the one ``and3_1`` that decodes the ``CONFIG`` offset drove a 130 um
tap to island 4 besides its own seven loads, at 1.08 ns; in E19 it
drives a spare buffer in island 7, 80 um away.

E19 is the stepping's layout: 19 patch gates and 2 registers from six
islands, with 18 spare buffers on long wires, 39 spare cells in all, 81
nets routed, no cell added, removed, moved or resized, and 8 masks
changed (``mcon`` to ``met4``). Its setup slack at the loss-of-lock
register is +0.019 ns in the flow's report (0.35 ns uncertainty) and
+0.274 ns in sign-off's ``slack`` check on the same layout. The term that
sets the ``ID`` bit as the slave leaves reset is needed only by release
1.6's slave and stays in the script behind ``--id-leaving-reset``, which
the build doesn't pass; the build of commit 901d0fe ran it.

The four-slot derivative's scan enable leaf
-------------------------------------------

A first sign-off ``electrical`` run on the new four-slot layout failed:
18 pins on one scan enable leaf (``scan_enable_1_109``, ``buf_4``) saw up
to 1.028 ns at ss against 1.0 ns, two SRAM port clock gates' ``SCE``
first. The route stage had read 0.999 ns on that net against its 0.93 ns
aim, but its mend leaves the held scan enable tree alone. It now resizes a
held scan enable buffer in place (commit a0a342a), here to ``buf_6``, and
the next run passed with the slowest pin an SRAM address pin at 0.638
ns. Of the other revisions only the power recovery revision has that
aim, and it had no slow net.

Not run
-------

Other forms of the stepping's quarter test, and a stepping patch on a
production layout with a larger setup reserve, were not tried on the new
layout.
