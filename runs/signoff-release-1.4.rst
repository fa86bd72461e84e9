Release sign-off of the six revisions, run S13
==============================================

``make signoff`` was run on a clean clone of commit 42bf215 (17:57 to 21:03 on 15 cores, 186 minutes, exit 0). It rebuilt the base, the second stepping, the speed
grade, the compact derivative's production layout, the metal stepping's
layout and the power recovery revision from the committed files, the
views and clock reports of all six, ran the project's own checks on each
and the comparison of the released revisions, then the six sign-off runs
with ``--record``, two at a time, and the power by group of the base and
the power recovery revision.

::

    SIGNOFF PASS hampi_pna: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS hampi_pna_eco: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS hampi_pna_fast: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS hampi_pna_compact: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS hampi_pna_compact_m1: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS hampi_pna_lp: 30 passed; not applicable: lock, levels, faults, record

The lock check has nothing to compare in a clone that lies away from the
locked files, and says so; ``signoff lock`` in the working tree of the
same commit gave LOCK PASS. Every ``[[rebuilt]]`` item passed, so the
committed LEF and Liberty views of all six equal the rebuilt ones.

An earlier run on commit 0f24053 (S12) was stopped during its sign-off
runs, after its builds and project checks had passed, because the
review of the power recovery revision (LP-3, LP-5) changed that revision.

Project checks
--------------

Every project check of the run passed, among them for the power recovery
revision the floorplan check on its placed and final DEF with the spare
and synchronizer rules, the proof of its placed netlist against its RTL
and of its final netlist against the placed one, the four-state run, the
hold share (1.32%), the scan shift through its final netlist's eight
chains, the synchronizer hold at ff in both modes (+0.182 ns), the read
paths and scan enable slack, the SRAM clock gate check with its three
planted faults, the zoom select check with its planted fault, and the
abstract comparison::

    abstract_compare: PASSED, outline, pin order and pin shapes unchanged, antenna figures changed on 208 pins

No line of the run's log reads FAIL.

Released revisions
------------------

``make released-unchanged`` passed before the sign-off runs::

    released: PASS, 14 netlists and DEFs, 15 views and the sign-off rows of 5 revisions as in 2ce2671

The synthesized netlists, final DEFs and final netlists of the base, the
second stepping, the speed grade, the compact derivative and the metal
stepping have the digests of run S11 (release 1.3), and ``git diff
2ce2671`` is empty on their committed views and their rows of
``runs/signoff.csv``. The flow's changes for the power recovery revision
take effect only where its settings ask for them.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits
     - Same as
   * - ``hampi_pna/synth.v``, ``final.def``, ``final.v``
     - ``96e77bf9d72a2f42``, ``ff5c1b09da4e4301``, ``f19f336433954f1d``
     - release 1.0 to 1.3
   * - ``hampi_pna_eco/final.def``, ``final.v``
     - ``e179e994563fcd47``, ``9b43c55e90b510d0``
     - release 1.0 to 1.3
   * - ``hampi_pna_fast/synth.v``, ``final.def``, ``final.v``
     - ``edad4d2eb3537b09``, ``9b313421491e1bbe``, ``7350c8f4bb05fc4a``
     - release 1.1 to 1.3
   * - ``hampi_pna_compact/final.def``
     - ``c76e8963f15b2fe5``
     - release 1.3
   * - ``hampi_pna_compact_m1/final.def``, ``final.v``
     - ``40a52ef95917d819``, ``8f5955d29557a888``
     - release 1.3
   * - ``hampi_pna_lp/synth.v``, ``final.def``, ``final.v``
     - ``3cefafeaf611229c``, ``02ec2c44ba9cb6c7``, ``405df5d9c6e4f2c0``
     - trial R (``lp-trials.rst``)

Power recovery revision
-----------------------

