// Mixer input FIFO

module mixdec_input_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [63:0] s_tdata,
  input  logic        s_tvalid,
  output logic        s_tready,
  output logic [63:0] head_data,
  output logic        head_valid,
  input  logic        pop
);

  localparam int DEPTH = 4;

  // Capture the port
  logic [63:0] port_data;
  logic        port_valid;

  always_ff @(posedge clk) begin
    port_data <= s_tdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= s_tvalid & s_tready;
    end
  end

  // Pointers and fill level
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [2:0] count_next;

  assign count_next = count + 3'(port_valid) - 3'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(port_valid);
      read_pointer  <= read_pointer + 2'(pop);
      count         <= count_next;
    end
  end

  // Keep room for the beat in the port register and one more. The ready
  // register can't see s_tvalid, so every cycle with s_tready high is counted
  // as a beat on its way.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_tready <= 1'b0;
    end else begin
      s_tready <= (4'(count_next) + 4'(s_tready)) < 4'(DEPTH);
    end
  end

  // Store the beats
  logic [DEPTH-1:0][63:0] entry;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (port_valid & (write_pointer == 2'(index))),
      .test_enable (test_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= port_data;
    end

    assign entry[index] = entry_data;
  end

  assign head_data  = entry[read_pointer];
  assign head_valid = count != '0;

endmodule
