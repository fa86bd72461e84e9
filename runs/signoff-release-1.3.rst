Release sign-off of the five revisions, run S11
===============================================

``make signoff`` was run on a clean clone of commit bedf4e4, with an empty
home folder (127 minutes on 15 cores). It rebuilt the base, the second
stepping, the speed grade, the compact derivative's production layout and
the metal stepping's layout from the committed files, the views and clock
reports of all five, ran the project's own checks on each, and then the
five sign-off runs with ``--record``, two at a time.

::

    SIGNOFF PASS hampi_pna: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS hampi_pna_eco: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS hampi_pna_fast: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS hampi_pna_compact: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS hampi_pna_compact_m1: 30 passed; not applicable: lock, levels, faults, record

The lock check has nothing to compare in a clone that lies away from the
locked files, and says so; ``signoff lock`` in the working tree of the
same commit gave LOCK PASS (32 files, no pending row off the locked
list). Every ``[[rebuilt]]`` item passed, so the committed LEF and Liberty
views of all five equal the rebuilt ones.

The run before, S10 on commit 09249d5, gave the same verdicts for the
first four and SIGNOFF OPEN for the stepping, whose earlier form (trial
E3) missed setup by 5.596 ns with 59 pins over the transition limit. The
stepping's layout in S11 is trial E4 (``compact-m1-eco.rst``); every
other layout is byte-identical to S10's.

Project checks
--------------

Every project check of the run passed: the floorplan check on each
revision's placed and final DEF and on the stepping's final DEF, the
derivative's 19 floorplan faults, the proofs (the placed netlists of the
base, the grade and the derivative and the ECO revision's final netlist
against the RTL, the grade's and the derivative's final netlists against
their placed ones, and the stepping's synthesized netlist against its
RTL), the four-state runs, the hold-buffer shares, the scan shift of every
final netlist, the derivative's read paths and scan enable slack, the
synchronizer hold of the derivative and of the stepping (+0.173 ns at ff
in both modes), the stepping's mask comparison (``mcon`` to
``met4`` changed, nothing below ``mcon``), and ``make slots4``. No line of
the run's log reads FAIL.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits
     - Same as
   * - ``hampi_pna/synth.v``, ``hampi_pna_compact/synth.v``
     - ``96e77bf9d72a2f42``
     - release 1.0 to 1.2
   * - ``hampi_pna/final.def``, ``final.v``
     - ``ff5c1b09da4e4301``, ``f19f336433954f1d``
     - release 1.0 to 1.2
   * - ``hampi_pna_eco/final.def``, ``final.v``
     - ``e179e994563fcd47``, ``9b43c55e90b510d0``
     - release 1.0 to 1.2
   * - ``hampi_pna_fast/synth.v``, ``final.def``, ``final.v``
     - ``edad4d2eb3537b09``, ``9b313421491e1bbe``, ``7350c8f4bb05fc4a``
     - release 1.1 and 1.2
   * - ``hampi_pna_compact/final.def``
     - ``c76e8963f15b2fe5``
     - run P1 (``compact-production.rst``)
   * - ``hampi_pna_compact_m1/final.def``, ``final.v``
     - ``40a52ef95917d819``, ``8f5955d29557a888``
     - the stepping's build E4 (``compact-m1-eco.rst``)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - Grade
     - Compact
     - Stepping
   * - Setup WNS, func ss / ff (ns)
     - +1.072 / +4.427
     - +1.086 / +4.427
     - +0.748 / +2.866
     - +0.895 / +4.898
     - +0.585 / +4.897
   * - Setup WNS, shift ss (ns)
     - +21.781
     - +21.774
     - +21.949
     - +22.985
     - +22.985
   * - Hold WNS, worst (ns)
     - +0.038
     - +0.018
     - +0.050
     - +0.035
     - +0.035
   * - Static IR drop, worst rail
     - 2.20%
     - 2.20%
     - 2.72%
     - 1.61%
     - 1.61%
   * - Power at tt (mW, estimate)
     - 101.7
     - 101.7
     - 125.4
     - 104.2
     - 104.2

Every row of ``runs/signoff.csv`` was rewritten. The base's, the ECO
revision's, the grade's and the derivative's kept the values already
committed; the stepping's changed in setup slack (-5.596 to +0.585 ns),
wire length (2,726,840 to 2,715,460 um) and the last digits of hold slack
and power. The stepping's frozen check passed 5 of 5 items with 0 cells
added, removed, resized or moved and 74 nets rerouted, and its worst
transition at ss is 0.719 ns, on an SRAM address pin as in the production
layout.
