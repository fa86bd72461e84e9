// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

  localparam real FAB_PERIOD = 20.0;
  localparam int RESET_FAB_CYCLES = 10;
  localparam int IDLE_SAMP_CYCLES = 400;
  localparam int ACCESS_FAB_LIMIT = 100;
  localparam logic [15:0] CONFIG_ADDRESS = 16'h0004;

  logic samp_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic samp_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic [31:0] hrdata;
  logic [47:0] ph_data;
  logic [7:0] scan_out;
  logic s_axis_tready;
  logic ph_valid;
  logic hreadyout;
  logic hready;
  logic hresp;

  // The bus's HREADY: the slave's own response while it holds the data
  // phase, and high on an idle bus, as the bus's multiplexor gives it
  logic data_phase = 1'b0;
  assign hready = data_phase ? hreadyout : 1'b1;
  logic irq;

  // Take the revision's sample period from +period_ns, 12.207 ns unless given
  real samp_period = 12.207;

  initial begin
    void'($value$plusargs("period_ns=%f", samp_period));
    $display("four_state_tb: sample clock at %.3f ns, fabric clock at %.3f ns", samp_period, FAB_PERIOD);
  end

  always #(samp_period / 2) samp_clk = ~samp_clk;

  initial begin
    #3.3;
    forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  end

  // Idle inputs, functional mode, the slave alone on the bus
  hampi_pna dut (
    .samp_clk      (samp_clk),
    .samp_rst_n    (samp_rst_n),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .ph_data       (ph_data),
    .ph_valid      (ph_valid),
    .ph_ready      (1'b1),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (1'b0),
    .hsize         (3'd2),
    .hburst        (3'd0),
    .hprot         (4'b0011),
    .hwdata        (32'd0),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Watch the control outputs at every falling edge once reset has ended
  bit checking = 1'b0;
  int unknowns = 0;
  int samples = 0;

  task automatic watch(string clock);
    if (checking) begin
      samples++;
      if ($isunknown({s_axis_tready, ph_valid, hreadyout, hresp, irq})) begin
        unknowns++;
        if (unknowns <= 10)
          $error("four_state_tb: unknown control output at %0t on %s: s_axis_tready=%b ph_valid=%b hreadyout=%b hresp=%b irq=%b",
                 $time, clock, s_axis_tready, ph_valid, hreadyout, hresp, irq);
      end
    end
  endtask

  always @(negedge samp_clk) watch("samp_clk");
  always @(negedge fab_clk) watch("fab_clk");

  initial begin
    int waited;

    #1;
    $display("four_state_tb: at power-up s_axis_tready=%b ph_valid=%b hreadyout=%b hresp=%b irq=%b",
             s_axis_tready, ph_valid, hreadyout, hresp, irq);

    // Hold both resets for longer than the minimum of 8 cycles of each clock
    repeat (RESET_FAB_CYCLES) @(posedge fab_clk);
    @(negedge fab_clk);
    samp_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    checking = 1'b1;
    $display("four_state_tb: resets released at %0t", $time);

    repeat (IDLE_SAMP_CYCLES) @(posedge samp_clk);
    $display("four_state_tb: %0d idle cycles done, %0d samples checked", IDLE_SAMP_CYCLES, samples);

    // Read CONFIG through the bridge to the sample domain
    @(negedge fab_clk);
    hsel = 1'b1;
    haddr = CONFIG_ADDRESS;
    htrans = 2'b10;
    @(posedge fab_clk);
    data_phase = 1'b1;
    @(negedge fab_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    waited = 1;
    while (hreadyout !== 1'b1 && waited < ACCESS_FAB_LIMIT) begin
      @(negedge fab_clk);
      waited++;
    end
    if (hreadyout !== 1'b1) begin
      $error("four_state_tb: the read of CONFIG did not end within %0d fabric cycles", ACCESS_FAB_LIMIT);
      unknowns++;
    end else begin
      $display("four_state_tb: CONFIG read in %0d fabric cycles, hresp=%b hrdata=%h", waited, hresp, hrdata);
    end
    @(posedge fab_clk);
    data_phase = 1'b0;

    repeat (100) @(posedge samp_clk);
    if (unknowns == 0)
      $display("four_state_tb: PASS, %0d samples of the control outputs, none unknown", samples);
    else
      $display("four_state_tb: FAIL, %0d unknown samples", unknowns);
    $finish;
  end

endmodule
