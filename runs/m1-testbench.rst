Testbench for the metal stepping
================================

The first metal stepping, ``hampi_pna_compact_m1``, reads ``ID`` as
0x4850_0101 and keeps ``LOCK_QUARTER`` in ``CONFIG[8]``. The released
package held ``ID_VALUE`` = 0x4850_0100, and every ``CONFIG`` read-back was
masked to bits 4:0. The stepping's bench could therefore not pass on its
RTL, and nothing would have checked the new bit. The testbench top
(``tb/hampi_pna_tb.sv``) and its package (``tb/hampi_tb_pkg.sv``) were
taken out of the lock for this change alone (design review, MS-1). They
now differ from release 1.2 only under the define
``HAMPI_TB_METAL_STEPPING``, which only ``compact_m1/design.json`` sets.

Changes against release 1.2
---------------------------

The diff below is ``git diff HEAD -- tb/hampi_tb_pkg.sv tb/hampi_pna_tb.sv``
on commit 24bb1dc, whose two files are those of release 1.2 (64873ff).

*Package.* ``ID_VALUE`` and a new ``CONFIG_MASK`` are set by revision:
0x4850_0100 and 0x0000_001F without the define, 0x4850_0101 and
0x0000_011F with it. ``CONFIG_LOCK_QUARTER`` (bit 8) exists only with the
define. Every ``ID`` check of the bench already took ``ID_VALUE``, so the
workload, register, reset and clock-stop runs check the stepping's value
with no change of their own.

*CONFIG read-back.* The ten ``CONFIG`` reads that used the literal mask
0x1F take ``CONFIG_MASK``. These are the reset values after every sample
reset, the register test, the fabric reset steps of the reset sweep and
the clock-stop run. The expected value after writing 0xFFFF_FFE4 is
written as ``0xFFFF_FFE4 & CONFIG_MASK``, which is 0x004 as before on the
released revisions and 0x104 on the stepping, so that write also checks
that bit 8 is read back. The reads that compare only ``[4:0]`` were left as
they were.

*Reset sweep.* On the stepping ``restore_configuration`` writes 0x106
instead of 6. Every sample reset of the sweep then shows that
``LOCK_QUARTER`` returns to 0, and every fabric reset that it is kept.

*New runs.* ``test=lock_quarter`` checks the reset value and read-back of
``LOCK_QUARTER``, its survival of a fabric reset and its clearing by a
sample reset. It then runs the ``lock_quarter`` case and, after a sample
reset, the ``lock_quarter_clear`` case, the same stimulus with the bit
clear, and requires the quarter bin to flag a slot that half a bin does
not. ``test=lock_midblock`` runs the ``lock_midblock`` case. It times each
mid-block ``CONFIG`` write against the phase stream, and fails unless the
write is sent after the DUT word of slot 5 and acknowledged before the
word ahead of its reference word. It also requires the DUT and reference
words of every slot to carry the same unlock flag in every block, and
steps between a quarter and half a bin to be seen both flagged and not.
Every word is compared bit for bit with the model in both runs. The
released bench has neither run, and the test selection, watchdog and case
lines for them are under the define too.

*A hazard worked around.* ``check_case_status(0)`` reads ``STATUS`` and
then ``IRQ_STATUS`` into one variable, and its lost-estimates check looks
at bit 3 of the second read, which is the loss-of-lock interrupt. Every
released run that calls it with 0 has no loss of lock, so the check never
misfired there. The new cases do flag loss of lock, so ``run_lock_case``
calls it with 1 and checks ``STATUS[3]`` and ``LOST`` itself. The common
task was left as it is, because the released checks must stay unchanged.

