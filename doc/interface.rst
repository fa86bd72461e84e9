Hampi-PNA interface
===================

This guide gives what you see at the ports and registers of ``hampi_pna``:
the port list, the register map, the phase word and the number formats,
the resets, and the outcome wherever two requests meet on one address or
resource. The arithmetic behind the words is in the specification
(doc/spec.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``samp_clk``
     - in
     - 1
     -
     - sample clock, 81.92 MHz
   * - ``samp_rst_n``
     - in
     - 1
     - async
     - sample domain reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - ``samp_clk``
     - DUT I [15:0], DUT Q [31:16], reference I [47:32], reference Q
       [63:48]
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``samp_clk``
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``samp_clk``
     - low in reset or when the input FIFO is full
   * - ``ph_data``
     - out
     - 48
     - ``samp_clk``
     - phase word
   * - ``ph_valid``
     - out
     - 1
     - ``samp_clk``
     - phase word valid
   * - ``ph_ready``
     - in
     - 1
     - ``samp_clk``
     - phase word accepted
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 50 MHz
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - fabric domain reset, active low
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``,
       ``hready``
     - in
     -
     - ``fab_clk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - ``fab_clk``
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``fab_clk``
     - interrupt, active high level
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - static
     - scan mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - both
     - scan chain inputs, chains 0 to 6 on ``samp_clk``, 7 on ``fab_clk``
   * - ``scan_out``
     - out
     - 8
     - both
     - scan chain outputs

Every output is driven by a register, and every input that switches is
captured by a register at the port.

Sample stream
~~~~~~~~~~~~~

A beat is taken on a rising edge of ``samp_clk`` with ``s_axis_tvalid`` and
``s_axis_tready`` both high. The specified rate is one beat every 16
cycles. The mixer takes at most one beat every 2 x ``TONE_SLOTS`` cycles
(16, or 8 in ``hampi_pna_s4``, whose blocks then shorten to 4,096 cycles).
The input FIFO's four entries hold the beat being mixed and up to three
early ones, and ``s_axis_tready`` falls as the third early beat is taken.
No beat that was accepted is ever dropped.

Phase stream
~~~~~~~~~~~~

Each estimate is sent as one 48-bit word, with the usual valid and ready
handshake. The words of one block come in NCO order, the DUT slots first.
The stream leaves through a 32-word FIFO. When the FIFO is full, a new
estimate is dropped, counted in ``LOST`` and flagged in ``STATUS`` and
``IRQ_STATUS``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - ``phase``
     - phase at the block's first sample, 2^16 units = one turn
   * - 39:16
     - ``freq``
     - frequency estimate ``f[31:8]``, 2^24 units = 5.12 MHz
   * - 42:40
     - ``slot``
     - tone slot
   * - 43
     - ``channel``
     - 0 for the DUT channel, 1 for the reference channel
   * - 44
     - ``unlock``
     - the frequency moved by more than the loss-of-lock threshold since
       the last block: half a zoom bin, or a quarter with ``LOCK_QUARTER``
       set in ``hampi_pna_compact_m1``
   * - 47:45
     - ``block``
     - block index, low three bits

AHB-Lite slave
--------------

The slave takes 32-bit word transfers (``hsize`` = 2). A transfer of any
other size ends with an ERROR response and has no effect. ``haddr[1:0]``,
``hburst`` and ``hprot`` are ignored. Bursts are served as single
transfers. ``ID`` answers with no wait state. Every other register lives in
the sample domain and is reached through the bridge: ``hreadyout`` stays
low while the access crosses, and the response is OKAY once the sample
domain has acknowledged it. An ERROR response takes two cycles, as AHB-Lite
requires. ``hready`` must be the bus's HREADY, which is high on an idle
bus.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - by revision
     - identification, in the fabric domain (see Identification)
   * - 0x0004
     - ``CONFIG``
     - RW
     - 0x0000_0004
     - peak search distance and loss-of-lock threshold (see CONFIG
       fields)
   * - 0x0008
     - ``COMMAND``
     - WO
     - 0
     - [0] write 1 to start a measurement: the next accumulator pass is
       fresh. Reads 0.
   * - 0x000C
     - ``STATUS``
     - RO, W1C
     - 0x0000_0002
     - [0] pass busy (RO), [1] start pending (RO), [2] overrun (W1C), [3]
       estimates lost (W1C), [15:8] loss of lock per slot (W1C)
   * - 0x0010
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] pass done, [1] overrun, [2] estimates lost, [3] loss of lock
   * - 0x0014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [3:0] enables of the ``IRQ_STATUS`` bits
   * - 0x0018
     - ``SERIES``
     - RO
     - 0
     - [15:0] passes summed since the last fresh pass, including it
   * - 0x001C
     - ``LOST``
     - RO, write clears
     - 0
     - [15:0] estimates lost at the full FIFO, saturating at 0xFFFF
   * - 0x0020
     - ``BLOCKS``
     - RO
     - 0
     - [15:0] blocks completed by the mixer since reset, wrapping
   * - 0x0040 + 4s
     - ``TONE_DUT[s]``
     - RW
     - 0
     - frequency word of DUT slot ``s`` (NCO ``s``)
   * - 0x0060 + 4s
     - ``TONE_REF[s]``
     - RW
     - 0
     - frequency word of reference slot ``s`` (NCO ``s + TONE_SLOTS``)
   * - 0x1000 + 4i
     - ``SUM_RE[i]``
     - RO
     - none
     - real spectrum sum, ``i = 64 t + k - 1`` for tone ``t`` and offset
       bin ``k``
   * - 0x1800 + 4i
     - ``SUM_IM[i]``
     - RO
     - none
     - imaginary spectrum sum, same index

