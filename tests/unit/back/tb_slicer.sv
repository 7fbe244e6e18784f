// Slicer testbench: decision boundaries and random phases of both modes against the model.
`timescale 1ns/1ps
module tb_slicer;

  localparam int LINES = 8192;
  localparam int LATENCY = 3;

  logic clk = 1'b0;
  always #0.5 clk = !clk;

  logic        rst;
  logic        in_valid;
  logic        in_8dpsk;
  logic [15:0] in_diff;
  logic        out_valid;
  logic [2:0]  out_bits;
  logic [1:0]  out_count;
  logic [23:0] out_soft;
  logic        busy;

  bdm_slicer dut (
    .clk      (clk),
    .rst      (rst),
    .in_valid (in_valid),
    .in_8dpsk (in_8dpsk),
    .in_diff  (in_diff),
    .out_valid(out_valid),
    .out_bits (out_bits),
    .out_count(out_count),
    .out_soft (out_soft),
    .busy     (busy)
  );

  logic [51:0] vectors [LINES];
  int          sent;
  int          checked;
  int          passed;
  int          failed;

  always @(negedge clk) begin
    if (!rst && out_valid) begin
      if ({out_soft, out_bits, out_count} === vectors[checked][28:0]) begin
        passed++;
      end else begin
        failed++;
        $display("diff %h mode %0d: got bits %b soft %h, expected %h", vectors[checked][47:32],
                 vectors[checked][48], out_bits, out_soft, vectors[checked][28:0]);
      end
      checked++;
    end
  end

  initial begin
    $readmemh("tests/cases/unit/back/slicer.hex", vectors);
    rst = 1'b1;
    in_valid = 1'b0;
    in_8dpsk = 1'b0;
    in_diff = '0;
    sent = 0;
    checked = 0;
    passed = 0;
    failed = 0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int cycle = 0; vectors[sent] != '1 && sent < LINES - 1; cycle++) begin
      in_valid = (cycle % 5) != 3;
      if (in_valid) begin
        in_8dpsk = vectors[sent][48];
        in_diff = vectors[sent][47:32];
        sent++;
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);
    if (checked == sent && sent > 0) begin
      passed++;
    end else begin
      failed++;
      $display("counts: %0d checked of %0d sent", checked, sent);
    end
    $display("slicer: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "slicer test failed");
    end
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "slicer test timed out");
  end

endmodule
