// Integrate-and-dump decimator

module mixdec_decimator #(
  parameter int NCOS = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               in_valid,
  input  logic signed [31:0] in_real,
  input  logic signed [31:0] in_imag,
  output logic               zw_en,
  output logic               zw_half,
  output logic               zw_bank,
  output logic [8:0]         zw_addr,
  output logic [31:0]        zw_data,
  output logic               last_write,
  output logic               blk_done,
  output logic [15:0]        blk_done_index,
  output logic               blk_done_half,
  output logic [15:0]        cur_index
);

  // Count NCOs and samples of the products arriving
  logic [3:0] nco;
  logic [8:0] sample;
  logic       last_nco;

  assign last_nco = nco == 4'(NCOS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco    <= '0;
      sample <= '0;
    end else if (in_valid) begin
      nco    <= last_nco ? '0 : nco + 4'd1;
      sample <= sample + 9'(last_nco);
    end
  end

  // Accumulate eight products per point. The sums circulate in NCO order
  // like the phases. The first product starts from 2^18, the rounding
  // offset, so the point is the top 16 bits of the last sum.
  logic                  dump_start;
  logic                  dump_end;
  logic [NCOS-1:0][34:0] sum_real;
  logic [NCOS-1:0][34:0] sum_imag;
  logic signed [34:0]    base_real;
  logic signed [34:0]    base_imag;
  logic signed [34:0]    next_real;
  logic signed [34:0]    next_imag;
  logic                  sum_clk;

  assign dump_start = sample[2:0] == 3'd0;
  assign dump_end   = sample[2:0] == 3'd7;
  assign base_real  = dump_start ? 35'sd262144 : $signed(sum_real[0]);
  assign base_imag  = dump_start ? 35'sd262144 : $signed(sum_imag[0]);
  assign next_real  = base_real + 35'(in_real);
  assign next_imag  = base_imag + 35'(in_imag);

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_real <= {next_real, sum_real[NCOS-1:1]};
    sum_imag <= {next_imag, sum_imag[NCOS-1:1]};
  end

  // Write the point from the tail of the ring
  assign zw_data = {sum_imag[NCOS-1][34:19], sum_real[NCOS-1][34:19]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zw_en      <= 1'b0;
      last_write <= 1'b0;
    end else begin
      zw_en      <= in_valid & dump_end;
      last_write <= in_valid & dump_end & last_nco & (sample[8:3] == 6'd63);
    end
  end

  always_ff @(posedge clk) begin
    zw_bank <= ^sample[8:3];
    zw_addr <= {nco, sample[8:4]};
  end

  // Count blocks once the last point is presented
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_done  <= 1'b0;
      cur_index <= '0;
    end else begin
      blk_done  <= last_write;
      cur_index <= cur_index + 16'(last_write);
    end
  end

  always_ff @(posedge clk) begin
    if (last_write) begin
      blk_done_index <= cur_index;
    end
  end

  assign zw_half       = cur_index[0];
  assign blk_done_half = blk_done_index[0];

endmodule
