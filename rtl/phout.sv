// Phase stream port

module phout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        pw_valid,
  input  logic [47:0] pw_data,
  output logic [47:0] ph_data,
  output logic        ph_valid,
  input  logic        ph_ready,
  output logic        lost
);

  // The stream holds 32 words: 30 in the store, and the output and skid
  // registers of the port slice.
  localparam int STORE_DEPTH = 30;

  logic        push;
  logic        pop;
  logic [47:0] head_data;
  logic        store_empty;
  logic        store_full;
  logic        skid_valid;
  logic        full;

  // Drop a word that finds every place taken. The skid register is only
  // filled behind a valid output word, so both slice registers are then busy.
  assign full = store_full & skid_valid;
  assign push = pw_valid & ~full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= 1'b0;
    end else begin
      lost <= pw_valid & full;
    end
  end

  phout_fifo #(.DEPTH(STORE_DEPTH), .WIDTH(48)) u_store (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .push      (push),
    .push_data (pw_data),
    .pop       (pop),
    .head_data (head_data),
    .empty     (store_empty),
    .full      (store_full)
  );

  // Port slice. The store is read only while the skid register is free, so
  // ph_ready reaches nothing but the enables of the slice registers.
  logic        output_free;
  logic [47:0] skid_data;

  assign output_free = ph_ready | ~ph_valid;
  assign pop         = ~store_empty & ~skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ph_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      ph_valid   <= skid_valid | pop;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | pop;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      ph_data <= skid_valid ? skid_data : head_data;
    end
    if (pop) begin
      skid_data <= head_data;
    end
  end

endmodule
