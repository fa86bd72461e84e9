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

  // Leaving reset
  // hreadyout is low in reset and on the first edge with the synchronized
  // reset released. That edge starts one ERROR response, whatever the bus
  // holds, so that a transfer taken while the slave was in reset, or left
  // waiting when it entered reset, ends with ERROR and is not performed.
  // Nothing from before the reset decides the response. hreadyout rises on
  // the next edge, the ERROR's second cycle, unless a transfer is addressed
  // on that edge: this slave then owns no data phase, the ERROR is routed
  // to no master, and the new transfer is answered on its own.
  logic out_of_reset;
  logic running;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      out_of_reset <= 1'b0;
      running      <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;
      running      <= out_of_reset;
    end
  end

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
        hresp     <= 1'b1;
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
    end else if (address_phase & word_size & id_access) begin
      hrdata <= ID_VALUE;
    end else if (bridge_ok) begin
      hrdata <= bridge_rdata;
    end
  end

endmodule
