// Unit testbench of the packet sequencer, driven with the unit outputs of the channel model.
module tb_lane_seq;
  import bdm_pkg::*;

  localparam int MAX_READS = 32768;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_EVENTS = 1024;
  localparam int MAX_FLUSH = 2048;
  localparam int MAX_SYNCS = 8192;
  localparam int MAX_CASES = 16;
  localparam int WHEEL = 64;

  // UNIT LATENCIES, cycles after the read
  localparam int LAT_Z = 6;
  localparam int LAT_H = 8;
  localparam int LAT_DISC = 20;
  localparam int LAT_VIT = 25;
  localparam int LAT_LE = 23;
  localparam int LAT_SYMBOL = 17;
  localparam int LAT_DPSK = 19;
  localparam int LAT_SYNC = 4;
  localparam int LAT_FLUSH = 4;

  // REQUEST KINDS
  localparam int SEEK = 1;
  localparam int HOLD = 2;
  localparam int DISC_CLEAR = 3;
  localparam int TAU = 4;
  localparam int VIT_CLEAR = 5;
  localparam int SYNC_CLEAR = 6;
  localparam int LE_CLEAR = 7;
  localparam int DPSK_START = 8;
  localparam int SEED = 9;
  localparam int FLUSH = 10;
  localparam int KINDS = 11;

  logic clk = 1'b0;
  always #1 clk = !clk;

  // DUT PORTS
  logic                rst;
  logic                scan_en;
  logic [2:0]          mode;
  logic [7:0]          eop_thr;
  logic [15:0]         max_len;
  logic                in_valid;
  logic                in_warm;
  logic                in_first;
  logic [15:0]         in_index;
  logic [2:0]          in_gain;
  logic                z_valid;
  logic                z_warm;
  logic [15:0]         z_index;
  logic [11:0]         z_i;
  logic [11:0]         z_q;
  logic                h_valid;
  logic [15:0]         h_index;
  logic [15:0]         h_i;
  logic [15:0]         h_q;
  logic                disc_valid;
  logic [15:0]         disc_index;
  logic [15:0]         disc_phase;
  logic                disc_strobe;
  logic                disc_enable;
  logic [15:0]         f_nco;
  logic [15:0]         f_next;
  logic [15:0]         f_from;
  logic                f_pending;
  logic                disc_hold_load;
  logic                disc_hold_value;
  logic [15:0]         disc_hold_index;
  logic                disc_clear;
  logic                disc_tau_load;
  logic [2:0]          disc_tau;
  logic                vit_enable;
  logic                vit_flush;
  logic                vit_clear;
  logic                vit_valid;
  logic                vit_flush_out;
  logic [15:0]         vit_index;
  logic                vit_bit;
  logic [7:0]          vit_soft;
  logic                vit_idle;
  logic                sw_valid;
  logic [15:0]         sw_index;
  logic                sw_bit;
  logic                sw_clear;
  logic                sw_out_valid;
  logic [15:0]         sw_out_index;
  logic                sw_found;
  logic                sw_idle;
  logic                le_enable;
  logic                le_clear;
  logic                le_done;
  logic [2:0]          le_tau;
  logic [15:0]         le_freq;
  logic [15:0]         le_index;
  logic                le_idle;
  logic                dpsk_start;
  logic [15:0]         dpsk_sync_start;
  logic                dpsk_done;
  logic                dpsk_found;
  logic [15:0]         dpsk_result_start;
  logic [15:0]         dpsk_freq;
  logic                carrier_active;
  logic                carrier_seed;
  logic [15:0]         carrier_freq;
  logic                carrier_valid;
  logic [15:0]         carrier_index;
  logic [2:0]          carrier_bits;
  logic [1:0]          carrier_count;
  logic [23:0]         carrier_soft;
  logic                units_idle;
  logic                seq_seek;
  logic [15:0]         seq_seek_index;
  logic                seq_window_set;
  logic [15:0]         seq_window_start;
  logic [15:0]         seq_window_end;
  logic                seq_window_clear;
  logic                ctl_window_open;
  logic [15:0]         ctl_window_start;
  logic [15:0]         ctl_window_end;
  logic [15:0]         ctl_read_index;
  logic                seq_atomic;
  logic                beat_valid;
  logic                beat_ready;
  logic [2:0]          beat_bits;
  logic [1:0]          beat_count;
  logic [23:0]         beat_soft;
  logic [7:0]          beat_status;
  logic                state_load;
  logic                state_init;
  logic [156:0]        state_in;
  logic [156:0]        state_out;
  logic [15:0]         track_in;
  logic [15:0]         track_out;
  logic                idle;

  bdm_lane_seq dut (.*);

  // VECTORS
  logic [127:0] cases [MAX_CASES];
  logic [287:0] reads [MAX_READS];
  logic [39:0]  beats [MAX_BEATS];
  logic [35:0]  events [MAX_EVENTS];
  logic [11:0]  flushes [MAX_FLUSH];
  logic [17:0]  syncs [MAX_SYNCS];

  // CASE STATE
  int case_number;
  int case_fails;
  int cycle;
  int read_base;
  int read_count;
  int read_pos;
  int beat_base;
  int beat_count_case;
  int beat_pos;
  int event_base;
  int event_count;
  int kind_pos [KINDS];
  int flush_base;
  int flush_count_case;
  int flush_pos;
  int sync_base;
  int sync_count;
  int sync_pos;

  // LANE EMULATION
  int          gap_percent;
  int          switch_percent;
  int          switches;
  int          phantoms;
  logic [15:0] frontier;
  int          last_read;
  logic        seek_pending;
  logic [15:0] seek_target;
  int          quiet;
  logic        window_open;
  logic [15:0] window_start;
  logic [15:0] window_end;

  // The sequencer copies the controller's window of the context at a load.
  assign ctl_window_open = window_open;
  assign ctl_window_start = window_start;
  assign ctl_window_end = window_end;
  assign ctl_read_index = 16'(last_read + 1);
  int          pending;
  int          vit_pending;
  int          sync_pending;
  int          le_pending;
  int          flush_left;
  int          flush_at;
  int          flush_record;
  logic        done_level;
  int          done_read;
  int          warm_left;
  logic [15:0] warm_next;
  int          fnco_check_at;
  logic [15:0] fnco_expect;
  logic [15:0] fnco_from;

  // Filtered sample and gain of every sample index of the case, for reads that the model never made.
  logic [27:0] z_table [65536];
  logic        z_known [65536];

  // CHECK COUNTS
  int passed;
  int failed;

  task automatic check(input logic ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (case_fails++ < 12) $display("MISMATCH case %0d cycle %0d: %s", case_number, cycle, what);
    end
  endtask

  // TIMING WHEELS: read number per slot, -1 when empty
  int wheel_z [WHEEL];
  int wheel_h [WHEEL];
  int wheel_disc [WHEEL];
  int wheel_vit [WHEEL];
  int wheel_le [WHEEL];
  int wheel_symbol [WHEEL];
  int wheel_dpsk [WHEEL];
  int wheel_sync [WHEEL];
  logic [15:0] wheel_index [WHEEL];          // phantom reads carry only an index
  logic [15:0] wheel_index_h [WHEEL];
  logic [15:0] wheel_index_disc [WHEEL];
  logic        wheel_warm [WHEEL];
  logic [15:0] wheel_sync_index [WHEEL];
  logic        match_seen;
  logic [15:0] match_index;
  int          extra_steps;
  int          pending_load;
  logic        switch_wanted;
  logic        debug;
  logic [156:0] saved_state;
  logic [15:0]  saved_track;

  function automatic logic [15:0] flags(int n);
    return reads[n][287:272];
  endfunction

  function automatic logic [15:0] index_of(int n);
    return reads[n][271:256];
  endfunction

  // SCHEDULING
  // A phantom read is a sample the lane reads after an LE detection and before
  // the seek that follows it. The model never reads it there, so it gets its
  // filtered sample from the table and noise from the discriminator.
  task automatic schedule(input int n, input logic [15:0] index, input logic warm);
    int slot;
    slot = (cycle + LAT_Z) % WHEEL;
    wheel_z[slot] = n;
    wheel_index[slot] = index;
    wheel_warm[slot] = warm;
    pending++;
    if (!warm && (n < 0 || flags(n)[14])) begin
      wheel_h[(cycle + LAT_H) % WHEEL] = n;
      wheel_index_h[(cycle + LAT_H) % WHEEL] = index;
      wheel_disc[(cycle + LAT_DISC) % WHEEL] = n;
      wheel_index_disc[(cycle + LAT_DISC) % WHEEL] = index;
      pending += 2;
      if (n >= 0 && flags(n)[11]) begin
        wheel_le[(cycle + LAT_LE) % WHEEL] = n;
        pending++;
        le_pending++;
      end
    end
    if (!warm && n >= 0 && flags(n)[10]) begin
      wheel_symbol[(cycle + LAT_SYMBOL) % WHEEL] = n;
      pending++;
    end
    if (!warm && n >= 0 && flags(n)[9]) begin
      wheel_dpsk[(cycle + LAT_DPSK) % WHEEL] = n;
      pending++;
    end
  endtask

  task automatic issue_read(input int n, input logic [15:0] index, input logic warm);
    logic [27:0] entry;
    entry = (n >= 0) ? {reads[n][255:232], reads[n][231:228]} : z_table[index];
    in_valid = 1'b1;
    in_warm = warm;
    in_index = index;
    in_gain = entry[2:0];
    in_first = !warm && index == frontier;
    if (!warm && index == frontier) frontier = frontier + 16'd1;
    if (!warm) last_read = int'(index);
    schedule(n, index, warm);
  endtask

  // UNIT OUTPUTS
  task automatic deliver();
    int slot;
    int n;
    slot = cycle % WHEEL;

    n = wheel_z[slot];
    if (n != -2) begin
      logic [27:0] entry;
      entry = (n >= 0) ? {reads[n][255:232], reads[n][231:228]} : z_table[wheel_index[slot]];
      z_valid = 1'b1;
      z_warm = wheel_warm[slot];
      z_index = wheel_index[slot];
      z_i = entry[27:16];
      z_q = entry[15:4];
      if (!wheel_warm[slot] && n >= 0) check(disc_enable == flags(n)[14], "discriminator routing");
      wheel_z[slot] = -2;
      pending--;
    end

    n = wheel_h[slot];
    if (n != -2) begin
      h_valid = 1'b1;
      h_index = wheel_index_h[slot];
      h_i = (n >= 0) ? reads[n][227:212] : 16'($urandom);
      h_q = (n >= 0) ? reads[n][211:196] : 16'($urandom);
      if (n >= 0) check(le_enable == flags(n)[5], "LE search routing");
      wheel_h[slot] = -2;
      pending--;
    end

    n = wheel_disc[slot];
    if (n != -2) begin
      disc_valid = 1'b1;
      disc_index = wheel_index_disc[slot];
      disc_phase = (n >= 0) ? reads[n][195:180] : 16'($urandom);
      disc_strobe = (n >= 0) ? flags(n)[13] : 1'($urandom);
      // The detector takes the strobe only when the sequencer routes it there.
      if (disc_strobe && vit_enable && n >= 0 && flags(n)[12]) begin
        wheel_vit[(cycle + LAT_VIT - LAT_DISC) % WHEEL] = n;
        pending++;
        vit_pending++;
      end
      if (disc_strobe) begin
        check(vit_enable == (n >= 0 && flags(n)[12]), $sformatf("Viterbi routing at sample %0d", disc_index));
        if (n >= 0 && flags(n)[12] && mode <= MODE_EDR3) begin
          fnco_check_at = cycle + 1;
          fnco_expect = reads[n][179:164];
          fnco_from = disc_index + 16'd4;
        end
      end
      wheel_disc[slot] = -2;
      pending--;
    end

    n = wheel_vit[slot];
    if (n != -2) begin
      vit_valid = 1'b1;
      vit_flush_out = 1'b0;
      vit_index = index_of(n);
      vit_bit = flags(n)[6];
      vit_soft = reads[n][163:156];
      wheel_vit[slot] = -2;
      pending--;
      vit_pending--;
    end

    if (flush_left > 0 && cycle >= flush_at) begin
      vit_valid = 1'b1;
      vit_flush_out = 1'b1;
      vit_index = 16'($urandom);
      vit_bit = flushes[flush_record * 14 + (14 - flush_left)][8];
      vit_soft = flushes[flush_record * 14 + (14 - flush_left)][7:0];
      flush_left--;
      if (flush_left == 0) flush_record++;
    end

    n = wheel_le[slot];
    if (n != -2) begin
      le_done = 1'b1;
      le_tau = reads[n][154:152];
      le_freq = reads[n][151:136];
      le_index = index_of(n);
      wheel_le[slot] = -2;
      pending--;
      le_pending--;
    end

    n = wheel_symbol[slot];
    if (n != -2) begin
      carrier_valid = 1'b1;
      carrier_bits = reads[n][134:132];
      carrier_count = reads[n][129:128];
      carrier_soft = reads[n][127:104];
      carrier_index = index_of(n);
      wheel_symbol[slot] = -2;
      pending--;
    end

    n = wheel_dpsk[slot];
    if (n != -2) begin
      done_level = 1'b1;
      done_read = n;
      wheel_dpsk[slot] = -2;
      pending--;
    end
    if (done_level) begin
      dpsk_done = 1'b1;
      dpsk_found = flags(done_read)[7];
      dpsk_result_start = reads[done_read][103:88];
      dpsk_freq = reads[done_read][87:72];
    end

    n = wheel_sync[slot];
    if (n != -2) begin
      sw_out_valid = 1'b1;
      sw_out_index = (n >= 0) ? syncs[n][17:2] : wheel_sync_index[slot];
      sw_found = (n >= 0) ? syncs[n][0] : 1'b0;
      wheel_sync[slot] = -2;
      sync_pending--;
    end
  endtask

  // REQUESTS
  task automatic expect_request(input int kind, input logic [15:0] a, input logic [15:0] b, input string what);
    while (kind_pos[kind] < event_count && int'(events[event_base + kind_pos[kind]][35:32]) != kind) begin
      kind_pos[kind]++;
    end
    if (kind_pos[kind] >= event_count) begin
      check(1'b0, $sformatf("%s %0d %0d not requested by the model", what, a, b));
      return;
    end
    check(events[event_base + kind_pos[kind]][31:0] == {a, b},
          $sformatf("%s %0d %0d, model %0d %0d", what, a, b, events[event_base + kind_pos[kind]][31:16],
                    events[event_base + kind_pos[kind]][15:0]));
    kind_pos[kind]++;
  endtask

  task automatic watch();
    if (beat_valid) begin
      logic [39:0] want;
      want = (beat_pos < beat_count_case) ? beats[beat_base + beat_pos] : '1;
      check(beat_pos < beat_count_case, "beat beyond the model's last");
      check({beat_bits, beat_count, beat_soft, beat_status} == want[36:0],
            $sformatf("beat %0d: bits %0h count %0d soft %06h status %02h, model bits %0h count %0d soft %06h status %02h",
                      beat_pos, beat_bits, beat_count, beat_soft, beat_status, want[36:34], want[33:32], want[31:8],
                      want[7:0]));
      beat_pos++;
    end
    if (seq_seek) begin
      expect_request(SEEK, seq_seek_index, 16'd0, "seek");
      if (window_open) begin
        check(16'(seq_seek_index - window_start) <= 16'(READY_LIMIT), "seek target inside the open window");
      end else begin
        check(16'(seq_seek_index - 16'(last_read + 1)) < 16'h8000, "backward seek with no window open");
      end
      seek_pending = 1'b1;
      seek_target = seq_seek_index;
      quiet = 0;
    end
    if (disc_hold_load) expect_request(HOLD, disc_hold_index, 16'(disc_hold_value), "timing hold");
    if (disc_clear) expect_request(DISC_CLEAR, 16'd0, 16'd0, "discriminator clear");
    if (disc_tau_load) expect_request(TAU, 16'(disc_tau), 16'd0, "strobe phase");
    if (vit_clear) expect_request(VIT_CLEAR, 16'd0, 16'd0, "Viterbi clear");
    if (sw_clear) expect_request(SYNC_CLEAR, 16'd0, 16'd0, "sync word clear");
    if (le_clear) expect_request(LE_CLEAR, 16'd0, 16'd0, "LE search clear");
    if (dpsk_start) begin
      expect_request(DPSK_START, dpsk_sync_start, 16'd0, "sync correlator start");
      done_level = 1'b0;
    end
    if (carrier_seed) expect_request(SEED, carrier_freq, 16'd0, "carrier seed");
    if (vit_flush) begin
      expect_request(FLUSH, 16'd0, 16'd0, "flush");
      check(flush_record < flush_base / 14 + flush_count_case, "flush records left");
      flush_left = 14;
      flush_at = cycle + LAT_FLUSH;
    end
    // In LE 2M a decision can reach the correlator before the match of the
    // one before it has come back. Such a step after a match is answered
    // with no match and not compared, because the correlator is cleared
    // before it is used again.
    if (sw_valid && match_seen && 16'(sw_index - match_index) <= 16'd8
        && (sync_pos >= sync_count || sw_index != syncs[sync_base + sync_pos][17:2])) begin
      wheel_sync[(cycle + LAT_SYNC) % WHEEL] = -3;
      wheel_sync_index[(cycle + LAT_SYNC) % WHEEL] = sw_index;
      sync_pending++;
      extra_steps++;
    end else if (sw_valid) begin
      check(sync_pos < sync_count, "sync word step beyond the model's last");
      check({sw_index, sw_bit} == syncs[sync_base + sync_pos][17:1],
            $sformatf("sync word step index %0d bit %0d, model %0d %0d", sw_index, sw_bit,
                      syncs[sync_base + sync_pos][17:2], syncs[sync_base + sync_pos][1]));
      wheel_sync[(cycle + LAT_SYNC) % WHEEL] = sync_base + sync_pos;
      sync_pending++;
      match_seen = syncs[sync_base + sync_pos][0];
      match_index = sw_index;
      sync_pos++;
    end
    if (seq_window_set) begin
      window_open = 1'b1;
      window_start = seq_window_start;
      window_end = seq_window_end;
    end
    if (seq_window_clear) begin
      window_open = 1'b0;
    end
    if (fnco_check_at == cycle) begin
      check(f_pending && f_next == fnco_expect && f_from == fnco_from,
            $sformatf("new f_nco %0d from sample %0d, model %0d from %0d", $signed(f_next), f_from,
                      $signed(fnco_expect), fnco_from));
    end
  endtask

  // READ DECISION

  task automatic read_step();
    logic [15:0] index;
    logic        next_after_seek;
    logic        blocked;
    if (warm_left > 0) begin
      issue_read(-1, warm_next, 1'b1);
      warm_next = warm_next + 16'd1;
      warm_left--;
      return;
    end
    if (seek_pending) begin
      quiet = (units_idle && idle && !seq_seek) ? quiet + 1 : 0;
      if (quiet < 2) return;
      seek_pending = 1'b0;
      if (read_pos < read_count) begin
        check(flags(read_base + read_pos)[8] && index_of(read_base + read_pos) == seek_target - 16'(WARMUP_SAMPLES),
              "the model's reads after the seek start with its warm-up");
      end
    end
    if (read_pos >= read_count) return;
    if (($urandom % 100) < gap_percent) return;

    next_after_seek = flags(read_base + read_pos)[8];
    if (next_after_seek && !seek_pending && quiet < 2) begin
      index = 16'(last_read + 1);
      blocked = window_open && index == window_end;
      if (!blocked && z_known[index]) begin
        issue_read(-1, index, 1'b0);
        phantoms++;
      end
      return;
    end
    quiet = 0;

    index = index_of(read_base + read_pos);
    blocked = !flags(read_base + read_pos)[15] && window_open && index == window_end;
    if (blocked) return;

    // Context switch out and back at a sample boundary, as the lane does:
    // reading stops, the pipeline drains, the record is saved and loaded.
    if (!flags(read_base + read_pos)[15] && index == frontier && !switch_wanted
        && ($urandom % 1000) < switch_percent) begin
      switch_wanted = 1'b1;
    end
    if (switch_wanted) begin
      if (units_idle && idle && !seq_atomic) begin
        switch_wanted = 1'b0;
        saved_state = state_out;
        saved_track = track_out;
        if (debug) $display("switch at cycle %0d before sample %0d: state %0d decisions %0d anchor %0d", cycle, index,
                            state_out[2:0], state_out[54:51], state_out[34:19]);
        state_init = 1'b1;
        pending_load = 1;
      end
      return;
    end

    issue_read(read_base + read_pos, index, flags(read_base + read_pos)[15]);
    read_pos++;
  endtask

  // IDLE FLAGS
  task automatic idles();
    units_idle = pending == 0 && flush_left == 0 && sync_pending == 0;
    vit_idle = vit_pending == 0 && flush_left == 0;
    sw_idle = sync_pending == 0;
    le_idle = le_pending == 0;
  endtask

  task automatic clear_inputs();
    in_valid = 1'b0;
    in_warm = 1'b0;
    in_first = 1'b0;
    in_index = 16'd0;
    in_gain = 3'd0;
    z_valid = 1'b0;
    z_warm = 1'b0;
    z_index = 16'd0;
    z_i = 12'd0;
    z_q = 12'd0;
    h_valid = 1'b0;
    h_index = 16'd0;
    h_i = 16'd0;
    h_q = 16'd0;
    disc_valid = 1'b0;
    disc_index = 16'd0;
    disc_phase = 16'd0;
    disc_strobe = 1'b0;
    vit_valid = 1'b0;
    vit_flush_out = 1'b0;
    vit_index = 16'd0;
    vit_bit = 1'b0;
    vit_soft = 8'd0;
    sw_out_valid = 1'b0;
    sw_out_index = 16'd0;
    sw_found = 1'b0;
    le_done = 1'b0;
    le_tau = 3'd0;
    le_freq = 16'd0;
    le_index = 16'd0;
    dpsk_done = 1'b0;
    dpsk_found = 1'b0;
    dpsk_result_start = 16'd0;
    dpsk_freq = 16'd0;
    carrier_valid = 1'b0;
    carrier_bits = 3'd0;
    carrier_count = 2'd0;
    carrier_soft = 24'd0;
    carrier_index = 16'd0;
    state_load = 1'b0;
    state_init = 1'b0;
  endtask

  // ONE CASE
  task automatic run_case(input int number);
    int stall;
    int last_progress;
    int phantoms_before;
    int failed_before;
    case_number = number;
    phantoms_before = phantoms;
    case_fails = 0;
    failed_before = failed;
    mode = cases[number][114:112];
    eop_thr = cases[number][103:96];
    max_len = cases[number][95:80];
    read_count = int'(cases[number][79:64]);
    beat_count_case = int'(cases[number][63:48]);
    event_count = int'(cases[number][47:32]);
    flush_count_case = int'(cases[number][31:16]);
    sync_count = int'(cases[number][15:0]);
    read_pos = 0;
    beat_pos = 0;
    sync_pos = 0;
    flush_record = flush_base / 14;
    for (int k = 0; k < KINDS; k++) kind_pos[k] = 0;
    for (int s = 0; s < WHEEL; s++) begin
      wheel_z[s] = -2;
      wheel_h[s] = -2;
      wheel_disc[s] = -2;
      wheel_vit[s] = -2;
      wheel_le[s] = -2;
      wheel_symbol[s] = -2;
      wheel_dpsk[s] = -2;
      wheel_sync[s] = -2;
    end
    for (int i = 0; i < 65536; i++) z_known[i] = 1'b0;
    for (int n = read_base; n < read_base + read_count; n++) begin
      if (!flags(n)[15] && !z_known[index_of(n)]) begin
        z_table[index_of(n)] = {reads[n][255:232], reads[n][231:228]};
        z_known[index_of(n)] = 1'b1;
      end
    end
    frontier = 16'd0;
    last_read = -1;
    seek_pending = 1'b0;
    quiet = 0;
    window_open = 1'b0;
    pending = 0;
    vit_pending = 0;
    sync_pending = 0;
    le_pending = 0;
    flush_left = 0;
    done_level = 1'b0;
    match_seen = 1'b0;
    warm_left = 0;
    pending_load = 0;
    switch_wanted = 1'b0;
    fnco_check_at = -1;

    @(negedge clk);
    clear_inputs();
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    state_init = 1'b1;
    @(negedge clk);
    state_init = 1'b0;

    stall = 0;
    last_progress = 0;
    while (stall < 400) begin
      @(negedge clk);
      cycle++;
      clear_inputs();
      watch();
      idles();
      deliver();
      if (pending_load == 1) begin
        state_load = 1'b1;
        state_in = saved_state;
        track_in = saved_track;
        pending_load = 2;
      end else if (pending_load == 2) begin
        pending_load = 0;
        warm_left = WARMUP_SAMPLES;
        warm_next = index_of(read_base + read_pos) - 16'(WARMUP_SAMPLES);
        switches++;
      end else begin
        read_step();
      end
      if (read_pos + beat_pos + sync_pos != last_progress || pending != 0) begin
        last_progress = read_pos + beat_pos + sync_pos;
        stall = 0;
      end else begin
        stall++;
      end
    end

    check(read_pos == read_count, $sformatf("%0d of %0d reads made", read_pos, read_count));
    check(beat_pos == beat_count_case, $sformatf("%0d of %0d beats delivered", beat_pos, beat_count_case));
    check(sync_pos == sync_count, $sformatf("%0d of %0d sync word steps", sync_pos, sync_count));
    for (int k = 1; k < KINDS; k++) begin
      int left;
      left = 0;
      for (int e = kind_pos[k]; e < event_count; e++) begin
        if (int'(events[event_base + e][35:32]) == k) left++;
      end
      check(left == 0, $sformatf("%0d requests of kind %0d not made", left, k));
    end
    $display("case %0d: mode %0d, max_len %0d, %0d reads, %0d phantom reads, %0d beats, %0d requests, %0d failed",
             number, mode, max_len, read_count, phantoms - phantoms_before, beat_count_case, event_count,
             failed - failed_before);

    read_base += read_count;
    beat_base += beat_count_case;
    event_base += event_count;
    flush_base += 14 * flush_count_case;
    sync_base += sync_count;
  endtask

  // MAIN
  int case_total;

  initial begin
    $readmemh("tests/cases/unit/seq/seq_cases.hex", cases);
    $readmemh("tests/cases/unit/seq/seq_reads.hex", reads);
    $readmemh("tests/cases/unit/seq/seq_beats.hex", beats);
    $readmemh("tests/cases/unit/seq/seq_events.hex", events);
    $readmemh("tests/cases/unit/seq/seq_flush.hex", flushes);
    $readmemh("tests/cases/unit/seq/seq_syncs.hex", syncs);
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("switch=%d", switch_percent)) switch_percent = 0;
    debug = $test$plusargs("debug");
    case_total = 0;
    while (case_total < MAX_CASES && cases[case_total] !== 'x && cases[case_total] != '0) case_total++;
    scan_en = 1'b0;
    beat_ready = 1'b1;
    state_in = '0;
    track_in = '0;
    clear_inputs();
    rst = 1'b1;
    cycle = 0;
    passed = 0;
    failed = 0;
    switches = 0;
    phantoms = 0;
    extra_steps = 0;
    read_base = 0;
    beat_base = 0;
    event_base = 0;
    flush_base = 0;
    sync_base = 0;
    for (int c = 0; c < case_total; c++) begin
      run_case(c);
    end
    $display("gap %0d%%, %0d context switches, %0d sync word steps after a match, %0d cycles", gap_percent,
             switches, extra_steps, cycle);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || case_total == 0) begin
      $fatal(1, "bdm_lane_seq FAILED");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000000;
    $fatal(1, "bdm_lane_seq watchdog");
  end

endmodule
