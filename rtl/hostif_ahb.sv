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
  assign address_phase = hsel & htrans_active & hready;
  assign word_size     = (hsize == 3'd2);
  assign id_access     = (haddr[15:2] == 14'd0);
  assign bridge_access = address_phase & word_size & ~id_access;

  // Data phase owned by this slave
  // hready is the bus's: it is low only while the owner of the data phase
  // holds it. These two flops have no reset, so that a transfer taken while
  // the slave is in reset, or waiting when it enters reset, is still known
  // when the slave leaves it. A cycle with hready high clears them.
  logic owned;
  logic owned_id;

  always_ff @(posedge fab_clk) begin
    owned <= address_phase | (owned & ~hready);
    if (address_phase)
      owned_id <= word_size & id_access;
  end

  // Leaving reset
  // hreadyout is low in reset and on the first two edges after it. The
  // first edge answers the transfer owned then, or taken on that edge: an
  // ID access ends OKAY, any other with ERROR, since it was taken while the
  // slave was still in reset. hreadyout rises on the second edge.
  logic out_of_reset;
  logic running;
  logic leave_owned;
  logic leave_id;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      out_of_reset <= 1'b0;
      running      <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;
      running      <= out_of_reset;
    end
  end

  assign leave_owned = address_phase | owned;
  assign leave_id    = address_phase ? (word_size & id_access) : owned_id;

  // An access crosses the bridge only once the slave has left reset
  assign bridge_capture = bridge_access & bridge_ready & out_of_reset;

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
        hresp     <= leave_owned & ~leave_id;
      end else if (address_phase) begin
        hreadyout <= word_size & id_access;
        hresp     <= ~word_size | (~id_access & ~bridge_ready);
      end else if (!running) begin
        hreadyout <= 1'b1;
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
    end else if (!out_of_reset) begin
      if (leave_owned & leave_id)
        hrdata <= ID_VALUE;
    end else if (address_phase & word_size & id_access) begin
      hrdata <= ID_VALUE;
    end else if (bridge_ok) begin
      hrdata <= bridge_rdata;
    end
  end

endmodule
