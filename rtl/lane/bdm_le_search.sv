// LE preamble search with peak timing and preamble-aided frequency estimate.
module bdm_le_search
  import bdm_pkg::*;
#(
  parameter int STATE_W = 298
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // CONJUGATE PRODUCT IN
  input  logic               in_valid,
  input  logic               in_warm,
  input  logic [INDEX_W-1:0] in_index,
  input  logic [15:0]        in_h_i,
  input  logic [15:0]        in_h_q,

  // PHASE IN, THE SAME SAMPLES LATER
  input  logic               phase_valid,
  input  logic [INDEX_W-1:0] phase_index,
  input  logic [PHASE_W-1:0] phase,

  // RUNNING CONTEXT
  input  logic [2:0]         mode,
  input  logic [7:0]         pre_thr,
  input  logic               state_load,
  input  logic [STATE_W-1:0] state_in,
  input  logic               state_init,       // also the return to search
  output logic [STATE_W-1:0] state_out,
  output logic               idle,

  // RESULTS
  output logic               detect,
  output logic               done,
  output logic [2:0]         done_tau,
  output logic [15:0]        done_freq,         // signed, phase per sample
  output logic [INDEX_W-1:0] done_index         // sample whose phase completed the search
);

  localparam int TAPS = 8;
  localparam int X_W = 11;
  localparam int Y_W = 15;
  localparam int M_W = 12;
  localparam int POWER_W = 23;
  localparam int SUM_W = 22;
  localparam int PRODUCT_W = SUM_W + 15;
  localparam logic [14:0] RECIPROCAL_THREE = 15'd21845;
  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] DETECTED = 2'd1;
  localparam logic [1:0] DONE = 2'd2;

  logic le_mode;
  logic short_symbol;
  logic restart;
  logic take;

  assign le_mode = (mode == MODE_LE1M) || (mode == MODE_LE2M);
  assign short_symbol = (mode == MODE_LE2M);
  assign restart = rst || state_load || state_init;
  assign take = le_mode && in_valid && !in_warm;

  // VALID PIPELINE
  logic x_valid;
  logic y_valid;
  logic m_valid;
  logic power_valid;
  logic sum_valid;
  logic freq_valid;
  logic phase_take;

  assign phase_take = le_mode && phase_valid;

  always_ff @(posedge clk) begin
    if (restart) begin
      x_valid <= 1'b0;
      y_valid <= 1'b0;
      m_valid <= 1'b0;
      power_valid <= 1'b0;
      freq_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      x_valid <= take;
      y_valid <= x_valid;
      m_valid <= y_valid;
      power_valid <= m_valid;
      freq_valid <= sum_valid;
      done <= freq_valid;
    end
  end

  // CLOCK GATE
  logic busy;
  logic gated_clk;

  assign busy = x_valid | y_valid | m_valid | power_valid | sum_valid | freq_valid;

  bdm_clock_gate u_cg (
    .clk        (clk),
    .enable     (take | phase_take | busy | restart),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // INPUT ROUNDING
  // Only a rounded H of +1024 exceeds 11 bits.
  logic signed [16:0]     rounded_i;
  logic signed [16:0]     rounded_q;
  logic signed [X_W-1:0]  x_i;
  logic signed [X_W-1:0]  x_q;
  logic [INDEX_W-1:0]     x_index;

  assign rounded_i = (17'($signed(in_h_i)) + 17'sd16) >>> 5;
  assign rounded_q = (17'($signed(in_h_q)) + 17'sd16) >>> 5;

  always_ff @(posedge gated_clk) begin
    if (take) begin
      x_i <= (rounded_i > 17'sd1023) ? 11'sd1023 : X_W'(rounded_i);
      x_q <= (rounded_q > 17'sd1023) ? 11'sd1023 : X_W'(rounded_q);
      x_index <= in_index;
    end
  end

  // ONE-POLE FILTER, FEEDBACK 7/8 ONE SYMBOL BACK
  // |y| stays below 15,361 from any loaded state, so y needs no saturation.
  logic signed [Y_W-1:0] line_i [TAPS];          // [0] newest
  logic signed [Y_W-1:0] line_q [TAPS];
  logic signed [Y_W-1:0] feedback_i;
  logic signed [Y_W-1:0] feedback_q;
  logic signed [19:0]    scaled_i;
  logic signed [19:0]    scaled_q;
  logic [INDEX_W-1:0]    y_index;

  assign feedback_i = short_symbol ? line_i[3] : line_i[7];
  assign feedback_q = short_symbol ? line_q[3] : line_q[7];
  assign scaled_i = (20'(x_i) <<< 3) - (20'(feedback_i) <<< 3) + 20'(feedback_i) + 20'sd3;
  assign scaled_q = (20'(x_q) <<< 3) - (20'(feedback_q) <<< 3) + 20'(feedback_q) + 20'sd3;

  always_ff @(posedge gated_clk) begin
    if (rst || state_init) begin
      for (int t = 0; t < TAPS; t++) begin
        line_i[t] <= '0;
        line_q[t] <= '0;
      end
    end else if (state_load) begin
      for (int t = 0; t < TAPS; t++) begin
        line_i[t] <= state_in[30*t +: Y_W];
        line_q[t] <= state_in[30*t + Y_W +: Y_W];
      end
    end else if (x_valid) begin
      line_i[0] <= Y_W'(scaled_i >>> 3);
      line_q[0] <= Y_W'(scaled_q >>> 3);
      for (int t = 1; t < TAPS; t++) begin
        line_i[t] <= line_i[t-1];
        line_q[t] <= line_q[t-1];
      end
      y_index <= x_index;
    end
  end

  // MAGNITUDE TERMS
  logic signed [M_W-1:0] m_i;
  logic signed [M_W-1:0] m_q;
  logic [INDEX_W-1:0]    m_index;

  always_ff @(posedge gated_clk) begin
    if (y_valid) begin
      m_i <= M_W'((line_i[0] + Y_W'(4)) >>> 3);
      m_q <= M_W'((line_q[0] + Y_W'(4)) >>> 3);
      m_index <= y_index;
    end
  end

  // SQUARED MAGNITUDE AND THRESHOLD
  logic [POWER_W-1:0]  power;
  logic [POWER_W-1:0]  threshold;
  logic [INDEX_W-1:0]  power_index;
  logic signed [2*M_W-1:0] square_i;
  logic signed [2*M_W-1:0] square_q;

  assign square_i = 24'(m_i) * 24'(m_i);
  assign square_q = 24'(m_q) * 24'(m_q);

  always_ff @(posedge gated_clk) begin
    if (m_valid) begin
      power <= POWER_W'(square_i) + POWER_W'(square_q);
      threshold <= POWER_W'({16'(pre_thr) * 16'(pre_thr), 4'b0000});
      power_index <= m_index;
    end
  end

  // DETECTION AND PEAK
  logic [1:0]         state;
  logic [7:0]         detect_index;
  logic [POWER_W-1:0] peak;
  logic [2:0]         tau;
  logic [7:0]         power_offset;
  logic [7:0]         window_start;
  logic [7:0]         window_end;
  logic               peak_first;
  logic               peak_later;
  logic               phase_due;
  logic [7:0]         phase_offset;
  logic [7:0]         sum_start;
  logic               finish;

  assign power_offset = power_index[7:0] - detect_index;
  assign window_start = short_symbol ? 8'd24 : 8'd48;
  assign window_end = short_symbol ? 8'd28 : 8'd56;
  assign peak_first = (power_offset == window_start);
  assign peak_later = (power_offset > window_start) && (power_offset < window_end) && (power > peak);

  assign phase_offset = phase_index[7:0] - detect_index;
  assign sum_start = short_symbol ? 8'd4 : 8'd8;
  assign phase_due = phase_take && (state == DETECTED);
  assign finish = phase_due && (phase_offset == window_end - 8'd1);

  always_ff @(posedge gated_clk) begin
    if (rst || state_init) begin
      state <= SEARCH;
      detect_index <= '0;
      peak <= '0;
      tau <= '0;
    end else if (state_load) begin
      state <= state_in[240 +: 2];
      detect_index <= state_in[242 +: 8];
      peak <= state_in[250 +: POWER_W];
      tau <= state_in[273 +: 3];
    end else begin
      if (power_valid && (state == SEARCH) && (power >= threshold)) begin
        state <= DETECTED;
        detect_index <= power_index[7:0];
      end else if (finish) begin
        state <= DONE;
      end
      if (power_valid && (state == DETECTED) && (peak_first || peak_later)) begin
        peak <= power;
        tau <= short_symbol ? {1'b0, power_index[1:0]} : power_index[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      detect <= 1'b0;
    end else begin
      detect <= power_valid && (state == SEARCH) && (power >= threshold);
    end
  end

  // OFFSET SUM
  logic signed [SUM_W-1:0] sum;
  logic [INDEX_W-1:0]      finish_index;
  logic [INDEX_W-1:0]      freq_index;

  always_ff @(posedge gated_clk) begin
    if (rst || state_init) begin
      sum <= '0;
    end else if (state_load) begin
      sum <= state_in[276 +: SUM_W];
    end else if (phase_due && (phase_offset >= sum_start) && (phase_offset < window_end)) begin
      sum <= sum + SUM_W'($signed(phase));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (finish) begin
      finish_index <= phase_index;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= finish;
    end
  end

  // FREQUENCY: SUM / (6 S^2)
  logic signed [PRODUCT_W-1:0] product;
  logic signed [PRODUCT_W-1:0] rounded;

  always_ff @(posedge gated_clk) begin
    if (sum_valid) begin
      product <= PRODUCT_W'(sum) * PRODUCT_W'($signed({1'b0, RECIPROCAL_THREE}));
      freq_index <= finish_index;
    end
  end

  assign rounded = short_symbol ? (product + PRODUCT_W'(1 << 20)) >>> 21 : (product + PRODUCT_W'(1 << 22)) >>> 23;

  always_ff @(posedge gated_clk) begin
    if (freq_valid) begin
      done_freq <= 16'(rounded);
      done_tau <= tau;
      done_index <= freq_index;
    end
  end

  // CONTEXT STATE
  always_comb begin
    state_out = '0;
    for (int t = 0; t < TAPS; t++) begin
      state_out[30*t +: Y_W] = line_i[t];
      state_out[30*t + Y_W +: Y_W] = line_q[t];
    end
    state_out[240 +: 2] = state;
    state_out[242 +: 8] = detect_index;
    state_out[250 +: POWER_W] = peak;
    state_out[273 +: 3] = tau;
    state_out[276 +: SUM_W] = sum;
  end

  assign idle = !(busy || detect || done);

endmodule
