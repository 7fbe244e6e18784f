// Formal harness of the replay buffer: reset in the first cycle, every other input free.
module collision_top (
  input  logic             clk,
  input  logic             rst,
  input  logic             chan_valid,
  input  logic [23:0]      chan_data,
  input  logic [3:0]       chan_tag,
  input  logic [3:0]       ctx_enable,
  input  logic [3:0][3:0]  ctx_tag,
  input  logic [3:0][15:0] read_index,
  input  logic [3:0]       window_open,
  input  logic [3:0][15:0] window_start,
  input  logic             rd_want,
  input  logic [1:0]       rd_ctx,
  input  logic [15:0]      rd_next,
  input  logic             rd_warm,
  input  logic             rd_first
);
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) first_cycle <= 1'b0;

  always_comb begin
    if (first_cycle) assume (rst);
  end

  bdm_replay_buf dut (
    .clk(clk), .rst(rst), .rst_port(rst), .scan_en(1'b0),
    .chan_valid(chan_valid), .chan_ready(), .chan_data(chan_data), .chan_tag(chan_tag),
    .ctx_enable(ctx_enable), .ctx_tag(ctx_tag), .drop_count(),
    .write_index(), .read_index(read_index), .window_open(window_open), .window_start(window_start),
    .rd_want(rd_want), .rd_ctx(rd_ctx), .rd_next(rd_next), .rd_warm(rd_warm), .rd_first(rd_first),
    .rd_take(), .rd_busy(),
    .smp_valid(), .smp_warm(), .smp_first(), .smp_ctx(), .smp_index(), .smp_data(), .smp_gain()
  );
endmodule
