// SRAM wrapper, 512 x 32, one read-write and one read port

module sram_512x32 #(
  parameter bit PORT0_READ = 1'b0
) (
  input  logic        clk,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        p0_read_q;
  logic        p1_read_q;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~p0_en),
    .web0   (~p0_we),
    .wmask0 (4'b1111),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (~p1_en),
    .addr1  (p1_addr),
    .dout1  (dout1)
  );

  // Track reads issued in the previous cycle
  always_ff @(posedge clk) begin
    p1_read_q <= p1_en;
  end

  // Register read data beside the macro
  // The macro drives dout after the falling edge, so these flops get the
  // second half of the cycle only. They must stay next to the macro pins.
  always_ff @(posedge clk) begin
    if (p1_read_q)
      p1_rdata <= dout1;
  end

  // Register port 0 read data only where a unit reads it
  if (PORT0_READ) begin : g_port0_read
    always_ff @(posedge clk) begin
      p0_read_q <= p0_en & ~p0_we;
    end

    always_ff @(posedge clk) begin
      if (p0_read_q)
        p0_rdata <= dout0;
    end
  end else begin : g_port0_write_only
    assign p0_read_q = 1'b0;
    assign p0_rdata  = '0;
  end

endmodule
