// Bin power, two pipeline stages

module toneest_power (
  input  logic        square_clk,
  input  logic        sum_clk,
  input  logic [31:0] point,
  output logic [31:0] power
);

  logic signed [15:0] real_part;
  logic signed [15:0] imag_part;
  logic        [30:0] real_product;
  logic        [30:0] imag_product;
  logic        [30:0] real_square;
  logic        [30:0] imag_square;

  assign real_part    = point[15:0];
  assign imag_part    = point[31:16];
  // A square never exceeds 2^30, so 31 bits hold it exactly
  assign real_product = real_part * real_part;
  assign imag_product = imag_part * imag_part;

  // Square each part
  always_ff @(posedge square_clk) begin
    real_square <= real_product;
    imag_square <= imag_product;
  end

  // Add the squares
  always_ff @(posedge sum_clk) begin
    power <= {1'b0, real_square} + {1'b0, imag_square};
  end

endmodule
