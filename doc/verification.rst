Verification
============

The top-level testbench ``hampi_pna_tb`` drives ``hampi_pna`` only through
its ports. It streams the reference model's input beats, plays the host
writes that go with them, takes the phase stream and compares every word
with the model, reads the spectrum sums over AHB-Lite and compares every
sum. Around that it checks the register map, the bridge between the clock
domains, the resets, a stopped sample clock and the interrupt. Every
number that it checks against is taken from the specification and the
interface description, or from the model's vectors.

The design stands once, as ``dut``, with its default ``TONE_SLOTS`` of 8.
The testbench never overrides a parameter, never reaches inside the design,
uses no DPI and writes no file.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/hampi_tb_pkg.sv``
     - register offsets, reset values, block figures, the shared failure
       count
   * - ``tb/hampi_pna_tb.sv``
     - clocks, resets, the design, the case loader, the fabric edge count
       of each address phase and every run
   * - ``tb/ahb_master.sv``
     - AHB-Lite master: single, pipelined, burst, idle and busy transfers,
       and wait states from another slave. It drives ``hready`` as the
       bus's HREADY, which is the slave's ``hreadyout`` while the slave
       holds a data phase and high on an idle bus.
   * - ``tb/ahb_checker.sv``
     - the two-cycle ERROR response, ``hreadyout``, ``hresp``, ``hrdata``
       and ``irq`` moving only on ``fab_clk`` edges, and the fabric
       domain's reset and release
   * - ``tb/stream_driver.sv``
     - one input beat every 16 cycles, held while ``s_axis_tready`` is low
   * - ``tb/stream_checker.sv``
     - ``s_axis_tready``, ``ph_valid`` and ``ph_data`` moving only on
       ``samp_clk`` edges, and the sample domain's release
   * - ``tb/phase_monitor.sv``
     - ``ph_ready`` (always, random or held), word comparison, block times
   * - ``tb/pending``
     - the open misses

Running it
----------

The sign-off command builds the testbench with Verilator and runs it once
for each entry below, from the repository's root, with ``+period_ns`` of
the sample clock added last. Each run prints its progress, ends with
``BENCH PASS`` only when every check passed, and otherwise with
``BENCH FAIL`` and the first failure. A watchdog ends every run.

.. code-block:: none

   +test=workload  +test=regs  +test=tracking
   +test=holdoff   +test=resets  +test=clockstop
   +test=search_distance  +test=reset_transfers

The speed grade, the power recovery revision and the metal stepping run
the same entries. The metal stepping's bench (``compact_m1/design.json``,
which defines ``HAMPI_TB_METAL_STEPPING``) adds two runs::

   +test=lock_quarter  +test=lock_midblock

The four-slot derivative's bench (``s4/design.json``) defines
``HAMPI_TB_DESIGN_REVISION`` as 2, which expects ``ID`` 0x4850_0200 and
four tone slots, and runs each kind of run on a case generated at four
slots, with one run of its own::

   +test=workload +case=s4_workload   +test=regs +case=s4_constant
   +test=tracking +case=s4_tracking   +test=holdoff +case=s4_short
   +test=resets +case=s4_short        +test=clockstop +case=s4_short
   +test=sum_index +case=s4_workload
   +test=search_distance +case=s4_search_distance +distance_start=173
   +test=reset_transfers +case=s4_short

``+distance_start`` sets the cycle of block 2 at which the search distance
run starts its ``CONFIG`` writes (181 unless given). The derivative's
window runs on its own schedule, so it takes 173.

The workload run must stay first, because sign-off takes the power
activity from the first run whose name holds ``workload``. The cases and
the derivative's runs are described in ``runs/s4-testbench.rst``.

The commands that run the same testbench in the project's own simulator
are kept in ``tools/``.

Verilator inlines every task call, and a task that waits can't be split
into smaller C++ functions. The register accesses, the AHB-Lite transfer
loop and the printing of failures therefore each run in one process of
their own, and a call only posts its request and waits. This keeps the
largest generated file at 1.6 MB and the build at about 20 s, where one
inlined copy per call took a 10.5 MB file and about 7 minutes.

