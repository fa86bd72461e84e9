// Vectoring CORDIC, one iteration a cycle

module toneest_cordic (
  input  logic        clk,
  input  logic        load,
  input  logic        step,
  input  logic [3:0]  iteration,
  input  logic [31:0] point,
  input  logic [19:0] start_angle,
  output logic [15:0] angle
);

  logic signed [15:0] real_part;
  logic signed [15:0] imag_part;
  logic signed [21:0] scaled_real;
  logic signed [21:0] scaled_imag;
  logic signed [21:0] x;
  logic signed [21:0] y;
  logic signed [21:0] x_shifted;
  logic signed [21:0] y_shifted;
  logic        [19:0] z;
  logic        [17:0] arctangent;

  // Scale by 16 for four guard bits
  // |16 X| times the CORDIC gain stays below 2^21, so 22 bits hold x and y.
  assign real_part   = point[15:0];
  assign imag_part   = point[31:16];
  assign scaled_real = 22'(real_part) <<< 4;
  assign scaled_imag = 22'(imag_part) <<< 4;
  assign x_shifted   = x >>> iteration;
  assign y_shifted   = y >>> iteration;

  // Look up atan(2^-i) in 2^20 units per turn
  always_comb begin
    case (iteration)
      4'd0:    arctangent = 18'd131072;
      4'd1:    arctangent = 18'd77376;
      4'd2:    arctangent = 18'd40884;
      4'd3:    arctangent = 18'd20753;
      4'd4:    arctangent = 18'd10417;
      4'd5:    arctangent = 18'd5213;
      4'd6:    arctangent = 18'd2607;
      4'd7:    arctangent = 18'd1304;
      4'd8:    arctangent = 18'd652;
      4'd9:    arctangent = 18'd326;
      4'd10:   arctangent = 18'd163;
      4'd11:   arctangent = 18'd81;
      4'd12:   arctangent = 18'd41;
      4'd13:   arctangent = 18'd20;
      4'd14:   arctangent = 18'd10;
      default: arctangent = 18'd5;
    endcase
  end

  // Fold the left half plane, then rotate toward the real axis
  // z only needs its low 20 bits, since the angle is z[19:4] modulo 2^16.
  always_ff @(posedge clk) begin
    if (load) begin
      if (real_part < 0) begin
        x <= -scaled_real;
        y <= -scaled_imag;
        z <= start_angle ^ 20'h80000;
      end else begin
        x <= scaled_real;
        y <= scaled_imag;
        z <= start_angle;
      end
    end else if (step) begin
      if (y >= 0) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + 20'(arctangent);
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - 20'(arctangent);
      end
    end
  end

  assign angle = z[19:4];

endmodule