The revision's sign-off run passed every check; the last to end were
``mutants`` (34 minutes, the base's five survivors only), ``drc`` (55
minutes, 236 rules, 0 markers; the SRAMs are the kit's black boxes, and
the kit's density rules were not run, as on every revision) and
``goals``::

    PASS  goals        4 of 4 items passed, 0 s
      bench_block_cycles: 8192 (at most 8192)
      bench_samples_dropped: 0 (at most 0)
      die_area_um2: 7.2352e+06 (at most 7.2352e+06)
      power_mw: 69.57 (at most 70)
    PASS  ir           2 of 2 items passed, 1408 s
      drop/VGND: 1.3354 % (at most 3), 24 mV at clkbuf_7_8__f_samp_clk_trunk9265
      drop/VPWR: 1.5416 % (at most 3), 27.7 mV at u_zoom_1.u_macro

Its ``--record`` wrote the revision's 16 figures to ``runs/signoff.csv``
(``power_mw`` 69.5697, ``setup_slack_ns`` 0.649219, ``hold_slack_ns``
0.038394), committed as written. The power by group of its per-instance
power (``make signoff`` runs ``scripts/power_groups.py`` on it)::

    group SRAMs, counted: 32.000 mW, 8 instances
    group SRAM clock pins: 3.984 mW, 8 instances
    group flip-flops: 15.546 mW, 10,401 instances
    group clock buffers: 10.049 mW, 1,562 instances
    group clock gates: 0.365 mW, 152 instances
    group other logic: 7.626 mW, 445,505 instances
    power_groups: PASS 457629 table lines, 176795 activity lines, 222073 netlist lines read; total 69.570 mW, -0.0000% from power_mw 69.570

These equal trial R's, whose layout S13 rebuilt byte for byte. With all
six revisions at SIGNOFF PASS, release 1.4 is made from commit 42bf215.

Density (run D1)
----------------

Sign-off's configurations leave the kit's density rules off, and every
run above notes "density was not checked". Run D1 ran sign-off's
``drc`` alone on the power recovery revision's final GDS of S13, from a
copy of its configuration outside the repository with ``[decks] density
= true`` (``signoff run --only drc -j 2``, 37 minutes)::

    PASS  drc          3 of 3 items passed, 2210 s
            note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
            note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows
      deck: ran 236 KLayout rules, density; markers in .../drc

The other five revisions were not run with density on.

Repeat on the final flow (run S16)
----------------------------------

``make signoff`` was run again on a clean clone of commit 2ad91d1 (22:57
to 01:50 on 15 cores, 172 minutes, exit 0). Against 42bf215 that commit
adds the tree stage's gate clock pin step, which every revision leaves
off, the clock pin slew measurement that ``make signoff`` now writes for
the base and the power recovery revision, and documents. Every project
check passed, ``make released-unchanged`` passed, the power recovery
revision rebuilt with S13's digests (``3cefafeaf611229c``,
``02ec2c44ba9cb6c7``, ``405df5d9c6e4f2c0``), and its ``--record`` runs
left ``runs/signoff.csv`` as committed::

    SIGNOFF PASS hampi_pna: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS hampi_pna_eco: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS hampi_pna_fast: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS hampi_pna_compact: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS hampi_pna_compact_m1: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS hampi_pna_lp: 30 passed; not applicable: lock, levels, faults, record

    power_groups: PASS 457629 table lines, 176795 activity lines, 222073 netlist lines read; total 69.570 mW, -0.0000% from power_mw 69.570
    clock_pin_slew: measured at tt, clock gate clock pins: 13 of 136 over 0.150 ns, worst 0.1805 ns at u_mixdec.u_words.g_nco[14].u_pending_gate.u_cell/CLK; SRAM clock pins: 0 of 16 over 0.150 ns, worst 0.0942 ns at u_zoom_3.u_macro/clk0
    clock_pin_slew: measured at tt, clock gate clock pins: 40 of 152 over 0.150 ns, worst 0.2398 ns at u_xspec.u_odd_gate.u_cell/CLK; SRAM clock pins: 0 of 16 over 0.150 ns, worst 0.0951 ns at u_zoom_3.u_macro/clk0

The first ``clock_pin_slew`` line is the base's, the second the power
recovery revision's. The revision's sign-off figures in S16 equal S13's:
setup +0.649 ns at ss, hold +0.038 ns at ff, 69.57 mW, IR drop VPWR
1.54%, VGND 1.34%, 0 DRC markers, and the mutant draw left the base's
five survivors.