Each run takes its vectors from a fixed case. ``+case=NAME`` replaces that
case with another one from ``tests/cases/``. You can build the testbench
for a four-slot design with the define ``HAMPI_TB_TONE_SLOTS=4``, which
sets the parameter of ``dut`` in that build alone, and run it with
``+case=slots4``. The runs read ``tone_slots`` from the case and adapt the
words per block and the tone table. At four slots the ``short`` and
``slots4`` cases are too short for ``test=holdoff`` to overflow the FIFO,
and ``slots4`` loses no lock, so that run and ``test=tracking`` fail there
by design. ``test=regs``, ``test=resets`` and ``test=clockstop`` serve.

Clocks and timing
~~~~~~~~~~~~~~~~~

``samp_clk`` runs at ``+period_ns`` (12.207 ns unless given) from 1.7 ns,
and ``fab_clk`` at 20 ns from 3.3 ns, so the two have a non-integer ratio
and no common edge. Both resets are low from time zero, so no output is
judged before a reset has acted. Inputs are driven at falling edges and
outputs are sampled at falling edges, which keeps the testbench valid on a
netlist without delays. ``scan_en``, ``scan_mode`` and ``scan_in`` are held
at 0.

The minimum reset length is 8 cycles of each clock. The testbench holds a
reset for 8 times the longer period plus 0.25 ns, which is 160.25 ns at the
nominal clocks.

The AHB-Lite master has its own reset, which follows ``fab_rst_n``, so the
master abandons its transfers as a fabric reset falls.
``test=reset_transfers`` holds it out of reset, so that transfers are
addressed and left waiting while the slave is in reset. The testbench
counts ``fab_clk`` edges from the rise of the ``fab_rst_n`` pin (edge 1 is
the first rising edge after it, edge 0 stands for an address phase taken
while the pin is low) and notes the edge of each address phase, so that
every transfer around a fabric reset is judged by that edge.

Vectors
~~~~~~~

The model writes each case into ``tests/cases/NAME/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``case.txt``
     - ``beats``, ``tone_slots``, ``words``, ``passes`` and a description,
       and in a case with a second list of words ``alternate_block`` and
       ``alternate_search``
   * - ``stim.hex``
     - one beat of ``s_axis_tdata`` a line
   * - ``host.txt``
     - ``BEAT ADDR DATA`` a line: the write is issued when beat ``BEAT`` is
       next, and writes at beat 0 end before the first beat
   * - ``phase.hex``
     - the phase words in output order
   * - ``phase_alt.hex``
     - the phase words in output order with the search distance
       ``alternate_search`` in the window of block ``alternate_block``
   * - ``sums1.hex``
     - ``RE IM`` of each sum after the first pass, in index order, for a
       case with more than one pass
   * - ``sums.hex``
     - ``RE IM`` of each sum after the last pass, in index order

A beat that the testbench must hold past its slot counts as dropped.

Runs
----

Times are processor seconds of each run in Verilator on the RTL, from the
sign-off command's bench check. The six timed runs take 34 s together, and
the workload run takes most of that. A run without a time has not been
timed there.

