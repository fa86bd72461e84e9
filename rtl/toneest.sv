// Tone estimator

module toneest #(
  parameter int TONE_SLOTS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             sn_valid,
  input  logic             sn_last,
  input  logic [3:0]       sn_nco,
  input  logic [15:0]      sn_index,
  input  logic [1:0][5:0]  sn_pos,
  input  logic [1:0][31:0] sn_data,
  input  logic [4:0]       search_dist,
  output logic [1:0]       er_en,
  output logic [1:0][8:0]  er_addr,
  input  logic [1:0][31:0] zp1_rdata,
  output logic             est_valid,
  output logic [3:0]       est_nco,
  output logic [15:0]      est_index,
  output logic [5:0]       est_bin,
  output logic [12:0]      est_frac,
  output logic [15:0]      est_phase,
  output logic             est_busy
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    FETCH,
    RUN
  } state_t;

  function automatic logic [5:0] bitrev6(input logic [5:0] value);
    for (int bit_index = 0; bit_index < 6; bit_index++)
      bitrev6[bit_index] = value[5 - bit_index];
  endfunction

  // Bin m sits at position bitrev6(m), so its address bits are m[0] to m[4]
  function automatic logic [4:0] bin_address(input logic [4:0] bin);
    bin_address = {bin[0], bin[1], bin[2], bin[3], bin[4]};
  endfunction

  function automatic logic in_search(input logic [5:0] bin, input logic [4:0] distance);
    in_search = ($signed({bin[5], bin}) <= $signed({2'b00, distance}))
             && ($signed({bin[5], bin}) >= -$signed({2'b00, distance}));
  endfunction

  // Bin a beats bin b on power, then on the lower index
  function automatic logic beats(input logic [31:0] power_a, input logic [5:0] bin_a,
                                 input logic [31:0] power_b, input logic [5:0] bin_b);
    beats = (power_a > power_b)
         || ((power_a == power_b) && ($signed(bin_a) < $signed(bin_b)));
  endfunction

  state_t state;

  // Read-back return tags
  // Read data comes two cycles after the request, so the tags are delayed
  // twice before they steer the lanes.
  logic center_req_q;
  logic center_ret;
  logic other_req_q;
  logic other_ret;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      center_req_q <= 1'b0;
      center_ret   <= 1'b0;
      other_req_q  <= 1'b0;
      other_ret    <= 1'b0;
    end else begin
      center_req_q <= &er_en;
      center_ret   <= center_req_q;
      other_req_q  <= ^er_en;
      other_ret    <= other_req_q;
    end
  end

  // Search distance of the transform being snooped
  // The distance is held from the first write-back of a last stage to its
  // last, so that every bin of one peak search is screened with one D. A
  // CONFIG write that lands meanwhile applies from the next transform.
  logic       in_last_stage;
  logic [4:0] held_dist;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_last_stage <= 1'b0;
      held_dist     <= '0;
    end else begin
      if (sn_valid)
        in_last_stage <= !sn_last;
      if (!in_last_stage && !sn_valid)
        held_dist <= search_dist;
    end
  end

  // Lane stage tags
  logic [1:0] a_valid;
  logic       a_last;
  logic       a_center;
  logic       a_other;
  logic [1:0] b_valid;
  logic       b_last;
  logic [1:0] c_valid;
  logic       c_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid  <= '0;
      a_last   <= 1'b0;
      a_center <= 1'b0;
      a_other  <= 1'b0;
      b_valid  <= '0;
      b_last   <= 1'b0;
      c_valid  <= '0;
      c_last   <= 1'b0;
    end else begin
      for (int lane = 0; lane < 2; lane++)
        a_valid[lane] <= sn_valid && in_search(bitrev6(sn_pos[lane]), held_dist);
      a_last   <= sn_valid && sn_last;
      a_center <= center_ret;
      a_other  <= other_ret;
      b_valid  <= a_valid;
      b_last   <= a_last;
      c_valid  <= b_valid;
      c_last   <= b_last;
    end
  end

  // Gate the lane registers
  logic a_clk;
  logic b_clk;
  logic c_clk;

  clock_gate u_gate_a (
    .clk         (clk),
    .enable      (sn_valid | center_ret | other_ret),
    .test_enable (test_en),
    .gated_clk   (a_clk)
  );

  clock_gate u_gate_b (
    .clk         (clk),
    .enable      (|a_valid),
    .test_enable (test_en),
    .gated_clk   (b_clk)
  );

  clock_gate u_gate_c (
    .clk         (clk),
    .enable      (|b_valid),
    .test_enable (test_en),
    .gated_clk   (c_clk)
  );

  // Capture snoops or read data
  logic [1:0][31:0] a_data;
  logic [1:0][5:0]  a_bin;
  logic [1:0][5:0]  b_bin;
  logic [1:0][5:0]  c_bin;
  logic [1:0][31:0] c_power;

  always_ff @(posedge a_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      a_data[lane] <= (center_ret || other_ret) ? zp1_rdata[lane] : sn_data[lane];
      a_bin[lane]  <= bitrev6(sn_pos[lane]);
    end
  end

  always_ff @(posedge b_clk) begin
    b_bin <= a_bin;
  end

  always_ff @(posedge c_clk) begin
    c_bin <= b_bin;
  end

  // Compute lane powers
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    toneest_power u_power (
      .square_clk (b_clk),
      .sum_clk    (c_clk),
      .point      (a_data[lane]),
      .power      (c_power[lane])
    );
  end

  // Search for the peak
  logic        have_best;
  logic [31:0] best_power;
  logic [5:0]  best_bin;
  logic        lane0_first;
  logic [31:0] pick_power;
  logic [5:0]  pick_bin;
  logic        take;
  logic [5:0]  peak_bin;

  assign lane0_first = c_valid[0]
                    && (!c_valid[1] || beats(c_power[0], c_bin[0], c_power[1], c_bin[1]));
  assign pick_power  = lane0_first ? c_power[0] : c_power[1];
  assign pick_bin    = lane0_first ? c_bin[0] : c_bin[1];
  assign take        = (|c_valid) && (!have_best || beats(pick_power, pick_bin, best_power, best_bin));
  assign peak_bin    = take ? pick_bin : best_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      have_best <= 1'b0;
    else
      have_best <= !c_last && (have_best || take);
  end

  always_ff @(posedge clk) begin
    if (take) begin
      best_power <= pick_power;
      best_bin   <= pick_bin;
    end
  end

  // Hold the transform's identity for the job
  always_ff @(posedge clk) begin
    if (sn_valid && sn_last) begin
      est_nco   <= sn_nco;
      est_index <= sn_index;
    end
    if (c_last)
      est_bin <= peak_bin;
  end

  // Plan the read-back
  // The peak and its neighbour m ^ 1 always lie in different banks, so
  // they are read together, and the remaining neighbour is read alone.
  logic [5:0] other_bin;
  logic       peak_bank;
  logic       other_bank;
  logic       next_peak_bank;

  assign other_bin      = est_bin[0] ? est_bin + 6'd1 : est_bin - 6'd1;
  assign peak_bank      = ^est_bin;
  assign other_bank     = ^other_bin;
  assign next_peak_bank = ^peak_bin;

  // Sequence the job
  // RUN takes 32 cycles: 18 multiplier bits, which the CORDIC's 16 steps
  // overlap, one cycle to fold the numerator's sign, 12 quotient bits and
  // the output.
  logic [4:0] iteration;
  logic       running;
  logic       finish;

  assign running = state == RUN;
  assign finish  = running && (&iteration);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      er_en     <= '0;
      iteration <= '0;
      est_valid <= 1'b0;
      est_busy  <= 1'b0;
    end else begin
      er_en     <= '0;
      est_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (c_last) begin
            state <= READ;
            er_en <= 2'b11;
          end
        end
        READ: begin
          state <= FETCH;
          er_en <= other_bank ? 2'b10 : 2'b01;
        end
        FETCH: begin
          if (a_other)
            state <= RUN;
        end
        default: begin
          iteration <= iteration + 5'd1;
          if (finish) begin
            state     <= IDLE;
            est_valid <= 1'b1;
          end
        end
      endcase
      if (sn_valid && sn_last)
        est_busy <= 1'b1;
      else if (finish)
        est_busy <= 1'b0;
    end
  end

  // Address the read-back
  logic [1:0][5:0] read_bin;

  for (genvar bank = 0; bank < 2; bank++) begin : g_read_bin
    assign read_bin[bank] = {peak_bin[5:1], peak_bin[0] ^ (next_peak_bank != 1'(bank))};
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (c_last)
        er_addr[bank] <= {est_nco, bin_address(read_bin[bank][4:0])};
      else if (state == READ)
        er_addr[bank] <= {est_nco, bin_address(other_bin[4:0])};
    end
  end

  // Interpolate
  logic signed [12:0] fraction;

  toneest_interp u_interp (
    .clk          (clk),
    .capture      (a_center),
    .start        (a_other),
    .multiply     (running && (iteration < 5'd18)),
    .fold         (running && (iteration == 5'd18)),
    .divide       (running && (iteration > 5'd18)),
    .iteration    (iteration),
    .peak_odd     (est_bin[0]),
    .center_point (a_data[peak_bank]),
    .near_point   (a_data[!peak_bank]),
    .far_point    (a_data[other_bank]),
    .fraction     (fraction)
  );

  // Find the peak's phase
  // The angle starts at the rounding offset less 448 units a bin, so the
  // CORDIC already removes the bin's share of the phase slope.
  logic [19:0] start_angle;
  logic [15:0] angle;

  assign start_angle = 20'd8 - 20'($signed(est_bin) * 20'sd7168);

  toneest_cordic u_cordic (
    .clk         (clk),
    .load        (a_center),
    .step        (running && !iteration[4]),
    .iteration   (iteration[3:0]),
    .point       (a_data[peak_bank]),
    .start_angle (start_angle),
    .angle       (angle)
  );

  // Remove the fraction's share of the phase slope
  logic [15:0] slope_term;

  assign slope_term = 16'((22'(fraction) * 22'sd511) >>> 6);

  always_ff @(posedge clk) begin
    if (finish) begin
      est_frac  <= fraction;
      est_phase <= angle - slope_term;
    end
  end

  // Check the schedule the engine promises
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(sn_valid && (state == READ || state == FETCH)))
        else $error("toneest: snoop during read-back");
      assert (!(sn_valid && sn_last && est_busy))
        else $error("toneest: transform ended before the previous job");
      assert (!sn_valid || ({1'b0, sn_nco} < 5'(2 * TONE_SLOTS)))
        else $error("toneest: snoop from an unused NCO");
      assert (search_dist <= 5'd30)
        else $error("toneest: search distance above 30");
    end
  end

endmodule
