Clock pin slew at the typical corner
====================================

With the tree built to a 0.25 ns slew aim at ss, sign-off's clocks check
failed on the typical corner's 150 ps bound for register clock pins::

    FAIL  clocks       14 of 16 items passed
      fail slew/func/tt_025C_1v80: 152.9 ps (at most 150), u_mixdec.u_decimator.sum_imag[234]$_DFF_P_/CLK; 53 of 10280 pins over
      fail slew/shift/tt_025C_1v80: 152.9 ps (at most 150), u_mixdec.u_decimator.sum_imag[234]$_DFF_P_/CLK; 53 of 10280 pins over

The tree builder reported a largest register slew of 232.5 ps at ss, so
the typical slew ran at about 0.66 of the slow one. The aim is now 0.21 ns
at ss, which gave 207.2 ps at ss after the tree and passes at the typical
corner with the routed wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim 0.25 ns
     - Aim 0.21 ns
   * - Largest register clock slew after the tree, ss
     - 232.5 ps
     - 207.2 ps
   * - Sign-off clock slew, typical
     - 152.9 ps
     - 121.8 ps
   * - Sample clock spread at the registers, ss (placement estimate)
     - 0.690 ns
     - 0.532 ns
   * - Sign-off setup slack, ss
     - +0.974 ns
     - +1.025 ns
   * - Sign-off hold slack, ff
     - +0.043 ns
     - +0.029 ns
   * - Clock power
     - 9.68 mW
     - 10.71 mW
