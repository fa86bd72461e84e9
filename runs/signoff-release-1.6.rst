Release sign-off of the seven revisions, run S20
================================================

Release 1.6 repairs four faults: a peak search that could mix two search
distances, AHB-Lite transfers lost or mixed around a fabric reset, the
four-slot derivative's abstract obstructing its notch, and the SRAM
address pin exception's reason. The first two change RTL that every
revision shares, so all seven were laid out again
([layouts-1.6.rst](layouts-1.6.rst)) and signed off again.

Run S20 ran the targets of ``make signoff`` in the working tree on 15
cores, from 21:19: the builds of the seven revisions (up to date from the
layouts of commit 35dadb3 onward), the sign-off runs with ``--record``,
two at a time on six threads each, and beside them the project's checks
(``make signoff SIGNOFF_DESIGNS=``, 21:19 to 21:41). The power by group
and clock pin slew, which read the sign-off runs' outputs, ran after
them. The metal stepping's first sign-off run (from 22:21) failed
``equiv`` and ``rtl`` on one register and was stopped; its layout was
mended (commit 6cc6f33) and run again from 22:45 to 23:09, with its
project checks. The power recovery revision's first run (22:35 to 22:58)
failed its power goal; its layout was mended (commit 343eb27) and run
again from 23:03 to 23:29, with its project checks. The runs ended at
23:29, and ``runs/signoff.csv`` holds the second runs' rows.

::

    SIGNOFF PASS hampi_pna_s4: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS hampi_pna: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS hampi_pna_eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS hampi_pna_fast: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS hampi_pna_compact: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS hampi_pna_compact_m1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS hampi_pna_lp: 31 passed; not applicable: levels, faults, record

The lock check ran in the working tree and passed in every run. Every
``[[rebuilt]]`` item passed, so the committed views equal the rebuilt
ones.

The metal stepping's first run
------------------------------

::

    FAIL  equiv        5 of 6 items passed, 1147 s
            fail registers: 1 of 10291 registers' next states differ from the synthesised netlist: u_hostif.u_ahb.hrdata[0]
    FAIL  rtl          5 of 6 items passed, 1236 s
            fail registers: 1 of 10291 registers' next states differ from the RTL: u_hostif.u_ahb.hrdata[0]

The stepping's patch sets bit 0 of ``ID`` (0x4850_0101). It set the bit
only where an ID access is taken in its address phase, while the repaired
slave also loads ``ID`` on the edge it leaves reset, for an ID access it
owned through the reset. The patch now takes the routed net of that
condition, found by simulation, into the bit's load as well (two more
spare gates, trial E13 of the layout record): 22 gates and 2
registers, 12 spare buffers, 75 nets routed, setup +1.005 ns in the
flow's report. The second run is the one above.

The power recovery revision's first run
---------------------------------------

::

    FAIL  goals        3 of 4 items passed, 0 s
            fail power_mw: 70.402 (at most 70)

Its power by group against release 1.4 (run S13): clock buffers 10.716
mW for 1,618 buffers against 10.049 for 1,562, flip-flops 15.694 against
15.546 mW, the rest within 0.03 mW. The tree builder had made 1,572
sample clock buffers (1,514 in S13), and 37 of the 107 spare flops, beyond
100 um of an ungated register, were left to it, each at the end of a
branch. Spare flops within 150 um now join the nearest ungated leaf (trial
B2's reach, with trial M's move of a flop that would slow its leaf): 29
are left to the tree, it makes 1,344 buffers, and the second run gives
69.703 mW with clock buffers at 10.002 mW for 1,391. Its setup slack at ss
fell from +1.120 to +0.119 ns with the new tree, hold at ff is +0.044 ns.

The second stepping's goal on changed instances
-----------------------------------------------

S20's run of the second stepping held its changed instances to 1,329, 3%
of the earlier base's 44,302 logic cells. The new base has 43,846, so the
goal is now 1,315 (commit 343eb27); ``signoff run --only frozen,goals`` on
the same layout gave ``eco_cells_changed`` 67 against it, a pass (its
other goals need figures that run does not measure).

Project checks
--------------

Every project check passed. The lines below are from the run's log, in
the order of the revisions:

::

    hold_share: 1181 hold buffers, 4926.0 um2 of 517383.7 um2 cell area, 0.95%       (base)
    hold_share: 1181 hold buffers, 4926.0 um2 of 517532.6 um2 cell area, 0.95%       (second stepping)
    hold_share: 1180 hold buffers, 5007.3 um2 of 544548.5 um2 cell area, 0.92%       (speed grade)
    hold_share: 734 hold buffers, 3139.3 um2 of 548255.8 um2 cell area, 0.57%        (compact, stepping)
    hold_share: 931 hold buffers, 4125.2 um2 of 533822.0 um2 cell area, 0.77%         (power recovery)
    hold_share: 1571 hold buffers, 6666.4 um2 of 432393.4 um2 cell area, 1.54%       (four-slot)
    farthest read register 62.5 um, limit 100.0 um                                   (compact)
    farthest read register 1385.2 um, limit none                                     (power recovery)
    farthest read register 38.6 um, limit 100.0 um                                   (four-slot)
    worst func ff_n40C_1v95 hold 0.180 ns, worst shift ff_n40C_1v95 hold 0.180 ns    (compact, stepping)
    worst func ff_n40C_1v95 hold 0.184 ns, worst shift ff_n40C_1v95 hold 0.184 ns    (power recovery)
    worst func ff_n40C_1v95 hold 0.174 ns, worst shift ff_n40C_1v95 hold 0.174 ns    (four-slot)
    sram_gate_tb: PASS, 1315 and 1670 edges passed, as selected and one after        (power recovery, four-slot)
    zoom_select: PASS, clean run passed, fault seen: 132374 selects without an access  (power recovery)
    zoom_select: PASS, clean run passed, fault seen: 201035 selects without an access  (four-slot)
    abstract_outline: PASSED, SIZE is the die's bounding box, 8 obstructed layers are the outline exactly, no pin buried  (each of the seven)
    abstract_compare: PASSED, outline, pin order and pin shapes unchanged, antenna figures changed on 200 pins  (power recovery against the base)
    check_outline_faults: PASSED
    19 of 19 bad copies fail on their own rule                                       (compact floorplan faults)

