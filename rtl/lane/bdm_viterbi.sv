// Eight-state GFSK Viterbi detector with register-exchange survivors and soft output.
module bdm_viterbi
  import bdm_pkg::*;
#(
  parameter int STATE_W = 216
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // PHASE IN
  input  logic               in_valid,
  input  logic               in_warm,
  input  logic [INDEX_W-1:0] in_index,
  input  logic [PHASE_W-1:0] in_corr,
  input  logic               in_strobe,

  // RUNNING CONTEXT
  input  logic [2:0]         mode,
  input  logic               flush,           // pulse at packet end, no strobe until idle
  input  logic               state_load,
  input  logic [STATE_W-1:0] state_in,
  input  logic               state_init,
  output logic [STATE_W-1:0] state_out,
  output logic               idle,

  // DECISIONS
  output logic               out_valid,
  output logic               out_flush,       // out_index is meaningful only when low
  output logic [INDEX_W-1:0] out_index,
  output logic               out_bit,
  output logic [SOFT_W-1:0]  out_soft
);

  localparam int STATES = 8;
  localparam int PATTERNS = 16;
  localparam int BRANCH_W = 11;
  localparam int METRIC_W = 14;
  localparam int DEPTH = 16;
  localparam int HIGH_W = DEPTH - 3;
  localparam int FLUSH_BITS = 14;

  // Expected phase change per pattern {b[n], b[n-1], b[n-2], b[n-3]}, BT 0.5, h 0.32 and 0.5
  localparam logic [PATTERNS-1:0][15:0] EXPECTED_BR = {
    16'd10486, 16'd10486, 16'd8269, 16'd8269, -16'sd6052, -16'sd6052, -16'sd8269, -16'sd8269,
    16'd8269, 16'd8269, 16'd6052, 16'd6052, -16'sd8269, -16'sd8269, -16'sd10486, -16'sd10486
  };
  localparam logic [PATTERNS-1:0][15:0] EXPECTED_LE = {
    16'd16384, 16'd16384, 16'd12920, 16'd12920, -16'sd9456, -16'sd9456, -16'sd12920, -16'sd12920,
    16'd12920, 16'd12920, 16'd9456, 16'd9456, -16'sd12920, -16'sd12920, -16'sd16384, -16'sd16384
  };

  logic le_mode;
  logic restart;
  logic take;

  assign le_mode = (mode == MODE_LE1M) || (mode == MODE_LE2M);
  assign restart = rst || state_load || state_init;
  assign take = in_valid && !in_warm && in_strobe;

  // CLOCK GATES
  logic branch_valid;
  logic acs_valid;
  logic [3:0] flush_count;
  logic [2:0] decide_valid;
  logic branch_clk;
  logic acs_clk;
  logic decide_clk;

  bdm_clock_gate u_cg_branch (
    .clk        (clk),
    .enable     (take | restart),
    .test_enable(scan_en),
    .gated_clk  (branch_clk)
  );

  bdm_clock_gate u_cg_acs (
    .clk        (clk),
    .enable     (branch_valid | restart),
    .test_enable(scan_en),
    .gated_clk  (acs_clk)
  );

  bdm_clock_gate u_cg_decide (
    .clk        (clk),
    .enable     (acs_valid | (flush_count != 4'd0) | (|decide_valid) | restart),
    .test_enable(scan_en),
    .gated_clk  (decide_clk)
  );

  // BRANCH METRICS
  logic [PATTERNS-1:0][15:0]       expected;
  logic [PATTERNS-1:0][15:0]       difference;
  logic [PATTERNS-1:0][BRANCH_W-1:0] branch;
  logic [INDEX_W-1:0]              branch_index;

  assign expected = le_mode ? EXPECTED_LE : EXPECTED_BR;

  always_comb begin
    for (int p = 0; p < PATTERNS; p++) begin
      difference[p] = in_corr - expected[p];
    end
  end

  always_ff @(posedge branch_clk) begin
    if (take) begin
      for (int p = 0; p < PATTERNS; p++) begin
        branch[p] <= difference[p][15] ? ~difference[p][14:4] : difference[p][14:4];
      end
      branch_index <= in_index;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      branch_valid <= 1'b0;
      acs_valid <= 1'b0;
    end else begin
      branch_valid <= take;
      acs_valid <= branch_valid;
    end
  end

  // ADD-COMPARE-SELECT
  logic [METRIC_W-1:0] path_metric [STATES];
  logic [HIGH_W-1:0]   survivor [STATES];        // survivor bits 15 to 3; bits 2 to 0 equal the state
  logic [METRIC_W-1:0] candidate [STATES][2];
  logic [METRIC_W-1:0] candidate_gap [STATES];
  logic                select [STATES];
  logic [INDEX_W-1:0]  acs_index;

  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      for (int x = 0; x < 2; x++) begin
        candidate[s][x] = path_metric[((s & 3) << 1) | x] + METRIC_W'(branch[(s << 1) | x]);
      end
      candidate_gap[s] = candidate[s][1] - candidate[s][0];
      select[s] = candidate_gap[s][METRIC_W-1];
    end
  end

  always_ff @(posedge acs_clk) begin
    if (rst || state_init) begin
      for (int s = 0; s < STATES; s++) begin
        path_metric[s] <= '0;
        survivor[s] <= '0;
      end
    end else if (state_load) begin
      for (int s = 0; s < STATES; s++) begin
        path_metric[s] <= state_in[METRIC_W*s +: METRIC_W];
        survivor[s] <= state_in[METRIC_W*STATES + HIGH_W*s +: HIGH_W];
      end
    end else if (branch_valid) begin
      for (int s = 0; s < STATES; s++) begin
        path_metric[s] <= candidate[s][select[s]];
        survivor[s] <= {survivor[((s & 3) << 1) | 32'(select[s])][HIGH_W-2:0], select[s]};
      end
      acs_index <= branch_index;
    end
  end

  // FLUSH SEQUENCE
  always_ff @(posedge clk) begin
    if (restart) begin
      flush_count <= '0;
    end else if (flush) begin
      flush_count <= 4'(FLUSH_BITS);
    end else if (flush_count != 4'd0) begin
      flush_count <= flush_count - 4'd1;
    end
  end

  // BEST STATE PER DECISION
  // Each group holds the smallest metric among states whose survivor bit at
  // the decided position is 0 or 1; a group may be empty.
  logic                issue;
  logic [3:0]          position;
  logic [DEPTH-1:0]    column;
  logic [METRIC_W-1:0] level1_metric [2][4];
  logic                level1_found [2][4];
  logic [METRIC_W-1:0] level2_metric [2][2];
  logic                level2_found [2][2];
  logic [METRIC_W-1:0] pair_metric [2][2];
  logic                pair_found [2][2];
  logic                pair_flush;
  logic [INDEX_W-1:0]  pair_index;

  assign issue = acs_valid || (flush_count != 4'd0);
  assign position = acs_valid ? 4'(DEPTH - 1) : flush_count;

  logic [DEPTH-1:0]    full_survivor [STATES];

  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      full_survivor[s] = {survivor[s], s[0], s[1], s[2]};
      column[s] = full_survivor[s][position];
    end
    for (int g = 0; g < 2; g++) begin
      for (int n = 0; n < 4; n++) begin
        logic a_in;
        logic b_in;
        logic [METRIC_W-1:0] b_minus_a;
        a_in = (column[2*n] == g[0]);
        b_in = (column[2*n+1] == g[0]);
        b_minus_a = path_metric[2*n+1] - path_metric[2*n];
        level1_found[g][n] = a_in || b_in;
        level1_metric[g][n] = (!a_in || (b_in && b_minus_a[METRIC_W-1])) ? path_metric[2*n+1] : path_metric[2*n];
      end
      for (int n = 0; n < 2; n++) begin
        logic [METRIC_W-1:0] b_minus_a;
        b_minus_a = level1_metric[g][2*n+1] - level1_metric[g][2*n];
        level2_found[g][n] = level1_found[g][2*n] || level1_found[g][2*n+1];
        level2_metric[g][n] = (!level1_found[g][2*n] || (level1_found[g][2*n+1] && b_minus_a[METRIC_W-1]))
                            ? level1_metric[g][2*n+1] : level1_metric[g][2*n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      decide_valid <= '0;
    end else begin
      decide_valid <= {decide_valid[1:0], issue};
    end
  end

  always_ff @(posedge decide_clk) begin
    if (issue) begin
      pair_metric <= level2_metric;
      pair_found <= level2_found;
      pair_flush <= !acs_valid;
      pair_index <= acs_index;
    end
  end

  // DECISION AND METRIC GAP
  logic [METRIC_W-1:0] group_metric [2];
  logic                group_found [2];
  logic [METRIC_W-1:0] one_minus_zero;
  logic [METRIC_W-1:0] zero_minus_one;
  logic                decision;
  logic                alone;
  logic [METRIC_W-1:0] gap;
  logic                gap_decision;
  logic                gap_alone;
  logic [METRIC_W-1:0] gap_value;
  logic                gap_flush;
  logic [INDEX_W-1:0]  gap_index;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      logic [METRIC_W-1:0] b_minus_a;
      b_minus_a = pair_metric[g][1] - pair_metric[g][0];
      group_found[g] = pair_found[g][0] || pair_found[g][1];
      group_metric[g] = (!pair_found[g][0] || (pair_found[g][1] && b_minus_a[METRIC_W-1]))
                      ? pair_metric[g][1] : pair_metric[g][0];
    end
    one_minus_zero = group_metric[1] - group_metric[0];
    zero_minus_one = group_metric[0] - group_metric[1];
    decision = group_found[1] && (!group_found[0] || one_minus_zero[METRIC_W-1]);
    alone = !(group_found[0] && group_found[1]);
    gap = decision ? zero_minus_one : one_minus_zero;
  end

  always_ff @(posedge decide_clk) begin
    if (decide_valid[0]) begin
      gap_decision <= decision;
      gap_alone <= alone;
      gap_value <= gap;
      gap_flush <= pair_flush;
      gap_index <= pair_index;
    end
  end

  // SOFT VALUE
  logic [7:0] magnitude;

  assign magnitude = (gap_alone || (gap_value[METRIC_W-1:5] > 9'd127)) ? 8'd127 : {1'b0, gap_value[11:5]};

  always_ff @(posedge decide_clk) begin
    if (decide_valid[1]) begin
      out_bit <= gap_decision;
      out_soft <= gap_decision ? magnitude : -magnitude;
      out_flush <= gap_flush;
      out_index <= gap_index;
    end
  end

  assign out_valid = decide_valid[2];

  // A strobe during a flush would move the metrics under the flushed bits.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(take && (flush || (flush_count != 4'd0))));
    end
  end

  // CONTEXT STATE
  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      state_out[METRIC_W*s +: METRIC_W] = path_metric[s];
      state_out[METRIC_W*STATES + HIGH_W*s +: HIGH_W] = survivor[s];
    end
  end

  assign idle = !(branch_valid || acs_valid || (flush_count != 4'd0) || (|decide_valid));

endmodule
