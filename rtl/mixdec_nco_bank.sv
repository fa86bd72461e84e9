// NCO phase accumulators

module mixdec_nco_bank #(
  parameter int NCOS = 16
) (
  input  logic               clk,
  input  logic               test_en,
  input  logic               step,
  input  logic [3:0]         nco,
  input  logic               first,
  input  logic [NCOS*32-1:0] word_now,
  output logic [9:0]         phase_index
);

  // The phases circulate in NCO order, so the head is always the NCO being
  // stepped. The ring stores the phase used, and the first sample of a block
  // uses 0 without reading the word, so a word loaded at the boundary is first
  // read one beat later.
  logic [NCOS-1:0][31:0] word;
  logic [NCOS-1:0][9:0]  ring;
  logic [9:0]            phase;
  logic                  ring_clk;

  // Words lie on the table's grid, so the ring needs only the index bits
  assign word  = word_now;
  assign phase = first ? '0 : ring[0] + word[nco][31:22];

  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (test_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring <= {phase, ring[NCOS-1:1]};
  end

  // Read the table index from the tail, which holds the phase just stepped
  assign phase_index = ring[NCOS-1];

endmodule