Every floorplan check on the placed and final DEFs passed, as did the
proofs of the placed netlists against the RTL and of the final netlists
against the placed ones, the second stepping's netlist against the
base's, the four-state runs, the scan shift through every chain of each
final netlist, and the three bench runs at four slots (``make slots4``).
``make released-unchanged`` was not run: every revision's netlist changes
in this release.

Figures
-------

=============================  =========  =========  =========  ====================  ========  =========
Revision                       Setup ss   Setup ff   Hold (ff)  Worst data transition  IR VPWR   Power
=============================  =========  =========  =========  ====================  ========  =========
base                           +0.949 ns  +4.505 ns  +0.022 ns  0.882 ns (1.5)         2.20%     101.066 mW
second stepping                +0.955 ns  +4.506 ns  +0.002 ns  0.883 ns (1.0)         2.20%     101.063 mW
speed grade                    +0.519 ns  +2.793 ns  +0.062 ns  0.566 ns (1.0)         2.71%     125.228 mW
compact derivative             +1.272 ns  +4.878 ns  +0.034 ns  0.694 ns (1.0)         1.62%     105.017 mW
metal stepping                 +1.270 ns  +4.878 ns  +0.034 ns  0.694 ns (1.0)         1.62%     105.021 mW
power recovery                 +0.119 ns  +3.949 ns  +0.044 ns  0.654 ns (1.0)         1.53%     69.703 mW
four-slot derivative           +0.803 ns  +4.547 ns  +0.045 ns  0.677 ns (1.0)         1.21%     56.510 mW
=============================  =========  =========  =========  ====================  ========  =========

Shift mode setup at ss is +21.84 to +23.26 ns. Coverage is 99.6% of lines
and 99.3% of branches in every revision; mutants 26 of 30 and 18 of 20
(base, second stepping, speed grade, compact, stepping), 27 of 30 and 18
of 20 (power recovery) and 27 of 30 and 19 of 20 (four-slot). DRC has no
marker and LVS passes 10 of 10 in each.

Power by group at tt on the workload run (``make power-groups``):

===================  ==============  ==============  ==============
Group, mW            Base            Power recovery  Four-slot
===================  ==============  ==============  ==============
SRAMs, counted       32.000          32.000          32.000
SRAM clock pins      36.363          3.977           1.428
Flip-flops           15.296          15.666          10.079
Clock buffers        9.572 (2,863)   10.002 (1,391)  9.132 (1,188)
Clock gates          0.314 (136)     0.362 (152)     0.254 (108)
Other logic          7.521           7.695           3.617
Total                101.066         69.703          56.510
===================  ==============  ==============  ==============

Clock pin slew at tt on sign-off's extraction (``make clock-pin-slew``):

::

    clock_pin_slew: measured at tt, clock gate clock pins: 25 of 136 over 0.150 ns, worst 0.2676 ns at
      u_mixdec.u_words.g_nco[3].u_word_gate.u_cell/CLK; SRAM clock pins: 0 of 16 over 0.150 ns, worst 0.0917 ns  (base)
    clock_pin_slew: measured at tt, clock gate clock pins: 54 of 152 over 0.150 ns, worst 0.2397 ns at
      u_mixdec.u_words.g_nco[8].u_word_gate.u_cell/CLK; SRAM clock pins: 0 of 16 over 0.150 ns, worst 0.0957 ns  (power recovery)
    clock_pin_slew: measured at tt, clock gate clock pins: 4 of 108 over 0.150 ns, worst 0.1953 ns at
      u_mixdec.u_words.g_nco[4].u_pending_gate.u_cell/CLK; SRAM clock pins: 0 of 16 over 0.150 ns, worst 0.0755 ns  (four-slot)

Density
-------

Sign-off's configurations leave the kit's density rules off. Sign-off's
``drc`` was run alone, with ``[decks] density = true`` in a copy of the
configuration outside the repository, on the final GDS of this release's
four-slot derivative (run D3, 861 s), base (run D4, 1,308 s) and compact
derivative (run D5, 720 s): every run PASS, 236 rules, no marker.
The second stepping, the speed grade, the metal stepping and the power
recovery revision were not run with density on.

Not run
-------

``make signoff`` was not run as one command on a clean clone: its targets
ran in the working tree as described above, the project's checks beside
the sign-off runs. The SRAM read register distance was not measured for
the base, the second stepping and the speed grade, whose checks in ``make
signoff`` do not include it.
