// Detrend ramp for the phase transforms

module bfly_detrend (
  input  logic             clk,
  input  logic [1:0][23:0] slope,
  input  logic             init,
  input  logic             advance,
  output logic [1:0][15:0] term_a,
  output logic [1:0][15:0] term_b
);

  // Ramps hold (n * g + 128) mod 2^24 for the points at p and p + 64
  logic [1:0][23:0] ramp_a;
  logic [1:0][23:0] ramp_b;

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 2; channel++) begin
      if (init) begin
        ramp_a[channel] <= 24'd128;
        ramp_b[channel] <= {slope[channel][17:0] + 18'd2, 6'd0};
      end else if (advance) begin
        ramp_a[channel] <= ramp_a[channel] + slope[channel];
        ramp_b[channel] <= ramp_b[channel] + slope[channel];
      end
    end
  end

  // Take the 16-bit terms
  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      term_a[channel] = ramp_a[channel][23:8];
      term_b[channel] = ramp_b[channel][23:8];
    end
  end

endmodule
