Release sign-off of both revisions, run S3
==========================================

``make signoff`` was run on a clean clone of commit 5442d3d, with the
locked limits beside it (31 minutes on 15 cores). It rebuilt the base from
the committed files to GDS, the second-stepping revision from the routed
base, the views and clock reports of both, ran the project's own checks on
both, and then the two sign-off runs side by side with ``--record``, which
wrote the rows of both revisions into ``runs/signoff.csv``. The base's
rows came out equal to those of run S2.

::

    SIGNOFF PASS hampi_pna: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS hampi_pna_eco: 31 passed; not applicable: levels, faults, record

The project's own checks in the same run::

    check_floorplan: PASSED                                  (base place.def, ECO final.def)
    equiv: PASS, the netlist is equivalent to the RTL        (base placed netlist, ECO final netlist)
    equiv-netlists: PASS, the netlists are equivalent        (ECO final netlist against the base's)
    four_state_tb: PASS, 825 samples of the control outputs, none unknown
    hold_share: PASS 1.35% is under 8.0%                     (base, and ECO with the base's buffers)
    scan_shift_tb: PASS, 8 chains                            (base and ECO final netlists)
    slots4: regs, resets and clockstop BENCH PASS

The ECO stage in the clone gave the same change list, measurements and
clock reports as run E1, line for line.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (hampi_pna)
     - ECO (hampi_pna_eco)
   * - Hold uncertainty, transition limit
     - 40 ps, 1.5 ns
     - 60 ps, 1.0 ns
   * - Setup WNS, func, ss
     - +1.072 ns
     - +1.086 ns
   * - Setup WNS, shift, ss
     - +21.781 ns
     - +21.774 ns
   * - Hold WNS, ff, both modes
     - +0.038 ns
     - +0.018 ns
   * - Hold WNS, ss, func and shift
     - +0.248 / +0.239 ns
     - +0.228 / +0.219 ns
   * - Worst transition pin, ss
     - 0.963 ns (limit 1.5)
     - 0.941 ns (limit 1.0)
   * - Clock skew, port skew at ss
     - 0.457 ns, 0.230 ns
     - 0.458 ns, 0.234 ns
   * - Mean clock arrival at ss, ``samp_clk`` and ``fab_clk``
     - 4.595 ns, 1.391 ns
     - 4.592 ns, 1.391 ns
   * - Static IR drop, VPWR and VGND
     - 2.20%, 1.76%
     - 2.20%, 1.76%
   * - Power (workload, typical, SRAM at 4 mW each)
     - 101.7 mW
     - 101.7 mW
   * - Placed instances, cell area
     - 44,403, 519,617 um2
     - 44,406, 519,782 um2
   * - Changed instances (frozen check)
     -
     - 3 added, 48 resized, 27 moved, 0 removed; goal 78 of 1,329
   * - Rerouted nets
     -
     - 165
   * - DRC, LVS
     - 0, 10 of 10
     - 0, 10 of 10

The ECO's frozen check holds ports, logic, clock tree, pins, pin order,
outline, and the met5 and via4 layers with 0 changes each. Both
configurations list the committed LEF and Liberty views under
``[[rebuilt]]``, and both rebuilt checks passed, so the committed views
equal the ones this run built.

The hold slack at ff is the same path in both revisions, ``hwdata[15]``
to ``u_hostif.u_bridge_fab.held_wdata[15]``, 20 ps less in the ECO by the
higher uncertainty alone. SRAM timing, power and IR drop rest on the
SRAM's typical-only views and are estimates.

The early sign-off of the placed base runs in CI and was not part of
this run.
