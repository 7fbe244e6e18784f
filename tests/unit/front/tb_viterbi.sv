// Viterbi detector against the model's vectors.
module tb_viterbi;
  import bdm_pkg::*;

  localparam string CASES = "tests/cases/unit/front/";
  localparam int MAX_WORDS = 32768;
  localparam int STATE_W = 216;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // VECTORS
  logic [43:0]        stimulus [MAX_WORDS];
  logic [25:0]        expected [MAX_WORDS];
  logic [STATE_W-1:0] loads [16];
  logic [STATE_W-1:0] states [16];

  // DUT
  logic               in_valid;
  logic               in_warm;
  logic               in_strobe;
  logic [15:0]        in_index;
  logic [15:0]        in_corr;
  logic [2:0]         mode;
  logic               flush;
  logic               state_load;
  logic               state_init;
  logic [STATE_W-1:0] state_in;
  logic [STATE_W-1:0] state_out;
  logic               idle;
  logic               out_valid;
  logic               out_flush;
  logic [15:0]        out_index;
  logic               out_bit;
  logic [7:0]         out_soft;

  bdm_viterbi dut (
    .clk, .rst, .scan_en(1'b0),
    .in_valid, .in_warm, .in_index, .in_corr, .in_strobe,
    .mode, .flush, .state_load, .state_in, .state_init, .state_out, .idle,
    .out_valid, .out_flush, .out_index, .out_bit, .out_soft
  );

  // CHECKER
  int passed = 0;
  int failed = 0;
  int received = 0;
  logic [25:0] got;

  always @(posedge clk) begin
    if (!rst && out_valid) begin
      received++;
      got = {out_soft, out_bit, out_flush ? 16'd0 : out_index, out_flush};
      if (got === expected[received]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("FAIL decision %0d: got flush %0d index %0d bit %0d soft %0d, expected %h", received, out_flush,
                   out_index, out_bit, $signed(out_soft), expected[received]);
        end
      end
    end
  end

  // STIMULUS
  logic [43:0] word;
  int load_count = 0;
  int check_count = 0;

  initial begin
    $readmemh({CASES, "viterbi_stim.hex"}, stimulus);
    $readmemh({CASES, "viterbi_expect.hex"}, expected);
    $readmemh({CASES, "viterbi_load.hex"}, loads);
    $readmemh({CASES, "viterbi_state.hex"}, states);
    {in_valid, in_warm, in_strobe, flush, state_load, state_init} = '0;
    state_in = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int n = 1; n <= int'(stimulus[0]); n++) begin
      word = stimulus[n];
      in_valid = word[0];
      in_warm = word[1];
      in_strobe = word[2];
      in_index = word[18:3];
      in_corr = word[34:19];
      mode = word[37:35];
      flush = word[38];
      state_load = word[39];
      state_init = word[40];
      if (word[39]) begin
        load_count++;
        state_in = loads[load_count];
      end
      if (word[41]) begin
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
    {in_valid, flush, state_load, state_init} = '0;
    repeat (30) @(negedge clk);
    if (received != int'(expected[0])) begin
      failed++;
      $display("FAIL %0d decisions, expected %0d", received, expected[0]);
    end
    if (check_count != int'(states[0]) || load_count != int'(loads[0])) begin
      failed++;
      $display("FAIL %0d state checks and %0d loads, expected %0d and %0d", check_count, load_count,
               states[0], loads[0]);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "viterbi: mismatch");
    end
    $finish;
  end

endmodule