.. list-table::
   :header-rows: 1
   :widths: 12 50 24 8

   * - Run
     - What it checks
     - Covers
     - Time
   * - ``test=workload``
     - The ``workload`` case at full input rate: 257 blocks, two whole
       series in one stream and the windows that run their phase
       transforms. Every phase word is compared. Before the first pass it
       reads every sum, and during each pass it reads sums at the words
       that the accumulator is reaching, each of which must equal its old
       or its new value, and it looks for the pass-busy bit. After the
       first pass, while the second series runs, every sum must equal the
       model's sums after one pass and ``SERIES`` must read 1. The second
       series' first phase history entry arrives while the first series'
       transforms run, so it waits in the holding registers. The second
       pass adds to the first one's sums, and afterwards every sum must
       equal the model's sums after two passes and ``SERIES`` must read 2. It checks the done
       interrupt, ``STATUS``, ``BLOCKS``, ``LOST``, and that a start
       command sets start pending. A start command followed by a fabric
       reset must leave one start pending. A sample reset must keep every
       sum. The run prints ``block_cycles``, ``samples_dropped`` and
       ``transform_window_cycles``, and its activity serves for power.
     - OP-1, OP-3, OP-4, OP-5, second review case 2
     - 27.3 s
   * - ``test=regs``
     - ``ID`` without wait states, every reset value, tone table
       readback, ``CONFIG`` and ``IRQ_ENABLE`` fields, writes to read-only
       and write-one-to-clear registers and to the sums, 13 unmapped
       offsets, ignored address bits 1:0, ERROR for byte, halfword and
       doubleword sizes with no effect, back-to-back transfers, an INCR4
       burst with a busy cycle, an idle transfer and an address phase held
       while another slave stalls the bus. Then a sample reset, which must
       discard the tone table writes still pending, and the ``constant``
       case, word for word, and ``BLOCKS`` after its four blocks. With
       every tone word at its reset value 0, its DUT input puts the real
       part of each zoom point exactly 8 below a rounding step, so the
       peak bin lies on the imaginary axis, and its reference input brings
       each point's sum near a rounding step with a pattern of eight
       samples. A one added to each mixer
       product, a changed bit of the decimator's sums or a CORDIC that
       folds a real part of 0 then changes the phase words.
     - register map, mixer and CORDIC rounding
     - 0.5 s
   * - ``test=tracking``
     - The ``tracking`` case with ``ph_ready`` low 40% of the time: steady
       tones 3 and 6 kHz off their table entries, a ramp, a step, a jump
       that loses lock, a table rewrite in mid-stream and a weak tone beside
       a strong one. Every word is compared, the unlock bit among them. Late
       in the case the stream is held off until one block is lost, and the
       words must then skip exactly ``LOST`` words. With every enable clear
       ``irq`` must stay low. ``STATUS`` loss-of-lock bits must equal the
       slots that the words flag. Then ``irq`` must follow each enable
       alone, stay high while any enabled source remains, ignore a write of
       zeros, and fall when the last source is cleared. ``LOST`` and its
       status bit clear apart.
     - OP-2, LM-5, second review cases 1 and 3
     - 1.8 s
   * - ``test=holdoff``
     - The ``short`` case with ``ph_ready`` held low until the block after
       the phase FIFO overflows. The words that come out must be the first
       32 and then the rest in order, with exactly one gap as long as
       ``LOST`` (16). ``STATUS``, ``IRQ_STATUS`` and ``irq`` are checked
       and cleared. Then, with the ``short`` stream repeating, it writes
       ``TONE_REF[2]`` (NCO 10) by turns with the words of reference slots
       3 and 2, each time with ``samp_clk`` stopped on a chosen cycle
       around a block boundary, so that the write crosses the bridge on a
       fixed edge after the restart. The frequency in NCO 10's word for
       that block shows which boundary loaded the write, and a bisection
       over stop cycles -5 to 4 from the block's first beat slot finds the
       last cycle that the boundary still takes. NCO 10 has a pending
       retune when the write arrives. No word may carry the unlock flag,
       since a block first mixed with a new table word starts a new track.
     - phase stream, tone table writes at a block boundary
     - 1.5 s
   * - ``test=resets``
     - With the stream running and words taken at random, each reset
       alone at its minimum length in every cycle of a bridge read and of a
       bridge write and a few cycles beyond, asserted in both halves of a
       fabric cycle, after odd and even access counts. A sample reset must
       end a waiting access with ERROR (or OKAY with the right data if the
       acknowledge was already on its way) and return every register to its
       reset value. A fabric reset must leave ``CONFIG`` and the tone table
       as they were, but for the write in flight, which may be old or new.
       Each is followed by an access addressed on the first fabric edge
       after the reset ends, or on the second when the reset ends in the
       low half of a fabric cycle. After a sample reset this is an ``ID``
       read, which must end OKAY with the ID. After a fabric reset it is an
       ``ID`` read in every other step and a ``CONFIG`` read or write in
       the rest, which is taken before edge 4 and so must end with ERROR
       on edge 5. The ``CONFIG`` read after it must be served and show the
       write not performed. Then both resets together, with the same
       ``ID`` or ``CONFIG`` access right after them, which must end with
       ERROR, and a tone write behind it that must be served, accesses
       during a sample reset (``ID`` OKAY, others ERROR), a ``LOST`` clear
       and an ``IRQ_STATUS`` clear followed by a fabric reset (a repeated
       write would clear them again), each with ``irq`` high as the reset
       falls, so that ``irq`` must fall with it and return on the fourth
       fabric edge after the release. Finally both resets, an ``ID`` read
       right after them that must end with ERROR, and the ``short`` case
       word for word. The response after every fabric reset is judged as
       described under `Response after a fabric reset`_.
     - LM-2, second review case 4
     - 2.4 s
   * - ``test=clockstop``
     - The ``short`` case with ``samp_clk`` stopped for 200 fabric cycles
       in its second block. A write must wait 64 cycles and end with
       ERROR, then a read and a write must end with ERROR at once while
       ``ID`` answers. The clock restarts at an eighth of its rate, and
       accesses must end with ERROR until the late acknowledge returns. The
       timed-out write may have landed, the refused one must not have. A
       write, a read and a write on the slow clock must end OKAY, then the
       tone table must hold the case's words and every phase word must
       match.
     - LM-1
     - 0.5 s
   * - ``test=search_distance``
     - The ``search_distance`` case. Every NCO word is
       ``(k mod TONE_SLOTS) << 28``, each channel carries a line 10.3 zoom
       bins above every word (amplitude 3,000) and one 3.2 bins below
       (1,200), and ``CONFIG`` holds D = 12. From cycle 181 after the first
       beat of block 2, ``CONFIG`` is written with 5 and 12 by turns, back
       to back, until every estimate of block 1 has come out, so D changes
       about every 13 cycles while each last zoom stage of that window is
       written back. The start puts one change between the snoops of NCO
       0's bins 10 and 11. Each transform must use one D, so every NCO's
       words must all equal the model's words with D = 12 throughout or
       all those with D = 5 in block 1's window. NCO 0's word of block 1
       is printed with its D. A search that drops bin 10 and keeps bin 11
       gives frequency 0x054000, which neither list holds. ``STATUS``
       loss-of-lock bits must equal the slots that the words flag, and
       ``CONFIG`` must read 12 after the writes.
     - search distance held per transform
     -
   * - ``test=reset_transfers``
     - Transfers addressed around a fabric reset with the master kept out
       of reset. A ``CONFIG`` write or read left waiting as ``fab_rst_n``
       falls, in each cycle of the transfer, must end with ERROR on edge 5,
       and a write may have taken effect. One that ended before the reset
       must have been served. Single transfers, each in a reset of its own:
       a ``CONFIG`` write of 0x10 addressed while ``fab_rst_n`` is low, and
       a ``CONFIG`` write of 8, an ``ID`` read and a ``CONFIG`` read
       addressed on each of edges 1, 2 and 3. Each must end with ERROR on
       edge 5, and ``CONFIG`` must keep its value. Then a write of
       ``TONE_DUT[0]`` = 0x11 on edge 3 with a ``CONFIG`` write of 7 right
       behind it. The tone write must end with ERROR and leave the entry
       unchanged, the ``CONFIG`` write is taken on edge 5 and must be
       served, and ``CONFIG`` must never read 0x11. Last, a ``CONFIG``
       write on edge 5, a ``CONFIG`` read on edge 6 and an ``ID`` read on
       edge 5 without wait states are served normally. The response after
       every fabric reset is judged as described under `Response after a
       fabric reset`_.
     - AHB-Lite transfers around a fabric reset
     -

   * - ``test=sum_index``
     - On the four-slot derivative only. The first series of
       ``s4_workload``, with the sample clock locked to three fabric
       cycles before the pass. Sixteen reads of ``SUM_RE`` and ``SUM_IM``
       at 256 and up, each issued in the cycle of the accumulator's write
       of the word it would alias, must read 0 after 28 wait states, and
       the aliased word's own read in that cycle must wait 31 and return
       the model's sum. After the pass all 512 sums are compared.
     - S4-C1
     -
   * - ``test=lock_quarter``
     - On the metal stepping only. ``LOCK_QUARTER`` resets to 0, reads back
       in ``CONFIG[8]``, survives a fabric reset and is cleared by a sample
       reset. The ``lock_quarter`` case must flag the 4 kHz step, and after
       a sample reset the ``lock_quarter_clear`` case, the same stimulus
       with the bit clear, must not; a quarter bin must flag a slot that
       half a bin does not.
     - MS-1
     - 2.9 s
   * - ``test=lock_midblock``
     - On the metal stepping only. The ``lock_midblock`` case, whose
       ``CONFIG`` writes are timed against the phase stream to land after
       the DUT word of slot 5 and before its reference word. The DUT and
       reference words of every slot must carry the same flag in every
       block.
     - MS-5
     - 2.8 s

