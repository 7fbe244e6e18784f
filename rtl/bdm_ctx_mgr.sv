// Context record store: one SRAM port shared round robin between the lanes.
module bdm_ctx_mgr #(
  parameter int NUM_LANES = 3
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // LANE REQUESTS, held until granted
  input  logic [NUM_LANES-1:0]       rec_req,
  input  logic [NUM_LANES-1:0]       rec_write,
  input  logic [NUM_LANES-1:0][1:0]  rec_slot,
  input  logic [NUM_LANES-1:0][3:0]  rec_word,
  input  logic [NUM_LANES-1:0][63:0] rec_wdata,
  output logic [NUM_LANES-1:0]       rec_grant,

  // READ DATA, four cycles after the grant
  output logic [NUM_LANES-1:0]       rec_rvalid,
  output logic [63:0]                rec_rdata
);

  localparam int LANE_W = (NUM_LANES > 2) ? 2 : 1;
  localparam int CONTEXTS = 4 * NUM_LANES;
  localparam int SRAM_WORDS = (NUM_LANES == 4) ? 8 : 10;
  localparam int FLOP_WORDS = 10 - SRAM_WORDS;

  // ARBITRATION
  // Round robin from the lane after the last grant, so a lane that holds its
  // request is granted within NUM_LANES - 1 cycles.
  logic [LANE_W-1:0] last_grant;
  logic [LANE_W-1:0] grant_lane;
  logic              grant_any;

  always_comb begin
    int nearest;
    nearest = NUM_LANES;
    grant_any = 1'b0;
    grant_lane = last_grant;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      int distance;
      distance = (lane + NUM_LANES - 1 - int'(last_grant)) % NUM_LANES;
      if (rec_req[lane] && distance < nearest) begin
        nearest = distance;
        grant_any = 1'b1;
        grant_lane = LANE_W'(lane);
      end
    end
    for (int lane = 0; lane < NUM_LANES; lane++)
      rec_grant[lane] = grant_any && 32'(grant_lane) == lane;
  end

  // Fields of the granted request. Constant indexes keep the select inside
  // the vectors at three lanes, where grant_lane has a spare code.
  logic        grant_write;
  logic [1:0]  grant_slot;
  logic [3:0]  grant_word;
  logic [63:0] grant_wdata;

  always_comb begin
    grant_write = rec_write[0];
    grant_slot = rec_slot[0];
    grant_word = rec_word[0];
    grant_wdata = rec_wdata[0];
    for (int lane = 1; lane < NUM_LANES; lane++) begin
      if (32'(grant_lane) == lane) begin
        grant_write = rec_write[lane];
        grant_slot = rec_slot[lane];
        grant_word = rec_word[lane];
        grant_wdata = rec_wdata[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= LANE_W'(NUM_LANES - 1);
    end else if (grant_any) begin
      last_grant <= grant_lane;
    end
  end

  // ACCESS STAGE
  logic              access_valid;
  logic              access_write;
  logic [LANE_W-1:0] access_lane;
  logic [5:0]        access_ctx;
  logic [3:0]        access_word;
  logic [63:0]       access_wdata;
  logic [6:0]        access_addr;
  logic              access_flop;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= grant_any;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      access_write <= grant_write;
      access_lane <= grant_lane;
      access_ctx <= 6'({grant_lane, grant_slot});
      access_word <= grant_word;
      access_wdata <= grant_wdata;
    end
  end

  assign access_addr = 7'(access_ctx * SRAM_WORDS + access_word);
  assign access_flop = access_word >= 4'(SRAM_WORDS);

  // RECORD SRAM
  logic [63:0] sram_rdata;

  bdm_sram_128x64 u_sram (
    .clk    (clk),
    .ce     (access_valid && !access_flop),
    .we     (access_write),
    .addr   (access_addr),
    .wdata  (access_wdata),
    .rdata  (sram_rdata),
    .scan_en(scan_en)
  );

  // RETURN PIPELINE
  logic              read_1;
  logic              read_2;
  logic              flop_1;
  logic              flop_2;
  logic [LANE_W-1:0] lane_1;
  logic [LANE_W-1:0] lane_2;
  logic [63:0]       rdata_reg;             // SRAM output, registered first
  logic [63:0]       flop_rdata_1;
  logic [63:0]       flop_rdata_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      read_1 <= access_valid && !access_write;
      read_2 <= read_1;
    end
  end

  always_ff @(posedge clk) begin
    rdata_reg <= sram_rdata;
    flop_1 <= access_flop;
    flop_2 <= flop_1;
    lane_1 <= access_lane;
    lane_2 <= lane_1;
    flop_rdata_2 <= flop_rdata_1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_rvalid <= '0;
    end else begin
      rec_rvalid <= '0;
      if (read_2) rec_rvalid[lane_2] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_2) begin
      rec_rdata <= flop_2 ? flop_rdata_2 : rdata_reg;
    end
  end

  // WORDS KEPT IN FLIP-FLOPS
  // At four lanes the SRAM holds words 0 to 7 of each record, and words 8
  // and 9 stay here.
  if (FLOP_WORDS > 0) begin : g_flop_words
    logic [CONTEXTS-1:0][FLOP_WORDS-1:0][63:0] flop_words;
    logic [$clog2(CONTEXTS)-1:0]               flop_ctx;
    logic                                      flop_index;

    assign flop_ctx = access_ctx[$clog2(CONTEXTS)-1:0];
    assign flop_index = access_word[0];

    always_ff @(posedge clk) begin
      if (access_valid && access_flop && access_write) begin
        flop_words[flop_ctx][flop_index] <= access_wdata;
      end
    end

    always_ff @(posedge clk) begin
      flop_rdata_1 <= flop_words[flop_ctx][flop_index];
    end
  end else begin : g_no_flop_words
    assign flop_rdata_1 = 64'd0;
  end

endmodule
