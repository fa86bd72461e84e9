// Scaled product added to a sum with saturation

module xspec_saturate (
  input  logic signed [33:0] product,
  input  logic signed [31:0] old_sum,
  input  logic               fresh,
  output logic signed [31:0] new_sum
);

  localparam logic signed [31:0] MAXIMUM = 32'sh7fff_ffff;
  localparam logic signed [31:0] MINIMUM = 32'sh8000_0000;

  logic signed [31:0] scaled;
  logic signed [31:0] addend;
  logic signed [32:0] total;

  // Scale the product
  // No clamp is needed here: pr = 2(ad + bc) and pq = a^2 + b^2 - c^2 - d^2
  // never exceed 2^32 in magnitude, so the scaled product fits 32 bits.
  assign scaled = 32'(product >>> 2);

  // Add to the old sum, or start a fresh one
  assign addend = fresh ? 32'sd0 : old_sum;
  assign total  = 33'(addend) + 33'(scaled);

  always_comb begin
    if (total[32] == total[31]) begin
      new_sum = total[31:0];
    end else if (total[32]) begin
      new_sum = MINIMUM;
    end else begin
      new_sum = MAXIMUM;
    end
  end

endmodule
