Base power by group, unit, clock gate and SRAM port
===================================================

The power recovery revision ``hampi_pna_lp`` must take the base from
101.7 mW to at most 70.0 mW on the testbench's workload run at tt. This
record shows where the base's power goes, taken from the base's sign-off
run S11 on bedf4e4 (release 1.3). Nothing was rebuilt or rerun. The
breakdown reads the sign-off command's own per-instance power table, the
workload activity it was computed with (two whole series, 257 blocks at
full input rate), and the routed netlist of the same layout.

How it was run
--------------

``scripts/power_groups.py`` was run from the top of the S11 clone of
bedf4e4, where ``build/`` is that run's build folder, and wrote its report
and tables to a folder of its own (``make power-groups`` now runs the same
command into ``build/REVISION/power_groups/``)::

    python3 scripts/power_groups.py \
        build/signoff/hampi_pna/power/instances.tsv \
        build/signoff/hampi_pna/activity/activity.tcl \
        build/hampi_pna/power_groups \
        --netlist build/hampi_pna/final.v \
        --limits signoff/hampi_pna.limits.toml \
        --report build/signoff/hampi_pna/report.json \
        --stream-valid s_axis_tvalid --beat-cycles 16

It read every line of its inputs and closed with::

    power_groups: PASS 456341 table lines, 171416 activity lines, 217292 netlist lines read; total 101.699 mW, +0.0000% from power_mw 101.699

The clock frequencies are the defaults, 81.92 MHz on ``samp_clk`` and
50 MHz on ``fab_clk``. The script fails, naming the file and line, on a
missing or empty file, a changed header, a row with the wrong number of
columns or a value that is not a number, an activity line it can't parse,
a clock gate or SRAM pin without activity, and a total more than 0.1%
away from the report's ``power_mw``. You can see each of these failures
with ``python3 scripts/test_power_groups.py``, which builds small good and
bad inputs in a temporary folder. It was run and passed, with the script
seen to fail on every bad input::

    ok good inputs: PASS with the expected groups, gate and ports
    ok missing file: exit 1, power_groups: FAIL absent.tsv: no such file
    ok empty table: exit 1, power_groups: FAIL instances.tsv: no instance rows after the header
    ok header differs: exit 1, power_groups: FAIL instances.tsv:1: header is 'instance cell internal_w switching_w leakage_w total', expected 'instance cell internal_w switching_w leakage_w total_w'
    ok bad column count: exit 1, power_groups: FAIL instances.tsv:4: 5 columns, expected 6
    ok non-number: exit 1, power_groups: FAIL instances.tsv:5: internal_w 'about' is not a number
    ok unparsed activity line: exit 1, power_groups: FAIL activity.tcl:3: not an activity line
    ok missing gate activity: exit 1, power_groups: FAIL instances.tsv:3: clock gate u_core.u_gate.u_cell has no activity for GCLK in activity.tcl
    ok missing SRAM pin activity: exit 1, power_groups: FAIL instances.tsv:9: SRAM u_mem.u_macro has no activity for csb1 in activity.tcl
    ok total mismatch: exit 1, power_groups: FAIL report.json: power_mw 8.978 differs from the table's 8.960 mW by -0.200%
    10 passed, 0 failed

A copy of the script with its 0.1% check loosened made the self-test
report ``FAILED total mismatch`` and ``9 passed, 1 failed``.

Where the counted SRAM power lies
---------------------------------

The macro Liberty that sign-off used gives each SRAM 0.0177 mW of
leakage and charges 13.81 pJ on every edge of ``clk0`` and ``clk1``,
under each ``when`` condition alike, so a pin costs the same whether or
not its port is selected. The 4 mW per SRAM is in neither the Liberty nor
the per-instance table. Sign-off adds the limits file's ``[power]
macro_mw`` to each macro after it writes the table, which sums to
69.699 mW alone. The script therefore takes the 4 mW from the limits file
and keeps it as its own group. "SRAM clock pins" is each macro's own row
of the table: 36.195 mW of internal power on the clock pins, 0.142 mW of
Liberty leakage and 0.023 mW of output switching for all eight.