.. code-block:: diff

    diff --git a/tb/hampi_pna_tb.sv b/tb/hampi_pna_tb.sv
    index c58a36c..1371e04 100644
    --- a/tb/hampi_pna_tb.sv
    +++ b/tb/hampi_pna_tb.sv
    @@ -662,7 +662,7 @@ module hampi_pna_tb;
       // Register values after a sample reset
       task automatic expect_reset_values(input string why);
         logic [31:0] value;
    -    expect_read(REG_CONFIG, CONFIG_RESET, 32'h0000_001F, {"CONFIG ", why});
    +    expect_read(REG_CONFIG, CONFIG_RESET, CONFIG_MASK, {"CONFIG ", why});
         expect_read(REG_STATUS, STATUS_RESET, 32'h0000_FF0F, {"STATUS ", why});
         expect_read(REG_IRQ_STATUS, 32'h0, 32'h0000_000F, {"IRQ_STATUS ", why});
         expect_read(REG_IRQ_ENABLE, 32'h0, 32'h0000_000F, {"IRQ_ENABLE ", why});
    @@ -847,16 +847,16 @@ module hampi_pna_tb;
         // Peak search distance
         note("CONFIG");
         reg_write(REG_CONFIG, 32'd17);
    -    expect_read(REG_CONFIG, 32'd17, 32'h0000_001F, "CONFIG after writing 17");
    +    expect_read(REG_CONFIG, 32'd17, CONFIG_MASK, "CONFIG after writing 17");
         reg_write(REG_CONFIG, 32'd30);
    -    expect_read(REG_CONFIG, 32'd30, 32'h0000_001F, "CONFIG after writing 30");
    +    expect_read(REG_CONFIG, 32'd30, CONFIG_MASK, "CONFIG after writing 30");
         reg_write(REG_CONFIG, 32'd31);
         reg_read(REG_CONFIG, value);
         check(value[4:0] == 5'd31 || value[4:0] == 5'd30, $sformatf("CONFIG reads %08h after writing 31", value));
         reg_write(REG_CONFIG, 32'hFFFF_FFE4);
    -    expect_read(REG_CONFIG, 32'd4, 32'h0000_001F, "CONFIG after writing FFFFFFE4");
    +    expect_read(REG_CONFIG, 32'hFFFF_FFE4 & CONFIG_MASK, CONFIG_MASK, "CONFIG after writing FFFFFFE4");
         reg_write(REG_CONFIG, 32'd0);
    -    expect_read(REG_CONFIG, 32'd0, 32'h0000_001F, "CONFIG after writing 0");
    +    expect_read(REG_CONFIG, 32'd0, CONFIG_MASK, "CONFIG after writing 0");

         // Interrupt enables
         note("IRQ_ENABLE");
    @@ -901,7 +901,7 @@ module hampi_pna_tb;
           reg_write(unmapped[i], 32'hFFFF_FFFF);
           expect_read(unmapped[i], 32'h0, 32'hFFFF_FFFF, $sformatf("unmapped offset %04h", unmapped[i]));
         end
    -    expect_read(REG_CONFIG, 32'd5, 32'h0000_001F, "CONFIG after writes to unmapped offsets");
    +    expect_read(REG_CONFIG, 32'd5, CONFIG_MASK, "CONFIG after writes to unmapped offsets");
         expect_read(REG_IRQ_ENABLE, 32'h0, 32'h0000_000F, "IRQ_ENABLE after writes to unmapped offsets");
         check_tone_table("after writes to unmapped offsets", -1, 32'h0);

    @@ -909,7 +909,7 @@ module hampi_pna_tb;
         note("unaligned addresses");
         reg_write(REG_CONFIG, 32'd9);
         for (int offset = 1; offset < 4; offset++)
    -      expect_read(REG_CONFIG + 16'(offset), 32'd9, 32'h0000_001F, $sformatf("CONFIG at offset %0d", offset));
    +      expect_read(REG_CONFIG + 16'(offset), 32'd9, CONFIG_MASK, $sformatf("CONFIG at offset %0d", offset));
         reg_write(tone_address(2) + 16'd3, 32'h0BAD_F00D);
         if (case_slots > 2)
           tone_model[2] = 32'h0BAD_F00D;
    @@ -928,7 +928,7 @@ module hampi_pna_tb;
           access(1'b0, tone_address(3), 32'h0, sizes[i], result);
           check(result.error === 1'b1, $sformatf("read of size %0d from the tone table ended OKAY", sizes[i]));
         end
    -    expect_read(REG_CONFIG, 32'd9, 32'h0000_001F, "CONFIG after writes of other sizes");
    +    expect_read(REG_CONFIG, 32'd9, CONFIG_MASK, "CONFIG after writes of other sizes");
         check_tone_table("after writes of other sizes", -1, 32'h0);

         // Back-to-back transfers, pipelined
    @@ -1224,7 +1224,12 @@ module hampi_pna_tb;

       task automatic restore_configuration(input int salt);
         write_tone_table(salt);
    +`ifdef HAMPI_TB_METAL_STEPPING
    +    // Keep LOCK_QUARTER set, so that each reset of the sweep shows whether it clears the bit
    +    config_model = 32'h0000_0106;
    +`else
         config_model = 32'd6;
    +`endif
         reg_write(REG_CONFIG, config_model);
       endtask

    @@ -1304,7 +1309,7 @@ module hampi_pna_tb;
           if (!result.abandoned)
             check(!result.error && (write || result.rdata[4:0] === config_model[4:0]),
                   $sformatf("access ended %s with %08h before a %s", pick(result.error, "ERROR", "OKAY"), result.rdata, what));
    -      expect_read(REG_CONFIG, config_model, 32'h0000_001F, {"CONFIG after a ", what});
    +      expect_read(REG_CONFIG, config_model, CONFIG_MASK, {"CONFIG after a ", what});
           check_tone_table({"after a ", what}, write ? nco : -1, new_value);
         end
       endtask
    @@ -1532,7 +1537,7 @@ module hampi_pna_tb;
         u_master.write_word(REG_IRQ_ENABLE, 32'h3, result);
         check(!result.error, $sformatf("write on the slow clock ended ERROR after %0d wait states", result.waits));
         note($sformatf("write on the slow clock took %0d wait states", result.waits));
    -    expect_read(REG_CONFIG, config_value, 32'h0000_001F, "CONFIG on the slow clock");
    +    expect_read(REG_CONFIG, config_value, CONFIG_MASK, "CONFIG on the slow clock");
         reg_write(REG_IRQ_ENABLE, 32'h0);
         expect_read(REG_IRQ_ENABLE, 32'h0, 32'h0000_000F, "IRQ_ENABLE on the slow clock");

    @@ -1548,6 +1553,165 @@ module hampi_pna_tb;
         check(u_stream.dropped == 0, $sformatf("%0d beats held past their slot", u_stream.dropped));
       endtask

    +`ifdef HAMPI_TB_METAL_STEPPING
    +  // Run the loaded case from its first beat and check every word
    +  // check_case_status takes its lost bit from IRQ_STATUS, whose bit 3 is the
    +  // loss-of-lock interrupt that these cases raise, so it is told to expect
    +  // losses and STATUS and LOST are checked here instead.
    +  task automatic run_lock_case();
    +    logic [31:0] status;
    +    start_case();
    +    wait_stream_done();
    +    wait_words(3 * BLOCK_CYCLES);
    +    check_case_status(1'b1);
    +    reg_read(REG_STATUS, status);
    +    check(status[STATUS_LOST] === 1'b0, "STATUS estimates lost set with the stream taken in time");
    +    expect_read(REG_LOST, 32'h0, 32'h0000_FFFF, "LOST after the case");
    +  endtask
    +
    +  // LOCK_QUARTER read back and reset, then one stimulus with the bit set and clear
    +  task automatic test_lock_quarter();
    +    logic [31:0] value;
    +    logic [31:0] written;
    +    logic [7:0]  quarter_slots;
    +    logic [7:0]  half_slots;
    +    reg_read(REG_ID, value);
    +    check(value === ID_VALUE && last.waits == 0, $sformatf("ID reads %08h with %0d wait states", value, last.waits));
    +
    +    // Read back, and kept by a fabric reset
    +    note("LOCK_QUARTER read back and reset");
    +    expect_read(REG_CONFIG, CONFIG_RESET, CONFIG_MASK, "CONFIG after reset");
    +    reg_write(REG_CONFIG, 32'h0000_0100);
    +    expect_read(REG_CONFIG, 32'h0000_0100, CONFIG_MASK, "CONFIG after writing 100");
    +    reg_write(REG_CONFIG, 32'hFFFF_FEE4);
    +    expect_read(REG_CONFIG, 32'h0000_0004, CONFIG_MASK, "CONFIG after writing FFFFFEE4");
    +    reg_write(REG_CONFIG, 32'h0000_0107);
    +    pulse_fab_reset(reset_length);
    +    fab_wait(20);
    +    expect_read(REG_CONFIG, 32'h0000_0107, CONFIG_MASK, "CONFIG after a fabric reset with LOCK_QUARTER set");
    +
    +    // Cleared by a sample reset
    +    pulse_samp_reset(reset_length);
    +    wait_bridge_ready("after a sample reset with LOCK_QUARTER set");
    +    expect_read(REG_CONFIG, CONFIG_RESET, CONFIG_MASK, "CONFIG after a sample reset with LOCK_QUARTER set");
    +
    +    // Quarter-bin threshold
    +    written = host_value(REG_CONFIG, CONFIG_RESET);
    +    check(written[CONFIG_LOCK_QUARTER] === 1'b1, "the quarter-bin case leaves LOCK_QUARTER clear");
    +    note($sformatf("case lock_quarter with CONFIG %08h", written));
    +    run_lock_case();
    +    quarter_slots = expected_lock_slots();
    +    expect_read(REG_CONFIG, written, CONFIG_MASK, "CONFIG after the quarter-bin case");
    +    expect_read(REG_IRQ_STATUS, 32'(quarter_slots != 0) << IRQ_LOCK, 32'h1 << IRQ_LOCK,
    +                "IRQ_STATUS loss of lock after the quarter-bin case");
    +
    +    // Half-bin threshold on the same stimulus, after a sample reset
    +    note("sample reset, then the same stimulus with LOCK_QUARTER clear");
    +    pulse_samp_reset(reset_length);
    +    wait_bridge_ready("after the sample reset before the half-bin case");
    +    load_case("lock_quarter_clear");
    +    written = host_value(REG_CONFIG, CONFIG_RESET);
    +    check(written[CONFIG_LOCK_QUARTER] === 1'b0, "the half-bin case sets LOCK_QUARTER");
    +    run_lock_case();
    +    half_slots = expected_lock_slots();
    +
    +    // The quarter bin must flag a step that half a bin leaves
    +    note($sformatf("loss of lock in slots %02h at a quarter bin and %02h at half a bin", quarter_slots, half_slots));
    +    check((quarter_slots & ~half_slots) != 8'h00, "no step is flagged at a quarter bin that half a bin leaves");
    +    check((half_slots & ~quarter_slots) == 8'h00,
    +          $sformatf("slots %02h flagged at half a bin but not at a quarter", half_slots & ~quarter_slots));
    +  endtask
    +
    +  // Time a mid-block LOCK_QUARTER write against the estimates of the window it lands in
    +  // The write must be sent after the DUT word of LOCK_SLOT and acknowledged
    +  // before the word ahead of that slot's reference word, so that it lands
    +  // between the two estimates whatever the latency to the port.
    +  localparam int LOCK_SLOT = 5;
    +
    +  task automatic time_lock_write(input int index);
    +    int     block;
    +    int     dut_word;
    +    int     ref_word;
    +    int     sent_after;
    +    int     done_before;
    +    longint block_start;
    +    longint first_word_cycle;
    +    longint sent_cycle;
    +    block    = host_beat[index] / BLOCK_BEATS - 1;
    +    dut_word = block * words_per_block + LOCK_SLOT;
    +    ref_word = dut_word + case_slots;
    +    while (!u_stream.running)
    +      @(negedge fab_clk);
    +    block_start = u_stream.start_cycle + longint'(block + 1) * BLOCK_CYCLES;
    +    first_word_cycle = -1;
    +
    +    // Sample the words taken on the edge that sends the write
    +    while (host_next < index || u_stream.sent < host_beat[index]) begin
    +      if (first_word_cycle < 0 && u_phase.next_index > block * words_per_block)
    +        first_word_cycle = samp_cycles - block_start;
    +      @(negedge fab_clk);
    +    end
    +    sent_after = u_phase.next_index;
    +    sent_cycle = samp_cycles - block_start;
    +    while (host_next <= index)
    +      @(negedge fab_clk);
    +    done_before = u_phase.next_index;
    +    note($sformatf("CONFIG %08h sent in cycle %0d of block %0d, NCO 0's word of block %0d came in cycle %0d, words %0d to %0d taken meanwhile",
    +                   host_data[index], sent_cycle, block + 1, block, first_word_cycle,
    +                   sent_after - block * words_per_block, done_before - block * words_per_block));
    +    check(sent_after > dut_word && done_before < ref_word,
    +          $sformatf("CONFIG write at beat %0d not between words %0d and %0d of block %0d (%0d taken when sent, %0d when done)",
    +                    host_beat[index], LOCK_SLOT, case_slots + LOCK_SLOT, block,
    +                    sent_after - block * words_per_block, done_before - block * words_per_block));
    +  endtask
    +
    +  // LOCK_QUARTER written between the DUT and reference estimates of one slot
    +  task automatic test_lock_midblock();
    +    int          writes;
    +    int          quarter_steps;
    +    int          half_steps;
    +    logic [31:0] change;
    +    logic [31:0] distance;
    +    logic [47:0] word;
    +    logic [47:0] previous;
    +    writes = 0;
    +    fork
    +      for (int i = 0; i < host_count; i++)
    +        if (host_address[i] == REG_CONFIG && host_beat[i] > 0) begin
    +          time_lock_write(i);
    +          writes++;
    +        end
    +    join_none
    +    run_lock_case();
    +    check(writes >= 2, $sformatf("%0d mid-block CONFIG writes timed, the case sets and clears LOCK_QUARTER", writes));
    +
    +    // Both channels of a slot are judged against one threshold in every block
    +    for (int first = 0; first + words_per_block <= case_words; first += words_per_block)
    +      for (int slot = 0; slot < case_slots; slot++)
    +        check(u_phase.expected[first + slot][44] === u_phase.expected[first + case_slots + slot][44],
    +              $sformatf("slot %0d of block %0d flagged in one channel only: %s and %s", slot, first / words_per_block,
    +                        describe_word(u_phase.expected[first + slot]), describe_word(u_phase.expected[first + case_slots + slot])));
    +
    +    // Steps between a quarter and half a bin meet both thresholds in the run
    +    quarter_steps = 0;
    +    half_steps = 0;
    +    for (int index = words_per_block; index < case_words; index++) begin
    +      word     = u_phase.expected[index];
    +      previous = u_phase.expected[index - words_per_block];
    +      change   = {word[39:16], 8'h00} - {previous[39:16], 8'h00};
    +      distance = change[31] ? -change : change;
    +      if (distance > 32'h0020_0000 && distance <= 32'h0040_0000) begin
    +        if (word[44])
    +          quarter_steps++;
    +        else
    +          half_steps++;
    +      end
    +    end
    +    note($sformatf("%0d estimates moved between a quarter and half a bin: %0d flagged, %0d not",
    +                   quarter_steps + half_steps, quarter_steps, half_steps));
    +    check(quarter_steps > 0 && half_steps > 0, "the case does not judge such steps against both thresholds");
    +  endtask
    +`endif

       // Run selection
       initial begin : failure_printer
    @@ -1570,6 +1734,9 @@ module hampi_pna_tb;
           "workload": limit = 2_500_000.0;
           "tracking": limit = 300_000.0;
           "holdoff":  limit = 300_000.0;
    +`ifdef HAMPI_TB_METAL_STEPPING
    +      "lock_quarter": limit = 300_000.0;
    +`endif
           default:    limit = 200_000.0;
         endcase
         start_watchdog(limit * samp_period);
    @@ -1578,6 +1745,10 @@ module hampi_pna_tb;
         case (test_name)
           "workload": load_case("workload");
           "tracking": load_case("tracking");
    +`ifdef HAMPI_TB_METAL_STEPPING
    +      "lock_quarter":  load_case("lock_quarter");
    +      "lock_midblock": load_case("lock_midblock");
    +`endif
           default:    load_case("short");
         endcase
         case (test_name)
    @@ -1587,6 +1758,10 @@ module hampi_pna_tb;
           "holdoff":   test_holdoff();
           "resets":    test_resets();
           "clockstop": test_clockstop();
    +`ifdef HAMPI_TB_METAL_STEPPING
    +      "lock_quarter":  test_lock_quarter();
    +      "lock_midblock": test_lock_midblock();
    +`endif
           default:     fail($sformatf("unknown test %s", test_name));
         endcase
         finish_run();
    diff --git a/tb/hampi_tb_pkg.sv b/tb/hampi_tb_pkg.sv
    index 3d3a21d..cf53f5f 100644
    --- a/tb/hampi_tb_pkg.sv
    +++ b/tb/hampi_tb_pkg.sv
    @@ -17,8 +17,19 @@ package hampi_tb_pkg;
       localparam logic [15:0] REG_SUM_RE     = 16'h1000;
       localparam logic [15:0] REG_SUM_IM     = 16'h1800;

    -  // Reset values
    +  // Identification and CONFIG bits read back, by revision
    +  // The metal stepping reads its stepping number in ID[7:0] and keeps
    +  // LOCK_QUARTER in CONFIG[8]. Every released revision ignores that bit.
    +`ifdef HAMPI_TB_METAL_STEPPING
    +  localparam logic [31:0] ID_VALUE     = 32'h4850_0101;
    +  localparam logic [31:0] CONFIG_MASK  = 32'h0000_011F;
    +  localparam int          CONFIG_LOCK_QUARTER = 8;
    +`else
       localparam logic [31:0] ID_VALUE     = 32'h4850_0100;
    +  localparam logic [31:0] CONFIG_MASK  = 32'h0000_001F;
    +`endif
    +
    +  // Reset values
       localparam logic [31:0] CONFIG_RESET = 32'h0000_0004;
       localparam logic [31:0] STATUS_RESET = 32'h0000_0002;


Cases
-----

The three cases are generated by ``model/gen_cases.py`` with the model's
stepping option, and each names ``revision=hampi_pna_compact_m1`` in its
``case.txt``. All use the workload's tone table, 2,500 and 1,500 LSB per
tone and 20 LSB of noise.

.. list-table::
   :header-rows: 1

   * - Case
     - Blocks
     - ``CONFIG`` writes
     - Stimulus
     - Flagged by the model
   * - ``lock_quarter``
     - 8
     - 0x104 at beat 0
     - steps of +2.2, -2.2, +4, -2.8, +2.8 and +6 kHz in blocks 3 and 4,
       a 1 kHz per block ramp, one steady tone 3 kHz off the table
     - the -2.8, +2.8, +4 and +6 kHz steps (slots 3, 4, 5 and 7)
   * - ``lock_quarter_clear``
     - 8
     - 0x004 at beat 0
     - the same beats
     - the +6 kHz step (slot 7)
   * - ``lock_midblock``
     - 12
     - 0x104 at beat 2,720 and 0x004 at beat 4,768 (160 beats into
       blocks 5 and 9)
     - slots 4 and 5 step by +4, -4, +4 and -4 kHz in blocks 4, 7, 8 and
       10, in both channels
     - blocks 7 and 8 in both channels of slots 4 and 5, blocks 4 and 10
       in neither

``python3 model/gen_cases.py --check`` regenerates all eight cases into a
temporary folder and reports ``check PASS``: the five locked cases come out
byte for byte as committed, so the model's default is the released
behaviour. ``python3 model/test_model.py`` passes, with the 1 mrad line of
the workload unmet as before.

Runs
----

The released bench on the released RTL, through sign-off's bench check in
Verilator (``--only design,bench``), before and after the change:

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``test=workload``
     - BENCH PASS
     - BENCH PASS
   * - ``test=regs``, ``test=tracking``, ``test=holdoff``,
       ``test=resets``, ``test=clockstop``
     - BENCH PASS
     - BENCH PASS
   * - design and bench items
     - 14 of 14, 10 of 10
     - 14 of 14, 10 of 10

Each run's log after the change equals the one before, line for line,
apart from the simulator's closing time and speed lines.

The stepping's RTL (``build/hampi_pna_compact_m1/rtl``) with the define
set, run through the simulator with the project's ``SIM_BENCH`` command,
then through sign-off's function checks with a scratch configuration on
``compact_m1/design.json``:

.. list-table::
   :header-rows: 1

   * - Run
     - Simulator
     - Sign-off bench (Verilator)
   * - ``test=workload``
     - BENCH PASS
     - BENCH PASS, 47.2 s
   * - ``test=regs``
     - BENCH PASS
     - BENCH PASS, 0.8 s
   * - ``test=tracking``
     - BENCH PASS
     - BENCH PASS, 3.6 s
   * - ``test=holdoff``
     - BENCH PASS
     - BENCH PASS, 2.2 s
   * - ``test=resets``
     - BENCH PASS
     - BENCH PASS, 3.5 s
   * - ``test=clockstop``
     - BENCH PASS
     - BENCH PASS, 0.7 s
   * - ``test=lock_quarter``
     - BENCH PASS
     - BENCH PASS, 2.9 s
   * - ``test=lock_midblock``
     - BENCH PASS
     - BENCH PASS, 2.8 s

The scratch configuration held the limits, ``compact_m1/design.json``,
the SRAM macro and the scan ports' ``[[inserted]]`` entry. Once
``signoff/hampi_pna_compact_m1.toml`` was committed, the same four groups
were run again with it on the final files, with the same verdicts and the
same six survivors::

    scratch configuration:
    PASS  design       14 of 14 items passed, 3 s
    PASS  coverage     3 of 3 items passed, 165 s
    PASS  bench        12 of 12 items passed, 224 s
            note: the runs took 80 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 1033 s

    signoff/hampi_pna_compact_m1.toml:
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        12 of 12 items passed, 140 s
            note: the runs took 60 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 145 s
    PASS  mutants      2 of 2 items passed, 907 s
    SIGNOFF PARTIAL hampi_pna_compact_m1 (not signed off): 4 passed

The mid-block run places its writes as intended::

    CONFIG 00000104 sent in cycle 2544 of block 5, NCO 0's word of block 4 came in cycle 288, words 10 to 10 taken meanwhile
    CONFIG 00000004 sent in cycle 2543 of block 9, NCO 0's word of block 8 came in cycle 287, words 10 to 10 taken meanwhile
    16 estimates moved between a quarter and half a bin: 8 flagged, 8 not

Both writes land between the words of NCO 9 and NCO 10, so slots 2 to 5
have their DUT estimate before the write and their reference estimate
after it, and slots 4 and 5 carry the steps.

The two new runs add 5.7 s in Verilator. The runs of one revision were
already over the 40 s that the bench should take before this change:
59 s, 81 s and 61 s on the released bench in three runs on a busy
machine, of which the workload run alone took 47 s to 67 s.

The mutant draw of the default seed put no mutant into the threshold
register or the ``CONFIG[8]`` logic. Its six survivors are the six that
``tb/pending`` already lists for the released RTL (``write_phase_reset``,
``overrun_clear``, ``cordic_zero``, ``sum_read_enable``, ``hold_enable``
and ``window_busy``). Two more draws were run to reach the new logic:

.. list-table::
   :header-rows: 1

   * - Seed
     - Caught, all modules
     - Caught, control
     - Mutants in the new logic
   * - default
     - 26 of 30 (one proved equivalent and redrawn)
     - 18 of 20
     - none drawn
   * - 1
     - 26 of 30
     - 17 of 20
     - the load of the threshold register with NCO 0's estimate stuck
       at 0, caught by ``test=lock_midblock``
   * - 2
     - 29 of 30
     - 16 of 20
     - the ``CONFIG`` write decode of ``LOCK_QUARTER`` stuck at 1, caught
       by ``test=regs``

No mutant of the new logic survived. The survivors of seeds 1 and 2 lie
in the released logic (the phase history drain, the estimator and NCO
word pipelines, the interrupt status, the sum page decode, the butterfly
engine's window, drain and phase write flags, a reset synchronizer's scan
bypass and the ``LOST`` decode), and both draws pass the bars.

Fault runs
----------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - What failed
   * - the released RTL with the define set
     - ``test=lock_quarter``
     - ``ID reads 48500100``, ``CONFIG after writing 100 reads 00000000``,
       ``CONFIG after a fabric reset`` and ``after the quarter-bin case``
       without bit 8, the unlock flag missing on the +4 kHz step (words 51
       and 59) and on the +2.8 and -2.8 kHz steps, ``STATUS loss-of-lock
       bits are 80, the phase words flag slots b8``; 12 failures. The
       clear case passed, as it should.
   * - the released RTL with the define set
     - ``test=lock_midblock``
     - the unlock flag missing on slots 4 and 5 in blocks 7 and 8 in both
       channels, ``STATUS loss-of-lock bits are 00``; 10 failures
   * - the set write moved to beat 2,600 (40 beats into block 5)
     - ``test=lock_midblock``
     - ``CONFIG write at beat 2600 not between words 5 and 13 of block 4
       (2 taken when sent, 2 when done)``, the only failure: every word
       still matched, since the write came after NCO 0's estimate
   * - word 77 (block 4, slot 5, reference) flagged in ``phase.hex``
     - ``test=lock_midblock``
     - the word compare and ``slot 5 of block 4 flagged in one channel
       only``
   * - the clear case as ``lock_midblock``
     - ``test=lock_midblock``
     - ``0 mid-block CONFIG writes timed`` and ``the case does not judge
       such steps against both thresholds``
   * - the set case as ``lock_quarter_clear``
     - ``test=lock_quarter``
     - ``the half-bin case sets LOCK_QUARTER`` and ``no step is flagged at
       a quarter bin that half a bin leaves``
   * - the clear case as ``lock_quarter``
     - ``test=lock_quarter``
     - ``the quarter-bin case leaves LOCK_QUARTER clear`` and the same
       comparison

The bad cases were copies in a scratch folder, run with the stepping's RTL
from there. The model's own new checks were seen to fail on three changed
copies of the model: the quarter bin at 2^22, the threshold taken from
``CONFIG[8]`` as it stands after the block's writes (which flags block 4
and not block 8 of ``lock_midblock``), and the guard on writes near the
first estimate removed.

Not checked
-----------

The stepping's netlists were not simulated, since ``gatesim`` was outside
these groups. No RTL with ``CONFIG[8]`` fed straight to the compare was
built, so the MS-5 fault itself was shown in the model and by the bad
inputs above, not on a design. The seed 1 and 2 draws were run with the
scratch configuration only.
