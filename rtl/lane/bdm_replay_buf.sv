// Replay buffer of one lane: sample intake, write-side AGC and the two replay SRAMs.
module bdm_replay_buf
  import bdm_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_port,
  input  logic             scan_en,

  // CHANNELIZER PORT
  input  logic             chan_valid,
  output logic             chan_ready,
  input  logic [23:0]      chan_data,
  input  logic [3:0]       chan_tag,

  // CONTEXTS
  input  logic [3:0]       ctx_enable,       // synchronized enables
  input  logic [3:0][3:0]  ctx_tag,
  output logic [7:0]       drop_count,

  // POINTERS
  output logic [3:0][15:0] write_index,      // index of the next sample to arrive
  input  logic [3:0][15:0] read_index,       // oldest unread sample
  input  logic [3:0]       window_open,
  input  logic [3:0][15:0] window_start,     // open sync or access-address start

  // READ PORT
  input  logic             rd_want,
  input  logic [1:0]       rd_ctx,
  input  logic [15:0]      rd_next,
  input  logic             rd_warm,
  input  logic             rd_first,         // first read of the sample
  output logic             rd_take,
  output logic             rd_busy,          // a taken sample has not left yet

  // SAMPLES TO THE PIPELINE
  output logic             smp_valid,
  output logic             smp_warm,
  output logic             smp_first,
  output logic [1:0]       smp_ctx,
  output logic [15:0]      smp_index,
  output logic [23:0]      smp_data,
  output logic [2:0]       smp_gain
);

  localparam int READY_THRESHOLD = READY_LIMIT - 4;   // 220
  localparam int WORD_SAMPLE_W = 27;                  // gain, I, Q
  localparam logic [2:0] AGC_DEFAULT = 3'd0;

  // INPUT REGISTER
  logic        in_valid;
  logic [23:0] in_data;
  logic [3:0]  in_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= chan_valid && chan_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (chan_valid && chan_ready) begin
      in_data <= chan_data;
      in_tag <= chan_tag;
    end
  end

  // TAG MATCH
  // Two enabled contexts with the same tag both match, and the lower slot
  // takes the sample.
  logic [3:0]  tag_hit;
  logic [1:0]  hit_ctx;
  logic [11:0] in_abs_i;
  logic [11:0] in_abs_q;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      tag_hit[c] = ctx_enable[c] && (ctx_tag[c] == in_tag);
    end
    hit_ctx = tag_hit[0] ? 2'd0 : tag_hit[1] ? 2'd1 : tag_hit[2] ? 2'd2 : 2'd3;
    in_abs_i = in_data[23] ? 12'(-in_data[23:12]) : in_data[23:12];
    in_abs_q = in_data[11] ? 12'(-in_data[11:0]) : in_data[11:0];
  end

  logic        match_valid;
  logic [1:0]  match_ctx;
  logic [23:0] match_data;
  logic [12:0] match_mag;
  logic [17:0] match_sum;                  // block sum of match_ctx before this sample

  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= 1'b0;
      drop_count <= 8'd0;
    end else begin
      match_valid <= in_valid && (|tag_hit);
      if (in_valid && !(|tag_hit) && drop_count != 8'hFF) begin
        drop_count <= drop_count + 8'd1;
      end
    end
  end

  // -2048 has magnitude 2048, which the 12-bit absolute value reads as
  // unsigned, so the sum of both parts needs 13 bits.
  always_ff @(posedge clk) begin
    match_ctx <= hit_ctx;
    match_data <= in_data;
    match_mag <= {1'b0, in_abs_i} + {1'b0, in_abs_q};
  end

  // CONTEXT WRITE STATE
  logic [3:0][15:0]              wr_index;
  logic [3:0][WORD_SAMPLE_W-1:0] half_word;
  logic [3:0][17:0]              agc_sum;
  logic [3:0][2:0]               agc_code;
  logic [3:0]                    lapped;       // index has passed 0x8000 since enable

  logic                     accept;
  logic [WORD_SAMPLE_W-1:0] sample_word;
  logic [17:0]              sum_next;
  logic [2:0]               code_next;
  logic                     block_last;

  assign accept = match_valid && ctx_enable[match_ctx];
  assign sample_word = {agc_code[match_ctx], match_data};
  assign sum_next = match_sum + 18'(match_mag);
  assign block_last = wr_index[match_ctx][4:0] == 5'd31;

  // The block sum is selected here, a cycle ahead, to keep the context
  // multiplexer off the adder path. A sample of the same context in the pair
  // stage is forwarded.
  always_ff @(posedge clk) begin
    if (accept && match_ctx == hit_ctx) begin
      match_sum <= block_last ? 18'd0 : sum_next;
    end else begin
      match_sum <= agc_sum[hit_ctx];
    end
  end

  // Largest shift that keeps the block sum below 2**16.
  always_comb begin
    if (sum_next[17:15] != 3'd0) code_next = 3'd0;
    else if (sum_next[14]) code_next = 3'd1;
    else if (sum_next[13]) code_next = 3'd2;
    else if (sum_next[12]) code_next = 3'd3;
    else if (sum_next[11]) code_next = 3'd4;
    else if (sum_next[10]) code_next = 3'd5;
    else if (sum_next[9]) code_next = 3'd6;
    else code_next = 3'd7;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst || !ctx_enable[c]) begin
        wr_index[c] <= 16'd0;
        agc_sum[c] <= 18'd0;
        agc_code[c] <= AGC_DEFAULT;
        lapped[c] <= 1'b0;
      end else if (accept && match_ctx == 2'(c)) begin
        wr_index[c] <= wr_index[c] + 16'd1;
        if (wr_index[c] == 16'h7FFF) begin
          lapped[c] <= 1'b1;
        end
        if (block_last) begin
          agc_sum[c] <= 18'd0;
          agc_code[c] <= code_next;
        end else begin
          agc_sum[c] <= sum_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !wr_index[match_ctx][0]) begin
      half_word[match_ctx] <= sample_word;
    end
  end

  assign write_index = wr_index;

  // PAIR WRITE REQUEST
  logic        wreq_valid;
  logic        wreq_sram;
  logic [7:0]  wreq_addr;
  logic [53:0] wreq_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      wreq_valid <= 1'b0;
    end else begin
      wreq_valid <= accept && wr_index[match_ctx][0];
    end
  end

  always_ff @(posedge clk) begin
    if (accept && wr_index[match_ctx][0]) begin
      wreq_sram <= wr_index[match_ctx][1];
      wreq_addr <= {match_ctx, wr_index[match_ctx][7:2]};
      wreq_data <= {sample_word, half_word[match_ctx]};
    end
  end

  // READ SLOTS
  // SRAM 0 may be read only in phase 0 and SRAM 1 only in phase 2. Reads of
  // one SRAM are then at least four cycles apart, and no five consecutive
  // cycles can each complete a pair for the same SRAM, so the one-pair
  // write buffer never has to hold two pairs.
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // READ ENGINE
  logic [15:0] rd_write_index;
  logic        rd_some;                    // rd_next has arrived
  logic        rd_both;                    // both samples of rd_next's pair have arrived
  logic        fetch;
  logic        fetched;                    // fetch in the previous cycle
  logic [1:0]  fetched_ctx;
  logic [14:0] fetched_pair;
  logic        fetched_both;

  assign rd_write_index = wr_index[rd_ctx];
  assign rd_some = rd_write_index != rd_next;
  assign rd_both = rd_write_index[15:1] != rd_next[15:1];
  assign fetch = rd_want && rd_some && (phase == {rd_next[1], 1'b0});

  always_comb begin
    if (!rd_want || phase != rd_next[1:0]) begin
      rd_take = 1'b0;
    end else if (!rd_next[0]) begin
      rd_take = rd_some;
    end else begin
      rd_take = fetched && fetched_both && fetched_ctx == rd_ctx && fetched_pair == rd_next[15:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetched <= 1'b0;
    end else begin
      fetched <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    fetched_ctx <= rd_ctx;
    fetched_pair <= rd_next[15:1];
    fetched_both <= rd_both;
  end

  // WRITE BUFFER AND SRAM PORTS
  logic        wbuf_valid;
  logic        wbuf_sram;
  logic [7:0]  wbuf_addr;
  logic [53:0] wbuf_data;
  logic [7:0]  fetch_addr;
  logic [1:0]  sram_read;
  logic [1:0]  sram_from_wbuf;
  logic [1:0]  sram_from_wreq;
  logic        wbuf_written;
  logic        wreq_written;
  logic [1:0]        sram_ce;
  logic [1:0]        sram_we;
  logic [1:0][7:0]   sram_addr;
  logic [1:0][63:0]  sram_wdata;
  logic [1:0][63:0]  sram_rdata;

  assign fetch_addr = {rd_ctx, rd_next[7:2]};

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      sram_read[s] = fetch && rd_next[1] == 1'(s);
      sram_from_wbuf[s] = !sram_read[s] && wbuf_valid && wbuf_sram == 1'(s);
      sram_from_wreq[s] = !sram_read[s] && !sram_from_wbuf[s] && wreq_valid && wreq_sram == 1'(s);
      sram_ce[s] = sram_read[s] || sram_from_wbuf[s] || sram_from_wreq[s];
      sram_we[s] = sram_from_wbuf[s] || sram_from_wreq[s];
      sram_addr[s] = sram_read[s] ? fetch_addr : sram_from_wbuf[s] ? wbuf_addr : wreq_addr;
      sram_wdata[s] = {10'd0, sram_from_wbuf[s] ? wbuf_data : wreq_data};
    end
    wbuf_written = |sram_from_wbuf;
    wreq_written = |sram_from_wreq;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wbuf_valid <= 1'b0;
    end else if (wreq_valid && !wreq_written) begin
      wbuf_valid <= 1'b1;
    end else if (wbuf_written) begin
      wbuf_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wreq_valid && !wreq_written) begin
      wbuf_sram <= wreq_sram;
      wbuf_addr <= wreq_addr;
      wbuf_data <= wreq_data;
    end
  end

  // A pair that must wait while the buffer keeps its own pair would be lost.
  always_ff @(posedge clk) begin
    if (!rst) begin
      a_no_lost_pair: assert (!(wreq_valid && !wreq_written && wbuf_valid && !wbuf_written));
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_sram
    bdm_sram_256x64 u_sram (
      .clk    (clk),
      .ce     (sram_ce[s]),
      .we     (sram_we[s]),
      .addr   (sram_addr[s]),
      .wdata  (sram_wdata[s]),
      .rdata  (sram_rdata[s]),
      .scan_en(scan_en)
    );
  end

  // FETCH SOURCES
  // A pair still in the write request or the write buffer, and the newest
  // unpaired sample, are taken from their registers. Indices before the
  // context's first sample read as zero, which is what the delay lines hold
  // after a start from the initial state.
  localparam logic [1:0] SRC_SRAM = 2'd0;
  localparam logic [1:0] SRC_REG = 2'd1;
  localparam logic [1:0] SRC_ZERO = 2'd2;

  logic [1:0]  fetch_source;
  logic [53:0] fetch_bypass;

  always_comb begin
    fetch_source = SRC_SRAM;
    fetch_bypass = wreq_data;
    if (!lapped[rd_ctx] && rd_next[15]) begin
      fetch_source = SRC_ZERO;
    end else if (wreq_valid && wreq_sram == rd_next[1] && wreq_addr == fetch_addr) begin
      fetch_source = SRC_REG;
    end else if (wbuf_valid && wbuf_sram == rd_next[1] && wbuf_addr == fetch_addr) begin
      fetch_source = SRC_REG;
      fetch_bypass = wbuf_data;
    end else if (!rd_both) begin
      fetch_source = SRC_REG;
      fetch_bypass = {27'd0, half_word[rd_ctx]};
    end
  end

  // RETURN PIPELINE
  logic [1:0][53:0] rdata_reg;              // SRAM outputs, registered first
  logic [1:0]  source_1;
  logic [1:0]  source_2;
  logic [53:0] bypass_1;
  logic [53:0] bypass_2;
  logic        sram_1;
  logic        sram_2;
  logic        pair_valid_2;
  logic [53:0] pair_mux;
  logic [26:0] pair_hold;                  // upper sample of the last pair

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      rdata_reg[s] <= sram_rdata[s][53:0];
    end
  end

  always_ff @(posedge clk) begin
    source_1 <= fetch_source;
    bypass_1 <= fetch_bypass;
    sram_1 <= rd_next[1];
    source_2 <= source_1;
    bypass_2 <= bypass_1;
    sram_2 <= sram_1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid_2 <= 1'b0;
    end else begin
      pair_valid_2 <= fetched;
    end
  end

  always_comb begin
    case (source_2)
      SRC_REG: pair_mux = bypass_2;
      SRC_ZERO: pair_mux = 54'd0;
      default: pair_mux = rdata_reg[sram_2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (pair_valid_2) begin
      pair_hold <= pair_mux[53:27];
    end
  end

  // SAMPLE OUTPUT
  logic [1:0]       take_valid;
  logic [1:0]       take_warm;
  logic [1:0]       take_first;
  logic [1:0]       take_odd;
  logic [1:0][1:0]  take_ctx;
  logic [1:0][15:0] take_index;
  logic [WORD_SAMPLE_W-1:0] out_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_valid <= 2'd0;
    end else begin
      take_valid <= {take_valid[0], rd_take};
    end
  end

  always_ff @(posedge clk) begin
    take_warm <= {take_warm[0], rd_warm};
    take_first <= {take_first[0], rd_first};
    take_odd <= {take_odd[0], rd_next[0]};
    take_ctx <= {take_ctx[0], rd_ctx};
    take_index <= {take_index[0], rd_next};
  end

  assign out_word = take_odd[1] ? pair_hold : pair_mux[26:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= take_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    smp_warm <= take_warm[1];
    smp_first <= take_first[1];
    smp_ctx <= take_ctx[1];
    smp_index <= take_index[1];
    smp_gain <= out_word[26:24];
    smp_data <= out_word[23:0];
  end

  assign rd_busy = |take_valid[1:0] || smp_valid;

  // OCCUPANCY AND READY
  // Occupancy runs from the older of the oldest unread sample and the open
  // window start. chan_ready is registered two stages after the write
  // index, so up to four more samples arrive after the threshold is reached
  // (two in the write pipeline, two while ready falls), and 220 keeps the
  // occupancy at or below 224.
  logic [3:0][15:0] start_age;
  logic [3:0][15:0] base;
  logic [3:0][15:0] base_reg;
  logic [3:0]       full;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      start_age[c] = window_start[c] - read_index[c];
      base[c] = (window_open[c] && start_age[c][15]) ? window_start[c] : read_index[c];
    end
  end

  always_ff @(posedge clk) begin
    base_reg <= base;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        full[c] <= ctx_enable[c] && (16'(wr_index[c] - base_reg[c]) >= 16'(READY_THRESHOLD));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rst_port) begin
      chan_ready <= 1'b0;
    end else begin
      chan_ready <= !(|full);
    end
  end

  // Every pair written must leave the 32 samples before the base in place.
  always_ff @(posedge clk) begin
    if (!rst && accept && wr_index[match_ctx][0]) begin
      a_protected: assert (16'(wr_index[match_ctx] + 16'd1 - base[match_ctx]) <= 16'(READY_LIMIT));
    end
  end

endmodule
