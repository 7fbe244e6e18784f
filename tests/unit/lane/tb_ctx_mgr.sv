// Unit testbench of the context manager.
module tb_ctx_mgr #(
  parameter int NUM_LANES = 3
);

  logic clk = 1'b0;
  always #1 clk = !clk;

  logic                       rst;
  logic [NUM_LANES-1:0]       rec_req;
  logic [NUM_LANES-1:0]       rec_write;
  logic [NUM_LANES-1:0][1:0]  rec_slot;
  logic [NUM_LANES-1:0][3:0]  rec_word;
  logic [NUM_LANES-1:0][63:0] rec_wdata;
  logic [NUM_LANES-1:0]       rec_grant;
  logic [NUM_LANES-1:0]       rec_rvalid;
  logic [63:0]                rec_rdata;

  bdm_ctx_mgr #(.NUM_LANES(NUM_LANES)) dut (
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

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // REFERENCE
  logic [63:0] records [4 * NUM_LANES][10];
  logic [63:0] expected [NUM_LANES][16];   // outstanding reads, in grant order
  int          due [NUM_LANES][16];
  int          issued [NUM_LANES];
  int          returned [NUM_LANES];
  int          cycle;
  int          wait_cycles [NUM_LANES];
  int          longest_wait;
  int          grants [NUM_LANES];
  int          data_errors;
  int          timing_errors;
  int          protocol_errors;
  int          reads_checked;

  // LANE MODELS
  // Each lane holds a request until it is granted. busy_percent sets how
  // often a lane asks again right after a grant.
  int          busy_percent;
  logic        sweep;
  int          sweep_position [NUM_LANES];

  task automatic new_request(input int lane);
    int position;
    if (sweep) begin
      position = sweep_position[lane];
      rec_req[lane] <= position < 80;
      rec_write[lane] <= position < 40;
      rec_slot[lane] <= 2'((position % 40) / 10);
      rec_word[lane] <= 4'(position % 10);
      rec_wdata[lane] <= {32'(lane), 32'(position % 40)} ^ 64'hA5A5_0000_5A5A_0000;
      sweep_position[lane] = position + 1;
    end else begin
      rec_req[lane] <= ($urandom % 100) < busy_percent;
      rec_write[lane] <= $urandom % 2;
      rec_slot[lane] <= 2'($urandom);
      rec_word[lane] <= 4'($urandom % 10);
      rec_wdata[lane] <= {$urandom, $urandom};
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      if ((rec_grant & ~rec_req) != 0 || $countones(rec_grant) > 1) protocol_errors++;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (rec_req[lane] && !rec_grant[lane]) begin
          wait_cycles[lane]++;
          if (wait_cycles[lane] > longest_wait) longest_wait = wait_cycles[lane];
        end
        if (rec_grant[lane]) begin
          int context_index;
          context_index = 4 * lane + int'(rec_slot[lane]);
          grants[lane]++;
          wait_cycles[lane] = 0;
          if (rec_write[lane]) begin
            records[context_index][rec_word[lane]] = rec_wdata[lane];
          end else begin
            expected[lane][issued[lane] % 16] = records[context_index][rec_word[lane]];
            due[lane][issued[lane] % 16] = cycle + 4;
            issued[lane]++;
          end
          new_request(lane);
        end else if (!rec_req[lane]) begin
          new_request(lane);
        end
        if (rec_rvalid[lane]) begin
          reads_checked++;
          if (returned[lane] == issued[lane]) begin
            protocol_errors++;
          end else begin
            if (rec_rdata != expected[lane][returned[lane] % 16]) begin
              data_errors++;
              if (data_errors < 5) $display("lane %0d got %h want %h", lane, rec_rdata, expected[lane][returned[lane] % 16]);
            end
            if (cycle != due[lane][returned[lane] % 16]) timing_errors++;
            returned[lane]++;
          end
        end
      end
    end
  end

  task automatic clear_counts();
    longest_wait = 0;
    data_errors = 0;
    timing_errors = 0;
    protocol_errors = 0;
    reads_checked = 0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      grants[lane] = 0;
      wait_cycles[lane] = 0;
    end
  endtask

  // TESTS
  initial begin
    int fewest;
    int most;

    rst = 1'b1;
    rec_req = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      issued[lane] = 0;
      returned[lane] = 0;
    end
    sweep = 1'b0;
    busy_percent = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Every word of every record written and read back, all lanes at once.
    sweep = 1'b1;
    for (int lane = 0; lane < NUM_LANES; lane++) sweep_position[lane] = 0;
    clear_counts();
    repeat (100 * NUM_LANES) @(negedge clk);
    check(reads_checked == 40 * NUM_LANES && data_errors == 0 && timing_errors == 0 && protocol_errors == 0,
          "records: every word of every context reads back");
    $display("records: %0d reads checked", reads_checked);
    sweep = 1'b0;

    // Every lane requesting in every cycle: grants rotate.
    busy_percent = 100;
    clear_counts();
    repeat (30 * NUM_LANES) @(negedge clk);
    fewest = grants[0];
    most = grants[0];
    for (int lane = 1; lane < NUM_LANES; lane++) begin
      if (grants[lane] < fewest) fewest = grants[lane];
      if (grants[lane] > most) most = grants[lane];
    end
    $display("saturated: grants per lane %0d to %0d, longest wait %0d", fewest, most, longest_wait);
    check(most - fewest <= 1 && longest_wait <= NUM_LANES - 1, "saturated: round robin, wait at most lanes - 1");
    check(data_errors == 0 && timing_errors == 0 && protocol_errors == 0, "saturated: data and latency");

    // Random requests.
    busy_percent = 40;
    clear_counts();
    repeat (4000) @(negedge clk);
    busy_percent = 0;
    repeat (20) @(negedge clk);
    $display("random: %0d reads checked, longest wait %0d", reads_checked, longest_wait);
    check(longest_wait <= NUM_LANES - 1, "random: wait at most lanes - 1");
    check(data_errors == 0 && timing_errors == 0 && protocol_errors == 0 && reads_checked > 1000,
          "random: data and latency");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "context manager tests failed");
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "watchdog");
  end

endmodule
