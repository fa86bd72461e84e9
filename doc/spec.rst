Hampi-PNA specification
=======================

Hampi-PNA measures the phase noise of up to eight tones at once in both
channels of the analyzer's cross-correlation measurement. For every block of
512 input samples it gives a frequency and phase estimate for each tone slot
in each channel. The phases of 128 blocks form one series per tone. The
series' spectrum is cross-correlated between the DUT and reference channels
and accumulated into saturating sums, which you read over AHB-Lite.

The block is implemented flat as one level, ``hampi_pna``. The number of
tone slots is the parameter ``TONE_SLOTS`` (8, allowed range 4 to 8). Every
size in this document that names 8 slots or 16 NCOs scales with it. The
four-slot derivative ``hampi_pna_s4`` runs it at 4 (see Four-slot
derivative).

The ports, registers and word formats are given in the interface
description (doc/interface.rst). The floorplan is derived in the floorplan
guide (doc/floorplan.rst). This document gives the data path, its exact
arithmetic and the block schedule. The reference model in ``model/``
computes exactly what is written here, so that the testbench can compare
every phase word and every sum bit for bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - Sample clock
     - ``samp_clk``
     - 81.92 MHz
     - 12.207 ns
     - 0.35 ns
     - 0.04 ns
   * - Fabric clock
     - ``fab_clk``
     - 50 MHz
     - 20 ns
     - 0.6 ns
     - 0.04 ns

The two clocks are asynchronous. Each clock has its own active-low reset
(``samp_rst_n``, ``fab_rst_n``), asserted asynchronously and released
through a reset synchronizer in its own domain. Each reset also reaches the
other domain through a two-flop synchronizer and one more flop, where it
acts as a synchronous clear of that domain's half of the clock-domain
bridge. No flop is cleared asynchronously by the other domain's reset. The
minimum reset lengths and the behaviour of each reset alone are given in
the interface description.

No clock is divided. Work at a lower rate uses clock enables and clock
gates (the wrapper ``clock_gate`` around the kit's ``sdlclkp`` cell, whose
test enable is ``scan_en``).

Timing modes
~~~~~~~~~~~~

``func`` holds ``scan_en`` and ``scan_mode`` at 0. ``shift`` holds only
``scan_mode`` at 1, runs both clocks at 20 MHz, and times ``scan_en``,
``scan_in`` and the reset pins as inputs on both clocks, so that the switch
into and out of shift is timed. With ``scan_mode`` at 1 each reset
synchronizer passes its reset pin straight through.

Data flow
---------

Samples enter on the notch edge, pass the mixer into the zoom buffer, and
are transformed by the butterfly engine. The tone estimator reads the
transformed zoom spectra, and the unwrap unit turns its estimates into the
phase stream and the phase history. Every 128 blocks the butterfly engine
transforms the phase history and the cross-spectrum accumulator adds the
result into the spectrum memories.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work per block at 8 slots
   * - Mixer and decimator
     - ``mixdec``
     - 16 NCOs, one complex multiply a cycle, 8 to 1 integrate-and-dump,
       1,024 zoom buffer writes
   * - Butterfly engine
     - ``bfly``
     - 16 in-place 64-point FFTs (3,072 butterflies), and every 128th block
       8 128-point FFTs (3,584 butterflies)
   * - Tone estimator
     - ``toneest``
     - 16 peak searches, three-bin interpolations, divisions and CORDIC
       phase calculations
   * - Unwrap and tracking
     - ``unwrap``
     - 16 predictions and residuals, 16 NCO retunes, 8 phase history
       writes, loss-of-lock flags
   * - Cross-spectrum accumulator
     - ``xspec``
     - every 128th block, 8 tones by 64 offset bins of X times conjugate Y
   * - Host port
     - ``hostif``
     - AHB-Lite slave, bridge, registers, interrupt
   * - Phase stream port
     - ``phout``
     - 32-word FIFO

Blocks and NCOs
~~~~~~~~~~~~~~~

A block is 512 consecutive input beats. Block 0 starts with the first beat
accepted after the sample domain leaves reset, and the block index ``b``
counts from there. NCO ``k`` (0 to 2 x ``TONE_SLOTS`` - 1) serves slot
``k mod TONE_SLOTS`` of channel ``k div TONE_SLOTS`` (0 is the DUT
channel, 1 the reference channel). Each NCO has a 32-bit frequency word
``W``. One unit of ``W`` is 5.12 MHz / 2^32, so one zoom bin (10 kHz) is
2^23 units.

Number formats
--------------

All values are two's complement unless called unsigned. ``x >> n`` is an
arithmetic shift right, which rounds toward minus infinity.
``wrap16(x)`` is ``x`` modulo 2^16, read as a signed 16-bit number.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Input sample, zoom point, spectrum bin
     - complex, 16-bit I (low half of the word) and Q (high half)
   * - Frequency word
     - unsigned 32 bits, 2^32 units = 5.12 MHz
   * - Phase
     - unsigned 16 bits, 2^16 units = one turn
   * - Interpolation fraction ``q``
     - signed, 4,096 units = one zoom bin, range -2,048 to 2,048
   * - Phase history entry
     - complex, DUT value in bits 15:0, reference value in bits 31:16,
       each 2^16 units = one turn
   * - Spectrum sum
     - signed 32 bits, saturating

