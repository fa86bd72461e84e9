// Cross-spectrum products, pipelined over two cycles per bin

module xspec_product (
  input  logic               odd_clk,
  input  logic               even_clk,
  input  logic               run_clk,
  input  logic               odd,
  input  logic        [31:0] point,
  output logic signed [33:0] real_product,
  output logic signed [33:0] imag_product
);

  logic signed [15:0] low_real;
  logic signed [15:0] low_imag;
  logic signed [15:0] high_real;
  logic signed [15:0] high_imag;
  logic signed [16:0] x_real;
  logic signed [16:0] x_imag;
  logic signed [16:0] y_real;
  logic signed [16:0] y_imag;
  logic signed [16:0] left_0;
  logic signed [16:0] left_1;
  logic signed [25:0] low_part_0;
  logic signed [25:0] low_part_1;
  logic signed [24:0] high_part_0;
  logic signed [24:0] high_part_1;
  logic signed [33:0] product_0;
  logic signed [33:0] product_1;

  // Hold Z[k] until Z[128-k] arrives
  always_ff @(posedge odd_clk) begin
    low_real <= point[15:0];
    low_imag <= point[31:16];
  end

  assign high_real = point[15:0];
  assign high_imag = point[31:16];

  // Split into the two channel spectra
  always_ff @(posedge even_clk) begin
    x_real <= 17'(low_real) + 17'(high_real);
    x_imag <= 17'(low_imag) - 17'(high_imag);
    y_real <= 17'(low_imag) + 17'(high_imag);
    y_imag <= 17'(high_real) - 17'(low_real);
  end

  // Multiply, real pair in odd cycles and imaginary pair in even cycles
  // Each product is formed as two partial products of the low nine and high
  // eight bits of its right operand, so that a stage holds one short tree.
  assign left_0 = odd ? x_real : x_imag;
  assign left_1 = odd ? x_imag : x_real;

  always_ff @(posedge run_clk) begin
    low_part_0  <= left_0 * $signed({1'b0, y_real[8:0]});
    high_part_0 <= left_0 * $signed(y_real[16:9]);
    low_part_1  <= left_1 * $signed({1'b0, y_imag[8:0]});
    high_part_1 <= left_1 * $signed(y_imag[16:9]);
  end

  // Add the partial products and the pair
  assign product_0 = (34'(high_part_0) <<< 9) + 34'(low_part_0);
  assign product_1 = (34'(high_part_1) <<< 9) + 34'(low_part_1);

  always_ff @(posedge even_clk) begin
    real_product <= product_0 + product_1;
  end

  always_ff @(posedge odd_clk) begin
    imag_product <= product_0 - product_1;
  end

endmodule
