// Test of the top's shared wiring: ring rules against real lanes, drop counters, Wi-Fi pipe and both resets.
module top_tb;
  import bdm_pkg::*;

  localparam int LANES = 3;                 // the drop counters need a third lane

  logic dsp_clk = 0;
  logic ring_clk = 0;
  always #0.588 dsp_clk = !dsp_clk;
  always #5 ring_clk = !ring_clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s (at %0t)", what, $time);
    end
  endtask

  // DEVICE UNDER TEST
  logic                  dsp_rst_n, ring_rst_n;
  logic [LANES-1:0]      chan_valid, chan_ready;
  logic [24*LANES-1:0]   chan_data;
  logic [4*LANES-1:0]    chan_tag;
  logic                  lc_valid, lc_ready;
  logic [3:0]            lc_tag;
  logic [2:0]            lc_bits;
  logic [1:0]            lc_count;
  logic [23:0]           lc_soft;
  logic [7:0]            lc_status;
  logic [191:0]          wifi_in_data, wifi_out_data;
  logic                  wifi_in_valid, wifi_out_valid;
  logic [7:0]            ring_in_data, ring_out_data;
  logic                  ring_in_frame, ring_out_frame;
  logic                  scan_en;
  logic [16:0]           scan_in, scan_out;

  bdm_top #(.NUM_LANES(LANES)) dut (.*);

  // RING MASTER
  typedef logic [3:0][7:0] frame_t;

  task automatic transact(input logic write, input logic [11:0] address, input logic [7:0] data,
                          output frame_t answer);
    transact_hop(0, write, address, data, answer);
  endtask

  task automatic transact_hop(input int hop, input logic write, input logic [11:0] address, input logic [7:0] data,
                              output frame_t answer);
    frame_t frame;
    frame = {data, address[7:0], {write, !write, 2'b00, address[11:8]}, 8'(hop)};
    fork
      begin
        for (int i = 0; i < 4; i++) begin
          @(negedge ring_clk);
          ring_in_frame = 1'b1;
          ring_in_data = frame[i];
        end
        @(negedge ring_clk);
        ring_in_frame = 1'b0;
      end
      begin
        @(negedge ring_clk);
        while (!ring_out_frame) @(negedge ring_clk);
        for (int i = 0; i < 4; i++) begin
          answer[i] = ring_out_data;
          @(negedge ring_clk);
        end
      end
    join
  endtask

  task automatic wait_state(input logic [11:0] address, input logic [7:0] want, input string what);
    frame_t answer;
    int tries;
    tries = 0;
    do begin
      transact(0, address, 8'h00, answer);
      tries++;
    end while (answer[3] != want && tries < 40);
    check(answer[3] == want, $sformatf("%s: STATE %h", what, answer[3]));
  endtask

  // Fields of a context before its first enable
  task automatic configure(input int c, input logic [7:0] tag);
    frame_t answer;
    transact(1, 12'(32 * c + 1), tag, answer);
    check(answer[1][5:4] == 2'b10, "tag write");
    for (int offset = 2; offset < 16; offset++) begin
      transact(1, 12'(32 * c + offset), 8'(offset * 17), answer);
      check(answer[1][5:4] == 2'b10, "field write");
    end
  endtask

  // Samples on one lane with one tag at one per cycle while ready
  task automatic stream(input int lane, input logic [3:0] tag, input int count);
    @(negedge dsp_clk);
    for (int i = 0; i < count; i++) begin
      chan_valid[lane] = 1'b1;
      chan_tag[4*lane +: 4] = tag;
      chan_data[24*lane +: 24] = {12'($urandom), 12'($urandom)};
      @(posedge dsp_clk);
      @(negedge dsp_clk);
    end
    chan_valid[lane] = 1'b0;
  endtask

  // WI-FI CHECKER
  // Runs through the whole test, dsp resets included.
  logic [191:0] wifi_sent [$];
  logic         wifi_valid_sent [$];
  int           wifi_checked;
  int           wifi_checked_in_reset;

  always @(posedge dsp_clk) begin
    if (wifi_valid_sent.size() >= 3) begin
      logic [191:0] data;
      logic         valid;
      data = wifi_sent.pop_front();
      valid = wifi_valid_sent.pop_front();
      if (wifi_out_valid !== valid || (valid && wifi_out_data !== data))
        check(0, "Wi-Fi output differs from the input two cycles earlier");
      else begin
        wifi_checked++;
        if (logic_reset[2]) wifi_checked_in_reset++;
      end
    end
    wifi_in_valid <= $urandom % 3 != 0;
    wifi_in_data <= {6{$urandom}};
  end

  always @(negedge dsp_clk) begin
    wifi_sent.push_back(wifi_in_data);
    wifi_valid_sent.push_back(wifi_in_valid);
  end

  // PORT RULE
  // The dsp logic is in reset from the third edge after dsp_rst_n is sampled
  // low until the third edge after it is sampled high. chan_ready and lc_valid
  // must be low at every edge in between.
  logic [2:0] logic_reset = '0;
  int reset_edges;

  always @(posedge dsp_clk) begin
    logic_reset <= {logic_reset[1:0], !dsp_rst_n};
    if (logic_reset[2]) begin
      reset_edges++;
      if (chan_ready != '0) check(0, "chan_ready high while the dsp logic is in reset");
      if (lc_valid) check(0, "lc_valid high while the dsp logic is in reset");
    end
  end

  // TESTS
  frame_t answer;
  int     dropped;
  int     dropped_last;

  initial begin
    dsp_rst_n = 0;
    ring_rst_n = 0;
    chan_valid = '0;
    chan_data = '0;
    chan_tag = '0;
    lc_ready = 1;
    ring_in_frame = 0;
    ring_in_data = 0;
    scan_en = 0;
    scan_in = '0;
    wifi_checked = 0;
    wifi_checked_in_reset = 0;
    reset_edges = 0;
    repeat (4) @(posedge ring_clk);
    dsp_rst_n = 1;
    ring_rst_n = 1;
    repeat (6) @(posedge ring_clk);

    // Ring access at the top
    transact(1, 12'h021, 8'h05, answer);
    check(answer[1][5:4] == 2'b10, "TAG write of context 1 acked");
    transact(0, 12'h021, 8'h00, answer);
    check(answer[1][5:4] == 2'b10 && answer[3] == 8'h05, "TAG of context 1 reads back");
    transact(0, 12'h030, 8'h00, answer);
    check(answer[3] == 8'h01, "context 1 stopped");
    check(scan_out == '0, "scan_out low");

    // Samples on lanes 1 and 2 with no enabled context are dropped and counted.
    @(negedge dsp_clk);
    dropped = 0;
    dropped_last = 0;
    for (int i = 0; i < 40; i++) begin
      chan_valid[1] = 1'b1;
      chan_tag[7:4] = 4'(i);
      chan_data[47:24] = 24'(i * 977);
      chan_valid[2] = i % 2 == 0;
      chan_tag[11:8] = 4'(i + 3);
      @(posedge dsp_clk);
      if (chan_ready[1]) dropped++;
      if (chan_ready[2] && chan_valid[2]) dropped_last++;
      @(negedge dsp_clk);
    end
    chan_valid = '0;
    repeat (10) @(posedge ring_clk);
    transact(0, 12'h210, 8'h00, answer);
    check(answer[3] == 8'(dropped) && dropped > 30, $sformatf("DROPS of lane 1 reads %0d, %0d sent", answer[3], dropped));
    transact(0, 12'h220, 8'h00, answer);
    check(answer[3] == 8'(dropped_last) && dropped_last > 15, $sformatf("DROPS of lane 2 reads %0d, %0d sent", answer[3], dropped_last));
    transact(0, 12'h200, 8'h00, answer);
    check(answer[3] == 8'd0, "DROPS of lane 0 untouched");

    // A dsp reset between edges. The configuration stays, the Wi-Fi bus runs on.
    #0.3;
    dsp_rst_n = 0;
    repeat (20) @(posedge dsp_clk);
    #0.3;
    dsp_rst_n = 1;
    repeat (40) @(posedge dsp_clk);
    check(reset_edges > 20, "dsp logic was in reset");
    check(chan_ready == '1, "chan_ready open after the reset");
    transact(0, 12'h021, 8'h00, answer);
    check(answer[3] == 8'h05, "configuration kept through a dsp reset");
    transact(0, 12'h210, 8'h00, answer);
    check(answer[3] == 8'd0, "drop count cleared by the dsp reset");

    // The first edge with chan_ready high after a reset takes a sample.
    #0.3;
    dsp_rst_n = 0;
    repeat (6) @(posedge dsp_clk);
    @(negedge dsp_clk);
    dsp_rst_n = 1;
    chan_valid[0] = 1'b1;
    chan_tag[3:0] = 4'd9;
    begin
      int edges;
      edges = 0;
      while (!chan_ready[0] && edges < 20) begin
        @(posedge dsp_clk);
        edges++;
        #0.1;
      end
      check(edges == 4, $sformatf("chan_ready opens at the 4th edge after release (%0d)", edges));
    end
    @(posedge dsp_clk);
    #0.1;
    chan_valid = '0;
    repeat (10) @(posedge ring_clk);
    transact(0, 12'h200, 8'h00, answer);
    check(answer[3] == 8'd1, "sample in the first cycle after the reset taken and counted");

    // RING RULES AGAINST A REAL LANE
    // Context 2 (lane 0, slot 2) runs on tag 6 while samples arrive.
    configure(2, 8'h06);
    transact(1, 12'h040, 8'h07, answer);
    check(answer[1][5:4] == 2'b10, "enable of context 2 accepted");
    wait_state(12'h050, 8'h02, "context 2 running");
    fork
      stream(0, 4'd6, 3000);
      begin
        transact(1, 12'h041, 8'h0a, answer);
        check(answer[1][5:4] == 2'b11, "field write to a running context refused");
        transact(1, 12'h300, 8'h11, answer);
        check(answer[1][5:4] == 2'b11, "coefficient write with a context running refused");
        transact(1, 12'h040, 8'h05, answer);
        check(answer[1][5:4] == 2'b11, "enable of a running context refused");
        transact(0, 12'h041, 8'h00, answer);
        check(answer[3] == 8'h06, "tag of the running context unchanged");
      end
    join
    repeat (10) @(posedge ring_clk);
    transact(0, 12'h200, 8'h00, answer);
    check(answer[3] == 8'd1, "samples of the enabled context were not counted as drops");
    transact(1, 12'h040, 8'h06, answer);
    check(answer[1][5:4] == 2'b10, "clear of the running context accepted");
    wait_state(12'h050, 8'h01, "context 2 stopped");
    transact(1, 12'h041, 8'h0a, answer);
    check(answer[1][5:4] == 2'b10, "field write once stopped accepted");

    // A ring reset alone, in mid-traffic. Frames for the next node still pass,
    // frames for this node get no ack, the enable clears and the fields stay.
    transact(1, 12'h040, 8'h07, answer);
    check(answer[1][5:4] == 2'b10, "enable of context 2 accepted");
    wait_state(12'h050, 8'h02, "context 2 running");
    fork
      stream(0, 4'd10, 2000);
      begin
        #3.3;
        ring_rst_n = 0;
        repeat (3) begin
          transact_hop(1, 0, 12'h041, 8'h00, answer);
          check(answer[0] == 8'h00 && answer[1] == 8'h40, "frame for the next node passes a node in reset");
          transact(1, 12'h041, 8'h0c, answer);
          check(answer[1][5:4] == 2'b00, "no ack from a node in reset");
        end
        ring_rst_n = 1;
      end
    join
    transact(0, 12'h040, 8'h00, answer);
    check(answer[1][5:4] == 2'b10 && answer[3] == 8'h06, "first frame after the ring reset: enable cleared, mode kept");
    wait_state(12'h050, 8'h01, "context 2 stopped after the ring reset");
    transact(0, 12'h041, 8'h00, answer);
    check(answer[3] == 8'h0a, "tag kept through the ring reset");
    transact(1, 12'h300, 8'h11, answer);
    check(answer[1][5:4] == 2'b10, "coefficient write once every context stopped");
    check(wifi_checked > 500 && wifi_checked_in_reset > 15,
          $sformatf("Wi-Fi words checked: %0d, %0d of them in reset", wifi_checked, wifi_checked_in_reset));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "top_tb failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "top_tb watchdog");
  end

endmodule
