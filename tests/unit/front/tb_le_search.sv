// LE preamble search against the model's vectors.
module tb_le_search;
  import bdm_pkg::*;

  localparam string CASES = "tests/cases/unit/front/";
  localparam int MAX_WORDS = 32768;
  localparam int STATE_W = 298;
  localparam int PHASE_DELAY = 12;                  // the discriminator's distance from H to phase

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // VECTORS
  logic [95:0]        stimulus [MAX_WORDS];
  logic [35:0]        expected [MAX_WORDS];
  logic [STATE_W-1:0] loads [16];
  logic [STATE_W-1:0] states [32];

  // DUT
  logic               in_valid;
  logic               in_warm;
  logic [15:0]        in_index;
  logic [15:0]        in_h_i;
  logic [15:0]        in_h_q;
  logic [15:0]        in_phase;
  logic               phase_valid;
  logic [15:0]        phase_index;
  logic [15:0]        phase;
  logic [2:0]         mode;
  logic [7:0]         pre_thr;
  logic               state_load;
  logic               state_init;
  logic [STATE_W-1:0] state_in;
  logic [STATE_W-1:0] state_out;
  logic               idle;
  logic               detect;
  logic               done;
  logic [2:0]         done_tau;
  logic [15:0]        done_freq;
  logic [15:0]        done_index;

  bdm_le_search dut (
    .clk, .rst, .scan_en(1'b0),
    .in_valid, .in_warm, .in_index, .in_h_i, .in_h_q,
    .phase_valid, .phase_index, .phase,
    .mode, .pre_thr, .state_load, .state_in, .state_init, .state_out, .idle,
    .detect, .done, .done_tau, .done_freq, .done_index
  );

  // PHASE STREAM
  logic [PHASE_DELAY-1:0]       delay_valid;
  logic [PHASE_DELAY-1:0][15:0] delay_index;
  logic [PHASE_DELAY-1:0][15:0] delay_phase;

  always @(posedge clk) begin
    delay_valid <= {delay_valid[PHASE_DELAY-2:0], in_valid && !in_warm};
    delay_index <= {delay_index[PHASE_DELAY-2:0], in_index};
    delay_phase <= {delay_phase[PHASE_DELAY-2:0], in_phase};
  end

  assign phase_valid = delay_valid[PHASE_DELAY-1];
  assign phase_index = delay_index[PHASE_DELAY-1];
  assign phase = delay_phase[PHASE_DELAY-1];

  // CHECKER
  int passed = 0;
  int failed = 0;
  int received = 0;
  logic [35:0] got;

  always @(posedge clk) begin
    if (!rst && (detect || done)) begin
      received++;
      got = detect ? 36'd0 : {done_index, done_freq, done_tau, 1'b1};
      if (detect && done) begin
        failed++;
        $display("FAIL detect and done together");
      end else if (got === expected[received]) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL event %0d: got detect %0d done %0d tau %0d f %0d, expected %h", received, detect, done,
                 done_tau, $signed(done_freq), expected[received]);
      end
    end
  end

  // STIMULUS
  logic [95:0] word;
  int load_count = 0;
  int check_count = 0;

  initial begin
    $readmemh({CASES, "le_search_stim.hex"}, stimulus);
    $readmemh({CASES, "le_search_expect.hex"}, expected);
    $readmemh({CASES, "le_search_load.hex"}, loads);
    $readmemh({CASES, "le_search_state.hex"}, states);
    {in_valid, in_warm, state_load, state_init} = '0;
    delay_valid = '0;
    state_in = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int n = 1; n <= int'(stimulus[0]); n++) begin
      word = stimulus[n];
      in_valid = word[0];
      in_warm = word[1];
      in_index = word[17:2];
      in_h_i = word[33:18];
      in_h_q = word[49:34];
      in_phase = word[65:50];
      mode = word[68:66];
      pre_thr = word[76:69];
      state_load = word[77];
      state_init = word[78];
      if (word[77]) begin
        load_count++;
        state_in = loads[load_count];
      end
      if (word[79]) begin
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
    repeat (30) @(negedge clk);
    if (received != int'(expected[0])) begin
      failed++;
      $display("FAIL %0d events, expected %0d", received, expected[0]);
    end
    if (check_count != int'(states[0]) || load_count != int'(loads[0])) begin
      failed++;
      $display("FAIL %0d state checks and %0d loads, expected %0d and %0d", check_count, load_count,
               states[0], loads[0]);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "le_search: mismatch");
    end
    $finish;
  end

endmodule
