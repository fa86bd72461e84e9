// Mixer and decimator

module mixdec #(
  parameter int TONE_SLOTS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_en,
  input  logic [63:0]                   s_tdata,
  input  logic                          s_tvalid,
  output logic                          s_tready,
  output logic                          zw_en,
  output logic                          zw_half,
  output logic                          zw_bank,
  output logic [8:0]                    zw_addr,
  output logic [31:0]                   zw_data,
  output logic                          blk_done,
  output logic [15:0]                   blk_done_index,
  output logic                          blk_done_half,
  output logic [15:0]                   cur_index,
  input  logic                          tt_we,
  input  logic [3:0]                    tt_nco,
  input  logic [31:0]                   tt_word,
  input  logic                          rt_valid,
  input  logic [3:0]                    rt_nco,
  input  logic [31:0]                   rt_word,
  input  logic [1:0]                    rt_epoch,
  output logic [2*TONE_SLOTS*32-1:0]    word_p1,
  output logic [2*TONE_SLOTS*2-1:0]     epoch_p1,
  output logic [2*TONE_SLOTS*32-1:0]    word_p2,
  output logic [2*TONE_SLOTS*2-1:0]     epoch_p2
);

  localparam int NCOS = 2 * TONE_SLOTS;

  // Input FIFO
  logic [63:0] head_data;
  logic        head_valid;
  logic        pop;

  mixdec_input_fifo u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .s_tdata    (s_tdata),
    .s_tvalid   (s_tvalid),
    .s_tready   (s_tready),
    .head_data  (head_data),
    .head_valid (head_valid),
    .pop        (pop)
  );

  // Step every NCO once per beat
  logic [3:0] nco;
  logic [8:0] beat;
  logic       last_nco;

  assign last_nco = nco == 4'(NCOS - 1);
  assign pop      = head_valid & last_nco;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco  <= '0;
      beat <= '0;
    end else if (head_valid) begin
      nco  <= last_nco ? '0 : nco + 4'd1;
      beat <= beat + 9'(last_nco);
    end
  end

  // Pick the channel of this NCO
  logic        mix_valid;
  logic [31:0] mix_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
    end else begin
      mix_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    mix_sample <= (nco >= 4'(TONE_SLOTS)) ? head_data[63:32] : head_data[31:0];
  end

  // Frequency words
  logic               last_write;
  logic [NCOS*32-1:0] word_now;
  logic               started;
  logic               load_words;

  // Load table writes at once until the first beat after reset, so that
  // words written before the stream starts mix block 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (pop) begin
      started <= 1'b1;
    end
  end

  assign load_words = last_write | ~started;

  mixdec_words #(.NCOS(NCOS)) u_words (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_en  (test_en),
    .update   (last_write),
    .load     (load_words),
    .tt_we    (tt_we),
    .tt_nco   (tt_nco),
    .tt_word  (tt_word),
    .rt_valid (rt_valid),
    .rt_nco   (rt_nco),
    .rt_word  (rt_word),
    .rt_epoch (rt_epoch),
    .word_now (word_now),
    .word_p1  (word_p1),
    .epoch_p1 (epoch_p1),
    .word_p2  (word_p2),
    .epoch_p2 (epoch_p2)
  );

  // Phase accumulators
  logic [9:0] phase_index;

  mixdec_nco_bank #(.NCOS(NCOS)) u_ncos (
    .clk         (clk),
    .test_en     (test_en),
    .step        (head_valid),
    .nco         (nco),
    .first       (beat == '0),
    .word_now    (word_now),
    .phase_index (phase_index)
  );

  // Complex multiplier
  logic               product_valid;
  logic signed [31:0] product_real;
  logic signed [31:0] product_imag;

  mixdec_cmul u_cmul (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (mix_valid),
    .phase_index (phase_index),
    .sample      (mix_sample),
    .out_valid   (product_valid),
    .out_real    (product_real),
    .out_imag    (product_imag)
  );

  // Decimator and zoom writes
  mixdec_decimator #(.NCOS(NCOS)) u_decimator (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .in_valid       (product_valid),
    .in_real        (product_real),
    .in_imag        (product_imag),
    .zw_en          (zw_en),
    .zw_half        (zw_half),
    .zw_bank        (zw_bank),
    .zw_addr        (zw_addr),
    .zw_data        (zw_data),
    .last_write     (last_write),
    .blk_done       (blk_done),
    .blk_done_index (blk_done_index),
    .blk_done_half  (blk_done_half),
    .cur_index      (cur_index)
  );

  // New words are loaded as the last point of a block is written. The next
  // block's first beat mixes at phase 0, and no NCO may read its word before
  // that load.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!last_write || beat == '0);
    end
  end

endmodule
