// Sync-word correlator against the model's vectors.
module tb_sync_word;
  import bdm_pkg::*;

  localparam string CASES = "tests/cases/unit/front/";
  localparam int MAX_WORDS = 8192;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // VECTORS
  logic [36:0] stimulus [MAX_WORDS];
  logic [23:0] expected [MAX_WORDS];
  logic [63:0] loads [16];
  logic [63:0] states [16];
  logic [63:0] words [16];

  // DUT
  logic        in_valid;
  logic        in_warm;
  logic        in_bit;
  logic [15:0] in_index;
  logic [2:0]  mode;
  logic [7:0]  sync_thr;
  logic [63:0] sync_word;
  logic        state_load;
  logic        state_init;
  logic [63:0] state_in;
  logic [63:0] state_out;
  logic        idle;
  logic        out_valid;
  logic [15:0] out_index;
  logic        out_found;
  logic [6:0]  out_count;

  bdm_sync_word dut (
    .clk, .rst, .scan_en(1'b0),
    .in_valid, .in_warm, .in_index, .in_bit,
    .mode, .sync_word, .sync_thr, .state_load, .state_in, .state_init, .state_out, .idle,
    .out_valid, .out_index, .out_found, .out_count
  );

  // CHECKER
  int passed = 0;
  int failed = 0;
  int received = 0;

  always @(posedge clk) begin
    if (!rst && out_valid) begin
      received++;
      if ({out_count, out_found, out_index} === expected[received]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("FAIL match %0d: got index %0d found %0d count %0d, expected %h", received, out_index,
                   out_found, out_count, expected[received]);
        end
      end
    end
  end

  // STIMULUS
  logic [36:0] word;
  int load_count = 0;
  int check_count = 0;

  initial begin
    $readmemh({CASES, "sync_word_stim.hex"}, stimulus);
    $readmemh({CASES, "sync_word_expect.hex"}, expected);
    $readmemh({CASES, "sync_word_load.hex"}, loads);
    $readmemh({CASES, "sync_word_state.hex"}, states);
    $readmemh({CASES, "sync_word_words.hex"}, words);
    {in_valid, in_warm, state_load, state_init} = '0;
    state_in = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int n = 1; n <= int'(stimulus[0]); n++) begin
      word = stimulus[n];
      in_valid = word[0];
      in_warm = word[1];
      in_bit = word[2];
      in_index = word[18:3];
      mode = word[21:19];
      sync_thr = word[29:22];
      sync_word = words[word[33:30]];
      state_load = word[34];
      state_init = word[35];
      if (word[34]) begin
        load_count++;
        state_in = loads[load_count];
      end
      if (word[36]) begin
        check_count++;
        if (!idle) begin
          failed++;
          $display("FAIL state check %0d: not idle", check_count);
        end else if (state_out === states[check_count]) begin
          passed++;
        end else begin
          failed++;
          $display("FAIL state check %0d: got %h, expected %h", check_count, state_out, states[check_count]);
        end
      end
      @(negedge clk);
    end
    {in_valid, state_load, state_init} = '0;
    repeat (10) @(negedge clk);
    if (received != int'(expected[0])) begin
      failed++;
      $display("FAIL %0d matches, expected %0d", received, expected[0]);
    end
    if (check_count != int'(states[0]) || load_count != int'(loads[0])) begin
      failed++;
      $display("FAIL %0d state checks and %0d loads, expected %0d and %0d", check_count, load_count,
               states[0], loads[0]);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sync_word: mismatch");
    end
    $finish;
  end

endmodule
