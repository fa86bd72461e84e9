Speed grade: first timing at 10.172 ns
======================================

Before any change, the speed grade was measured as the base's RTL would
build at 98.304 MHz: synthesized at 10.172 ns, placed with the base's
floorplan and taken through the base's flow, with the base's clock tree,
under the grade's constraints (scan flops, clock gates, 5% OCV, 0.35 ns
setup and 60 ps hold uncertainty). That layout is run G1. Every figure
below is at ss, from ``tools/unit_timing.tcl`` and
``scripts/failing_by_unit.py``, which list each late register bit with
the share of its path in logic, buffers and wire, and sum them by unit.

The base's routed layout, read at the new period
------------------------------------------------

The routed base (the layout of run S3, rebuilt at this commit) timed under
``constraints/fast_func.sdc`` on its own extraction misses by up to
1.18 ns at 1,026 register bits (flow extraction, which reads the base
0.2 ns slower than sign-off).

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing bits
     - Worst slack
     - Logic
     - Wire
     - Clock
   * - ``u_toneest``
     - 167
     - -1.179 ns
     - 1
     - 166
     - 0
   * - ``u_mixdec``
     - 102
     - -1.133 ns
     - 2
     - 100
     - 0
   * - ``u_unwrap``
     - 517
     - -1.071 ns
     - 0
     - 517
     - 0
   * - ``u_bfly``
     - 160
     - -1.031 ns
     - 17
     - 143
     - 0
   * - ``u_xspec``
     - 80
     - -1.031 ns
     - 4
     - 76
     - 0

A miss is put down to the wire where wires as short and as fast as the
best ones for its distance would close it, to the clock where the skew
alone is larger than the miss, and to logic depth otherwise. Almost every
miss is wire. The base's cells and buffers were sized for 12.207 ns, and
the wires of the failing bits run at a median of 1.8 ns per mm, against
about 0.2 ns per mm for the best wires. The worst line of the report
shows this::

    u_toneest.g_lane[1].u_power.imag_square[30]  slack -1178.6 ps  logic 8037.3  wire 1573.8  best_wire 39.0  distance 191.2 um

Only 24 of the 1,026 bits would still miss with the best wires, by up to
0.54 ns, and 17 of them lie in the butterfly's datapath (``diff_q``,
``diff_r`` and ``wdata``). Synthesis at the new period maps that logic
faster, as the next section shows.

The grade built for 10.172 ns
-----------------------------

Synthesis at 10.172 ns gives 37,505 cells (the base's gives 35,643) and
the same 10,280 registers. The flow's repairs then close every path at
each stage. No bit fails anywhere, so the table lists the worst slack of
each unit and how many bits come within 1 ns.

.. list-table::
   :header-rows: 1

   * - Unit
     - Placed, ideal clocks
     - After the clock tree
     - Routed, extracted
   * - ``u_toneest``
     - +0.724 ns
     - +0.293 ns
     - +0.696 ns
   * - ``u_xspec``
     - +0.773 ns
     - +0.437 ns
     - +0.832 ns
   * - ``u_mixdec``
     - +0.879 ns
     - +0.560 ns
     - +0.622 ns
   * - ``u_bfly``
     - +0.720 ns
     - +0.574 ns
     - +0.741 ns
   * - ``u_unwrap``
     - +0.778 ns
     - +0.631 ns
     - +0.654 ns
   * - ``u_phout``
     - over 1 ns
     - +0.732 ns
     - +0.745 ns
   * - Bits within 1 ns
     - 155
     - 413
     - 249

Sign-off on this layout (run G1, ``signoff run
signoff/hampi_pna_fast.toml``, before the grade's views were committed)
passed 30 checks and failed only the two that need committed files,
``rebuilt`` (no committed views yet) and ``record`` (no row of the grade
in ``runs/signoff.csv`` yet). Its figures::

    PASS  slack        48 of 48 items passed
    setup/func/ss_100C_1v60: 0.80895 ns (at least 0), u_mixdec.u_decimator.sample[2] to u_mixdec.u_decimator.sum_imag[559]
    hold_slack_ns=0.047106 power_mw=122.97 cell_area_um2=5.4353e+05 synth_cells=37497
    drop/VPWR: 2.6856 % (at most 3), 48.3 mV at u_zoom_1.u_macro
    mutants: 26 of 30 caught, control 18 of 20 caught

So no path of the base's RTL needs a new pipeline stage or restructuring
at 98.304 MHz. The grade's RTL changes no logic, and the butterfly keeps
its seven stages. The clock tree was then redesigned for the grade
(``fast-clock-tree.rst``).

The butterfly's latency assertions
----------------------------------

The grade's patch (``fast/bfly_latency.patch``) adds two assertions to
``bfly``: every write-back comes exactly seven cycles after its issued read,
and to the same addresses and memory. They were run in the simulator on
copies of the patched RTL outside the repository, with the bench at
``+period_ns=10.172``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Run
     - Result
   * - As patched
     - ``test=regs``, ``test=tracking``, ``test=workload``
     - all pass, no assertion fires
   * - An eighth stage in every pipeline slot, the write slot and the
       write data, with the turnaround widened to match
     - ``test=regs``, ``test=workload``
     - the bench prints BENCH PASS, and both assertions fire (exit 1)
   * - Write address taken from slot 5 instead of slot 6
     - ``test=regs``
     - the address assertion fires, and the bench fails
   * - As patched, and with the eighth stage, in Verilator with
       assertions on
     - ``test=regs``
     - passes, and fails on the first write-back of the eighth stage

The first bad copy is the case the assertions exist for: an extra stage
keeps every result right, so only they catch it::

    %Error: bfly.sv:384: Assertion failed in hampi_pna_tb.dut.u_bfly: write-back not seven cycles after its read

Not run: the assertions on a netlist, where they do not exist.
