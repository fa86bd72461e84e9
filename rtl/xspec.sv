// Cross-spectrum accumulator

module xspec #(
  parameter int TONE_SLOTS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             start,
  input  logic             start_cmd,
  output logic [1:0]       xr_en,
  output logic [1:0][8:0]  xr_addr,
  input  logic [1:0][31:0] pp1_rdata,
  output logic             xs0_en,
  output logic             xs0_we,
  output logic [8:0]       xs0_addr,
  output logic [31:0]      xs0_wdata_re,
  output logic [31:0]      xs0_wdata_im,
  input  logic [31:0]      xs0_rdata_re,
  input  logic [31:0]      xs0_rdata_im,
  output logic             xs1_en,
  output logic [8:0]       xs1_addr,
  input  logic [31:0]      xs1_rdata_re,
  input  logic [31:0]      xs1_rdata_im,
  input  logic             hr_req,
  input  logic [9:0]       hr_addr,
  output logic             hr_ack,
  output logic [31:0]      hr_data,
  output logic             busy,
  output logic             done,
  output logic [15:0]      series,
  output logic             start_pending
);

  localparam int BINS = 64 * TONE_SLOTS;
  // The last bin's sums are written 2 * BINS + 7 cycles after the pass starts
  localparam logic [10:0] LAST_CYCLE = 11'(2 * BINS + 6);

  logic        [10:0] cycle;
  logic               fresh;
  logic               reading;
  logic        [8:0]  bin;
  logic        [6:0]  offset;
  logic        [6:1]  position;
  logic        [8:1]  lane;
  logic        [1:0]  read_bank;
  logic        [8:0]  sum_addr;
  logic               odd_clk;
  logic               even_clk;
  logic               run_clk;
  logic signed [33:0] real_product;
  logic signed [33:0] imag_product;
  logic        [31:0] new_real;
  logic        [31:0] new_imag;
  logic               host_read;
  logic               host_wait;
  logic               collide;
  logic               host_data;

  // Sequence a pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      done          <= 1'b0;
      cycle         <= '0;
      fresh         <= 1'b0;
      series        <= '0;
      start_pending <= 1'b1;
    end else begin
      start_pending <= start_cmd | start_pending & ~start;
      done          <= busy & (cycle == LAST_CYCLE);
      if (start) begin
        busy  <= 1'b1;
        cycle <= '0;
        fresh <= start_pending;
      end else if (busy) begin
        busy  <= (cycle != LAST_CYCLE);
        cycle <= cycle + 11'd1;
      end
      if (done) begin
        series <= fresh ? 16'd1 : series + 16'd1;
      end
    end
  end

  // Read Z[k] in even cycles and Z[128-k] in odd cycles
  // Bin k of the transform lies at bitrev7(k), in bank parity(k).
  assign reading = busy & (cycle < 11'(2 * BINS));
  assign bin     = cycle[9:1];
  assign offset  = cycle[0] ? 7'd127 - {1'b0, bin[5:0]} : {1'b0, bin[5:0]} + 7'd1;

  always_comb begin
    for (int index = 1; index < 7; index++) begin
      position[index] = offset[6 - index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xr_en      <= '0;
      xr_addr[0] <= '0;
      xr_addr[1] <= '0;
    end else begin
      xr_en      <= {reading & (^offset), reading & ~(^offset)};
      xr_addr[0] <= {bin[8:6], position[6:1]};
      xr_addr[1] <= {bin[8:6], position[6:1]};
    end
  end

  // Follow each bin through the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane      <= '0;
      read_bank <= '0;
    end else begin
      lane      <= {lane[7:1], reading & ~cycle[0]};
      read_bank <= {read_bank[0], xr_en[1]};
    end
  end

  // Gate the datapath by cycle parity
  clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (busy & cycle[0]),
    .test_enable (test_en),
    .gated_clk   (odd_clk)
  );

  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (busy & ~cycle[0]),
    .test_enable (test_en),
    .gated_clk   (even_clk)
  );

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_en),
    .gated_clk   (run_clk)
  );

  xspec_product u_product (
    .odd_clk      (odd_clk),
    .even_clk     (even_clk),
    .run_clk      (run_clk),
    .odd          (cycle[0]),
    .point        (pp1_rdata[read_bank[1]]),
    .real_product (real_product),
    .imag_product (imag_product)
  );

  xspec_saturate u_real_sum (
    .product (real_product),
    .old_sum (xs0_rdata_re),
    .fresh   (fresh),
    .new_sum (new_real)
  );

  xspec_saturate u_imag_sum (
    .product (imag_product),
    .old_sum (xs0_rdata_im),
    .fresh   (fresh),
    .new_sum (new_imag)
  );

  // Read old sums in odd cycles, write new ones in even cycles
  // Port 0 of the sum memories is one port, so a read and a write never
  // go out in the same cycle.
  assign sum_addr = 9'(cycle[10:1] - (lane[8] ? 10'd4 : 10'd2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xs0_en   <= 1'b0;
      xs0_we   <= 1'b0;
      xs0_addr <= '0;
    end else begin
      xs0_en   <= lane[5] | lane[8];
      xs0_we   <= lane[8];
      xs0_addr <= sum_addr;
    end
  end

  always_ff @(posedge even_clk) begin
    xs0_wdata_re <= new_real;
    xs0_wdata_im <= new_imag;
  end

  // Read sums for the host
  // A read that would meet a write of the same word waits one cycle and
  // then returns the new sum.
  assign host_read = hr_req | host_wait;
  assign collide   = lane[8] & (sum_addr == hr_addr[8:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xs1_en    <= 1'b0;
      xs1_addr  <= '0;
      host_wait <= 1'b0;
      host_data <= 1'b0;
      hr_ack    <= 1'b0;
    end else begin
      xs1_en    <= host_read & ~collide;
      xs1_addr  <= hr_addr[8:0];
      host_wait <= host_read & collide;
      host_data <= xs1_en;
      hr_ack    <= host_data;
    end
  end

  assign hr_data = hr_addr[9] ? xs1_rdata_im : xs1_rdata_re;

endmodule
