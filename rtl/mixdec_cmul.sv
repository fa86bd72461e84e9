// Mixer complex multiplier

module mixdec_cmul (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [9:0]         phase_index,
  input  logic [31:0]        sample,
  output logic               out_valid,
  output logic signed [31:0] out_real,
  output logic signed [31:0] out_imag
);

  // Look up sine and cosine by quadrant
  logic [1:0]         quadrant;
  logic [14:0]        value;
  logic [14:0]        mirror;
  logic [14:0]        sine_magnitude;
  logic [14:0]        cosine_magnitude;
  logic signed [15:0] sine;
  logic signed [15:0] cosine;

  assign quadrant = phase_index[9:8];

  mixdec_sine_rom u_rom (
    .angle  (phase_index[7:0]),
    .value  (value),
    .mirror (mirror)
  );

  assign sine_magnitude   = quadrant[0] ? mirror : value;
  assign cosine_magnitude = quadrant[0] ? value : mirror;
  assign sine             = quadrant[1] ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
  assign cosine           = (quadrant[1] ^ quadrant[0]) ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});

  logic                      table_valid;
  logic signed [15:0]        table_sine;
  logic signed [15:0]        table_cosine;
  logic signed [15:0]        table_i;
  logic signed [15:0]        table_q;

  always_ff @(posedge clk) begin
    table_sine   <= sine;
    table_cosine <= cosine;
    table_i      <= sample[15:0];
    table_q      <= sample[31:16];
  end

  // Multiply by the high and low bytes of sine and cosine. The halves are
  // summed in the next stage, which keeps each stage near one 16 x 8 array.
  logic signed [8:0]  cosine_low;
  logic signed [8:0]  sine_low;
  logic signed [23:0] product [8];

  assign cosine_low = $signed({1'b0, table_cosine[7:0]});
  assign sine_low   = $signed({1'b0, table_sine[7:0]});

  always_ff @(posedge clk) begin
    product[0] <= table_i * $signed(table_cosine[15:8]);
    product[1] <= table_i * cosine_low;
    product[2] <= table_q * $signed(table_sine[15:8]);
    product[3] <= table_q * sine_low;
    product[4] <= table_q * $signed(table_cosine[15:8]);
    product[5] <= table_q * cosine_low;
    product[6] <= table_i * $signed(table_sine[15:8]);
    product[7] <= table_i * sine_low;
  end

  // Sum into x times (cos - j sin)
  logic signed [31:0] term [8];

  for (genvar index = 0; index < 8; index++) begin : g_term
    if (index % 2 == 0) begin : g_high
      assign term[index] = 32'(product[index]) <<< 8;
    end else begin : g_low
      assign term[index] = 32'(product[index]);
    end
  end

  always_ff @(posedge clk) begin
    out_real <= term[0] + term[1] + term[2] + term[3];
    out_imag <= term[4] + term[5] - term[6] - term[7];
  end

  // Track valid samples
  logic product_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid   <= 1'b0;
      product_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      table_valid   <= in_valid;
      product_valid <= table_valid;
      out_valid     <= product_valid;
    end
  end

endmodule
