// Replay SRAM wrapper without contents, for the collision proof.
module bdm_sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        scan_en
);

  assign rdata = 64'd0;

endmodule
