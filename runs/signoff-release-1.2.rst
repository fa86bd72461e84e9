Release sign-off of the four revisions, run S8
==============================================

``make signoff`` was run on a clean clone of commit c1e6f81, with the
locked limits beside it (63 minutes on 15 cores). It rebuilt the base and
the second stepping from the committed files, the speed grade from its
patched RTL copy and the compact derivative from the base's netlist, the
views and clock reports of all four, ran the project's own checks on
each, and then the four sign-off runs with ``--record``, two at a time.

::

    SIGNOFF PASS hampi_pna: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS hampi_pna_eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS hampi_pna_fast: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS hampi_pna_compact: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks on the derivative in the same run::

    check_floorplan: PASSED        (place.def and final.def)
    check_floorplan: PASS utilization    60.08% of the rectangular core (4595666 um2), target 60.0% within 1.0
    check_floorplan: PASS scan_enable    10416 of 10416 scan enables over 9 levels, widest net 18 loads   (placed)
    check_floorplan_faults: 14 of 14 bad copies fail on their own rule
    equiv: PASS, the netlist is equivalent to the RTL        (placed netlist)
    equiv-netlists: PASS, the netlists are equivalent        (final against placed, gate copies paired)
    four_state_tb: PASS, 825 samples of the control outputs, none unknown
    hold_share: PASS 0.76% is under 8.0%
    farthest read register 62.1 um, limit 100.0 um
    scan_en ss_100C_1v60  setup  31.749 hold   3.026
    scan_en ff_n40C_1v95  setup  37.032 hold   1.100
    scan_shift_tb: PASS, 8 chains            (final netlist, polarity of the final layout)

The checks of the base, the ECO revision and the speed grade gave the
same lines as in run S7 (``signoff-release-1.1.rst``), and ``make slots4``
passed its three bench runs. No line of the run's log reads FAIL.

The three released revisions rebuilt byte-identical to a build of commit
c3cf33a, and their rows of ``runs/signoff.csv`` and their committed views
are unchanged (``base-unchanged.rst``). The derivative's layout is byte
for byte the one of run L4 (``compact-layout.rst``), and its sixteen rows
of ``runs/signoff.csv`` are new.

A first full sign-off of the derivative alone, on the same layout in the
working tree before c1e6f81, had given the same verdict and figures.
Commit 929f2eb, after S8, changed only the reason text of the
derivative's ``[[timing.macro_pin]]`` entry and made the floorplan
check's synchronizer rule stricter. The derivative's sign-off was run
again on a clean clone of 64873ff, which holds both changes and the rows
that S8 wrote (run S9, below).

Derivative's figures
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run S8
   * - Setup, func, ss
     - slack >= 0 at 12.207 ns
     - +0.673 ns (``u_mixdec.u_cmul.table_cosine[9]`` to ``product[0][23]``)
   * - Hold, func and shift, ff
     - slack >= 0 with 60 ps uncertainty
     - +0.031 ns (``hwdata[20]`` to ``u_hostif.u_bridge_fab.held_wdata[20]``)
   * - Hold, func, ss
     - slack >= 0
     - +0.259 ns
   * - Setup, shift, ss and ff
     - slack >= 0 at 50 ns
     - +22.944 and +23.822 ns
   * - Data transition, ss
     - 1.0 ns
     - 0.675 ns (``u_zoom_1.u_macro/addr0[7]``)
   * - Port skew, samp_clk and fab_clk, ss
     - 0.5 and 0.6 ns
     - 0.177 and 0.014 ns
   * - Static IR drop
     - 3% per rail, 4 mW per SRAM
     - ``VPWR`` 1.60%, ``VGND`` 1.41%
   * - Power, typical corner, workload
     -
     - 104.0 mW, 68.4 mW in the SRAMs
   * - Die area
     - at most 4,780,000 um2
     - 4,684,400 um2
   * - Cells
     - 114,000 logic cells (lock: 76,000 planned)
     - 35,226, buffers and ties aside (35,635 from synthesis)
   * - Coverage, mutants
     - 90%; 85% of 30, 70% of 20
     - 99.6% and 99.2%; 26 of 30, 18 of 20
   * - Block rate, samples dropped
     - 8,192 cycles, 0
     - 8,192, 0
   * - Netlist against the RTL, sign-off
     - compared
     - rtl 7 of 7, 9,823 of 10,280 registers proved, the rest in 64 random runs of 20,000 cycles
   * - DRC, LVS, antenna, routing
     - clean
     - drc 3 of 3, lvs 10 of 10, antenna 1 of 1, routing 6 of 6

Run S9
------

On a clean clone of commit 64873ff, with the locked limits beside it,
``make compact-final compact-views`` and the derivative's whole sign-off
run without ``--record`` took 28 minutes, beside the CI run of the same
commit::

    SIGNOFF PASS hampi_pna_compact: 31 passed; not applicable: frozen, levels, faults

Its record check compared the run's figures with the rows that S8 wrote,
and the layout is byte for byte S8's. A first try on 5227c3a failed its
record check alone, because that commit did not yet hold the derivative's
rows of ``runs/signoff.csv``; its other 30 checks passed with the same
figures.