Checks in every run
~~~~~~~~~~~~~~~~~~~

* An ERROR response takes two cycles, the first with ``hreadyout`` low.
* ``hreadyout``, ``hresp``, ``hrdata`` and ``irq`` move only on a rising
  ``fab_clk`` edge or at the assertion of ``fab_rst_n``. A sample reset
  must never move them between edges.
* ``s_axis_tready``, ``ph_valid`` and ``ph_data`` move only on a rising
  ``samp_clk`` edge or at the assertion of ``samp_rst_n``.
* ``s_axis_tready`` and ``ph_valid`` are low during sample reset, and
  ``hreadyout`` and ``irq`` during fabric reset, after the first half
  cycle. ``irq`` must be low 0.1 ns after ``fab_rst_n`` falls.
* After every release of a reset, ``s_axis_tready`` must rise on the third
  ``samp_clk`` edge and ``hreadyout`` on the fourth ``fab_clk`` edge after
  the pin rises. Each domain leaves reset on the second edge of its own
  clock. ``s_axis_tready`` is a register and follows on the next edge.
  ``hreadyout`` stays low one more cycle, the first cycle of the ERROR
  response that ends every fabric reset. ``irq`` passes two more flops and
  returns on the fourth edge. A release in the same time step as an edge
  is not judged.
