Hampi-PNA microarchitecture
===========================

The top level ``hampi_pna`` holds the reset synchronizers, the eight
memories and the units below, and steers each memory port to its user. This
guide gives each unit's ports, so that units can be built and tested alone. Every unit, ``hostif`` too, has the input ``test_en``.
Every unit but ``hostif`` runs on ``samp_clk`` (``clk``) with the
synchronized sample reset ``rst_n``, asserted asynchronously. ``test_en``
is ``scan_en``, the test enable of the unit's clock gates. ``NCOS`` is
``2 * TONE_SLOTS``. Per-NCO vectors are flat, NCO ``k`` at
``[k*W +: W]``. Per-bank ports are packed arrays ``[1:0]``, bank 0 first.

Memory timing
-------------

A port request (enable, write enable, address, write data) is presented
during cycle ``t`` from registers of the unit. The macro takes it at the
rising edge that ends cycle ``t``. Read data is valid in the wrapper's
output register during cycle ``t + 2``. A write presented in cycle ``t`` is
seen by a read presented in cycle ``t + 1`` or later. In ``hampi_pna_lp``
and ``hampi_pna_s4`` that rising edge reaches the macro through the port's
own clock gate (see SRAM port clock gates).

mixdec
------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``s_tdata``, ``s_tvalid``, ``s_tready``
     - in, in, out
     - 64, 1, 1
     - sample stream, ``s_tready`` from a register
   * - ``zw_en``
     - out
     - 1
     - zoom write, filling half, port 0
   * - ``zw_half``, ``zw_bank``
     - out
     - 1, 1
     - half and bank of the write
   * - ``zw_addr``, ``zw_data``
     - out
     - 9, 32
     - address ``{k[3:0], d[5:1]}`` and point ``{zq, zr}``
   * - ``blk_done``
     - out
     - 1
     - one-cycle pulse after the block's last zoom write was presented
   * - ``blk_done_index``, ``blk_done_half``
     - out
     - 16, 1
     - index and half of that block, valid with ``blk_done``
   * - ``cur_index``
     - out
     - 16
     - index of the block being filled
   * - ``tt_we``, ``tt_nco``, ``tt_word``
     - in
     - 1, 4, 32
     - tone table write, loaded at the next block boundary
   * - ``rt_valid``, ``rt_nco``, ``rt_word``, ``rt_epoch``
     - in
     - 1, 4, 32, 2
     - retune, accepted if ``rt_epoch`` equals the NCO's current epoch
   * - ``word_p1``, ``epoch_p1``
     - out
     - NCOS x 32, NCOS x 2
     - word and epoch that mixed block ``cur_index - 1``
   * - ``word_p2``, ``epoch_p2``
     - out
     - NCOS x 32, NCOS x 2
     - word and epoch that mixed block ``cur_index - 2``

bfly
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``blk_done``, ``blk_done_index``, ``blk_done_half``
     - in
     - 1, 16, 1
     - from ``mixdec``: starts a window on that half
   * - ``proc_half``
     - out
     - 1
     - half being processed, steers the zoom ports
   * - ``zp0_en``, ``zp0_addr``, ``zp0_wdata``
     - out
     - [1:0], [1:0][8:0], [1:0][31:0]
     - zoom writes, port 0 of the processing half
   * - ``zp1_en``, ``zp1_addr``
     - out
     - [1:0], [1:0][8:0]
     - zoom reads, port 1 of the processing half, estimator requests
       merged in with priority
   * - ``zp1_rdata``
     - in
     - [1:0][31:0]
     - zoom read data of the processing half
   * - ``er_en``, ``er_addr``
     - in
     - [1:0], [1:0][8:0]
     - estimator read requests
   * - ``pp0_en``, ``pp0_addr``, ``pp0_wdata``
     - out
     - [1:0], [1:0][8:0], [1:0][31:0]
     - phase history writes during the phase transforms
   * - ``pp1_en``, ``pp1_addr``
     - out
     - [1:0], [1:0][8:0]
     - phase history reads during the phase transforms
   * - ``pp1_rdata``
     - in
     - [1:0][31:0]
     - phase history read data
   * - ``series_done``
     - in
     - 1
     - from ``unwrap``: entry 127 of every tone is written
   * - ``slope``
     - in
     - TONE_SLOTS x 2 x 24
     - detrend slopes, tone ``t`` channel ``c`` at ``[(2t+c)*24 +: 24]``
   * - ``phfft_busy``
     - out
     - 1
     - phase transforms pending or running
   * - ``phfft_done``
     - out
     - 1
     - pulse when the last phase transform's last write is presented
   * - ``sn_valid``, ``sn_last``
     - out
     - 1, 1
     - last-stage writeback of a zoom transform, and its final pair
   * - ``sn_nco``, ``sn_index``
     - out
     - 4, 16
     - NCO and block index of that transform
   * - ``sn_pos``, ``sn_data``
     - out
     - [1:0][5:0], [1:0][31:0]
     - positions and points written to banks 0 and 1
   * - ``est_busy``
     - in
     - 1
     - estimator busy, part of the window
   * - ``win_busy``
     - out
     - 1
     - processing window active
   * - ``overrun``
     - out
     - 1
     - pulse when a block ends while the window is still busy

