// Butterfly engine

module bfly #(
  parameter int TONE_SLOTS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_en,
  input  logic                       blk_done,
  input  logic [15:0]                blk_done_index,
  input  logic                       blk_done_half,
  output logic                       proc_half,
  output logic [1:0]                 zp0_en,
  output logic [1:0][8:0]            zp0_addr,
  output logic [1:0][31:0]           zp0_wdata,
  output logic [1:0]                 zp1_en,
  output logic [1:0][8:0]            zp1_addr,
  input  logic [1:0][31:0]           zp1_rdata,
  input  logic [1:0]                 er_en,
  input  logic [1:0][8:0]            er_addr,
  output logic [1:0]                 pp0_en,
  output logic [1:0][8:0]            pp0_addr,
  output logic [1:0][31:0]           pp0_wdata,
  output logic [1:0]                 pp1_en,
  output logic [1:0][8:0]            pp1_addr,
  input  logic [1:0][31:0]           pp1_rdata,
  input  logic                       series_done,
  input  logic [TONE_SLOTS*2*24-1:0] slope,
  output logic                       phfft_busy,
  output logic                       phfft_done,
  output logic                       sn_valid,
  output logic                       sn_last,
  output logic [3:0]                 sn_nco,
  output logic [15:0]                sn_index,
  output logic [1:0][5:0]            sn_pos,
  output logic [1:0][31:0]           sn_data,
  input  logic                       est_busy,
  output logic                       win_busy,
  output logic                       overrun
);

  localparam int NCOS = 2 * TONE_SLOTS;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } state_t;

  // Window control
  logic start;
  logic phase_pending;
  logic write_zoom;
  logic write_phase;
  logic write_final;
  state_t state;

  assign start   = blk_done & ~win_busy;
  assign overrun = blk_done & win_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_busy <= 1'b0;
    end else if (start) begin
      win_busy <= 1'b1;
    end else if ((state == IDLE) && !write_zoom && !est_busy) begin
      win_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proc_half <= 1'b0;
      sn_index  <= '0;
    end else if (start) begin
      proc_half <= blk_done_half;
      sn_index  <= blk_done_index;
    end
  end

  // Hold the phase transforms until the next window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_pending <= 1'b0;
    end else if (series_done) begin
      phase_pending <= 1'b1;
    end else if (phfft_done) begin
      phase_pending <= 1'b0;
    end
  end

  assign phfft_busy = phase_pending;

  // Sequence transforms, stages and butterflies
  // mask is h - 1 for the span h of the current stage, count the butterfly
  // within the stage, twiddle its table index. span leaves out bit 0 (h = 1),
  // which moves no address bit.
  logic       phase_mode;
  logic [3:0] transform;
  logic [5:0] mask;
  logic [5:0] count;
  logic [5:0] twiddle;
  logic [6:1] span;
  logic [5:0] step;
  logic [6:0] upper;
  logic [6:1] lower;
  logic       last_butterfly;
  logic       last_transform;
  logic       load;
  logic       drained;
  logic       stage_end;
  logic       read_zoom;
  logic       read_phase;
  logic       read_valid;
  logic       issue;
  logic [6:1] pipe_valid;

  assign span = ~{1'b0, mask[5:1]} & mask;
  assign step = {span[1], span[2], span[3], span[4], span[5], span[6]};

  assign upper = {count & ~mask, 1'b0} | {1'b0, count & mask};
  assign lower = upper[6:1] | span;

  assign last_butterfly = (count[4:0] == 5'd31) && (count[5] || !phase_mode);
  assign last_transform = phase_mode ? (transform == 4'(TONE_SLOTS - 1)) : (transform == 4'(NCOS - 1));

  // A stage may start once every write of the one before is presented by
  // the time its first read is, which is when slots 1 to 5 are empty.
  assign read_valid = read_zoom | read_phase;
  assign issue      = read_valid & ~|er_en;
  assign load       = (state == RUN) && (!read_valid || issue);
  assign drained    = !read_valid && !(|pipe_valid[5:1]);
  assign stage_end  = (state == DRAIN) && drained;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      phase_mode <= 1'b0;
      transform  <= '0;
      mask       <= '0;
      count      <= '0;
      twiddle    <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state      <= RUN;
            phase_mode <= phase_pending;
            transform  <= '0;
            mask       <= phase_pending ? 6'd63 : 6'd31;
          end
        end
        RUN: begin
          if (load) begin
            count   <= count + 6'd1;
            twiddle <= twiddle + step;
            if (last_butterfly)
              state <= DRAIN;
          end
        end
        default: begin
          if (drained) begin
            state <= RUN;
            count <= '0;
            if (mask != '0) begin
              mask <= mask >> 1;
            end else if (!last_transform) begin
              transform <= transform + 4'd1;
              mask      <= phase_mode ? 6'd63 : 6'd31;
            end else if (phase_mode) begin
              phase_mode <= 1'b0;
              transform  <= '0;
              mask       <= 6'd31;
            end else begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // Mark the last write of the phase transforms
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phfft_done <= 1'b0;
    end else begin
      phfft_done <= stage_end && (mask == '0) && last_transform && phase_mode;
    end
  end

  // Issue register, one butterfly's two reads
  // A read held by an estimator request is presented again in the next
  // cycle, and only the issued one enters the pipeline.
  logic [1:0][8:0] read_addr;
  logic            read_swap;
  logic [5:0]      read_twiddle;
  logic            read_detrend;
  logic            read_final;
  logic [8:0]      upper_addr;
  logic [8:0]      lower_addr;

  assign upper_addr = phase_mode ? {transform[2:0], upper[6:1]} : {transform, upper[5:1]};
  assign lower_addr = phase_mode ? {transform[2:0], lower[6:1]} : {transform, lower[5:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_zoom  <= 1'b0;
      read_phase <= 1'b0;
    end else if (load) begin
      read_zoom  <= !phase_mode;
      read_phase <= phase_mode;
    end else if (issue) begin
      read_zoom  <= 1'b0;
      read_phase <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      read_swap    <= ^upper;
      read_addr[0] <= (^upper) ? lower_addr : upper_addr;
      read_addr[1] <= (^upper) ? upper_addr : lower_addr;
      read_twiddle <= twiddle;
      read_detrend <= mask[5];
      read_final   <= (mask == '0);
    end
  end

  // Merge the estimator's reads, which win the port
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      zp1_en[bank]   = er_en[bank] | read_zoom;
      zp1_addr[bank] = er_en[bank] ? er_addr[bank] : read_addr[bank];
    end
  end

  assign pp1_en   = {2{read_phase}};
  assign pp1_addr = read_addr;

  // Pipeline slots, slot k holds the butterfly issued k cycles ago
  logic [6:1]      pipe_phase;
  logic [6:1]      pipe_swap;
  logic [6:1]      pipe_final;
  logic [3:1]      pipe_detrend;
  logic [1:0][8:0] pipe_addr [1:6];
  logic [5:0]      pipe_twiddle [1:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[5:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    pipe_phase      <= {pipe_phase[5:1], read_phase};
    pipe_swap       <= {pipe_swap[5:1], read_swap};
    pipe_final      <= {pipe_final[5:1], read_final};
    pipe_detrend    <= {pipe_detrend[2:1], read_detrend};
    pipe_addr[1]    <= read_addr;
    pipe_twiddle[1] <= read_twiddle;
    for (int slot = 2; slot <= 6; slot++) begin
      pipe_addr[slot] <= pipe_addr[slot-1];
    end
    for (int slot = 2; slot <= 4; slot++) begin
      pipe_twiddle[slot] <= pipe_twiddle[slot-1];
    end
  end

  // Detrend the first stage of each phase transform
  // The tone's slope is registered to keep the select off the ramp adders,
  // so the ramps start one cycle after the stage does, still two cycles
  // before the first point arrives.
  logic [1:0][23:0] tone_slope;
  logic             detrend_start;
  logic [1:0][15:0] term_a;
  logic [1:0][15:0] term_b;

  always_ff @(posedge clk) begin
    tone_slope    <= slope[transform[2:0]*48 +: 48];
    detrend_start <= (state == RUN) && (count == '0) && mask[5];
  end

  bfly_detrend u_detrend (
    .clk     (clk),
    .slope   (tone_slope),
    .init    (detrend_start),
    .advance (pipe_valid[3] & pipe_detrend[3]),
    .term_a  (term_a),
    .term_b  (term_b)
  );

  // Datapath
  logic [1:0][31:0] wdata;

  bfly_datapath u_datapath (
    .clk           (clk),
    .test_en       (test_en),
    .enable        (|pipe_valid[6:2]),
    .select_phase  (pipe_phase[2]),
    .zoom_rdata    (zp1_rdata),
    .phase_rdata   (pp1_rdata),
    .input_swap    (pipe_swap[3]),
    .detrend       (pipe_detrend[3]),
    .term_a        (term_a),
    .term_b        (term_b),
    .twiddle_index (pipe_twiddle[4]),
    .output_swap   (pipe_swap[6]),
    .wdata         (wdata)
  );

  // Write slot, presented to the memories
  logic [1:0][8:0] write_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_zoom  <= 1'b0;
      write_phase <= 1'b0;
    end else begin
      write_zoom  <= pipe_valid[6] & ~pipe_phase[6];
      write_phase <= pipe_valid[6] & pipe_phase[6];
    end
  end

  always_ff @(posedge clk) begin
    write_final <= pipe_final[6];
    write_addr  <= pipe_addr[6];
  end

  assign zp0_en    = {2{write_zoom}};
  assign zp0_addr  = write_addr;
  assign zp0_wdata = wdata;
  assign pp0_en    = {2{write_phase}};
  assign pp0_addr  = write_addr;
  assign pp0_wdata = wdata;

  // Snoop the last stage of each zoom transform
  assign sn_valid = write_zoom & write_final;
  assign sn_last  = sn_valid & (&write_addr[0][4:0]);
  assign sn_nco   = write_addr[0][8:5];
  assign sn_data  = wdata;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      sn_pos[bank] = {write_addr[bank][4:0], bank[0] ^ (^write_addr[bank][4:0])};
    end
  end

  // Check port sharing and the stage turnaround
  for (genvar bank = 0; bank < 2; bank++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(er_en[bank] && read_zoom && issue))
      else $error("zoom port 1 bank %0d: estimator and engine read together", bank);

    for (genvar slot = 1; slot <= 6; slot++) begin : g_slot
      assert property (@(posedge clk) disable iff (!rst_n)
                       !(issue && pipe_valid[slot] && (pipe_phase[slot] == read_phase)
                         && (pipe_addr[slot][bank] == read_addr[bank])))
        else $error("bank %0d address %0d read before its write in slot %0d",
                    bank, read_addr[bank], slot);
    end

    assert property (@(posedge clk) disable iff (!rst_n)
                     !(issue && ((write_zoom && !read_phase) || (write_phase && read_phase))
                       && (write_addr[bank] == read_addr[bank])))
      else $error("bank %0d address %0d read in the cycle of its write", bank, read_addr[bank]);
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   phfft_done |-> (write_phase && write_final
                                   && (write_addr[0] == {3'(TONE_SLOTS - 1), 6'd63})))
    else $error("phfft_done without the last phase write");

endmodule
