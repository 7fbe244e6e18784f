// Single-port 256x64 SRAM of a replay buffer.
module bdm_sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,                // one cycle after the access
  input  logic        scan_en
);

  // The chip enable is held off during scan shift so that shifting patterns
  // never write or read the array.
  logic ce_macro;

  assign ce_macro = ce && !scan_en;

  fakeram_256x64 u_ram (
    .clk    (clk),
    .ce_in  (ce_macro),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
