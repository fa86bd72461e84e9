// Bridge, fabric half

module hostif_bridge_fab (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        test_en,
  input  logic        samp_rst_n,
  input  logic        capture,
  input  logic [13:0] haddr_word,
  input  logic        hwrite,
  input  logic        launch,
  input  logic [31:0] hwdata,
  output logic        ready,
  output logic        ok,
  output logic        error,
  output logic        request_toggle,
  output logic [13:0] held_addr,
  output logic        held_write,
  output logic [31:0] held_wdata,
  input  logic        ack_toggle
);

  logic       samp_reset_sync;
  logic       samp_reset_delay;
  logic       samp_live;
  logic       ack_sync;
  logic       ack_delay;
  logic       ack_seen;
  logic       ack_edge;
  logic       pending;
  logic       stale;
  logic [5:0] wait_count;
  logic       timeout;
  logic       address_clk;
  logic       data_clk;

  // Synchronize the sample reset
  // The reset value says the sample domain is running, so that an access in
  // the first cycle after a fabric reset alone is served.
  sync_2ff #(.RESET_VALUE(1'b1)) u_samp_reset_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (samp_rst_n),
    .q     (samp_reset_sync)
  );

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      samp_reset_delay <= 1'b1;
    end else begin
      samp_reset_delay <= samp_reset_sync;
    end
  end

  // The synchronizer output blocks the acknowledge one cycle before its
  // delayed copy could show a toggle cleared by the same reset.
  assign samp_live = samp_reset_sync & samp_reset_delay;

  // Synchronize the acknowledge
  sync_2ff u_ack_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      ack_delay <= 1'b0;
      ack_seen  <= 1'b0;
    end else begin
      ack_delay <= ack_sync;
      ack_seen  <= ack_delay & samp_live;
    end
  end

  assign ack_edge = samp_live & (ack_delay ^ ack_seen);

  // Track the access in flight
  assign timeout = pending & (&wait_count) & ~ack_edge;
  assign ok      = pending & ack_edge;
  assign error   = pending & ~samp_live | timeout;
  assign ready   = samp_live & ~stale;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      request_toggle <= 1'b0;
      pending        <= 1'b0;
      stale          <= 1'b0;
      wait_count     <= '0;
    end else begin
      request_toggle <= samp_live & (request_toggle ^ launch);
      pending        <= launch | pending & samp_live & ~ack_edge & ~timeout;
      stale          <= samp_live & (timeout | stale & ~ack_edge);
      if (launch | pending) begin
        wait_count <= wait_count + 6'd1;
      end else begin
        wait_count <= '0;
      end
    end
  end

  // Hold address and data
  // These registers have no reset and change only when an access is
  // launched, never while a timed-out request may still be taken.
  clock_gate u_address_gate (
    .clk         (fab_clk),
    .enable      (capture),
    .test_enable (test_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    held_addr  <= haddr_word;
    held_write <= hwrite;
  end

  clock_gate u_data_gate (
    .clk         (fab_clk),
    .enable      (launch),
    .test_enable (test_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    held_wdata <= hwdata;
  end

endmodule