Mixer and decimator
-------------------

Each input beat carries one sample of each channel: the DUT channel's I and
Q in ``s_axis_tdata[15:0]`` and ``[31:16]``, the reference channel's in
``[47:32]`` and ``[63:48]``. The beats wait in a four-entry input FIFO
(see the interface description, Sample stream).

The mixer uses only bits 31:22 of each word, a grid of 5 kHz, so the sine
table index below is exact and the mixer adds no error that depends on the
word's low bits. ``W`` below means the word as mixed, ``{W[31:22], 22'b0}``.
Sample ``n`` of a block (0 to 511) is mixed by NCO ``k`` at phase
``p = (n * W_k) mod 2^32``. Every NCO phase therefore starts at 0 at each
block boundary, and the measured phase is the tone's phase at the first
sample of the block. The sine and cosine come from a quarter-wave table of
257 entries, ``Q[j] = floor(32767 * sin(2 * pi * j / 1024) + 0.5)`` for ``j``
from 0 to 256. With ``i = p[31:22]``, quadrant ``i[9:8]`` and ``j = i[7:0]``:

.. list-table::
   :header-rows: 1

   * - Quadrant
     - sin
     - cos
   * - 0
     - ``Q[j]``
     - ``Q[256 - j]``
   * - 1
     - ``Q[256 - j]``
     - ``-Q[j]``
   * - 2
     - ``-Q[j]``
     - ``-Q[256 - j]``
   * - 3
     - ``-Q[256 - j]``
     - ``Q[j]``

The product is ``x`` times ``cos - j sin``:
``yr = xi * cos + xq * sin`` and ``yq = xq * cos - xi * sin``. The sums of
the 8 products of samples ``8d`` to ``8d + 7`` give decimated point ``d``
(0 to 63): ``zr = (sum yr + 2^18) >> 19`` and likewise ``zq``. Because the
rotation preserves the modulus, every decimated point has a modulus of at
most 23,170, which fits 16 bits and bounds the FFT below.

Point ``d`` of NCO ``k`` is written to the filling half of the zoom buffer,
bank ``parity(d)`` (the XOR of all six bits of ``d``), address
``{k[3:0], d[5:1]}``. The two operands of every radix-2 butterfly then lie
in different banks. Half 0 is ``u_zoom_0`` (bank 0) and ``u_zoom_1``
(bank 1), half 1 is ``u_zoom_2`` and ``u_zoom_3``. Block ``b`` fills half
``b mod 2``.

Frequency words and retunes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate of block ``b`` is made during block ``b + 1`` and retunes NCO
``k`` from block ``b + 2``. Each NCO keeps the word that mixes the current
block and the words that mixed the two blocks before it, each with a 2-bit
epoch. The estimator and the unwrap unit use the word that mixed the block
that they work on.

A tone table write is loaded into the NCO at the next block boundary, and
the NCO's epoch is then incremented. The boundary is the mixer's last write
of a block, so a write that lands after it, even while the stream pauses,
mixes the block after next. Until the first beat after reset is taken, a
write is loaded at once, so that words written before the stream starts mix
block 0. A pending retune of that NCO is discarded at that boundary. A
retune computed from block ``b`` is accepted only if block ``b`` was mixed
with the epoch that the NCO holds when the retune arrives, so estimates
still in the two-block loop cannot undo a table write. The first estimate
from a block mixed with the new word restarts phase prediction (see Unwrap
and tracking).

Butterfly engine
----------------

One radix-2 decimation-in-frequency butterfly serves both FFT sizes. The
transforms run in place in natural input order, so bin ``k`` of an
``N``-point transform ends at position ``bitrev(k)``. In stage ``s`` (0 to
``log2 N - 1``) the span is ``h = N / 2^(s + 1)``, and the butterfly on
positions ``p`` and ``p + h``, with ``j = p mod h``, uses the twiddle
``w = wr + j wi`` of index ``e = j * 2^s * 128 / N`` from a 64-entry table:

* ``wr = floor(32767 * cos(2 * pi * e / 128) + 0.5)``
* ``wi = -floor(32767 * sin(2 * pi * e / 128) + 0.5)``

With ``a`` and ``b`` the points at ``p`` and ``p + h``:

* ``A = ((ar + br + 1) >> 1, (aq + bq + 1) >> 1)`` is written to ``p``
* ``d = a - b`` (17 bits), ``t = d * w``, ``tr = dr * wr - dq * wi`` and
  ``tq = dr * wi + dq * wr``
* ``B = ((tr + 2^15) >> 16, (tq + 2^15) >> 16)`` is written to ``p + h``

Every stage divides by 2, so a 64-point transform is scaled by 1/64 and a
128-point transform by 1/128. No overflow can occur: for inputs of modulus
``M`` both outputs have a modulus of at most ``M + 1``, and every input
to the engine has a modulus below 32,600.

