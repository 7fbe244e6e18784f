// Unit test of the reset synchronizer and the port rule built on it.
module reset_sync_tb;

  logic clk = 0;
  always #5 clk = !clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  logic rst_n_raw;
  logic rst_port, rst;

  bdm_reset_sync u_dut (.clk, .rst_n_raw, .rst_port, .rst);

  // PORT AND LOGIC MODEL
  // A ready register that follows the port rule, and a counter that stands for
  // the logic behind the port.
  logic ready;
  logic [7:0] count;

  always_ff @(posedge clk) begin
    if (rst_port || rst) ready <= 0;
    else ready <= 1;
    if (rst) count <= 0;
    else count <= count + 1;
  end

  // Every edge where the port is open must find the logic out of reset.
  always @(posedge clk) begin
    if (ready && rst)
      check(0, $sformatf("port open while logic in reset at %0t", $time));
  end

  // EDGE COUNT FROM AN EVENT
  task automatic edges_until(input bit port_reset, input logic level, output int edges);
    edges = 0;
    while ((port_reset ? rst_port : rst) !== level) begin
      @(posedge clk);
      #1;
      edges++;
      if (edges > 50) begin
        check(0, "reset never changed");
        break;
      end
    end
  endtask

  int edges;

  initial begin
    rst_n_raw = 0;
    repeat (5) @(posedge clk);
    #3;
    rst_n_raw = 1;

    // RELEASE
    edges_until(1, 0, edges);
    check(edges == 2, $sformatf("rst_port falls at the second edge after release (%0d)", edges));
    check(rst == 1, "rst still high when rst_port falls");
    edges_until(0, 0, edges);
    check(edges == 1, $sformatf("rst falls one edge after rst_port (%0d)", edges));
    check(ready == 0, "port still closed when rst falls");
    @(posedge clk);
    #1;
    check(ready == 1, "port opens on the first edge out of reset");
    check(count == 1, "logic counts from the first edge out of reset");
    repeat (10) @(posedge clk);
    #1;
    check(ready == 1 && rst_port == 0 && rst == 0, "steady state out of reset");

    // ASSERTION BETWEEN EDGES
    #2;
    rst_n_raw = 0;
    edges_until(1, 1, edges);
    check(edges == 2, $sformatf("rst_port rises at the second edge after assertion (%0d)", edges));
    check(rst == 0 && count != 0, "logic still running when rst_port rises");
    check(ready == 1, "port register closes one edge after rst_port");
    @(posedge clk);
    #1;
    check(ready == 0, "port closed");
    check(rst == 1 && count != 0, "logic enters reset one edge after the port closes");
    @(posedge clk);
    #1;
    check(count == 0, "logic reset");

    // A PULSE CAUGHT BY ONE EDGE
    rst_n_raw = 1;
    repeat (6) @(posedge clk);
    #7;
    rst_n_raw = 0;
    #5;
    rst_n_raw = 1;
    edges_until(1, 1, edges);
    check(edges == 1, "a short pulse sampled by one edge still resets");
    edges_until(1, 0, edges);
    check(edges == 1, "rst_port high for one cycle");
    check(rst == 1, "rst follows");
    edges_until(0, 0, edges);
    check(edges == 1, "rst high for one cycle");
    repeat (3) @(posedge clk);
    #1;
    check(ready == 1 && count == 3, "domain back in operation");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "reset_sync_tb failed");
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "reset_sync_tb watchdog");
  end

endmodule