Groups are assigned in this order:

- SRAMs, counted, and SRAM clock pins: the eight ``sky130_sram`` macros.
- Clock gates: ``sdlclkp`` cells.
- Flip-flops: every other cell with a clock pin (``dfxtp``, ``dfrtp``,
  ``sdfxtp``, ``sdfrtp``, ``sdfstp`` and latches).
- Clock buffers: buffers and inverters, whatever their cell name, on nets
  that the clock ports reach through buffers, inverters and clock gates in
  the routed netlist. This takes in the tree builder's buffers, the trunk
  buffers, the buffers beside the SRAM clock pins and seven small
  ``antload`` buffers and inverters on clock nets. It leaves out the
  ``clkbuf_4`` cells that synthesis and repair put on data nets.
- Other logic: everything else, including hold and repair buffers,
  antenna diodes, ties, and the fill and tap cells, which are in the table
  but not in the netlist.

Results
-------

.. list-table:: Power by group at tt on the workload
   :header-rows: 1

   * - Group
     - mW
     - Instances
     - Plan (mW)
     - Plan (instances)
   * - SRAMs, counted
     - 32.000
     - 8
     - 32.0
     - 8 at 4 mW
   * - SRAM clock pins
     - 36.360
     - 8 (16 pins)
     - 36.4
     - 16 pins
   * - Flip-flops
     - 15.287
     - 10,280, of which 8,105 behind clock gates
     - 15.3
     - 10,280, about 8,060 behind gates
   * - Clock buffers
     - 10.043
     - 2,753 (``clkbuf_4`` 2,363)
     - 10.3
     - about 2,880 (``clkbuf_4`` 2,498)
   * - Clock gates
     - 0.311
     - 136
     - in other logic
     - 136
   * - Other logic
     - 7.698
     - 31,234, and 411,929 fill and tap cells at 0 mW
     - 7.8
     - about 29,500
   * - Total
     - 101.699
     - 456,340
     - 101.7
     -

Sign-off's own groups agree with these: its ``clock_power_mw`` of
10.354 mW is the clock buffers and the clock gates together (2,889
cells), ``sequential_power_mw`` 15.287 mW is the flip-flops,
``combinational_power_mw`` 7.698 mW is the other logic, and
``macro_power_mw`` 68.360 mW is the two SRAM groups.

The clock tree splits into 612 buffers on the free-running part
(7.798 mW) and 2,141 below the gates (2.245 mW). The 2,175 registers on the
free-running tree take 8.185 mW and the 8,105 gated ones 7.103 mW.