The engine's read-to-writeback latency is at most 7 cycles. It waits for
its pipeline to empty at each stage turnaround, at most 8 cycles, so a
stage never reads a point that the stage before has not written.

Zoom transforms
~~~~~~~~~~~~~~~

The half filled during block ``b`` is processed during block ``b + 1``: one
64-point transform per NCO, in NCO order. It must be finished before the
mixer writes that half again, 128 cycles into block ``b + 2``. If a block is
finished by the mixer while the engine or the estimator is still busy with
the previous window, the sticky overrun status is set, the interrupt is
raised and the new block is not processed (it gives no estimates).

Phase transforms and detrending
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the unwrap unit has written entry 127 of every tone, the next window
starts with the 8 128-point transforms of the phase history, in tone order,
before its zoom transforms. Stage 0 of each detrends its input. For tone
``t`` and channel ``c`` the unwrap unit gives the slope
``g = ((S * 129) >> 6) mod 2^24``, where ``S`` is that channel's unwrapped
phase at entry 127 (32-bit signed, see below). Entry ``n`` with stored
value ``v`` enters the transform as

* ``term = ((n * g + 128) mod 2^24) >> 8`` (16 bits, unsigned)
* ``D = clamp(wrap16(v - term), -23000, 23000)``

The DUT value is the real part and the reference value the imaginary part.
The clamp keeps the input modulus below 32,600 and changes only deviations
beyond a third of a turn from the line through the series' end points.

Tone estimator
--------------

The estimator takes the last stage's writebacks of each zoom transform as
they are written. Bin ``m`` (-32 to 31) is at position
``bitrev6(m mod 64)``. With ``D`` the search distance (``CONFIG[4:0]``,
at most 30), the peak ``m`` is the bin of largest power
``P = re^2 + im^2`` (unsigned 32 bits) among ``-D <= m <= D``. Among equal
powers the lowest ``m`` wins. Each transform's search uses the ``D`` held
as its last stage starts writing back, so a write that lands later applies
from the next transform. The search stays within ``D`` bins so that a
stronger neighbouring tone cannot take over a slot's estimate. You must set
``D`` below the spacing, in zoom bins, to the nearest other tone.

The estimator then reads bins ``m - 1``, ``m`` and ``m + 1`` (modulo 64)
back through port 1 of the zoom banks. It has priority on that port, so the
butterfly engine stalls for two cycles in each transform.

Interpolation
~~~~~~~~~~~~~

The fraction comes from the three complex bins, a three-bin estimator that
is exact for a single tone and an unwindowed transform to within 0.08%. With ``L``, ``C``
and ``U`` the bins ``m - 1``, ``m`` and ``m + 1``:

* ``n = L - U`` and ``d = 2C - L - U`` (complex)
* ``num = nr * dr + nq * dq`` and ``den = dr^2 + dq^2``, so that
  ``num / den`` is the real part of ``n / d``
* if ``den = 0``, ``q = 0``
* otherwise ``q = sign(num) * min(floor(|num| * 4096 / den), 2048)``

An iterative divider gives one quotient bit a cycle.

Phase
~~~~~

A CORDIC in vectoring mode gives the angle of the peak bin
``X = (xr, xq)``, with four guard bits on the vector and the angle:

* if ``xr < 0``: ``x = -16 xr``, ``y = -16 xq``, ``z = 2^19``; otherwise
  ``x = 16 xr``, ``y = 16 xq``, ``z = 0``
* for ``i`` from 0 to 15, with the old ``x`` and ``y`` on the right: if
  ``y >= 0``, ``x = x + (y >> i)``, ``y = y - (x >> i)``, ``z = z + A[i]``;
  otherwise ``x = x - (y >> i)``, ``y = y + (x >> i)``, ``z = z - A[i]``
* ``A[i] = floor(atan(2^-i) * 2^20 / (2 * pi) + 0.5)``, that is 131072,
  77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20,
  10, 5
* the angle is ``((z + 8) >> 4) mod 2^16``

The estimate's phase refers to the block's first sample. It removes the
transform's own phase slope, ``(N - 1) / 2N`` of a turn per bin, and the
decimator's delay of 3.5 samples, ``448`` phase units per bin:
``phase = (angle - 448 * m - ((511 * q) >> 6)) mod 2^16``.

Frequency
~~~~~~~~~

``f = (W + m * 2^23 + q * 2^11) mod 2^32``, where ``W`` is the word that
mixed the block.

Unwrap and tracking
-------------------

For each NCO the unit keeps the last estimate's block index, epoch,
frequency ``f'`` and phase ``phase'``. An estimate continues the track if
the unit has an earlier estimate of that NCO from the block just before,
with the same epoch.

* Loss of lock: on a continued track, the estimate is flagged if
  ``|f - f'|`` (as a signed 32-bit difference) exceeds the threshold
  ``T``, which is 2^22 (half a zoom bin) unless the metal stepping sets it
  to a quarter bin (see Loss-of-lock threshold). The slot's sticky
  loss-of-lock bit is then set and the lock interrupt raised.
* Residual: on a continued track ``r = wrap16(phase - phase' - f'[22:7])``,
  since ``f'[22:7]`` is the phase advance over 512 samples at ``f'``.
  Otherwise ``r = 0``, which restarts prediction.
