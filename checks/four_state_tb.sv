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
  logic irq;

  // Take the revision's sample period from +period_ns, 12.207 ns unless given
  real samp_period = 12.207;
  bit one_slave = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", samp_period));
    one_slave = $test$plusargs("one_slave");
    $display("four_state_tb: sample clock at %.3f ns, fabric clock at %.3f ns, %s", samp_period, FAB_PERIOD,
             one_slave ? "the slave alone on the bus" : "a bus with other slaves");
  end

  // The bus's HREADY
  // With other slaves on the bus, the multiplexor gives the slave's own
  // response while it holds the data phase and high on an idle bus. With
  // +one_slave the slave's hreadyout is the bus's HREADY at all times.
  logic data_phase = 1'b0;
  assign hready = (one_slave || data_phase) ? hreadyout : 1'b1;

  always #(samp_period / 2) samp_clk = ~samp_clk;

  initial begin
    #3.3;
    forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  end

  // Idle inputs, functional mode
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

  // Count rising edges since each reset pin rose
  int samp_edges = 0;
  int fab_edges = 0;

  always @(posedge samp_clk)
    if (samp_rst_n === 1'b1)
      samp_edges++;

  always @(posedge fab_clk)
    if (fab_rst_n === 1'b1)
      fab_edges++;

  // Trace the outputs over the idle window
  // With +trace=FILE each falling edge of either clock writes one line, once
  // that clock has risen since the release, so that runs from different
  // start states can be compared line by line.
  string trace_path = "";
  int trace_file = 0;
  int trace_lines = 0;
  bit tracing = 1'b0;

  task automatic trace(string clock, int edges);
    if (tracing && trace_file != 0 && edges > 0) begin
      $fdisplay(trace_file, "%.3f ns, %s falls, fab_clk edge %0d, samp_clk edge %0d: s_axis_tready=%b ph_valid=%b hreadyout=%b hresp=%b irq=%b hrdata=%h",
                $realtime, clock, fab_edges, samp_edges, s_axis_tready, ph_valid, hreadyout, hresp, irq, hrdata);
      trace_lines++;
    end
  endtask

  always @(negedge samp_clk) begin
    watch("samp_clk");
    trace("samp_clk", samp_edges);
  end

  always @(negedge fab_clk) begin
    watch("fab_clk");
    trace("fab_clk", fab_edges);
  end

  initial begin
    int waited;

    #1;
    $display("four_state_tb: at power-up s_axis_tready=%b ph_valid=%b hreadyout=%b hresp=%b irq=%b",
             s_axis_tready, ph_valid, hreadyout, hresp, irq);

    // Open the trace
    if ($value$plusargs("trace=%s", trace_path)) begin
      trace_file = $fopen(trace_path, "w");
      if (trace_file == 0)
        $fatal(1, "four_state_tb: can't write the trace to %s", trace_path);
    end

    // Hold both resets for longer than the minimum of 8 cycles of each clock
    repeat (RESET_FAB_CYCLES) @(posedge fab_clk);
    @(negedge fab_clk);
    samp_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    checking = 1'b1;
    tracing = 1'b1;
    $display("four_state_tb: resets released at %0t", $time);

    repeat (IDLE_SAMP_CYCLES) @(posedge samp_clk);
    tracing = 1'b0;
    $display("four_state_tb: %0d idle cycles done, %0d samples checked", IDLE_SAMP_CYCLES, samples);
    if (trace_file != 0) begin
      $fclose(trace_file);
      $display("four_state_tb: trace of %0d samples written to %s", trace_lines, trace_path);
    end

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
