// Interrupt status, enable and line

module hostif_irq (
  input  logic       samp_clk,
  input  logic       samp_rst_n,
  input  logic       fab_clk,
  input  logic       fab_rst_n,
  input  logic [3:0] events,
  input  logic [3:0] clear,
  input  logic       enable_we,
  input  logic [3:0] enable_wdata,
  output logic [3:0] irq_status,
  output logic [3:0] irq_enable,
  output logic       irq
);

  logic irq_level;

  // Set on events, clear on write one
  // An event in the same cycle as its clear leaves the bit set.
  always_ff @(posedge samp_clk or negedge samp_rst_n) begin
    if (!samp_rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq_level  <= 1'b0;
    end else begin
      irq_status <= events | (irq_status & ~clear);
      if (enable_we) begin
        irq_enable <= enable_wdata;
      end
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // Pass the masked level to the fabric clock
  sync_2ff u_irq_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (irq_level),
    .q     (irq)
  );

endmodule