The netlist is flat below the macros, so only registers, clock gates and
macros keep the name of their unit. Every combinational cell and every
clock buffer carries a flat name and is counted under the top. The clock
gate table below shows where the gated part of the tree goes by unit.

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - Unit
     - SRAMs, counted
     - SRAM clock pins
     - Flip-flops
     - Clock buffers
     - Clock gates
     - Other logic
     - Total
   * - top (clock tree, repair, spares)
     - 0.000
     - 0.000
     - 0.000
     - 10.043
     - 0.000
     - 7.698
     - 17.741
   * - ``u_xspec_1``
     - 4.000
     - 4.542
     - 0.215
     - 0.000
     - 0.000
     - 0.000
     - 8.757
   * - ``u_xspec_0``
     - 4.000
     - 4.542
     - 0.215
     - 0.000
     - 0.000
     - 0.000
     - 8.757
   * - ``u_zoom_2``
     - 4.000
     - 4.549
     - 0.122
     - 0.000
     - 0.000
     - 0.000
     - 8.671
   * - ``u_zoom_0``
     - 4.000
     - 4.548
     - 0.121
     - 0.000
     - 0.000
     - 0.000
     - 8.669
   * - ``u_zoom_1``
     - 4.000
     - 4.547
     - 0.119
     - 0.000
     - 0.000
     - 0.000
     - 8.666
   * - ``u_zoom_3``
     - 4.000
     - 4.548
     - 0.117
     - 0.000
     - 0.000
     - 0.000
     - 8.665
   * - ``u_phist_0``
     - 4.000
     - 4.542
     - 0.108
     - 0.000
     - 0.000
     - 0.000
     - 8.650
   * - ``u_phist_1``
     - 4.000
     - 4.542
     - 0.108
     - 0.000
     - 0.000
     - 0.000
     - 8.650
   * - ``u_mixdec``
     - 0.000
     - 0.000
     - 8.471
     - 0.000
     - 0.095
     - 0.000
     - 8.566
   * - ``u_bfly``
     - 0.000
     - 0.000
     - 2.577
     - 0.000
     - 0.004
     - 0.000
     - 2.581
   * - ``u_toneest``
     - 0.000
     - 0.000
     - 1.438
     - 0.000
     - 0.007
     - 0.000
     - 1.445
   * - ``u_unwrap``
     - 0.000
     - 0.000
     - 0.589
     - 0.000
     - 0.089
     - 0.000
     - 0.677
   * - ``u_phout``
     - 0.000
     - 0.000
     - 0.383
     - 0.000
     - 0.067
     - 0.000
     - 0.450
   * - ``u_hostif``
     - 0.000
     - 0.000
     - 0.362
     - 0.000
     - 0.043
     - 0.000
     - 0.405
   * - ``u_xspec``
     - 0.000
     - 0.000
     - 0.329
     - 0.000
     - 0.007
     - 0.000
     - 0.336
   * - ``u_samp_reset``
     - 0.000
     - 0.000
     - 0.008
     - 0.000
     - 0.000
     - 0.000
     - 0.008
   * - ``u_fab_reset``
     - 0.000
     - 0.000
     - 0.005
     - 0.000
     - 0.000
     - 0.000
     - 0.005
   * - Total
     - 32.000
     - 36.360
     - 15.287
     - 10.043
     - 0.311
     - 7.698
     - 101.699

Clock gates
-----------

A gate's open fraction is the rate of its ``GCLK`` pin divided by the
edges of its clock at the nominal frequency (2 x 81.92e6 or 2 x 50e6 per
second). The testbench ran the sample clock at 12.208 ns, so a gate that
never closes reads 99.99%. Each gate's clock was found by tracing the
netlist from the clock ports, and the rate at its ``CLK`` pin agrees:
134 gates are on ``samp_clk`` and two, the fabric side of the bridge, on
``fab_clk``. No gate lies below another. A gate's subtree is the gate, the
clock buffers below it and the registers it clocks.

.. list-table:: Gates by open fraction
   :header-rows: 1

   * - Open
     - Gates
     - Registers
     - Subtree (mW)
   * - Under 10%
     - 133
     - 6,303
     - 0.397
   * - 10% to 50%
     - 1
     - 522
     - 1.592
   * - Over 50%
     - 2
     - 1,280
     - 7.670