* A phase word offered with ``ph_ready`` low stays until it is taken.
* Every AHB-Lite transfer gets a response within 200 cycles.

Response after a fabric reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After every fabric reset the slave gives exactly one ERROR response,
whatever the bus holds. A transfer taken while ``fab_rst_n`` is low or on
edges 1 to 3, an ``ID`` access too, or one left waiting when the reset
fell, ends with it on edge 5 and is not performed (a write already
crossing the bridge may have taken effect). From edge 5 on every transfer
is served. ``test=resets`` and ``test=reset_transfers`` read ``hresp`` and
``hreadyout`` as each edge after the release leaves them, at the next
rising edge or as the next reset falls, and hold them to the following
values. Both must also be low
in the reset, from its second rising edge on.

.. list-table::
   :header-rows: 1

   * - After edge
     - ``hresp``
     - ``hreadyout``
   * - 1 and 2
     - 0
     - 0
   * - 3
     - 1
     - 0
   * - 4
     - 1
     - 1
   * - 5
     - 0
     - 1

A transfer addressed on edge 4 or 5 is answered on its own, so a reset
with one is left unjudged, as is a release in the same time step as a
clock edge. When the next reset falls before edge 5, the edges until then
are judged. Each run prints its counts. At 12.207 ns ``test=resets``
judges 31 resets to edge 5, four of them with no address phase from the
fall of ``fab_rst_n`` to edge 5. ``test=reset_transfers`` judges 31, 22 of
them with no address phase in that time and 6 cut short by the next
reset, and leaves 3 unjudged.

Figures
~~~~~~~

The block rate is taken from the first block's estimates to those of the
last block but one. The window of the block after each series runs the
phase transforms ahead of its zoom transforms, which delays that block's
estimates once without slowing the blocks after it. That delay is checked
as ``transform_window_cycles``, the larger of the two windows, from the
last beat of the block to its last phase word, against the window's
deadline of 8,192 + 128 cycles plus 64 cycles for the mixer's pipeline and
the stream.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value on the RTL
     - Bound
   * - ``block_cycles``
     - 8,192.0
     - 8,192
   * - ``samples_dropped``
     - 0
     - 0
   * - ``transform_window_cycles``
     - 7,820
     - 8,384