Slots at or above ``TONE_SLOTS`` read 0 and ignore writes. Other offsets
read 0 and ignore writes, with an OKAY response. They are decoded in the
sample domain, so they end with ERROR whenever a sample-domain register
would. A write to a read-only register or field is ignored with an OKAY
response. ``irq`` is high while any enabled ``IRQ_STATUS`` bit is set. It
reaches the pin through a synchronizer, two to three fabric cycles after
the status changes.

A tone table write is loaded into its NCO at the next block boundary (see
the specification, Frequency words and retunes). Reading ``TONE_DUT`` or
``TONE_REF`` returns the last value written, not the tracked frequency.

Identification
~~~~~~~~~~~~~~

``ID[31:16]`` reads 0x4850, ``ID[15:8]`` gives the design revision and
``ID[7:0]`` the metal stepping.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID``
   * - ``hampi_pna``, ``hampi_pna_eco``, ``hampi_pna_fast``,
       ``hampi_pna_compact``, ``hampi_pna_lp``
     - 0x4850_0100
   * - ``hampi_pna_compact_m1``
     - 0x4850_0101
   * - ``hampi_pna_s4``
     - 0x4850_0200

CONFIG fields
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Description
   * - 4:0
     - ``D``
     - 4
     - peak search distance in zoom bins. Values above 30 act as 30. Each
       zoom transform's peak search uses the ``D`` held as its last stage
       starts writing back, so a write that lands later applies from the
       next transform.
   * - 8
     - ``LOCK_QUARTER``
     - 0
     - in ``hampi_pna_compact_m1``, 1 flags loss of lock above a quarter
       zoom bin (2.5 kHz) and 0 above half a bin (5 kHz). The block in
       progress keeps the threshold that it started with (see the
       specification, Loss-of-lock threshold). In every other revision the
       bit reads 0 and writes to it are ignored.

The other bits are reserved. Write them as 0 and ignore them on reads.

Four-slot derivative
--------------------

``hampi_pna_s4`` runs ``TONE_SLOTS`` at 4. Its ports and register offsets
are the base's, and what you see differs only where the slot count
shows:

