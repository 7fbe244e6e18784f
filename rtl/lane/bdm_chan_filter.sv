// Symmetric 17-tap channel filter on I and Q with the sample's AGC shift.
module bdm_chan_filter
  import bdm_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // SAMPLES IN
  input  logic                in_valid,
  input  logic                in_warm,
  input  logic [INDEX_W-1:0]  in_index,
  input  logic [SAMPLE_W-1:0] in_i,
  input  logic [SAMPLE_W-1:0] in_q,
  input  logic [GAIN_W-1:0]   in_gain,

  // RUNNING CONTEXT
  input  coef_set_t           coef,             // set of the running context, registered
  input  logic                state_load,       // no saved state: both clear the delay line
  input  logic                state_init,
  output logic                idle,

  // FILTERED SAMPLES
  output logic                out_valid,
  output logic                out_warm,
  output logic [INDEX_W-1:0]  out_index,
  output logic [SAMPLE_W-1:0] out_i,
  output logic [SAMPLE_W-1:0] out_q
);

  localparam int TAPS = 17;
  localparam int PAIRS = 8;
  localparam int PRE_W = SAMPLE_W + 1;
  localparam int PRODUCT_W = PRE_W + COEF_W;
  localparam int PART_W = PRODUCT_W + 2;
  localparam int ACC_W = PRODUCT_W + 4;
  localparam int SHIFTED_W = ACC_W + 7;
  localparam int ROUNDED_W = SHIFTED_W - 8;

  // CLOCK GATES
  logic line_enable;
  logic pipe_enable;
  logic line_clk;
  logic pipe_clk;
  logic [4:0] stage_valid;

  assign line_enable = in_valid | state_load | state_init | rst;
  assign pipe_enable = (|stage_valid) | rst;

  bdm_clock_gate u_cg_line (
    .clk        (clk),
    .enable     (line_enable),
    .test_enable(scan_en),
    .gated_clk  (line_clk)
  );

  bdm_clock_gate u_cg_pipe (
    .clk        (clk),
    .enable     (pipe_enable),
    .test_enable(scan_en),
    .gated_clk  (pipe_clk)
  );

  // CONTROL PIPELINE
  logic [4:1]               stage_warm;
  logic [4:1][INDEX_W-1:0]  stage_index;
  logic [4:1][GAIN_W-1:0]   stage_gain;
  logic                     line_warm;
  logic [INDEX_W-1:0]       line_index;
  logic [GAIN_W-1:0]        line_gain;

  always_ff @(posedge clk) begin
    if (rst || state_load || state_init) begin
      stage_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:0], in_valid};
      out_valid <= stage_valid[4];
    end
  end

  always_ff @(posedge line_clk) begin
    if (in_valid) begin
      line_warm <= in_warm;
      line_index <= in_index;
      line_gain <= in_gain;
    end
  end

  always_ff @(posedge pipe_clk) begin
    stage_warm <= {stage_warm[3:1], line_warm};
    stage_index <= {stage_index[3:1], line_index};
    stage_gain <= {stage_gain[3:1], line_gain};
  end

  // DELAY LINE
  logic signed [SAMPLE_W-1:0] line [2][TAPS];    // [p][0] newest

  always_ff @(posedge line_clk) begin
    if (rst || state_load || state_init) begin
      for (int p = 0; p < 2; p++) begin
        for (int t = 0; t < TAPS; t++) begin
          line[p][t] <= '0;
        end
      end
    end else if (in_valid) begin
      line[0][0] <= in_i;
      line[1][0] <= in_q;
      for (int p = 0; p < 2; p++) begin
        for (int t = 1; t < TAPS; t++) begin
          line[p][t] <= line[p][t-1];
        end
      end
    end
  end

  // PRE-ADDERS, PRODUCTS AND SUMS
  logic signed [PRE_W-1:0]     pre [2][PAIRS+1];
  logic signed [PRODUCT_W-1:0] product [2][PAIRS+1];
  logic signed [PART_W-1:0]    part [2][3];
  logic signed [ACC_W-1:0]     acc [2];

  always_ff @(posedge pipe_clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < PAIRS; t++) begin
        pre[p][t] <= PRE_W'(line[p][t]) + PRE_W'(line[p][TAPS-1-t]);
      end
      pre[p][PAIRS] <= PRE_W'(line[p][PAIRS]);

      for (int t = 0; t <= PAIRS; t++) begin
        product[p][t] <= PRODUCT_W'(pre[p][t]) * PRODUCT_W'($signed(coef[t]));
      end

      for (int g = 0; g < 3; g++) begin
        part[p][g] <= PART_W'(product[p][3*g]) + PART_W'(product[p][3*g+1]) + PART_W'(product[p][3*g+2]);
      end

      acc[p] <= ACC_W'(part[p][0]) + ACC_W'(part[p][1]) + ACC_W'(part[p][2]);
    end
  end

  // GAIN, ROUNDING AND SATURATION
  // The gain shift is applied before the rounding, so a weak signal keeps the
  // fraction bits of the filter sum.
  logic signed [SHIFTED_W-1:0] shifted [2];
  logic signed [ROUNDED_W-1:0] rounded [2];
  logic signed [SAMPLE_W-1:0]  result [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      shifted[p] = SHIFTED_W'(acc[p]) <<< stage_gain[4];
      rounded[p] = ROUNDED_W'((shifted[p] + SHIFTED_W'(128)) >>> 8);
      if (rounded[p] > ROUNDED_W'(2047)) begin
        result[p] = SAMPLE_W'(2047);
      end else if (rounded[p] < -ROUNDED_W'(2048)) begin
        result[p] = SAMPLE_W'(-2048);
      end else begin
        result[p] = SAMPLE_W'(rounded[p]);
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (stage_valid[4]) begin
      out_warm <= stage_warm[4];
      out_index <= stage_index[4];
      out_i <= result[0];
      out_q <= result[1];
    end
  end

  assign idle = ~(|stage_valid) & ~out_valid;

endmodule
