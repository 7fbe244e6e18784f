`timescale 1ns/1ps

module bdm_tb;

  import bdm_pkg::*;

  localparam int L = 2;                       // lanes of the default build
  localparam int CONTEXTS = 4 * L;
  localparam int STREAMS = 8;                 // stream slots per lane
  localparam int SAMPLE_DEPTH = 1 << 18;
  localparam int BEAT_DEPTH = 1 << 16;
  localparam int DESC_DEPTH = 1024;
  localparam int DESC_WORDS = 8;
  localparam int DESC_BASE = 32;
  localparam logic [31:0] DATA_MAGIC = 32'h4244_4d31;
  localparam longint ONE_PER_CYCLE = 4;       // stream intervals in quarter cycles
  localparam longint RATE_8MSPS = 425;        // 106.25 cycles at 850 MHz
  localparam int READY_LIMIT_BENCH = 220;     // unread samples below which chan_ready must hold

  // CLOCKS AND RESETS
  logic dsp_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic dsp_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real dsp_period = 1.176;
  real ring_period = 10.0;
  real ring_phase = 3.3;
  bit dsp_clock_on = 1'b1;
  longint cycle = 0;
  longint ring_cycle = 0;

  // DUT PORTS
  logic [L-1:0] chan_valid = '0;
  logic [L-1:0] chan_ready;
  logic [24*L-1:0] chan_data = '0;
  logic [4*L-1:0] chan_tag = '0;
  logic lc_valid;
  logic lc_ready = 1'b1;
  logic [3:0] lc_tag;
  logic [2:0] lc_bits;
  logic [1:0] lc_count;
  logic [23:0] lc_soft;
  logic [7:0] lc_status;
  logic [191:0] wifi_in_data = '0;
  logic wifi_in_valid = 1'b0;
  logic [191:0] wifi_out_data;
  logic wifi_out_valid;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  bdm_top dut (
    .dsp_clk(dsp_clk),
    .ring_clk(ring_clk),
    .dsp_rst_n(dsp_rst_n),
    .ring_rst_n(ring_rst_n),
    .chan_valid(chan_valid),
    .chan_ready(chan_ready),
    .chan_data(chan_data),
    .chan_tag(chan_tag),
    .lc_valid(lc_valid),
    .lc_ready(lc_ready),
    .lc_tag(lc_tag),
    .lc_bits(lc_bits),
    .lc_count(lc_count),
    .lc_soft(lc_soft),
    .lc_status(lc_status),
    .wifi_in_data(wifi_in_data),
    .wifi_in_valid(wifi_in_valid),
    .wifi_out_data(wifi_out_data),
    .wifi_out_valid(wifi_out_valid),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SELECTION
  string test_name = "workload";
  string data_dir = "tests/cases/bench/";
  int unsigned seed = 1;
  longint watchdog_cycles = 2_000_000;

  task automatic read_plusargs();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("data_dir=%s", data_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
  endtask

  // RANDOM NUMBERS
  // A private xorshift keeps every simulator on the same sequence for a seed.
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", dsp_period));
    forever begin
      #(dsp_period / 2.0);
      if (dsp_clock_on)
        dsp_clk = ~dsp_clk;
      else
        dsp_clk = 1'b0;
    end
  end

  initial begin
    int unsigned phase_seed;
    void'($value$plusargs("seed=%d", phase_seed));
    ring_phase = 1.0 + real'((phase_seed * 37) % 80) / 10.0;
    #(ring_phase);
    forever begin
      ring_clk = ~ring_clk;
      #(ring_period / 2.0);
    end
  end

  always @(posedge dsp_clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // ERRORS
  int errors = 0;

  // The first errors are printed, and after them the first of each kind.
  bit error_kinds [string];

  function automatic void fail(string text);
    string kind;
    errors++;
    kind = text.substr(0, text.len() > 16 ? 15 : text.len() - 1);
    if (errors <= 20 || (!error_kinds.exists(kind) && error_kinds.size() < 100))
      $display("[%0d] ERROR %s", cycle, text);
    error_kinds[kind] = 1'b1;
  endfunction

  // STIMULUS AND EXPECTED DATA
  logic [63:0] desc_mem [0:DESC_DEPTH-1];
  logic [23:0] sample_mem [0:SAMPLE_DEPTH-1];
  logic [39:0] beat_mem [0:BEAT_DEPTH-1];
  int channels = 0;
  bit data_loaded = 1'b0;

  task automatic load_data();
    string prefix;
    prefix = {data_dir, test_name};
    for (int i = 0; i < DESC_DEPTH; i++)
      desc_mem[i] = '0;
    $readmemh({prefix, "_chan.hex"}, desc_mem);
    $readmemh({prefix, "_samples.hex"}, sample_mem);
    $readmemh({prefix, "_beats.hex"}, beat_mem);
    if (desc_mem[0][63:32] !== DATA_MAGIC) begin
      fail($sformatf("no stimulus for run %s in %s_chan.hex", test_name, prefix));
      return;
    end
    channels = int'(desc_mem[0][15:0]);
    data_loaded = 1'b1;
    $display("run %s: %0d channels loaded", test_name, channels);
  endtask

  function automatic logic [63:0] desc(int channel, int word);
    return desc_mem[DESC_BASE + DESC_WORDS * channel + word];
  endfunction

  function automatic int ch_mode(int channel);
    return int'(desc(channel, 0)[63:56]);
  endfunction

  function automatic int ch_samples(int channel);
    return int'(desc(channel, 2)[31:0]);
  endfunction

  function automatic int ch_sample_base(int channel);
    return int'(desc(channel, 2)[63:32]);
  endfunction

  function automatic int ch_beats(int channel);
    return int'(desc(channel, 3)[31:0]);
  endfunction

  function automatic int ch_beat_base(int channel);
    return int'(desc(channel, 3)[63:32]);
  endfunction

  // Index of the last sample of a packet's DPSK sync window, or -1.
  function automatic int ch_mark(int channel, int packet);
    logic [31:0] mark;
    mark = packet == 0 ? desc(channel, 4)[31:0] : desc(channel, 4)[63:32];
    return mark == 32'hffff_ffff ? -1 : int'(mark);
  endfunction

  function automatic int ch_param(int channel);
    return int'(desc(channel, 5)[31:0]);
  endfunction

  // PLACEMENT
  // Word 6: lane, slot, tag, phase, interval in quarter cycles. Word 7: start delay in cycles,
  // flags, and the number of samples to send (0 for all).
  localparam int FLAG_PAIR = 1;               // one of two contexts whose rate switches meet
  localparam int FLAG_DROP = 2;               // no context takes the tag
  localparam int FLAG_STALL = 4;              // lc_ready falls when sample ch_param is taken
  localparam int FLAG_LOOSE = 8;              // beats may end early
  localparam int FLAG_RUNS = 16;              // beats must come in runs of one switching period

  function automatic int ch_lane(int channel);
    return int'(desc(channel, 6)[63:56]);
  endfunction

  function automatic int ch_slot(int channel);
    return int'(desc(channel, 6)[55:48]);
  endfunction

  function automatic int ch_tag(int channel);
    return int'(desc(channel, 6)[47:40]);
  endfunction

  function automatic int ch_phase(int channel);
    return int'(desc(channel, 6)[39:32]);
  endfunction

  function automatic longint ch_interval(int channel);
    return longint'(desc(channel, 6)[31:0]);
  endfunction

  function automatic longint ch_delay(int channel);
    return longint'(desc(channel, 7)[63:32]);
  endfunction

  function automatic int ch_flags(int channel);
    return int'(desc(channel, 7)[31:24]);
  endfunction

  function automatic int ch_send(int channel);
    int count;
    count = int'(desc(channel, 7)[23:0]);
    return count == 0 ? ch_samples(channel) : count;
  endfunction

  // WI-FI SOURCE AND CHECKER
  // The bench keeps its own copy of the two stages. Data registers load only with valid.
  bit wifi_on = 1'b1;
  logic stage1_valid;
  logic [191:0] stage1_data;
  logic stage2_valid;
  logic [191:0] stage2_data;
  int wifi_known = 0;                         // cycles of defined input seen
  bit stage1_data_known = 1'b0;
  bit stage2_data_known = 1'b0;
  longint wifi_beats = 0;

  always @(posedge dsp_clk) begin
    if (wifi_known >= 2) begin
      if (wifi_out_valid !== stage2_valid)
        fail($sformatf("wifi_out_valid %b, expected %b", wifi_out_valid, stage2_valid));
      if (stage2_data_known && wifi_out_data !== stage2_data)
        fail("wifi_out_data differs from wifi_in_data two cycles earlier");
      if (stage2_valid === 1'b1)
        wifi_beats++;
    end
    stage2_valid <= stage1_valid;
    if (stage1_valid) begin
      stage2_data <= stage1_data;
      stage2_data_known <= stage1_data_known;
    end
    stage1_valid <= wifi_in_valid;
    if (wifi_in_valid) begin
      stage1_data <= wifi_in_data;
      stage1_data_known <= 1'b1;
    end
    if (wifi_known < 2)
      wifi_known <= wifi_known + 1;
    wifi_in_valid <= wifi_on && (random_word() % 4 != 0);
    wifi_in_data <= {random_word(), random_word(), random_word(), random_word(), random_word(), random_word()};
  end

  // RESET OBSERVATION
  // Counts of dsp_clk edges at which the raw reset was seen low, and seen high again since.
  // The port rule is checked from the fourth low edge to the third high edge: the logic behind
  // the port is in reset there, whatever the synchronizer's phase.
  int dsp_low_edges = 0;
  int dsp_high_edges = 1000;
  bit dsp_reset_done = 1'b0;                  // the first reset has acted
  int ring_low_edges = 0;
  int ring_high_edges = 1000;
  bit ring_reset_done = 1'b0;

  always @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      dsp_low_edges <= dsp_low_edges + 1;
      dsp_high_edges <= 0;
      if (dsp_low_edges >= 4)
        dsp_reset_done <= 1'b1;
    end else begin
      if (dsp_high_edges == 0 && dsp_low_edges > 0)
        dsp_high_edges <= 1;
      else if (dsp_high_edges < 1000)
        dsp_high_edges <= dsp_high_edges + 1;
      if (dsp_high_edges >= 3)
        dsp_low_edges <= 0;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges <= ring_low_edges + 1;
      ring_high_edges <= 0;
      if (ring_low_edges >= 4)
        ring_reset_done <= 1'b1;
    end else begin
      if (ring_high_edges == 0 && ring_low_edges > 0)
        ring_high_edges <= 1;
      else if (ring_high_edges < 1000)
        ring_high_edges <= ring_high_edges + 1;
      if (ring_high_edges >= 3)
        ring_low_edges <= 0;
    end
  end

  function automatic bit dsp_port_closed();
    return (!dsp_rst_n && dsp_low_edges >= 3) || (dsp_rst_n && dsp_low_edges >= 4 && dsp_high_edges < 3);
  endfunction

  // Edges since release within which chan_ready must be back.
  int ready_return_edges = 8;

  always @(posedge dsp_clk) begin
    if (dsp_reset_done) begin
      if ($isunknown(chan_ready) || $isunknown(lc_valid))
        fail($sformatf("control output unknown: chan_ready %b lc_valid %b", chan_ready, lc_valid));
      if (dsp_port_closed()) begin
        if (chan_ready !== '0)
          fail($sformatf("chan_ready %b while the demodulator is in reset", chan_ready));
        if (lc_valid !== 1'b0)
          fail("lc_valid high while the demodulator is in reset");
      end
    end
  end

  // LANE DRIVERS
  // Each lane has stream slots. A slot sends one channel's samples under one tag, one sample
  // every interval (quarter cycles). Due slots are served round robin, so slots at one per cycle
  // interleave their tags.
  bit st_on [L][STREAMS];
  int st_tag [L][STREAMS];
  int st_channel [L][STREAMS];
  int st_base [L][STREAMS];
  int st_count [L][STREAMS];
  int st_next [L][STREAMS];
  longint st_interval [L][STREAMS];
  longint st_due [L][STREAMS];
  int offer_slot [L];
  int last_slot [L];
  int gap_percent [L];
  longint accepted [L];
  longint accepted_slot [L][STREAMS];
  longint last_accept_cycle [L];
  bit hold_ready_high [L];
  bit offer_during_reset = 1'b1;

  // First acceptance cycle of each mark (last sample of a sync window) per tag and packet.
  longint mark_cycle [16][2];
  int mark_index [16][2];

  initial begin
    for (int l = 0; l < L; l++) begin
      offer_slot[l] = -1;
      last_slot[l] = 0;
      gap_percent[l] = 0;
      accepted[l] = 0;
      hold_ready_high[l] = 1'b0;
      for (int s = 0; s < STREAMS; s++) begin
        st_on[l][s] = 1'b0;
        accepted_slot[l][s] = 0;
      end
    end
    for (int t = 0; t < 16; t++)
      for (int p = 0; p < 2; p++) begin
        mark_cycle[t][p] = -1;
        mark_index[t][p] = -1;
      end
  end

  function automatic int pick_slot(int lane);
    for (int i = 1; i <= STREAMS; i++) begin
      int s;
      s = (last_slot[lane] + i) % STREAMS;
      if (st_on[lane][s] && st_next[lane][s] < st_count[lane][s] && st_due[lane][s] <= 4 * cycle)
        return s;
    end
    return -1;
  endfunction

  always @(posedge dsp_clk) begin
    for (int l = 0; l < L; l++) begin
      int s;
      s = offer_slot[l];

      if (hold_ready_high[l] && dsp_reset_done && chan_ready[l] !== 1'b1)
        fail($sformatf("chan_ready of lane %0d fell", l));

      if (s >= 0 && chan_valid[l] && chan_ready[l] === 1'b1) begin
        int tag;
        tag = st_tag[l][s];
        for (int p = 0; p < 2; p++)
          if (mark_index[tag][p] == st_next[l][s] && mark_cycle[tag][p] < 0)
            mark_cycle[tag][p] = cycle;
        st_next[l][s]++;
        st_due[l][s] += st_interval[l][s];
        accepted[l]++;
        accepted_slot[l][s]++;
        last_accept_cycle[l] = cycle;
        offer_slot[l] = -1;
        if (st_next[l][s] >= st_count[l][s])
          st_on[l][s] = 1'b0;
      end

      if (offer_slot[l] >= 0 && !st_on[l][offer_slot[l]])
        offer_slot[l] = -1;

      if (offer_slot[l] < 0 && (offer_during_reset || dsp_rst_n)) begin
        s = pick_slot(l);
        if (s >= 0 && gap_percent[l] > 0 && random_below(100) < gap_percent[l])
          s = -1;
        if (s >= 0) begin
          offer_slot[l] = s;
          last_slot[l] = s;
        end
      end

      if (offer_slot[l] >= 0) begin
        s = offer_slot[l];
        chan_valid[l] <= 1'b1;
        chan_data[24*l +: 24] <= sample_mem[st_base[l][s] + st_next[l][s]];
        chan_tag[4*l +: 4] <= 4'(st_tag[l][s]);
      end else begin
        chan_valid[l] <= 1'b0;
        chan_data[24*l +: 24] <= 24'(random_word());
        chan_tag[4*l +: 4] <= 4'(random_word());
      end
    end
  end

  // Starts a channel's samples from first to first + count - 1 on a lane under a tag.
  task automatic start_stream(int lane, int channel, int tag, longint interval, int first = 0, int count = -1,
                              longint delay = 0);
    int s;
    s = -1;
    for (int i = 0; i < STREAMS; i++)
      if (!st_on[lane][i] && s < 0)
        s = i;
    if (s < 0) begin
      fail($sformatf("no free stream slot on lane %0d", lane));
      return;
    end
    if (count < 0)
      count = ch_samples(channel) - first;
    st_tag[lane][s] = tag;
    st_channel[lane][s] = channel;
    st_base[lane][s] = ch_sample_base(channel) + first;
    st_count[lane][s] = count;
    st_next[lane][s] = 0;
    st_interval[lane][s] = interval;
    st_due[lane][s] = 4 * (cycle + delay);
    accepted_slot[lane][s] = 0;
    st_on[lane][s] = 1'b1;
  endtask

  // Starts an unmatched tag: samples of a channel that no enabled context takes.
  task automatic start_drop_stream(int lane, int channel, int tag, longint interval, int count);
    start_stream(lane, channel, tag, interval, 0, count);
  endtask

  function automatic bit lane_busy(int lane);
    for (int s = 0; s < STREAMS; s++)
      if (st_on[lane][s])
        return 1'b1;
    return offer_slot[lane] >= 0;
  endfunction

  function automatic bit streams_busy();
    for (int l = 0; l < L; l++)
      if (lane_busy(l))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic stop_streams(int lane);
    for (int s = 0; s < STREAMS; s++)
      st_on[lane][s] = 1'b0;
  endtask

  task automatic wait_streams(longint limit, string what);
    longint start;
    start = cycle;
    while (streams_busy() && cycle - start < limit)
      @(posedge dsp_clk);
    if (streams_busy())
      fail($sformatf("%s: samples still unaccepted after %0d cycles", what, limit));
  endtask

  // LINK CONTROLLER SINK
  // 0 always ready, 1 random stalls of stall_percent, 2 held low.
  int lc_pattern = 0;
  int stall_percent = 30;

  always @(posedge dsp_clk) begin
    case (lc_pattern)
      0: lc_ready <= 1'b1;
      1: lc_ready <= random_below(100) >= stall_percent;
      default: lc_ready <= 1'b0;
    endcase
  end

  // BEAT CHECKER
  // Each tag has a window of expected beats in beat_mem. Beats of one tag must arrive in order.
  // A loose tag was cut short by a reset or a stop, so its expected beats may end early.
  bit exp_on [16];
  bit exp_loose [16];
  int exp_base [16];
  int exp_count [16];
  int exp_next [16];
  longint beats_compared = 0;
  longint beats_required = 0;
  longint beats_of_tag [16];
  longint switch_cycles [16][2];
  int switches_seen [16];
  longint max_switch_cycles = -1;
  bit check_beats = 1'b0;
  int tag_lane [16];
  int tag_mode [16];
  int order_left = 0;                        // beats still held to round-robin order
  int order_seen = 0;
  int order_last_lane = -1;

  // SWITCHING PERIOD
  // A flagged context never runs dry, and its lane always holds another waiting context, so it leaves
  // after 256 regular samples, or one or two more read after the decision. Its beats between two beats of
  // other tags on the lane are one per symbol of those samples.
  localparam int RUN_SAMPLES = 256;
  bit runs_flagged [16];
  int runs_checked [16];
  int run_tag [L];
  int run_beats [L];
  bit run_after_other [L];

  initial begin
    for (int t = 0; t < 16; t++) begin
      exp_on[t] = 1'b0;
      exp_loose[t] = 1'b0;
      exp_count[t] = 0;
      exp_next[t] = 0;
      beats_of_tag[t] = 0;
      switches_seen[t] = 0;
      runs_flagged[t] = 1'b0;
      runs_checked[t] = 0;
    end
    for (int l = 0; l < L; l++) begin
      run_tag[l] = -1;
      run_beats[l] = 0;
      run_after_other[l] = 1'b0;
    end
  end

  function automatic int symbol_samples(int mode);
    return mode == int'(MODE_LE2M) ? 4 : 8;
  endfunction

  // Closes the run of the lane's current tag when a beat of another tag arrives.
  function automatic void track_run(int lane, int tag);
    int least;
    if (tag == run_tag[lane]) begin
      run_beats[lane]++;
      return;
    end
    if (run_tag[lane] >= 0 && run_after_other[lane] && runs_flagged[run_tag[lane]]) begin
      least = RUN_SAMPLES / symbol_samples(tag_mode[run_tag[lane]]);
      if (run_beats[lane] < least || run_beats[lane] > least + 1)
        fail($sformatf("tag %0d ran for %0d beats between other tags on lane %0d, expected %0d or %0d",
                       run_tag[lane], run_beats[lane], lane, least, least + 1));
      runs_checked[run_tag[lane]]++;
    end
    run_after_other[lane] = run_tag[lane] >= 0;
    run_tag[lane] = tag;
    run_beats[lane] = 1;
  endfunction

  function automatic string beat_text(logic [2:0] bits, logic [1:0] count, logic [23:0] soft_value, logic [7:0] status);
    return $sformatf("bits %b count %0d soft %h status %b", bits, count, soft_value, status);
  endfunction

  always @(posedge dsp_clk) begin
    if (dsp_reset_done && lc_valid === 1'b1 && lc_ready === 1'b1) begin
      int t;
      t = int'(lc_tag);
      beats_of_tag[t]++;

      // Both lanes hold queued beats after a long stall, so the round-robin
      // grant must alternate. The first two beats were popped before the stall.
      if (order_left > 0) begin
        if (order_seen >= 2 && tag_lane[t] == order_last_lane)
          fail($sformatf("lane %0d granted twice in a row while both lanes held beats", tag_lane[t]));
        order_last_lane = tag_lane[t];
        order_seen++;
        order_left--;
      end
      if (exp_on[t])
        track_run(tag_lane[t], t);
      if (!check_beats) begin
        fail($sformatf("beat of tag %0d while no output is expected", t));
      end else if (!exp_on[t]) begin
        fail($sformatf("beat of tag %0d, which carries no channel", t));
      end else if (exp_next[t] >= exp_count[t]) begin
        fail($sformatf("extra beat %0d of tag %0d: %s", exp_next[t], t, beat_text(lc_bits, lc_count, lc_soft, lc_status)));
        exp_next[t]++;
      end else begin
        logic [39:0] expected;
        expected = beat_mem[exp_base[t] + exp_next[t]];
        if ({lc_bits, lc_count, lc_soft, lc_status} !== expected[36:0])
          fail($sformatf("tag %0d beat %0d: got %s, expected %s", t, exp_next[t],
                         beat_text(lc_bits, lc_count, lc_soft, lc_status),
                         beat_text(expected[36:34], expected[33:32], expected[31:8], expected[7:0])));
        if (lc_status[ST_RATE_SWITCH] && switches_seen[t] < 2) begin
          int p;
          p = switches_seen[t];
          if (mark_cycle[t][p] >= 0) begin
            switch_cycles[t][p] = cycle - mark_cycle[t][p];
            $display("[%0d] tag %0d rate switch %0d: %0d cycles", cycle, t, p, switch_cycles[t][p]);
          end else begin
            switch_cycles[t][p] = -1;
          end
          switches_seen[t]++;
        end
        exp_next[t]++;
        beats_compared++;
      end
    end
  end

  // Expects the beats of a channel on a tag from now on.
  task automatic expect_channel(int tag, int channel, bit loose = 1'b0);
    if (exp_on[tag] && !exp_loose[tag] && exp_next[tag] < exp_count[tag])
      fail($sformatf("tag %0d reassigned with %0d of %0d beats delivered", tag, exp_next[tag], exp_count[tag]));
    exp_on[tag] = 1'b1;
    exp_loose[tag] = loose;
    tag_lane[tag] = ch_lane(channel);
    tag_mode[tag] = ch_mode(channel);
    runs_flagged[tag] = (ch_flags(channel) & FLAG_RUNS) != 0;
    runs_checked[tag] = 0;
    exp_base[tag] = ch_beat_base(channel);
    exp_count[tag] = ch_beats(channel);
    exp_next[tag] = 0;
    switches_seen[tag] = 0;
    for (int p = 0; p < 2; p++) begin
      mark_index[tag][p] = ch_mark(channel, p);
      mark_cycle[tag][p] = -1;
      switch_cycles[tag][p] = -1;
    end
    if (!loose)
      beats_required += ch_beats(channel);
  endtask

  // Lets the expected beats of a tag end where they stand (reset, stop).
  task automatic cut_channel(int tag);
    if (exp_on[tag] && !exp_loose[tag])
      beats_required -= exp_count[tag] - exp_next[tag];
    exp_loose[tag] = 1'b1;
  endtask

  function automatic bit beats_pending();
    for (int t = 0; t < 16; t++)
      if (exp_on[t] && !exp_loose[t] && exp_next[t] < exp_count[t])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_beats(longint limit, string what);
    longint start;
    start = cycle;
    while (beats_pending() && cycle - start < limit)
      @(posedge dsp_clk);
    for (int t = 0; t < 16; t++)
      if (exp_on[t] && !exp_loose[t] && exp_next[t] < exp_count[t])
        fail($sformatf("%s: tag %0d delivered %0d of %0d beats within %0d cycles", what, t, exp_next[t],
                       exp_count[t], limit));
  endtask

  // Waits for the streams and their beats, then a quiet spell in which no further beat may come.
  task automatic finish_phase(longint limit, string what);
    wait_streams(limit, what);
    wait_beats(limit, what);
    repeat (400) @(posedge dsp_clk);
  endtask

  task automatic collect_switches(int tag);
    for (int p = 0; p < switches_seen[tag]; p++) begin
      if (switch_cycles[tag][p] < 0)
        fail($sformatf("tag %0d: rate switch %0d before its sync window was buffered", tag, p));
      else if (switch_cycles[tag][p] > max_switch_cycles)
        max_switch_cycles = switch_cycles[tag][p];
    end
  endtask

  // RING MASTER
  // Frames leave one every five ring_clk cycles (four bytes and a gap). Each returned frame is
  // checked against the one sent, in order: hop count less one, flags, address, and data.
  typedef struct packed {
    logic [7:0] hop;
    logic write;
    logic read;
    logic [11:0] addr;
    logic [7:0] data;
    logic [1:0] refused;                      // 0 accepted, 1 refused, 2 either
    logic check_data;                         // compare read data with the register copy
    logic [7:0] read_expect;
    logic use_read_expect;
  } ring_frame_t;

  ring_frame_t ring_tx_queue [$];
  ring_frame_t ring_sent [$];
  int ring_sent_low [$];                      // reset low edges when the first byte left
  int ring_sent_high [$];
  int ring_sent_last_low [$];
  int ring_posted = 0;
  int ring_returned = 0;
  logic [7:0] ring_result [int];
  bit ring_result_ack [int];
  bit ring_result_refused [int];
  int ring_acked_in_reset = 0;
  int ring_frames_in_reset = 0;

  // Register copy for read-back, with the meaningful bits of each register.
  logic [7:0] reg_copy [int];

  function automatic logic [7:0] reg_mask(int addr);
    if (addr < 32 * CONTEXTS) begin
      case (addr % 32)
        0: return 8'h0f;
        1: return 8'h0f;
        16: return 8'h00;
        default: return addr % 32 < 16 ? 8'hff : 8'h00;
      endcase
    end
    if (addr >= 'h300 && addr < 'h340 && (addr % 32) < 18)
      return addr % 2 == 0 ? 8'hff : 8'h03;
    return 8'h00;
  endfunction

  int ring_byte = -1;
  ring_frame_t ring_current;

  always @(posedge ring_clk) begin
    if (ring_byte == -2) begin
      ring_byte = -1;
    end else if (ring_byte == -1 && ring_tx_queue.size() > 0) begin
      ring_current = ring_tx_queue.pop_front();
      ring_sent.push_back(ring_current);
      ring_sent_low.push_back(ring_rst_n ? 0 : ring_low_edges + 1);
      ring_sent_high.push_back(ring_rst_n ? ring_high_edges + 1 : 0);
      ring_sent_last_low.push_back(0);
      ring_byte = 0;
    end
    if (ring_byte >= 0) begin
      ring_in_frame <= 1'b1;
      case (ring_byte)
        0: ring_in_data <= ring_current.hop;
        1: ring_in_data <= {ring_current.write, ring_current.read, 2'b00, ring_current.addr[11:8]};
        2: ring_in_data <= ring_current.addr[7:0];
        default: ring_in_data <= ring_current.data;
      endcase
      if (ring_byte == 3) begin
        ring_sent_last_low[ring_sent_last_low.size() - 1] = ring_rst_n ? 0 : ring_low_edges + 1;
        ring_byte = -2;
      end else begin
        ring_byte++;
      end
    end else begin
      ring_in_frame <= 1'b0;
      ring_in_data <= 8'(random_word());
    end
  end

  // RING RECEIVER
  logic [7:0] rx_bytes [4];
  int rx_count = 0;

  always @(posedge ring_clk) begin
    if (ring_reset_done && $isunknown(ring_out_frame))
      fail("ring_out_frame unknown");
    if (ring_reset_done && ring_out_frame === 1'b1) begin
      if (rx_count < 4)
        rx_bytes[rx_count] = ring_out_data;
      rx_count++;
      if (rx_count == 4)
        ring_check_frame();
      else if (rx_count > 4)
        fail("ring frame longer than four bytes");
    end else begin
      if (rx_count != 0 && rx_count < 4)
        fail($sformatf("ring frame of %0d bytes", rx_count));
      rx_count = 0;
    end
  end

  function automatic void ring_check_frame();
    ring_frame_t sent;
    int low_first;
    int high_first;
    int low_last;
    int id;
    int zone;                                 // 0 out of reset, 1 in reset, 2 either
    bit ack;
    bit refused;
    if (ring_sent.size() == 0) begin
      fail("ring frame returned that was never sent");
      return;
    end
    sent = ring_sent.pop_front();
    low_first = ring_sent_low.pop_front();
    high_first = ring_sent_high.pop_front();
    low_last = ring_sent_last_low.pop_front();
    id = ring_returned;
    ring_returned++;

    if (low_first >= 4 && low_last >= 4)
      zone = 1;
    else if (low_first == 0 && low_last == 0 && high_first >= 6)
      zone = 0;
    else
      zone = 2;

    ack = rx_bytes[1][5];
    refused = rx_bytes[1][4];
    ring_result[id] = rx_bytes[3];
    ring_result_ack[id] = ack;
    ring_result_refused[id] = refused;

    if (rx_bytes[0] !== sent.hop - 8'd1)
      fail($sformatf("ring frame %0d: hop count %0d returned for %0d sent", id, rx_bytes[0], sent.hop));
    if (rx_bytes[1][7:6] !== {sent.write, sent.read} || rx_bytes[1][3:0] !== sent.addr[11:8] ||
        rx_bytes[2] !== sent.addr[7:0])
      fail($sformatf("ring frame %0d: header %h %h returned for address %h", id, rx_bytes[1], rx_bytes[2], sent.addr));

    if (sent.hop != 0 || zone == 1) begin
      if (zone == 1)
        ring_frames_in_reset++;
      if (ack || refused) begin
        fail($sformatf("ring frame %0d (hop %0d, address %h) acknowledged %s", id, sent.hop, sent.addr,
                       zone == 1 ? "during ring reset" : "by a node it was not meant for"));
        if (zone == 1)
          ring_acked_in_reset++;
      end
      if (rx_bytes[3] !== sent.data)
        fail($sformatf("ring frame %0d: data %h changed to %h without an access", id, sent.data, rx_bytes[3]));
      return;
    end

    if (zone == 2) begin
      if (ack && !refused && sent.write)
        reg_copy[int'(sent.addr)] = sent.data;
      return;
    end

    if (!ack)
      fail($sformatf("ring frame %0d (address %h) not acknowledged", id, sent.addr));
    if (sent.refused != 2 && refused !== sent.refused[0])
      fail($sformatf("ring frame %0d (%s %h data %h): refused %b, expected %b", id, sent.write ? "write" : "read",
                     sent.addr, sent.data, refused, sent.refused[0]));
    if (sent.write) begin
      if (rx_bytes[3] !== sent.data)
        fail($sformatf("ring frame %0d: write data %h returned as %h", id, sent.data, rx_bytes[3]));
      if (ack && !refused)
        reg_copy[int'(sent.addr)] = sent.data;
    end else if (sent.read) begin
      if (sent.use_read_expect) begin
        if (rx_bytes[3] !== sent.read_expect)
          fail($sformatf("ring read %h: %h, expected %h", sent.addr, rx_bytes[3], sent.read_expect));
      end else if (sent.check_data && reg_copy.exists(int'(sent.addr))) begin
        logic [7:0] mask;
        mask = reg_mask(int'(sent.addr));
        if ((rx_bytes[3] & mask) !== (reg_copy[int'(sent.addr)] & mask))
          fail($sformatf("ring read %h: %h, expected %h under mask %h", sent.addr, rx_bytes[3],
                         reg_copy[int'(sent.addr)], mask));
      end
    end
  endfunction

  function automatic int ring_post(logic [7:0] hop, bit write, int addr, logic [7:0] data, int refused = 0,
                                   bit check_data = 1'b1);
    ring_frame_t frame;
    frame.hop = hop;
    frame.write = write;
    frame.read = !write;
    frame.addr = 12'(addr);
    frame.data = data;
    frame.refused = 2'(refused);
    frame.check_data = check_data;
    frame.read_expect = '0;
    frame.use_read_expect = 1'b0;
    ring_tx_queue.push_back(frame);
    ring_posted++;
    return ring_posted - 1;
  endfunction

  task automatic ring_wait(int id);
    longint start;
    start = ring_cycle;
    while (ring_returned <= id && ring_cycle - start < 4000)
      @(posedge ring_clk);
    if (ring_returned <= id)
      fail($sformatf("ring frame %0d never returned", id));
  endtask

  task automatic ring_flush();
    if (ring_posted > 0)
      ring_wait(ring_posted - 1);
  endtask

  task automatic ring_write(int addr, logic [7:0] data, int refused = 0);
    int id;
    id = ring_post(8'd0, 1'b1, addr, data, refused);
    ring_wait(id);
  endtask

  task automatic ring_read(int addr, output logic [7:0] data, input bit check_data = 1'b1);
    int id;
    id = ring_post(8'd0, 1'b0, addr, 8'(random_word()), 0, check_data);
    ring_wait(id);
    data = ring_result.exists(id) ? ring_result[id] : 8'hxx;
  endtask

  task automatic ring_read_expect(int addr, logic [7:0] value);
    ring_frame_t frame;
    frame.hop = 8'd0;
    frame.write = 1'b0;
    frame.read = 1'b1;
    frame.addr = 12'(addr);
    frame.data = 8'(random_word());
    frame.refused = 2'd0;
    frame.check_data = 1'b0;
    frame.read_expect = value;
    frame.use_read_expect = 1'b1;
    ring_tx_queue.push_back(frame);
    ring_posted++;
    ring_wait(ring_posted - 1);
  endtask

  // CONTEXT CONFIGURATION
  int ctx_tag [CONTEXTS];
  int ctx_mode [CONTEXTS];
  int ctx_channel [CONTEXTS];

  function automatic int ctx_addr(int ctx, int offset);
    return 32 * ctx + offset;
  endfunction

  task automatic write_coefficients(int refused = 0);
    for (int set = 0; set < 2; set++)
      for (int i = 0; i < 9; i++) begin
        logic [9:0] coef;
        coef = desc_mem[1 + 9 * set + i][9:0];
        void'(ring_post(8'd0, 1'b1, 'h300 + 32 * set + 2 * i, coef[7:0], refused));
        void'(ring_post(8'd0, 1'b1, 'h300 + 32 * set + 2 * i + 1, {6'b0, coef[9:8]}, refused));
      end
    ring_flush();
  endtask

  task automatic read_coefficients();
    logic [7:0] value;
    for (int set = 0; set < 2; set++)
      for (int i = 0; i < 18; i++)
        void'(ring_post(8'd0, 1'b0, 'h300 + 32 * set + i, 8'(random_word())));
    ring_flush();
  endtask

  // Writes every field of a context from a channel's settings, enable clear.
  task automatic configure_context(int ctx, int channel, int tag);
    logic [63:0] word0;
    logic [63:0] sync_word;
    word0 = desc(channel, 0);
    sync_word = desc(channel, 1);
    ctx_tag[ctx] = tag;
    ctx_mode[ctx] = ch_mode(channel);
    ctx_channel[ctx] = channel;
    void'(ring_post(8'd0, 1'b1, ctx_addr(ctx, 1), 8'(tag)));
    void'(ring_post(8'd0, 1'b1, ctx_addr(ctx, 2), word0[55:48]));
    void'(ring_post(8'd0, 1'b1, ctx_addr(ctx, 3), word0[47:40]));
    void'(ring_post(8'd0, 1'b1, ctx_addr(ctx, 4), word0[39:32]));
    void'(ring_post(8'd0, 1'b1, ctx_addr(ctx, 5), word0[31:24]));
    void'(ring_post(8'd0, 1'b1, ctx_addr(ctx, 6), word0[7:0]));
    void'(ring_post(8'd0, 1'b1, ctx_addr(ctx, 7), word0[15:8]));
    for (int i = 0; i < 8; i++)
      void'(ring_post(8'd0, 1'b1, ctx_addr(ctx, 8 + i), sync_word[8*i +: 8]));
    void'(ring_post(8'd0, 1'b1, ctx_addr(ctx, 0), {4'b0, 3'(ctx_mode[ctx]), 1'b0}));
  endtask

  task automatic read_back_context(int ctx);
    for (int offset = 0; offset < 16; offset++)
      void'(ring_post(8'd0, 1'b0, ctx_addr(ctx, offset), 8'(random_word())));
  endtask

  task automatic set_enable(int ctx, bit enable, int refused = 0);
    void'(ring_post(8'd0, 1'b1, ctx_addr(ctx, 0), {4'b0, 3'(ctx_mode[ctx]), enable}, refused));
  endtask

  // Polls STATE until it reads the value given (bit 1 enable, bit 0 stopped).
  task automatic wait_state(int ctx, logic [1:0] state, int limit = 200);
    logic [7:0] value;
    for (int i = 0; i < limit; i++) begin
      ring_read(ctx_addr(ctx, 16), value, 1'b0);
      if (value[1:0] === state)
        return;
    end
    fail($sformatf("ctx %0d: STATE %b never reached %b", ctx, value[1:0], state));
  endtask

  task automatic enable_contexts(int first, int last);
    for (int c = first; c <= last; c++)
      set_enable(c, 1'b1);
    ring_flush();
    for (int c = first; c <= last; c++)
      wait_state(c, 2'b10);
  endtask

  task automatic disable_contexts(int first, int last);
    for (int c = first; c <= last; c++)
      set_enable(c, 1'b0);
    ring_flush();
    for (int c = first; c <= last; c++)
      wait_state(c, 2'b01);
  endtask

  // Gives a context a fresh start: a re-enable clears its record, so its next channel starts
  // from the mode's initial state as the model does.
  task automatic restart_context(int ctx);
    set_enable(ctx, 1'b0);
    ring_flush();
    wait_state(ctx, 2'b01);
    set_enable(ctx, 1'b1);
    ring_flush();
    wait_state(ctx, 2'b10);
  endtask

  task automatic read_drops(int lane, output int value);
    logic [7:0] data;
    ring_read('h200 + 16 * lane, data, 1'b0);
    value = int'(data);
  endtask

  // RESET SEQUENCES
  task automatic power_on_reset();
    dsp_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    #(0.37);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge dsp_clk);
    #(dsp_period * 0.3);
    dsp_rst_n = 1'b1;
    repeat (8) @(posedge dsp_clk);
    repeat (8) @(posedge ring_clk);
  endtask

  // FIGURES AND RESULT
  task automatic report_and_finish();
    longint total_accepted;
    total_accepted = 0;
    for (int l = 0; l < L; l++)
      total_accepted += accepted[l];
    ring_flush();
    $display("scoreboard: run %s, %0d cycles, %0d samples accepted, %0d beats compared of %0d required",
             test_name, cycle, total_accepted, beats_compared, beats_required);
    for (int t = 0; t < 16; t++)
      if (exp_on[t] || beats_of_tag[t] > 0)
        $display("scoreboard: tag %0d, %0d of %0d expected beats delivered%s, %0d beats seen", t, exp_next[t],
                 exp_count[t], exp_loose[t] ? " (cut)" : "", beats_of_tag[t]);
    $display("scoreboard: %0d ring frames returned of %0d posted, %0d Wi-Fi beats compared", ring_returned,
             ring_posted, wifi_beats);
    if (ring_returned != ring_posted)
      fail("ring frames outstanding at the end");
    if (beats_compared < beats_required)
      fail($sformatf("%0d beats compared, %0d required", beats_compared, beats_required));
    if (errors == 0 && !data_loaded)
      fail("no stimulus loaded");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  always @(posedge dsp_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // RUNS
  bit ctx_enabled [CONTEXTS];
  longint drops_sent [L];

  initial begin
    for (int c = 0; c < CONTEXTS; c++)
      ctx_enabled[c] = 1'b0;
    for (int l = 0; l < L; l++)
      drops_sent[l] = 0;
  end

  // Configures and enables the contexts of a phase, then starts its streams. A context that
  // was enabled before is stopped first, so every channel starts fresh.
  task automatic place_phase(int phase);
    bit used [CONTEXTS];
    for (int c = 0; c < CONTEXTS; c++)
      used[c] = 1'b0;
    for (int ch = 0; ch < channels; ch++)
      if (ch_phase(ch) == phase && (ch_flags(ch) & FLAG_DROP) == 0)
        used[4 * ch_lane(ch) + ch_slot(ch)] = 1'b1;
    for (int c = 0; c < CONTEXTS; c++)
      if (used[c] && ctx_enabled[c])
        set_enable(c, 1'b0);
    ring_flush();
    for (int c = 0; c < CONTEXTS; c++)
      if (used[c] && ctx_enabled[c]) begin
        wait_state(c, 2'b01);
        ctx_enabled[c] = 1'b0;
      end
    for (int ch = 0; ch < channels; ch++)
      if (ch_phase(ch) == phase && (ch_flags(ch) & FLAG_DROP) == 0)
        configure_context(4 * ch_lane(ch) + ch_slot(ch), ch, ch_tag(ch));
    ring_flush();
    for (int c = 0; c < CONTEXTS; c++)
      if (used[c])
        set_enable(c, 1'b1);
    ring_flush();
    for (int c = 0; c < CONTEXTS; c++)
      if (used[c]) begin
        wait_state(c, 2'b10);
        ctx_enabled[c] = 1'b1;
      end
    start_phase_streams(phase);
  endtask

  task automatic start_phase_streams(int phase);
    for (int ch = 0; ch < channels; ch++)
      if (ch_phase(ch) == phase) begin
        if ((ch_flags(ch) & FLAG_DROP) != 0) begin
          int lane;
          lane = ch_lane(ch);
          drops_sent[lane] += ch_send(ch);
        end else begin
          expect_channel(ch_tag(ch), ch, (ch_flags(ch) & FLAG_LOOSE) != 0);
        end
        start_stream(ch_lane(ch), ch, ch_tag(ch), ch_interval(ch), 0, ch_send(ch), ch_delay(ch));
      end
  endtask

  function automatic int phase_channels(int phase);
    int count;
    count = 0;
    for (int ch = 0; ch < channels; ch++)
      if (ch_phase(ch) == phase)
        count++;
    return count;
  endfunction

  task automatic run_phase(int phase, longint limit, string what);
    if (phase_channels(phase) == 0) begin
      fail($sformatf("%s: the stimulus has no channel in phase %0d", what, phase));
      return;
    end
    place_phase(phase);
    finish_phase(limit, what);
  endtask

  task automatic check_drops();
    for (int l = 0; l < L; l++) begin
      int value;
      int expected;
      read_drops(l, value);
      expected = drops_sent[l] > 255 ? 255 : int'(drops_sent[l]);
      if (value != expected)
        fail($sformatf("lane %0d DROPS %0d, expected %0d", l, value, expected));
      else
        $display("lane %0d DROPS %0d as expected", l, value);
    end
  endtask

  // WORKLOAD
  task automatic run_workload();
    longint start_count [L];
    longint window;
    longint least;
    check_beats = 1'b1;
    place_phase(0);
    repeat (2000) @(posedge dsp_clk);
    for (int l = 0; l < L; l++)
      start_count[l] = accepted[l];
    window = 10240;
    repeat (window) @(posedge dsp_clk);
    least = -1;
    for (int l = 0; l < L; l++) begin
      longint per_kcycle;
      per_kcycle = (accepted[l] - start_count[l]) * 1000 / window;
      $display("lane %0d: %0d samples in %0d cycles", l, accepted[l] - start_count[l], window);
      if (least < 0 || per_kcycle < least)
        least = per_kcycle;
    end
    $display("FIGURE lane_samples_per_kcycle %0d", least);
    finish_phase(40000, "workload, full rate");
    run_phase(1, 400000, "workload, EDR at 8 Msps");
  endtask

  // BASIC RATE
  task automatic run_br();
    check_beats = 1'b1;
    run_phase(0, 200000, "br");
    lc_pattern = 1;
    stall_percent = 50;
    run_phase(1, 200000, "br under stalls");
    lc_pattern = 0;
  endtask

  // EDR RATE SWITCH
  task automatic check_switch_beats(int phase, string what);
    int switches;
    switches = 0;
    for (int ch = 0; ch < channels; ch++)
      if (ch_phase(ch) == phase)
        for (int p = 0; p < 2; p++)
          if (ch_mark(ch, p) >= 0) begin
            switches++;
            if (switches_seen[ch_tag(ch)] <= p)
              fail($sformatf("tag %0d: no rate switch beat for packet %0d", ch_tag(ch), p));
          end
    if (switches == 0)
      fail($sformatf("%s: the stimulus holds no rate switch", what));
  endtask

  task automatic run_edr();
    check_beats = 1'b1;
    run_phase(0, 200000, "edr");
    check_switch_beats(0, "edr");
    // Only streams at one sample per cycle count: a slower stream adds the wait for its next
    // samples to the switch.
    for (int ch = 0; ch < channels; ch++)
      if (ch_phase(ch) == 0 && ch_interval(ch) == ONE_PER_CYCLE)
        collect_switches(ch_tag(ch));
    $display("FIGURE rate_switch_cycles %0d", max_switch_cycles);

    // weak packets with a late sync sequence, four contexts per lane
    run_phase(1, 200000, "edr, weak and late");
    check_switch_beats(1, "edr, weak and late");
  endtask

  // TWO SWITCHES ON ONE LANE
  task automatic run_dual_switch();
    longint worst;
    check_beats = 1'b1;
    run_phase(0, 200000, "dual_switch");
    worst = -1;
    for (int l = 0; l < L; l++) begin
      longint first_start;
      longint last_end;
      int members;
      first_start = -1;
      last_end = -1;
      members = 0;
      for (int ch = 0; ch < channels; ch++)
        if (ch_phase(ch) == 0 && ch_lane(ch) == l && (ch_flags(ch) & FLAG_PAIR) != 0) begin
          int t;
          t = ch_tag(ch);
          members++;
          if (switches_seen[t] == 0 || switch_cycles[t][0] < 0) begin
            fail($sformatf("lane %0d: tag %0d finished no rate switch", l, t));
          end else begin
            if (first_start < 0 || mark_cycle[t][0] < first_start)
              first_start = mark_cycle[t][0];
            if (mark_cycle[t][0] + switch_cycles[t][0] > last_end)
              last_end = mark_cycle[t][0] + switch_cycles[t][0];
          end
        end
      if (members == 2 && first_start >= 0 && last_end >= 0) begin
        $display("lane %0d: both rate switches done %0d cycles after the first sync window closed", l,
                 last_end - first_start);
        if (last_end - first_start > worst)
          worst = last_end - first_start;
      end else if (members != 0 && members != 2) begin
        fail($sformatf("lane %0d: %0d paired contexts in the stimulus", l, members));
      end
    end
    if (worst < 0)
      fail("dual_switch: no pair of rate switches measured");
    $display("FIGURE dual_switch_cycles %0d", worst);
  endtask

  // LOW ENERGY
  task automatic run_le();
    check_beats = 1'b1;
    run_phase(0, 300000, "le, one sample per cycle");
    run_phase(1, 300000, "le, 8 Msps");
    run_phase(2, 100000, "le, on the threshold");
    run_phase(3, 100000, "le, on the threshold");
  endtask

  // FOUR CONTEXTS PER LANE
  task automatic run_four_ctx();
    check_beats = 1'b1;
    place_phase(0);
    for (int l = 0; l < L; l++)
      hold_ready_high[l] = 1'b1;
    wait_streams(600000, "four_ctx");
    for (int l = 0; l < L; l++)
      hold_ready_high[l] = 1'b0;
    wait_beats(40000, "four_ctx");
    repeat (400) @(posedge dsp_clk);

    // a busy context beside one that always waits
    for (int l = 0; l < L; l++) begin
      run_tag[l] = -1;
      run_after_other[l] = 1'b0;
    end
    run_phase(1, 100000, "four_ctx, switching period");
    for (int ch = 0; ch < channels; ch++)
      if (ch_phase(ch) == 1 && (ch_flags(ch) & FLAG_RUNS) != 0) begin
        $display("tag %0d: %0d runs between other tags checked", ch_tag(ch), runs_checked[ch_tag(ch)]);
        if (runs_checked[ch_tag(ch)] < 4)
          fail($sformatf("tag %0d: only %0d runs between other tags", ch_tag(ch), runs_checked[ch_tag(ch)]));
      end
  endtask

  // INTERLEAVED TAGS
  // chan_ready must hold while no context can have reached the buffer limit: even with nothing
  // read, a context that has delivered fewer than READY_LIMIT_BENCH samples is below it.
  task automatic run_interleave();
    bit fell [L];
    check_beats = 1'b1;
    place_phase(0);
    for (int l = 0; l < L; l++) begin
      hold_ready_high[l] = 1'b1;
      fell[l] = 1'b0;
    end
    while (streams_busy()) begin
      @(posedge dsp_clk);
      for (int l = 0; l < L; l++) begin
        for (int s = 0; s < STREAMS; s++)
          if (accepted_slot[l][s] >= READY_LIMIT_BENCH)
            hold_ready_high[l] = 1'b0;
        if (!hold_ready_high[l] && chan_ready[l] !== 1'b1 && !fell[l]) begin
          fell[l] = 1'b1;
          $display("[%0d] lane %0d: chan_ready fell after %0d samples", cycle, l, accepted[l]);
        end
      end
      if (cycle > watchdog_cycles - 1000)
        break;
    end
    for (int l = 0; l < L; l++)
      hold_ready_high[l] = 1'b0;
    finish_phase(100000, "interleave");
  endtask

  // BACK-PRESSURE
  task automatic wait_all_lanes_full(longint limit);
    longint start;
    int low_run [L];
    bit full;
    start = cycle;
    for (int l = 0; l < L; l++)
      low_run[l] = 0;
    full = 1'b0;
    while (!full && cycle - start < limit) begin
      @(posedge dsp_clk);
      full = 1'b1;
      for (int l = 0; l < L; l++) begin
        low_run[l] = chan_ready[l] === 1'b1 ? 0 : low_run[l] + 1;
        if (lane_busy(l) && low_run[l] < 300)
          full = 1'b0;
      end
    end
    if (!full)
      fail("backpressure: the buffers never filled");
  endtask

  task automatic run_backpressure();
    check_beats = 1'b1;
    lc_pattern = 2;
    place_phase(0);
    wait_all_lanes_full(40000);
    $display("[%0d] buffers full, releasing lc_ready", cycle);
    order_seen = 0;
    order_left = 12;
    lc_pattern = 0;
    finish_phase(200000, "backpressure, long stall");

    // rate switch with the buffer nearly full
    place_phase(1);
    begin
      longint start;
      bit stalled;
      bit released;
      start = cycle;
      stalled = 1'b0;
      released = 1'b0;
      while (streams_busy() && cycle - start < 200000) begin
        @(posedge dsp_clk);
        if (!stalled)
          for (int l = 0; l < L; l++)
            for (int s = 0; s < STREAMS; s++)
              if (st_on[l][s] && (ch_flags(st_channel[l][s]) & FLAG_STALL) != 0 &&
                  st_next[l][s] >= ch_param(st_channel[l][s]))
                stalled = 1'b1;
        if (stalled && !released) begin
          released = 1'b1;
          $display("[%0d] stall inside the sync window", cycle);
          lc_pattern = 2;
          wait_all_lanes_full(40000);
          lc_pattern = 0;
        end
      end
    end
    finish_phase(200000, "backpressure, switch with a full buffer");

    lc_pattern = 1;
    stall_percent = 70;
    run_phase(2, 300000, "backpressure, random stalls");

    // a port slower than the beats, so reading stops and restarts while samples arrive
    stall_percent = 92;
    run_phase(3, 300000, "backpressure, port slower than the beats, lane 0");
    run_phase(4, 300000, "backpressure, port slower than the beats, lane 1");
    lc_pattern = 0;
  endtask

  // RESETS
  task automatic run_resets();
    int drops_before [L];
    check_beats = 1'b1;

    // demodulator reset in mid-traffic
    place_phase(0);
    repeat (3000) @(posedge dsp_clk);
    #(dsp_period * 0.4);
    dsp_rst_n = 1'b0;
    $display("[%0d] dsp_rst_n asserted", cycle);
    wait (dsp_low_edges >= 4);
    for (int l = 0; l < L; l++)
      stop_streams(l);
    for (int t = 0; t < 16; t++)
      cut_channel(t);
    @(posedge dsp_clk);
    start_phase_streams(1);
    repeat (30) @(posedge dsp_clk);
    #(dsp_period * 0.7);
    dsp_rst_n = 1'b1;
    $display("[%0d] dsp_rst_n released", cycle);
    repeat (ready_return_edges) @(posedge dsp_clk);
    for (int l = 0; l < L; l++)
      if (chan_ready[l] !== 1'b1)
        fail($sformatf("lane %0d: chan_ready not back %0d cycles after reset", l, ready_return_edges));
      else if (accepted_slot[l][0] + accepted_slot[l][1] + accepted_slot[l][2] + accepted_slot[l][3] == 0)
        fail($sformatf("lane %0d: the sample offered after reset was not taken", l));
    finish_phase(200000, "resets, after the demodulator reset");

    // ring reset in mid-traffic, frames passing throughout
    place_phase(2);
    for (int t = 0; t < 16; t++)
      cut_channel(t);
    repeat (2000) @(posedge dsp_clk);
    for (int i = 0; i < 6; i++) begin
      void'(ring_post(8'd0, 1'b0, ctx_addr(0, 1), 8'(random_word())));
      void'(ring_post(8'd2, 1'b0, ctx_addr(1, 1), 8'(random_word())));
    end
    @(posedge ring_clk);
    #(ring_period * 0.35);
    ring_rst_n = 1'b0;
    $display("[%0d] ring_rst_n asserted", cycle);
    for (int c = 0; c < CONTEXTS; c++)
      if (reg_copy.exists(ctx_addr(c, 0)))
        reg_copy[ctx_addr(c, 0)] = reg_copy[ctx_addr(c, 0)] & 8'hfe;
    repeat (6) @(posedge ring_clk);
    for (int i = 0; i < 4; i++) begin
      void'(ring_post(8'd0, 1'b1, ctx_addr(CONTEXTS - 1, 5), 8'(random_word())));
      void'(ring_post(8'd0, 1'b0, ctx_addr(0, 1), 8'(random_word())));
      void'(ring_post(8'd1, 1'b1, ctx_addr(0, 1), 8'(random_word())));
    end
    repeat (70) @(posedge ring_clk);
    #(ring_period * 0.6);
    ring_rst_n = 1'b1;
    $display("[%0d] ring_rst_n released", cycle);
    ring_flush();
    if (ring_frames_in_reset < 8)
      fail($sformatf("only %0d frames passed within the ring reset", ring_frames_in_reset));
    for (int c = 0; c < CONTEXTS; c++) begin
      ctx_enabled[c] = 1'b0;
      if (reg_copy.exists(ctx_addr(c, 0)))
        read_back_context(c);
    end
    ring_flush();
    for (int c = 0; c < CONTEXTS; c++)
      if (reg_copy.exists(ctx_addr(c, 0)))
        wait_state(c, 2'b01);
    wait_streams(200000, "resets, streams after the ring reset");
    repeat (2000) @(posedge dsp_clk);
    if (beats_pending())
      fail("beats still expected after the ring reset");

    // tags of stopped contexts are dropped and counted
    for (int l = 0; l < L; l++)
      read_drops(l, drops_before[l]);
    for (int ch = 0; ch < channels; ch++)
      if (ch_phase(ch) == 2)
        start_stream(ch_lane(ch), ch, ch_tag(ch), ONE_PER_CYCLE, 0, 40);
    wait_streams(10000, "resets, dropped samples");
    repeat (8) @(posedge dsp_clk);
    for (int l = 0; l < L; l++) begin
      int value;
      int sent;
      sent = 0;
      for (int ch = 0; ch < channels; ch++)
        if (ch_phase(ch) == 2 && ch_lane(ch) == l)
          sent += 40;
      read_drops(l, value);
      if (value != (drops_before[l] + sent > 255 ? 255 : drops_before[l] + sent))
        fail($sformatf("lane %0d: DROPS went from %0d to %0d after %0d unmatched samples", l, drops_before[l],
                       value, sent));
    end

    // the demodulator runs on after the ring reset
    run_phase(3, 200000, "resets, after the ring reset");
  endtask

  // RING ACCESS
  task automatic run_ring();
    logic [7:0] value;
    int context_a;
    int context_b;
    int channel_a;
    check_beats = 1'b1;

    // every field of every context written and read back
    for (int c = 0; c < CONTEXTS; c++)
      for (int offset = 0; offset < 16; offset++)
        void'(ring_post(8'd0, 1'b1, ctx_addr(c, offset), offset == 0 ? 8'(random_word()) & 8'hfe : 8'(random_word())));
    for (int c = 0; c < CONTEXTS; c++) begin
      read_back_context(c);
      void'(ring_post(8'd0, 1'b0, ctx_addr(c, 16), 8'(random_word()), 0, 1'b0));
    end
    ring_flush();
    for (int c = 0; c < CONTEXTS; c++)
      ring_read_expect(ctx_addr(c, 16), 8'h01);
    read_coefficients();

    // frames for other nodes pass untouched
    for (int hop = 1; hop < 4; hop++)
      void'(ring_post(8'(hop), 1'b1, ctx_addr(0, 2), 8'(random_word())));
    void'(ring_post(8'd255, 1'b1, ctx_addr(0, 3), 8'(random_word())));
    void'(ring_post(8'd128, 1'b0, ctx_addr(0, 3), 8'(random_word())));
    read_back_context(0);
    ring_flush();

    // writes against a running context
    channel_a = 0;
    context_a = 4 * ch_lane(channel_a) + ch_slot(channel_a);
    configure_context(context_a, channel_a, ch_tag(channel_a));
    ring_flush();
    set_enable(context_a, 1'b1);
    ring_flush();
    wait_state(context_a, 2'b10);
    ctx_enabled[context_a] = 1'b1;
    void'(ring_post(8'd0, 1'b1, ctx_addr(context_a, 1), 8'(ch_tag(channel_a) ^ 5), 1));
    void'(ring_post(8'd0, 1'b1, ctx_addr(context_a, 9), 8'(random_word()), 1));
    void'(ring_post(8'd0, 1'b1, ctx_addr(context_a, 0), {4'b0, 3'(ctx_mode[context_a] ^ 1), 1'b1}, 1));
    void'(ring_post(8'd0, 1'b1, 'h300 + 16, 8'(random_word()), 1));
    void'(ring_post(8'd0, 1'b1, 'h320 + 3, 8'(random_word()), 1));
    read_back_context(context_a);
    void'(ring_post(8'd0, 1'b0, 'h300 + 16, 8'(random_word())));
    void'(ring_post(8'd0, 1'b0, 'h320 + 3, 8'(random_word())));
    ring_flush();

    // re-enable in mid-packet gives the same output as a fresh start
    expect_channel(ch_tag(channel_a), channel_a, 1'b1);
    start_stream(ch_lane(channel_a), channel_a, ch_tag(channel_a), ONE_PER_CYCLE);
    while (exp_next[ch_tag(channel_a)] < 4 && lane_busy(ch_lane(channel_a)))
      @(posedge dsp_clk);
    if (exp_next[ch_tag(channel_a)] < 4)
      fail("ring: the packet before the re-enable gave fewer than four beats");

    // a re-enable before the context has stopped is refused
    wait (dsp_clk == 1'b0);
    dsp_clock_on = 1'b0;
    set_enable(context_a, 1'b0);
    ring_flush();
    ring_read_expect(ctx_addr(context_a, 16), 8'h00);
    set_enable(context_a, 1'b1, 1);
    set_enable(context_a, 1'b0, 1);
    void'(ring_post(8'd0, 1'b1, ctx_addr(context_a, 4), 8'(random_word()), 1));
    read_back_context(context_a);
    ring_flush();
    dsp_clock_on = 1'b1;
    stop_streams(ch_lane(channel_a));
    cut_channel(ch_tag(channel_a));
    wait_state(context_a, 2'b01);
    ctx_enabled[context_a] = 1'b0;
    repeat (200) @(posedge dsp_clk);

    // a context enabled with no clock to start it is STARTING, and takes only a clear
    // The interface table makes a cleared STARTING context STOPPED at once, while its stopped bit
    // may still predate the enable. The bench asks only that the clear is taken and that fields are
    // refused until STATE shows the context stopped.
    context_b = (context_a + 5) % CONTEXTS;
    configure_context(context_b, 1, ch_tag(1));
    ring_flush();
    wait (dsp_clk == 1'b0);
    dsp_clock_on = 1'b0;
    set_enable(context_b, 1'b1);
    ring_flush();
    ring_read_expect(ctx_addr(context_b, 16), 8'h03);
    void'(ring_post(8'd0, 1'b1, ctx_addr(context_b, 1), 8'(random_word()), 1));
    set_enable(context_b, 1'b0);
    ring_flush();
    dsp_clock_on = 1'b1;
    wait_state(context_b, 2'b01);
    void'(ring_post(8'd0, 1'b1, ctx_addr(context_b, 1), 8'(ch_tag(1)), 0));
    read_back_context(context_b);
    ring_flush();

    // with every context stopped, coefficients are accepted again
    write_coefficients();
    read_coefficients();

    // fresh start of the interrupted channel
    set_enable(context_a, 1'b1);
    ring_flush();
    wait_state(context_a, 2'b10);
    ctx_enabled[context_a] = 1'b1;
    expect_channel(ch_tag(channel_a), channel_a);
    start_stream(ch_lane(channel_a), channel_a, ch_tag(channel_a), ONE_PER_CYCLE);
    finish_phase(200000, "ring, after the re-enable");
  endtask

  // MIXING
  task automatic run_mixing();
    check_beats = 1'b1;
    for (int phase = 0; phase < 3; phase++)
      run_phase(phase, 600000, "mixing, alone at 8 Msps");
    for (int phase = 3; phase < 6; phase++)
      run_phase(phase, 100000, "mixing, alone at one sample per cycle");
    run_phase(6, 200000, "mixing, with three other contexts");
    lc_pattern = 1;
    stall_percent = 60;
    run_phase(7, 300000, "mixing, under stalls");
    lc_pattern = 0;
    check_drops();
  endtask

  // END OF PACKET
  task automatic run_eop();
    check_beats = 1'b1;
    run_phase(0, 400000, "eop");
  endtask

  initial begin
    read_plusargs();
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
    lc_pattern = 0;
    load_data();
    power_on_reset();
    if (data_loaded) begin
      write_coefficients();
      case (test_name)
        "workload": run_workload();
        "br": run_br();
        "edr": run_edr();
        "dual_switch": run_dual_switch();
        "le": run_le();
        "four_ctx": run_four_ctx();
        "interleave": run_interleave();
        "backpressure": run_backpressure();
        "resets": run_resets();
        "ring": run_ring();
        "mixing": run_mixing();
        "eop": run_eop();
        default: fail($sformatf("unknown run %s", test_name));
      endcase
    end
    report_and_finish();
  end

endmodule
