Release sign-off of the seven revisions, run S21
================================================

Release 1.7 mends the AHB-Lite slave's response after a fabric reset. Its
RTL is shared by every revision, so all seven were laid out again
([layouts-1.7.rst](layouts-1.7.rst)) and signed off again.

Run S21 ran in the working tree on 15 cores. The sign-off runs went two
at a time on six threads each, with ``--record``, each once: the base and
the metal stepping from 02:24, the second stepping and the speed grade
from 02:51, the compact derivative and the power recovery revision from
03:19, the four-slot derivative from 03:46 to 04:12. Beside them, ``make
signoff SIGNOFF_DESIGNS= CHECK_THREADS=3`` ran the builds (up to date) and
the project's checks of every revision from 02:32. The power by group and
clock pin slew, which read the sign-off runs' outputs, ran after each
run.

::

    SIGNOFF PASS hampi_pna: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS hampi_pna_compact_m1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS hampi_pna_eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS hampi_pna_fast: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS hampi_pna_compact: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS hampi_pna_lp: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS hampi_pna_s4: 30 passed; not applicable: frozen, levels, faults, record

The lock check passed in every run, and every ``[[rebuilt]]`` item passed,
so the committed views equal the rebuilt ones.

What was found before the sign-off runs
---------------------------------------

Three faults of the new layouts were found by shorter runs and mended in
the flow before the revisions concerned were signed off (details in the
layout record):

=========================  ================================================  ==============================
Revision                   Found by                                          Mended by
=========================  ================================================  ==============================
four-slot derivative       ``signoff run --only electrical``: 18 pins of    a held scan enable buffer
                           one scan enable leaf at up to 1.028 ns (1.0)      resized in place (a0a342a)
power recovery             floorplan check: two synchronizer pairs 17.7      pairs put back together at
                           and 23.6 um apart (15 um)                         the end of placement (113d45a)
four-slot derivative       floorplan check on the final DEF: an antenna      the route stage draws such
                           load cell 161.0 um from a spare island (150 um)   cells into reach (299b0e1)
=========================  ================================================  ==============================

The first project checks of S21 (a ``make signoff SIGNOFF_DESIGNS=`` from
02:01) found the synchronizer pairs and were stopped. The second, from
02:32, found the spare reach; the four-slot derivative's project checks
were then run again on its final layout (03:05 to 03:12) and passed. Its
sign-off run started after that, on that layout.

The metal stepping's layout was built again by the second project check
run at 02:32, while its sign-off run read it, because the compact
derivative's settings file had changed (the pair distance, which leaves
that layout byte-identical). The rebuilt ``final.def`` and ``final.v``
have the same digests as the ones before. The power recovery revision
and the four-slot derivative were also rebuilt with the route stage's
reach step: the power recovery revision's DEF, netlist and GDS are
byte-identical, as are the base's, the speed grade's, the compact
derivative's and the stepping's after the placement change.

Project checks
--------------

Every project check passed. Lines from the runs' logs:

::

    four_state_tb: PASS, 827 samples of the control outputs, none unknown   (both buses; 779 for the speed grade)
    traces: PASS, 16 traces of 643 samples alike                            (602 for the speed grade)
    hold_share: 2219 hold buffers, 9152.5 um2 of 518344.6 um2 cell area, 1.77%        (base)
    hold_share: 2219 hold buffers, 9152.5 um2 of 518529.8 um2 cell area, 1.77%        (second stepping)
    hold_share: 1467 hold buffers, 6278.5 um2 of 545674.6 um2 cell area, 1.15%        (speed grade)
    hold_share: 878 hold buffers, 3803.6 um2 of 541169.0 um2 cell area, 0.70%         (compact, stepping)
    hold_share: 1078 hold buffers, 4779.6 um2 of 538001.0 um2 cell area, 0.89%        (power recovery)
    hold_share: 776 hold buffers, 3469.6 um2 of 427349.9 um2 cell area, 0.81%         (four-slot)
    farthest read register 65.0 um, limit 100.0 um                                   (compact)
    farthest read register 1096.0 um, limit none                                     (power recovery)
    farthest read register 40.5 um, limit 100.0 um                                   (four-slot)
    worst func ff_n40C_1v95 hold 0.176 ns                                            (compact, stepping)
    worst func ff_n40C_1v95 hold 0.180 ns                                            (power recovery)
    worst func ff_n40C_1v95 hold 0.183 ns                                            (four-slot)
    sram_gate_tb: PASS, 1315 and 1670 edges passed, as selected and one after        (power recovery, four-slot)
    zoom_select: PASS, clean run passed, fault seen: 132374 selects without an access  (power recovery)
    zoom_select: PASS, clean run passed, fault seen: 201040 selects without an access  (four-slot)
    abstract_outline: PASSED, SIZE is the die's bounding box, 8 obstructed layers are the outline exactly, no pin buried  (each of the seven)
    abstract_compare: PASSED, outline, pin order and pin shapes unchanged, antenna figures changed on 200 pins  (power recovery against the base)
    check_floorplan_faults: 19 of 19 bad copies fail on their own rule              (compact floorplan faults)
    check_outline_faults: PASSED