.. list-table:: The 20 gates with the most power below them
   :header-rows: 1

   * - Gate
     - Clock
     - Open
     - Registers
     - Buffers
     - Subtree (mW)
   * - ``u_mixdec.u_decimator.u_sum_gate.u_cell``
     - samp_clk
     - 98.01%
     - 1,120
     - 102
     - 6.698
   * - ``u_bfly.u_datapath.u_gate.u_cell``
     - samp_clk
     - 42.06%
     - 522
     - 85
     - 1.592
   * - ``u_mixdec.u_ncos.u_ring_gate.u_cell``
     - samp_clk
     - 98.01%
     - 160
     - 32
     - 0.972
   * - ``u_toneest.u_gate_a.u_cell``
     - samp_clk
     - 6.51%
     - 76
     - 13
     - 0.045
   * - ``u_toneest.u_gate_b.u_cell``
     - samp_clk
     - 1.72%
     - 136
     - 28
     - 0.017
   * - ``u_mixdec.u_input.g_entry[1].u_gate.u_cell``
     - samp_clk
     - 1.53%
     - 64
     - 13
     - 0.011
   * - ``u_toneest.u_gate_c.u_cell``
     - samp_clk
     - 1.72%
     - 76
     - 11
     - 0.010
   * - ``u_mixdec.u_input.g_entry[2].u_gate.u_cell``
     - samp_clk
     - 1.53%
     - 64
     - 15
     - 0.010
   * - ``u_mixdec.u_input.g_entry[3].u_gate.u_cell``
     - samp_clk
     - 1.53%
     - 64
     - 13
     - 0.010
   * - ``u_mixdec.u_input.g_entry[0].u_gate.u_cell``
     - samp_clk
     - 1.53%
     - 64
     - 12
     - 0.010
   * - ``u_xspec.u_run_gate.u_cell``
     - samp_clk
     - 0.10%
     - 102
     - 17
     - 0.003
   * - ``u_xspec.u_even_gate.u_cell``
     - samp_clk
     - 0.05%
     - 164
     - 31
     - 0.003
   * - ``u_hostif.u_bridge_samp.u_rdata_gate.u_cell``
     - samp_clk
     - 0.22%
     - 32
     - 2
     - 0.003
   * - ``u_mixdec.u_words.u_history_gate.u_cell``
     - samp_clk
     - 0.01%
     - 384
     - 62
     - 0.003
   * - ``u_xspec.u_odd_gate.u_cell``
     - samp_clk
     - 0.05%
     - 64
     - 14
     - 0.002
   * - ``u_unwrap.g_nco[3].u_track_gate.u_cell``
     - samp_clk
     - 0.01%
     - 122
     - 66
     - 0.002
   * - ``u_unwrap.g_nco[1].u_track_gate.u_cell``
     - samp_clk
     - 0.01%
     - 122
     - 58
     - 0.002
   * - ``u_unwrap.g_nco[5].u_track_gate.u_cell``
     - samp_clk
     - 0.01%
     - 122
     - 53
     - 0.002
   * - ``u_unwrap.g_nco[0].u_track_gate.u_cell``
     - samp_clk
     - 0.01%
     - 122
     - 54
     - 0.002
   * - ``u_unwrap.g_nco[6].u_track_gate.u_cell``
     - samp_clk
     - 0.01%
     - 122
     - 53
     - 0.002

The other 116 gates are open in at most 0.36% of the edges, and all 136
are listed in ``build/hampi_pna/power_groups/report.txt`` and
``gates.csv``. The 16 tracking gates and 8 hold gates of the unwrap unit,
the 32 gates of the mixer's tone words and the 30 gates of the phase
output store are open in 0.012% or less. The gated tree takes 9.66 mW in
all, 6.70 mW of it below the decimator's sum gate, which is open in 98.0%
of the edges.

SRAM ports
----------

