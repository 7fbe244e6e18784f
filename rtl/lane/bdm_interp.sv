// Strobe timing, linear interpolator and Gardner timing loop of the DPSK path.
module bdm_interp #(
  parameter int STATE_W = 57
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      in_valid,
  input  logic                      in_warm,
  input  logic [15:0]               in_index,
  input  logic signed [11:0]        in_i,
  input  logic signed [11:0]        in_q,
  input  logic                      state_load,
  input  logic                      state_init,
  input  logic [STATE_W-1:0]        state_in,
  output logic [STATE_W-1:0]        state_out,
  output logic                      x_live,         // non-warm sample at stage 3
  output logic                      x_strobe,
  output logic                      x_first,
  output logic [7:0]                x_mu,
  output logic [15:0]               x_index,
  output logic signed [11:0]        x_i,
  output logic signed [11:0]        x_q,
  output logic                      busy
);

  localparam int TED_SHIFT = 6;
  localparam logic signed [7:0] STEP_LIMIT = 8'sd64;

  // LOOP STATE
  logic [7:0]               mu;
  logic signed [7:0]        step_mu;
  logic [3:0]               count;
  logic                     first;
  logic signed [8:0]        strobe_i;         // timing detector samples, rounded to 9 bits
  logic signed [8:0]        strobe_q;
  logic signed [8:0]        mid_i;
  logic signed [8:0]        mid_q;
  logic signed [11:0]       previous_i;       // refilled by warm-up, not saved
  logic signed [11:0]       previous_q;

  assign state_out = {mid_q, mid_i, strobe_q, strobe_i, first, count, step_mu, mu};

  // EVENTS
  logic                     live;
  logic [3:0]               count_next;
  logic signed [9:0]        position;
  logic [3:0]               strobe_count;
  logic                     strobe;
  logic                     mid;
  logic [7:0]               event_mu;

  assign live = in_valid && !in_warm;
  assign count_next = count + 4'd1;
  assign position = $signed({2'b00, mu}) + 10'(step_mu);
  assign strobe_count = 4'd8 + {{2{position[9]}}, position[9:8]};
  assign strobe = live && (count_next == strobe_count);
  assign mid = live && (count_next == 4'd4);
  assign event_mu = strobe ? position[7:0] : mu;

  always_ff @(posedge clk) begin
    if (state_init) begin
      mu <= 8'd0;
      count <= 4'd6;
      first <= 1'b1;
    end else if (state_load) begin
      mu <= state_in[7:0];
      count <= state_in[19:16];
      first <= state_in[20];
    end else if (live) begin
      if (strobe) begin
        mu <= position[7:0];
        count <= 4'd0;
        first <= 1'b0;
      end else begin
        count <= count_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      previous_i <= in_i;
      previous_q <= in_q;
    end
  end

  // STAGE 1: SAMPLE STEP
  logic                     s1_live;
  logic                     s1_strobe;
  logic                     s1_mid;
  logic                     s1_first;
  logic [7:0]               s1_mu;
  logic [15:0]              s1_index;
  logic signed [11:0]       s1_base_i;
  logic signed [11:0]       s1_base_q;
  logic signed [12:0]       s1_diff_i;
  logic signed [12:0]       s1_diff_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_live <= 1'b0;
    end else begin
      s1_live <= live;
    end
  end

  always_ff @(posedge clk) begin
    s1_strobe <= strobe;
    s1_mid <= mid;
    s1_first <= first;
    s1_mu <= event_mu;
    s1_index <= in_index;
    s1_base_i <= previous_i;
    s1_base_q <= previous_q;
    s1_diff_i <= 13'(in_i) - 13'(previous_i);
    s1_diff_q <= 13'(in_q) - 13'(previous_q);
  end

  // STAGE 2: FRACTION PRODUCT
  // The product is kept as two partial products of the fraction's halves and
  // summed with the base sample in the next stage.
  logic                     s2_live;
  logic                     s2_strobe;
  logic                     s2_mid;
  logic                     s2_first;
  logic [7:0]               s2_mu;
  logic [15:0]              s2_index;
  logic signed [11:0]       s2_base_i;
  logic signed [11:0]       s2_base_q;
  logic signed [17:0]       s2_high_i;
  logic signed [17:0]       s2_high_q;
  logic signed [17:0]       s2_low_i;
  logic signed [17:0]       s2_low_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_live <= 1'b0;
    end else begin
      s2_live <= s1_live;
    end
  end

  always_ff @(posedge clk) begin
    s2_strobe <= s1_strobe;
    s2_mid <= s1_mid;
    s2_first <= s1_first;
    s2_mu <= s1_mu;
    s2_index <= s1_index;
    s2_base_i <= s1_base_i;
    s2_base_q <= s1_base_q;
    s2_high_i <= $signed({1'b0, s1_mu[7:4]}) * s1_diff_i;
    s2_high_q <= $signed({1'b0, s1_mu[7:4]}) * s1_diff_q;
    s2_low_i <= $signed({1'b0, s1_mu[3:0]}) * s1_diff_i;
    s2_low_q <= $signed({1'b0, s1_mu[3:0]}) * s1_diff_q;
  end

  // STAGE 3: INTERPOLATED SAMPLE
  logic signed [20:0]       s2_round_i;
  logic signed [20:0]       s2_round_q;

  assign s2_round_i = (21'(s2_high_i) <<< 4) + 21'(s2_low_i) + 21'sd128;
  assign s2_round_q = (21'(s2_high_q) <<< 4) + 21'(s2_low_q) + 21'sd128;

  always_ff @(posedge clk) begin
    if (rst) begin
      x_live <= 1'b0;
    end else begin
      x_live <= s2_live;
    end
  end

  logic                     s3_mid;

  always_ff @(posedge clk) begin
    x_strobe <= s2_strobe;
    s3_mid <= s2_mid;
    x_first <= s2_first;
    x_mu <= s2_mu;
    x_index <= s2_index;
    x_i <= s2_base_i + 12'(s2_round_i >>> 8);
    x_q <= s2_base_q + 12'(s2_round_q >>> 8);
  end

  // STAGE 4: TIMING DETECTOR DIFFERENCE
  logic signed [12:0]       x_round_i;
  logic signed [12:0]       x_round_q;
  logic signed [8:0]        x_narrow_i;
  logic signed [8:0]        x_narrow_q;
  logic                     s4_update;
  logic                     s4_first;
  logic signed [9:0]        s4_delta_i;
  logic signed [9:0]        s4_delta_q;
  logic signed [8:0]        s4_mid_i;
  logic signed [8:0]        s4_mid_q;

  assign x_round_i = 13'(x_i) + 13'sd8;
  assign x_round_q = 13'(x_q) + 13'sd8;
  assign x_narrow_i = 9'(x_round_i >>> 4);
  assign x_narrow_q = 9'(x_round_q >>> 4);

  always_ff @(posedge clk) begin
    if (state_init) begin
      strobe_i <= 9'sd0;
      strobe_q <= 9'sd0;
      mid_i <= 9'sd0;
      mid_q <= 9'sd0;
    end else if (state_load) begin
      strobe_i <= state_in[29:21];
      strobe_q <= state_in[38:30];
      mid_i <= state_in[47:39];
      mid_q <= state_in[56:48];
    end else begin
      if (x_live && x_strobe) begin
        strobe_i <= x_narrow_i;
        strobe_q <= x_narrow_q;
      end
      if (x_live && s3_mid) begin
        mid_i <= x_narrow_i;
        mid_q <= x_narrow_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_update <= 1'b0;
    end else begin
      s4_update <= x_live && x_strobe;
    end
  end

  always_ff @(posedge clk) begin
    s4_first <= x_first;
    s4_delta_i <= 10'(x_narrow_i) - 10'(strobe_i);
    s4_delta_q <= 10'(x_narrow_q) - 10'(strobe_q);
    s4_mid_i <= mid_i;
    s4_mid_q <= mid_q;
  end

  // STAGE 5: TIMING DETECTOR PRODUCTS
  logic                     s5_update;
  logic                     s5_first;
  logic signed [18:0]       s5_product_i;
  logic signed [18:0]       s5_product_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_update <= 1'b0;
    end else begin
      s5_update <= s4_update;
    end
  end

  always_ff @(posedge clk) begin
    s5_first <= s4_first;
    s5_product_i <= s4_delta_i * s4_mid_i;
    s5_product_q <= s4_delta_q * s4_mid_q;
  end

  // TIMING STEP
  // The step is written five cycles after its strobe entered. The next strobe
  // comes at least seven samples later and reads it in its event decision, so
  // no bypass is needed. The assertion strobe_spacing checks this.
  logic signed [19:0]       ted;
  logic signed [13:0]       ted_round;
  logic signed [7:0]        step_next;

  assign ted = 20'(s5_product_i) + 20'(s5_product_q) + 20'sd32;
  assign ted_round = 14'(ted >>> TED_SHIFT);

  always_comb begin
    if (s5_first) begin
      step_next = 8'sd0;
    end else if (ted_round > 14'(STEP_LIMIT)) begin
      step_next = -STEP_LIMIT;
    end else if (ted_round < -14'(STEP_LIMIT)) begin
      step_next = STEP_LIMIT;
    end else begin
      step_next = -8'(ted_round);
    end
  end

  always_ff @(posedge clk) begin
    if (state_init) begin
      step_mu <= 8'sd0;
    end else if (state_load) begin
      step_mu <= state_in[15:8];
    end else if (s5_update) begin
      step_mu <= step_next;
    end
  end

  assign busy = s1_live || s2_live || x_live || s4_update || s5_update;

  // CHECKS
  strobe_spacing: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    strobe |-> !(s1_live && s1_strobe) && !(s2_live && s2_strobe) && !(x_live && x_strobe)
               && !s4_update && !s5_update);

  load_when_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (state_load || state_init) |-> !busy && !in_valid);

endmodule