Results
-------

Every run passes on the current RTL in Verilator, in the sign-off
command's bench check, and in the project's simulator, which starts from
unknown values in four states. The speed grade's sign-off runs the same
six runs on the grade's RTL with ``+period_ns=10.172``, and all pass, with
the same block rate and transform window (runs G1, G4 and S6). The netlist runs of the sign-off command
have not been made on a current netlist.

The Verilator column gives the sign-off command's bench check. In the
project's simulator ``test=resets``, ``test=search_distance`` and
``test=reset_transfers`` also pass on the RTL of the speed grade (at
10.172 ns), the power recovery revision, the metal stepping and the
four-slot derivative (with its own cases and ``+distance_start=173``).

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator
     - Four-state simulator
   * - ``test=workload``
     - pass
     - pass
   * - ``test=regs``
     - pass
     - pass
   * - ``test=tracking``
     - pass
     - pass
   * - ``test=holdoff``
     - pass
     - pass
   * - ``test=resets``
     - pass
     - pass
   * - ``test=clockstop``
     - pass
     - pass
   * - ``test=search_distance``
     - pass
     - pass
   * - ``test=reset_transfers``
     - pass
     - pass
   * - ``test=lock_quarter``, ``test=lock_midblock`` (stepping)
     - pass
     - pass

Mutants
~~~~~~~

The sign-off command's mutants check, with its default draw, gives the
following.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Survivors
   * - all modules
     - 26 of 30 (one more proved equivalent and replaced)
     - 26
     - 4
   * - control logic
     - 18 of 20
     - 14
     - 2

No test through the ports can catch the survivors below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Mutant
     - Reason
   * - ``u_bfly.write_phase`` never reset
     - The flop follows its input again on the first edge in reset, so at
       most one phase history write of the transform in flight still lands.
       The series restarts after a sample reset and rewrites every entry
       before the next transform reads it.
   * - ``clear[1]`` of ``irq_status`` inverted
     - Bit 1 is the overrun, which the ports can't raise (see below), so
       the bit stays 0 with or without its clear.
   * - ``real_part < 0`` tested as ``real_part < 1`` for the CORDIC's
       ``x``
     - The two differ only at ``real_part`` = 0, where both arms load
       ``x`` with 0. The ``constant`` case drives exactly that value.
   * - ``u_xspec_1.p0_read_q`` stuck at 1
     - The read data register then also loads in cycles after writes and
       idle cycles, but the accumulator takes the old sum only in the cycle
       after its read. The second pass of the workload run adds to every
       sum and passes with it.
   * - control: ``slot == 4`` stuck at 1 in the enable of hold register 4
     - Only the first block of a series can go through the holding
       registers, and every slot writes 0 there, because the unwrapped
       phase restarts at 0 with each series.
   * - control: ``win_busy`` never set in ``bfly``
     - The flag only keeps a new window from starting while the last one
       runs and raises the overrun, and every window ends within its
       deadline at the specified input rate.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the testbench reads it as
follows.

* A ``CONFIG`` write left waiting as ``fab_rst_n`` falls may have taken
  effect or not. The testbench takes the value that ``CONFIG`` then reads
  back as the new reference.
* After a sample reset, an access to a sample-domain register in the first
  fabric cycle may end with ERROR, since the bridge learns of the release
  through its synchronizer, but never with OKAY and wrong data. A register
  access must end OKAY within 40 attempts.
* An access still waiting when ``samp_rst_n`` falls may end OKAY only with
  the right data and only within 4 fabric cycles of the fall, when its
  acknowledge was already crossing.
* ``hreadyout`` and ``irq`` may move at the fall of ``fab_rst_n``, since
  that reset is asserted asynchronously in their own domain.
* ``CONFIG`` written with 31 may read back as 30 or 31. Reserved register
  bits are not checked.
