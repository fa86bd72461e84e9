// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 50.0;
  localparam int MARGIN = 256;

  function automatic int longest_chain();
    int result = 0;
    foreach (CHAIN_LENGTH[i])
      if (CHAIN_LENGTH[i] > result)
        result = CHAIN_LENGTH[i];
    return result;
  endfunction

  localparam int SHIFTS = longest_chain() + MARGIN;

  logic shift_clk = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in;
  logic [CHAIN_COUNT-1:0] scan_out;
  logic [47:0] ph_data;
  logic [31:0] hrdata;
  logic s_axis_tready;
  logic ph_valid;
  logic hreadyout;
  logic hresp;
  logic irq;

  // Both clock pins at the shift rate. The clock starts high, so that the
  // first falling edge loads scan_en into every clock gate's latch before
  // the first rising edge.
  always #(PERIOD / 2) shift_clk = ~shift_clk;

  // Shift mode with both resets released
  hampi_pna dut (
    .samp_clk      (shift_clk),
    .samp_rst_n    (1'b1),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .ph_data       (ph_data),
    .ph_valid      (ph_valid),
    .ph_ready      (1'b0),
    .fab_clk       (shift_clk),
    .fab_rst_n     (1'b1),
    .hsel          (1'b0),
    .haddr         (16'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'd0),
    .hburst        (3'd0),
    .hprot         (4'd0),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .irq           (irq),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  bit   pattern [CHAIN_COUNT][SHIFTS];
  logic sampled [CHAIN_COUNT][SHIFTS];
  int   failures = 0;

  // Fill each chain's pattern from its own LFSR seed, so that crossed
  // chains show up as well as short ones
  task automatic make_patterns();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [15:0] lfsr = 16'hACE1 ^ (16'h1F35 * (chain + 1));
      for (int shift = 0; shift < SHIFTS; shift++) begin
        pattern[chain][shift] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endtask

  // Compare one chain with the table
  task automatic judge(int chain);
    int first_known = -1;
    bit inverts;
    int errors = 0;
    int length;

    for (int shift = 0; shift < SHIFTS && first_known < 0; shift++)
      if (!$isunknown(sampled[chain][shift]))
        first_known = shift;
    if (first_known < 0) begin
      $error("scan_shift_tb: chain %0d: scan_out stayed unknown for %0d shifts", chain, SHIFTS);
      failures++;
      return;
    end

    // The first known bit out is the first bit in, so the shift that
    // brought it gives the length
    length = first_known + 1;
    inverts = sampled[chain][first_known] ^ pattern[chain][0];
    for (int shift = first_known; shift < SHIFTS; shift++)
      if (sampled[chain][shift] !== (pattern[chain][shift - first_known] ^ inverts))
        errors++;

    $display("scan_shift_tb: chain %0d: length %0d (report %0d), %s (expected %s), %0d bits compared, %0d wrong",
             chain, length, CHAIN_LENGTH[chain], inverts ? "inverting" : "non-inverting",
             CHAIN_INVERTS[chain] ? "inverting" : "non-inverting", SHIFTS - first_known, errors);
    if (length != CHAIN_LENGTH[chain]) begin
      $error("scan_shift_tb: chain %0d is %0d flops long, the report says %0d", chain, length, CHAIN_LENGTH[chain]);
      failures++;
    end
    if (inverts != CHAIN_INVERTS[chain]) begin
      $error("scan_shift_tb: chain %0d polarity differs from the netlist's inverter count", chain);
      failures++;
    end
    if (errors != 0) begin
      $error("scan_shift_tb: chain %0d corrupted %0d bits of the pattern", chain, errors);
      failures++;
    end
  endtask

  initial begin
    make_patterns();
    $display("scan_shift_tb: %0d chains, %0d shifts at %0.1f ns", CHAIN_COUNT, SHIFTS, PERIOD);

    // Drive each bit after a falling edge and sample scan_out at the next
    // one, half a period after the rising edge that moved it
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      scan_in[chain] = pattern[chain][0];
    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(posedge shift_clk);
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        sampled[chain][shift] = scan_out[chain];
        if (shift + 1 < SHIFTS)
          scan_in[chain] = pattern[chain][shift + 1];
      end
      if ((shift + 1) % 256 == 0)
        $display("scan_shift_tb: %0d of %0d shifts", shift + 1, SHIFTS);
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      judge(chain);

    if (failures == 0)
      $display("scan_shift_tb: PASS, %0d chains", CHAIN_COUNT);
    else
      $display("scan_shift_tb: FAIL, %0d faults", failures);
    $finish;
  end

endmodule
