Four-slot RTL at first synthesis
================================

The four-slot derivative's RTL (the power recovery revision's patch, then
the three patches in ``s4/``) was synthesized once, at the 12.207 ns sample
clock, into ``build/hampi_pna_s4/synth.v``. Its results file reads::

    cells 31138
    registers 7665
    area 1850884.746
    worst slack -2.7304
    total negative slack -489.1184

That is 460 cells (1.5%) over the 30,678 that the frozen RTL gave at 4
slots with 512-word memories, the figure behind the estimate of about
31,000, and 4,505 cells under the base's 35,643. The power recovery
revision's gates and close registers cost 56 cells at 8 slots (35,699
against 35,643). Units that the power recovery revision's patch does not
touch moved by up to 179 cells between its synthesis and the base's
(``u_toneest``, 6,178 against 5,999), so the rest of the difference is
within synthesis's own spread. Without the eight macros (1,525,700 um2)
the cells take 325,184 um2 before scan, against 394,531 um2 in the base.

Synthesis's estimate of the layout met the clock with 0.05 ns to spare
(base 0.23 ns). The worst path runs in the tone estimator, from
``u_toneest.iteration[3]`` to the interpolation divider's
``denominator[34]``. The slacks in the results file are by ideal clocks
before any repair, as for the base (-5.0586 ns).

Cells and registers by unit
---------------------------

The netlist is flat. Only registers, clock gates and macros keep their
hierarchical instance names (for example
``u_unwrap.index[2]$_DFFE_PP_``), 7,781 of the 31,138 cells. The other
23,357 have generated names, so each was given the unit of the cells that
its output drives, a cell driving only macro pins to the top. That split is
an estimate, while the register and gate counts are exact. The base was
counted the same way from ``build/hampi_pna/synth.v``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, four slots
     - Registers, four slots
     - Cells, base
     - Registers, base
     - Change in cells
   * - ``u_mixdec``
     - 6,672
     - 1,780
     - 8,073
     - 2,805
     - -1,401
   * - ``u_bfly``
     - 5,911
     - 913
     - 6,220
     - 921
     - -309
   * - ``u_toneest``
     - 6,114
     - 705
     - 5,999
     - 707
     - +115
   * - ``u_unwrap``
     - 4,084
     - 1,491
     - 6,541
     - 2,824
     - -2,457
   * - ``u_xspec``
     - 3,171
     - 412
     - 3,151
     - 415
     - +20
   * - ``u_phout``
     - 3,009
     - 1,554
     - 3,032
     - 1,554
     - -23
   * - ``u_hostif``
     - 1,037
     - 460
     - 1,548
     - 720
     - -511
   * - SRAM wrappers (8)
     - 781
     - 346
     - 710
     - 330
     - +71
   * - SRAM macros
     - 8
     - 0
     - 8
     - 0
     - 0
   * - Top level (reset synchronizers, memory port steering)
     - 351
     - 4
     - 361
     - 4
     - -10
   * - Total
     - 31,138
     - 7,665
     - 35,643
     - 10,280
     - -4,505

The registers fall where the specification's power estimate assumes: the
mixer's sums and NCO ring (-1,025), the unwrap unit's track state and
holding register (-1,333) and the host port's tone table (-260). The clock gates fall from 136 to 108:
16 fewer in ``u_mixdec``, 20 in ``u_unwrap`` and 8 in ``u_hostif``, and 16
SRAM port gates added. Each wrapper gains two close registers.

Synthesis gave 13 warnings that the base's synthesis did not: reads
indexed by a 4-bit NCO field in ``mixdec_nco_bank`` and ``unwrap``, and
by the transform count in ``bfly``, can pass the end of their 8-entry (or
four-tone) vectors. The mixer's NCO count and the butterfly's transform
count wrap at 8, and the host port passes only slots below 4, so no NCO
field reaches 8 and those reads can't pass the end. The butterfly's
``tone_slope`` register does read past the end during zoom transforms,
where the transform count reaches 7, and holds x in simulation there. It
is used only in phase transforms, where the count stays below 4.

The 1 kbyte macro's wordline
----------------------------