Butterfly pipeline
~~~~~~~~~~~~~~~~~~

The engine issues one butterfly in every cycle in which no estimator read
takes port 1. A read that meets an estimator request is presented again in
the next cycle, and cycle ``t`` below is the cycle in which it is issued.
Slot ``k`` of the pipeline (``pipe_valid[k]`` with its address, swap,
twiddle and detrend bits) holds the butterfly in cycle ``t + k``. The
datapath's registers run on a clock gated by slots 2 to 6.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Held in
     - Work
   * - ``t``
     - issue register (``read_zoom`` or ``read_phase``, ``read_addr``)
     - Both read addresses are presented to port 1 (``zp1`` or ``pp1``).
   * - ``t + 1``
     - slot 1
     - The macro takes the addresses at the rising edge that starts the
       cycle and drives the data after the falling edge. The wrapper's read
       register captures the data at the end of the cycle.
   * - ``t + 2``
     - slot 2, wrapper read register
     - The data of the zoom or phase memory (``pipe_phase[2]``) is captured
       in ``read_word``.
   * - ``t + 3``
     - slot 3, ``read_word``
     - The operands are put in order (``pipe_swap[3]``). In the first stage
       of a phase transform they are detrended with the ramp terms of
       ``bfly_detrend`` and clamped. They are captured in ``ar``, ``aq``,
       ``br`` and ``bq``.
   * - ``t + 4``
     - slot 4, operands
     - The halved sum and the difference are formed. The twiddle table is
       read (``pipe_twiddle[4]``) into ``wr`` and ``wi``.
   * - ``t + 5``
     - slot 5, sum, difference and twiddle
     - The eight 17 by 8 bit partial products of the twiddle multiply are
       formed, and the sum is held in ``sum_delayed``.
   * - ``t + 6``
     - slot 6, partial products
     - The partial products are combined and rounded, and both results are
       steered to their banks (``pipe_swap[6]``) in ``wdata``. The write
       slot is loaded from slot 6.
   * - ``t + 7``
     - write slot (``write_zoom`` or ``write_phase``, ``write_addr``),
       ``wdata``
     - The write is presented to port 0 (``zp0`` or ``pp0``), and the macro
       writes it at the rising edge that ends the cycle. In the last stage
       of a zoom transform it is also presented on the snoop outputs.

A stage starts once slots 1 to 5 are empty. After its last butterfly is
issued in cycle ``t``, the next stage presents its first read in cycle
``t + 8``, which sees that butterfly's write (see Memory timing).

The bound of 7 cycles from read to write-back is a requirement. In a block
that also runs the phase transforms, 6,656 butterflies and their stage
turnarounds must fit in the block's 8,192 cycles (see Block schedule in the
specification). The speed grade ``hampi_pna_fast`` keeps this pipeline
unchanged. Its RTL checks the bound with two assertions in ``bfly``, added
by ``fast/bfly_latency.patch``, which make applies to a copy of the RTL in
``build/hampi_pna_fast/rtl/``. Every write-back must come 7 cycles after its
issued read, to the same addresses and memory. A stage added anywhere in the
pipeline can leave every result of the bench right, so you rely on these
assertions to find it.

