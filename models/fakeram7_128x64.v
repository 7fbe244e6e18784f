// Simulation model of the 128x64 single-port SRAM macro.
module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input      [6:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] array [0:127];

  // Read before write, and the output holds while the macro is not enabled.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= array[addr_in];
      if (we_in)
        array[addr_in] <= wd_in;
    end
  end

endmodule
