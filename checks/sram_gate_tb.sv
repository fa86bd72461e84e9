// SRAM port clock gate check

module sram_gate_tb;

  logic        clk = 1'b0;
  logic        test_en = 1'b0;
  logic        rst_n = 1'b0;
  logic        p0_en = 1'b0;
  logic        p0_we = 1'b0;
  logic [8:0]  p0_addr = '0;
  logic [31:0] p0_wdata = '0;
  logic [31:0] p0_rdata;
  logic        p1_en = 1'b0;
  logic [8:0]  p1_addr = '0;
  logic [31:0] p1_rdata;
  int          fault;
  int          edges [2];
  int          expected [2];

  always #5 clk = ~clk;

  // Wrapper under test, the 512-word one unless a revision names its own
`ifndef SRAM_GATE_WRAPPER
`define SRAM_GATE_WRAPPER sram_512x32
`endif
  `SRAM_GATE_WRAPPER #(.PORT0_READ(1'b1)) dut (.*);

  // Count the edges that pass each gate, and the edges each port should
  // get: its selected cycles and the cycles after them
  // The gates start unknown, so counting starts with the reset released.
  bit          selected [2];
  always @(posedge dut.clk0_gated) if (rst_n) edges[0]++;
  always @(posedge dut.clk1_gated) if (rst_n) edges[1]++;
  always @(posedge clk) begin
    if (rst_n && (p0_en || test_en || selected[0])) expected[0]++;
    if (rst_n && (p1_en || test_en || selected[1])) expected[1]++;
    selected[0] = p0_en || test_en;
    selected[1] = p1_en || test_en;
  end

  // Drive random selects, a shift window and an asynchronous reset pulse
  initial begin
    if (!$value$plusargs("fault=%d", fault)) fault = 0;
    $display("sram_gate_tb: fault %0d", fault);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    for (int cycle = 0; cycle < 3000; cycle++) begin
      @(posedge clk);
      p0_en    <= ($urandom % 4) == 0;
      p0_we    <= $urandom % 2;
      p0_addr  <= $urandom % 16;
      p0_wdata <= $urandom;
      p1_en    <= ($urandom % 3) == 0;
      p1_addr  <= $urandom % 16;
      test_en  <= cycle >= 1000 && cycle < 1100;
      if (cycle == 2000) begin
        #2 rst_n = 1'b0;
        p0_en = 1'b0;
        p1_en = 1'b0;
        #20 rst_n = 1'b1;
      end
      if (cycle % 1000 == 999) $display("sram_gate_tb: %0d cycles, %0d and %0d edges passed", cycle + 1, edges[0], edges[1]);
    end
    @(posedge clk);
    p0_en <= 1'b0;
    p1_en <= 1'b0;
    repeat (2) @(posedge clk);
    if (edges[0] != expected[0] || edges[1] != expected[1])
      $error("sram_gate_tb: edges %0d/%0d against %0d/%0d expected", edges[0], edges[1], expected[0], expected[1]);
    else
      $display("sram_gate_tb: PASS, %0d and %0d edges passed, as selected and one after", edges[0], edges[1]);
    $finish;
  end

  // Break one gate: 1 holds port 0 closed, 2 holds port 1 open, 3 drops
  // port 0's edge after each select. 4 sets address bit 8 on port 1, which
  // a 256-word wrapper must refuse.
  initial begin
    #10000;
    if (fault == 1) force dut.u_clk0_gate.u_cell.enable_latched = 1'b0;
    if (fault == 2) force dut.u_clk1_gate.u_cell.enable_latched = 1'b1;
    if (fault == 3) force dut.p0_close_q = 1'b0;
    if (fault == 4) force p1_addr = 9'h105;
  end

endmodule
