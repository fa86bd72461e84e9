// Bridge, sample half

module hostif_bridge_samp (
  input  logic        samp_clk,
  input  logic        samp_rst_n,
  input  logic        test_en,
  input  logic        fab_rst_n,
  input  logic        request_toggle,
  output logic        ack_toggle,
  output logic [31:0] held_rdata,
  output logic        access,
  input  logic        done,
  input  logic [31:0] rdata
);

  logic fab_reset_sync;
  logic fab_reset_delay;
  logic fab_live;
  logic request_sync;
  logic request_delay;
  logic request_seen;
  logic rdata_clk;

  // Synchronize the fabric reset
  sync_2ff #(.RESET_VALUE(1'b1)) u_fab_reset_sync (
    .clk   (samp_clk),
    .rst_n (samp_rst_n),
    .d     (fab_rst_n),
    .q     (fab_reset_sync)
  );

  always_ff @(posedge samp_clk or negedge samp_rst_n) begin
    if (!samp_rst_n) begin
      fab_reset_delay <= 1'b1;
    end else begin
      fab_reset_delay <= fab_reset_sync;
    end
  end

  assign fab_live = fab_reset_sync & fab_reset_delay;

  // Synchronize the request
  sync_2ff u_request_sync (
    .clk   (samp_clk),
    .rst_n (samp_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  always_ff @(posedge samp_clk or negedge samp_rst_n) begin
    if (!samp_rst_n) begin
      request_delay <= 1'b0;
      request_seen  <= 1'b0;
    end else begin
      request_delay <= request_sync;
      request_seen  <= request_delay & fab_live;
    end
  end

  assign access = fab_live & (request_delay ^ request_seen);

  // Return the acknowledge
  // A fabric reset drops the answer to a request in flight, so that the
  // fabric half never sees an acknowledge that it did not ask for.
  always_ff @(posedge samp_clk or negedge samp_rst_n) begin
    if (!samp_rst_n) begin
      ack_toggle <= 1'b0;
    end else begin
      ack_toggle <= fab_live & (ack_toggle ^ done);
    end
  end

  // Hold read data
  clock_gate u_rdata_gate (
    .clk         (samp_clk),
    .enable      (done),
    .test_enable (test_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    held_rdata <= rdata;
  end

endmodule
