Testbench for the four-slot derivative
======================================

The four-slot derivative, ``hampi_pna_s4``, runs the power recovery
revision's RTL with ``TONE_SLOTS`` at 4 as the top's default, every memory
behind the 256-word wrapper ``sram_256x32``, ``ID`` reading 0x4850_0200, and
host reads of ``SUM_RE[i]`` and ``SUM_IM[i]`` for i from 256 to 511 decoded
to read 0 without a memory access. The released bench could not run on it
for two reasons. Its package expects ``ID`` 0x4850_0100, and the only way it
had to run at four slots was the define ``HAMPI_TB_TONE_SLOTS``, which
overrides the top's parameter. Sign-off's design check refuses that
override::

    FAIL  design       13 of 14 items passed, 4 s
            fail bench/parameters: 1 overrides of the design's parameters: tb/hampi_pna_tb.sv:42 hampi_pna #

The derivative's bench now sets ``HAMPI_TB_DESIGN_REVISION`` to 2 instead,
and its top is instantiated with no parameter. Every case it runs was
generated at four slots, and one new run checks the sum index decode.

Changes against release 1.4
---------------------------

``git diff 213ba4d -- tb/hampi_pna_tb.sv tb/hampi_tb_pkg.sv`` gives 280
added and 6 removed lines. The other testbench files and the released case
folders are unchanged, and ``signoff lock`` passes (46 of 46 files).

.. list-table::
   :header-rows: 1

   * - Change
     - Effect on the released revisions
   * - ``ID_VALUE`` is 0x4850_0000 plus 256 times ``HAMPI_TB_DESIGN_REVISION``
       where that define is set and the metal stepping's is not
     - none, since they set neither define or only the stepping's
   * - The tracking run holds the phase stream for as many blocks as the
       FIFO holds (``FIFO_WORDS / words_per_block``) and three quarters of
       one more. At four slots the old hold of 2.75 blocks is 22 words,
       fewer than the FIFO's 32, so nothing was lost.
     - none, the hold is 2.75 blocks at eight slots as before
   * - The table write sweep of the holdoff run starts 2 (8 - ``TONE_SLOTS``)
       cycles earlier, at cycle -13 at four slots. The mixer loads new
       words as it writes the block's last zoom point, one cycle for each
       NCO after the last beat.
     - none, the sweep starts at cycle -5 at eight slots as before
   * - The resets run's watchdog is 300,000 sample cycles instead of
       200,000, because at four slots the FIFO holds four blocks of words
       and each wait for lost estimates takes twice as long
     - none in a passing run
   * - The resets run reads ``CONFIG`` on fabric edges 2 to 5 after the
       sample domain leaves reset. Edges 2 and 3 must end with ERROR, and
       edges 4 and 5 must return the reset value (``BRIDGE_LIVE_EDGE`` = 4).
     - four more reads and five log lines in that run, all passing
   * - A new run, ``test=sum_index``, described below
     - not run, it needs fewer than eight slots and fails at eight

The package change is the whole of the identification change:

