// Frequency discriminator: delayed conjugate product, CORDIC phase, offset removal and GFSK symbol timing.
module bdm_discrim
  import bdm_pkg::*;
#(
  parameter int STATE_W = 116
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // FILTERED SAMPLES IN
  input  logic                in_valid,
  input  logic                in_warm,
  input  logic [INDEX_W-1:0]  in_index,
  input  logic [SAMPLE_W-1:0] in_i,
  input  logic [SAMPLE_W-1:0] in_q,

  // RUNNING CONTEXT
  input  logic [2:0]          mode,
  input  logic [15:0]         f_nco,              // signed, phase per sample
  input  logic [15:0]         f_next,             // takes effect from sample f_from on
  input  logic [INDEX_W-1:0]  f_from,
  input  logic                f_pending,
  input  logic                hold_load,          // timing held or free from hold_index on
  input  logic                hold_value,
  input  logic [INDEX_W-1:0]  hold_index,
  input  logic                tau_load,           // while idle
  input  logic [2:0]          tau_in,
  input  logic                state_load,
  input  logic [STATE_W-1:0]  state_in,
  input  logic                state_init,
  output logic [STATE_W-1:0]  state_out,
  output logic                idle,

  // CONJUGATE PRODUCT
  output logic                h_valid,
  output logic [INDEX_W-1:0]  h_index,
  output logic [15:0]         h_i,
  output logic [15:0]         h_q,

  // PHASE
  output logic                out_valid,
  output logic [INDEX_W-1:0]  out_index,
  output logic [PHASE_W-1:0]  out_phase,          // a[k]
  output logic [PHASE_W-1:0]  out_corr,           // a'[k]
  output logic                out_strobe
);

  localparam int PRODUCT_W = 2 * SAMPLE_W;
  localparam int SUM_W = PRODUCT_W + 1;
  localparam int PHASES = 8;
  localparam int TIMING_W = 11;
  localparam logic [2:0] GAP_MAX = 3'd4;

  logic le_mode;
  logic short_symbol;
  logic restart;

  assign le_mode = (mode == MODE_LE1M) || (mode == MODE_LE2M);
  assign short_symbol = (mode == MODE_LE2M);
  assign restart = rst || state_load || state_init;

  // VALID PIPELINE
  logic product_valid;
  logic angle_valid;
  logic corr_valid;
  logic timing_valid;
  logic cordic_busy;
  logic take;

  assign take = in_valid && !in_warm;

  // CLOCK GATES
  logic line_clk;
  logic pipe_clk;
  logic timing_clk;
  logic sums_clk;

  bdm_clock_gate u_cg_line (
    .clk        (clk),
    .enable     (in_valid | restart),
    .test_enable(scan_en),
    .gated_clk  (line_clk)
  );

  bdm_clock_gate u_cg_pipe (
    .clk        (clk),
    .enable     (take | product_valid | angle_valid | corr_valid | restart),
    .test_enable(scan_en),
    .gated_clk  (pipe_clk)
  );

  bdm_clock_gate u_cg_timing (
    .clk        (clk),
    .enable     (timing_valid | hold_load | tau_load | restart),
    .test_enable(scan_en),
    .gated_clk  (timing_clk)
  );

  bdm_clock_gate u_cg_sums (
    .clk        (clk),
    .enable     ((corr_valid & ~le_mode) | restart),
    .test_enable(scan_en),
    .gated_clk  (sums_clk)
  );

  // DELAY LINE
  logic signed [SAMPLE_W-1:0] line_i [PHASES];     // [0] newest
  logic signed [SAMPLE_W-1:0] line_q [PHASES];
  logic signed [SAMPLE_W-1:0] delayed_i;
  logic signed [SAMPLE_W-1:0] delayed_q;

  always_ff @(posedge line_clk) begin
    if (restart) begin
      for (int t = 0; t < PHASES; t++) begin
        line_i[t] <= '0;
        line_q[t] <= '0;
      end
    end else if (in_valid) begin
      line_i[0] <= in_i;
      line_q[0] <= in_q;
      for (int t = 1; t < PHASES; t++) begin
        line_i[t] <= line_i[t-1];
        line_q[t] <= line_q[t-1];
      end
    end
  end

  assign delayed_i = short_symbol ? line_i[3] : line_i[7];
  assign delayed_q = short_symbol ? line_q[3] : line_q[7];

  // PRODUCTS
  logic signed [PRODUCT_W-1:0] product_ii;
  logic signed [PRODUCT_W-1:0] product_qq;
  logic signed [PRODUCT_W-1:0] product_qi;
  logic signed [PRODUCT_W-1:0] product_iq;
  logic        [INDEX_W-1:0]   product_index;

  always_ff @(posedge clk) begin
    if (restart) begin
      product_valid <= 1'b0;
      h_valid <= 1'b0;
    end else begin
      product_valid <= take;
      h_valid <= product_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    product_ii <= PRODUCT_W'($signed(in_i)) * PRODUCT_W'(delayed_i);
    product_qq <= PRODUCT_W'($signed(in_q)) * PRODUCT_W'(delayed_q);
    product_qi <= PRODUCT_W'($signed(in_q)) * PRODUCT_W'(delayed_i);
    product_iq <= PRODUCT_W'($signed(in_i)) * PRODUCT_W'(delayed_q);
    product_index <= in_index;
  end

  // ROUNDING TO 16 BITS
  logic signed [SUM_W-1:0] sum_real;
  logic signed [SUM_W-1:0] sum_imag;
  logic signed [SUM_W-9:0] round_real;
  logic signed [SUM_W-9:0] round_imag;

  assign sum_real = SUM_W'(product_ii) + SUM_W'(product_qq) + SUM_W'(128);
  assign sum_imag = SUM_W'(product_qi) - SUM_W'(product_iq) + SUM_W'(128);
  assign round_real = sum_real[SUM_W-1:8];
  assign round_imag = sum_imag[SUM_W-1:8];

  always_ff @(posedge pipe_clk) begin
    if (product_valid) begin
      h_index <= product_index;
      h_i <= (round_real > 17'sd32767) ? 16'h7FFF : (round_real < -17'sd32768) ? 16'h8000 : round_real[15:0];
      h_q <= (round_imag > 17'sd32767) ? 16'h7FFF : (round_imag < -17'sd32768) ? 16'h8000 : round_imag[15:0];
    end
  end

  // ARCTANGENT
  logic [17:0]        angle;
  logic [INDEX_W-1:0] angle_index;

  bdm_cordic_vec #(
    .SIDE_W(INDEX_W)
  ) u_cordic (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .flush    (state_load | state_init),
    .in_valid (h_valid),
    .in_side  (h_index),
    .in_x     (h_i),
    .in_y     (h_q),
    .out_valid(angle_valid),
    .out_side (angle_index),
    .out_angle(angle),
    .busy     (cordic_busy)
  );

  // PHASE AND OFFSET REMOVAL
  logic [PHASE_W-1:0] phase_rounded;
  logic [INDEX_W-1:0] from_distance;
  logic [15:0]        frequency;
  logic [PHASE_W-1:0] symbol_offset;
  logic [PHASE_W-1:0] corr_phase;
  logic [PHASE_W-1:0] corr_value;
  logic [INDEX_W-1:0] corr_index;

  assign phase_rounded = angle[17:2] + PHASE_W'(angle[1]);
  assign from_distance = angle_index - f_from;
  assign frequency = (f_pending && !from_distance[INDEX_W-1]) ? f_next : f_nco;
  assign symbol_offset = short_symbol ? {frequency[13:0], 2'b00} : {frequency[12:0], 3'b000};

  always_ff @(posedge clk) begin
    if (restart) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= angle_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (angle_valid) begin
      corr_phase <= phase_rounded;
      corr_value <= phase_rounded - symbol_offset;
      corr_index <= angle_index;
    end
  end

  // TIMING SUMS
  logic [PHASE_W-1:0]  negated;
  logic [PHASE_W-1:0]  magnitude;
  logic [7:0]          sample_weight;
  logic [2:0]          sum_phase;
  logic [TIMING_W-1:0] sums [PHASES];

  assign negated = -corr_value;
  assign magnitude = !corr_value[15] ? corr_value : negated[15] ? 16'h7FFF : negated;
  assign sample_weight = magnitude[14:7];
  assign sum_phase = corr_index[2:0];

  always_ff @(posedge sums_clk) begin
    if (rst || state_init) begin
      for (int p = 0; p < PHASES; p++) begin
        sums[p] <= '0;
      end
    end else if (state_load) begin
      for (int p = 0; p < PHASES; p++) begin
        sums[p] <= state_in[TIMING_W*p +: TIMING_W];
      end
    end else if (corr_valid && !le_mode) begin
      if (corr_index[5:3] == 3'd0) begin
        sums[sum_phase] <= TIMING_W'(sample_weight);
      end else begin
        sums[sum_phase] <= sums[sum_phase] + TIMING_W'(sample_weight);
      end
    end
  end

  logic [PHASE_W-1:0] timing_phase;
  logic [PHASE_W-1:0] timing_corr;
  logic [INDEX_W-1:0] timing_index;

  always_ff @(posedge clk) begin
    if (restart) begin
      timing_valid <= 1'b0;
    end else begin
      timing_valid <= corr_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (corr_valid) begin
      timing_phase <= corr_phase;
      timing_corr <= corr_value;
      timing_index <= corr_index;
    end
  end

  // STROBE PHASE
  logic [2:0] best [PHASES];
  logic [2:0] best_phase;

  always_comb begin
    best[0] = 3'd0;
    for (int p = 1; p < PHASES; p++) begin
      best[p] = (sums[p] > sums[best[p-1]]) ? 3'(p) : best[p-1];
    end
  end

  assign best_phase = best[PHASES-1];

  // STROBE AND HOLD
  logic [2:0]         tau;
  logic [2:0]         tau_next;
  logic               held;
  logic               pending;
  logic               pending_value;
  logic [INDEX_W-1:0] pending_index;
  logic [2:0]         since;
  logic [2:0]         distance;
  logic [2:0]         phase_in_symbol;
  logic               strobe;
  logic               block_end;
  logic               pending_due;
  logic               held_now;
  logic [INDEX_W-1:0] pending_age;

  assign distance = (since == GAP_MAX) ? GAP_MAX : since + 3'd1;
  assign phase_in_symbol = timing_index[2:0] - tau;
  assign strobe = (short_symbol ? (phase_in_symbol[1:0] == 2'd0) && (distance >= 3'd2)
                                : (phase_in_symbol == 3'd0) && (distance >= 3'd4));
  assign block_end = !le_mode && (timing_index[5:0] == 6'd63);
  assign pending_age = timing_index - pending_index;
  assign pending_due = block_end && pending && !pending_age[INDEX_W-1];
  assign held_now = pending_due ? pending_value : held;

  always_ff @(posedge timing_clk) begin
    if (rst || state_init) begin
      tau <= '0;
      tau_next <= '0;
      held <= 1'b0;
      pending <= 1'b0;
      pending_value <= 1'b0;
      pending_index <= '0;
      since <= GAP_MAX;
    end else if (state_load) begin
      tau <= state_in[88 +: 3];
      tau_next <= state_in[91 +: 3];
      held <= state_in[94];
      pending <= state_in[95];
      pending_value <= state_in[96];
      pending_index <= state_in[97 +: INDEX_W];
      since <= state_in[113 +: 3];
    end else begin
      if (tau_load) begin
        tau <= tau_in;
        tau_next <= tau_in;
      end else if (timing_valid) begin
        if (strobe) begin
          tau <= tau_next;
        end
        if (block_end && !held_now) begin
          tau_next <= best_phase;
        end
      end

      if (timing_valid) begin
        since <= strobe ? 3'd0 : distance;
        held <= held_now;
      end

      if (hold_load) begin
        pending <= 1'b1;
        pending_value <= hold_value;
        pending_index <= hold_index;
      end else if (timing_valid && pending_due) begin
        pending <= 1'b0;
      end
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (restart) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= timing_valid;
    end
  end

  always_ff @(posedge timing_clk) begin
    if (timing_valid) begin
      out_index <= timing_index;
      out_phase <= timing_phase;
      out_corr <= timing_corr;
      out_strobe <= strobe;
    end
  end

  // CONTEXT STATE
  always_comb begin
    state_out = '0;
    for (int p = 0; p < PHASES; p++) begin
      state_out[TIMING_W*p +: TIMING_W] = sums[p];
    end
    state_out[88 +: 3] = tau;
    state_out[91 +: 3] = tau_next;
    state_out[94] = held;
    state_out[95] = pending;
    state_out[96] = pending_value;
    state_out[97 +: INDEX_W] = pending_index;
    state_out[113 +: 3] = since;
  end

  // CHECKS
  // A frequency announced for sample f_from must arrive before that sample
  // has passed the offset removal, or the choice would depend on timing.
  logic               corr_seen;
  logic               announced;
  logic [INDEX_W-1:0] announced_from;
  logic [INDEX_W-1:0] lead;

  always_ff @(posedge clk) begin
    if (restart) begin
      corr_seen <= 1'b0;
    end else if (angle_valid) begin
      corr_seen <= 1'b1;
    end
    announced <= f_pending;
    announced_from <= f_from;
  end

  assign lead = f_from - corr_index;

  always_ff @(posedge clk) begin
    if (!restart && corr_seen && f_pending && (!announced || announced_from != f_from)) begin
      a_frequency_ahead: assert (lead != '0 && !lead[INDEX_W-1]);
    end
  end

  // A hold request must lie ahead of the sample at the timing stage, so
  // that no block end it covers has been decided without it.
  logic               timing_seen;
  logic [INDEX_W-1:0] timing_last;
  logic [INDEX_W-1:0] hold_lead;

  always_ff @(posedge clk) begin
    if (restart) begin
      timing_seen <= 1'b0;
    end else if (timing_valid) begin
      timing_seen <= 1'b1;
      timing_last <= timing_index;
    end
  end

  assign hold_lead = hold_index - (timing_valid ? timing_index : timing_last);

  always_ff @(posedge clk) begin
    if (!restart && hold_load && (timing_seen || timing_valid)) begin
      a_hold_ahead: assert (hold_lead != '0 && !hold_lead[INDEX_W-1]);
    end
  end

  assign idle = !(product_valid || h_valid || cordic_busy || angle_valid || corr_valid || timing_valid || out_valid);

endmodule
