Removal at the fabric reset synchronizer in shift mode
======================================================

The first sign-off of the routed base passed setup and hold in the
functional mode and failed removal in shift mode, where the reset pins are
timed as inputs on both clocks::

    FAIL  slack        45 of 48 items passed
      fail removal/shift/ss_100C_1v60: -0.598 ns (at least 0), fab_rst_n to u_fab_reset.stage1$_DFF_PN0_/RESET_B; 2 of 1520 endpoints miss
      fail removal/shift/tt_025C_1v80: -0.30453 ns (at least 0), fab_rst_n to u_fab_reset.stage1$_DFF_PN0_/RESET_B
      fail removal/shift/ff_n40C_1v95: -0.19803 ns (at least 0), fab_rst_n to u_fab_reset.stage1$_DFF_PN0_/RESET_B

In shift mode ``scan_mode`` passes each reset pin straight through its
synchronizer, so ``fab_rst_n`` reaches the clear pins of both stages with
a minimum input delay of 0 from the mean fabric clock arrival. The flow
had repaired hold only under the functional constraints, which declare no
hold relation from the reset pins, so nothing padded this path.

The clock tree and routing stages now switch to the shift constraints
after the functional repairs and reports, and repair hold once more. On
the next layout the stage report gives::

    asynchronous                            0.123
    fab_clk                                 0.049
    samp_clk                                0.092

and sign-off passes every slack item.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Removal slack in shift, ss
     - -0.598 ns
     - passes
   * - Slack items passed
     - 45 of 48
     - 48 of 48

The same run also failed the electrical check on ``scan_en``, which met
logic with no buffer, because the port buffering skips inputs under case
analysis. Placement now inserts a port buffer on ``scan_en`` and
``scan_mode`` by hand, and the check passes (19 of 19).