toneest
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``sn_*``
     - in
     -
     - snoop from ``bfly``
   * - ``search_dist``
     - in
     - 5
     - peak search distance ``D``, taken in the cycle before each
       transform's first snoop and held to its last
   * - ``er_en``, ``er_addr``
     - out
     - [1:0], [1:0][8:0]
     - read-back requests, port 1 of the processing half
   * - ``zp1_rdata``
     - in
     - [1:0][31:0]
     - zoom read data
   * - ``est_valid``
     - out
     - 1
     - one-cycle pulse
   * - ``est_nco``, ``est_index``
     - out
     - 4, 16
     - NCO and block index
   * - ``est_bin``, ``est_frac``, ``est_phase``
     - out
     - 6, 13, 16
     - peak bin ``m`` (signed), fraction ``q`` (signed) and corrected phase
   * - ``est_busy``
     - out
     - 1
     - a job is in progress

unwrap
------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``est_*``
     - in
     -
     - from ``toneest``
   * - ``cur_index``, ``word_p1``, ``epoch_p1``, ``word_p2``,
       ``epoch_p2``
     - in
     -
     - from ``mixdec``
   * - ``rt_valid``, ``rt_nco``, ``rt_word``, ``rt_epoch``
     - out
     - 1, 4, 32, 2
     - retune
   * - ``pw_valid``, ``pw_data``
     - out
     - 1, 48
     - phase word to ``phout``
   * - ``uw_en``, ``uw_bank``, ``uw_addr``, ``uw_data``
     - out
     - 1, 1, 9, 32
     - phase history write, port 0
   * - ``phist_hold``
     - in
     - 1
     - hold writes in the holding register
   * - ``slope``
     - out
     - TONE_SLOTS x 2 x 24
     - detrend slopes, latched at entry 127
   * - ``series_done``
     - out
     - 1
     - pulse once entry 127 of every tone is written
   * - ``unlock``
     - out
     - TONE_SLOTS
     - one-cycle pulse per slot on loss of lock

phout
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``pw_valid``, ``pw_data``
     - in
     - 1, 48
     - phase words
   * - ``ph_data``, ``ph_valid``, ``ph_ready``
     - out, out, in
     - 48, 1, 1
     - phase stream port, registered both ways
   * - ``lost``
     - out
     - 1
     - pulse when a word is dropped at the full FIFO

xspec
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``start``
     - in
     - 1
     - ``phfft_done``: begin a pass
   * - ``start_cmd``
     - in
     - 1
     - start command pulse from the registers
   * - ``xr_en``, ``xr_addr``
     - out
     - [1:0], [1:0][8:0]
     - phase history reads, port 1
   * - ``pp1_rdata``
     - in
     - [1:0][31:0]
     - phase history read data
   * - ``xs0_en``, ``xs0_we``, ``xs0_addr``
     - out
     - 1, 1, 9
     - port 0 of both sum memories
   * - ``xs0_wdata_re``, ``xs0_wdata_im``
     - out
     - 32, 32
     - new sums
   * - ``xs0_rdata_re``, ``xs0_rdata_im``
     - in
     - 32, 32
     - old sums
   * - ``xs1_en``, ``xs1_addr``
     - out
     - 1, 9
     - port 1 of both sum memories, host readout
   * - ``xs1_rdata_re``, ``xs1_rdata_im``
     - in
     - 32, 32
     - host readout data
   * - ``hr_req``, ``hr_addr``
     - in
     - 1, 10
     - host read request, ``{imaginary, t[2:0], k - 1}``
   * - ``hr_ack``, ``hr_data``
     - out
     - 1, 32
     - host read answer
   * - ``busy``, ``done``
     - out
     - 1, 1
     - pass busy, and a pulse when a pass ends
   * - ``series``, ``start_pending``
     - out
     - 16, 1
     - ``SERIES`` and the pending start command

hostif
------

``hostif`` holds the AHB-Lite slave and the bridge's fabric half on
``fab_clk``, and the bridge's sample half, the registers and the interrupt
logic on ``samp_clk``. It takes both synchronized resets and synchronizes
each into the other domain itself.

