Four-slot derivative: the layout as built
=========================================

The revision ``hampi_pna_s4`` as built is run F1, the first layout on the
floorplan of ``runs/s4-floorplan.rst``: plan A on the 2,250 by 2,375 um
L, the power recovery revision's clock tree settings, spare islands and
synchronizer pairs, and the second stepping's constraints. It was built
from the flow just before commit a2d78e7, and that commit's flow rebuilt
it byte for byte (run F1R, in a folder of its own):

::

    48e88d3466f8eb4a  build/hampi_pna_s4/final.def
    8a7c8e3515d02aa2  build/hampi_pna_s4/final.v
    8a445a3430a82673  build/hampi_pna_s4/synth.v

Run F2, the whole sign-off run of that layout with the bench as it stood
before commit 7c33423 (without the reset check that commit adds), passed
30 checks and failed ``record`` alone, since ``runs/signoff.csv`` has no
row for the revision until a run with ``--record`` writes it::

    PASS  power        4 of 4 items passed, 988 s
    PASS  ir           2 of 2 items passed, 1072 s
    PASS  drc          3 of 3 items passed, 2050 s
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hampi_pna_s4: run once with --record, and commit it
    SIGNOFF FAIL hampi_pna_s4 (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

Timing and electrical
---------------------

.. list-table::
   :header-rows: 1

   * - Figure (run F2)
     - ss 1.60 V 100 C
     - ff 1.95 V -40 C
   * - Setup WNS, func
     - +1.171 ns
     - +4.429 ns
   * - Setup WNS, shift
     - +23.265 ns
     - +23.923 ns
   * - Hold WNS, both modes (60 ps)
     - +0.324 ns
     - +0.056 ns
   * - Worst data transition
     - 0.618 ns (``u_zoom_3.u_macro/addr1[6]``, limit 1.0)
     - 0.273 ns

Sign-off's ``clocks`` check gives a sample clock arrival of 4.481 ns at
ss with 0.495 ns of skew, a port skew of 0.267 ns against the port
budgets, and a register clock pin slew of 131.5 ps at tt (limit 150 ps).
The project's clock report on the routed layout (``make
s4-clock-reports``):

::

    corner ss_100C_1v60, derated late arrivals
    samp_clk      7639     4.249     4.594     4.785     0.536
    fab_clk        105     1.642     1.654     1.668     0.026
    corner ff_n40C_1v95, derated late arrivals
    samp_clk      7639     1.572     1.668     1.718     0.146
    fab_clk        105     0.587     0.596     0.603     0.016

The tree has 1,139 clock buffers (1,562 in the power recovery revision)
and 108 clock gates. Hold repair added 2,782 buffers, 11,679 um2 or 2.63%
of the cell area (limit 8%); the power recovery revision needed 1.32%. The
synchronizers' second stages hold at ff by 0.184 ns in both modes, and
``scan_en`` meets shift setup by 30.7 ns and hold by 1.06 ns at the worst
corner.

Each wrapper's read registers stand within 40.8 um of their read pins
(``make s4-sram-read-paths``), and the half-cycle reads have 4.35 ns of
setup slack at ss at the least (``u_phist_1`` port 1).

Clock pins at tt
----------------

``make s4-clock-pin-slew`` on F2's extraction at tt::

    clock_pin_slew: measured at tt, clock gate clock pins: 12 of 108 over 0.150 ns,
      worst 0.1989 ns at u_mixdec.u_ncos.u_ring_gate.u_cell/CLK;
      SRAM clock pins: 0 of 16 over 0.150 ns, worst 0.0732 ns at u_zoom_0.u_macro/clk1

.. list-table::
   :header-rows: 1

   * - Gate over 150 ps
     - Slew (ps)
     - Clock net (um)
     - Enable slack at tt (ns)
   * - ``u_mixdec.u_ncos.u_ring_gate``
     - 198.9
     - 1,231
     - 9.891
   * - ``u_hostif.u_regs.g_tone[0..7].u_gate`` (8 gates, one net)
     - 177.7 to 179.6
     - 803
     - 8.795 to 9.181
   * - ``u_mixdec.u_words.g_nco[6].u_word_gate``, ``g_nco[7]``
     - 170.6
     - 482
     - 9.221 to 9.257
   * - ``u_mixdec.u_input.g_entry[3].u_gate``
     - 166.5
     - 822
     - 10.122

Every one is under the 0.75 ns clock limit, and the power recovery
revision left 40 of 152 over, the worst at 239.8 ps. Each sits on a branch
net that the tree builder also uses for buffers of the next level.

Trial G moved each gate over the tree's 0.21 ns aim at ss beside its net's
driver, at ``sdlclkp_4``, and kept a move only where the gate then met the
aim and every register arrival stayed in its range (``S4_GATE_PINS=placed``
in a build folder of its own). Two of the 15 gates over the aim moved
(``u_mixdec.u_words.g_nco[6]`` and ``[7]``'s pending gates, 0.220 to
0.205 ns); the other 13 saw 0.17 to 0.28 ns beside the driver as well,
since the slow edge is the whole net's. The trial reached GDS with setup
+0.875 ns and hold +0.066 ns but was not signed off, and it was not taken.

Power
-----

Power at tt on the workload run is 55.827 mW (sign-off's ``power_mw``),
against about 60 mW in the plan, 69.570 mW in the power recovery revision
and 101.699 mW in the base. By group (``make s4-power-groups`` on F2):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Base (S13)
     - Power recovery (S13)
     - Four-slot (F2)
   * - SRAMs, counted
     - 32.000
     - 32.000
     - 32.000
   * - SRAM clock pins
     - 36.360
     - 3.984
     - 1.428
   * - Flip-flops
     - 15.287
     - 15.546
     - 10.031
   * - Clock buffers
     - 10.043 (2,753)
     - 10.049 (1,562)
     - 8.241 (1,139)
   * - Clock gates
     - 0.311 (136)
     - 0.365 (152)
     - 0.250 (108)
   * - Other logic
     - 7.698
     - 7.626
     - 3.876
   * - Total
     - 101.699
     - 69.570
     - 55.827

The zoom ports are clocked in 11.3 to 11.4% (port 0) and 9.6 to 9.7%
(port 1) of cycles, as the plan's 11% and 9.5%, and the phase history and
spectrum ports in 0.2% or less. The registers, clock tree and logic take
22.4 mW, 67% of the power recovery revision's 33.6 mW.

IR drop, spares and scan
------------------------

Sign-off's static IR drop at the workload's power, with 4 mW counted in
each SRAM: ``VPWR`` 1.20%, ``VGND`` 1.21% (limit 3%). The floorplan check
on the final DEF passes every rule: 79 spare islands (52 on the 210 um
grid, 27 for reach), 1,185 cells, 8,006 um2, 1.81% of the final cell area,
farthest logic cell 147.9 um; 7 synchronizer pairs, 4.6 to 12.4 um apart,
each on one clock net; 26 met5 straps, none off the pitch; the scan
enable tree over 12 levels, widest net 18 loads. The project's proofs
pass: the placed netlist equal to the RTL, the final netlist equal to the
placed one, the four-state run, and the scan shift of the final netlist
through all 8 chains.

Not done
--------

Trial G was not signed off. The SRAM figures rest on the macro's typical
view, and its timing on the project's 1.10 late derate.