* Retune: ``f + 2^21`` is sent to the NCO for block ``b + 2``, subject to
  the epoch rule above, so the NCO moves to the grid point nearest ``f``.

Each NCO also keeps an unwrapped phase ``U`` (32-bit signed) and a ramp
frequency ``F``. The estimate of block ``b`` belongs to entry
``e = b mod 128`` of the phase series.

* At ``e = 0``: ``U = 0`` and ``F = f``.
* Otherwise, on a continued track: ``U = U + s + r``, where
  ``s = f'[31:7] - F[31:7]`` taken modulo 2^25 as a signed 25-bit number.
  The prediction uses the same bits of ``f'``, so ``U`` follows the
  measured phase exactly. On a track that does not continue, ``U`` is kept.
* At ``e = 127`` the slope ``g`` of the phase transform is latched from
  ``U`` (see Phase transforms and detrending).

``U`` is therefore the unwrapped phase less a ramp at ``F``, held constant
for the whole series. The phase history stores ``U[15:0]``, one turn
modulo, and the detrending before the transform removes the line through
the series' end points, so a tone some way off ``F`` neither wraps the
stored values nor leaks into every offset bin.

The DUT and reference values of tone ``t`` form one complex phase history
word at entry ``e``, written once the reference channel's estimate of that
slot is made. The phase history is two banks of 8 tones by 128 entries,
bank ``parity(e)``, address ``{t[2:0], e[6:1]}``, as in the zoom buffer.
While the phase transforms are pending or running, or an accumulator pass
is busy, the unit holds its writes in an 8-word holding register, one word
per tone, and writes them in tone order once both are done.

Loss-of-lock threshold
~~~~~~~~~~~~~~~~~~~~~~

Every released revision flags loss of lock above half a zoom bin, 2^22
units of the frequency word (5 kHz). In ``hampi_pna_compact_m1`` the bit
``CONFIG[8]`` (``LOCK_QUARTER``) selects the threshold:

.. list-table::
   :header-rows: 1

   * - ``LOCK_QUARTER``
     - ``T``
     - Frequency
     - Example
   * - 0 (reset)
     - 2^22 (0x0040_0000)
     - 5 kHz, half a zoom bin
     - a 4 kHz step (0x0033_3333) is not flagged
   * - 1
     - 2^21 (0x0020_0000)
     - 2.5 kHz, a quarter bin
     - a 4 kHz step is flagged

The unit does not compare against ``CONFIG[8]`` directly. A threshold
register is loaded from ``CONFIG[8]`` in the cycle in which the NCO 0
estimate of a block is taken for its compare, and every estimate of that
block, in both channels, is judged against that register. A write that
lands while a block's estimates are being compared therefore takes effect
from the NCO 0 estimate of the next block, and the DUT and reference
estimates of one slot always see one threshold.

You can place such a write from the schedule of the window. Without phase
transforms, the estimate of NCO ``k`` of block ``b`` is compared, and its
word sent, about 290 + 236 ``k`` cycles after the first beat of block
``b + 1``: NCO 0 about 290 cycles in and NCO 15 about 3,830 cycles in. In
a window that starts with the phase transforms every estimate comes about
4,000 cycles later. A write that lands in block ``b + 1`` more than 1,024
cycles after its first beat (5,120 cycles in a window that starts with the
phase transforms) applies from block ``b + 1``. A write that lands earlier
in the block may apply from block ``b`` or from block ``b + 1``.

Cross-spectrum accumulator
--------------------------

After the phase transforms, the accumulator makes one pass over every tone
``t`` and offset bin ``k`` from 1 to 64. With ``Z[k] = a + j b`` and
``Z[128 - k] = c + j d`` (``Z[64]`` serves as both at ``k = 64``):

* ``X[k] = (Z[k] + conj(Z[128 - k])) / 2`` is the DUT spectrum and
  ``Y[k] = (Z[k] - conj(Z[128 - k])) / 2j`` the reference spectrum
* ``xr = a + c``, ``xq = b - d``, ``yr = b + d``, ``yq = c - a``
* ``pr = xr * yr + xq * yq`` and ``pq = xq * yr - xr * yq``, so that
  ``(pr + j pq) / 4`` is ``X[k]`` times the conjugate of ``Y[k]``
* each of ``pr >> 2`` and ``pq >> 2`` is clamped to 32 bits and added to
  its sum with saturation at -2^31 and 2^31 - 1

The sums lie at address ``{t[2:0], (k - 1)[5:0]}``, the real parts in
``u_xspec_0`` and the imaginary parts in ``u_xspec_1``. The SRAMs are never
reset. After a start command the next pass writes its products in place of
adding them (a fresh pass), and the series counter restarts at 1. After
reset a start command is pending, so the first pass is fresh. Every pass
raises the done interrupt when it ends and increments the series counter.

Block schedule
--------------

A block takes 8,192 cycles (512 beats at one beat per 16 cycles).

