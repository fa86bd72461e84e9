Second-stepping change, run E1
==============================

Run E1 is ``make eco`` at commit 646386b on the routed base, followed by
``make eco-measure``, ``make clock-reports``, the project's own checks on
the revision, and a whole sign-off run of ``signoff/hampi_pna_eco.toml``
on that layout. The measurement of the base at the same limits is in
``eco-measure.rst``, and the failed trials before E1 in
``eco-trials.rst``.

Cause and fix
-------------

The base fails only the new transition limit: 16 data nets over 1.0 ns in
the flow's extraction (86 load pins in sign-off's), 13 of them functional
nets driven by the base's own repair buffers and inverters, and three nets
of the scan enable tree. No endpoint fails hold at 60 ps, and setup has
over 1 ns to spare. Every slow net's driver has a larger size in its own
family, so the stage resizes first, one drive step a round, down to a
target of 0.93 ns, which keeps twice the 2.7% by which sign-off's
extraction reads the slowest net slower than the flow's.

Three rounds took the nets over 0.93 ns from 48 to 1, and the resizer's
slew repair mended that one with three buffers and one more resize.
Setup and hold needed no repair, so the stage added no hold buffer.
Legalization with every other cell locked moved 27 of the resized cells,
by 3.3 um on average and 13.2 um at most. The stage removed the wires of
the 108 nets on those cells, and the incremental global route took 108
nets with an overflow of 97 gcell tracks and rerouted them with their
neighbours, leaving 25 gcell edges one track over the adjusted capacity,
all with free tracks. Detailed routing closed after five passes (58 to 0
markers, then the 68 notch-edge markers of the base, allowed by name),
and mended 8 antenna faults with jumpers. Sign-off counts 165 rerouted
nets.

Before and after
----------------

Sign-off's figures, with the flow's own extraction in brackets where it
was measured (``make eco-measure``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at the new limits (M1)
     - ECO revision (E1)
   * - Setup WNS, func, ss
     - +1.072 ns (+0.856)
     - +1.086 ns (+0.887)
   * - Setup WNS, shift, ss
     - +21.781 ns (+21.879)
     - +21.774 ns (+21.876)
   * - Setup WNS, func, ff
     - +4.427 ns (+4.426)
     - +4.427 ns (+4.426)
   * - Setup WNS, shift, ff
     - +23.383 ns (+23.453)
     - +23.381 ns (+23.451)
   * - Hold WNS at 60 ps, func and shift, ss
     - +0.228 ns (+0.263, +0.221)
     - +0.228 ns (+0.263, +0.221)
   * - Hold WNS at 60 ps, func and shift, ff
     - +0.018 ns (+0.029)
     - +0.018 ns (+0.029)
   * - Worst data transition, ss
     - 1.272 ns, 86 pins over 1.0 ns (1.239 ns, 16 nets)
     - 0.941 ns, 0 pins over (0.946 ns, 0 nets)
   * - Hold buffers, share of cell area
     - 1,647, 1.35%
     - 1,647, 1.35%

Changed instances, from sign-off's frozen check and the stage's
``eco_changes.rpt`` (which agree):

.. list-table::
   :header-rows: 1

   * - Class
     - Instances
     - Cells
   * - Resized
     - 48
     - 27 inverters, 12 buffers, 4 ``clkbuf``, 3 ``o22ai``, 1 ``a22oi``,
       1 ``nor2``, each one or two drive steps up
   * - Moved
     - 27
     - resized cells alone
   * - Added
     - 3
     - buffers (``buf_2``, ``buf_4``, ``buf_6``)
   * - Removed
     - 0
     -
   * - Goal ``eco_cells_changed`` (added + resized + moved)
     - 78
     - cap 1,329, 3% of the base's 44,302 logic cells

Sign-off lines
--------------

::

    PASS  frozen       8 of 8 items passed, 202 s
            pass clock_tree: 0 changes
            pass layer/met5: 0 changes
            pass layer/via4: 0 changes
    PASS  electrical   19 of 19 items passed, 185 s
            pass slew/func/ss_100C_1v60: 0 pins over; worst u_zoom_1.u_macro/addr1[4] 0.941 ns (at most 1), u_zoom_3.u_macro/addr1[4] 0.9395 ns (at most 1)
    PASS  slack        48 of 48 items passed, 190 s
            pass setup/func/ss_100C_1v60: 1.0861 ns (at least 0), u_toneest.est_nco[0]$_DFFE_PP_/Q to u_unwrap.estimate_freq[30]$_DFFE_PP_/D
            pass hold/func/ff_n40C_1v95: 0.017929 ns (at least 0), hwdata[15] to u_hostif.u_bridge_fab.held_wdata[15]$_DFF_P_/D
    PASS  goals        4 of 4 items passed, 0 s
            pass eco_cells_changed: 78 (at most 1329)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hampi_pna_eco: run once with --record, and commit it
    SIGNOFF FAIL hampi_pna_eco (not signed off): 31 passed; failed: record; not applicable: levels, faults

Every other check passed, DRC and LVS included. The one failure is the
missing row of the record file, which this run, without ``--record``,
could not write. The release run records both revisions.

The project's own checks on the revision passed: the floorplan check on
its DEF (macro places and orientations, pins, straps, chains), the scan
shift through all eight chains of its netlist, equivalence of its netlist
with the RTL, the hold-buffer share, and the proof that its netlist equals
the base's register by register with every input free
(``equiv-netlists: PASS``).

What E1 left unchecked
----------------------

The stage repairs hold in the functional mode alone. Shift-mode hold was
measured afterwards, not repaired, and needed nothing. The change count
rests on sign-off's frozen figures, which treat a resized and moved cell
as two changes, and on the stage's own list, which the frozen check
agrees with.
