// Packet sequencer of one lane: search, packet, rate switch and replay decisions, and the output beats.
module bdm_lane_seq
  import bdm_pkg::*;
#(
  parameter int STATE_W = 157,              // sequencer fields and power monitor, record bits 156:0
  parameter int TRACK_W = 16,               // offset tracker centre
  parameter int SYNC_LATENCY = 4            // bdm_sync_word, in_valid to out_valid
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // RUNNING CONTEXT
  input  logic [2:0]          mode,
  input  logic [7:0]          eop_thr,
  input  logic [15:0]         max_len,

  // READ SIDE
  input  logic                in_valid,
  input  logic                in_warm,
  input  logic                in_first,      // first read of the sample
  input  logic [INDEX_W-1:0]  in_index,
  input  logic [GAIN_W-1:0]   in_gain,

  // CHANNEL FILTER OUTPUT
  input  logic                z_valid,
  input  logic                z_warm,
  input  logic [INDEX_W-1:0]  z_index,
  input  logic [SAMPLE_W-1:0] z_i,
  input  logic [SAMPLE_W-1:0] z_q,

  // DISCRIMINATOR
  input  logic                h_valid,
  input  logic [INDEX_W-1:0]  h_index,
  input  logic [15:0]         h_i,
  input  logic [15:0]         h_q,
  input  logic                disc_valid,
  input  logic [INDEX_W-1:0]  disc_index,
  input  logic [PHASE_W-1:0]  disc_phase,    // a[k], before offset removal
  input  logic                disc_strobe,
  output logic                disc_enable,   // non-warm samples enter the discriminator
  output logic [15:0]         f_nco,
  output logic [15:0]         f_next,        // f_nco from sample f_from on
  output logic [INDEX_W-1:0]  f_from,
  output logic                f_pending,
  output logic                disc_hold_load,
  output logic                disc_hold_value,
  output logic [INDEX_W-1:0]  disc_hold_index,
  output logic                disc_clear,
  output logic                disc_tau_load,
  output logic [2:0]          disc_tau,

  // VITERBI DETECTOR
  output logic                vit_enable,    // strobes enter the detector
  output logic                vit_flush,
  output logic                vit_clear,
  input  logic                vit_valid,
  input  logic                vit_flush_out,
  input  logic [INDEX_W-1:0]  vit_index,
  input  logic                vit_bit,
  input  logic [SOFT_W-1:0]   vit_soft,
  input  logic                vit_idle,

  // SYNC WORD CORRELATOR
  output logic                sw_valid,
  output logic [INDEX_W-1:0]  sw_index,
  output logic                sw_bit,
  output logic                sw_clear,
  input  logic                sw_out_valid,
  input  logic [INDEX_W-1:0]  sw_out_index,
  input  logic                sw_found,
  input  logic                sw_idle,

  // LE PREAMBLE SEARCH
  output logic                le_enable,     // products enter the search
  output logic                le_clear,
  input  logic                le_done,
  input  logic [2:0]          le_tau,
  input  logic [15:0]         le_freq,
  input  logic [INDEX_W-1:0]  le_index,
  input  logic                le_idle,

  // DPSK SYNC CORRELATOR
  output logic                dpsk_start,
  output logic [INDEX_W-1:0]  dpsk_sync_start,
  input  logic                dpsk_done,
  input  logic                dpsk_found,
  input  logic [INDEX_W-1:0]  dpsk_result_start,
  input  logic [15:0]         dpsk_freq,

  // CARRIER AND SLICERS
  output logic                carrier_active,
  output logic                carrier_seed,
  output logic [15:0]         carrier_freq,
  input  logic                carrier_valid,
  input  logic [INDEX_W-1:0]  carrier_index,
  input  logic [2:0]          carrier_bits,
  input  logic [1:0]          carrier_count,
  input  logic [23:0]         carrier_soft,

  // LANE CONTROLLER
  input  logic                units_idle,    // every unit and the read pipeline hold no sample
  output logic                seq_seek,
  output logic [INDEX_W-1:0]  seq_seek_index,
  output logic                seq_window_set,
  output logic [INDEX_W-1:0]  seq_window_start,
  output logic [INDEX_W-1:0]  seq_window_end,
  output logic                seq_window_clear,
  input  logic                ctl_window_open,   // the controller's window of the unit context
  input  logic [INDEX_W-1:0]  ctl_window_start,
  input  logic [INDEX_W-1:0]  ctl_window_end,
  input  logic [INDEX_W-1:0]  ctl_read_index,    // oldest unread sample of the unit context
  output logic                seq_atomic,

  // OUTPUT BEATS
  output logic                beat_valid,
  input  logic                beat_ready,
  output logic [2:0]          beat_bits,
  output logic [1:0]          beat_count,
  output logic [23:0]         beat_soft,
  output logic [7:0]          beat_status,

  // CONTEXT STATE
  input  logic                state_load,
  input  logic                state_init,
  input  logic [STATE_W-1:0]  state_in,
  output logic [STATE_W-1:0]  state_out,
  input  logic [TRACK_W-1:0]  track_in,
  output logic [TRACK_W-1:0]  track_out,
  output logic                idle
);

  // PACKET STATES
  localparam logic [2:0] SEARCH_GFSK = 3'd0;
  localparam logic [2:0] PACKET_GFSK = 3'd1;
  localparam logic [2:0] HOLD_EDR = 3'd2;
  localparam logic [2:0] PACKET_DPSK = 3'd3;
  localparam logic [2:0] SEARCH_LE = 3'd4;
  localparam logic [2:0] ACCESS_LE = 3'd5;

  // PACKET GEOMETRY, in samples or decisions
  localparam logic [15:0] HEADER_LEAD = 16'd352;        // (58 - 14) strobes from detection to header end
  localparam logic [15:0] REFERENCE_DELAY = 16'd44;
  localparam logic [15:0] WINDOW_LAST = 16'd132;        // REFERENCE_DELAY + 88
  localparam logic [15:0] BASIC_LEAD = 16'd8;
  localparam logic [15:0] HEADER_SYMBOLS = 16'd58;
  localparam logic [3:0] VITERBI_DELAY = 4'd14;
  localparam logic [3:0] SYNC_SYMBOLS = 4'd10;
  localparam logic [15:0] TRACK_DELAY = 16'd4;         // strobe to the first sample with the new frequency
  localparam logic [15:0] HOLD_LEAD = 16'd16;          // match strobe to the held timing
  localparam logic [15:0] END_LEAD = 16'd47;           // late end to the search, less one
  localparam int DL = SYNC_LATENCY + 1;

  // TRACKER CONSTANTS
  localparam logic signed [17:0] DEVIATION = 18'sd8192;
  localparam logic signed [17:0] CENTRE_LIMIT = 18'sd6144;
  localparam logic [16:0] FLOOR = 17'd64;

  // MODE
  logic le_mode;
  logic edr_mode;
  logic short_symbol;
  logic [15:0] symbol_mask;
  logic [15:0] access_limit;

  assign le_mode = (mode == MODE_LE1M) || (mode == MODE_LE2M);
  assign edr_mode = (mode == MODE_EDR2) || (mode == MODE_EDR3);
  assign short_symbol = mode == MODE_LE2M;
  assign symbol_mask = short_symbol ? 16'd3 : 16'd7;
  assign access_limit = short_symbol ? 16'd48 : 16'd40;

  // RECORD FIELDS
  logic [2:0]  state;
  logic [15:0] f_value;                    // f_nco, signed
  logic [15:0] anchor;
  logic [15:0] window_last;
  logic [3:0]  decisions;
  logic [1:0]  drop;
  logic [15:0] delivered;
  logic [3:0]  dpsk_count;
  logic        basic;
  logic [7:0]  flags;
  logic [15:0] f_new;                      // f_next, signed
  logic [15:0] f_new_from;                 // f_from
  logic        f_new_waiting;              // f_pending
  logic        ending;                     // packet over, back to the search at resume
  logic [15:0] resume;
  logic [18:0] block_sum;
  logic [1:0]  low_blocks;
  logic signed [15:0] centre;

  logic packet_state;
  logic gfsk_state;

  assign packet_state = (state == PACKET_GFSK) || (state == HOLD_EDR) || (state == PACKET_DPSK);
  assign gfsk_state = (state == SEARCH_GFSK) || (state == PACKET_GFSK) || (state == HOLD_EDR)
                      || (state == ACCESS_LE);

  // SEQUENCE FLAGS, never saved: the lane switches only while idle and not atomic
  logic        seek_wait;                  // seek issued, warm-up of the target not yet read
  logic [15:0] seek_target;
  logic        switch_pending;             // last sample of the sync window processed
  logic        correlating;
  logic        eop_pending;
  logic        eop_held;                   // reading stopped behind the block end
  logic [15:0] eop_index;
  logic        flushing;
  logic        flush_live;
  logic [3:0]  flush_count;
  logic [3:0]  flush_skip;
  logic [15:0] flush_index;
  logic        clear_disc;
  logic        load_tau;
  logic [2:0]  tau_value;
  logic        clear_vit;
  logic        clear_sw;
  logic        clear_le;
  logic        window_open_q;              // open, as last sent
  logic [15:0] window_start_q;
  logic [15:0] window_end_q;

  // READ SIDE TABLE
  // First-read flag and gain code by the low index bits, so the filter
  // latency (below 16 samples) needs no matching delay line.
  logic [15:0]       first_table;
  logic [15:0][2:0]  gain_table;
  logic              z_first;
  logic [2:0]        z_gain;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      first_table[in_index[3:0]] <= in_first && !in_warm;
      gain_table[in_index[3:0]] <= in_gain;
    end
  end

  assign z_first = z_valid && !z_warm && first_table[z_index[3:0]];

  assign z_gain = gain_table[z_index[3:0]];

  // PRODUCT FLOOR TABLE
  logic [16:0] h_size;
  logic [15:0] h_low_table;
  logic        strobe_low;

  assign h_size = 17'(h_i[15] ? -$signed({h_i[15], h_i}) : {1'b0, h_i})
                  + 17'(h_q[15] ? -$signed({h_q[15], h_q}) : {1'b0, h_q});

  always_ff @(posedge clk) begin
    if (h_valid) begin
      h_low_table[h_index[3:0]] <= h_size < FLOOR;
    end
  end

  assign strobe_low = h_low_table[disc_index[3:0]];

  // POWER MONITOR
  logic [11:0] z_abs_i;
  logic [11:0] z_abs_q;
  logic [18:0] sum_now;
  logic [18:0] sum_shifted;
  logic [7:0]  level;
  logic        block_end;
  logic        block_low;
  logic [1:0]  low_next;
  logic        power_end;

  assign z_abs_i = z_i[11] ? 12'(-$signed(z_i)) : z_i;
  assign z_abs_q = z_q[11] ? 12'(-$signed(z_q)) : z_q;
  assign sum_now = block_sum + 19'(z_abs_i) + 19'(z_abs_q);
  assign sum_shifted = sum_now >> (5'(z_gain) + 5'd8);
  assign level = (sum_shifted > 19'd255) ? 8'd255 : sum_shifted[7:0];
  assign block_end = z_index[4:0] == 5'd31;
  assign block_low = level < eop_thr;
  assign low_next = !block_low ? 2'd0 : (low_blocks == 2'd2) ? 2'd2 : low_blocks + 2'd1;
  assign power_end = z_first && block_end && low_next == 2'd2 && packet_state && !ending;

  // OFFSET TRACKER
  logic signed [17:0] track_error;
  logic signed [17:0] track_term;
  logic signed [17:0] track_step;
  logic signed [17:0] track_sum;
  logic signed [15:0] centre_next;
  logic signed [15:0] track_f;
  logic               gfsk_live;
  logic               track_take;

  assign gfsk_live = gfsk_state && !correlating && !seek_wait;
  assign track_take = disc_valid && disc_strobe && vit_enable && !le_mode;

  assign track_error = 18'(signed'(disc_phase)) - 18'(centre);
  assign track_term = (track_error > 18'sd0) ? track_error - DEVIATION : track_error + DEVIATION;
  assign track_step = (track_term + 18'sd4) >>> 3;
  assign track_sum = 18'(centre) + track_step;
  assign centre_next = strobe_low ? centre
                       : (track_sum > CENTRE_LIMIT) ? 16'(CENTRE_LIMIT)
                       : (track_sum < -CENTRE_LIMIT) ? 16'(-CENTRE_LIMIT)
                       : 16'(track_sum);
  assign track_f = 16'((17'(centre_next) + 17'sd4) >>> 3);

  // The tracker's frequency waits TRACK_DELAY samples, as in the model. It
  // becomes f_nco once a sample at or after f_from has left the
  // discriminator, which is where the model takes it over.
  logic [15:0] commit_distance;
  logic        f_commit;

  assign commit_distance = disc_index - f_new_from;
  assign f_commit = disc_valid && gfsk_live && f_new_waiting && !commit_distance[15];

  // DECISION DELAY
  // Decisions wait for the sync word correlator, so each is taken with
  // its own match result and in order.
  logic [DL-1:0]              dl_valid;
  logic [DL-1:0]              dl_fed;
  logic [DL-1:0]              dl_bit;
  logic [DL-1:0][SOFT_W-1:0]  dl_soft;
  logic [DL-1:0][INDEX_W-1:0] dl_index;
  logic                       push;
  logic                       push_above;
  logic                       push_feed;
  logic [3:0]                 decisions_push;

  assign push = vit_valid && !vit_flush_out && gfsk_live;
  assign decisions_push = (decisions == 4'd15) ? 4'd15 : decisions + 4'd1;
  assign push_above = decisions_push > VITERBI_DELAY;
  assign push_feed = push && push_above && (state == SEARCH_GFSK || state == ACCESS_LE) && !clear_sw && !ending;

  always_ff @(posedge clk) begin
    dl_fed[0] <= push_feed;
    dl_bit[0] <= vit_bit;
    dl_soft[0] <= vit_soft;
    dl_index[0] <= vit_index;
    for (int s = 1; s < DL; s++) begin
      dl_fed[s] <= dl_fed[s-1];
      dl_bit[s] <= dl_bit[s-1];
      dl_soft[s] <= dl_soft[s-1];
      dl_index[s] <= dl_index[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state_load || state_init || seq_seek) begin
      dl_valid <= '0;
    end else begin
      dl_valid <= {dl_valid[DL-2:0], push && push_above};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sw_valid <= 1'b0;
    end else begin
      sw_valid <= push_feed;
    end
  end

  always_ff @(posedge clk) begin
    sw_bit <= vit_bit;
    sw_index <= vit_index;
  end

  // LE PEAK
  logic [15:0] peak_index;
  logic [15:0] last_index;

  assign peak_index = le_index - ((le_index - 16'(le_tau)) & symbol_mask);

  logic last_known;

  always_ff @(posedge clk) begin
    if (disc_valid) begin
      last_index <= disc_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state_init || state_load) begin
      last_known <= 1'b0;
    end else if (disc_valid) begin
      last_known <= 1'b1;
    end
  end

  // EVENTS
  // One event per cycle. The drained events (rate switch, packet end by
  // power, correlation result) happen only while no sample is in flight.
  logic drained;
  logic ev_flush;
  logic ev_decision;
  logic ev_symbol;
  logic ev_le_done;
  logic ev_dpsk;
  logic ev_switch;
  logic ev_eop;
  logic ev_resume;

  // LAST REGULAR SAMPLE
  // A late end returns to the search once the sample before resume has
  // left every unit and reading has stopped at resume.
  logic [15:0] read_last;
  logic        read_known;
  logic        resume_due;

  always_ff @(posedge clk) begin
    if (z_valid && !z_warm) begin
      read_last <= z_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state_init || state_load) begin
      read_known <= 1'b0;
    end else if (z_valid && !z_warm) begin
      read_known <= 1'b1;
    end
  end

  assign resume_due = ending && read_known && read_last == resume - 16'd1;

  assign drained = units_idle && !(|dl_valid) && !flushing && !clear_vit && !clear_sw && !clear_le
                   && !clear_disc && !load_tau && !disc_valid && !vit_valid && !sw_out_valid && !le_done
                   && !carrier_valid;
  assign ev_flush = vit_valid && vit_flush_out && flushing;
  assign ev_decision = dl_valid[DL-1] && !seek_wait;
  assign ev_symbol = carrier_valid && state == PACKET_DPSK && !seek_wait;
  assign ev_le_done = le_done && state == SEARCH_LE && !seek_wait;
  assign ev_dpsk = correlating && dpsk_done && !seek_wait;
  assign ev_switch = switch_pending && drained;
  assign ev_eop = eop_pending && !switch_pending && !correlating
                  && (drained || (!eop_held && !ev_flush && !ev_decision && !ev_symbol));
  assign ev_resume = resume_due && drained;

  // EMIT
  logic        emit;
  logic [2:0]  emit_bits;
  logic [1:0]  emit_count;
  logic [23:0] emit_soft;
  logic [7:0]  emit_extra;
  logic [7:0]  emit_status;
  logic [15:0] delivered_next;
  logic        emit_end;
  logic        again;                      // return to search
  logic [15:0] again_index;
  logic        late;                       // packet end decided behind the read side
  logic [15:0] late_index;

  logic        length_end;

  assign delivered_next = (emit_count != 2'd0) ? delivered + 16'd1 : delivered;
  assign length_end = emit_count != 2'd0 && max_len != 16'd0 && delivered_next == max_len;
  assign emit_status = flags | emit_extra | (le_mode ? (8'd1 << ST_LE) : 8'd0)
                       | (length_end ? (8'd1 << ST_EOP) | (8'd1 << ST_LENGTH_END) : 8'd0);
  assign emit_end = emit && emit_status[ST_EOP];

  // FLUSH TERMS
  logic [3:0] held_decisions;
  logic [4:0] skip_sum;

  assign held_decisions = (decisions > VITERBI_DELAY) ? VITERBI_DELAY : decisions;
  assign skip_sum = 5'(VITERBI_DELAY - held_decisions) + 5'(drop);

  // NEXT STATE
  logic [2:0]  state_next;
  logic [15:0] f_restart;
  logic [15:0] anchor_next;
  logic [15:0] window_last_next;
  logic [1:0]  drop_next;
  logic [3:0]  dpsk_count_next;
  logic        basic_next;
  logic [7:0]  flags_keep;
  logic        start_packet;
  logic [15:0] start_index;
  logic        seek_now;
  logic [15:0] seek_index_now;
  logic        flush_start;
  logic        decisions_clear;
  logic        flush_take;
  logic        flush_last;

  always_comb begin
    state_next = state;
    f_restart = f_value;
    anchor_next = anchor;
    window_last_next = window_last;
    drop_next = drop;
    dpsk_count_next = dpsk_count;
    basic_next = basic;
    flags_keep = flags;
    start_packet = 1'b0;
    start_index = 16'd0;
    seek_now = 1'b0;
    seek_index_now = 16'd0;
    flush_start = 1'b0;
    decisions_clear = 1'b0;
    again = 1'b0;
    again_index = 16'd0;
    late = 1'b0;
    late_index = 16'd0;
    emit = 1'b0;
    emit_bits = 3'd0;
    emit_count = 2'd0;
    emit_soft = 24'd0;
    emit_extra = 8'd0;
    flush_take = 1'b0;
    flush_last = 1'b0;

    if (ev_flush) begin
      // Flushed decisions, oldest first; the first flush_skip are not delivered.
      flush_take = flush_live && flush_count >= flush_skip;
      flush_last = flush_count == 4'd13;
      if (flush_take) begin
        emit = 1'b1;
        emit_bits = {2'b00, vit_bit};
        emit_count = 2'd1;
        emit_soft = {16'd0, vit_soft};
        emit_extra = flush_last ? (8'd1 << ST_EOP) | (8'd1 << ST_SYNC_LOSS) : 8'd0;
        again_index = flush_index;
      end
    end else if (ev_decision && !ending) begin
      late_index = dl_index[DL-1];
      case (state)
        SEARCH_GFSK: begin
          if (dl_fed[DL-1] && sw_found) begin
            start_packet = 1'b1;
            start_index = dl_index[DL-1];
            anchor_next = dl_index[DL-1] + HEADER_LEAD;
          end
        end
        ACCESS_LE: begin
          anchor_next = anchor + 16'd1;
          if (dl_fed[DL-1] && sw_found) begin
            start_packet = 1'b1;
            start_index = dl_index[DL-1];
          end else if (anchor + 16'd1 >= access_limit) begin
            late = 1'b1;
          end
        end
        PACKET_GFSK: begin
          if (drop != 2'd0) begin
            drop_next = drop - 2'd1;
          end else begin
            emit = 1'b1;
            emit_bits = {2'b00, dl_bit[DL-1]};
            emit_count = 2'd1;
            emit_soft = {16'd0, dl_soft[DL-1]};
            if (!emit_end && edr_mode && !basic && delivered_next == HEADER_SYMBOLS) begin
              state_next = HOLD_EDR;
              window_last_next = anchor + WINDOW_LAST;
            end
          end
        end
        default: begin
        end
      endcase
    end else if (ev_symbol && !ending) begin
      late_index = carrier_index;
      if (dpsk_count <= SYNC_SYMBOLS) begin
        dpsk_count_next = dpsk_count + 4'd1;
      end
      if (dpsk_count >= SYNC_SYMBOLS) begin
        emit = 1'b1;
        emit_bits = carrier_bits;
        emit_count = carrier_count;
        emit_soft = carrier_soft;
        emit_extra = (8'd1 << ST_DPSK) | ((dpsk_count == SYNC_SYMBOLS) ? (8'd1 << ST_RATE_SWITCH) : 8'd0);
      end
    end else if (ev_le_done) begin
      state_next = ACCESS_LE;
      f_restart = le_freq;
      anchor_next = 16'd0;
      decisions_clear = 1'b1;
      seek_now = 1'b1;
      seek_index_now = peak_index;
    end else if (ev_dpsk) begin
      seek_now = 1'b1;
      if (dpsk_found) begin
        state_next = PACKET_DPSK;
        dpsk_count_next = 4'd0;
        seek_index_now = dpsk_result_start;
      end else begin
        state_next = PACKET_GFSK;
        basic_next = 1'b1;
        flags_keep = 8'd1 << ST_BASIC_RATE;
        decisions_clear = 1'b1;
        drop_next = 2'd2;
        seek_index_now = anchor - BASIC_LEAD;
      end
    end else if (ev_switch) begin
      seek_now = 1'b1;
      seek_index_now = anchor + REFERENCE_DELAY;
    end else if (ev_resume) begin
      again = 1'b1;
      again_index = resume - 16'd1;
    end else if (ev_eop) begin
      again_index = eop_index;
      if (state == PACKET_GFSK && skip_sum < 5'd14) begin
        flush_start = 1'b1;
      end else begin
        emit = 1'b1;
        emit_extra = (8'd1 << ST_EOP) | (8'd1 << ST_SYNC_LOSS);
      end
    end

    if (emit) begin
      flags_keep = 8'd0;
    end
    // Flushed beats and status-only beats end the packet with reading
    // already stopped behind it. A decision or a slicer symbol ends it late.
    if (emit_end && (ev_flush || ev_eop)) begin
      again = 1'b1;
    end
    if (emit_end && (ev_decision || ev_symbol)) begin
      late = 1'b1;
    end

    if (start_packet) begin
      state_next = PACKET_GFSK;
      drop_next = 2'd0;
      basic_next = 1'b0;
      flags_keep = 8'd1 << ST_SOP;
    end

    if (again) begin
      state_next = le_mode ? SEARCH_LE : SEARCH_GFSK;
      f_restart = 16'd0;
      decisions_clear = 1'b1;
      drop_next = 2'd0;
      flags_keep = 8'd0;
      anchor_next = 16'd0;
    end
  end

  // CONTEXT REGISTERS
  always_ff @(posedge clk) begin
    if (rst || state_init) begin
      state <= le_mode ? SEARCH_LE : SEARCH_GFSK;
      f_value <= 16'd0;
      anchor <= 16'd0;
      window_last <= 16'd0;
      decisions <= 4'd0;
      drop <= 2'd0;
      delivered <= 16'd0;
      dpsk_count <= 4'd0;
      basic <= 1'b0;
      flags <= 8'd0;
      f_new <= 16'd0;
      f_new_from <= 16'd0;
      f_new_waiting <= 1'b0;
      ending <= 1'b0;
      resume <= 16'd0;
    end else if (state_load) begin
      state <= state_in[2:0];
      f_value <= state_in[18:3];
      anchor <= state_in[34:19];
      window_last <= state_in[50:35];
      decisions <= state_in[54:51];
      drop <= state_in[56:55];
      delivered <= state_in[72:57];
      dpsk_count <= state_in[76:73];
      basic <= state_in[77];
      flags <= state_in[85:78];
      f_new <= state_in[101:86];
      f_new_from <= state_in[117:102];
      f_new_waiting <= state_in[118];
      ending <= state_in[119];
      resume <= state_in[135:120];
    end else begin
      state <= state_next;
      anchor <= anchor_next;
      window_last <= window_last_next;
      drop <= drop_next;
      dpsk_count <= dpsk_count_next;
      basic <= basic_next;
      flags <= flags_keep;
      if (again || ev_le_done) begin
        f_value <= f_restart;
        f_new_waiting <= 1'b0;
      end else begin
        if (f_commit) begin
          f_value <= f_new;
        end
        if (track_take) begin
          f_new <= track_f;
          f_new_from <= disc_index + TRACK_DELAY;
          f_new_waiting <= 1'b1;
        end else if (f_commit) begin
          f_new_waiting <= 1'b0;
        end
      end
      if (again) begin
        ending <= 1'b0;
      end else if (late) begin
        ending <= 1'b1;
        resume <= ((late_index + END_LEAD) | 16'd31) + 16'd1;
      end
      if (decisions_clear) begin
        decisions <= 4'd0;
      end else if (push) begin
        decisions <= decisions_push;
      end
      if (start_packet) begin
        delivered <= 16'd0;
      end else if (emit) begin
        delivered <= delivered_next;
      end
    end
  end

  // POWER REGISTERS
  always_ff @(posedge clk) begin
    if (rst || state_init) begin
      block_sum <= 19'd0;
      low_blocks <= 2'd0;
    end else if (state_load) begin
      block_sum <= state_in[154:136];
      low_blocks <= state_in[156:155];
    end else if (z_first) begin
      block_sum <= block_end ? 19'd0 : sum_now;
      if (block_end) begin
        low_blocks <= low_next;
      end
    end
  end

  // TRACKER REGISTER
  // The centre only moves in BR and EDR, so its clock stops in the LE modes.
  logic track_clk;
  logic track_restart;

  assign track_restart = again;

  bdm_clock_gate u_cg_track (
    .clk        (clk),
    .enable     (track_take | track_restart | state_load | state_init | rst),
    .test_enable(scan_en),
    .gated_clk  (track_clk)
  );

  always_ff @(posedge track_clk) begin
    if (rst || state_init || track_restart) begin
      centre <= 16'sd0;
    end else if (state_load) begin
      centre <= track_in;
    end else if (track_take) begin
      centre <= centre_next;
    end
  end

  // SEQUENCE REGISTERS
  logic warm_seen;

  assign warm_seen = in_valid && in_warm && in_index == seek_target - 16'(WARMUP_SAMPLES);

  always_ff @(posedge clk) begin
    if (rst || state_init || state_load) begin
      seek_wait <= 1'b0;
      seek_target <= 16'd0;
      switch_pending <= 1'b0;
      correlating <= 1'b0;
      eop_pending <= 1'b0;
      eop_held <= 1'b0;
      eop_index <= 16'd0;
      flushing <= 1'b0;
      flush_live <= 1'b0;
      flush_count <= 4'd0;
      flush_skip <= 4'd0;
      flush_index <= 16'd0;
    end else begin
      if (seek_now) begin
        seek_wait <= 1'b1;
        seek_target <= seek_index_now;
      end else if (warm_seen) begin
        seek_wait <= 1'b0;
      end

      if (ev_switch) begin
        switch_pending <= 1'b0;
        correlating <= 1'b1;
      end else if (disc_valid && state == HOLD_EDR && gfsk_live && disc_index == window_last) begin
        switch_pending <= 1'b1;
      end
      if (ev_dpsk) begin
        correlating <= 1'b0;
      end

      if (ev_eop || again) begin
        eop_pending <= 1'b0;
      end else if (power_end) begin
        eop_pending <= 1'b1;
        eop_held <= window_open_q && window_end_q == z_index + 16'd1;
        eop_index <= z_index;
      end

      if (flush_start) begin
        flushing <= 1'b1;
        flush_live <= 1'b1;
        flush_count <= 4'd0;
        flush_skip <= skip_sum[3:0];
        flush_index <= eop_index;
      end else if (ev_flush) begin
        flush_count <= flush_count + 4'd1;
        if (flush_last) begin
          flushing <= 1'b0;
        end
        if (emit_end) begin
          flush_live <= 1'b0;
        end
      end
    end
  end

  // UNIT CONTROLS
  // Clears wait for their unit to be idle. The discriminator clear of the
  // LE replay also waits for the read pipeline, so that no sample read
  // before the seek reaches the unit after it.
  always_ff @(posedge clk) begin
    if (rst || state_init || state_load) begin
      clear_disc <= 1'b0;
      load_tau <= 1'b0;
      tau_value <= 3'd0;
      clear_vit <= 1'b0;
      clear_sw <= 1'b0;
      clear_le <= 1'b0;
      disc_clear <= 1'b0;
      disc_tau_load <= 1'b0;
      vit_clear <= 1'b0;
      sw_clear <= 1'b0;
      le_clear <= 1'b0;
      vit_flush <= 1'b0;
    end else begin
      disc_clear <= 1'b0;
      disc_tau_load <= 1'b0;
      vit_clear <= 1'b0;
      sw_clear <= 1'b0;
      le_clear <= 1'b0;
      vit_flush <= flush_start;

      if (ev_le_done) begin
        clear_disc <= 1'b1;
        tau_value <= le_tau;
      end else if (clear_disc && units_idle && !disc_clear) begin
        clear_disc <= 1'b0;
        load_tau <= 1'b1;
        disc_clear <= 1'b1;
      end else if (load_tau) begin
        load_tau <= 1'b0;
        disc_tau_load <= 1'b1;
      end

      if (again || ev_le_done || (ev_dpsk && !dpsk_found)) begin
        clear_vit <= 1'b1;
      end else if (clear_vit && vit_idle && !flushing && !vit_flush) begin
        clear_vit <= 1'b0;
        vit_clear <= 1'b1;
      end

      if (again || ev_le_done) begin
        clear_sw <= 1'b1;
      end else if (clear_sw && sw_idle && !sw_valid) begin
        clear_sw <= 1'b0;
        sw_clear <= 1'b1;
      end

      if (again && le_mode) begin
        clear_le <= 1'b1;
      end else if (clear_le && le_idle) begin
        clear_le <= 1'b0;
        le_clear <= 1'b1;
      end
    end
  end

  assign disc_tau = tau_value;

  // TIMING HOLD REQUESTS
  always_ff @(posedge clk) begin
    if (rst) begin
      disc_hold_load <= 1'b0;
    end else begin
      disc_hold_load <= start_packet || (again && !le_mode);
    end
  end

  always_ff @(posedge clk) begin
    if (start_packet || again) begin
      disc_hold_value <= start_packet;
      disc_hold_index <= start_packet ? start_index + HOLD_LEAD : again_index + 16'd1;
    end
  end

  // DPSK AND CARRIER CONTROLS
  always_ff @(posedge clk) begin
    if (rst) begin
      dpsk_start <= 1'b0;
      carrier_seed <= 1'b0;
    end else begin
      dpsk_start <= ev_switch;
      carrier_seed <= ev_dpsk && dpsk_found;
    end
  end

  always_ff @(posedge clk) begin
    if (ev_switch) begin
      dpsk_sync_start <= anchor + REFERENCE_DELAY;
    end
    if (ev_dpsk) begin
      carrier_freq <= dpsk_freq;
    end
  end

  // SEEKS
  always_ff @(posedge clk) begin
    if (rst || state_init || state_load) begin
      seq_seek <= 1'b0;
      seq_atomic <= 1'b0;
    end else begin
      seq_seek <= seek_now;
      if (switch_pending || ev_switch) begin
        seq_atomic <= 1'b1;
      end else if (ev_dpsk) begin
        seq_atomic <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seek_now) begin
      seq_seek_index <= seek_index_now;
    end
  end

  // READ WINDOW
  // The open window protects the samples a seek may return to, and its
  // end stops reading. A packet whose last power block was low stops
  // reading after the next block end, so a packet end by power finds no
  // later sample in flight.
  logic        window_known;
  logic [15:0] next_stop;
  logic        stop_known;
  logic        want_sync;
  logic        want_power;
  logic        want_le;
  logic        want_open;
  logic [15:0] want_start;
  logic [15:0] want_end;
  logic [15:0] sync_end;
  logic [15:0] stop_gap;
  logic        window_frozen;
  logic        window_differs;
  logic        window_ready;

  assign sync_end = anchor + WINDOW_LAST + 16'd1;
  assign stop_gap = next_stop - sync_end;
  assign want_sync = edr_mode && !basic && (state == PACKET_GFSK || state == HOLD_EDR) && !ending;
  assign want_power = packet_state && low_blocks != 2'd0 && stop_known && !ending;
  assign want_le = state == SEARCH_LE && last_known;

  // The LE window trails the newest product by 16 samples. It never starts
  // before the window it replaces, or before the next sample to read when it
  // opens, so that it never moves the protected base back over samples that
  // may already be overwritten. Reading advances at most one sample before
  // the controller takes the window.
  logic [15:0] le_floor;
  logic [15:0] le_trail;
  logic [15:0] le_lead;
  logic [15:0] le_start;

  assign le_floor = window_open_q ? window_start_q : ctl_read_index + 16'd1;
  assign le_trail = last_index - 16'd16;
  assign le_lead = le_trail - le_floor;
  assign le_start = le_lead[15] ? le_floor : le_trail;
  assign want_open = want_sync || want_power || want_le || ending;
  assign want_start = ending ? resume : want_sync ? anchor - BASIC_LEAD : want_le ? le_start : next_stop;
  assign want_end = ending ? resume
                    : want_sync ? ((want_power && stop_gap[15]) ? next_stop : sync_end)
                    : want_le ? last_index + 16'h7FF0 : next_stop;
  assign window_frozen = seek_wait || seek_now || switch_pending || correlating || eop_pending
                         || (flushing && flush_live);
  assign window_ready = ending || ((stop_known || !packet_state) && (last_known || state != SEARCH_LE));
  assign window_differs = !window_known || want_open != window_open_q
                          || (want_open && (want_start != window_start_q || want_end != window_end_q));

  always_ff @(posedge clk) begin
    if (rst || state_init || state_load) begin
      stop_known <= 1'b0;
    end else if (z_first) begin
      stop_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (z_first) begin
      next_stop <= ((z_index + 16'd1) | 16'd31) + 16'd1;
    end
  end

  // After a record load the lane still holds the window sent before the
  // switch, so nothing is sent until the first new sample gives next_stop.
  // The copy of the window is taken from the controller at the load, so that
  // a packet end by power right after the load sees whether reading stops
  // behind it.
  always_ff @(posedge clk) begin
    if (rst || state_init) begin
      window_known <= 1'b1;
      window_open_q <= 1'b0;
      window_start_q <= 16'd0;
      window_end_q <= 16'd0;
      seq_window_set <= 1'b0;
      seq_window_clear <= 1'b0;
    end else if (state_load) begin
      window_known <= 1'b0;
      window_open_q <= ctl_window_open;
      window_start_q <= ctl_window_start;
      window_end_q <= ctl_window_end;
      seq_window_set <= 1'b0;
      seq_window_clear <= 1'b0;
    end else begin
      seq_window_set <= 1'b0;
      seq_window_clear <= 1'b0;
      if (!window_frozen && window_ready && window_differs) begin
        window_known <= 1'b1;
        window_open_q <= want_open;
        window_start_q <= want_start;
        window_end_q <= want_end;
        seq_window_set <= want_open;
        seq_window_clear <= !want_open;
      end
    end
  end

  assign seq_window_start = window_start_q;
  assign seq_window_end = window_end_q;

  // UNIT ENABLES
  assign disc_enable = state != PACKET_DPSK;
  assign vit_enable = gfsk_live && !clear_vit && !flushing;
  assign le_enable = state == SEARCH_LE && !clear_le && !seek_wait;
  assign carrier_active = state == PACKET_DPSK;
  assign f_nco = correlating ? 16'd0 : f_value;
  assign f_next = f_new;
  assign f_from = f_new_from;
  assign f_pending = f_new_waiting && !correlating;

  // BEATS
  always_ff @(posedge clk) begin
    if (rst || state_init || state_load) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      beat_bits <= emit_bits;
      beat_count <= emit_count;
      beat_soft <= emit_soft;
      beat_status <= emit_status;
    end
  end

  // CONTEXT STATE OUT
  assign state_out = {low_blocks, block_sum, resume, ending, f_new_waiting, f_new_from, f_new, flags, basic,
                      dpsk_count, delivered, drop, decisions, window_last, anchor, f_value, state};
  assign track_out = centre;
  assign idle = !(|dl_valid) && !flushing && !eop_pending && !switch_pending && !clear_disc && !load_tau
                && !clear_vit && !clear_sw && !clear_le && !beat_valid && !seq_seek && !sw_valid
                && !disc_clear && !disc_tau_load && !vit_clear && !sw_clear && !le_clear && !resume_due;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      a_beat_room: assert (!beat_valid || beat_ready);
      a_sync_order: assert (!(dl_valid[DL-1] && dl_fed[DL-1]) || (sw_out_valid && sw_out_index == dl_index[DL-1]));
      a_one_event: assert ($onehot0({ev_flush, ev_decision, ev_symbol, ev_le_done, ev_dpsk, ev_switch, ev_eop,
                                     ev_resume}));
      // A late end must stop reading before its resume sample.
      a_late_stop: assert (!(in_valid && !in_warm && ending && in_index == resume));
    end
  end

endmodule
