// Reset synchronizer with an early reset for the port registers of a domain.
module bdm_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,                   // reset port, active low
  output logic rst_port,                    // closes the ports
  output logic rst                          // synchronous reset of the logic
);

  // SYNCHRONIZER
  logic sync_meta;
  logic sync_hold;

  always_ff @(posedge clk) begin
    sync_meta <= !rst_n_raw;
    sync_hold <= sync_meta;
  end

  assign rst_port = sync_hold;

  // LOGIC RESET
  // One edge later than rst_port, so a port register that loads zero on
  // rst_port or rst is closed before the logic behind it resets and opens
  // only after that logic has left reset.
  logic rst_delay;

  always_ff @(posedge clk) begin
    rst_delay <= sync_hold;
  end

  assign rst = rst_delay;

endmodule