Review finding LP-3 of the power recovery revision showed that the 2 kbyte
macro keeps a port's wordline on while the port's clock stays low with its
select latched, so a row left open by an idle port 1 broke a port 0 write
into that row. The question here was whether
``sky130_sram_1kbyte_1rw1r_32x256_8`` does the same, and so needs the
edge after each select too.

The PDK's own views of both macros were read, not copied: the Verilog
models and the SPICE netlists under ``sky130_sram_macros``, the clock pin
power in the typical Liberty and the LEF size. In the 1 kbyte netlist:

- Port 0's control is ``Xcontrol0`` (``control_logic_rw``) and port 1's is
  ``Xcontrol1`` (``control_logic_r``). In each, ``Xctrl_dffs``
  (``dff_buf_array``, an edge-triggered ``sky130_fd_bd_sram__openram_dff``
  on ``clk_buf``) registers ``csb`` into ``cs``.
- ``Xand2_gated_clk_bar`` forms ``gated_clk_bar`` from ``clk_bar`` and
  ``cs``, and ``Xbuf_wl_en`` buffers it into ``wl_en``. ``wl_en`` is
  therefore high for as long as the clock is low after an edge that
  latched the port selected.
- ``Xrow_address0`` and ``Xrow_address1`` (``row_addr_dff``) register the
  row address on ``clk_buf0`` and ``clk_buf1``, so the decoded row holds
  too. In ``port_address``, ``Xwordline_driver`` gates every row with
  ``wl_en`` (``Xwld_nand``, a ``sky130_fd_bd_sram__openram_dp_nand2_dec``,
  and ``Xwl_driver``).
- ``Xnand_p_en_bar`` takes ``gated_clk_buf``, which is low while the clock
  is low, so the open port's precharge stays off and its bitlines float on
  the open row.
- The cell ``sky130_fd_bd_sram__openram_dp_cell`` joins ``Q`` and
  ``Q_bar`` to ``BL0``/``BR0`` through ``WL0`` (``X3``, ``X7``) and to
  ``BL1``/``BR1`` through ``WL1`` (``X0``, ``X4``), so an open port 1 row
  loads the nodes that a port 0 write must flip.

The 2 kbyte netlist's ``control_logic_rw``, ``control_logic_r``,
``dff_buf_array`` and ``wordline_driver`` have the same instances and
connections, and its ``wl_en`` buffer has the same stages (1, 1, 2, 5, 14
and 43). Only the clock buffer (1, 1, 3, 8, 24 and 73 on port 0, against
1, 1, 3, 9, 26 and 77) and the ``p_en_bar`` buffer differ in size. Both
arrays are 128 rows high, 64 columns with a 2 to 1 column
mux in the 1 kbyte macro against 128 columns with 4 to 1 in the 2 kbyte
macro, so each bitline carries the same 128 cells.

The Verilog models differ only in the word count comment, the module
name and ``ADDR_WIDTH`` (8 against 9). They register the selects at the
rising edge and write at the falling edge from the registered select, and
they have no wordline, so a clock held low does nothing more in
simulation. The testbench therefore can't show the fault on either macro.

The edge after each select is needed on the 1 kbyte macro too. The
derivative keeps it: ``sram_256x32`` has the power recovery revision's
``p0_close_q`` and ``p1_close_q`` and its two assertions that the edge
after a select passes. The macro's clock pins are charged 9.589466 pJ at
each rising and falling edge under every ``when`` condition (13.8084 pJ in
the 2 kbyte macro), and its LEF size is 479.78 by 397.5 um.

Not run
-------

- No circuit simulation was run. The column that showed LP-3 was not
  built for the 1 kbyte macro, so there is no figure for how a write
  fails there. The conclusion rests on the netlist's structure alone.
- The macros' GDS and Magic views were not read.
- No testbench or equivalence run was made on the four-slot RTL for this
  record, and synthesis was not run again. The frozen RTL's 4-slot
  netlist (30,678 cells) was not in the build, so it was not split by
  unit.
- The split of the unnamed cells by the unit that they drive is an
  estimate, not a count of each unit's own logic.
