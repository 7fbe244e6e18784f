// Smoke test of the top's wiring: ring access, drop counters, Wi-Fi pipe and port closing across a dsp reset.
module top_tb;
  import bdm_pkg::*;

  localparam int LANES = 3;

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
    frame_t frame;
    frame = {data, address[7:0], {write, !write, 2'b00, address[11:8]}, 8'd0};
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
        if (dut.dsp_rst) wifi_checked_in_reset++;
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
  // chan_ready and lc_valid are low at every edge where the dsp logic is in reset.
  int reset_edges;

  always @(posedge dsp_clk) begin
    if (dut.dsp_rst) begin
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
    check(wifi_checked > 500 && wifi_checked_in_reset > 15,
          $sformatf("Wi-Fi words checked: %0d, %0d of them in reset", wifi_checked, wifi_checked_in_reset));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "top_tb failed");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "top_tb watchdog");
  end

endmodule