.. list-table::
   :header-rows: 1

   * - Item
     - At 4 slots
   * - Phase stream
     - 8 words a block in NCO order, DUT slots 0 to 3 and then reference
       slots 0 to 3. ``slot`` (bits 42:40) carries 0 to 3, so bit 42 is 0.
   * - ``TONE_DUT[s]``, ``TONE_REF[s]``
     - slots 0 to 3 are NCOs ``s`` and ``s + 4``. Slots 4 to 7 (0x0050 to
       0x005C and 0x0070 to 0x007C) read 0 and ignore writes.
   * - ``STATUS``
     - [11:8] loss of lock of slots 0 to 3 (W1C). [15:12] read 0 and
       ignore writes.
   * - ``SUM_RE[i]``, ``SUM_IM[i]``
     - ``i = 64 t + k - 1`` for tones 0 to 3, so the sums are indices 0 to
       255 (0x1000 to 0x13FC and 0x1800 to 0x1BFC). Indices 256 to 511
       (0x1400 to 0x17FC and 0x1C00 to 0x1FFC) read 0 with an OKAY
       response.
   * - ``ID``
     - 0x4850_0200 (see Identification)

A read of an index from 256 up takes as long as a read below 256 that
does not wait. It never returns word ``i - 256`` and never waits for the
accumulator's write of that word.

Resets
------

Each reset must be held low for at least 8 cycles of ``samp_clk`` and 8
cycles of ``fab_clk`` (160 ns with both clocks running). That is long
enough for the reset synchronizer of each domain and for the foreign
reset's synchronizer in the other domain, whose clear must be seen before
the reset ends.

.. list-table::
   :header-rows: 1

   * - Reset
     - Sample domain
     - Fabric domain
   * - ``samp_rst_n`` alone
     - every register with a reset returns to its reset value,
       ``s_axis_tready`` is low, the phase FIFO empties, the block index
       restarts at 0 with the next beat, the spectrum SRAMs keep their
       contents
     - the bridge's fabric half is cleared: a pending access ends with
       ERROR unless the sample domain has already answered it (see Where
       requests meet), and every access to a sample-domain register ends
       with ERROR until the sample domain has left reset. ``ID`` still
       answers OKAY.
   * - ``fab_rst_n`` alone
     - the bridge's sample half is cleared: a request in flight is dropped
       or completed, and its acknowledge is never seen as a new one.
       Registers, tone table and data path keep running.
     - the AHB-Lite slave holds ``hreadyout`` low and ends a transfer
       left waiting with ERROR after the reset (see below), ``irq`` is low
       until the synchronizer passes the level again
   * - both
     - as above
     - as above, and the order of release decides whether the first
       sample-domain access is served (see below)

The bridge's held address, write data and read data registers have no
reset. Each domain leaves reset two cycles of its own clock after its pin
rises, through its reset synchronizer. ``s_axis_tready`` and ``ph_valid``
stay low until then.

Edges of ``fab_clk`` are counted from the first rising edge after
``fab_rst_n`` rises (edge 1). After every fabric reset the slave gives one
ERROR response, whatever it held before the reset: ``hresp`` rises on edge
3 with ``hreadyout`` low, ``hreadyout`` rises on edge 4 with ``hresp``
still high, and ``hresp`` falls on edge 5. ``hreadyout`` is low while
``fab_rst_n`` is low. A transfer taken while ``fab_rst_n`` is low or on
edges 1 to 3, or left waiting when ``fab_rst_n`` falls, ends with this
ERROR on edge 5, an ``ID`` access too. It is not performed, while a write
left waiting may already have taken effect. A NONSEQ or SEQ transfer whose
address phase is on edge 4 or later is served normally. One on edge 4 can
only be taken while this slave is selected for no data phase, and it is
answered on its own. An IDLE transfer to this slave whose data phase is
open when ``fab_rst_n`` falls, or that is taken while ``fab_rst_n`` is low
or on edges 1 to 4, also ends on edge 5 with ``hresp`` high, in place of
the zero-wait OKAY of AHB-Lite, and the master ignores it; one taken on
edge 5 or later gets the zero-wait OKAY. The slave holds nothing from
before the reset that could tell such an IDLE from a transfer left
waiting. Apart from these transfers, no master sees the ERROR: on a bus
with other slaves it is not routed while this slave is selected for no
data phase, and on a bus with this slave alone ``hready`` is low until
edge 4, so no transfer is open there.

