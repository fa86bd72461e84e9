Full sign-off of the base revision
==================================

``make signoff`` was run on a clean clone of commit 1088e6c, with the
locked limits beside it. It rebuilt every stage from the committed files to
GDS and the views, ran the project's own checks, and then the whole
sign-off run with ``--record``, which wrote ``runs/signoff.csv``::

    PASS  bench        10 of 10 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      12 of 12 items passed
    PASS  slack        48 of 48 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    SIGNOFF PASS hampi_pna: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks in the same run::

    check_floorplan: PASSED
    equiv: PASS, the netlist is equivalent to the RTL
    four_state_tb: PASS, 825 samples of the control outputs, none unknown
    hold_share: PASS 1.35% is under 8.0%
    scan_shift_tb: PASS, 8 chains
    slots4: regs, resets and clockstop BENCH PASS

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack (ns)
     - Path
   * - func
     - ss_100C_1v60
     - setup
     - 1.072
     - ``u_toneest.est_nco[0]`` to ``u_unwrap.estimate_freq[30]``
   * - func
     - ss_100C_1v60
     - hold
     - 0.248
     - ``hwdata[15]`` to ``u_hostif.u_bridge_fab.held_wdata[15]``
   * - func
     - ff_n40C_1v95
     - setup
     - 4.427
     - ``samp_rst_n`` into the reset synchronizer's bypass mux
   * - func
     - ff_n40C_1v95
     - hold
     - 0.038
     - ``hwdata[15]`` to ``u_hostif.u_bridge_fab.held_wdata[15]``
   * - shift
     - ss_100C_1v60
     - setup
     - 21.781
     - ``u_xspec_0.u_macro/dout1[8]`` to ``u_xspec_0.p1_rdata[8]``
   * - shift
     - ss_100C_1v60
     - removal
     - 0.239
     - ``fab_rst_n`` to ``u_fab_reset.stage1``
   * - shift
     - ff_n40C_1v95
     - setup
     - 23.383
     - ``u_xspec_0.u_macro/dout1[8]`` to ``u_xspec_0.p1_rdata[8]``
   * - shift
     - ff_n40C_1v95
     - hold
     - 0.038
     - ``hwdata[15]`` to ``u_hostif.u_bridge_fab.held_wdata[15]``

Other figures: coverage 99.6% of lines and 99.2% of branches, mutants 26 of
30 and 18 of 20, IR drop 2.20% (39.7 mV) on VPWR, power 101.7 mW with
68.4 mW in the SRAMs, clock skew 0.457 ns, clock-pin slew 129 ps at
typical, 0 router and DRC markers, 2,623 mm of signal wire on met1 to met4.
Sign-off gives the utilization over the core's bounding box, 40.1%; over
the L-shaped core it is 45.66%. Paths and power that touch the SRAMs rest
on their typical-only Liberty and are estimates.

The run before it (commit 779751c, S1) failed only its mutants check, at
21 of 30, because its testbench still replayed one series twice after a
reset. The testbench changes between the two runs brought the mutants
check to 26 of 30.

What comes next is the late change at 60 ps of hold uncertainty and a
1.0 ns data transition limit, as a script on this routed base.