The slave holds ``hreadyout`` low until the second ``fab_clk`` edge after
its synchronized reset is released, which is edge 4 after the pin (see the
interface description, Resets). The first edge after the release raises
``hresp`` whatever the bus holds, so every fabric reset ends with one
ERROR response on the third edge. A transfer taken in reset or before the
second edge, or left waiting when the reset fell, gets that ERROR, and no
register without reset decides it. A NONSEQ or SEQ transfer addressed on
the second edge replaces the ERROR with its own response. The bridge
captures accesses only from the second edge on.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``fab_clk``, ``fab_rst_n``
     - in
     - 1, 1
     - fabric clock and synchronized fabric reset
   * - ``samp_clk``, ``samp_rst_n``
     - in
     - 1, 1
     - sample clock and synchronized sample reset
   * - AHB-Lite ports, ``irq``
     -
     -
     - as at the top level
   * - ``tt_we``, ``tt_nco``, ``tt_word``
     - out
     - 1, 4, 32
     - tone table write to ``mixdec``
   * - ``search_dist``
     - out
     - 5
     - ``CONFIG`` [4:0], clamped to 30
   * - ``start_cmd``
     - out
     - 1
     - start command pulse
   * - ``pass_busy``, ``start_pending``, ``series``
     - in
     - 1, 1, 16
     - from ``xspec``
   * - ``pass_done``, ``overrun``, ``lost``, ``unlock``
     - in
     - 1, 1, 1, TONE_SLOTS
     - event pulses
   * - ``blocks``
     - in
     - 16
     - ``cur_index`` from ``mixdec``
   * - ``hr_req``, ``hr_addr``, ``hr_ack``, ``hr_data``
     - out, out, in, in
     - 1, 10, 1, 32
     - sum readout through ``xspec``

SRAM port clock gates
---------------------

In ``hampi_pna_lp`` each of the 16 clock pins of the eight SRAMs is driven
through a clock gate of its own inside ``sram_512x32``. The macro's
Liberty charges every edge at a clock pin, whether or not the port is
selected, so each gate passes only the edges of the cycles that select
its port. ``u_clk0_gate`` drives ``clk0`` and is enabled by ``p0_en``, and
``u_clk1_gate`` drives ``clk1`` and is enabled by ``p1_en``. Both are the
``clock_gate`` wrapper around the kit's ``sdlclkp`` cell, with
``scan_en`` on the test enable. The patch ``lp/sram_clock_gates.patch``
adds them, and make applies it to a copy of the RTL in
``build/hampi_pna_lp/rtl/``. The wrapper has two more inputs in this
revision:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``test_en``
     - in
     - 1
     - ``scan_en``, opens both gates
   * - ``rst_n``
     - in
     - 1
     - synchronized sample reset ``samp_rst_sync_n``, used only to
       disable the assertions

The gates and their enables, as connected at the top level:

