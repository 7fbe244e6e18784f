// Pipelined vectoring CORDIC giving the angle of an interpolated DPSK sample.
module bdm_carrier_angle (
  input  logic               clk,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  output logic [15:0]        angle              // five cycles after the input
);

  localparam int ITERATIONS = 8;                // two per stage
  localparam int W = 15;
  localparam int PRESCALE = 1;

  // atan(2^-n) in 1/65536 cycle
  localparam logic [15:0] ATAN [ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81
  };

  logic signed [W-1:0] x [ITERATIONS+1];
  logic signed [W-1:0] y [ITERATIONS+1];
  logic [15:0]         z [ITERATIONS+1];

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
  for (genvar n = 0; n < ITERATIONS; n += 2) begin : g_stage
    logic signed [W-1:0] x_half;
    logic signed [W-1:0] y_half;
    logic [15:0]         z_half;

    always_comb begin
      if (y[n] >= 0) begin
        x_half = x[n] + (y[n] >>> n);
        y_half = y[n] - (x[n] >>> n);
        z_half = z[n] + ATAN[n];
      end else begin
        x_half = x[n] - (y[n] >>> n);
        y_half = y[n] + (x[n] >>> n);
        z_half = z[n] - ATAN[n];
      end
    end

    always_ff @(posedge clk) begin
      if (y_half >= 0) begin
        x[n+2] <= x_half + (y_half >>> (n + 1));
        y[n+2] <= y_half - (x_half >>> (n + 1));
        z[n+2] <= z_half + ATAN[n+1];
      end else begin
        x[n+2] <= x_half - (y_half >>> (n + 1));
        y[n+2] <= y_half + (x_half >>> (n + 1));
        z[n+2] <= z_half - ATAN[n+1];
      end
    end
  end

  assign angle = z[ITERATIONS];

endmodule