Every floorplan check on the placed and final DEFs passed, as did the
proofs of the placed netlists against the RTL and of the final netlists
against the placed ones, the second stepping's netlist against the
base's, the scan shift through every chain of each final netlist, and
the three bench runs at four slots (``make slots4``).

Figures
-------

=============================  =========  =========  =========  ====================  ========  =========
Revision                       Setup ss   Setup ff   Hold (ff)  Worst data transition  IR VPWR   Power
=============================  =========  =========  =========  ====================  ========  =========
base                           +1.216 ns  +4.567 ns  +0.029 ns  0.822 ns (1.5)         2.19%     100.957 mW
second stepping                +1.226 ns  +4.567 ns  +0.009 ns  0.822 ns (1.0)         2.19%     100.960 mW
speed grade                    +0.565 ns  +2.958 ns  +0.042 ns  0.640 ns (1.0)         2.69%     125.309 mW
compact derivative             +0.940 ns  +4.734 ns  +0.037 ns  0.662 ns (1.0)         1.59%     104.052 mW
metal stepping                 +0.274 ns  +4.734 ns  +0.037 ns  0.662 ns (1.0)         1.59%     104.060 mW
power recovery                 +1.343 ns  +4.689 ns  +0.049 ns  0.725 ns (1.0)         1.53%     69.776 mW
four-slot derivative           +0.879 ns  +4.645 ns  +0.042 ns  0.621 ns (1.0)         1.20%     55.509 mW
=============================  =========  =========  =========  ====================  ========  =========

Shift mode setup at ss is +21.70 to +23.23 ns. Coverage is 99.6% of lines
and 99.3% of branches in every revision; mutants 26 of 30 and 18 of 20
(base, second stepping, speed grade, compact, stepping), 27 of 30 and 18
of 20 (power recovery) and 27 of 30 and 19 of 20 (four-slot). DRC has no
marker and LVS passes 10 of 10 in every revision. The second stepping's
goal on changed instances gives 76 (54 resized, 22 moved; sign-off counts
no added cell, where the ECO stage reports one antenna diode added)
against 1,315.

Power by group at tt (``make power-groups``):

=================  ============  ================  ==========
Group, mW          Base          Power recovery    Four-slot
=================  ============  ================  ==========
SRAMs, counted     32.000        32.000            32.000
SRAM clock pins    36.361        3.985             1.428
Flip-flops         15.384        15.692            10.050
Clock buffers      9.689         9.635             8.044
Clock gates        0.313         0.367             0.257
Other logic        7.210         8.097             3.730
Total              100.957       69.776            55.509
=================  ============  ================  ==========

Clock gate clock pins over 150 ps at tt (``make clock-pin-slew``): base 36
of 136, worst 305.2 ps; power recovery 58 of 152, worst 242.1 ps;
four-slot 19 of 108, worst 241.4 ps. SRAM clock pins: none over, the
worst 92.3, 91.4 and 76.6 ps.

Not run
-------

The density deck was not run on any layout of this release. The SRAM
read registers of the base, the second stepping and the speed grade were
not measured. ``make released-unchanged`` was not run, since every
revision changes. The S21 steps ran as separate commands in the working
tree, not as one ``make signoff`` on a clean clone.