.. code-block:: diff

    +  // A later design revision reads its number in ID[15:8], which
    +  // HAMPI_TB_DESIGN_REVISION gives (2 for the four-slot derivative).
     `ifdef HAMPI_TB_METAL_STEPPING
       localparam logic [31:0] ID_VALUE     = 32'h4850_0101;
       localparam logic [31:0] CONFIG_MASK  = 32'h0000_011F;
       localparam int          CONFIG_LOCK_QUARTER = 8;
    +`elsif HAMPI_TB_DESIGN_REVISION
    +  localparam logic [31:0] ID_VALUE     = {16'h4850, 8'(`HAMPI_TB_DESIGN_REVISION), 8'h00};
    +  localparam logic [31:0] CONFIG_MASK  = 32'h0000_001F;
     `else
       localparam logic [31:0] ID_VALUE     = 32'h4850_0100;

and the new run is selected by its name, with the workload case as its
default:

.. code-block:: diff

           "holdoff":  limit = 300_000.0;
    +      "resets":   limit = 300_000.0;
    +      "sum_index": limit = 1_300_000.0;
    ...
           "tracking": load_case("tracking");
    +      "sum_index": load_case("workload");
    ...
           "clockstop": test_clockstop();
    +      "sum_index": test_sum_index();

Sum reads past the last bin
---------------------------

``test=sum_index`` first reads eight indices from 256 to 511 in both
``SUM_RE`` and ``SUM_IM`` while the accumulator is idle, and writes one of
them. It then sends the first series of ``s4_workload`` at the full input
rate, every phase word compared with the model.

At the start of block 129 the sample clock is stopped and restarted at
exactly three fabric cycles (60 ns), so that every bridge read takes the
same number of wait states. On the RTL a sum read then takes 28, in either
parity of the sample cycle, and a read held back one sample cycle by the
accumulator's write of its word takes exactly three more. The run polls
``STATUS`` until the pass is busy and then reads in-range words at the cycle
that it predicts for their write, trying offsets around the one seen on the
RTL until one read takes 31 wait states. From there it alternates two reads,
16 times:

* ``SUM_RE[256 + j]`` or ``SUM_IM[256 + j]`` issued in the cycle of the
  write of word j, which must read 0 after 28 wait states;
* word j of the same kind issued in the cycle of its own write, which must
  take 31 wait states and return the model's new sum.

The second read shows that the first one was timed against the write. After
the pass the clock returns to 12.207 ns, all 512 sums are compared with the
model's first pass, and every index from 256 up is read right after the word
that it would alias (every word whose sum is not 0, and two in each 16),
which leaves that word in the read register. A write to ``SUM_RE[256]`` and
``SUM_IM[256]`` must leave word 0 unchanged.

Cases
-----

The new cases are generated by ``model/gen_cases.py`` with the model at
``TONE_SLOTS`` = 4, and each names ``revision=hampi_pna_s4`` in its
``case.txt``. ``s4_short`` and ``s4_constant`` are the ``short`` and
``constant`` generators at four slots, ``s4_short`` with eight blocks so
that the holdoff run can overflow a FIFO that holds four blocks of words.

.. list-table::
   :header-rows: 1

   * - Case
     - Blocks
     - Words
     - Passes
     - Stimulus
   * - ``s4_workload``
     - 257
     - 2,056
     - 2
     - four tones at -1,570, -450, 670 and 1,790 kHz, phase modulation at
       offset bins 1, 8 and 64 and 1 mrad at bin 1, slot 1 40 Hz off and
       drifting 120 Hz, a phase pulse past the detrend clamp on slot 2, DUT
       channel peak 28,467
   * - ``s4_tracking``
     - 16
     - 128
     - 0
     - slot 0 3 kHz off, slot 1 ramping 1 kHz a block, slot 2 stepping 4 kHz
       at block 5 and 8 kHz at block 11 (loss of lock in both channels),
       slot 3 rewritten from 1.0 to 1.1 MHz in block 7 onto a line 10 dB
       below one 100 kHz away, ``CONFIG`` D = 4
   * - ``s4_short``
     - 8
     - 64
     - 0
     - the ``slots4`` tones, slot 1 2 kHz off, ``CONFIG`` D written as 31
   * - ``s4_constant``
     - 4
     - 32
     - 0
     - the ``constant`` beats with every tone word 0

``python3 model/gen_cases.py --check`` regenerates all twelve cases and
reports ``check PASS``, the eight released ones byte for byte as committed.
``python3 model/hampi_model.py`` reports MATCH on each new folder, and
``python3 model/test_model.py`` passes with the 1 mrad line unmet as
before.

Sign-off bench configuration
----------------------------

The ``bench`` section of ``s4/design.json`` sets the define
``HAMPI_TB_DESIGN_REVISION`` to 2 and runs:

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Checks
   * - ``+test=workload +case=s4_workload``
     - two series at the full input rate, both passes against the model,
       ``FIGURE block_cycles`` and ``FIGURE samples_dropped``, the activity
       for power
   * - ``+test=regs +case=s4_constant``
     - register map, tone slots 4 to 7 reading 0, constant inputs word for
       word
   * - ``+test=tracking +case=s4_tracking``
     - tracking, loss of lock, lost estimates and every interrupt source
   * - ``+test=holdoff +case=s4_short``
     - phase FIFO overflow (``LOST`` = 8) and the table write sweep
   * - ``+test=resets +case=s4_short``
     - each reset alone and both together in mid-traffic, the access in
       the first cycle after each, the case word for word after both
   * - ``+test=clockstop +case=s4_short``
     - sample clock stopped and slowed while accesses wait
   * - ``+test=sum_index +case=s4_workload``
     - sum reads past the last bin, as above

Sign-off takes the power activity from the first run whose name contains
``workload``, so the workload run must stay first: the sum index run's name
contains it too.

Runs
----

Sign-off on the revision, ``signoff run signoff/hampi_pna_s4.toml --only
lock,design,bench,coverage,mutants -j 4``, was run twice. The first run
(before the release step of the resets run) left a control survivor outside
the derivative's changes, ``u_hostif.u_bridge_fab.samp_reset_delay stuck at
1``. With it the fabric half takes a sample-domain access one fabric edge
early after a sample reset. The release step was written against it, and on
a copy of the RTL with that flop held at 1 the resets run fails with
``CONFIG read taken on fabric edge 3 after the sample domain left reset
ended OKAY``.

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Second run
   * - lock, design
     - PASS, 3 and 14 items
     - PASS, 3 and 14 items
   * - bench
     - PASS, 7 runs, 70 s of simulation
     - PASS, 7 runs, 85 s of simulation
   * - ``bench_block_cycles``, ``bench_samples_dropped``
     - 8192, 0 (transform window 3,936 cycles)
     - 8192, 0 (transform window 3,936 cycles)
   * - coverage, lines and branches
     - 99.57% (919 of 923), 99.24% (394 of 397)
     - 99.57% (919 of 923), 99.24% (394 of 397)
   * - mutants, all and control
     - 27 of 30 (90%), 18 of 20 (90%)
     - 27 of 30 (90%), 19 of 20 (95%)

The lines that coverage misses are the saturation branch of
``xspec_saturate`` (no four-slot sum reaches 2^31) and the scan branch of
``reset_sync``. The four survivors of the second run are the released
bench's listed misses, with the same text as in the base's draw: the lost
reset of ``u_bfly.write_phase``, the inverted clear of the overrun bit, the
CORDIC's ``real_part < 1`` and ``win_busy`` never set. Two mutants of the
derivative's own logic were drawn, ``u_xspec.host_data`` stuck at 1 and the
port 0 select of the sums' clock gate stuck at 0, and both were caught (by
the register and sum index runs).

Each released revision's bench, ``signoff run signoff/NAME.toml --only bench
-j 4``, one at a time, after the change. The speed grade's RTL copy was not
built in this checkout, so its run was made from a copy of the working tree
with the grade's patch applied by its own make target.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Figures
   * - ``hampi_pna``, ``hampi_pna_eco``, ``hampi_pna_compact``,
       ``hampi_pna_fast``, ``hampi_pna_lp``
     - PASS, 10 of 10 items each
     - 8192 block cycles, 0 dropped, window 7,820
   * - ``hampi_pna_compact_m1``
     - PASS, 12 of 12 items
     - 8192 block cycles, 0 dropped, window 7,820

Every run log equals that of the same run in release run S16 line for
line, apart from the simulator's closing lines, except the resets run. That
one has the release step's five lines, later times after them, and 153,624
checks against 154,686, because the later steps meet the repeating stream
at other points.

Other runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - the derivative's SRAM port clock gate check, ``make -f Makefile -f
       s4_checks.mk REVISION=hampi_pna_s4 sram-gate-check`` with
       ``S4_CHECK_DIR`` in a scratch folder
     - clean run PASS (1,315 and 1,670 edges), the three planted gate
       faults and an address with bit 8 set each stopped by their
       assertion
   * - the derivative's zoom select check, ``zoom-select-check`` in the
       same way
     - resets run PASS, planted select fault seen 201,088 times
   * - the power recovery revision's gate check, its four simulator
       commands run by hand into a scratch folder with the changed
       ``checks/sram_gate_tb.sv``
     - PASS and three faults seen, the clean log equal to that of the
       committed file
   * - ``test=sum_index`` on copies of the derivative's RTL with a planted
       decode fault, in a scratch Verilator build with sign-off's options
     - no decode, and an index of 256 taken as in range: each stopped by
       the wrapper's address assertion, and with assertions off by
       ``SUM_RE[256] after SUM_RE[0] reads 000020ba``; the read data mux
       without the decode: ``SUM_RE[335] read against the write of word 79
       reads 00000280``

The sweep and watchdog changes in the first table answer the first runs of
the new cases in the scratch Verilator build, which failed as follows.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``test=holdoff +case=s4_short``
     - ``table writes between cycles -5 and 4 of a block are loaded at one
       boundary`` (the last cycle taken is -9 at four slots, -1 at eight)
     - BENCH PASS
   * - ``test=resets +case=s4_short``
     - ``watchdog expired after 2441400 ns in test resets``
     - BENCH PASS

Not run
-------

Gate-level simulation (sign-off's gatesim) was not run on the derivative's
netlists. ``make slots4`` and the power recovery revision's ``make
sram-gate-check`` were not run through make, since both write into other
revisions' build folders. The bench part of ``make slots4`` (the released
RTL with ``HAMPI_TB_TONE_SLOTS`` = 4 and the ``slots4`` case) was run with
the project's simulator command into a scratch folder instead, and its
``regs``, ``resets`` and ``clockstop`` runs end with BENCH PASS. Its
synthesis at four slots was not run.
