// Unit test of the output arbiter under random stalls, for two, three and four lanes.
module out_arb_tb;
  import bdm_pkg::*;

  localparam int SIZES = 3;
  localparam int SIZE_LANES [SIZES] = '{2, 3, 4};
  localparam int BEATS_PER_LANE = 600;

  logic clk = 0;
  always #5 clk = !clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s (at %0t)", what, $time);
    end
  endtask

  logic dsp_rst_n;
  logic rst_port, rst;
  logic running;                              // lanes offer beats
  int   ready_percent;                        // lc_ready duty

  bdm_reset_sync u_reset (.clk, .rst_n_raw(dsp_rst_n), .rst_port, .rst);

  for (genvar s = 0; s < SIZES; s++) begin : g_size
    localparam int LANES = SIZE_LANES[s];

    logic [LANES-1:0] lane_valid;
    beat_t [LANES-1:0] lane_beat;
    logic [LANES-1:0] lane_ready;
    logic             lc_valid, lc_ready;
    logic [3:0]       lc_tag;
    logic [2:0]       lc_bits;
    logic [1:0]       lc_count;
    logic [23:0]      lc_soft;
    logic [7:0]       lc_status;

    bdm_out_arb #(.NUM_LANES(LANES)) u_dut (
      .clk, .rst_port, .rst,
      .lane_valid, .lane_beat, .lane_ready,
      .lc_valid, .lc_ready, .lc_tag, .lc_bits, .lc_count, .lc_soft, .lc_status
    );

    // Lane FIFO model. A beat carries its lane in the tag and its sequence
    // number in the soft field. Valid never falls without a pop.
    int sent [LANES];
    int received [LANES];
    int delivered;
    int waiting [LANES];                      // grants to others while this lane waits

    function automatic beat_t beat_of(input int lane, input int number);
      beat_t beat;
      beat.tag = 4'(lane);
      beat.soft_values = 24'(number);
      beat.bits = 3'(number % 8);
      beat.count = 2'(number % 4);
      beat.status = 8'(number * 7);
      return beat;
    endfunction

    always @(posedge clk) begin
      int cycle_grants;
      cycle_grants = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (rst) begin
          lane_valid[lane] <= 1'b0;
        end else if (lane_valid[lane] && lane_ready[lane]) begin
          cycle_grants++;
          sent[lane]++;
          lane_valid[lane] <= running && sent[lane] < BEATS_PER_LANE && ($urandom % 8) != 0;
          lane_beat[lane] <= beat_of(lane, sent[lane]);
        end else if (!lane_valid[lane]) begin
          lane_valid[lane] <= running && sent[lane] < BEATS_PER_LANE && ($urandom % 3) != 0;
          lane_beat[lane] <= beat_of(lane, sent[lane]);
        end
      end
      if (cycle_grants > 1) check(0, "two lanes popped in one cycle");

      // Fairness. A lane that offers a beat sees at most LANES - 1 grants to
      // other lanes before its own.
      for (int lane = 0; lane < LANES; lane++) begin
        if (!lane_valid[lane] || lane_ready[lane]) waiting[lane] = 0;
        else if (lane_ready != '0) waiting[lane]++;
        if (waiting[lane] > LANES - 1) check(0, $sformatf("lane %0d of %0d starved", lane, LANES));
      end
    end

    // Link controller model
    always @(posedge clk) begin
      lc_ready <= int'($urandom % 100) < ready_percent;
    end

    // Every beat arrives once, in order per lane.
    always @(posedge clk) begin
      if (rst) begin
        if (lc_valid) check(0, $sformatf("lc_valid high while the logic is in reset (%0d lanes)", LANES));
      end
      if (lc_valid && lc_ready) begin
        int lane;
        lane = int'(lc_tag);
        if (lane >= LANES) begin
          check(0, "beat from no lane");
        end else begin
          beat_t want;
          want = beat_of(lane, received[lane]);
          check(lc_soft == want.soft_values && lc_bits == want.bits && lc_count == want.count
                && lc_status == want.status,
                $sformatf("%0d lanes: lane %0d beat %0d arrived as %0d", LANES, lane, received[lane], lc_soft));
          received[lane] = int'(lc_soft) + 1;
          delivered++;
        end
      end
    end

    task automatic restart();
      for (int lane = 0; lane < LANES; lane++) begin
        sent[lane] = 0;
        received[lane] = 0;
        waiting[lane] = 0;
      end
      delivered = 0;
    endtask
  end

  task automatic run_until_done(input string what);
    int cycles;
    cycles = 0;
    while (cycles < 40000 && (g_size[0].delivered < 2 * BEATS_PER_LANE || g_size[1].delivered < 3 * BEATS_PER_LANE
                              || g_size[2].delivered < 4 * BEATS_PER_LANE)) begin
      @(posedge clk);
      cycles++;
    end
    check(g_size[0].delivered == 2 * BEATS_PER_LANE, $sformatf("%s: 2 lanes delivered %0d", what, g_size[0].delivered));
    check(g_size[1].delivered == 3 * BEATS_PER_LANE, $sformatf("%s: 3 lanes delivered %0d", what, g_size[1].delivered));
    check(g_size[2].delivered == 4 * BEATS_PER_LANE, $sformatf("%s: 4 lanes delivered %0d", what, g_size[2].delivered));
  endtask

  initial begin
    dsp_rst_n = 0;
    running = 0;
    ready_percent = 100;
    repeat (5) @(posedge clk);
    dsp_rst_n = 1;
    g_size[0].restart();
    g_size[1].restart();
    g_size[2].restart();
    repeat (4) @(posedge clk);

    // FULL RATE: one beat per cycle with lc_ready high and every lane busy
    begin
      int takes;
      running = 1;
      repeat (20) @(posedge clk);
      takes = 0;
      for (int i = 0; i < 200; i++) begin
        @(posedge clk);
        if (g_size[1].lc_valid && g_size[1].lc_ready) takes++;
      end
      check(takes >= 190, $sformatf("throughput at full rate %0d of 200", takes));
    end
    run_until_done("lc_ready high");

    // RANDOM STALLS
    running = 0;
    repeat (10) @(posedge clk);
    g_size[0].restart();
    g_size[1].restart();
    g_size[2].restart();
    ready_percent = 30;
    running = 1;
    run_until_done("lc_ready 30%");

    running = 0;
    repeat (10) @(posedge clk);
    g_size[0].restart();
    g_size[1].restart();
    g_size[2].restart();
    ready_percent = 85;
    running = 1;
    run_until_done("lc_ready 85%");

    // RESET IN MID-TRAFFIC
    // Beats in flight are lost with the reset, so the count restarts after it.
    // The port must close one edge before the logic resets, and a beat offered
    // in the first cycle after the reset must get through.
    running = 0;
    repeat (10) @(posedge clk);
    g_size[0].restart();
    g_size[1].restart();
    g_size[2].restart();
    ready_percent = 50;
    running = 1;
    repeat (300) @(posedge clk);
    #3;
    dsp_rst_n = 0;
    begin
      int edges;
      edges = 0;
      while (!rst_port) begin
        @(posedge clk);
        #1;
        edges++;
      end
      check(g_size[1].lc_valid || g_size[2].lc_valid, "port busy when rst_port rises");
      @(posedge clk);
      #1;
      check(!g_size[0].lc_valid && !g_size[1].lc_valid && !g_size[2].lc_valid, "lc_valid closed one edge after rst_port");
      check(rst == 1'b1, "logic reset follows");
    end
    running = 0;
    ready_percent = 100;
    repeat (3) @(posedge clk);
    dsp_rst_n = 1;
    g_size[0].restart();
    g_size[1].restart();
    g_size[2].restart();
    while (rst) @(posedge clk);
    running = 1;
    begin
      int edges;
      edges = 0;
      while (!g_size[2].lc_valid && edges < 10) begin
        @(posedge clk);
        #1;
        edges++;
      end
      check(edges <= 4, $sformatf("first beat after reset on lc_valid after %0d edges", edges));
    end
    ready_percent = 60;
    run_until_done("after a reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "out_arb_tb failed");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "out_arb_tb watchdog");
  end

endmodule