* The phase FIFO holds exactly 32 words. No output register adds a 33rd.
* ``BLOCKS`` counts from the first beat after the sample domain leaves
  reset and reads 0 until 512 beats have been taken.

Not checked
-----------

* The overrun status and interrupt can't be raised through the ports,
  because the mixer takes one beat per 16 cycles and the worst window ends
  within its deadline. They are only seen to stay clear.
* ``LOST`` saturating at 0xFFFF would take 4,096 blocks.
* That each SRAM port has one requester per cycle can't be seen from the
  ports. It is asserted in the RTL.
* Whether a sum read during the pass met the accumulator's write in the
  very same cycle can't be seen from the ports. The workload run reads each
  word until it changes and then jumps ahead to where the accumulator is
  expected, so reads fall within one bridge access of the writes, and each
  must give the old or the new value.
* In the plain RTL run the spectrum SRAMs start at zero, so the first,
  fresh pass can't tell writing from adding there. The mutant runs start
  every memory at all ones and gate simulation at random values, so in
  those the first pass is a fresh pass over old contents. A fresh pass
  over a previous pass's sums would need a third series, another 13 s of
  run time. The start command itself is only seen to set the
  start-pending bit.
* A repeated start command would not show until the next pass, so the
  repeat of a write after a fabric reset is checked on ``LOST`` and
  ``IRQ_STATUS`` instead.
* The cycle in which a zoom transform's last stage starts writing back
  can't be seen from the ports, so the search distance run accepts either
  distance for each transform and checks only that each NCO's words follow
  one of them.
* No bridge transfer is addressed exactly on edge 4 after a fabric reset.
  Such a transfer is served, but it keeps ``hreadyout`` low until it ends,
  and the checker expects the first rise on edge 4.
* No run parks the master on this slave with ``hsel`` high and IDLE
  transfers through a fabric reset: the testbench's idle bus drives
  ``hsel`` low. The ERROR that such an IDLE gets on edge 5 (interface
  description, Resets) follows from the RTL and is not simulated.
* The testbench's bus is ready when idle, so a bus whose ``HREADY`` is
  this slave's own ``hreadyout`` is not modelled. The project's four-state
  run and power-up check cover that bus after power-up (Project checks,
  sections Four-state reset and Power-up from random start states).
* Scan is not exercised. The four-slot design is run from the ``slots4``
  case by a separate build.

Checks seen to fail
-------------------

