// Round-robin merge of the lanes' output beats onto the link controller port.
module bdm_out_arb
  import bdm_pkg::*;
#(
  parameter int NUM_LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst_port,
  input  logic                  rst,

  // LANE FIFOS
  input  logic [NUM_LANES-1:0]  lane_valid,
  input  beat_t [NUM_LANES-1:0] lane_beat,
  output logic [NUM_LANES-1:0]  lane_ready,      // pops the lane's head beat

  // LINK CONTROLLER PORT
  output logic                  lc_valid,
  input  logic                  lc_ready,
  output logic [TAG_W-1:0]      lc_tag,
  output logic [2:0]            lc_bits,
  output logic [1:0]            lc_count,
  output logic [23:0]           lc_soft,
  output logic [7:0]            lc_status
);

  localparam int LANE_W = NUM_LANES > 1 ? $clog2(NUM_LANES) : 1;

  // OUTPUT AND SPARE REGISTERS
  // The spare register takes a beat popped in the cycle where lc_ready is low,
  // so lc_ready never reaches a lane's FIFO in the same cycle.
  logic  out_valid;
  beat_t out_beat;
  logic  spare_valid;
  beat_t spare_beat;
  logic  take;
  logic  push;
  beat_t push_beat;

  assign take = out_valid && lc_ready;

  // ROUND-ROBIN GRANT
  // The search starts at the lane after the one granted last, so a lane with a
  // beat waits for at most NUM_LANES - 1 grants to other lanes.
  logic [LANE_W-1:0]    last_lane;
  logic [NUM_LANES-1:0] grant;
  logic [LANE_W-1:0]    grant_lane;
  logic                 open;

  assign open = !spare_valid && !rst_port && !rst;

  always_comb begin
    int nearest;
    nearest = NUM_LANES;
    grant_lane = last_lane;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      int distance;
      distance = (lane + NUM_LANES - 1 - int'(last_lane)) % NUM_LANES;
      if (lane_valid[lane] && distance < nearest) begin
        nearest = distance;
        grant_lane = LANE_W'(lane);
      end
    end
    for (int lane = 0; lane < NUM_LANES; lane++)
      grant[lane] = open && nearest < NUM_LANES && int'(grant_lane) == lane;
  end

  assign lane_ready = grant;
  assign push = |grant;

  always_comb begin
    push_beat = lane_beat[0];
    for (int lane = 1; lane < NUM_LANES; lane++)
      if (grant[lane]) push_beat = lane_beat[lane];
  end

  always_ff @(posedge clk) begin
    if (rst)
      last_lane <= LANE_W'(NUM_LANES - 1);
    else if (push)
      last_lane <= grant_lane;
  end

  // BUFFER UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end else if (take || !out_valid) begin
      spare_valid <= 1'b0;
    end else if (push) begin
      spare_valid <= 1'b1;
      spare_beat <= push_beat;
    end
  end

  // The valid closes on rst_port, one edge before the rest resets.
  always_ff @(posedge clk) begin
    if (rst_port || rst) begin
      out_valid <= 1'b0;
    end else if (take || !out_valid) begin
      out_valid <= spare_valid || push;
      out_beat <= spare_valid ? spare_beat : push_beat;
    end
  end

  assign lc_valid = out_valid;
  assign lc_tag = out_beat.tag;
  assign lc_bits = out_beat.bits;
  assign lc_count = out_beat.count;
  assign lc_soft = out_beat.soft_values;
  assign lc_status = out_beat.status;

endmodule