.. list-table::
   :header-rows: 1

   * - Work in the processing window
     - Butterflies
     - Cycles
   * - 16 zoom transforms of 64 points, 6 stages each
     - 3,072
     - 3,072
   * - 8 phase transforms of 128 points, 7 stages each, every 128th block
     - 3,584
     - 3,584
   * - Stage turnarounds, 152 stages at up to 8 cycles
     -
     - 1,216
   * - Estimator read-backs, 2 stall cycles in each of 16 zoom transforms
     -
     - 32
   * - Estimator tail after the last transform
     -
     - about 60
   * - Worst window
     - 6,656
     - about 7,964

The window must end within 8,192 + 128 cycles. The engine raises the
sticky overrun status if it does not.

Memories
--------

All eight memories are ``sky130_sram_2kbyte_1rw1r_32x512_8`` behind the
wrapper ``sram_512x32``, except in ``hampi_pna_s4``, which takes the
256-word macro (see Four-slot derivative). Both ports are clocked by
``samp_clk``, in ``hampi_pna_lp`` and ``hampi_pna_s4`` each through a
clock gate of its own (see Power recovery revision). The macro registers its inputs on the rising edge and drives
read data after the falling edge. The wrapper registers the read data
beside the macro on the next rising edge, so read data is available two
cycles after the address.

.. list-table::
   :header-rows: 1

   * - Instances
     - Role
     - Port 0
     - Port 1
   * - ``u_zoom_0`` to ``u_zoom_3``
     - zoom buffer, half 0 is banks 0 and 1
     - mixer writes (filling half) or butterfly writes (processing half)
     - butterfly and estimator reads
   * - ``u_phist_0``, ``u_phist_1``
     - phase history banks
     - unwrap or butterfly writes
     - butterfly and accumulator reads
   * - ``u_xspec_0``, ``u_xspec_1``
     - spectrum sums, real and imaginary
     - accumulator reads and writes
     - AHB-Lite readout through the bridge

Each port has at most one requester in any cycle. Assertions in the RTL
check this at every SRAM port.

Speed grade
-----------

The revision ``hampi_pna_fast`` serves the analyzer's high-rate model,
whose downconverter delivers 6.144 MS/s per channel. Its sample clock runs
at 98.304 MHz, 16 times the sample rate, and everything counted in cycles
stays as above. One input beat still arrives every 16 cycles, a block
still takes 8,192 cycles, no sample may be dropped, and the butterfly's
read-to-writeback latency is still 7 cycles. The grade is a new layout of
the same function on the base's outline, pins and supply straps, so the
chip can take either part without a change to its floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Speed grade
   * - Sample clock
     - 81.92 MHz (12.207 ns)
     - 98.304 MHz (10.172 ns)
   * - Fabric clock, scan shift
     - 50 MHz, 20 MHz
     - 50 MHz, 20 MHz
   * - Setup uncertainty, sample and fabric clock
     - 0.35 ns, 0.6 ns
     - 0.35 ns, 0.6 ns
   * - Hold uncertainty at ss and ff
     - 40 ps
     - 60 ps
   * - Data transition limit
     - 1.5 ns
     - 1.0 ns
   * - Clock transition and fanout limits
     - 0.75 ns, 20
     - 0.75 ns, 20
   * - Port budgets outside the block
     - 4.9, 6.1 and 10 ns
     - 4.9, 6.1 and 10 ns
   * - Crossing bound, one sample period
     - 12.207 ns
     - 10.172 ns
   * - Reset pin bound, half a sample period
     - 6.104 ns
     - 5.086 ns
   * - Scan port budget in ``func``, a fifth of the sample period
     - 2.441 ns
     - 2.034 ns
   * - SRAM power counted for IR drop
     - 4 mW each
     - 4.8 mW each
   * - Static IR drop per rail, hold buffer share
     - 3%, under 8% of cell area
     - 3%, under 8% of cell area

The grade takes the second stepping's hold uncertainty and transition
limit, because it is laid out after the foundry's review of the ss
libraries. The port budgets are the chip's and stay in ns, so the block's
own share of each port path shrinks with the period.

The grade's function is the base's. Its RTL is the base's with one patch,
``fast/bfly_latency.patch``, which adds two assertions to the butterfly
engine and changes no logic. You build it with ``make fast-final``, which
copies the RTL to ``build/hampi_pna_fast/rtl/`` and applies every patch in
``fast/`` to the copy, so the base's RTL and netlist stay as released. Its
constraints are ``constraints/fast_func.sdc`` and
``constraints/fast_shift.sdc``, which set the grade's periods and limits
and then read the same description of the clocks and ports as the base.
Synthesis at 10.172 ns and the repairs of the flow close every path of the
base's RTL at the new period, so no pipeline and no schedule changes.

The grade's sample clock tree has a structure of its own. Its root is the
``samp_clk`` pin on the notch edge, and the tree is grown from there to
the registers and clock gates without the base's trunk buffer at the
butterfly engine, which stood 1.5 mm from the pin. Each clock gate of the
sample clock with more than 20 registers is split into copies with the
gate's clock, enable and test enable, one at the centre of each compact
group of up to 20 of its registers, so that no gated branch needs a tree
of its own below its gate. The 16 SRAM clock pins hang on that tree two
stages above the leaf that clocks their wrapper's registers, as in the
base. Together these take 0.71 ns off the mean insertion delay at ss.
The fabric clock's tree and gates are built as in the base, so that its
arrivals at the AHB-Lite port registers stay where the chip's tree
balances them (see the back-end document, Speed grade).

