// Two-flop synchronizer for signals that enter a clock domain.
module bdm_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  // Plain flops without reset, because the crossing check wants a bare chain and
  // the output follows the input within two edges of any start state.
  logic [WIDTH-1:0] sync_meta;
  logic [WIDTH-1:0] sync_hold;

  always_ff @(posedge clk) begin
    sync_meta <= async_in;
    sync_hold <= sync_meta;
  end

  assign sync_out = sync_hold;

endmodule