A sample-domain access also needs the fabric half to have seen the sample
domain out of reset, two to three fabric cycles after the sample domain's
own release, and ends with ERROR otherwise. The fabric half's copy of the
sample reset reads as released while the fabric domain is in reset. If
``samp_rst_n`` rises no later than ``fab_rst_n``, the first sample-domain
access from edge 4 on is therefore served. If it rises later,
sample-domain accesses may end with ERROR until two to three ``fab_clk``
cycles after the sample domain leaves reset.

Crossings
~~~~~~~~~

An access to a sample-domain register crosses the bridge as a toggle
request with held address and data, and returns as a toggle acknowledge
with held read data. Each toggle passes a two-flop synchronizer and one
more flop before its change is used, and the synchronized foreign reset
blocks that use in the same cycle. A reset of one domain therefore never
looks like a request or an acknowledge in the other.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A host read of a sum and an accumulator write of the same word in
       one cycle
     - the read is delayed by one cycle and returns the new sum. The real
       and imaginary halves of a bin read during a pass can come from
       different passes: read ``STATUS`` pass busy and ``SERIES`` before
       and after to detect this.
   * - Estimator and butterfly engine on port 1 of the zoom banks
     - the estimator wins, the engine stalls for that cycle
   * - Mixer and butterfly engine on port 0 of the zoom banks
     - never meet: the mixer writes the filling half, the engine the other
   * - Phase transforms and a new series' phase history writes
     - the writes wait in the holding register until the transforms and
       the accumulator pass are done
   * - Phase transform reads and accumulator reads on port 1 of the phase
       banks
     - never meet: the pass starts after the transforms end
   * - Tone table write and a pending retune of the same NCO
     - the table write wins at the next block boundary, and retunes from
       blocks mixed before it are discarded
   * - Two host writes to the tone table in one block
     - the last one is loaded
   * - A host access that waits 64 fabric cycles
     - ends with ERROR. From then on every sample-domain access ends with
       ERROR, the held registers unchanged, until the late acknowledge
       returns or a reset clears both halves. A write that timed out may
       still take effect. An access waits this long only while
       ``samp_clk`` is stopped, which is allowed outside reset in its low
       phase. The sample domain resumes when the clock restarts.
   * - A host access while the sample domain is in reset, or pending when
       it enters reset
     - ends with ERROR. An access that the sample domain has already
       answered when ``samp_rst_n`` falls may still end OKAY, a read with
       its value from before the reset.
   * - A write that clears a ``STATUS`` or ``IRQ_STATUS`` bit, or
       ``LOST``, and a new event of that bit in one cycle
     - the event wins. The bit stays set, and ``LOST`` reads 1.
   * - A start command during a pass
     - the pass in progress is finished as it began, and the next pass is
       fresh
   * - A new estimate at a full phase FIFO
     - the estimate is dropped and counted
   * - A host read of ``SUM_RE[i]`` or ``SUM_IM[i]``, ``i`` from 256 up,
       and an accumulator write of word ``i - 256`` in one cycle
       (``hampi_pna_s4``)
     - the read returns 0 without delay. A read below 256 meets the
       accumulator's write as in the base.
   * - A write that changes ``LOCK_QUARTER`` while the estimates of a
       block are compared (``hampi_pna_compact_m1``)
     - every estimate of that block keeps the threshold loaded with its
       NCO 0 estimate, and the new value applies from the next NCO 0
       estimate. A write that lands in the first 1,024 cycles of a block
       (5,120 when its window starts with the phase transforms) can fall
       on either side of that NCO 0 estimate, so which block first uses
       it is not specified.