Compact derivative
------------------

The revision ``hampi_pna_compact`` serves the analyzer's compact model,
whose chip floorplan puts the acquisition block against the block's north
edge instead of in a notch. It is a new layout of the released function
on a rectangle, at a higher starting utilization, so that it takes about
a quarter less area than the base. Its RTL is the released RTL with
``TONE_SLOTS`` at 8, unchanged, and synthesis gives the base's netlist
byte for byte. The function, the registers, every cycle count and
the testbench with its test inputs are those of the base, and so is
everything above this section. Because it is laid out after the foundry's
review of the ss libraries, it takes the second stepping's hold
uncertainty and data transition limit, and its constraints are those of
the second stepping (``eco/func.sdc``, ``eco/shift.sdc``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Compact derivative
   * - Outline
     - L, 2,660 x 2,720 um with the notch
     - rectangle from the origin, no wider than 2,400 um, die area at most 4,780,000 um2
   * - Starting utilization (standard cells with scan flops, taps, SRAMs)
     - 46%
     - 60%, within one point
   * - Sample stream, ``samp_clk``, ``samp_rst_n``
     - notch's north-facing edge
     - north edge
   * - AHB-Lite, ``fab_clk``, ``fab_rst_n``, ``irq``, scan ports
     - west edge
     - west edge
   * - Phase stream
     - south edge
     - south edge
   * - Outer north and east edges
     - no signal pin
     - north as above, east without a signal pin
   * - Sample clock, fabric clock, scan shift
     - 12.207 ns, 20 ns, 50 ns
     - 12.207 ns, 20 ns, 50 ns
   * - Setup uncertainty, sample and fabric clock
     - 0.35 ns, 0.6 ns
     - 0.35 ns, 0.6 ns
   * - Hold uncertainty at ss and ff
     - 40 ps
     - 60 ps
   * - Data transition limit
     - 1.5 ns
     - 1.0 ns
   * - Clock transition and fanout limits
     - 0.75 ns, 20
     - 0.75 ns, 20
   * - Port budgets outside the block
     - 4.9, 6.1 and 10 ns
     - 4.9, 6.1 and 10 ns
   * - Static IR drop per rail, SRAM power counted
     - 3%, 4 mW each
     - 3%, 4 mW each
   * - Hold buffer share
     - under 8% of cell area
     - under 8% of cell area
   * - Layers
     - signals on met1 to met4, grid on met4 and met5
     - signals on met1 to met4, grid on met4 and met5

The met5 straps lie on the chip's pitch as in the base, and they are the
block's supply pins. The width bound leaves part of the IR drop limit to
the chip, because the straps are fed at their west ends. The crossing
bound, the reset pin bound and the scan port budget are the base's, since
they derive from the sample period. The floorplan guide derives the
outline, the macro plan and the pin positions (Compact derivative), and
the back-end document gives its clock trees.

You build the derivative with the base's targets under the prefix
``compact-`` (for example ``make compact-final``), or with
``REVISION=hampi_pna_compact``. Its build uses the base's netlist and its
own settings in ``compact/``, and leaves the released revisions as they
are.

Metal stepping
--------------

The revision ``hampi_pna_compact_m1`` is the first metal stepping of the
compact derivative. It is made from the derivative's routed production
database, which carries spare cells, by a change of metal alone, so its
outline, pins, macros, grid, limits and constraints are the compact
derivative's. Its function differs from the released revisions in two
places. ``ID`` reads the stepping number (see the interface description,
Identification), and ``CONFIG[8]`` selects the loss-of-lock threshold
through the threshold register (see Loss-of-lock threshold). With
``LOCK_QUARTER`` clear the stepping gives the released phase words, sums
and status for every input.

Its RTL is the released RTL with the patches in ``compact_m1/``, applied to
a copy in ``build/hampi_pna_compact_m1/rtl/`` by the ``compact-m1-`` make
targets, so the released RTL and netlists stay as they are. The reference
model takes the stepping as an option (``stepping=True``), and a case that
needs it names the revision in its ``case.txt``.

Power recovery revision
-----------------------

The revision ``hampi_pna_lp`` is the base's function at lower power, for
the analyzer's main chip, which can take either part. It is a new layout
on the base's outline, with the base's ports, pin positions and pin order
and the base's met5 straps, which are the block's supply pins. Its
sign-off holds the ports, the pins and their order, the outline and met5
against the base's routed layout. The clocks, the modes, the port budgets,
the registers and ``ID`` (0x4850_0100) are the base's, and so are every
cycle count and everything in this document before Speed grade. The
testbench and its test inputs are those of the base. You can therefore
fit either part without a change to the chip's floorplan, wiring or
software.

The power saving comes from the SRAM clock pins. The macro's Liberty
charges every edge at a clock pin, whether or not the port is selected.
In this revision each of the 16 pins is driven through a clock gate of its
own, which passes the edges of the cycles that select that port, the
edge after each of them and every edge in scan shift. The edge after a
select latches the macro's deselect, which closes the row that the access
opened, as the base's free-running clock does. A selected port takes its request at the same rising
edge and gives its read data in the same cycle as in the base, so no cycle
of the function changes. The microarchitecture guide describes the gates
(SRAM port clock gates).

Because it is laid out after the foundry's review of the ss libraries, the
revision takes the second stepping's hold uncertainty and data transition
limit, and its constraints are those of the second stepping
(``eco/func.sdc``, ``eco/shift.sdc``). It goes to tapeout as a production
layout with spare islands and with the stages of each synchronizer on one
clock leaf, as the compact derivative's production layout does.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Power recovery revision
   * - Outline
     - L, 2,660 x 2,720 um with the notch
     - the base's, die area at most 7,235,200 um2
   * - Pins, pin order, met5 straps
     - notch, west and south edges, straps on the chip's pitch
     - the base's
   * - Sample clock, fabric clock, scan shift
     - 12.207 ns, 20 ns, 50 ns
     - 12.207 ns, 20 ns, 50 ns
   * - Setup uncertainty, sample and fabric clock
     - 0.35 ns, 0.6 ns
     - 0.35 ns, 0.6 ns
   * - Hold uncertainty at ss and ff
     - 40 ps
     - 60 ps
   * - Data transition limit
     - 1.5 ns
     - 1.0 ns
   * - Clock transition and fanout limits
     - 0.75 ns, 20
     - 0.75 ns, 20
   * - Port budgets outside the block
     - 4.9, 6.1 and 10 ns
     - 4.9, 6.1 and 10 ns
   * - Static IR drop per rail, SRAM power counted
     - 3%, 4 mW each
     - 3%, 4 mW each
   * - Hold buffer share
     - under 8% of cell area
     - under 8% of cell area
   * - Layers
     - signals on met1 to met4, grid on met4 and met5
     - signals on met1 to met4, grid on met4 and met5
   * - Power at tt on the workload run
     - no limit
     - at most 70.0 mW

The crossing bound, the reset pin bound and the scan port budget are the
base's, since they derive from the sample period. The power goal applies
to the sign-off command's power figure at the typical corner, with the
activity of the testbench's workload run (``+test=workload``) on the final
netlist and 4 mW counted for each SRAM. The SRAM has a typical-only
Liberty view, so that figure is an estimate. The measured figures are
kept in ``runs/`` and the README, not here.

Its RTL is the released RTL with the patch ``lp/sram_clock_gates.patch``,
applied to a copy in ``build/hampi_pna_lp/rtl/`` by the ``lp-`` make
targets (for example ``make lp-final``) or with ``REVISION=hampi_pna_lp``,
so the released RTL and netlists stay as they are. The revision
synthesizes that copy itself, and its flow settings are in
``lp/settings.tcl``.

Four-slot derivative
--------------------

The revision ``hampi_pna_s4`` serves the analyzer's four-tone model, a
smaller chip with the same acquisition block and ADC. It runs
``TONE_SLOTS`` at 4, the lowest count that the architecture allows, so
that every memory holds 256 words and takes the smaller
``sky130_sram_1kbyte_1rw1r_32x256_8``. It is built on the power recovery
revision's RTL, so each of the 16 SRAM clock pins keeps its own gate with
the edge after each select. The clocks, the modes, the port names and the
port budgets are the base's. ``ID`` reads 0x4850_0200 (design revision 2,
stepping 0).

