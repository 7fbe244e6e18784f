// Channel filter against the model's vectors.
module tb_chan_filter;
  import bdm_pkg::*;

  localparam string CASES = "tests/cases/unit/front/";
  localparam int MAX_WORDS = 4096;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // VECTORS
  logic [51:0] stimulus [MAX_WORDS];
  logic [43:0] expected [MAX_WORDS];
  logic [9:0]  coef_words [19];

  // DUT
  logic                in_valid;
  logic                in_warm;
  logic                state_init;
  logic                state_load;
  logic [2:0]          in_gain;
  logic [2:0]          mode;
  logic [11:0]         in_i;
  logic [11:0]         in_q;
  logic [15:0]         in_index;
  coef_set_t           coef_1m;
  coef_set_t           coef_2m;
  logic                idle;
  logic                out_valid;
  logic                out_warm;
  logic [15:0]         out_index;
  logic [11:0]         out_i;
  logic [11:0]         out_q;

  bdm_chan_filter dut (
    .clk, .rst, .scan_en(1'b0),
    .in_valid, .in_warm, .in_index, .in_i, .in_q, .in_gain,
    .coef(mode == MODE_LE2M ? coef_2m : coef_1m), .state_load, .state_init, .idle,
    .out_valid, .out_warm, .out_index, .out_i, .out_q
  );

  // CHECKER
  int passed = 0;
  int failed = 0;
  int received = 0;

  always @(posedge clk) begin
    if (!rst && out_valid) begin
      received++;
      if (received > int'(expected[0])) begin
        failed++;
        $display("FAIL extra output %0d", received);
      end else if ({out_q, out_i, out_index, out_warm} === expected[received]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("FAIL output %0d: got warm %0d index %0d z (%0d, %0d), expected %h", received, out_warm,
                   out_index, $signed(out_i), $signed(out_q), expected[received]);
        end
      end
    end
  end

  // STIMULUS
  logic [51:0] word;

  initial begin
    $readmemh({CASES, "filter_stim.hex"}, stimulus);
    $readmemh({CASES, "filter_expect.hex"}, expected);
    $readmemh({CASES, "filter_coef.hex"}, coef_words);
    for (int t = 0; t < 9; t++) begin
      coef_1m[t] = coef_words[1 + t];
      coef_2m[t] = coef_words[10 + t];
    end
    {in_valid, in_warm, state_init, state_load} = '0;
    mode = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int n = 1; n <= int'(stimulus[0]); n++) begin
      word = stimulus[n];
      in_valid = word[0];
      in_warm = word[1];
      state_init = word[2];
      state_load = word[3];
      in_gain = word[6:4];
      mode = word[9:7];
      in_i = word[21:10];
      in_q = word[33:22];
      in_index = word[49:34];
      @(negedge clk);
    end
    in_valid = 1'b0;
    repeat (20) @(negedge clk);
    if (!idle) begin
      failed++;
      $display("FAIL not idle after the last sample");
    end
    if (received != int'(expected[0])) begin
      failed++;
      $display("FAIL %0d outputs, expected %0d", received, expected[0]);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "chan_filter: mismatch");
    end
    $finish;
  end

endmodule
