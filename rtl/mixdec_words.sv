// NCO frequency words and retunes

module mixdec_words #(
  parameter int NCOS = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               update,
  input  logic               load,
  input  logic               tt_we,
  input  logic [3:0]         tt_nco,
  input  logic [31:0]        tt_word,
  input  logic               rt_valid,
  input  logic [3:0]         rt_nco,
  input  logic [31:0]        rt_word,
  input  logic [1:0]         rt_epoch,
  output logic [NCOS*32-1:0] word_now,
  output logic [NCOS*32-1:0] word_p1,
  output logic [NCOS*2-1:0]  epoch_p1,
  output logic [NCOS*32-1:0] word_p2,
  output logic [NCOS*2-1:0]  epoch_p2
);

  // Only the top bits of a word reach the mixer, on a 5 kHz grid
  localparam int GRID_BITS = 10;

  logic [NCOS-1:0][GRID_BITS-1:0] word;
  logic [NCOS-1:0][1:0]  epoch;
  logic [NCOS-1:0]       pending_valid;
  logic [NCOS-1:0]       pending_table;

  for (genvar k = 0; k < NCOS; k++) begin : g_nco
    logic        table_hit;
    logic        retune_hit;
    logic        pending_clk;
    logic        word_clk;
    logic [GRID_BITS-1:0] pending_value;
    logic [GRID_BITS-1:0] word_value;
    logic [1:0]  epoch_value;

    // Hold a table write, or a retune of the current epoch. A pending table
    // write blocks retunes, since it discards them at the boundary anyway.
    assign table_hit  = tt_we & (tt_nco == 4'(k));
    assign retune_hit = rt_valid & (rt_nco == 4'(k)) & (rt_epoch == epoch[k]) & ~pending_table[k];

    clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (table_hit | retune_hit),
      .test_enable (test_en),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      pending_value <= table_hit ? tt_word[31:32-GRID_BITS] : rt_word[31:32-GRID_BITS];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_valid[k] <= 1'b0;
        pending_table[k] <= 1'b0;
      end else begin
        pending_valid[k] <= table_hit | retune_hit | (pending_valid[k] & ~load);
        pending_table[k] <= table_hit | (pending_table[k] & ~load);
      end
    end

    // Load the pending word at the block boundary
    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (load & pending_valid[k]),
      .test_enable (test_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_value  <= '0;
        epoch_value <= '0;
      end else begin
        word_value  <= pending_value;
        epoch_value <= epoch_value + 2'(pending_table[k]);
      end
    end

    assign word[k]  = word_value;
    assign epoch[k] = epoch_value;
  end

  // Shift the history at the block boundary
  logic                  history_clk;
  logic [NCOS-1:0][GRID_BITS-1:0] history_word_1;
  logic [NCOS-1:0][GRID_BITS-1:0] history_word_2;
  logic [NCOS-1:0][1:0]  history_epoch_1;
  logic [NCOS-1:0][1:0]  history_epoch_2;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (update),
    .test_enable (test_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_word_1  <= '0;
      history_epoch_1 <= '0;
      history_word_2  <= '0;
      history_epoch_2 <= '0;
    end else begin
      history_word_1  <= word;
      history_epoch_1 <= epoch;
      history_word_2  <= history_word_1;
      history_epoch_2 <= history_epoch_1;
    end
  end

  // Widen the words to full frequency words
  for (genvar k = 0; k < NCOS; k++) begin : g_widen
    assign word_now[k*32 +: 32] = {word[k], {(32-GRID_BITS){1'b0}}};
    assign word_p1[k*32 +: 32]  = {history_word_1[k], {(32-GRID_BITS){1'b0}}};
    assign word_p2[k*32 +: 32]  = {history_word_2[k], {(32-GRID_BITS){1'b0}}};
  end

  assign epoch_p1 = history_epoch_1;
  assign epoch_p2 = history_epoch_2;

endmodule