The derivative is a new layout on an L of its own. Because it is laid out
after the foundry's review of the ss libraries, it takes the second
stepping's hold uncertainty and data transition limit, and its
constraints are those of the second stepping (``eco/func.sdc``,
``eco/shift.sdc``). It goes to tapeout as a production layout with spare
islands and with the stages of each synchronizer on one clock leaf, as
the power recovery revision does.

Function at four slots
~~~~~~~~~~~~~~~~~~~~~~

Everything in this document before Speed grade holds with ``TONE_SLOTS``
at 4, and the sizes that name 8 slots or 16 NCOs are halved. The mixer
runs 8 NCOs, and NCO ``k`` (0 to 7) serves slot ``k mod 4`` of channel
``k div 4``. Every block gives 8 phase words in NCO order, the DUT slots
first. The cycle budgets are the base's: one beat in
16 cycles, 8,192 cycles a block, and at most 7 cycles from read to
write-back in the butterfly engine.

.. list-table::
   :header-rows: 1

   * - Unit
     - Work per block at 4 slots
   * - Mixer and decimator
     - 8 NCOs, 512 zoom buffer writes
   * - Butterfly engine
     - 8 zoom transforms (1,536 butterflies), and every 128th block 4
       phase transforms (1,792 butterflies)
   * - Tone estimator
     - 8 peak searches, interpolations, divisions and CORDIC phase
       calculations
   * - Unwrap and tracking
     - 8 predictions, residuals and NCO retunes, 4 phase history writes
   * - Cross-spectrum accumulator
     - every 128th block, 4 tones by 64 offset bins