``csb0`` and ``csb1`` are active low, so a port is selected for 1 - DUTY
of the run. The workload run is 2,147,917 sample clock cycles long
(``SIGNOFF clock samp_clk 12.208000 2147917`` in the activity run's log),
and blocks stream in 98.0% of it: ``s_axis_tvalid`` is high 6.126% of the
time, at one beat in 16 cycles, which is the 131,584 beats of the 257
blocks. The rest is reset, set-up and the host's sum reads after each
pass. The "in stream" column divides by that share, which assumes that no
port is selected outside the stream. That is nearly true for the zoom and
phase history ports, whose last block may still be processed after the
last beat (one block in 257). It is not true for the spectrum ports,
which the host reads after each pass, so their column is an upper
bound. Every clock pin sees every edge of the sample clock.

.. list-table:: SRAM ports on the workload
   :header-rows: 1

   * - SRAM
     - Port
     - Selected, whole run
     - Selected, while blocks stream
     - ``clk`` edge share
   * - ``u_phist_0.u_macro``
     - 0
     - 0.38%
     - 0.39%
     - 99.99%
   * - ``u_phist_0.u_macro``
     - 1
     - 0.38%
     - 0.39%
     - 99.99%
   * - ``u_phist_1.u_macro``
     - 0
     - 0.38%
     - 0.39%
     - 99.99%
   * - ``u_phist_1.u_macro``
     - 1
     - 0.38%
     - 0.39%
     - 99.99%
   * - ``u_xspec_0.u_macro``
     - 0
     - 0.10%
     - 0.10%
     - 99.99%
   * - ``u_xspec_0.u_macro``
     - 1
     - 0.21%
     - 0.22%
     - 99.99%
   * - ``u_xspec_1.u_macro``
     - 0
     - 0.10%
     - 0.10%
     - 99.99%
   * - ``u_xspec_1.u_macro``
     - 1
     - 0.21%
     - 0.22%
     - 99.99%
   * - ``u_zoom_0.u_macro``
     - 0
     - 21.52%
     - 21.96%
     - 99.99%
   * - ``u_zoom_0.u_macro``
     - 1
     - 18.64%
     - 19.02%
     - 99.99%
   * - ``u_zoom_1.u_macro``
     - 0
     - 21.52%
     - 21.96%
     - 99.99%
   * - ``u_zoom_1.u_macro``
     - 1
     - 18.64%
     - 19.01%
     - 99.99%
   * - ``u_zoom_2.u_macro``
     - 0
     - 21.36%
     - 21.79%
     - 99.99%
   * - ``u_zoom_2.u_macro``
     - 1
     - 18.50%
     - 18.87%
     - 99.99%
   * - ``u_zoom_3.u_macro``
     - 0
     - 21.36%
     - 21.79%
     - 99.99%
   * - ``u_zoom_3.u_macro``
     - 1
     - 18.49%
     - 18.87%
     - 99.99%

Averaged over the four zoom SRAMs, port 0 is selected in 21.44% of the
run and port 1 in 18.57%. While blocks stream these are 21.88% and
18.94%, against the plan's 21.9% (3,584 of 16,384 cycles) and about
18.9%. The phase history ports are selected in 0.39% of the stream and the
spectrum ports in at most 0.22%, both under the plan's 1%. ``u_zoom_2``
and ``u_zoom_3`` read about 0.7% less than ``u_zoom_0`` and ``u_zoom_1``,
which fits the 257 blocks splitting 129 and 128 between the two halves of
the ping-pong buffer.

At these duties the 16 SRAM clock pins would cost about 3.67 mW if each
pin saw only the edges of its selected cycles (13.81 pJ a pin and edge).
This is an estimate on the typical-only SRAM Liberty, as are all the SRAM
figures above, and agrees with the plan's 3.7 mW.

Differences from the plan
-------------------------

The SRAM, flip-flop and total figures match the plan.

The plan's clock buffer row (10.3 mW, about 2,880 cells) is sign-off's
clock group, which also holds the 136 clock gates (0.311 mW). Counted by
the trace, the clock buffers are 2,753 cells at 10.043 mW. The plan's
2,498 ``clkbuf_4`` cells count the cell name alone, and 135 of them drive
data nets.

The plan gives other logic as 7.8 mW in about 29,500 cells and 136 clock
gates. The table gives 7.698 mW in 31,234 cells without the gates, and
the plan's five rows add up to 101.8 mW, 0.1 mW over the total. Most of
it is synthesis logic (about 24,200 cells, 4.79 mW) and the placer's
``rebuffer`` cells (3,981 cells, 2.49 mW). The hold buffers (1,647 cells)
take only 0.041 mW.

The plan puts about 8,060 registers behind 134 clock gates. The trace
finds 8,105 registers behind all 136 gates, 8,058 of them behind the 134
gates on ``samp_clk``.

The zoom ports' duty over the whole run is 0.3 to 0.5 points under the
plan's figures because reset, set-up and the host's reads add about 2% of
cycles in which no block streams. While blocks stream, the duty matches the
plan's.

What was not checked
--------------------

The self-test is not yet run by ``make`` or CI. The script was run on the
base alone, and the gated revision has not been read with it. Power by
unit covers only registers, clock gates and macros, because the
combinational cells and clock buffers have flat names. The power is
sign-off's figure at tt with activity from a simulation without cell
delays, so glitch power is left out, and it rests on the typical-only SRAM
Liberty and the counted 4 mW per SRAM, so it is an estimate.
