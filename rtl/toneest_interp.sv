// Three-bin interpolation

module toneest_interp (
  input  logic               clk,
  input  logic               capture,
  input  logic               start,
  input  logic               multiply,
  input  logic               fold,
  input  logic               divide,
  input  logic [4:0]         iteration,
  input  logic               peak_odd,
  input  logic [31:0]        center_point,
  input  logic [31:0]        near_point,
  input  logic [31:0]        far_point,
  output logic signed [12:0] fraction
);

  logic [31:0]        center_held;
  logic [31:0]        near_held;
  logic [31:0]        lower_point;
  logic [31:0]        upper_point;
  logic signed [16:0] difference_real;
  logic signed [16:0] difference_imag;
  logic signed [17:0] curvature_real;
  logic signed [17:0] curvature_imag;
  logic [31:0]        real_bits;
  logic [31:0]        imag_bits;
  logic [4:0]         bit_index;
  logic               real_bit;
  logic               imag_bit;
  logic signed [17:0] numerator_term;
  logic signed [18:0] denominator_term;
  logic signed [34:0] numerator_step;
  logic signed [34:0] denominator_step;
  logic [34:0]        numerator;
  logic [34:0]        denominator;
  logic [35:0]        trial;
  logic               fits;
  logic [11:0]        quotient;
  logic               negative;
  logic [12:0]        magnitude;

  // Hold the peak and the neighbour read with it
  always_ff @(posedge clk) begin
    if (capture) begin
      center_held <= center_point;
      near_held   <= near_point;
    end
  end

  // Order the neighbours
  // The neighbour read with the peak is m - 1 for an odd peak, m + 1 otherwise.
  assign lower_point = peak_odd ? near_held : far_point;
  assign upper_point = peak_odd ? far_point : near_held;

  // Form n = L - U and d = 2C - L - U
  always_ff @(posedge clk) begin
    if (start) begin
      difference_real <= 17'($signed(lower_point[15:0])) - 17'($signed(upper_point[15:0]));
      difference_imag <= 17'($signed(lower_point[31:16])) - 17'($signed(upper_point[31:16]));
      curvature_real  <= (18'($signed(center_held[15:0])) <<< 1)
                       - 18'($signed(lower_point[15:0])) - 18'($signed(upper_point[15:0]));
      curvature_imag  <= (18'($signed(center_held[31:16])) <<< 1)
                       - 18'($signed(lower_point[31:16])) - 18'($signed(upper_point[31:16]));
    end
  end

  // Select one bit of d a cycle, most significant first
  // Pad d to 32 bits so that the index never leaves the vector.
  assign real_bits = {14'd0, curvature_real};
  assign imag_bits = {14'd0, curvature_imag};
  assign bit_index = 5'd17 - iteration;
  assign real_bit  = real_bits[bit_index];
  assign imag_bit  = imag_bits[bit_index];

  assign numerator_term   = (real_bit ? 18'(difference_real) : 18'd0)
                          + (imag_bit ? 18'(difference_imag) : 18'd0);
  assign denominator_term = (real_bit ? 19'(curvature_real) : 19'd0)
                          + (imag_bit ? 19'(curvature_imag) : 19'd0);
  assign numerator_step   = 35'(numerator_term);
  assign denominator_step = 35'(denominator_term);

  // Divide, one quotient bit a cycle from weight 2048 down
  // The remainder stays below den unless the first bit clamps the quotient,
  // so 2R - den lies within +-2^35 on every step whose bit is used.
  assign trial = {numerator, 1'b0} - {1'b0, denominator};
  assign fits  = !trial[35];

  // Accumulate num and den, then divide in the numerator register
  // Bit 17 of d weighs -2^17, so the first step subtracts its products.
  // Both sums are exact modulo 2^35, and their true values fit 35 bits.
  always_ff @(posedge clk) begin
    if (divide) begin
      numerator <= fits ? trial[34:0] : {numerator[33:0], 1'b0};
      quotient  <= {quotient[10:0], fits};
    end else if (fold) begin
      numerator <= numerator[34] ? -numerator : numerator;
      negative  <= numerator[34];
    end else if (multiply) begin
      if (iteration == 5'd0) begin
        numerator   <= -numerator_step;
        denominator <= -denominator_step;
      end else begin
        numerator   <= {numerator[33:0], 1'b0} + numerator_step;
        denominator <= {denominator[33:0], 1'b0} + denominator_step;
      end
    end
  end

  // Clamp and sign
  assign magnitude = quotient[11] ? 13'd2048 : {2'b00, quotient[10:0]};

  always_comb begin
    if (denominator == '0)
      fraction = '0;
    else if (negative)
      fraction = -magnitude;
    else
      fraction = magnitude;
  end

endmodule