The memory addresses are those given above. With ``k`` below 8 and ``t``
below 4, bit 8 of every address is 0, so each memory uses words 0 to 255:

.. list-table::
   :header-rows: 1

   * - Memory
     - Contents
     - Address
   * - ``u_zoom_0`` to ``u_zoom_3``
     - 8 NCOs by 64 points in each half, two banks of 256 words
     - ``{k[3:0], d[5:1]}`` in bank ``parity(d)``
   * - ``u_phist_0``, ``u_phist_1``
     - 4 tones by 128 entries, two banks of 256 words
     - ``{t[2:0], e[6:1]}`` in bank ``parity(e)``
   * - ``u_xspec_0``, ``u_xspec_1``
     - 4 tones by 64 offset bins, real and imaginary sums
     - ``{t[2:0], (k - 1)[5:0]}``

The unwrap unit's holding register has 4 words, one per tone. The host
reads sums through 512 indices as in the base, and the indices from 256
up are answered with 0 without a memory access (see the interface
description, Four-slot derivative).

Block schedule at four slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Work in the processing window
     - Butterflies
     - Cycles
   * - 8 zoom transforms of 64 points, 6 stages each
     - 1,536
     - 1,536
   * - 4 phase transforms of 128 points, 7 stages each, every 128th block
     - 1,792
     - 1,792
   * - Stage turnarounds, 76 stages at up to 8 cycles
     -
     - 608
   * - Estimator read-backs, 2 stall cycles in each of 8 zoom transforms
     -
     - 16
   * - Estimator tail after the last transform
     -
     - about 60
   * - Worst window
     - 3,328
     - about 4,012

The worst window takes about half of the 8,192 cycles. The window must
still end within 8,192 + 128 cycles, as in the base.

Memories at four slots
~~~~~~~~~~~~~~~~~~~~~~

The eight memories are ``sky130_sram_1kbyte_1rw1r_32x256_8`` (479.78 by
397.5 um, against 683.1 by 416.54 um for the 2 kbyte macro) behind the
wrapper ``sram_256x32``. The wrapper has the 512-word wrapper's ports,
with 9-bit addresses, and its clocking and read register, so read data is
still available two cycles after the address. It passes address bits 7:0
to the macro. Each port clock passes through a gate of its own, which
passes the edges of the selected cycles, the edge after each of them and
every edge in scan shift, as in the power recovery revision. The
microarchitecture guide gives the wrapper and its assertions (Four-slot
derivative).

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Four-slot derivative
   * - Outline
     - L, 2,660 x 2,720 um with the notch
     - L of about 2,265 x 2,375 um with the base's 1,064 x 952 um notch,
       die area at most 5,500,000 um2
   * - Starting utilization (standard cells with scan flops, taps,
       spares, SRAMs)
     - 46%
     - 46% of the L core, within one point
   * - Pins
     - notch, west and south edges
     - the base's sides in an order of its own, and none on the notch's
       east-facing edge
   * - Hold uncertainty at ss and ff
     - 40 ps
     - 60 ps
   * - Data transition limit
     - 1.5 ns
     - 1.0 ns

The other targets are the base's, with 4 mW counted in each SRAM for
static IR drop. The floorplan guide derives the outline, the macro plan
and the pin order (Four-slot derivative). The notch keeps
the base's size because it holds the same acquisition block beside the
same ADC pins.

Power estimate
~~~~~~~~~~~~~~

The power at tt on the workload run is estimated at about 60 mW, against
69.6 mW for the power recovery revision. The eight SRAMs are counted at
4 mW each, 32.0 mW together. The 1 kbyte macro's Liberty charges 9.59 pJ
at every rising and falling edge of a clock pin (13.81 pJ in the 2 kbyte
macro), so a pin clocked in every cycle would cost 1.57 mW. At 4 slots a
zoom bank's port 0 is selected in 1,792 of 16,384 cycles (10.9%) and its
port 1 in about 1,548 (9.5%), half the base's duty. With the edge after
each run of selects, the 16 gated clock pins come to about 1.4 mW. The
registers, the clock tree and the logic are taken at about 80% of the
power recovery revision's 33.6 mW, because the mixer's sums and NCO ring,
the unwrap unit's track state and its phase history holding register
halve.

This is an estimate made before layout, and it rests on the SRAM's
typical-only Liberty view. The measured figures will come from the layout
and are kept in ``runs/`` and the README, not here.

Building the derivative
~~~~~~~~~~~~~~~~~~~~~~~

Its RTL is the released RTL with ``lp/sram_clock_gates.patch`` and then
the patches in ``s4/``, applied to a copy in ``build/hampi_pna_s4/rtl/``
by the ``s4-`` make targets (for example ``make s4-final``) or with
``REVISION=hampi_pna_s4``, so the released RTL and netlists stay as they
are. The patches set ``TONE_SLOTS`` to 4 and put in the 256-word wrapper,
set ``ID``, and decode the host's sum indices from 256 up. The revision
synthesizes that copy itself, and its flow settings are in
``s4/settings.tcl`` and its pin order in ``s4/pins.tcl``.
