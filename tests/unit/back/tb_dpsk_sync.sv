// Sync correlator testbench: model-generated EDR and basic-rate windows with gaps and index wrap.
`timescale 1ns/1ps
module tb_dpsk_sync;

  localparam int LINES = 8192;

  localparam logic [3:0] OP_IDLE = 4'd0;
  localparam logic [3:0] OP_START = 4'd1;

  logic clk = 1'b0;
  always #0.5 clk = !clk;

  logic               rst;
  logic               start;
  logic [15:0]        sync_start;
  logic [7:0]         threshold;
  logic               h_valid;
  logic               h_warm;
  logic [15:0]        h_index;
  logic signed [15:0] h_i;
  logic signed [15:0] h_q;
  logic               idle;
  logic               done;
  logic               found;
  logic [15:0]        result_start;
  logic signed [4:0]  result_offset;
  logic [14:0]        result_peak;
  logic signed [15:0] result_freq;

  bdm_dpsk_sync dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .start        (start),
    .sync_start   (sync_start),
    .threshold    (threshold),
    .h_valid      (h_valid),
    .h_warm       (h_warm),
    .h_index      (h_index),
    .h_i          (h_i),
    .h_q          (h_q),
    .idle         (idle),
    .done         (done),
    .found        (found),
    .result_start (result_start),
    .result_offset(result_offset),
    .result_peak  (result_peak),
    .result_freq  (result_freq)
  );

  logic [95:0] stimulus [LINES];
  logic [52:0] results [64];
  int          result_count;
  int          passed;
  int          failed;

  always @(negedge clk) begin
    if (!rst && done) begin
      if ({found, result_start, result_offset, result_peak, result_freq} === results[result_count]) begin
        passed++;
      end else begin
        failed++;
        $display("window %0d: got found %0d start %0d offset %0d peak %0d freq %0d, expected %h",
                 result_count, found, result_start, result_offset, result_peak, result_freq,
                 results[result_count]);
      end
      result_count++;
    end
  end

  initial begin
    logic [95:0] word;
    int          expected;

    $readmemh("tests/cases/unit/back/dpsk_in.hex", stimulus);
    $readmemh("tests/cases/unit/back/dpsk_results.hex", results);
    expected = 0;
    while (results[expected] != '1 && expected < 63) begin
      expected++;
    end

    rst = 1'b1;
    start = 1'b0;
    sync_start = '0;
    threshold = '0;
    h_valid = 1'b0;
    h_warm = 1'b0;
    h_index = '0;
    h_i = '0;
    h_q = '0;
    result_count = 0;
    passed = 0;
    failed = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int line = 0; line < LINES; line++) begin
      word = stimulus[line];
      if (word[95:92] == OP_START) begin
        start = 1'b1;
        sync_start = word[87:72];
        threshold = word[63:56];
        @(negedge clk);
        start = 1'b0;
      end else if (word[95:92] != OP_IDLE) begin
        break;
      end else if (!word[91]) begin
        repeat (int'(word[15:0])) @(negedge clk);
      end else begin
        h_valid = word[91];
        h_warm = word[90];
        h_index = word[87:72];
        h_i = word[71:56];
        h_q = word[55:40];
        @(negedge clk);
        h_valid = 1'b0;
      end
    end

    while (!idle) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    if (result_count == expected && expected > 0) begin
      passed++;
    end else begin
      failed++;
      $display("counts: %0d of %0d windows", result_count, expected);
    end
    $display("sync correlator: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sync correlator test failed");
    end
    $finish;
  end

  initial begin
    #1000000;
    $fatal(1, "sync correlator test timed out");
  end

endmodule
