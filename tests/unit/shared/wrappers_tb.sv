// Unit test of the SRAM wrappers, the clock gate and the two-flop synchronizer.
`timescale 1ns/1ps
module wrappers_tb;

  logic clk = 0;
  always #1 clk = !clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // DEVICES UNDER TEST
  logic        ce, we, scan_en;
  logic [7:0]  addr;
  logic [63:0] wdata, rdata_big, rdata_small;

  bdm_sram_256x64 u_sram_big (
    .clk, .ce, .we, .addr, .wdata, .rdata(rdata_big), .scan_en
  );

  bdm_sram_128x64 u_sram_small (
    .clk, .ce, .we, .addr(addr[6:0]), .wdata, .rdata(rdata_small), .scan_en
  );

  logic gate_enable, gate_test, gated_clk;
  int gated_edges;

  bdm_clock_gate u_gate (
    .clk, .enable(gate_enable), .test_enable(gate_test), .gated_clk
  );

  always @(posedge gated_clk) gated_edges++;

  logic [3:0] sync_in, sync_out;

  bdm_sync #(.WIDTH(4)) u_sync (.clk, .async_in(sync_in), .sync_out);

  // ACCESS HELPER
  task automatic access(input logic write, input logic [7:0] address, input logic [63:0] data);
    @(negedge clk);
    ce = 1;
    we = write;
    addr = address;
    wdata = data;
    @(posedge clk);
    #0.1;
    ce = 0;
    we = 0;
  endtask

  function automatic logic [63:0] pattern(input int index);
    return {32'h5a00_0000 + 32'(index), 32'hffff_ffff - 32'(index)};
  endfunction

  initial begin
    ce = 0;
    we = 0;
    scan_en = 0;
    addr = 0;
    wdata = 0;
    gate_enable = 0;
    gate_test = 0;
    gated_edges = 0;
    sync_in = 0;
    repeat (2) @(posedge clk);

    // WRITE THEN READ EVERY WORD
    for (int i = 0; i < 128; i++) access(1, 8'(i), pattern(i));
    for (int i = 0; i < 128; i++) begin
      access(0, 8'(i), '0);
      check(rdata_big == pattern(i) && rdata_small == pattern(i), $sformatf("read word %0d", i));
    end

    // READ BEFORE WRITE
    access(1, 8'd5, 64'h1234_5678_9abc_def0);
    check(rdata_big == pattern(5) && rdata_small == pattern(5), "write returns the old word");
    access(0, 8'd5, '0);
    check(rdata_big == 64'h1234_5678_9abc_def0, "written word reads back");

    // OUTPUT HOLDS WHILE DISABLED
    @(negedge clk);
    addr = 8'd9;
    we = 1;
    wdata = '0;
    repeat (3) @(posedge clk);
    #0.1;
    check(rdata_big == 64'h1234_5678_9abc_def0 && rdata_small == 64'h1234_5678_9abc_def0, "read data held");
    we = 0;
    access(0, 8'd9, '0);
    check(rdata_big == pattern(9) && rdata_small == pattern(9), "no write without chip enable");

    // SCAN SHIFT BLOCKS ACCESSES
    scan_en = 1;
    access(1, 8'd6, '1);
    check(rdata_big == pattern(9) && rdata_small == pattern(9), "no read during scan shift");
    scan_en = 0;
    access(0, 8'd6, '0);
    check(rdata_big == pattern(6) && rdata_small == pattern(6), "no write during scan shift");

    // CLOCK GATE
    @(negedge clk);
    gated_edges = 0;
    repeat (4) @(negedge clk);
    check(gated_edges == 0, "gated clock stopped");
    gate_enable = 1;
    repeat (4) @(negedge clk);
    check(gated_edges == 4, "gated clock runs when enabled");
    gate_enable = 0;
    gate_test = 1;
    gated_edges = 0;
    repeat (3) @(negedge clk);
    check(gated_edges == 3, "test enable opens the gate");
    gate_test = 0;

    // An enable that rises while the clock is high must wait for the next edge.
    @(posedge clk);
    #0.5;
    gated_edges = 0;
    gate_enable = 1;
    #0.1;
    check(gated_clk == 0, "no glitch from a late enable");
    @(negedge clk);
    #0.1;
    check(gated_edges == 0, "late enable waits for the next edge");
    @(posedge clk);
    #0.1;
    gate_enable = 0;
    repeat (2) @(negedge clk);
    check(gated_edges == 1, "gated clock closes after one edge");

    // SYNCHRONIZER LATENCY
    @(negedge clk);
    sync_in = 4'ha;
    @(posedge clk);
    #0.1;
    check(sync_out != 4'ha, "synchronizer holds after one edge");
    @(posedge clk);
    #0.1;
    check(sync_out == 4'ha, "synchronizer follows after two edges");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "wrappers_tb failed");
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "wrappers_tb watchdog");
  end

endmodule