Each checker was seen to fail once on a bad input, in a copy of the
testbench, of the vectors or of the RTL kept outside the repository. The
failures that the RTL itself shows (see ``tb/pending``) are not repeated here.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Checker
     - Bad input
     - Failure printed
   * - phase words
     - bit 0 of word 5 of the ``short`` case flipped
     - ``phase word 5 at cycle 9942: expected 05217ff0564d ... seen
       05217ff0564c``
   * - spectrum sums
     - bit 4 of ``SUM_RE[100]`` of the ``workload`` case flipped
     - ``after the pass: SUM_RE[100] (tone 1, bin 37) expected ffffffef,
       seen ffffffff``
   * - sums read during the pass
     - the recorded old sums changed in bit 0
     - ``SUM_RE[0] read during the pass is 00000000, neither old 00000001
       nor new 000021ba``
   * - loss-of-lock bits
     - unlock flag set on word 0 of the ``tracking`` case
     - ``STATUS loss-of-lock bits are 08, the phase words flag slots 09``
   * - register values
     - ``ID`` expected as 0x4850_0101
     - ``ID reads 48500100 with 0 wait states``
   * - ``LOST`` and the gap
     - the FIFO depth taken as 31 words
     - ``LOST reads 0, expected 1``
   * - bridge timeout
     - the timeout taken as 60 cycles
     - ``write timed out after 65 wait states, expected 60``
   * - ``irq`` against the enables
     - the expected level inverted
     - ``irq is 0, expected 1 with only source 0 enabled``
   * - repeated write after a fabric reset
     - a second ``LOST`` clear after the reset
     - ``LOST reads 0 after a fabric reset that followed its clearing``
   * - block rate
     - the bound moved to 8,193 to 8,194 cycles
     - ``mean of 8192.0 cycles between blocks of estimates, expected 8192``
   * - fabric output edges
     - ``hreadyout`` delayed by 3 ns into the checker
     - ``hreadyout moved at 636300, not on a fabric clock edge``
   * - two-cycle ERROR
     - ``hresp`` masked with ``hreadyout`` into the checker
     - ``ERROR response without its first, waiting cycle``
   * - sample output edges
     - ``ph_valid`` delayed by 2 ns into the checker
     - ``ph_valid moved at 138912428, not on a sample clock edge``
   * - stream quiet in reset
     - ``s_axis_tready`` and ``ph_valid`` forced high in sample reset
     - ``s_axis_tready high during sample reset``, ``ph_valid high during
       sample reset``
   * - reset release edges
     - the expected edges taken as 2 for ``s_axis_tready`` and 5 for
       ``hreadyout``
     - ``s_axis_tready rose on sample edge 3 after the reset pin, expected
       2``, ``hreadyout rose on fabric edge 4 after the reset pin, expected
       5``
   * - ``irq`` in fabric reset
     - ``irq`` delayed by one ``fab_clk`` edge, without reset, into the
       checker
     - ``irq still high 0.1 ns after fab_rst_n fell``
   * - ``irq`` after fabric reset
     - the expected edge taken as 5
     - ``irq returned on fabric edge 4 after the reset pin, expected 5``
   * - table write sweep range
     - the sweep's last stop cycle taken as -2
     - ``table writes between cycles -5 and -2 of a block are loaded at
       one boundary``
   * - unlock flag after table writes
     - the RTL with NCO 10's pending word clocked on the falling edge, a
       mutant of the sign-off command
     - ``1 words flagged unlocked after table writes near a block
       boundary``
   * - watchdog
     - the ``tracking`` run given 3,000 cycles
     - ``BENCH FAIL: watchdog expired after 36621 ns in test tracking``
   * - words of two distances
     - bit 0 of NCO 0's word of block 1 flipped in ``phase.hex`` of the
       ``search_distance`` case
     - ``phase word 16 is 20052650489b ... neither 20052650489a ... with
       D = 12 nor 30fe6610cd27 ... with D = 5 in block 1``
   * - one distance for each NCO
     - NCO 0's words of block 1 exchanged between ``phase.hex`` and
       ``phase_alt.hex``
     - ``the words of NCO 0 follow neither distance throughout``
   * - search distance held per transform
     - ``toneest.sv`` screening each bin against the live ``CONFIG``
       value
     - ``phase word 16 is 200540002e9a (block 1, channel 0, slot 0,
       unlock 0, freq 054000, phase 2e9a), neither ...``
   * - second list of words
     - a bit of ``phase_alt.hex`` flipped, for ``gen_cases.py --check``
     - ``search_distance/phase_alt.hex differs from the regenerated file``
   * - transfers after a fabric reset
     - ``hostif_ahb.sv`` raising ``hreadyout`` on edge 3 and ending a
       transfer taken in reset with OKAY
     - ``write of 10 to 0004 after a fabric reset taken on fabric edge 0
       ended OKAY with 00000000 on edge 4``, ``CONFIG read waiting at a
       fabric reset in cycle 2 of a CONFIG read (step 11) ended OKAY with
       00000000 on fabric edge 4, expected ERROR on edge 5``, and in
       ``test=resets`` ``write of 17 to 0004 in the second cycle after a
       fabric reset in cycle 2 of a read (step 23) taken on fabric edge 2
       ended OKAY``
   * - response after a fabric reset, ``ID`` before edge 4
     - ``hostif_ahb.sv`` of commit 901d0fe, which tracks the data phase
       it owns through a fabric reset and answers ``ID`` from it
     - ``test=reset_transfers``: 21 failures, first ``after fabric edge 3
       of a reset hresp=0 hreadyout=0, expected hresp=1 hreadyout=0``, and
       ``read of 0000 after a fabric reset taken on fabric edge 1 ended
       OKAY with 48500100 on edge 5``. ``test=resets``: 50 failures.
