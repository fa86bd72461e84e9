// Host port

module hostif #(
  parameter int TONE_SLOTS = 8
) (
  input  logic                  fab_clk,
  input  logic                  fab_rst_n,
  input  logic                  samp_clk,
  input  logic                  samp_rst_n,
  input  logic                  test_en,
  input  logic                  hsel,
  input  logic [15:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [2:0]            hburst,
  input  logic [3:0]            hprot,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic                  hreadyout,
  output logic [31:0]           hrdata,
  output logic                  hresp,
  output logic                  irq,
  output logic                  tt_we,
  output logic [3:0]            tt_nco,
  output logic [31:0]           tt_word,
  output logic [4:0]            search_dist,
  output logic                  start_cmd,
  input  logic                  pass_busy,
  input  logic                  start_pending,
  input  logic [15:0]           series,
  input  logic                  pass_done,
  input  logic                  overrun,
  input  logic                  lost,
  input  logic [TONE_SLOTS-1:0] unlock,
  input  logic [15:0]           blocks,
  output logic                  hr_req,
  output logic [9:0]            hr_addr,
  input  logic                  hr_ack,
  input  logic [31:0]           hr_data
);

  logic        bridge_capture;
  logic        bridge_launch;
  logic        bridge_ready;
  logic        bridge_ok;
  logic        bridge_error;
  logic        request_toggle;
  logic        ack_toggle;
  logic [13:0] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;
  logic [31:0] held_rdata;
  logic        access;
  logic        done;
  logic [31:0] rdata;
  logic [3:0]  irq_events;
  logic [3:0]  irq_clear;
  logic        irq_enable_we;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;

  // Bursts are served as single transfers, and SEQ as NONSEQ
  logic unused_ok;
  assign unused_ok = &{1'b0, hburst, hprot, htrans[0], haddr[1:0]};

  hostif_ahb u_ahb (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .hsel           (hsel),
    .haddr          (haddr[15:2]),
    .htrans_active  (htrans[1]),
    .hsize          (hsize),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .bridge_capture (bridge_capture),
    .bridge_launch  (bridge_launch),
    .bridge_ready   (bridge_ready),
    .bridge_ok      (bridge_ok),
    .bridge_error   (bridge_error),
    .bridge_rdata   (held_rdata)
  );

  hostif_bridge_fab u_bridge_fab (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .test_en        (test_en),
    .samp_rst_n     (samp_rst_n),
    .capture        (bridge_capture),
    .haddr_word     (haddr[15:2]),
    .hwrite         (hwrite),
    .launch         (bridge_launch),
    .hwdata         (hwdata),
    .ready          (bridge_ready),
    .ok             (bridge_ok),
    .error          (bridge_error),
    .request_toggle (request_toggle),
    .held_addr      (held_addr),
    .held_write     (held_write),
    .held_wdata     (held_wdata),
    .ack_toggle     (ack_toggle)
  );

  hostif_bridge_samp u_bridge_samp (
    .samp_clk       (samp_clk),
    .samp_rst_n     (samp_rst_n),
    .test_en        (test_en),
    .fab_rst_n      (fab_rst_n),
    .request_toggle (request_toggle),
    .ack_toggle     (ack_toggle),
    .held_rdata     (held_rdata),
    .access         (access),
    .done           (done),
    .rdata          (rdata)
  );

  hostif_regs #(.TONE_SLOTS(TONE_SLOTS)) u_regs (
    .samp_clk      (samp_clk),
    .samp_rst_n    (samp_rst_n),
    .test_en       (test_en),
    .access        (access),
    .addr          (held_addr),
    .write         (held_write),
    .wdata         (held_wdata),
    .done          (done),
    .rdata         (rdata),
    .tt_we         (tt_we),
    .tt_nco        (tt_nco),
    .tt_word       (tt_word),
    .search_dist   (search_dist),
    .start_cmd     (start_cmd),
    .pass_busy     (pass_busy),
    .start_pending (start_pending),
    .series        (series),
    .pass_done     (pass_done),
    .overrun       (overrun),
    .lost          (lost),
    .unlock        (unlock),
    .blocks        (blocks),
    .hr_req        (hr_req),
    .hr_addr       (hr_addr),
    .hr_ack        (hr_ack),
    .hr_data       (hr_data),
    .irq_events    (irq_events),
    .irq_clear     (irq_clear),
    .irq_enable_we (irq_enable_we),
    .irq_status    (irq_status),
    .irq_enable    (irq_enable)
  );

  hostif_irq u_irq (
    .samp_clk     (samp_clk),
    .samp_rst_n   (samp_rst_n),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .events       (irq_events),
    .clear        (irq_clear),
    .enable_we    (irq_enable_we),
    .enable_wdata (held_wdata[3:0]),
    .irq_status   (irq_status),
    .irq_enable   (irq_enable),
    .irq          (irq)
  );

endmodule
