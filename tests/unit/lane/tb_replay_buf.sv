// Unit testbench of the replay buffer.
module tb_replay_buf;
  import bdm_pkg::*;

  logic clk = 1'b0;
  always #1 clk = !clk;

  // DUT PORTS
  logic             rst;
  logic             rst_port;
  logic             chan_valid;
  logic             chan_ready;
  logic [23:0]      chan_data;
  logic [3:0]       chan_tag;
  logic [3:0]       ctx_enable;
  logic [3:0][3:0]  ctx_tag;
  logic [7:0]       drop_count;
  logic [3:0][15:0] write_index;
  logic [3:0][15:0] read_index;
  logic [3:0]       window_open;
  logic [3:0][15:0] window_start;
  logic             rd_want;
  logic [1:0]       rd_ctx;
  logic [15:0]      rd_next;
  logic             rd_warm;
  logic             rd_take;
  logic             rd_busy;
  logic             smp_valid;
  logic             smp_warm;
  logic [1:0]       smp_ctx;
  logic [15:0]      smp_index;
  logic [23:0]      smp_data;
  logic [2:0]       smp_gain;

  bdm_replay_buf dut (
    .clk         (clk),
    .rst         (rst),
    .rst_port    (rst_port),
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
    .rd_first    (1'b0),
    .rd_take     (rd_take),
    .rd_busy     (rd_busy),
    .smp_valid   (smp_valid),
    .smp_warm    (smp_warm),
    .smp_first   (),
    .smp_ctx     (smp_ctx),
    .smp_index   (smp_index),
    .smp_data    (smp_data),
    .smp_gain    (smp_gain)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // REFERENCE OF ACCEPTED SAMPLES
  localparam int DEPTH = 4096;
  localparam int VECTORS = 2560;
  localparam logic [3:0] TAG0 = 4'd3;
  localparam logic [3:0] TAG1 = 4'd9;
  localparam logic [3:0] TAG2 = 4'd12;
  localparam logic [3:0] TAG3 = 4'd5;

  logic [30:0] vectors [VECTORS];
  logic [26:0] stored [4][DEPTH];
  int          accepted [4];
  int          unmatched;
  int          mismatches;
  int          checked;
  logic        check_codes;

  function automatic int slot_of(input logic [3:0] tag);
    for (int c = 0; c < 4; c++) begin
      if (ctx_enable[c] && ctx_tag[c] == tag) return c;
    end
    return -1;
  endfunction

  // SOURCE
  localparam int SRC_OFF = 0;
  localparam int SRC_FILE = 1;
  localparam int SRC_ROTATE = 2;
  localparam int SRC_SINGLE = 3;

  int         source_mode = SRC_OFF;
  int         source_percent = 100;
  int         file_position;
  int         rotate;
  logic [3:0] single_tag;
  logic [3:0] rotate_tags [4];

  always @(posedge clk) begin
    if (chan_valid && chan_ready) begin
      int slot;
      slot = slot_of(chan_tag);
      if (slot < 0) begin
        unmatched++;
      end else begin
        stored[slot][accepted[slot] % DEPTH] = {source_mode == SRC_FILE ? vectors[file_position][2:0] : 3'd0,
                                                chan_data};
        accepted[slot]++;
      end
      if (source_mode == SRC_FILE) file_position++;
      if (source_mode == SRC_ROTATE) rotate = (rotate + 1) % 4;
    end
    if (!(chan_valid && !chan_ready)) begin
      logic offer;
      offer = ($urandom % 100) < source_percent;
      chan_valid <= 1'b0;
      case (source_mode)
        SRC_FILE: begin
          if (offer && file_position < VECTORS) begin
            chan_valid <= 1'b1;
            chan_tag <= vectors[file_position][30:27];
            chan_data <= vectors[file_position][26:3];
          end
        end
        SRC_ROTATE: begin
          chan_valid <= offer;
          chan_tag <= rotate_tags[rotate];
          chan_data <= 24'($urandom);
        end
        SRC_SINGLE: begin
          chan_valid <= offer;
          chan_tag <= single_tag;
          chan_data <= 24'($urandom);
        end
        default: ;
      endcase
    end
  end

  // READER
  // Plays the lane controller: reads one context in order, with a warm-up
  // count, and keeps the context's oldest unread index.
  logic        reader_on;
  logic [15:0] reader_stop;
  int          warm_left;
  int          taken;

  logic        reader_bounded;

  assign rd_want = reader_on && (!reader_bounded || rd_next != reader_stop);
  assign rd_warm = warm_left != 0;

  always @(posedge clk) begin
    if (rd_take) begin
      rd_next <= rd_next + 16'd1;
      taken++;
      if (warm_left != 0) begin
        warm_left <= warm_left - 1;
      end else begin
        read_index[rd_ctx] <= rd_next + 16'd1;
      end
    end
  end

  task automatic start_reader(input int slot, input int warm, input int stop);
    @(negedge clk);
    rd_ctx = 2'(slot);
    warm_left = warm;
    rd_next = read_index[slot] - 16'(warm);
    expect_next = rd_next;
    reader_stop = 16'(stop);
    reader_bounded = stop >= 0;
    reader_on = 1'b1;
  endtask

  task automatic stop_reader();
    @(negedge clk);
    reader_on = 1'b0;
    @(negedge clk);
    while (rd_busy) @(negedge clk);
  endtask

  // OUTPUT CHECK
  logic [15:0] expect_next;

  always @(posedge clk) begin
    if (smp_valid) begin
      logic [26:0] want;
      logic        negative;
      negative = smp_index[15];
      want = negative ? 27'd0 : stored[smp_ctx][smp_index % DEPTH];
      checked++;
      if (smp_index != expect_next || smp_ctx != rd_ctx || smp_data != want[23:0]
          || (check_codes && !negative && smp_gain != want[26:24])) begin
        mismatches++;
        if (mismatches < 10) begin
          $display("mismatch ctx %0d index %0d (expected %0d): data %h gain %0d, want %h gain %0d",
                   smp_ctx, smp_index, expect_next, smp_data, smp_gain, want[23:0], want[26:24]);
        end
      end
      expect_next <= smp_index + 16'd1;
    end
  end

  // RESET AND SET-UP
  task automatic reset_all();
    @(negedge clk);
    rst = 1'b1;
    rst_port = 1'b1;
    source_mode = SRC_OFF;
    chan_valid = 1'b0;
    reader_on = 1'b0;
    warm_left = 0;
    rd_next = 16'd0;
    rd_ctx = 2'd0;
    read_index = '0;
    window_open = 4'd0;
    window_start = '0;
    ctx_enable = 4'd0;
    ctx_tag = {TAG3, TAG2, TAG1, TAG0};
    for (int c = 0; c < 4; c++) accepted[c] = 0;
    unmatched = 0;
    mismatches = 0;
    checked = 0;
    file_position = 0;
    rotate = 0;
    check_codes = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    rst_port = 1'b0;
  endtask

  function automatic int max_write();
    int result = 0;
    for (int c = 0; c < 4; c++) if (ctx_enable[c] && int'(write_index[c]) > result) result = int'(write_index[c]);
    return result;
  endfunction

  // Reads every enabled context to its end, 64 samples at a time, with a
  // warm-up at every switch.
  task automatic drain_all(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      for (int c = 0; c < 4; c++) begin
        if (ctx_enable[c] && read_index[c] != write_index[c]) begin
          int stop;
          stop = int'(read_index[c]) + 64;
          start_reader(c, 32, stop);
          for (int wait_cycles = 0; wait_cycles < 400 && rd_next != reader_stop; wait_cycles++) @(negedge clk);
          stop_reader();
        end
      end
    end
  endtask

  // TESTS
  string vector_file;

  initial begin
    int first_low;
    int low_cycles;
    int mark;

    if (!$value$plusargs("agc=%s", vector_file)) vector_file = "build/lane/agc_vectors.hex";
    $readmemh(vector_file, vectors);
    rst = 1'b1;
    rst_port = 1'b1;

    // Interleaved contexts with concurrent reads, data and gain codes
    // against the AGC model.
    reset_all();
    ctx_enable = 4'hF;
    check_codes = 1'b1;
    source_mode = SRC_FILE;
    source_percent = 70;
    rotate_tags = '{TAG0, TAG1, TAG2, TAG3};
    for (int round = 0; round < 400 && file_position < VECTORS; round++) begin
      drain_all(1);
      repeat (20) @(negedge clk);
    end
    drain_all(12);
    check(file_position == VECTORS, "agc: every vector accepted");
    check(accepted[0] == 640 && accepted[1] == 640 && accepted[2] == 640 && accepted[3] == 640,
          "agc: 640 samples per context");
    check(read_index[0] == 640 && read_index[1] == 640 && read_index[2] == 640 && read_index[3] == 640,
          "agc: every sample read");
    check(mismatches == 0 && checked > 2560, "agc: data and gain codes equal the model");
    $display("agc: %0d samples checked, %0d mismatches", checked, mismatches);

    // Tags interleaved at one sample per cycle and no reads: chan_ready
    // stays high until a context reaches the limit.
    reset_all();
    ctx_enable = 4'hF;
    rotate_tags = '{TAG0, TAG1, TAG2, TAG3};
    source_mode = SRC_ROTATE;
    source_percent = 100;
    first_low = -1;
    for (int cycle = 0; cycle < 1200; cycle++) begin
      @(negedge clk);
      if (cycle > 2 && !chan_ready && first_low < 0) first_low = max_write();
    end
    source_mode = SRC_OFF;
    $display("interleaved: ready fell at %0d samples in the fullest context, final %0d %0d %0d %0d",
             first_low, write_index[0], write_index[1], write_index[2], write_index[3]);
    check(first_low >= 218 && first_low <= 224, "interleaved: ready high until the limit");
    check(max_write() <= 224 && max_write() >= 220, "interleaved: fullest context stops within the limit");
    check(accepted[0] + accepted[1] + accepted[2] + accepted[3] >= 4 * 218, "interleaved: every context filled");
    drain_all(6);
    check(mismatches == 0 && read_index[0] == 16'(accepted[0]) && read_index[3] == 16'(accepted[3]),
          "interleaved: every sample read back");

    // One context at one sample per cycle with the reader keeping up, then
    // back-pressure to the limit and release.
    reset_all();
    ctx_enable = 4'b0001;
    single_tag = TAG0;
    source_mode = SRC_SINGLE;
    source_percent = 100;
    start_reader(0, 32, -1);
    repeat (1000) @(negedge clk);
    mark = accepted[0];
    low_cycles = 0;
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(negedge clk);
      if (!chan_ready) low_cycles++;
    end
    $display("stream: %0d samples in 2000 cycles, ready low %0d cycles", accepted[0] - mark, low_cycles);
    check(accepted[0] - mark == 2000 && low_cycles == 0, "stream: one sample per cycle while the lane reads");
    stop_reader();
    repeat (600) @(negedge clk);
    $display("back-pressure: occupancy %0d", 16'(write_index[0] - read_index[0]));
    check(!chan_ready && 16'(write_index[0] - read_index[0]) >= 220 && 16'(write_index[0] - read_index[0]) <= 224,
          "back-pressure: ready low at 220 to 224 unread samples");
    start_reader(0, 32, -1);
    repeat (500) @(negedge clk);
    check(chan_ready, "back-pressure: ready rises again");
    source_mode = SRC_OFF;
    repeat (600) @(negedge clk);
    stop_reader();
    check(mismatches == 0 && read_index[0] == 16'(accepted[0]), "back-pressure: every sample read back");

    // An open sync window at sample 100 holds the buffer even when the lane
    // has read to sample 180, and the replay from the window start finds
    // its warm-up and every sample intact.
    reset_all();
    ctx_enable = 4'b0010;
    window_open = 4'b0010;
    window_start[1] = 16'd100;
    single_tag = TAG1;
    source_mode = SRC_SINGLE;
    source_percent = 100;
    start_reader(1, 32, 180);
    repeat (700) @(negedge clk);
    $display("window: read to %0d, written %0d, ready %0d", read_index[1], write_index[1], chan_ready);
    check(read_index[1] == 16'd180, "window: lane read to sample 180");
    check(!chan_ready && write_index[1] >= 16'd320 && write_index[1] <= 16'd324,
          "window: writing stops 224 samples after the window start");
    stop_reader();
    @(negedge clk);
    window_open = 4'd0;
    read_index[1] = 16'd100;
    start_reader(1, 32, -1);
    repeat (300) @(negedge clk);
    source_mode = SRC_OFF;
    repeat (400) @(negedge clk);
    stop_reader();
    check(mismatches == 0 && read_index[1] == 16'(accepted[1]), "window: replay from sample 68 reads intact data");

    // Interleaved tags at full rate while the reader follows each context
    // at its newest sample, so reads and pair writes meet on one SRAM.
    reset_all();
    ctx_enable = 4'hF;
    rotate_tags = '{TAG0, TAG1, TAG2, TAG3};
    source_mode = SRC_ROTATE;
    source_percent = 100;
    for (int round = 0; round < 120; round++) begin
      int slot;
      slot = round % 4;
      start_reader(slot, 32 + round % 3, -1);
      repeat (12 + round % 7) @(negedge clk);
      stop_reader();
    end
    source_mode = SRC_OFF;
    repeat (8) @(negedge clk);
    drain_all(8);
    check(mismatches == 0 && read_index[0] == 16'(accepted[0]) && read_index[2] == 16'(accepted[2]),
          "collisions: reads at the newest sample with interleaved writes");
    $display("collisions: %0d samples checked", checked);

    // Unmatched tags and a disabled slot are dropped and counted, and the
    // count saturates.
    reset_all();
    ctx_enable = 4'b0001;
    rotate_tags = '{TAG0, 4'd7, TAG1, 4'd7};
    source_mode = SRC_ROTATE;
    source_percent = 100;
    repeat (200) @(negedge clk);
    source_mode = SRC_OFF;
    repeat (8) @(negedge clk);
    check(drop_count == 8'(unmatched) && unmatched > 100 && unmatched < 255, "drops: counted");
    check(write_index[0] == 16'(accepted[0]), "drops: matched samples kept");
    source_mode = SRC_ROTATE;
    repeat (300) @(negedge clk);
    source_mode = SRC_OFF;
    repeat (8) @(negedge clk);
    check(drop_count == 8'hFF && unmatched > 255, "drops: count saturates at 255");

    // A context disabled and enabled again starts from index 0, and its
    // warm-up mark the first sample reads zeros.
    drain_all(4);
    @(negedge clk);
    ctx_enable = 4'b0000;
    repeat (2) @(negedge clk);
    check(write_index[0] == 16'd0, "enable: pointers cleared");
    accepted[0] = 0;
    read_index[0] = 16'd0;
    ctx_enable = 4'b0001;
    single_tag = TAG0;
    source_mode = SRC_SINGLE;
    source_percent = 30;
    repeat (100) @(negedge clk);
    source_mode = SRC_OFF;
    repeat (8) @(negedge clk);
    mark = checked;
    start_reader(0, 32, int'(accepted[0]));
    repeat (200) @(negedge clk);
    stop_reader();
    check(mismatches == 0 && checked - mark == 32 + accepted[0], "enable: warm-up mark sample 0 reads zeros");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "replay buffer tests failed");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "watchdog");
  end

endmodule
