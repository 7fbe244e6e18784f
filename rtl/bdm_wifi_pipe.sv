// Two-stage pipeline of the Wi-Fi sample bus that crosses the block.
module bdm_wifi_pipe (
  input  logic         clk,
  input  logic [191:0] wifi_in_data,
  input  logic         wifi_in_valid,
  output logic [191:0] wifi_out_data,
  output logic         wifi_out_valid
);

  // No reset anywhere, because the bus has no ready and a reset of the
  // demodulator must not cut a Wi-Fi frame. The valid flushes in two cycles.

  // STAGE 1, SOUTH EDGE
  logic [191:0] stage1_data;
  logic         stage1_valid;

  always_ff @(posedge clk) begin
    stage1_valid <= wifi_in_valid;
    if (wifi_in_valid)
      stage1_data <= wifi_in_data;
  end

  // STAGE 2, NORTH EDGE
  logic [191:0] stage2_data;
  logic         stage2_valid;

  always_ff @(posedge clk) begin
    stage2_valid <= stage1_valid;
    if (stage1_valid)
      stage2_data <= stage1_data;
  end

  assign wifi_out_data = stage2_data;
  assign wifi_out_valid = stage2_valid;

endmodule
