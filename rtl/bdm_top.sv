// Top of the Bluetooth demodulator block.
module bdm_top
  import bdm_pkg::*;
#(
  parameter int NUM_LANES = 2               // 2 to 4
) (
  // CLOCKS AND RESETS
  input  logic                       dsp_clk,
  input  logic                       ring_clk,
  input  logic                       dsp_rst_n,
  input  logic                       ring_rst_n,

  // CHANNELIZER, WEST EDGE
  input  logic [NUM_LANES-1:0]       chan_valid,
  output logic [NUM_LANES-1:0]       chan_ready,
  input  logic [24*NUM_LANES-1:0]    chan_data,
  input  logic [4*NUM_LANES-1:0]     chan_tag,

  // LINK CONTROLLER, EAST EDGE
  output logic                       lc_valid,
  input  logic                       lc_ready,
  output logic [3:0]                 lc_tag,
  output logic [2:0]                 lc_bits,
  output logic [1:0]                 lc_count,
  output logic [23:0]                lc_soft,
  output logic [7:0]                 lc_status,

  // WI-FI SAMPLE BUS, SOUTH TO NORTH
  input  logic [191:0]               wifi_in_data,
  input  logic                       wifi_in_valid,
  output logic [191:0]               wifi_out_data,
  output logic                       wifi_out_valid,

  // CONFIGURATION RING, EAST EDGE
  input  logic [7:0]                 ring_in_data,
  input  logic                       ring_in_frame,
  output logic [7:0]                 ring_out_data,
  output logic                       ring_out_frame,

  // SCAN
  input  logic                       scan_en,
  input  logic [16:0]                scan_in,   // chains are stitched after placement
  output logic [16:0]                scan_out
);

  localparam int NUM_CTX = CTX_PER_LANE * NUM_LANES;

  // RESET SYNCHRONIZERS
  logic dsp_rst_port;
  logic dsp_rst;
  logic ring_rst_port;
  logic ring_rst;

  bdm_reset_sync u_dsp_reset (
    .clk      (dsp_clk),
    .rst_n_raw(dsp_rst_n),
    .rst_port (dsp_rst_port),
    .rst      (dsp_rst)
  );

  bdm_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n_raw(ring_rst_n),
    .rst_port (ring_rst_port),
    .rst      (ring_rst)
  );

  // CONFIGURATION RING
  logic [NUM_CTX-1:0]          ctx_enable;
  ctx_cfg_t [NUM_CTX-1:0]      ctx_cfg;
  coef_set_t [1:0]             coef;
  logic [NUM_CTX-1:0]          ctx_stopped;
  logic [NUM_LANES-1:0][7:0]   lane_drops;

  bdm_cfg_ring #(.NUM_LANES(NUM_LANES)) u_cfg_ring (
    .ring_clk      (ring_clk),
    .ring_rst_port (ring_rst_port),
    .ring_rst      (ring_rst),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .dsp_clk       (dsp_clk),
    .ctx_idle      (ctx_stopped),
    .lane_drops    (lane_drops),
    .ctx_enable    (ctx_enable),
    .ctx_cfg       (ctx_cfg),
    .coef          (coef)
  );

  // LANES
  logic [NUM_LANES-1:0]        rec_req;
  logic [NUM_LANES-1:0]        rec_write;
  logic [NUM_LANES-1:0][1:0]   rec_slot;
  logic [NUM_LANES-1:0][3:0]   rec_word;
  logic [NUM_LANES-1:0][63:0]  rec_wdata;
  logic [NUM_LANES-1:0]        rec_grant;
  logic [NUM_LANES-1:0]        rec_rvalid;
  logic [63:0]                 rec_rdata;
  logic [NUM_LANES-1:0]        beat_valid;
  logic [NUM_LANES-1:0]        beat_ready;
  beat_t [NUM_LANES-1:0]       beat;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    bdm_lane u_lane (
      .clk        (dsp_clk),
      .rst        (dsp_rst),
      .rst_port   (dsp_rst_port),
      .scan_en    (scan_en),
      .chan_valid (chan_valid[l]),
      .chan_ready (chan_ready[l]),
      .chan_data  (chan_data[24*l +: 24]),
      .chan_tag   (chan_tag[4*l +: 4]),
      .ctx_enable (ctx_enable[4*l +: 4]),
      .ctx_cfg    (ctx_cfg[4*l +: 4]),
      .coef_1m    (coef[0]),
      .coef_2m    (coef[1]),
      .ctx_stopped(ctx_stopped[4*l +: 4]),
      .drop_count (lane_drops[l]),
      .rec_req    (rec_req[l]),
      .rec_write  (rec_write[l]),
      .rec_slot   (rec_slot[l]),
      .rec_word   (rec_word[l]),
      .rec_wdata  (rec_wdata[l]),
      .rec_grant  (rec_grant[l]),
      .rec_rvalid (rec_rvalid[l]),
      .rec_rdata  (rec_rdata),
      .beat_valid (beat_valid[l]),
      .beat_ready (beat_ready[l]),
      .beat       (beat[l])
    );
  end

  // CONTEXT RECORDS
  bdm_ctx_mgr #(.NUM_LANES(NUM_LANES)) u_ctx_mgr (
    .clk       (dsp_clk),
    .rst       (dsp_rst),
    .scan_en   (scan_en),
    .rec_req   (rec_req),
    .rec_write (rec_write),
    .rec_slot  (rec_slot),
    .rec_word  (rec_word),
    .rec_wdata (rec_wdata),
    .rec_grant (rec_grant),
    .rec_rvalid(rec_rvalid),
    .rec_rdata (rec_rdata)
  );

  // OUTPUT ARBITER
  bdm_out_arb #(.NUM_LANES(NUM_LANES)) u_out_arb (
    .clk       (dsp_clk),
    .rst_port  (dsp_rst_port),
    .rst       (dsp_rst),
    .lane_valid(beat_valid),
    .lane_beat (beat),
    .lane_ready(beat_ready),
    .lc_valid  (lc_valid),
    .lc_ready  (lc_ready),
    .lc_tag    (lc_tag),
    .lc_bits   (lc_bits),
    .lc_count  (lc_count),
    .lc_soft   (lc_soft),
    .lc_status (lc_status)
  );

  // WI-FI PIPE
  bdm_wifi_pipe u_wifi_pipe (
    .clk           (dsp_clk),
    .wifi_in_data  (wifi_in_data),
    .wifi_in_valid (wifi_in_valid),
    .wifi_out_data (wifi_out_data),
    .wifi_out_valid(wifi_out_valid)
  );

  // SCAN
  assign scan_out = '0;

endmodule
