// Sample domain register file

module hostif_regs #(
  parameter int TONE_SLOTS = 8
) (
  input  logic                  samp_clk,
  input  logic                  samp_rst_n,
  input  logic                  test_en,
  input  logic                  access,
  input  logic [13:0]           addr,
  input  logic                  write,
  input  logic [31:0]           wdata,
  output logic                  done,
  output logic [31:0]           rdata,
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
  input  logic [31:0]           hr_data,
  output logic [3:0]            irq_events,
  output logic [3:0]            irq_clear,
  output logic                  irq_enable_we,
  input  logic [3:0]            irq_status,
  input  logic [3:0]            irq_enable
);

  localparam int NCOS     = 2 * TONE_SLOTS;
  localparam int NCO_BITS = $clog2(NCOS);

  localparam logic [4:0] CONFIG     = 5'd1;
  localparam logic [4:0] COMMAND    = 5'd2;
  localparam logic [4:0] STATUS     = 5'd3;
  localparam logic [4:0] IRQ_STATUS = 5'd4;
  localparam logic [4:0] IRQ_ENABLE = 5'd5;
  localparam logic [4:0] SERIES     = 5'd6;
  localparam logic [4:0] LOST       = 5'd7;
  localparam logic [4:0] BLOCKS     = 5'd8;

  logic                  low_page;
  logic                  sum_page;
  logic                  tone_page;
  logic                  slot_valid;
  logic [3:0]            nco;
  logic                  register_write;
  logic                  tone_write;
  logic [4:0]            config_dist;
  logic                  overrun_sticky;
  logic                  lost_sticky;
  logic [TONE_SLOTS-1:0] unlock_sticky;
  logic [15:0]           lost_count;
  logic [31:0]           register_rdata;
  logic [7:0]            unlock_field;
  logic [31:0]           tone_word [NCOS];
  logic                  tt_clk;

  // Decode the word address
  assign low_page       = (addr[13:5] == 9'd0);
  assign sum_page       = (addr[13:10] == 4'b0001);
  assign tone_page      = low_page & addr[4];
  assign slot_valid     = (32'(addr[2:0]) < TONE_SLOTS);
  assign nco            = addr[3] ? 4'(addr[2:0] + TONE_SLOTS) : {1'b0, addr[2:0]};
  assign register_write = access & write & low_page;
  assign tone_write     = register_write & addr[4] & slot_valid;

  // Answer at once, or when the sum read returns
  assign done = access & ~(sum_page & ~write) | hr_ack;

  // Configuration and command
  assign search_dist = {config_dist[4:1], config_dist[0] & ~(&config_dist[4:1])};

  always_ff @(posedge samp_clk or negedge samp_rst_n) begin
    if (!samp_rst_n) begin
      config_dist <= 5'd4;
      start_cmd   <= 1'b0;
    end else begin
      if (register_write & (addr[4:0] == CONFIG)) begin
        config_dist <= wdata[4:0];
      end
      start_cmd <= register_write & (addr[4:0] == COMMAND) & wdata[0];
    end
  end

  // Sticky status, set wins over a clear in the same cycle
  always_ff @(posedge samp_clk or negedge samp_rst_n) begin
    if (!samp_rst_n) begin
      overrun_sticky <= 1'b0;
      lost_sticky    <= 1'b0;
      unlock_sticky  <= '0;
    end else if (register_write & (addr[4:0] == STATUS)) begin
      overrun_sticky <= overrun | overrun_sticky & ~wdata[2];
      lost_sticky    <= lost | lost_sticky & ~wdata[3];
      unlock_sticky  <= unlock | unlock_sticky & ~wdata[8 +: TONE_SLOTS];
    end else begin
      overrun_sticky <= overrun | overrun_sticky;
      lost_sticky    <= lost | lost_sticky;
      unlock_sticky  <= unlock | unlock_sticky;
    end
  end

  // Count lost estimates
  always_ff @(posedge samp_clk or negedge samp_rst_n) begin
    if (!samp_rst_n) begin
      lost_count <= '0;
    end else if (register_write & (addr[4:0] == LOST)) begin
      lost_count <= {15'd0, lost};
    end else if (lost & ~(&lost_count)) begin
      lost_count <= lost_count + 16'd1;
    end
  end

  // Interrupt sources and writes
  assign irq_events    = {|unlock, lost, overrun, pass_done};
  assign irq_clear     = (register_write & (addr[4:0] == IRQ_STATUS)) ? wdata[3:0] : 4'd0;
  assign irq_enable_we = register_write & (addr[4:0] == IRQ_ENABLE);

  // Tone table, one gated word per NCO
  for (genvar index = 0; index < NCOS; index++) begin : g_tone
    logic        word_clk;
    logic [31:0] word;

    clock_gate u_gate (
      .clk         (samp_clk),
      .enable      (tone_write & (nco == index)),
      .test_enable (test_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge samp_rst_n) begin
      if (!samp_rst_n) begin
        word <= '0;
      end else begin
        word <= wdata;
      end
    end

    assign tone_word[index] = word;
  end

  // Pass each table write to the mixer
  clock_gate u_tt_gate (
    .clk         (samp_clk),
    .enable      (tone_write),
    .test_enable (test_en),
    .gated_clk   (tt_clk)
  );

  always_ff @(posedge tt_clk) begin
    tt_nco  <= nco;
    tt_word <= wdata;
  end

  always_ff @(posedge samp_clk or negedge samp_rst_n) begin
    if (!samp_rst_n) begin
      tt_we <= 1'b0;
    end else begin
      tt_we <= tone_write;
    end
  end

  // Request sum reads
  always_ff @(posedge samp_clk or negedge samp_rst_n) begin
    if (!samp_rst_n) begin
      hr_req  <= 1'b0;
      hr_addr <= '0;
    end else begin
      hr_req <= access & sum_page & ~write;
      if (access) begin
        hr_addr <= addr[9:0];
      end
    end
  end

  // Read the registers
  always_comb begin
    unlock_field = '0;
    unlock_field[TONE_SLOTS-1:0] = unlock_sticky;
  end

  always_comb begin
    register_rdata = '0;
    if (tone_page) begin
      register_rdata = {32{slot_valid}} & tone_word[NCO_BITS'(nco)];
    end else begin
      case (addr[4:0])
        CONFIG:     register_rdata[4:0]  = config_dist;
        STATUS:     register_rdata[15:0] = {unlock_field, 4'd0, lost_sticky, overrun_sticky, start_pending, pass_busy};
        IRQ_STATUS: register_rdata[3:0]  = irq_status;
        IRQ_ENABLE: register_rdata[3:0]  = irq_enable;
        SERIES:     register_rdata[15:0] = series;
        LOST:       register_rdata[15:0] = lost_count;
        BLOCKS:     register_rdata[15:0] = blocks;
        default:    register_rdata       = '0;
      endcase
    end
  end

  assign rdata = hr_ack ? hr_data : (low_page ? register_rdata : 32'd0);

endmodule
