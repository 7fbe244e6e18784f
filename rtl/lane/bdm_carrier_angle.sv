// Pipelined vectoring CORDIC giving the angle of an interpolated DPSK sample.
module bdm_carrier_angle (
  input  logic               clk,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  output logic [15:0]        angle              // seven cycles after the input
);

  localparam int STAGES = 6;                    // two iterations each
  localparam int W = 17;
  localparam int PRESCALE = 3;

  // atan(2^-n) in 1/65536 cycle
  localparam logic [15:0] ATAN [2*STAGES] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163, 16'd81, 16'd41, 16'd20, 16'd10, 16'd5
  };

  logic signed [W-1:0] x [STAGES+1];
  logic signed [W-1:0] y [STAGES+1];
  logic [15:0]         z [STAGES+1];

  // QUADRANT
  logic signed [W-1:0] wide_i;
  logic signed [W-1:0] wide_q;

  assign wide_i = W'(in_i) <<< PRESCALE;
  assign wide_q = W'(in_q) <<< PRESCALE;

  always_ff @(posedge clk) begin
    if (in_i >= 0) begin
      x[0] <= wide_i;
      y[0] <= wide_q;
      z[0] <= 16'd0;
    end else if (in_q >= 0) begin
      x[0] <= wide_q;
      y[0] <= -wide_i;
      z[0] <= 16'd16384;
    end else begin
      x[0] <= -wide_q;
      y[0] <= wide_i;
      z[0] <= 16'd49152;
    end
  end

  // MICRO-ROTATIONS
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic signed [W-1:0] x_half;
    logic signed [W-1:0] y_half;
    logic [15:0]         z_half;
    logic signed [W-1:0] x_next;
    logic signed [W-1:0] y_next;
    logic [15:0]         z_next;

    always_comb begin
      if (y[s] >= 0) begin
        x_half = x[s] + (y[s] >>> (2 * s));
        y_half = y[s] - (x[s] >>> (2 * s));
        z_half = z[s] + ATAN[2 * s];
      end else begin
        x_half = x[s] - (y[s] >>> (2 * s));
        y_half = y[s] + (x[s] >>> (2 * s));
        z_half = z[s] - ATAN[2 * s];
      end
    end

    always_comb begin
      if (y_half >= 0) begin
        x_next = x_half + (y_half >>> (2 * s + 1));
        y_next = y_half - (x_half >>> (2 * s + 1));
        z_next = z_half + ATAN[2 * s + 1];
      end else begin
        x_next = x_half - (y_half >>> (2 * s + 1));
        y_next = y_half + (x_half >>> (2 * s + 1));
        z_next = z_half - ATAN[2 * s + 1];
      end
    end

    always_ff @(posedge clk) begin
      x[s+1] <= x_next;
      y[s+1] <= y_next;
      z[s+1] <= z_next;
    end
  end

  assign angle = z[STAGES];

endmodule