.. list-table::
   :header-rows: 1

   * - Gate cell
     - Macro pin
     - Enable
   * - ``u_zoom_0.u_clk0_gate.u_cell``
     - ``u_zoom_0.u_macro/clk0``
     - ``zoom_p0_en[0]``
   * - ``u_zoom_0.u_clk1_gate.u_cell``
     - ``u_zoom_0.u_macro/clk1``
     - ``zoom_p1_en[0]``
   * - ``u_zoom_1.u_clk0_gate.u_cell``
     - ``u_zoom_1.u_macro/clk0``
     - ``zoom_p0_en[1]``
   * - ``u_zoom_1.u_clk1_gate.u_cell``
     - ``u_zoom_1.u_macro/clk1``
     - ``zoom_p1_en[1]``
   * - ``u_zoom_2.u_clk0_gate.u_cell``
     - ``u_zoom_2.u_macro/clk0``
     - ``zoom_p0_en[2]``
   * - ``u_zoom_2.u_clk1_gate.u_cell``
     - ``u_zoom_2.u_macro/clk1``
     - ``zoom_p1_en[2]``
   * - ``u_zoom_3.u_clk0_gate.u_cell``
     - ``u_zoom_3.u_macro/clk0``
     - ``zoom_p0_en[3]``
   * - ``u_zoom_3.u_clk1_gate.u_cell``
     - ``u_zoom_3.u_macro/clk1``
     - ``zoom_p1_en[3]``
   * - ``u_phist_0.u_clk0_gate.u_cell``
     - ``u_phist_0.u_macro/clk0``
     - ``phist_p0_en[0]``
   * - ``u_phist_0.u_clk1_gate.u_cell``
     - ``u_phist_0.u_macro/clk1``
     - ``phist_p1_en[0]``
   * - ``u_phist_1.u_clk0_gate.u_cell``
     - ``u_phist_1.u_macro/clk0``
     - ``phist_p0_en[1]``
   * - ``u_phist_1.u_clk1_gate.u_cell``
     - ``u_phist_1.u_macro/clk1``
     - ``phist_p1_en[1]``
   * - ``u_xspec_0.u_clk0_gate.u_cell``
     - ``u_xspec_0.u_macro/clk0``
     - ``xs0_en``
   * - ``u_xspec_0.u_clk1_gate.u_cell``
     - ``u_xspec_0.u_macro/clk1``
     - ``xs1_en``
   * - ``u_xspec_1.u_clk0_gate.u_cell``
     - ``u_xspec_1.u_macro/clk0``
     - ``xs0_en``
   * - ``u_xspec_1.u_clk1_gate.u_cell``
     - ``u_xspec_1.u_macro/clk1``
     - ``xs1_en``

The two spectrum memories share their selects, so ``u_xspec_0`` and
``u_xspec_1`` open their gates in the same cycles.

Enable timing
~~~~~~~~~~~~~

A select is decoded from registers of the units on ``samp_clk`` (see
Memory timing), so it changes just after the rising edge that starts
cycle ``t``. The gate's latch is transparent while the gate's clock is low
and holds while it is high. The select must therefore reach the latch
before the rising edge of the gate's clock that ends cycle ``t``. This is
the clock gating setup check on the gate's enable. Because the gate stands
beside its macro, the select reaches it by about the same path that takes
it to the macro's chip select (``csb0``, ``csb1``), which must meet the
same edge. The latch then holds the gate open through the high phase, so
a select that changes after the edge can't cut the pulse short.

The gate stands beside its macro, where the base places the buffer next to
the pin, and its clock pin takes the macro pin's place on the sample
clock tree (see the back-end document, Clock trees). The gate's clock is
taken two stages above the leaf that clocks the wrapper's registers,
through the long-wire buffer beside the branch buffer, and the gate drives
the macro pin alone. The macro therefore sees the rising edge about where
it does in the base. It registers its inputs at that edge and still drives
read data after the falling edge, and the wrapper's read registers, on
the free-running sample clock, capture the data at the next rising edge,
half a cycle later.

The macro drives each port's wordline from its inverted clock and the
select that it latched at the last rising edge, so while a stopped clock
stays low after a selected edge, the row that the access opened stays
open. A row held open by an idle port can break the other port's write
into that row. The wrapper therefore registers each port's select, or
``test_en``, into ``p0_close_q`` (``p1_close_q``) and opens the gate for
``p0_en || p0_close_q``. The edge after every passed edge then passes too,
the macro latches its chip select inactive there and closes the row, and
the gate closes after it unless the port is selected again. This costs
one edge at the end of each run of selected cycles.

A port can stay unselected for many blocks, as the spectrum ports do
between passes. The gate keeps no state but its latch, and its clock input
runs in every cycle, so the latch is open during the low phase before the
first selected edge and that edge passes. The first access after a long
idle takes its request at the same edge as any other.

Assertions
~~~~~~~~~~

The wrapper holds six assertions, three for each port. Together they
check that a port clock passes exactly the edges of the cycles that select
the port and the edge after each of them, and every edge while
``test_en`` is high.

