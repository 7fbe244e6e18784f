// Discriminator against the model's vectors.
module tb_discrim;
  import bdm_pkg::*;

  localparam string CASES = "tests/cases/unit/front/";
  localparam int MAX_WORDS = 16384;
  localparam int STATE_W = 116;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // VECTORS
  logic [118:0]       stimulus [MAX_WORDS];
  logic [47:0]        expected_product [MAX_WORDS];
  logic [48:0]        expected_phase [MAX_WORDS];
  logic [STATE_W-1:0] loads [16];
  logic [STATE_W-1:0] states [16];

  // DUT
  logic               in_valid;
  logic               in_warm;
  logic [15:0]        in_index;
  logic [11:0]        in_i;
  logic [11:0]        in_q;
  logic [2:0]         mode;
  logic [15:0]        f_nco;
  logic [15:0]        f_next;
  logic [15:0]        f_from;
  logic               f_pending;
  logic               hold_load;
  logic               hold_value;
  logic [15:0]        hold_index;
  logic               tau_load;
  logic [2:0]         tau_in;
  logic               state_load;
  logic               state_init;
  logic [STATE_W-1:0] state_in;
  logic [STATE_W-1:0] state_out;
  logic               idle;
  logic               h_valid;
  logic [15:0]        h_index;
  logic [15:0]        h_i;
  logic [15:0]        h_q;
  logic               out_valid;
  logic [15:0]        out_index;
  logic [15:0]        out_phase;
  logic [15:0]        out_corr;
  logic               out_strobe;

  bdm_discrim dut (
    .clk, .rst, .scan_en(1'b0),
    .in_valid, .in_warm, .in_index, .in_i, .in_q,
    .mode, .f_nco, .f_next, .f_from, .f_pending, .hold_load, .hold_value, .hold_index, .tau_load, .tau_in,
    .state_load, .state_in, .state_init, .state_out, .idle,
    .h_valid, .h_index, .h_i, .h_q,
    .out_valid, .out_index, .out_phase, .out_corr, .out_strobe
  );

  // CHECKERS
  int passed = 0;
  int failed = 0;
  int products = 0;
  int phases = 0;

  always @(posedge clk) begin
    if (!rst && h_valid) begin
      products++;
      if ({h_q, h_i, h_index} === expected_product[products]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("FAIL product %0d: got index %0d H (%0d, %0d), expected %h", products, h_index,
                   $signed(h_i), $signed(h_q), expected_product[products]);
        end
      end
    end
    if (!rst && out_valid) begin
      phases++;
      if ({out_strobe, out_corr, out_phase, out_index} === expected_phase[phases]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("FAIL phase %0d: got index %0d a %0d a' %0d strobe %0d, expected %h", phases, out_index,
                   out_phase, out_corr, out_strobe, expected_phase[phases]);
        end
      end
    end
  end

  // STIMULUS
  logic [118:0] word;
  int load_count = 0;
  int check_count = 0;

  initial begin
    $readmemh({CASES, "discrim_stim.hex"}, stimulus);
    $readmemh({CASES, "discrim_product.hex"}, expected_product);
    $readmemh({CASES, "discrim_phase.hex"}, expected_phase);
    $readmemh({CASES, "discrim_load.hex"}, loads);
    $readmemh({CASES, "discrim_state.hex"}, states);
    {in_valid, in_warm, hold_load, tau_load, state_load, state_init} = '0;
    state_in = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int n = 1; n <= int'(stimulus[0]); n++) begin
      word = stimulus[n];
      in_valid = word[0];
      in_warm = word[1];
      in_index = word[17:2];
      in_i = word[29:18];
      in_q = word[41:30];
      mode = word[44:42];
      f_nco = word[60:45];
      hold_load = word[61];
      hold_value = word[62];
      hold_index = word[78:63];
      tau_load = word[79];
      tau_in = word[82:80];
      state_load = word[83];
      state_init = word[84];
      f_next = word[101:86];
      f_from = word[117:102];
      f_pending = word[118];
      if (word[83]) begin
        load_count++;
        state_in = loads[load_count];
      end
      if (word[85]) begin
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
    {in_valid, hold_load, tau_load, state_load, state_init} = '0;
    repeat (30) @(negedge clk);
    if (products != int'(expected_product[0]) || phases != int'(expected_phase[0])) begin
      failed++;
      $display("FAIL %0d products and %0d phases, expected %0d and %0d", products, phases,
               expected_product[0], expected_phase[0]);
    end
    if (check_count != int'(states[0]) || load_count != int'(loads[0])) begin
      failed++;
      $display("FAIL %0d state checks and %0d loads, expected %0d and %0d", check_count, load_count,
               states[0], loads[0]);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "discrim: mismatch");
    end
    $finish;
  end

endmodule
