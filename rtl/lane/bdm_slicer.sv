// Gray-mapped pi/4-DQPSK and 8DPSK decisions with soft values on a differential phase.
module bdm_slicer (
  input  logic              clk,
  input  logic              rst,
  input  logic              in_valid,
  input  logic              in_8dpsk,
  input  logic [15:0]       in_diff,
  output logic              out_valid,
  output logic [2:0]        out_bits,           // bit 0 first in time
  output logic [1:0]        out_count,
  output logic [23:0]       out_soft,           // bit i in [8i+7:8i], positive means one
  output logic              busy
);

  // Signed distance of a phase to the nearer of 0 and a half cycle, positive
  // in the upper half cycle.
  function automatic logic signed [15:0] triangle(input logic [15:0] phase);
    logic signed [16:0] folded;
    if (phase[15] != phase[14]) begin
      folded = (phase[15] ? -17'sd32768 : 17'sd32768) - 17'($signed(phase));
    end else begin
      folded = 17'($signed(phase));
    end
    return folded[15:0];
  endfunction

  function automatic logic [7:0] soft_value(input logic signed [15:0] distance, input logic wide);
    logic signed [15:0] rounded;
    if (wide) begin
      rounded = (distance + 16'sd64) >>> 7;
    end else begin
      rounded = (distance + 16'sd32) >>> 6;
    end
    if (rounded > 16'sd127) begin
      return 8'sd127;
    end else if (rounded < -16'sd128) begin
      return -8'sd128;
    end
    return rounded[7:0];
  endfunction

  // STAGE 1: PHASES RELATIVE TO THE BOUNDARIES
  // The second pi/4-DQPSK bit is the negated distance of diff + 1/4 cycle,
  // which equals the distance of -diff - 1/4 cycle because the distance is odd.
  logic                     s1_valid;
  logic                     s1_8dpsk;
  logic [15:0]              s1_phase [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_8dpsk <= in_8dpsk;
    if (in_8dpsk) begin
      s1_phase[0] <= in_diff - 16'd28672;
      s1_phase[1] <= in_diff - 16'd12288;
      s1_phase[2] <= {in_diff[14:0], 1'b0} - 16'd8192;
    end else begin
      s1_phase[0] <= -in_diff;
      s1_phase[1] <= 16'd49152 - in_diff;
      s1_phase[2] <= 16'd0;
    end
  end

  // STAGE 2: DISTANCES TO THE DECISION BOUNDARIES
  logic                     s2_valid;
  logic                     s2_8dpsk;
  logic signed [15:0]       s2_distance [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_8dpsk <= s1_8dpsk;
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      s2_distance[bit_index] <= triangle(s1_phase[bit_index]);
    end
  end

  // STAGE 3: BITS AND SOFT VALUES
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_count <= s2_8dpsk ? 2'd3 : 2'd2;
    out_bits[0] <= s2_distance[0] > 16'sd0;
    out_bits[1] <= s2_distance[1] > 16'sd0;
    out_bits[2] <= s2_distance[2] > 16'sd0;
    out_soft[7:0] <= soft_value(s2_distance[0], 1'b0);
    out_soft[15:8] <= soft_value(s2_distance[1], 1'b0);
    out_soft[23:16] <= soft_value(s2_distance[2], 1'b1);
  end

  assign busy = s1_valid || s2_valid || out_valid;

endmodule
