// Correlator of GFSK decisions with the sync word or LE access address.
module bdm_sync_word
  import bdm_pkg::*;
#(
  parameter int STATE_W = 64
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // DECISIONS IN
  input  logic               in_valid,
  input  logic               in_warm,
  input  logic [INDEX_W-1:0] in_index,
  input  logic               in_bit,

  // RUNNING CONTEXT
  input  logic [2:0]         mode,
  input  logic [63:0]        sync_word,      // bit 0 first on air
  input  logic [7:0]         sync_thr,
  input  logic               state_load,
  input  logic [STATE_W-1:0] state_in,
  input  logic               state_init,
  output logic [STATE_W-1:0] state_out,
  output logic               idle,

  // MATCH
  output logic               out_valid,
  output logic [INDEX_W-1:0] out_index,
  output logic               out_found,
  output logic [6:0]         out_count
);

  localparam int GROUPS = 8;

  logic le_mode;
  logic restart;
  logic take;

  assign le_mode = (mode == MODE_LE1M) || (mode == MODE_LE2M);
  assign restart = rst || state_load || state_init;
  assign take = in_valid && !in_warm;

  // CLOCK GATE
  logic [2:0] stage_valid;
  logic       gated_clk;

  bdm_clock_gate u_cg (
    .clk        (clk),
    .enable     (take | (|stage_valid) | restart),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (restart) begin
      stage_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], take};
      out_valid <= stage_valid[2];
    end
  end

  // DECISION REGISTER
  logic [63:0] decisions;                    // bit 63 newest

  always_ff @(posedge gated_clk) begin
    if (rst || state_init) begin
      decisions <= '0;
    end else if (state_load) begin
      decisions <= state_in;
    end else if (take) begin
      decisions <= {in_bit, decisions[63:1]};
    end
  end

  assign state_out = decisions;

  // MATCHES PER BYTE
  // LE compares the newest 32 decisions with the access address in bits 31 to 0.
  logic [63:0]             reference;
  logic [63:0]             match;
  logic [GROUPS-1:0][3:0]  group_count;
  logic [INDEX_W-1:0]      group_index;
  logic [INDEX_W-1:0]      sum_index;
  logic [6:0]              total;
  logic [INDEX_W-1:0]      index_hold;

  assign reference = le_mode ? {sync_word[31:0], 32'd0} : sync_word;

  logic [GROUPS-1:0][3:0]  byte_count;

  always_comb begin
    match = ~(decisions ^ reference);
    if (le_mode) begin
      match[31:0] = '0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      byte_count[g] = '0;
      for (int b = 0; b < 8; b++) begin
        byte_count[g] = byte_count[g] + 4'(match[8*g + b]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      index_hold <= in_index;
    end
    if (stage_valid[0]) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_count[g] <= byte_count[g];
      end
      group_index <= index_hold;
    end
    if (stage_valid[1]) begin
      total <= 7'(group_count[0]) + 7'(group_count[1]) + 7'(group_count[2]) + 7'(group_count[3])
             + 7'(group_count[4]) + 7'(group_count[5]) + 7'(group_count[6]) + 7'(group_count[7]);
      sum_index <= group_index;
    end
    if (stage_valid[2]) begin
      out_count <= total;
      out_found <= {1'b0, total} >= sync_thr;
      out_index <= sum_index;
    end
  end

  assign idle = !((|stage_valid) || out_valid);

endmodule
