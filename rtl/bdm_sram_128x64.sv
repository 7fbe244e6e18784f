// Single-port 128x64 SRAM of the context records.
module bdm_sram_128x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,                // one cycle after the access
  input  logic        scan_en
);

  // The chip enable is held off during scan shift so that shifting patterns
  // never write or read the array.
  logic ce_macro;

  assign ce_macro = ce && !scan_en;

  fakeram7_128x64 u_ram (
    .clk    (clk),
    .ce_in  (ce_macro),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
