// Pipelined vectoring CORDIC: angle of a 16-bit complex value as an 18-bit fraction of a cycle.
module bdm_cordic_vec #(
  parameter int SIDE_W = 16
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              flush,          // drop every value in flight

  input  logic              in_valid,
  input  logic [SIDE_W-1:0] in_side,        // carried along unchanged
  input  logic [15:0]       in_x,
  input  logic [15:0]       in_y,

  output logic              out_valid,
  output logic [SIDE_W-1:0] out_side,
  output logic [17:0]       out_angle,
  output logic              busy
);

  localparam int ITERATIONS = 16;
  localparam int PER_STAGE = 2;
  localparam int STAGES = ITERATIONS / PER_STAGE;
  localparam int GUARD = 3;
  localparam int XY_W = 16 + GUARD + 2;
  localparam int ANGLE_W = 18;
  localparam logic [ANGLE_W-1:0] QUARTER = 18'h10000;

  // atan(2^-i) in 2^-18 cycles, rounded
  localparam logic [ITERATIONS-1:0][ANGLE_W-1:0] ATAN = {
    18'd1, 18'd3, 18'd5, 18'd10, 18'd20, 18'd41, 18'd81, 18'd163,
    18'd326, 18'd652, 18'd1303, 18'd2604, 18'd5188, 18'd10221, 18'd19344, 18'd32768
  };

  // CLOCK GATE
  logic [STAGES:0] stage_valid;
  logic            pipe_clk;

  bdm_clock_gate u_cg (
    .clk        (clk),
    .enable     (in_valid | (|stage_valid) | rst),
    .test_enable(scan_en),
    .gated_clk  (pipe_clk)
  );

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:0], in_valid};
    end
  end

  // PRE-ROTATION INTO THE RIGHT HALF PLANE
  logic signed [XY_W-1:0]    x_in;
  logic signed [XY_W-1:0]    y_in;
  logic signed [XY_W-1:0]    x_stage [STAGES+1];
  logic signed [XY_W-1:0]    y_stage [STAGES+1];
  logic        [ANGLE_W-1:0] angle_stage [STAGES+1];
  logic        [SIDE_W-1:0]  side_stage [STAGES+1];

  assign x_in = XY_W'($signed(in_x)) <<< GUARD;
  assign y_in = XY_W'($signed(in_y)) <<< GUARD;

  always_ff @(posedge pipe_clk) begin
    side_stage[0] <= in_side;
    if (!x_in[XY_W-1]) begin
      x_stage[0] <= x_in;
      y_stage[0] <= y_in;
      angle_stage[0] <= '0;
    end else if (!y_in[XY_W-1]) begin
      x_stage[0] <= y_in;
      y_stage[0] <= -x_in;
      angle_stage[0] <= QUARTER;
    end else begin
      x_stage[0] <= -y_in;
      y_stage[0] <= x_in;
      angle_stage[0] <= -QUARTER;
    end
  end

  // MICRO-ROTATIONS, TWO PER STAGE
  logic signed [XY_W-1:0]    x_step [STAGES][PER_STAGE+1];
  logic signed [XY_W-1:0]    y_step [STAGES][PER_STAGE+1];
  logic        [ANGLE_W-1:0] angle_step [STAGES][PER_STAGE+1];

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      x_step[s][0] = x_stage[s];
      y_step[s][0] = y_stage[s];
      angle_step[s][0] = angle_stage[s];
      for (int j = 0; j < PER_STAGE; j++) begin
        if (y_step[s][j][XY_W-1]) begin
          x_step[s][j+1] = x_step[s][j] - (y_step[s][j] >>> (PER_STAGE * s + j));
          y_step[s][j+1] = y_step[s][j] + (x_step[s][j] >>> (PER_STAGE * s + j));
          angle_step[s][j+1] = angle_step[s][j] - ATAN[PER_STAGE * s + j];
        end else begin
          x_step[s][j+1] = x_step[s][j] + (y_step[s][j] >>> (PER_STAGE * s + j));
          y_step[s][j+1] = y_step[s][j] - (x_step[s][j] >>> (PER_STAGE * s + j));
          angle_step[s][j+1] = angle_step[s][j] + ATAN[PER_STAGE * s + j];
        end
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int s = 0; s < STAGES; s++) begin
      x_stage[s+1] <= x_step[s][PER_STAGE];
      y_stage[s+1] <= y_step[s][PER_STAGE];
      angle_stage[s+1] <= angle_step[s][PER_STAGE];
      side_stage[s+1] <= side_stage[s];
    end
  end

  // OUTPUT
  assign out_valid = stage_valid[STAGES];
  assign out_side = side_stage[STAGES];
  assign out_angle = angle_stage[STAGES];
  assign busy = |stage_valid;

endmodule