.. list-table::
   :header-rows: 1

   * - Sampled at
     - Holds that
     - Message on failure
   * - every rising edge of ``clk0_gated`` (``clk1_gated``)
     - ``p0_en || p0_close_q || test_en`` was high in the cycle that the
       edge ends
     - ``port 0 clocked in a cycle that neither selects it nor follows a
       select``
   * - every falling edge of ``clk``
     - if ``p0_en || test_en`` was high at the previous falling edge,
       ``clk0_gated`` is high
     - ``port 0 selected in a cycle whose clock edge was stopped``
   * - every falling edge of ``clk``
     - if ``p0_en || test_en`` was high two falling edges before,
       ``clk0_gated`` is high
     - ``port 0 row left open: the edge after its select was stopped``

The first catches an edge that costs power for nothing, the second an
access that is lost, the third a row left open. A stopped edge leaves no event to sample at, so the
second checks the high phase that follows the rising edge, which shows
whether the edge passed.

The assertions are disabled only while ``rst_n`` is low or unknown. In
reset the units clear their select registers asynchronously, so a select
can fall in the low phase after it was sampled. The gate then stops an
edge at which the macro's chip select is inactive too, as in the base,
but the second assertion would report it. Before the first reset the
selects and the latches are unknown. Outside reset the assertions run in
every mode, because ``test_en`` is part of the expected select and not a
disable condition, so shift and capture are checked too.

Scan shift and capture
~~~~~~~~~~~~~~~~~~~~~~

In shift ``scan_en`` is high, so every gate is open and both pins of
every macro see every shift edge, as in the base. The macro's chip
selects follow the shifted register values, as in the base. In the
capture cycle ``scan_en`` is low, and each gate follows its select as in a
functional cycle. The latch takes the select decoded from the loaded
state during the low phase before the capture edge. ``scan_en`` reaches
the test enables of these gates as it reaches every other clock gate, and
the shift mode times it as an input (see the specification, Timing
modes).

Port duty on the workload
~~~~~~~~~~~~~~~~~~~~~~~~~

Each zoom bank is filled in one block and processed in the next, so over
two blocks (16,384 cycles) at 8 slots its ports are selected as follows,
from the work per block in the specification:

.. list-table::
   :header-rows: 1

   * - Port
     - Selected for
     - Cycles in two blocks
   * - zoom bank, port 0
     - 512 mixer writes in the filling block and 3,072 butterfly
       write-backs in the processing block
     - 3,584 (21.9%)
   * - zoom bank, port 1
     - 3,072 butterfly reads and the estimator's read-backs in the
       processing block
     - about 3,100 (19%)
   * - phase history, both ports
     - unwrap writes, and in every 128th block the phase transforms and
       the accumulator's reads
     - under 1%
   * - spectrum sums, both ports
     - the accumulator's pass in every 128th block, and host readout
     - under 1%

The zoom pins therefore see about a fifth of the edges that they see in
the base, and the phase history and spectrum pins almost none.

Clock tree
~~~~~~~~~~

In this revision every clock gate keeps the tree below it, and no gate
is split into copies (``clock_gate_split_sinks`` is 0, as in the base).
The speed grade and the compact derivative instead split each gate of the
sample clock with more than 20 registers into copies near its registers.
With copies, the free-running tree must reach every copy in every cycle,
so a gate that is closed in most cycles no longer stops the buffers below
it. The 16 SRAM port gates each drive one macro pin and have no tree
below them.

Four-slot derivative
--------------------

``hampi_pna_s4`` is the power recovery revision's RTL with ``TONE_SLOTS``
at 4, so ``NCOS`` is 8. Every unit keeps its ports, and the widths that
follow the parameter become:

.. list-table::
   :header-rows: 1

   * - Port
     - Units
     - Width at 4 slots
   * - ``word_p1``, ``word_p2``
     - ``mixdec``, ``unwrap``
     - 8 x 32
   * - ``epoch_p1``, ``epoch_p2``
     - ``mixdec``, ``unwrap``
     - 8 x 2
   * - ``slope``
     - ``unwrap``, ``bfly``
     - 4 x 2 x 24
   * - ``unlock``
     - ``unwrap``, ``hostif``
     - 4

The NCO fields (``tt_nco``, ``rt_nco``, ``est_nco``, ``sn_nco``) keep
their 4 bits and carry 0 to 7, and every memory address keeps its 9 bits
with bit 8 at 0. Synthesis therefore warns that reads indexed by these
fields in ``mixdec_nco_bank`` and ``unwrap`` can pass the end of their
8-entry vectors. No unit produces such an index, so you can expect these
warnings. ``bfly`` samples ``tone_slope`` for tone ``transform[2:0]`` in
every cycle, and during the zoom transforms, where ``transform`` reaches
7, that read passes the end of ``slope`` and the simulator gives x. Only
the value sampled in a phase transform is used.

