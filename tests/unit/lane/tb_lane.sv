// Lane testbench: model-generated packets through one whole lane, beats against the model.
module tb_lane;
  import bdm_pkg::*;

  logic clk = 1'b0;
  always #1 clk = !clk;

  logic rst;
  logic chan_valid;
  logic chan_ready;
  logic [23:0] chan_data;
  logic [3:0] chan_tag;
  logic [3:0] ctx_enable;
  ctx_cfg_t [3:0] ctx_cfg;
  coef_set_t coef_1m;
  coef_set_t coef_2m;
  logic [3:0] ctx_stopped;
  logic [7:0] drop_count;
  logic rec_req;
  logic rec_write;
  logic [1:0] rec_slot;
  logic [3:0] rec_word;
  logic [63:0] rec_wdata;
  logic [2:0] rec_grant;
  logic [2:0] rec_rvalid;
  logic [63:0] rec_rdata;
  logic beat_valid;
  logic beat_ready;
  beat_t beat;

  bdm_lane dut (
    .clk        (clk),
    .rst        (rst),
    .rst_port   (rst),
    .scan_en    (1'b0),
    .chan_valid (chan_valid),
    .chan_ready (chan_ready),
    .chan_data  (chan_data),
    .chan_tag   (chan_tag),
    .ctx_enable (ctx_enable),
    .ctx_cfg    (ctx_cfg),
    .coef_1m    (coef_1m),
    .coef_2m    (coef_2m),
    .ctx_stopped(ctx_stopped),
    .drop_count (drop_count),
    .rec_req    (rec_req),
    .rec_write  (rec_write),
    .rec_slot   (rec_slot),
    .rec_word   (rec_word),
    .rec_wdata  (rec_wdata),
    .rec_grant  (rec_grant[0]),
    .rec_rvalid (rec_rvalid[0]),
    .rec_rdata  (rec_rdata),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat       (beat)
  );

  bdm_ctx_mgr #(.NUM_LANES(3)) u_ctx (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .rec_req   ({2'b00, rec_req}),
    .rec_write ({2'b00, rec_write}),
    .rec_slot  ({4'd0, rec_slot}),
    .rec_word  ({8'd0, rec_word}),
    .rec_wdata ({128'd0, rec_wdata}),
    .rec_grant (rec_grant),
    .rec_rvalid(rec_rvalid),
    .rec_rdata (rec_rdata)
  );

  // CASE DATA
  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_BEATS = 2048;

  logic [63:0] cfg_words [4 * 25];
  logic [27:0] samples [MAX_SAMPLES];
  logic [43:0] beats [MAX_BEATS];
  logic [31:0] counts [6];
  string       name;
  int          contexts;
  int          sample_count;
  int          beat_count;
  int          spacing;
  int          stall_percent;
  int          stall_interval;

  // SOURCE
  int sent;
  int gap;

  always @(posedge clk) begin
    if (rst) begin
      chan_valid <= 1'b0;
      gap = 0;
    end else begin
      if (chan_valid && chan_ready) sent++;
      if (!(chan_valid && !chan_ready)) begin
        chan_valid <= 1'b0;
        gap++;
        if (sent + (chan_valid ? 1 : 0) < sample_count && gap >= spacing) begin
          int next;
          next = sent + ((chan_valid && chan_ready) ? 0 : 0);
          chan_valid <= 1'b1;
          chan_tag <= 4'(samples[next][27:24] + 1);
          chan_data <= samples[next][23:0];
          gap = 0;
        end
      end
    end
  end

  // BEAT CHECK
  int expected_next [4];
  int received;
  int mismatches;
  int position_of [4][MAX_BEATS];
  int per_slot [4];

  // The output is stalled in stall_percent of the intervals of
  // stall_interval cycles.
  int stall_left;

  always @(posedge clk) begin
    if (stall_left <= 1) begin
      beat_ready <= ($urandom % 100) >= stall_percent;
      stall_left <= stall_interval;
    end else begin
      stall_left <= stall_left - 1;
    end
  end

  always @(posedge clk) begin
    if (!rst && beat_valid && beat_ready) begin
      int slot;
      logic [43:0] want;
      slot = int'(beat.tag) - 1;
      received++;
      if (slot < 0 || slot >= contexts || expected_next[slot] >= per_slot[slot]) begin
        mismatches++;
        if (mismatches < 10) $display("%s: unexpected beat of tag %0d", name, beat.tag);
      end else begin
        want = beats[position_of[slot][expected_next[slot]]];
        if (beat.status != want[39:32] || beat.count != want[31:28] || beat.bits != want[26:24]
            || beat.soft_values != want[23:0]) begin
          mismatches++;
          if (mismatches < 10) begin
            $display("%s: slot %0d beat %0d status %h count %0d bits %b soft %h, model %h %0d %b %h", name, slot,
                     expected_next[slot], beat.status, beat.count, beat.bits, beat.soft_values, want[39:32],
                     want[31:28], want[26:24], want[23:0]);
          end
        end
        expected_next[slot]++;
      end
    end
  end

  // SLICER SYMBOL INDEX
  // The lane takes the index of a slicer symbol from the carrier's fixed
  // latency. Each symbol is checked against the index that the carrier's own
  // pipeline carried to its phase detector.
  logic [15:0] strobe_indices [$];
  int          index_faults;

  always @(posedge clk) begin
    if (!rst && dut.u_carrier.correction_write) begin
      strobe_indices.push_back(dut.u_carrier.index[dut.u_carrier.LAST]);
    end
    if (!rst && dut.symbol_valid) begin
      logic [15:0] carried;
      carried = (strobe_indices.size() != 0) ? strobe_indices.pop_front() : ~dut.symbol_index;
      if (carried != dut.symbol_index) begin
        index_faults++;
        if (index_faults < 5) $display("%s: slicer symbol index %0d, carrier strobe %0d", name, dut.symbol_index,
                                       carried);
      end
    end
  end

  // RUN ONE CASE
  int passed = 0;
  int failed = 0;

  // LANE ACTIVITY
  int switches;
  int seeks;
  int ready_low;

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.state_load || dut.state_init) switches++;
      if (dut.seq_seek) seeks++;
      if (chan_valid && !chan_ready) ready_low++;
    end
  end

  task automatic run_case(input string folder, input string case_name);
    int cycles;
    int limit;
    name = case_name;
    $readmemh({folder, case_name, "_counts.hex"}, counts);
    contexts = int'(counts[0]);
    sample_count = int'(counts[1]);
    beat_count = int'(counts[2]);
    spacing = int'(counts[3]);
    stall_percent = int'(counts[4]);
    stall_interval = int'(counts[5]);
    $readmemh({folder, case_name, "_cfg.hex"}, cfg_words);
    $readmemh({folder, case_name, "_samples.hex"}, samples);
    $readmemh({folder, case_name, "_beats.hex"}, beats);
    for (int c = 0; c < 4; c++) begin
      per_slot[c] = 0;
      expected_next[c] = 0;
    end
    for (int b = 0; b < beat_count; b++) begin
      int slot;
      slot = int'(beats[b][43:40]);
      position_of[slot][per_slot[slot]] = b;
      per_slot[slot]++;
    end

    @(negedge clk);
    rst = 1'b1;
    ctx_enable = 4'd0;
    for (int c = 0; c < 4; c++) begin
      int base;
      base = 25 * c;
      ctx_cfg[c].mode = 3'(cfg_words[base][2:0]);
      ctx_cfg[c].tag = 4'(c + 1);
      ctx_cfg[c].sync_thr = cfg_words[base + 1][7:0];
      ctx_cfg[c].dpsk_thr = cfg_words[base + 2][7:0];
      ctx_cfg[c].pre_thr = cfg_words[base + 3][7:0];
      ctx_cfg[c].eop_thr = cfg_words[base + 4][7:0];
      ctx_cfg[c].max_len = cfg_words[base + 5][15:0];
      ctx_cfg[c].sync_word = cfg_words[base + 6];
    end
    for (int i = 0; i < 9; i++) begin
      coef_1m[i] = cfg_words[7 + i][9:0];
      coef_2m[i] = cfg_words[16 + i][9:0];
    end
    sent = 0;
    received = 0;
    mismatches = 0;
    index_faults = 0;
    strobe_indices.delete();
    switches = 0;
    seeks = 0;
    ready_low = 0;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    ctx_enable = 4'((1 << contexts) - 1);
    cycles = 0;
    limit = (spacing + 40) * sample_count + 50000;
    while ((sent < sample_count || received < beat_count) && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    repeat (200) @(negedge clk);
    $display("%s: %0d samples, %0d of %0d beats, %0d mismatches, %0d cycles, %0d record loads, %0d seeks, %0d cycles not ready",
             case_name, sent, received, beat_count, mismatches, cycles, switches, seeks, ready_low);
    if (sent == sample_count && received == beat_count && mismatches == 0 && index_faults == 0) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", case_name);
    end
  endtask

  string folder;
  string line;
  string case_name;
  int    list;

  initial begin
    rst = 1'b1;
    if (!$value$plusargs("cases=%s", folder)) folder = "build/lane/cases/";
    list = $fopen({folder, "cases.txt"}, "r");
    if (list == 0) $fatal(1, "no case list in %s", folder);
    while ($fgets(line, list) > 0) begin
      if ($sscanf(line, "%s", case_name) == 1) run_case(folder, case_name);
    end
    $fclose(list);
    if (passed + failed == 0) $fatal(1, "no lane case ran");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "lane tests failed");
    $finish;
  end

endmodule
