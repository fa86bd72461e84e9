// Hampi-PNA top level

module hampi_pna #(
  parameter int TONE_SLOTS = 8
) (
  input  logic        samp_clk,
  input  logic        samp_rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [47:0] ph_data,
  output logic        ph_valid,
  input  logic        ph_ready,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int NCOS = 2 * TONE_SLOTS;

  // Resets
  logic samp_rst_sync_n;
  logic fab_rst_sync_n;

  reset_sync u_samp_reset (
    .clk       (samp_clk),
    .rst_in_n  (samp_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (samp_rst_sync_n)
  );

  reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fab_rst_sync_n)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Mixer
  logic        zw_en;
  logic        zw_half;
  logic        zw_bank;
  logic [8:0]  zw_addr;
  logic [31:0] zw_data;
  logic        blk_done;
  logic [15:0] blk_done_index;
  logic        blk_done_half;
  logic [15:0] cur_index;
  logic        tt_we;
  logic [3:0]  tt_nco;
  logic [31:0] tt_word;
  logic        rt_valid;
  logic [3:0]  rt_nco;
  logic [31:0] rt_word;
  logic [1:0]  rt_epoch;
  logic [NCOS*32-1:0] word_p1;
  logic [NCOS*32-1:0] word_p2;
  logic [NCOS*2-1:0]  epoch_p1;
  logic [NCOS*2-1:0]  epoch_p2;

  mixdec #(.TONE_SLOTS(TONE_SLOTS)) u_mixdec (
    .clk            (samp_clk),
    .rst_n          (samp_rst_sync_n),
    .test_en        (scan_en),
    .s_tdata        (s_axis_tdata),
    .s_tvalid       (s_axis_tvalid),
    .s_tready       (s_axis_tready),
    .zw_en          (zw_en),
    .zw_half        (zw_half),
    .zw_bank        (zw_bank),
    .zw_addr        (zw_addr),
    .zw_data        (zw_data),
    .blk_done       (blk_done),
    .blk_done_index (blk_done_index),
    .blk_done_half  (blk_done_half),
    .cur_index      (cur_index),
    .tt_we          (tt_we),
    .tt_nco         (tt_nco),
    .tt_word        (tt_word),
    .rt_valid       (rt_valid),
    .rt_nco         (rt_nco),
    .rt_word        (rt_word),
    .rt_epoch       (rt_epoch),
    .word_p1        (word_p1),
    .epoch_p1       (epoch_p1),
    .word_p2        (word_p2),
    .epoch_p2       (epoch_p2)
  );

  // Butterfly engine
  logic             proc_half;
  logic [1:0]       zp0_en;
  logic [1:0][8:0]  zp0_addr;
  logic [1:0][31:0] zp0_wdata;
  logic [1:0]       zp1_en;
  logic [1:0][8:0]  zp1_addr;
  logic [1:0][31:0] zp1_rdata;
  logic [1:0]       er_en;
  logic [1:0][8:0]  er_addr;
  logic [1:0]       pp0_en;
  logic [1:0][8:0]  pp0_addr;
  logic [1:0][31:0] pp0_wdata;
  logic [1:0]       pp1_en;
  logic [1:0][8:0]  pp1_addr;
  logic [1:0][31:0] pp1_rdata;
  logic             series_done;
  logic [TONE_SLOTS*2*24-1:0] slope;
  logic             phfft_busy;
  logic             phfft_done;
  logic             sn_valid;
  logic             sn_last;
  logic [3:0]       sn_nco;
  logic [15:0]      sn_index;
  logic [1:0][5:0]  sn_pos;
  logic [1:0][31:0] sn_data;
  logic             est_busy;
  logic             win_busy;
  logic             overrun;

  bfly #(.TONE_SLOTS(TONE_SLOTS)) u_bfly (
    .clk            (samp_clk),
    .rst_n          (samp_rst_sync_n),
    .test_en        (scan_en),
    .blk_done       (blk_done),
    .blk_done_index (blk_done_index),
    .blk_done_half  (blk_done_half),
    .proc_half      (proc_half),
    .zp0_en         (zp0_en),
    .zp0_addr       (zp0_addr),
    .zp0_wdata      (zp0_wdata),
    .zp1_en         (zp1_en),
    .zp1_addr       (zp1_addr),
    .zp1_rdata      (zp1_rdata),
    .er_en          (er_en),
    .er_addr        (er_addr),
    .pp0_en         (pp0_en),
    .pp0_addr       (pp0_addr),
    .pp0_wdata      (pp0_wdata),
    .pp1_en         (pp1_en),
    .pp1_addr       (pp1_addr),
    .pp1_rdata      (pp1_rdata),
    .series_done    (series_done),
    .slope          (slope),
    .phfft_busy     (phfft_busy),
    .phfft_done     (phfft_done),
    .sn_valid       (sn_valid),
    .sn_last        (sn_last),
    .sn_nco         (sn_nco),
    .sn_index       (sn_index),
    .sn_pos         (sn_pos),
    .sn_data        (sn_data),
    .est_busy       (est_busy),
    .win_busy       (win_busy),
    .overrun        (overrun)
  );

  // Tone estimator
  logic [4:0]  search_dist;
  logic        est_valid;
  logic [3:0]  est_nco;
  logic [15:0] est_index;
  logic [5:0]  est_bin;
  logic [12:0] est_frac;
  logic [15:0] est_phase;

  toneest #(.TONE_SLOTS(TONE_SLOTS)) u_toneest (
    .clk         (samp_clk),
    .rst_n       (samp_rst_sync_n),
    .test_en     (scan_en),
    .sn_valid    (sn_valid),
    .sn_last     (sn_last),
    .sn_nco      (sn_nco),
    .sn_index    (sn_index),
    .sn_pos      (sn_pos),
    .sn_data     (sn_data),
    .search_dist (search_dist),
    .er_en       (er_en),
    .er_addr     (er_addr),
    .zp1_rdata   (zp1_rdata),
    .est_valid   (est_valid),
    .est_nco     (est_nco),
    .est_index   (est_index),
    .est_bin     (est_bin),
    .est_frac    (est_frac),
    .est_phase   (est_phase),
    .est_busy    (est_busy)
  );

  // Unwrap and tracking
  logic             pw_valid;
  logic [47:0]      pw_data;
  logic             uw_en;
  logic             uw_bank;
  logic [8:0]       uw_addr;
  logic [31:0]      uw_data;
  logic             phist_hold;
  logic [TONE_SLOTS-1:0] unlock;
  logic             xspec_busy;

  assign phist_hold = phfft_busy | xspec_busy;

  unwrap #(.TONE_SLOTS(TONE_SLOTS)) u_unwrap (
    .clk         (samp_clk),
    .rst_n       (samp_rst_sync_n),
    .test_en     (scan_en),
    .est_valid   (est_valid),
    .est_nco     (est_nco),
    .est_index   (est_index),
    .est_bin     (est_bin),
    .est_frac    (est_frac),
    .est_phase   (est_phase),
    .cur_index   (cur_index),
    .word_p1     (word_p1),
    .epoch_p1    (epoch_p1),
    .word_p2     (word_p2),
    .epoch_p2    (epoch_p2),
    .rt_valid    (rt_valid),
    .rt_nco      (rt_nco),
    .rt_word     (rt_word),
    .rt_epoch    (rt_epoch),
    .pw_valid    (pw_valid),
    .pw_data     (pw_data),
    .uw_en       (uw_en),
    .uw_bank     (uw_bank),
    .uw_addr     (uw_addr),
    .uw_data     (uw_data),
    .phist_hold  (phist_hold),
    .slope       (slope),
    .series_done (series_done),
    .unlock      (unlock)
  );

  // Phase stream
  logic lost;

  phout u_phout (
    .clk      (samp_clk),
    .rst_n    (samp_rst_sync_n),
    .test_en  (scan_en),
    .pw_valid (pw_valid),
    .pw_data  (pw_data),
    .ph_data  (ph_data),
    .ph_valid (ph_valid),
    .ph_ready (ph_ready),
    .lost     (lost)
  );

  // Cross-spectrum accumulator
  logic             start_cmd;
  logic [1:0]       xr_en;
  logic [1:0][8:0]  xr_addr;
  logic             xs0_en;
  logic             xs0_we;
  logic [8:0]       xs0_addr;
  logic [31:0]      xs0_wdata_re;
  logic [31:0]      xs0_wdata_im;
  logic [31:0]      xs0_rdata_re;
  logic [31:0]      xs0_rdata_im;
  logic             xs1_en;
  logic [8:0]       xs1_addr;
  logic [31:0]      xs1_rdata_re;
  logic [31:0]      xs1_rdata_im;
  logic             hr_req;
  logic [9:0]       hr_addr;
  logic             hr_ack;
  logic [31:0]      hr_data;
  logic             pass_done;
  logic [15:0]      series;
  logic             start_pending;

  xspec #(.TONE_SLOTS(TONE_SLOTS)) u_xspec (
    .clk           (samp_clk),
    .rst_n         (samp_rst_sync_n),
    .test_en       (scan_en),
    .start         (phfft_done),
    .start_cmd     (start_cmd),
    .xr_en         (xr_en),
    .xr_addr       (xr_addr),
    .pp1_rdata     (pp1_rdata),
    .xs0_en        (xs0_en),
    .xs0_we        (xs0_we),
    .xs0_addr      (xs0_addr),
    .xs0_wdata_re  (xs0_wdata_re),
    .xs0_wdata_im  (xs0_wdata_im),
    .xs0_rdata_re  (xs0_rdata_re),
    .xs0_rdata_im  (xs0_rdata_im),
    .xs1_en        (xs1_en),
    .xs1_addr      (xs1_addr),
    .xs1_rdata_re  (xs1_rdata_re),
    .xs1_rdata_im  (xs1_rdata_im),
    .hr_req        (hr_req),
    .hr_addr       (hr_addr),
    .hr_ack        (hr_ack),
    .hr_data       (hr_data),
    .busy          (xspec_busy),
    .done          (pass_done),
    .series        (series),
    .start_pending (start_pending)
  );

  // Host port
  hostif #(.TONE_SLOTS(TONE_SLOTS)) u_hostif (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_sync_n),
    .samp_clk      (samp_clk),
    .samp_rst_n    (samp_rst_sync_n),
    .test_en       (scan_en),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .irq           (irq),
    .tt_we         (tt_we),
    .tt_nco        (tt_nco),
    .tt_word       (tt_word),
    .search_dist   (search_dist),
    .start_cmd     (start_cmd),
    .pass_busy     (xspec_busy),
    .start_pending (start_pending),
    .series        (series),
    .pass_done     (pass_done),
    .overrun       (overrun),
    .lost          (lost),
    .unlock        (unlock),
    .blocks        (cur_index),
    .hr_req        (hr_req),
    .hr_addr       (hr_addr),
    .hr_ack        (hr_ack),
    .hr_data       (hr_data)
  );

  // Zoom buffer, bank b of half h is u_zoom_(2h+b)
  logic [3:0]       zoom_p0_en;
  logic [3:0]       zoom_p0_we;
  logic [3:0][8:0]  zoom_p0_addr;
  logic [3:0][31:0] zoom_p0_wdata;
  logic [3:0]       zoom_p1_en;
  logic [3:0][8:0]  zoom_p1_addr;
  logic [3:0][31:0] zoom_p1_rdata;
  logic [3:0][31:0] zoom_p0_rdata;

  // Steer port 0 to the mixer in the filling half, else to the engine
  always_comb begin
    for (int bank_index = 0; bank_index < 4; bank_index++) begin
      if (cur_index[0] == bank_index[1]) begin
        zoom_p0_en[bank_index]    = zw_en & (zw_half == bank_index[1]) & (zw_bank == bank_index[0]);
        zoom_p0_addr[bank_index]  = zw_addr;
        zoom_p0_wdata[bank_index] = zw_data;
      end else begin
        zoom_p0_en[bank_index]    = zp0_en[bank_index[0]] & (proc_half == bank_index[1]);
        zoom_p0_addr[bank_index]  = zp0_addr[bank_index[0]];
        zoom_p0_wdata[bank_index] = zp0_wdata[bank_index[0]];
      end
      zoom_p0_we[bank_index]   = 1'b1;
      zoom_p1_en[bank_index]   = zp1_en[bank_index[0]] & (proc_half == bank_index[1]);
      zoom_p1_addr[bank_index] = zp1_addr[bank_index[0]];
    end
  end

  assign zp1_rdata[0] = proc_half ? zoom_p1_rdata[2] : zoom_p1_rdata[0];
  assign zp1_rdata[1] = proc_half ? zoom_p1_rdata[3] : zoom_p1_rdata[1];

  sram_512x32 u_zoom_0 (
    .clk      (samp_clk),
    .p0_en    (zoom_p0_en[0]),
    .p0_we    (zoom_p0_we[0]),
    .p0_addr  (zoom_p0_addr[0]),
    .p0_wdata (zoom_p0_wdata[0]),
    .p0_rdata (zoom_p0_rdata[0]),
    .p1_en    (zoom_p1_en[0]),
    .p1_addr  (zoom_p1_addr[0]),
    .p1_rdata (zoom_p1_rdata[0])
  );

  sram_512x32 u_zoom_1 (
    .clk      (samp_clk),
    .p0_en    (zoom_p0_en[1]),
    .p0_we    (zoom_p0_we[1]),
    .p0_addr  (zoom_p0_addr[1]),
    .p0_wdata (zoom_p0_wdata[1]),
    .p0_rdata (zoom_p0_rdata[1]),
    .p1_en    (zoom_p1_en[1]),
    .p1_addr  (zoom_p1_addr[1]),
    .p1_rdata (zoom_p1_rdata[1])
  );

  sram_512x32 u_zoom_2 (
    .clk      (samp_clk),
    .p0_en    (zoom_p0_en[2]),
    .p0_we    (zoom_p0_we[2]),
    .p0_addr  (zoom_p0_addr[2]),
    .p0_wdata (zoom_p0_wdata[2]),
    .p0_rdata (zoom_p0_rdata[2]),
    .p1_en    (zoom_p1_en[2]),
    .p1_addr  (zoom_p1_addr[2]),
    .p1_rdata (zoom_p1_rdata[2])
  );

  sram_512x32 u_zoom_3 (
    .clk      (samp_clk),
    .p0_en    (zoom_p0_en[3]),
    .p0_we    (zoom_p0_we[3]),
    .p0_addr  (zoom_p0_addr[3]),
    .p0_wdata (zoom_p0_wdata[3]),
    .p0_rdata (zoom_p0_rdata[3]),
    .p1_en    (zoom_p1_en[3]),
    .p1_addr  (zoom_p1_addr[3]),
    .p1_rdata (zoom_p1_rdata[3])
  );

  // Phase history
  logic [1:0]       phist_p0_en;
  logic [1:0][8:0]  phist_p0_addr;
  logic [1:0][31:0] phist_p0_wdata;
  logic [1:0][31:0] phist_p0_rdata;
  logic [1:0]       phist_p1_en;
  logic [1:0][8:0]  phist_p1_addr;

  // Steer the phase banks, the engine's transforms own them while they run
  always_comb begin
    for (int bank_index = 0; bank_index < 2; bank_index++) begin
      if (pp0_en[bank_index]) begin
        phist_p0_en[bank_index]    = 1'b1;
        phist_p0_addr[bank_index]  = pp0_addr[bank_index];
        phist_p0_wdata[bank_index] = pp0_wdata[bank_index];
      end else begin
        phist_p0_en[bank_index]    = uw_en & (uw_bank == bank_index[0]);
        phist_p0_addr[bank_index]  = uw_addr;
        phist_p0_wdata[bank_index] = uw_data;
      end
      if (pp1_en[bank_index]) begin
        phist_p1_en[bank_index]   = 1'b1;
        phist_p1_addr[bank_index] = pp1_addr[bank_index];
      end else begin
        phist_p1_en[bank_index]   = xr_en[bank_index];
        phist_p1_addr[bank_index] = xr_addr[bank_index];
      end
    end
  end

  sram_512x32 u_phist_0 (
    .clk      (samp_clk),
    .p0_en    (phist_p0_en[0]),
    .p0_we    (1'b1),
    .p0_addr  (phist_p0_addr[0]),
    .p0_wdata (phist_p0_wdata[0]),
    .p0_rdata (phist_p0_rdata[0]),
    .p1_en    (phist_p1_en[0]),
    .p1_addr  (phist_p1_addr[0]),
    .p1_rdata (pp1_rdata[0])
  );

  sram_512x32 u_phist_1 (
    .clk      (samp_clk),
    .p0_en    (phist_p0_en[1]),
    .p0_we    (1'b1),
    .p0_addr  (phist_p0_addr[1]),
    .p0_wdata (phist_p0_wdata[1]),
    .p0_rdata (phist_p0_rdata[1]),
    .p1_en    (phist_p1_en[1]),
    .p1_addr  (phist_p1_addr[1]),
    .p1_rdata (pp1_rdata[1])
  );

  // Spectrum sums
  sram_512x32 #(.PORT0_READ(1'b1)) u_xspec_0 (
    .clk      (samp_clk),
    .p0_en    (xs0_en),
    .p0_we    (xs0_we),
    .p0_addr  (xs0_addr),
    .p0_wdata (xs0_wdata_re),
    .p0_rdata (xs0_rdata_re),
    .p1_en    (xs1_en),
    .p1_addr  (xs1_addr),
    .p1_rdata (xs1_rdata_re)
  );

  sram_512x32 #(.PORT0_READ(1'b1)) u_xspec_1 (
    .clk      (samp_clk),
    .p0_en    (xs0_en),
    .p0_we    (xs0_we),
    .p0_addr  (xs0_addr),
    .p0_wdata (xs0_wdata_im),
    .p0_rdata (xs0_rdata_im),
    .p1_en    (xs1_en),
    .p1_addr  (xs1_addr),
    .p1_rdata (xs1_rdata_im)
  );

  // Check one requester per memory port
  always_ff @(posedge samp_clk) begin
    if (samp_rst_sync_n) begin
      assert (!(zw_en && (zw_half == proc_half) && win_busy && (|zp0_en)))
        else $error("zoom port 0: mixer and engine on the same half");
      assert (!(|pp0_en && uw_en))
        else $error("phase port 0: engine and unwrap writes together");
      assert (!(|pp1_en && |xr_en))
        else $error("phase port 1: engine and accumulator reads together");
    end
  end

endmodule