256-word SRAM wrapper
~~~~~~~~~~~~~~~~~~~~~

``sram_256x32`` takes the place of ``sram_512x32`` at all eight memories.
It has the power recovery revision's wrapper ports, ``test_en`` and
``rst_n`` included, the parameter ``PORT0_READ``, and 9-bit addresses, of
which it passes bits 7:0 to the macro. Its read registers sit beside the
macro as before. The port clock gates, their enables and the registers
``p0_close_q`` and ``p1_close_q`` are those of the power recovery
revision, under the same instance names (see SRAM port clock gates).

The 1 kbyte macro's netlist drives each port's wordline from its
inverted clock and the select latched at the last rising edge, as the
2 kbyte macro's does, so a stopped clock would again leave the last row
open (see the run record Four-slot RTL at first synthesis). The edge
after each select is therefore kept.

The wrapper holds the six assertions of the power recovery revision and
two more, which check that no access reaches past the macro's 256 words.
They are disabled while ``rst_n`` is low or unknown, as the others are.

.. list-table::
   :header-rows: 1

   * - Sampled at
     - Holds that
     - Message on failure
   * - every rising edge of ``clk``
     - if ``p0_en`` is high, ``p0_addr[8]`` is 0
     - ``port 0 address N is beyond the macro's 256 words``
   * - every rising edge of ``clk``
     - if ``p1_en`` is high, ``p1_addr[8]`` is 0
     - ``port 1 address N is beyond the macro's 256 words``

Host sum reads
~~~~~~~~~~~~~~

``xspec`` holds ``BINS`` = 64 x ``TONE_SLOTS`` sums, 256 at 4 slots, while
the host's index ``hr_addr[8:0]`` still runs to 511. The unit compares the
index with ``BINS`` (``host_in_range``) ahead of the collision compare,
and ``collide`` takes ``host_in_range`` as a term. A read of an index from
256 up sets ``host_zero`` instead of ``xs1_en``, so port 1 is not selected
and its gate passes no edge. ``hr_ack`` follows in the same cycle as for a
read that does not wait, with ``hr_data`` at 0. Without the early decode
the macro would take bits 7:0 of such an index, so the read would return
word ``i - 256`` and wait on its write.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Index below 256
     - Index below 256, meeting the accumulator's write
     - Index from 256 up
   * - ``t``
     - ``hr_req``
     - ``hr_req``, ``collide``
     - ``hr_req``
   * - ``t + 1``
     - ``xs1_en``
     - ``host_wait``
     - ``host_zero``
   * - ``t + 2``
     - ``host_data``
     - ``xs1_en``
     - ``host_data``
   * - ``t + 3``
     - ``hr_ack``, sum from the read register
     - ``host_data``
     - ``hr_ack``, ``hr_data`` = 0
   * - ``t + 4``
     -
     - ``hr_ack``, new sum from the read register
     -

``collide`` is high in at most every other cycle, because the accumulator
writes only in even cycles, so a read waits once at most.

Port duty at four slots
~~~~~~~~~~~~~~~~~~~~~~~

Over two blocks (16,384 cycles) the zoom ports carry half the base's
accesses:

.. list-table::
   :header-rows: 1

   * - Port
     - Selected for
     - Cycles in two blocks
   * - zoom bank, port 0
     - 256 mixer writes in the filling block and 1,536 butterfly
       write-backs in the processing block
     - 1,792 (10.9%)
   * - zoom bank, port 1
     - 1,536 butterfly reads and the estimator's read-backs in the
       processing block
     - about 1,548 (9.5%)
   * - phase history and spectrum sums, both ports
     - as in the power recovery revision
     - under 1%

The mixer writes the points of all 8 NCOs in consecutive cycles, and the
butterfly's reads and write-backs run for a stage at a time, so the edge
after each run adds only about 5% to a zoom pin's edges.
