// Carrier loop testbench: model-generated packets with gaps, warm-up and record round trips.
`timescale 1ns/1ps
module tb_carrier;

  localparam int STATE_W = 152;
  localparam int LINES = 20000;

  localparam logic [3:0] OP_IDLE = 4'd0;
  localparam logic [3:0] OP_SAMPLE = 4'd1;
  localparam logic [3:0] OP_INIT = 4'd2;
  localparam logic [3:0] OP_SWITCH = 4'd3;
  localparam logic [3:0] OP_END = 4'd15;

  logic clk = 1'b0;
  always #0.5 clk = !clk;

  logic                rst;
  logic                active;
  logic [2:0]          mode;
  logic                in_valid;
  logic                in_warm;
  logic [15:0]         in_index;
  logic signed [11:0]  in_i;
  logic signed [11:0]  in_q;
  logic                state_load;
  logic [STATE_W-1:0]  state_in;
  logic                state_init;
  logic signed [15:0]  init_freq;
  logic [STATE_W-1:0]  state_out;
  logic                idle;
  logic                out_valid;
  logic [2:0]          out_bits;
  logic [1:0]          out_count;
  logic [23:0]         out_soft;

  bdm_carrier dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .active    (active),
    .mode      (mode),
    .in_valid  (in_valid),
    .in_warm   (in_warm),
    .in_index  (in_index),
    .in_i      (in_i),
    .in_q      (in_q),
    .state_load(state_load),
    .state_in  (state_in),
    .state_init(state_init),
    .init_freq (init_freq),
    .state_out (state_out),
    .idle      (idle),
    .out_valid (out_valid),
    .out_bits  (out_bits),
    .out_count (out_count),
    .out_soft  (out_soft)
  );

  logic [63:0]         stimulus [LINES];
  logic [31:0]         symbols [2048];
  logic [STATE_W-1:0]  states [256];
  int                  symbol_count;
  int                  state_count;
  int                  passed;
  int                  failed;

  // EXPECTED SYMBOLS
  // Sampled on the falling edge, where the gated registers are settled.
  always @(negedge clk) begin
    if (!rst && out_valid) begin
      if ({out_soft, out_bits, out_count} === symbols[symbol_count][28:0]) begin
        passed++;
      end else begin
        failed++;
        $display("symbol %0d: got bits %b count %0d soft %h, expected %h", symbol_count, out_bits, out_count,
                 out_soft, symbols[symbol_count]);
      end
      symbol_count++;
    end
  end

  task automatic wait_idle();
    while (!idle) begin
      @(negedge clk);
    end
  endtask

  initial begin
    logic [63:0]        word;
    logic [STATE_W-1:0] saved;
    int                 expected_symbols;
    int                 expected_states;

    $readmemh("tests/cases/unit/back/carrier_in.hex", stimulus);
    $readmemh("tests/cases/unit/back/carrier_symbols.hex", symbols);
    $readmemh("tests/cases/unit/back/carrier_states.hex", states);
    expected_symbols = 0;
    while (symbols[expected_symbols] != '1 && expected_symbols < 2047) begin
      expected_symbols++;
    end
    expected_states = 0;
    while (states[expected_states] != '1 && expected_states < 255) begin
      expected_states++;
    end

    rst = 1'b1;
    active = 1'b0;
    mode = 3'd1;
    in_valid = 1'b0;
    in_warm = 1'b0;
    in_index = '0;
    in_i = '0;
    in_q = '0;
    state_load = 1'b0;
    state_init = 1'b0;
    state_in = '0;
    init_freq = '0;
    symbol_count = 0;
    state_count = 0;
    passed = 0;
    failed = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int line = 0; line < LINES; line++) begin
      word = stimulus[line];
      case (word[63:60])
        OP_IDLE: begin
          repeat (int'(word[15:0])) @(negedge clk);
        end
        OP_SAMPLE: begin
          active = 1'b1;
          in_valid = 1'b1;
          in_warm = word[56];
          in_index = word[55:40];
          in_i = word[23:12];
          in_q = word[11:0];
          @(negedge clk);
          in_valid = 1'b0;
        end
        OP_INIT: begin
          wait_idle();
          mode = word[34:32];
          init_freq = word[15:0];
          state_init = 1'b1;
          @(negedge clk);
          state_init = 1'b0;
        end
        OP_SWITCH: begin
          // The context leaves the lane and comes back: its record is saved,
          // other state takes the registers, and the record is loaded again.
          wait_idle();
          active = 1'b0;
          if (state_out === states[state_count]) begin
            passed++;
          end else begin
            failed++;
            $display("record %0d: got %h, expected %h", state_count, state_out, states[state_count]);
          end
          state_count++;
          saved = state_out;
          repeat (3) @(negedge clk);
          init_freq = 16'sh0123;
          state_init = 1'b1;
          @(negedge clk);
          state_init = 1'b0;
          state_load = 1'b1;
          state_in = saved;
          @(negedge clk);
          state_load = 1'b0;
          state_in = '0;
        end
        default: begin
          break;
        end
      endcase
    end

    wait_idle();
    repeat (4) @(negedge clk);
    if (symbol_count == expected_symbols && state_count == expected_states) begin
      passed++;
    end else begin
      failed++;
      $display("counts: %0d of %0d symbols, %0d of %0d records", symbol_count, expected_symbols, state_count,
               expected_states);
    end
    $display("carrier: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "carrier test failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "carrier test timed out");
  end

endmodule
