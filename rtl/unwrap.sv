// Unwrap and tracking

module unwrap #(
  parameter int TONE_SLOTS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_en,
  input  logic                         est_valid,
  input  logic [3:0]                   est_nco,
  input  logic [15:0]                  est_index,
  input  logic [5:0]                   est_bin,
  input  logic [12:0]                  est_frac,
  input  logic [15:0]                  est_phase,
  input  logic [15:0]                  cur_index,
  input  logic [2*TONE_SLOTS*32-1:0]   word_p1,
  input  logic [2*TONE_SLOTS*2-1:0]    epoch_p1,
  input  logic [2*TONE_SLOTS*32-1:0]   word_p2,
  input  logic [2*TONE_SLOTS*2-1:0]    epoch_p2,
  output logic                         rt_valid,
  output logic [3:0]                   rt_nco,
  output logic [31:0]                  rt_word,
  output logic [1:0]                   rt_epoch,
  output logic                         pw_valid,
  output logic [47:0]                  pw_data,
  output logic                         uw_en,
  output logic                         uw_bank,
  output logic [8:0]                   uw_addr,
  output logic [31:0]                  uw_data,
  input  logic                         phist_hold,
  output logic [TONE_SLOTS*2*24-1:0]   slope,
  output logic                         series_done,
  output logic [TONE_SLOTS-1:0]        unlock
);

  localparam int NCOS = 2 * TONE_SLOTS;

  // Pick the word that mixed the estimate's block
  // The estimate of block b arrives while block b + 1 or b + 2 is filling.
  logic        older_block;
  logic [31:0] block_word;
  logic [1:0]  block_epoch;
  logic [31:0] frequency;

  assign older_block = (est_index + 16'd2) == cur_index;
  assign block_word  = older_block ? word_p2[est_nco * 32 +: 32] : word_p1[est_nco * 32 +: 32];
  assign block_epoch = older_block ? epoch_p2[est_nco * 2 +: 2] : epoch_p1[est_nco * 2 +: 2];
  assign frequency   = block_word + {{3{est_bin[5]}}, est_bin, 23'd0} + {{8{est_frac[12]}}, est_frac, 11'd0};

  // Capture the estimate
  logic [31:0] estimate_freq;
  logic [3:0]  nco;
  logic [15:0] index;
  logic [15:0] phase;
  logic [1:0]  epoch;

  always_ff @(posedge clk) begin
    if (est_valid) begin
      nco     <= est_nco;
      index   <= est_index;
      phase   <= est_phase;
      epoch   <= block_epoch;
      estimate_freq <= frequency;
    end
  end

  // Step through compare, update and output
  logic step_compare;
  logic step_update;
  logic step_output;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_compare <= 1'b0;
      step_update  <= 1'b0;
      step_output  <= 1'b0;
    end else begin
      step_compare <= est_valid;
      step_update  <= step_compare;
      step_output  <= step_update;
    end
  end

  // Name the slot and channel
  logic       channel;
  logic [2:0] slot;
  logic [6:0] entry;

  assign channel = {1'b0, nco} >= 5'(TONE_SLOTS);
  assign slot    = 3'(channel ? {1'b0, nco} - 5'(TONE_SLOTS) : {1'b0, nco});
  assign entry   = index[6:0];

  // Per-NCO track state
  logic [NCOS-1:0] has_track;
  logic [15:0]     track_index [NCOS];
  logic [1:0]      track_epoch [NCOS];
  logic [31:0]     track_freq [NCOS];
  logic [15:0]     track_phase [NCOS];
  logic [31:0]     unwrapped [NCOS];
  logic [24:0]     ramp_freq [NCOS];
  logic [23:0]     slope_word [NCOS];
  logic [31:0]     next_unwrapped;
  logic [23:0]     next_slope;

  for (genvar k = 0; k < NCOS; k++) begin : g_nco
    logic track_clk;
    logic slope_clk;

    clock_gate u_track_gate (
      .clk         (clk),
      .enable      (step_update && (nco == 4'(k))),
      .test_enable (test_en),
      .gated_clk   (track_clk)
    );

    clock_gate u_slope_gate (
      .clk         (clk),
      .enable      (step_output && (nco == 4'(k)) && (&entry)),
      .test_enable (test_en),
      .gated_clk   (slope_clk)
    );

    logic        has_q;
    logic [15:0] index_q;
    logic [1:0]  epoch_q;
    logic [31:0] freq_q;
    logic [15:0] phase_q;
    logic [31:0] unwrapped_q;
    logic [24:0] ramp_q;
    logic [23:0] slope_q;

    always_ff @(posedge track_clk or negedge rst_n) begin
      if (!rst_n)
        has_q <= 1'b0;
      else
        has_q <= 1'b1;
    end

    always_ff @(posedge track_clk) begin
      index_q     <= index;
      epoch_q     <= epoch;
      freq_q      <= estimate_freq;
      phase_q     <= phase;
      unwrapped_q <= next_unwrapped;
      if (entry == 7'd0)
        ramp_q <= estimate_freq[31:7];
    end

    always_ff @(posedge slope_clk) begin
      slope_q <= next_slope;
    end

    assign has_track[k]   = has_q;
    assign track_index[k] = index_q;
    assign track_epoch[k] = epoch_q;
    assign track_freq[k]  = freq_q;
    assign track_phase[k] = phase_q;
    assign unwrapped[k]   = unwrapped_q;
    assign ramp_freq[k]   = ramp_q;
    assign slope_word[k]  = slope_q;

    assign slope[(2 * (k % TONE_SLOTS) + k / TONE_SLOTS) * 24 +: 24] = slope_word[k];
  end

  // Compare with the track
  logic        continued;
  logic        lost;
  logic [15:0] residual;
  logic [24:0] ramp_step;
  logic [31:0] freq_change;
  logic [24:0] ramp_offset;

  assign freq_change = estimate_freq - track_freq[nco];
  assign ramp_offset = track_freq[nco][31:7] - ramp_freq[nco];

  always_ff @(posedge clk) begin
    if (step_compare) begin
      continued <= has_track[nco] && (track_index[nco] == index - 16'd1) && (track_epoch[nco] == epoch);
      lost      <= ($signed(freq_change) > 32'sh0040_0000) || ($signed(freq_change) < -32'sh0040_0000);
      residual  <= phase - track_phase[nco] - track_freq[nco][22:7];
      ramp_step <= ramp_offset;
    end
  end

  // Advance the unwrapped phase
  always_comb begin
    if (entry == 7'd0)
      next_unwrapped = '0;
    else if (continued)
      next_unwrapped = unwrapped[nco] + {{7{ramp_step[24]}}, ramp_step} + {{16{residual[15]}}, residual};
    else
      next_unwrapped = unwrapped[nco];
  end

  // Derive the detrend slope from U at entry 127
  // Only U[29:0] reaches bits 29:6 of U * 129.
  assign next_slope = 24'((unwrapped[nco][29:0] + {unwrapped[nco][22:0], 7'd0}) >> 6);

  // Send the retune and the phase word
  logic flagged;

  assign flagged  = continued && lost;
  assign rt_valid = step_output;
  assign rt_nco   = nco;

  // Retune to the grid point nearest the estimate
  assign rt_word  = estimate_freq + 32'h0020_0000;
  assign rt_epoch = epoch;
  assign pw_valid = step_output;
  assign pw_data  = {index[2:0], flagged, channel, slot, estimate_freq[31:8], phase};

  for (genvar t = 0; t < TONE_SLOTS; t++) begin : g_unlock
    assign unlock[t] = step_output && flagged && (slot == 3'(t));
  end

  // Hold phase history words, one per tone
  logic [TONE_SLOTS-1:0] pending;
  logic [6:0]            hold_entry [TONE_SLOTS];
  logic [31:0]           hold_word [TONE_SLOTS];
  logic                  store;

  assign store = step_output && channel;

  for (genvar t = 0; t < TONE_SLOTS; t++) begin : g_hold
    logic hold_clk;

    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (store && (slot == 3'(t))),
      .test_enable (test_en),
      .gated_clk   (hold_clk)
    );

    logic [6:0]  entry_q;
    logic [31:0] word_q;

    // Pair the reference U with the DUT U of the same block
    // The DUT estimate of a block always comes before the reference one,
    // so the DUT NCO's U still belongs to this block.
    always_ff @(posedge hold_clk) begin
      entry_q <= entry;
      word_q  <= {unwrapped[nco][15:0], unwrapped[t][15:0]};
    end

    assign hold_entry[t] = entry_q;
    assign hold_word[t]  = word_q;
  end

  // Write held words in tone order
  logic                  drain;
  logic [2:0]            drain_tone;
  logic [TONE_SLOTS-1:0] drain_mask;
  logic [TONE_SLOTS-1:0] store_mask;
  logic [TONE_SLOTS-1:0] written;
  logic [TONE_SLOTS-1:0] next_written;
  logic                  drain_last;

  always_comb begin
    drain_tone = '0;
    for (int t = TONE_SLOTS - 1; t >= 0; t--)
      if (pending[t])
        drain_tone = 3'(t);
  end

  assign drain      = !phist_hold && (|pending);
  assign drain_mask = drain ? TONE_SLOTS'(1) << drain_tone : '0;
  assign store_mask = store ? TONE_SLOTS'(1) << slot : '0;
  assign drain_last = &hold_entry[drain_tone];

  // Count tones whose entry 127 is written
  assign next_written = written | (drain_last ? drain_mask : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= '0;
      uw_en       <= 1'b0;
      written     <= '0;
      series_done <= 1'b0;
    end else begin
      pending     <= (pending & ~drain_mask) | store_mask;
      uw_en       <= drain;
      series_done <= &next_written;
      written     <= (&next_written) ? '0 : next_written;
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      uw_bank <= ^hold_entry[drain_tone];
      uw_addr <= {drain_tone, hold_entry[drain_tone][6:1]};
      uw_data <= hold_word[drain_tone];
    end
  end

  // Check the arrival assumptions
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(est_valid && (step_compare || step_update || step_output)))
        else $error("unwrap: estimates closer than the update takes");
      assert (!(store && pending[slot] && !drain_mask[slot]))
        else $error("unwrap: held phase word overwritten");
      assert (!est_valid || (est_index + 16'd1 == cur_index) || older_block)
        else $error("unwrap: estimate of a block that no kept word mixed");
    end
  end

endmodule
