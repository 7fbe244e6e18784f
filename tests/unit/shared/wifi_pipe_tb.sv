// Unit test of the Wi-Fi pipe: two cycles of latency, reset of the block ignored.
module wifi_pipe_tb;

  logic clk = 0;
  always #5 clk = !clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  logic [191:0] wifi_in_data, wifi_out_data;
  logic         wifi_in_valid, wifi_out_valid;

  bdm_wifi_pipe u_dut (.clk, .wifi_in_data, .wifi_in_valid, .wifi_out_data, .wifi_out_valid);

  // A domain reset runs beside the pipe, as in the block, and must change nothing.
  logic dsp_rst_n, rst_port, rst;

  bdm_reset_sync u_reset (.clk, .rst_n_raw(dsp_rst_n), .rst_port, .rst);

  // STIMULUS
  logic [191:0] sent_data [$];
  logic         sent_valid [$];
  logic [191:0] last_valid_data;
  bit           have_valid;
  int           cycle;
  int           reset_cycles;

  function automatic logic [191:0] random_word();
    logic [191:0] word;
    for (int i = 0; i < 6; i++) word[32*i +: 32] = $urandom;
    return word;
  endfunction

  // CHECKER
  // Output at an edge must equal the input two edges earlier. Data holds its
  // last valid word while valid is low.
  always @(posedge clk) begin
    #1;
    if (cycle >= 2) begin
      if (wifi_out_valid !== sent_valid[cycle - 2])
        check(0, $sformatf("valid at cycle %0d", cycle));
      else if (wifi_out_valid && wifi_out_data !== sent_data[cycle - 2])
        check(0, $sformatf("data at cycle %0d", cycle));
      else if (!wifi_out_valid && have_valid && wifi_out_data !== last_valid_data)
        check(0, $sformatf("held data at cycle %0d", cycle));
      else
        check(1, "");
      if (wifi_out_valid) begin
        last_valid_data = wifi_out_data;
        have_valid = 1;
      end
    end
    if (rst) reset_cycles++;
  end

  initial begin
    cycle = 0;
    have_valid = 0;
    reset_cycles = 0;
    dsp_rst_n = 1;
    wifi_in_valid = 0;
    wifi_in_data = '0;
    for (int step = 0; step < 400; step++) begin
      @(negedge clk);
      wifi_in_valid = ($urandom % 4) != 0;
      wifi_in_data = random_word();
      sent_valid.push_back(wifi_in_valid);
      sent_data.push_back(wifi_in_data);
      if (step == 120) dsp_rst_n = 0;
      if (step == 140) dsp_rst_n = 1;
      @(posedge clk);
      cycle++;
    end
    @(negedge clk);
    wifi_in_valid = 0;

    check(reset_cycles >= 20, "the domain reset was active during traffic");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "wifi_pipe_tb failed");
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "wifi_pipe_tb watchdog");
  end

endmodule
