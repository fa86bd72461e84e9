// Butterfly datapath

module bfly_datapath (
  input  logic             clk,
  input  logic             test_en,
  input  logic             enable,
  input  logic             select_phase,
  input  logic [1:0][31:0] zoom_rdata,
  input  logic [1:0][31:0] phase_rdata,
  input  logic             input_swap,
  input  logic             detrend,
  input  logic [1:0][15:0] term_a,
  input  logic [1:0][15:0] term_b,
  input  logic [5:0]       twiddle_index,
  input  logic             output_swap,
  output logic [1:0][31:0] wdata
);

  localparam logic signed [15:0] CLAMP = 16'sd23000;

  function automatic logic signed [15:0] detrended(logic [15:0] value, logic [15:0] term);
    logic signed [15:0] deviation;
    deviation = value - term;
    if (deviation > CLAMP)
      return CLAMP;
    if (deviation < -CLAMP)
      return -CLAMP;
    return deviation;
  endfunction

  // Gate the whole datapath while no butterfly is in flight
  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_en),
    .gated_clk   (gated_clk)
  );

  // Capture read data from the memory's output register
  // The wire from the memory gets this whole cycle, so nothing else is
  // done before the register but the choice of memory.
  logic [1:0][31:0] read_word;

  always_ff @(posedge gated_clk) begin
    read_word <= select_phase ? phase_rdata : zoom_rdata;
  end

  // Order the operands and detrend
  logic [31:0]        a_word;
  logic [31:0]        b_word;
  logic signed [15:0] ar;
  logic signed [15:0] aq;
  logic signed [15:0] br;
  logic signed [15:0] bq;

  assign a_word = input_swap ? read_word[1] : read_word[0];
  assign b_word = input_swap ? read_word[0] : read_word[1];

  always_ff @(posedge gated_clk) begin
    if (detrend) begin
      ar <= detrended(a_word[15:0], term_a[0]);
      aq <= detrended(a_word[31:16], term_a[1]);
      br <= detrended(b_word[15:0], term_b[0]);
      bq <= detrended(b_word[31:16], term_b[1]);
    end else begin
      ar <= a_word[15:0];
      aq <= a_word[31:16];
      br <= b_word[15:0];
      bq <= b_word[31:16];
    end
  end

  // Form the halved sum and the difference
  logic signed [16:0] total_r;
  logic signed [16:0] total_q;
  logic signed [15:0] sum_r;
  logic signed [15:0] sum_q;
  logic signed [16:0] diff_r;
  logic signed [16:0] diff_q;

  assign total_r = ar + br + 17'sd1;
  assign total_q = aq + bq + 17'sd1;

  always_ff @(posedge gated_clk) begin
    sum_r  <= 16'(total_r >>> 1);
    sum_q  <= 16'(total_q >>> 1);
    diff_r <= ar - br;
    diff_q <= aq - bq;
  end

  // Look up the twiddle
  logic signed [15:0] wr;
  logic signed [15:0] wi;

  bfly_twiddle u_twiddle (
    .clk   (gated_clk),
    .index (twiddle_index),
    .wr    (wr),
    .wi    (wi)
  );

  // Multiply, first stage
  // Each twiddle is split into a signed upper byte and an unsigned lower
  // byte, so that each product is 17 by 8 bits and fits one cycle at ss.
  logic signed [7:0]  wr_high;
  logic signed [7:0]  wi_high;
  logic signed [8:0]  wr_low;
  logic signed [8:0]  wi_low;
  logic signed [24:0] rr_high;
  logic signed [24:0] qi_high;
  logic signed [24:0] ri_high;
  logic signed [24:0] qr_high;
  logic signed [25:0] rr_low;
  logic signed [25:0] qi_low;
  logic signed [25:0] ri_low;
  logic signed [25:0] qr_low;
  logic [31:0]        sum_delayed;

  assign wr_high = wr[15:8];
  assign wi_high = wi[15:8];
  assign wr_low  = {1'b0, wr[7:0]};
  assign wi_low  = {1'b0, wi[7:0]};

  always_ff @(posedge gated_clk) begin
    rr_high     <= diff_r * wr_high;
    qi_high     <= diff_q * wi_high;
    ri_high     <= diff_r * wi_high;
    qr_high     <= diff_q * wr_high;
    rr_low      <= diff_r * wr_low;
    qi_low      <= diff_q * wi_low;
    ri_low      <= diff_r * wi_low;
    qr_low      <= diff_q * wr_low;
    sum_delayed <= {sum_q, sum_r};
  end

  // Multiply, second stage, and round
  // Only bits 31:16 are kept. They are exact modulo 2^32 because the
  // rounded result always fits 16 bits.
  logic signed [31:0] product_r;
  logic signed [31:0] product_q;
  logic [31:0]        difference;

  assign product_r  = ((32'(rr_high) - 32'(qi_high)) <<< 8) + 32'(rr_low) - 32'(qi_low) + 32'sd32768;
  assign product_q  = ((32'(ri_high) + 32'(qr_high)) <<< 8) + 32'(ri_low) + 32'(qr_low) + 32'sd32768;
  assign difference = {16'(product_q >>> 16), 16'(product_r >>> 16)};

  // Steer the results to their banks
  always_ff @(posedge gated_clk) begin
    wdata[0] <= output_swap ? difference : sum_delayed;
    wdata[1] <= output_swap ? sum_delayed : difference;
  end

endmodule
