// AHB-Lite slave

module hostif_ahb (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        hsel,
  input  logic [15:2] haddr,
  input  logic        htrans_active,
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        bridge_capture,
  output logic        bridge_launch,
  input  logic        bridge_ready,
  input  logic        bridge_ok,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4850_0100;

  logic address_phase;
  logic word_size;
  logic id_access;
  logic bridge_access;

  // Decode the address phase
  assign address_phase  = hsel & htrans_active & hready;
  assign word_size      = (hsize == 3'd2);
  assign id_access      = (haddr[15:2] == 14'd0);
  assign bridge_access  = address_phase & word_size & ~id_access;
  assign bridge_capture = bridge_access & bridge_ready;

  // Hold hreadyout low in reset and for one cycle after, so that no
  // transfer is taken while the slave is still in reset
  logic out_of_reset;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      out_of_reset <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;
    end
  end

  // Response state
  // An ERROR is two cycles: hreadyout low with hresp high, then both high.
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      hreadyout     <= 1'b0;
      hresp         <= 1'b0;
      bridge_launch <= 1'b0;
    end else begin
      bridge_launch <= bridge_capture;
      if (!out_of_reset) begin
        hreadyout <= 1'b1;
      end else if (address_phase) begin
        hreadyout <= word_size & id_access;
        hresp     <= ~word_size | (~id_access & ~bridge_ready);
      end else if (bridge_ok | bridge_error) begin
        hreadyout <= bridge_ok;
        hresp     <= bridge_error;
      end else if (hresp) begin
        hreadyout <= 1'b1;
        hresp     <= ~hreadyout;
      end
    end
  end

  // Read data
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      hrdata <= '0;
    end else if (address_phase & word_size & id_access) begin
      hrdata <= ID_VALUE;
    end else if (bridge_ok) begin
      hrdata <= bridge_rdata;
    end
  end

endmodule
