// Unit testbench of the lane controller with the replay buffer and the context manager.
module tb_lane_ctrl;
  import bdm_pkg::*;

  localparam int PIPE_DEPTH = 24;           // stand-in pipeline latency
  localparam int WAIT_LIMIT = 4096;
  localparam int RECORD_BITS = RECORD_WORDS * 64;

  logic clk = 1'b0;
  always #1 clk = !clk;

  logic rst;

  // CHANNEL SOURCE
  logic             chan_valid;
  logic             chan_ready;
  logic [23:0]      chan_data;
  logic [3:0]       chan_tag;
  logic [3:0]       ctx_enable;
  logic [3:0][3:0]  ctx_tag;

  // LANE SIGNALS
  logic [3:0]       ctx_stopped;
  logic [7:0]       drop_count;
  logic [3:0][15:0] write_index;
  logic [3:0][15:0] read_index;
  logic [3:0]       window_open;
  logic [3:0][15:0] window_start;
  logic             rd_want;
  logic [1:0]       rd_ctx;
  logic [15:0]      rd_next;
  logic             rd_warm;
  logic             rd_first;
  logic             rd_take;
  logic             rd_busy;
  logic             smp_valid;
  logic             smp_warm;
  logic             smp_first;
  logic [1:0]       smp_ctx;
  logic [15:0]      smp_index;
  logic [23:0]      smp_data;
  logic [2:0]       smp_gain;
  logic             seq_window_set;
  logic [15:0]      seq_window_start;
  logic [15:0]      seq_window_end;
  logic             seq_window_clear;
  logic             seq_seek;
  logic [15:0]      seq_seek_index;
  logic             pipe_idle;
  logic             out_stop;
  logic             unit_valid;
  logic [1:0]       unit_ctx;
  logic             state_load;
  logic             state_init;
  logic [RECORD_BITS-1:0] state_in;
  logic [RECORD_BITS-1:0] state_out;
  logic [2:0]        rec_req;
  logic [2:0]        rec_write;
  logic [2:0][1:0]   rec_slot;
  logic [2:0][3:0]   rec_word;
  logic [2:0][63:0]  rec_wdata;
  logic [2:0]        rec_grant;
  logic              lane_req;
  logic              lane_write;
  logic [1:0]        lane_slot;
  logic [3:0]        lane_word;
  logic [63:0]       lane_wdata;
  logic [2:1]        other_req;
  logic [2:1][1:0]   other_slot;
  logic [2:1][3:0]   other_word;

  assign rec_req = {other_req, lane_req};
  assign rec_write = {2'b00, lane_write};
  assign rec_slot = {other_slot, lane_slot};
  assign rec_word = {other_word, lane_word};
  assign rec_wdata = {128'd0, lane_wdata};
  logic [2:0]        rec_rvalid;
  logic [63:0]       rec_rdata;

  bdm_replay_buf u_buf (
    .clk         (clk),
    .rst         (rst),
    .rst_port    (rst),
    .scan_en     (1'b0),
    .chan_valid  (chan_valid),
    .chan_ready  (chan_ready),
    .chan_data   (chan_data),
    .chan_tag    (chan_tag),
    .ctx_enable  (ctx_enable),
    .ctx_tag     (ctx_tag),
    .drop_count  (drop_count),
    .write_index (write_index),
    .read_index  (read_index),
    .window_open (window_open),
    .window_start(window_start),
    .rd_want     (rd_want),
    .rd_ctx      (rd_ctx),
    .rd_next     (rd_next),
    .rd_warm     (rd_warm),
    .rd_first    (rd_first),
    .rd_take     (rd_take),
    .rd_busy     (rd_busy),
    .smp_valid   (smp_valid),
    .smp_warm    (smp_warm),
    .smp_first   (smp_first),
    .smp_ctx     (smp_ctx),
    .smp_index   (smp_index),
    .smp_data    (smp_data),
    .smp_gain    (smp_gain)
  );

  bdm_lane_ctrl #(.WAIT_LIMIT(WAIT_LIMIT)) u_ctrl (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .ctx_enable      (ctx_enable),
    .ctx_stopped     (ctx_stopped),
    .write_index     (write_index),
    .read_index      (read_index),
    .window_open     (window_open),
    .window_start    (window_start),
    .rd_want         (rd_want),
    .rd_ctx          (rd_ctx),
    .rd_next         (rd_next),
    .rd_warm         (rd_warm),
    .rd_first        (rd_first),
    .rd_take         (rd_take),
    .rd_busy         (rd_busy),
    .seq_window_set  (seq_window_set),
    .seq_window_start(seq_window_start),
    .seq_window_end  (seq_window_end),
    .seq_window_clear(seq_window_clear),
    .seq_seek        (seq_seek),
    .seq_seek_index  (seq_seek_index),
    .seq_atomic      (1'b0),
    .pipe_idle       (pipe_idle),
    .out_stop        (out_stop),
    .unit_valid      (unit_valid),
    .unit_ctx        (unit_ctx),
    .state_load      (state_load),
    .state_init      (state_init),
    .state_in        (state_in),
    .state_out       (state_out),
    .rec_req         (lane_req),
    .rec_write       (lane_write),
    .rec_slot        (lane_slot),
    .rec_word        (lane_word),
    .rec_wdata       (lane_wdata),
    .rec_grant       (rec_grant[0]),
    .rec_rvalid      (rec_rvalid[0]),
    .rec_rdata       (rec_rdata)
  );

  bdm_ctx_mgr #(.NUM_LANES(3)) u_ctx (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .rec_req   (rec_req),
    .rec_write (rec_write),
    .rec_slot  (rec_slot),
    .rec_word  (rec_word),
    .rec_wdata (rec_wdata),
    .rec_grant (rec_grant),
    .rec_rvalid(rec_rvalid),
    .rec_rdata (rec_rdata)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic error(input string text);
    errors++;
    if (errors < 10) $display("error at %0t: %s", $time, text);
  endtask

  function automatic logic [23:0] sample_of(input int slot, input logic [15:0] index);
    return 24'((slot + 1) * 24'h13579B) ^ {index, 8'(slot * 37 + index[3:0])};
  endfunction

  // OTHER LANES ON THE CONTEXT MANAGER
  // Lanes 1 and 2 keep the record port busy with reads of their own records.
  int other_percent = 0;

  always @(posedge clk) begin
    for (int lane = 1; lane < 3; lane++) begin
      if (rst || rec_grant[lane] || !other_req[lane]) begin
        other_req[lane] <= !rst && ($urandom % 100) < other_percent;
        other_slot[lane] <= 2'($urandom);
        other_word[lane] <= 4'($urandom % 10);
      end
    end
  end

  // OUTPUT BACK-PRESSURE
  int stop_percent = 0;

  always @(posedge clk) begin
    out_stop <= ($urandom % 100) < stop_percent;
  end

  // SOURCE
  // Each context has a rate (percent of cycles) and a count of samples left.
  int rate [4];
  int left [4];
  int sent [4];
  int turn;

  always @(posedge clk) begin
    if (chan_valid && chan_ready) begin
      sent[int'(chan_tag) - 1]++;
    end
    if (rst) begin
      chan_valid <= 1'b0;
    end else if (!(chan_valid && !chan_ready)) begin
      chan_valid <= 1'b0;
      for (int step = 0; step < 4; step++) begin
        int slot;
        slot = (turn + step) % 4;
        if (left[slot] > 0 && ($urandom % 1000) < rate[slot]) begin
          chan_valid <= 1'b1;
          chan_tag <= 4'(slot + 1);
          chan_data <= sample_of(slot, 16'(sent[slot]));
          left[slot]--;
          break;
        end
      end
      turn = (turn + 1) % 4;
    end
  end

  // STAND-IN PIPELINE
  // A delay line whose state per context is the index of the next sample
  // and a running checksum, saved and restored through the record. A lost,
  // repeated or misplaced sample breaks the index sequence.
  typedef struct packed {
    logic        valid;
    logic        warm;
    logic        first;
    logic [1:0]  ctx;
    logic [15:0] index;
    logic [23:0] data;
  } stage_t;

  stage_t      pipe [PIPE_DEPTH];
  logic [15:0] unit_next;
  logic [31:0] unit_sum;
  logic [1:0]  unit_owner;
  int          warm_seen;
  int          processed [4];
  int          loads;
  int          inits;

  always_comb begin
    pipe_idle = 1'b1;
    for (int s = 0; s < PIPE_DEPTH; s++) if (pipe[s].valid) pipe_idle = 1'b0;
    for (int w = 0; w < RECORD_WORDS; w++) state_out[64 * w +: 64] = {unit_sum ^ 32'(w * 977), 16'(w), unit_next};
  end

  always @(posedge clk) begin
    stage_t out;
    out = pipe[PIPE_DEPTH - 1];
    for (int s = PIPE_DEPTH - 1; s > 0; s--) pipe[s] <= pipe[s - 1];
    pipe[0] <= '{smp_valid, smp_warm, smp_first, smp_ctx, smp_index, smp_data};
    if (rst) begin
      for (int s = 0; s < PIPE_DEPTH; s++) pipe[s] <= '0;
    end
    if (state_load) begin
      loads++;
      for (int w = 0; w < RECORD_WORDS; w++) begin
        if (state_in[64 * w + 16 +: 16] != 16'(w) || state_in[64 * w +: 16] != state_in[15:0]
            || state_in[64 * w + 32 +: 32] != (state_in[63:32] ^ 32'(w * 977))) begin
          error($sformatf("record word %0d of context %0d corrupt", w, unit_ctx));
        end
      end
      unit_next <= state_in[15:0];
      unit_sum <= state_in[63:32];
      unit_owner <= unit_ctx;
      warm_seen = 0;
    end
    if (state_init) begin
      inits++;
      unit_next <= 16'd0;
      unit_sum <= 32'd0;
      unit_owner <= unit_ctx;
      warm_seen = 0;
    end
    if (out.valid) begin
      logic [23:0] want;
      want = (out.index[15] && sent[out.ctx] < 32768) ? 24'd0 : sample_of(out.ctx, out.index);
      if (out.ctx != unit_owner) error("sample of another context");
      if (out.data != want) error($sformatf("ctx %0d index %0d data %h want %h", out.ctx, out.index, out.data, want));
      if (out.warm) begin
        if (out.index != 16'(unit_next - 16'(32 - warm_seen))) error($sformatf("warm-up index %0d", out.index));
        warm_seen++;
      end else begin
        if (warm_seen != 32) error($sformatf("ctx %0d: %0d warm-up samples before index %0d", out.ctx, warm_seen, out.index));
        if (out.index != unit_next) error($sformatf("ctx %0d index %0d, expected %0d", out.ctx, out.index, unit_next));
        unit_next <= out.index + 16'd1;
        unit_sum <= unit_sum * 32'd31 + 32'(out.data);
        processed[out.ctx]++;
      end
    end
  end

  // SEQUENCER STAND-IN
  task automatic sequencer_pulse(input int kind, input int start, input int stop);
    @(negedge clk);
    seq_window_set = kind == 0;
    seq_window_clear = kind == 1 || kind == 2;
    seq_seek = kind == 2;
    seq_window_start = 16'(start);
    seq_window_end = 16'(stop);
    seq_seek_index = 16'(start);
    @(negedge clk);
    seq_window_set = 1'b0;
    seq_window_clear = 1'b0;
    seq_seek = 1'b0;
  endtask

  // SWITCH ACCOUNTING
  // Lost time of a switch: cycles from the last regular read of one context
  // to the first regular read of the next.
  int   switches;
  int   lost_max;
  int   lost_sum;
  int   last_read_cycle;
  int   cycle;
  logic [1:0] last_read_ctx;
  logic       any_read;

  always @(posedge clk) begin
    cycle++;
    if (rd_take && !rd_warm) begin
      if (any_read && rd_ctx != last_read_ctx) begin
        switches++;
        lost_sum += cycle - last_read_cycle - 1;
        if (cycle - last_read_cycle - 1 > lost_max) lost_max = cycle - last_read_cycle - 1;
      end
      any_read = 1'b1;
      last_read_cycle = cycle;
      last_read_ctx = rd_ctx;
    end
  end

  int ready_low;
  int since_reset;

  always @(posedge clk) begin
    since_reset = rst ? 0 : since_reset + 1;
    if (since_reset > 4 && !chan_ready) ready_low++;
  end

  // Switch cost: cycles from the decision to leave a context until the
  // first regular read of the next one.
  int   cost_max;
  int   cost_sum;
  int   cost_count;
  int   leave_cycle;
  logic leaving;

  always @(posedge clk) begin
    if (u_ctrl.state == u_ctrl.S_RUN && u_ctrl.leave_reg && !u_ctrl.stop_run && !u_ctrl.seek_pending) begin
      leaving = 1'b1;
      leave_cycle = cycle;
    end
    if (leaving && rd_take && !rd_warm && u_ctrl.state == u_ctrl.S_RUN) begin
      leaving = 1'b0;
      cost_count++;
      cost_sum += cycle - leave_cycle;
      if (cycle - leave_cycle > cost_max) cost_max = cycle - leave_cycle;
    end
  end

  task automatic reset_all();
    @(negedge clk);
    rst = 1'b1;
    ctx_enable = 4'd0;
    ctx_tag = {4'd4, 4'd3, 4'd2, 4'd1};
    seq_window_set = 1'b0;
    seq_window_clear = 1'b0;
    seq_seek = 1'b0;
    for (int c = 0; c < 4; c++) begin
      rate[c] = 0;
      left[c] = 0;
      sent[c] = 0;
      processed[c] = 0;
    end
    switches = 0;
    cost_max = 0;
    cost_sum = 0;
    cost_count = 0;
    leaving = 1'b0;
    lost_max = 0;
    lost_sum = 0;
    any_read = 1'b0;
    ready_low = 0;
    loads = 0;
    inits = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
  endtask

  function automatic int total_sent();
    return sent[0] + sent[1] + sent[2] + sent[3];
  endfunction

  function automatic int total_processed();
    return processed[0] + processed[1] + processed[2] + processed[3];
  endfunction

  // TESTS
  initial begin
    int mark;
    int served_at;

    rst = 1'b1;
    turn = 0;
    cycle = 0;

    // Four contexts at about 8 Msps each (37 per mille of cycles), with the
    // record port shared with two busy lanes and the beat FIFO stopping the
    // lane in one cycle of five.
    reset_all();
    ctx_enable = 4'hF;
    other_percent = 60;
    stop_percent = 20;
    for (int c = 0; c < 4; c++) begin
      rate[c] = 37;
      left[c] = 1200;
    end
    while (left[0] + left[1] + left[2] + left[3] > 0) @(negedge clk);
    repeat (WAIT_LIMIT + 2000) @(negedge clk);
    $display("steady: %0d sent, %0d processed, %0d switches, switch cost %0d mean %0d max cycles, loads %0d inits %0d, ready low %0d",
             total_sent(), total_processed(), cost_count, cost_count ? cost_sum / cost_count : 0, cost_max, loads, inits,
             ready_low);
    check(errors == 0, "steady: every sample once, in order, with its record and warm-up");
    check(total_processed() == total_sent() && total_sent() == 4800, "steady: every sample processed");
    check(ready_low == 0, "steady: chan_ready never fell");
    check(cost_count < total_sent() / 16, "steady: at most one switch per 16 samples");
    other_percent = 0;
    stop_percent = 0;

    // The same traffic with an idle record port and no back-pressure gives
    // the switch cost of the lane alone.
    reset_all();
    ctx_enable = 4'hF;
    for (int c = 0; c < 4; c++) begin
      rate[c] = 37;
      left[c] = 600;
    end
    while (left[0] + left[1] + left[2] + left[3] > 0) @(negedge clk);
    repeat (WAIT_LIMIT + 2000) @(negedge clk);
    $display("quiet: %0d processed, %0d switches, switch cost %0d mean %0d max cycles",
             total_processed(), cost_count, cost_count ? cost_sum / cost_count : 0, cost_max);
    check(errors == 0 && total_processed() == 2400, "quiet: every sample once, in order");

    // The lane runs B at full rate. A receives 20 samples and stops; it is
    // served within the wait bound after B runs dry.
    reset_all();
    ctx_enable = 4'b0011;
    rate[1] = 1000;
    left[1] = 3000;
    repeat (200) @(negedge clk);
    rate[0] = 1000;
    left[0] = 20;
    while (left[0] > 0) @(negedge clk);
    mark = cycle;
    served_at = -1;
    for (int t = 0; t < WAIT_LIMIT + 4000 && served_at < 0; t++) begin
      @(negedge clk);
      if (processed[0] == 20) served_at = cycle - mark;
    end
    $display("stranded: A served %0d cycles after its last sample, B still had %0d to send", served_at, left[1]);
    check(errors == 0 && served_at > 0 && served_at < WAIT_LIMIT + 3000, "stranded: last 20 samples of a stream are served");

    // A rate switch: C runs with a window open from sample 40 to 80, then
    // the lane moves to A's backlog. Once C's sample 79 is buffered, C is
    // served next although A still has samples, holds at 80, and replays
    // from 40 after the seek.
    reset_all();
    ctx_enable = 4'b0101;
    rate[2] = 1000;
    left[2] = 30;
    while (!(unit_valid && unit_ctx == 2'd2 && processed[2] > 2)) @(negedge clk);
    sequencer_pulse(0, 40, 80);
    repeat (60) @(negedge clk);
    rate[0] = 1000;
    left[0] = 200;
    while (left[0] > 0) @(negedge clk);
    rate[2] = 1000;
    left[2] = 50;
    while (write_index[2] < 16'd80) @(negedge clk);
    mark = cycle;
    while (!(unit_valid && unit_ctx == 2'd2)) @(negedge clk);
    $display("rate switch: A had %0d unread samples when the lane moved to C", 16'(write_index[0] - read_index[0]));
    check(16'(write_index[0] - read_index[0]) > 16'd0, "rate switch: served ahead of a busy context");
    while (!(unit_ctx == 2'd2 && read_index[2] == 16'd80)) @(negedge clk);
    served_at = cycle - mark;
    repeat (40) @(negedge clk);
    check(read_index[2] == 16'd80 && processed[2] == 80, "rate switch: reading holds at the window end");
    unit_next = 16'd40;
    warm_seen = 0;
    sequencer_pulse(2, 40, 0);
    mark = processed[2];
    repeat (300) @(negedge clk);
    $display("rate switch: C reached its window end %0d cycles after its last window sample, replayed %0d",
             served_at, processed[2] - mark);
    check(errors == 0 && processed[2] - mark == 40, "rate switch: replay from the window start after warm-up");
    repeat (WAIT_LIMIT + 1000) @(negedge clk);
    check(errors == 0 && processed[0] == 200, "rate switch: A finished within the wait bound");
    check(ready_low == 0, "rate switch: chan_ready never fell");

    // Two contexts switch rate together: slots 3 and 2 hold open windows
    // from 40 to 80, and their last window samples arrive within a few
    // cycles while A streams. Both are served, one after the other, before
    // the lane returns to A.
    reset_all();
    ctx_enable = 4'b1101;
    rate[3] = 1000;
    left[3] = 30;
    while (!(unit_valid && unit_ctx == 2'd3 && processed[3] == 30)) @(negedge clk);
    sequencer_pulse(0, 40, 80);
    rate[2] = 1000;
    left[2] = 33;
    while (!(unit_valid && unit_ctx == 2'd2 && processed[2] == 33)) @(negedge clk);
    sequencer_pulse(0, 40, 80);
    rate[0] = 1000;
    left[0] = 200;
    while (!(unit_valid && unit_ctx == 2'd0)) @(negedge clk);
    left[3] = 50;
    left[0] = 100000;
    repeat (20) @(negedge clk);
    left[2] = 47;
    while (!(write_index[2] >= 16'd80 && write_index[3] >= 16'd80)) @(negedge clk);
    begin
      int order [3];
      int served;
      served = 0;
      for (int t = 0; t < WAIT_LIMIT + 3000 && served < 3; t++) begin
        @(negedge clk);
        if (unit_valid && u_ctrl.state == u_ctrl.S_RUN && int'(unit_ctx) != 0
            && (served == 0 || int'(unit_ctx) != order[served - 1])) begin
          order[served] = int'(unit_ctx);
          served++;
        end
        if (served == 2 && unit_valid && u_ctrl.state == u_ctrl.S_RUN && unit_ctx == 2'd0) begin
          order[served] = 0;
          served++;
        end
        if (unit_valid && unit_ctx >= 2'd2 && window_open[unit_ctx] && read_index[unit_ctx] == 16'd80
            && pipe_idle && !rd_busy) begin
          unit_next = 16'd40;
          warm_seen = 0;
          sequencer_pulse(2, 40, 0);
        end
      end
      $display("dual switch: %0d served: %0d, %0d, %0d, A had %0d unread", served, order[0], order[1], order[2],
               16'(write_index[0] - read_index[0]));
      check(served == 3 && order[0] >= 2 && order[1] >= 2 && order[0] != order[1] && order[2] == 0,
            "dual switch: both urgent contexts served before the busy one");
    end
    left[0] = 0;
    repeat (WAIT_LIMIT + 1000) @(negedge clk);
    check(errors == 0 && processed[2] == 120 && processed[3] == 120 && processed[0] == sent[0],
          "dual switch: every sample once, replays included");

    // Disabling the running context stops it at a sample boundary, drops its
    // samples and raises its stopped bit. Enabled again, it starts from the
    // initial state and not from its old record.
    reset_all();
    ctx_enable = 4'b0011;
    rate[0] = 1000;
    left[0] = 400;
    rate[1] = 60;
    left[1] = 100000;
    while (!(unit_valid && unit_ctx == 2'd0 && processed[0] > 100)) @(negedge clk);
    ctx_enable[0] = 1'b0;
    left[0] = 0;
    repeat (100) @(negedge clk);
    check(ctx_stopped[0] && write_index[0] == 16'd0 && !(unit_valid && unit_ctx == 2'd0),
          "disable: stopped, samples dropped");
    check(!u_ctrl.record_valid[0], "disable: record discarded");
    mark = inits;
    sent[0] = 0;
    processed[0] = 0;
    ctx_enable[0] = 1'b1;
    rate[0] = 1000;
    left[0] = 200;
    repeat (3000) @(negedge clk);
    check(errors == 0 && processed[0] == 200 && inits > mark, "disable: enabled again from the initial state");

    // The enable falls and rises while the context is switched out and its
    // record is valid: the old record must not be loaded.
    while (!(unit_valid && unit_ctx == 2'd1 && u_ctrl.record_valid[0])) @(negedge clk);
    check(u_ctrl.record_valid[0], "re-enable: record valid before");
    ctx_enable[0] = 1'b0;
    @(negedge clk);
    ctx_enable[0] = 1'b1;
    sent[0] = 0;
    processed[0] = 0;
    repeat (2) @(negedge clk);
    check(!u_ctrl.record_valid[0], "re-enable: record flag cleared");
    left[0] = 60;
    repeat (WAIT_LIMIT + 2000) @(negedge clk);
    check(errors == 0 && processed[0] == sent[0] && sent[0] > 0, "re-enable: starts from the initial state");
    left[1] = 0;

    // The enable falls and rises while the running context's record is being
    // written back: the write-back must not set the flag again.
    reset_all();
    ctx_enable = 4'b0011;
    rate[0] = 1000;
    left[0] = 300;
    rate[1] = 60;
    left[1] = 100000;
    while (!(u_ctrl.state == u_ctrl.S_SWAP && u_ctrl.saving && unit_ctx == 2'd0 && u_ctrl.save_issued == 4'd3))
      @(negedge clk);
    ctx_enable[0] = 1'b0;
    left[0] = 0;
    @(negedge clk);
    ctx_enable[0] = 1'b1;
    mark = inits;
    repeat (20) @(negedge clk);
    check(!u_ctrl.record_valid[0], "write-back: flag stays clear after a re-enable during the save");
    sent[0] = 0;
    processed[0] = 0;
    rate[0] = 1000;
    left[0] = 60;
    repeat (WAIT_LIMIT + 2000) @(negedge clk);
    check(errors == 0 && processed[0] == 60 && inits > mark, "write-back: the context restarts from the initial state");
    left[1] = 0;

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "lane controller tests failed");
    $finish;
  end

  initial begin
    #400000;
    $fatal(1, "watchdog");
  end

endmodule
