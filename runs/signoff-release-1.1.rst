Release sign-off of the three revisions, run S6
===============================================

``make signoff`` was run on a clean clone of commit a0aab5d, with the
locked limits beside it and an empty home folder (51 minutes on 15 cores).
It rebuilt the base and the second stepping from the committed files, the
speed grade from its patched RTL copy, the views and clock reports of all
three, ran the project's own checks on each, and then the three sign-off
runs with ``--record``, two at a time.

::

    SIGNOFF PASS hampi_pna: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS hampi_pna_eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS hampi_pna_fast: 31 passed; not applicable: levels, faults, record

The project's own checks in the same run::

    check_floorplan: PASSED        (base place.def, ECO final.def, grade place.def and final.def)
    check_floorplan: PASS utilization  45.66% of the L core (base), 45.77% (grade)
    equiv: PASS, the netlist is equivalent to the RTL        (base and grade placed netlists, ECO final netlist)
    equiv-netlists: PASS, the netlists are equivalent        (ECO final against the base's; grade final against its placed netlist)
    four_state_tb: PASS, 825 samples of the control outputs, none unknown   (base, 12.207 ns)
    four_state_tb: PASS, 777 samples of the control outputs, none unknown   (grade, 10.172 ns)
    hold_share: PASS 1.35% is under 8.0%     (base, and ECO with the base's buffers)
    hold_share: PASS 0.50% is under 8.0%     (grade, 587 hold buffers)
    scan_shift_tb: PASS, 8 chains            (base, ECO and grade final netlists)
    slots4: regs, resets and clockstop BENCH PASS

The base's and the ECO revision's synthesized netlist, final DEF and
final netlist are byte-identical to those of release 1.0, and their rows of
``runs/signoff.csv`` came out unchanged (``base-unchanged.rst``). The
speed grade's rows are new.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - Speed grade
   * - Sample period, hold uncertainty, transition limit
     - 12.207 ns, 40 ps, 1.5 ns
     - 12.207 ns, 60 ps, 1.0 ns
     - 10.172 ns, 60 ps, 1.0 ns
   * - Setup WNS, func, ss
     - +1.072 ns
     - +1.086 ns
     - +0.748 ns
   * - Setup WNS, shift, ss
     - +21.781 ns
     - +21.774 ns
     - +21.949 ns
   * - Hold WNS, ff, both modes
     - +0.038 ns
     - +0.018 ns
     - +0.050 ns
   * - Hold WNS, ss, both modes
     - +0.248 ns
     - +0.228 ns
     - +0.314 ns
   * - Worst transition pin, ss
     - 0.963 ns
     - 0.941 ns
     - 0.628 ns
   * - Clock skew, port skew at ss
     - 0.457 ns, 0.230 ns
     - 0.458 ns, 0.234 ns
     - 0.459 ns, 0.277 ns
   * - Mean ``samp_clk`` arrival at ss (sign-off, no derate)
     - 4.595 ns
     - 4.592 ns
     - 3.898 ns
   * - Static IR drop, ``VPWR``
     - 2.20%
     - 2.20%
     - 2.72%
   * - Power, typical corner, workload
     - 101.7 mW
     - 101.7 mW
     - 125.4 mW, 82.0 mW of it in the SRAMs
   * - Cell area
     - 519,617 um2
     - 519,782 um2
     - 552,734 um2
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Sign-off's rtl check, registers proved
     - 9,829 of 10,280
     - 9,829 of 10,280
     - 9,828 of 10,280

Port skew is the largest offset of a port register from the mean arrival,
in shift mode for the grade (0.150 ns in the functional mode, where the
budgets apply). The registers that sign-off's rtl check leaves to its
random runs are those of the butterfly's multiplier (``qi_high`` and the
like). The project's equivalence runs prove them.

The grade's closest setup path at ss runs inside the mixer's complex
multiplier::

    pass setup/func/ss_100C_1v60: 0.74774 ns (at least 0), u_mixdec.u_cmul.table_i[1]$_DFF_P_/Q to u_mixdec.u_cmul.product[6][22]$_DFF_P_/D

and its closest hold path at ff is an AHB-Lite input, as in the base::

    pass hold/func/ff_n40C_1v95: 0.050114 ns (at least 0), hwdata[23] to u_hostif.u_bridge_fab.held_wdata[23]$_DFF_P_/D

The grade's frozen check holds ports, pins, pin order, outline, met5 and
via4 against the base's routed DEF, with 0 changes on each.

Run S7: the same on the final commit of the release
----------------------------------------------------

``make signoff`` was run again on a clean clone of commit b6a406d, the
last commit of release 1.1, which adds only records and documents to
a0aab5d. It took 61 minutes, while a 4-thread equivalence trial shared
the machine, and ended with exit 0::

    SIGNOFF PASS hampi_pna: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS hampi_pna_eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS hampi_pna_fast: 31 passed; not applicable: levels, faults, record

Every project check passed as in S6. The synthesized netlists, final DEFs
and final netlists of all three revisions are byte-identical to S6's,
``runs/signoff.csv`` came out unchanged (``git status`` clean after the
run), and the base's and ECO's committed views equal those of 9db87ef.

Runs before S6
--------------

Two earlier release runs did not end.

* S4, on a clean clone of 35f79d8 with the grade's layout G4, rebuilt the
  three revisions and passed every project check. Its sign-off runs were
  stopped: the grade's by hand when G5 replaced G4, the ECO revision's by
  the kernel, out of memory, while other runs shared the machine, and the
  base's by hand once S5 had started. Its builds are the second build compared in
  ``base-unchanged.rst``.
* S5, on a clean clone of 7fbbdfa with G5, passed every project check and
  gave SIGNOFF PASS for the base. The kernel stopped the ECO revision's
  and the grade's sign-off runs for lack of memory, while S4's runs and
  sign-off runs started by mistake in the working folder shared the
  48 GB. Since then ``make signoff`` runs two sign-off runs at a time. Two
  runs side by side used up to 31 GB in S5.

Not run here: the flat timing of a hierarchy, since the block is flat, and
any check on silicon.
