Release sign-off of the six revisions, run S13
==============================================

``make signoff`` was run on a clean clone of commit 42bf215 (started 17:57 on 15 cores). It rebuilt the base, the second stepping, the speed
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
    hampi_pna_lp: 29 checks passed up to mutants; drc, goals and record still running at 21:00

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

When this record was committed, the revision's sign-off run had passed
29 checks, every one up to ``mutants``, and its DRC deck, ``goals`` and
``record`` were still running; the run's end, the power by group and the
recorded row of ``runs/signoff.csv`` are not in this record. Its figures
so far (setup +0.649 ns at ss, hold +0.038 ns at ff, electrical 19 of 19,
clocks 16 of 16, IR drop 1.54%) are those of trial R, whose layout S13
rebuilt byte for byte, and trial R gave 69.570 mW. The revision is
therefore not yet signed off, and release 1.4 is not made.
