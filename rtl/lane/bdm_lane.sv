// One demodulator lane: replay buffer, lane controller, pipeline units, sequencer and beat FIFO.
module bdm_lane
  import bdm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_port,
  input  logic                  scan_en,

  // CHANNELIZER PORT
  input  logic                  chan_valid,
  output logic                  chan_ready,
  input  logic [23:0]           chan_data,
  input  logic [TAG_W-1:0]      chan_tag,

  // CONFIGURATION, static while a context is enabled
  input  logic [3:0]            ctx_enable,       // synchronized
  input  ctx_cfg_t [3:0]        ctx_cfg,
  input  coef_set_t             coef_1m,
  input  coef_set_t             coef_2m,
  output logic [3:0]            ctx_stopped,
  output logic [7:0]            drop_count,

  // CONTEXT MANAGER
  output logic                  rec_req,
  output logic                  rec_write,
  output logic [1:0]            rec_slot,
  output logic [3:0]            rec_word,
  output logic [63:0]           rec_wdata,
  input  logic                  rec_grant,
  input  logic                  rec_rvalid,
  input  logic [63:0]           rec_rdata,

  // BEATS TO THE OUTPUT ARBITER
  output logic                  beat_valid,
  input  logic                  beat_ready,
  output beat_t                 beat
);

  localparam int RECORD_BITS = RECORD_WORDS * 64;
  localparam int SEQ_W = 157;                // sequencer 136, power 21
  localparam int DISCRIM_W = 116;
  localparam int TRACK_W = 16;
  localparam int VITERBI_W = 216;
  localparam int SYNC_W = 64;
  localparam int LE_W = 298;
  localparam int CARRIER_W = 152;
  localparam int CARRIER_LATENCY = 14;       // bdm_carrier, strobe sample in to slicer symbol out

  // RECORD LAYOUT, low bits of each region
  localparam int DISCRIM_LOW = SEQ_W;
  localparam int TRACK_LOW = DISCRIM_LOW + DISCRIM_W;
  localparam int GFSK_LOW = TRACK_LOW + TRACK_W;   // BR and EDR: detector, then correlator or carrier
  localparam int LE_LOW = TRACK_LOW;               // LE: preamble search, or detector and correlator

  // Packet states that pick the live record region.
  localparam logic [2:0] PACKET_DPSK = 3'd3;
  localparam logic [2:0] SEARCH_LE = 3'd4;

  // REPLAY BUFFER
  logic [3:0][TAG_W-1:0] ctx_tag;
  logic [3:0][15:0]      write_index;
  logic [3:0][15:0]      read_index;
  logic [3:0]            window_open;
  logic [3:0][15:0]      window_start;
  logic [3:0][15:0]      window_end;
  logic                  rd_want;
  logic [1:0]            rd_ctx;
  logic [15:0]           rd_next;
  logic                  rd_warm;
  logic                  rd_first;
  logic                  rd_take;
  logic                  rd_busy;
  logic                  smp_valid;
  logic                  smp_warm;
  logic                  smp_first;
  logic [1:0]            smp_ctx;
  logic [15:0]           smp_index;
  logic [23:0]           smp_data;
  logic [2:0]            smp_gain;

  always_comb begin
    for (int c = 0; c < 4; c++) ctx_tag[c] = ctx_cfg[c].tag;
  end

  bdm_replay_buf u_replay_buf (
    .clk         (clk),
    .rst         (rst),
    .rst_port    (rst_port),
    .scan_en     (scan_en),
    .chan_valid  (chan_valid),
    .chan_ready  (chan_ready),
    .chan_data   (chan_data),
    .chan_tag    (chan_tag),
    .ctx_enable  (ctx_enable),
    .ctx_tag     (ctx_tag),
    .drop_count  (drop_count),
    .write_index (write_index),
    .read_index  (read_index),
    .window_open (window_open),
    .window_start(window_start),
    .rd_want     (rd_want),
    .rd_ctx      (rd_ctx),
    .rd_next     (rd_next),
    .rd_warm     (rd_warm),
    .rd_first    (rd_first),
    .rd_take     (rd_take),
    .rd_busy     (rd_busy),
    .smp_valid   (smp_valid),
    .smp_warm    (smp_warm),
    .smp_first   (smp_first),
    .smp_ctx     (smp_ctx),
    .smp_index   (smp_index),
    .smp_data    (smp_data),
    .smp_gain    (smp_gain)
  );

  // LANE CONTROLLER
  logic                   seq_window_set;
  logic [15:0]            seq_window_start;
  logic [15:0]            seq_window_end;
  logic                   seq_window_clear;
  logic                   seq_seek;
  logic [15:0]            seq_seek_index;
  logic                   seq_atomic;
  logic                   pipe_idle;
  logic                   out_stop;
  logic                   unit_valid;
  logic [1:0]             unit_ctx;
  logic                   state_load;
  logic                   state_init;
  logic [RECORD_BITS-1:0] state_in;
  logic [RECORD_BITS-1:0] state_out;

  bdm_lane_ctrl u_lane_ctrl (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .ctx_enable      (ctx_enable),
    .ctx_stopped     (ctx_stopped),
    .write_index     (write_index),
    .read_index      (read_index),
    .window_open     (window_open),
    .window_start    (window_start),
    .window_end      (window_end),
    .rd_want         (rd_want),
    .rd_ctx          (rd_ctx),
    .rd_next         (rd_next),
    .rd_warm         (rd_warm),
    .rd_first        (rd_first),
    .rd_take         (rd_take),
    .rd_busy         (rd_busy),
    .seq_window_set  (seq_window_set),
    .seq_window_start(seq_window_start),
    .seq_window_end  (seq_window_end),
    .seq_window_clear(seq_window_clear),
    .seq_seek        (seq_seek),
    .seq_seek_index  (seq_seek_index),
    .seq_atomic      (seq_atomic),
    .pipe_idle       (pipe_idle),
    .out_stop        (out_stop),
    .unit_valid      (unit_valid),
    .unit_ctx        (unit_ctx),
    .state_load      (state_load),
    .state_init      (state_init),
    .state_in        (state_in),
    .state_out       (state_out),
    .rec_req         (rec_req),
    .rec_write       (rec_write),
    .rec_slot        (rec_slot),
    .rec_word        (rec_word),
    .rec_wdata       (rec_wdata),
    .rec_grant       (rec_grant),
    .rec_rvalid      (rec_rvalid),
    .rec_rdata       (rec_rdata)
  );

  // RUNNING CONTEXT
  // The configuration of the unit context and its coefficient set are
  // registered, so neither the context select nor the mode reaches the
  // datapath through a multiplexer. Both are static while the context runs,
  // and the units take them one cycle after unit_ctx changes, ahead of the
  // record load.
  ctx_cfg_t  cfg;
  ctx_cfg_t  cfg_selected;
  coef_set_t coef;
  logic      mode_edr;
  logic      mode_le;

  assign cfg_selected = ctx_cfg[unit_ctx];

  always_ff @(posedge clk) begin
    cfg <= cfg_selected;
    coef <= (cfg_selected.mode == MODE_LE2M) ? coef_2m : coef_1m;
    mode_edr <= cfg_selected.mode == MODE_EDR2 || cfg_selected.mode == MODE_EDR3;
    mode_le <= cfg_selected.mode == MODE_LE1M || cfg_selected.mode == MODE_LE2M;
  end

  // RECORD LOAD
  // The packet state in the loaded record picks the live region. Units of
  // the dead region take their initial state, as the model's unpack does.
  logic [2:0] load_packet_state;
  logic       load_dpsk;
  logic       load_le_search;
  logic       init_discrim;
  logic       init_viterbi;
  logic       init_sync;
  logic       init_le;
  logic       init_carrier;
  logic       load_viterbi;
  logic       load_sync;
  logic       load_le;
  logic       load_carrier;

  assign load_packet_state = state_in[2:0];
  assign load_dpsk = mode_edr && load_packet_state == PACKET_DPSK;
  assign load_le_search = mode_le && load_packet_state == SEARCH_LE;

  assign load_viterbi = state_load && !load_dpsk && !load_le_search;
  assign load_sync = load_viterbi;
  assign load_le = state_load && load_le_search;
  assign load_carrier = state_load && load_dpsk;

  // PIPELINE AND SEQUENCER SIGNALS
  logic                z_valid;
  logic                z_warm;
  logic [INDEX_W-1:0]  z_index;
  logic [SAMPLE_W-1:0] z_i;
  logic [SAMPLE_W-1:0] z_q;
  logic                filter_idle;

  logic                route_discrim;
  logic                route_viterbi;
  logic                route_le;

  logic [15:0]         f_nco;
  logic [15:0]         f_next;
  logic [INDEX_W-1:0]  f_from;
  logic                f_pending;
  logic                hold_load;
  logic                hold_value;
  logic [INDEX_W-1:0]  hold_index;
  logic                tau_load;
  logic [2:0]          tau_in;
  logic [DISCRIM_W-1:0] discrim_state_out;
  logic                discrim_idle;
  logic                h_valid;
  logic [INDEX_W-1:0]  h_index;
  logic [15:0]         h_i;
  logic [15:0]         h_q;
  logic                phase_valid;
  logic [INDEX_W-1:0]  phase_index;
  logic [PHASE_W-1:0]  phase;
  logic [PHASE_W-1:0]  phase_corr;
  logic                phase_strobe;

  logic                discrim_restart;
  logic                viterbi_flush;
  logic                viterbi_restart;
  logic [VITERBI_W-1:0] viterbi_state_out;
  logic                viterbi_idle;
  logic                decision_valid;
  logic                decision_flush;
  logic [INDEX_W-1:0]  decision_index;
  logic                decision_bit;
  logic [SOFT_W-1:0]   decision_soft;

  logic                sync_in_valid;
  logic [INDEX_W-1:0]  sync_in_index;
  logic                sync_in_bit;
  logic                sync_restart;
  logic [SYNC_W-1:0]   sync_state_out;
  logic                sync_idle;
  logic                match_valid;
  logic [INDEX_W-1:0]  match_index;
  logic                match_found;
  logic [6:0]          match_count;

  logic                le_restart;
  logic [LE_W-1:0]     le_state_out;
  logic                le_idle;
  logic                le_detect;
  logic                le_done;
  logic [2:0]          le_done_tau;
  logic [15:0]         le_done_freq;
  logic [INDEX_W-1:0]  le_done_index;

  logic                corr_start;
  logic [15:0]         corr_sync_start;
  logic                corr_idle;
  logic                corr_done;
  logic                corr_found;
  logic [15:0]         corr_result_start;
  logic signed [4:0]   corr_result_offset;
  logic [14:0]         corr_result_peak;
  logic signed [15:0]  corr_result_freq;

  logic                carrier_active;
  logic                carrier_seed;
  logic signed [15:0]  carrier_init_freq;
  logic [CARRIER_W-1:0] carrier_state_out;
  logic                carrier_idle;
  logic                symbol_valid;
  logic [INDEX_W-1:0]  symbol_index;
  logic [2:0]          symbol_bits;
  logic [1:0]          symbol_count;
  logic [23:0]         symbol_soft;

  logic [SEQ_W-1:0]    seq_state_out;
  logic [TRACK_W-1:0]  track_state_out;
  logic                seq_idle;
  logic                seq_beat_valid;
  logic                seq_beat_ready;
  logic [2:0]          seq_beat_bits;
  logic [1:0]          seq_beat_count;
  logic [23:0]         seq_beat_soft;
  logic [7:0]          seq_beat_status;

  assign init_discrim = state_init || discrim_restart;
  assign init_viterbi = state_init || (state_load && !load_viterbi) || viterbi_restart;
  assign init_sync = state_init || (state_load && !load_sync) || sync_restart;
  assign init_le = state_init || (state_load && !load_le) || le_restart;
  assign init_carrier = state_init || (state_load && !load_carrier) || carrier_seed;

  // STAGE 1: CHANNEL FILTER
  bdm_chan_filter u_chan_filter (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (smp_valid),
    .in_warm   (smp_warm),
    .in_index  (smp_index),
    .in_i      (smp_data[23:12]),
    .in_q      (smp_data[11:0]),
    .in_gain   (smp_gain),
    .coef      (coef),
    .state_load(state_load),
    .state_init(state_init),
    .idle      (filter_idle),
    .out_valid (z_valid),
    .out_warm  (z_warm),
    .out_index (z_index),
    .out_i     (z_i),
    .out_q     (z_q)
  );

  // STAGE 2: DISCRIMINATOR, VITERBI DETECTOR AND SYNC CORRELATOR
  // Warm-up samples always refill the discriminator's delay line. Regular
  // samples go where the sequencer routes them.
  bdm_discrim #(.STATE_W(DISCRIM_W)) u_discrim (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (z_valid && (z_warm || route_discrim)),
    .in_warm   (z_warm),
    .in_index  (z_index),
    .in_i      (z_i),
    .in_q      (z_q),
    .mode      (cfg.mode),
    .f_nco     (f_nco),
    .f_next    (f_next),
    .f_from    (f_from),
    .f_pending (f_pending),
    .hold_load (hold_load),
    .hold_value(hold_value),
    .hold_index(hold_index),
    .tau_load  (tau_load),
    .tau_in    (tau_in),
    .state_load(state_load),
    .state_in  (state_in[DISCRIM_LOW +: DISCRIM_W]),
    .state_init(init_discrim),
    .state_out (discrim_state_out),
    .idle      (discrim_idle),
    .h_valid   (h_valid),
    .h_index   (h_index),
    .h_i       (h_i),
    .h_q       (h_q),
    .out_valid (phase_valid),
    .out_index (phase_index),
    .out_phase (phase),
    .out_corr  (phase_corr),
    .out_strobe(phase_strobe)
  );

  bdm_viterbi #(.STATE_W(VITERBI_W)) u_viterbi (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (phase_valid && route_viterbi),
    .in_warm   (1'b0),
    .in_index  (phase_index),
    .in_corr   (phase_corr),
    .in_strobe (phase_strobe),
    .mode      (cfg.mode),
    .flush     (viterbi_flush),
    .state_load(load_viterbi),
    .state_in  (state_in[(mode_le ? LE_LOW : GFSK_LOW) +: VITERBI_W]),
    .state_init(init_viterbi),
    .state_out (viterbi_state_out),
    .idle      (viterbi_idle),
    .out_valid (decision_valid),
    .out_flush (decision_flush),
    .out_index (decision_index),
    .out_bit   (decision_bit),
    .out_soft  (decision_soft)
  );

  bdm_sync_word #(.STATE_W(SYNC_W)) u_sync_word (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (sync_in_valid),
    .in_warm   (1'b0),
    .in_index  (sync_in_index),
    .in_bit    (sync_in_bit),
    .mode      (cfg.mode),
    .sync_word (cfg.sync_word),
    .sync_thr  (cfg.sync_thr),
    .state_load(load_sync),
    .state_in  (state_in[(mode_le ? LE_LOW : GFSK_LOW) + VITERBI_W +: SYNC_W]),
    .state_init(init_sync),
    .state_out (sync_state_out),
    .idle      (sync_idle),
    .out_valid (match_valid),
    .out_index (match_index),
    .out_found (match_found),
    .out_count (match_count)
  );

  // STAGE 3: DPSK SYNC CORRELATOR
  bdm_dpsk_sync u_dpsk_sync (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (corr_start),
    .sync_start   (corr_sync_start),
    .threshold    (cfg.dpsk_thr),
    .h_valid      (h_valid),
    .h_warm       (1'b0),
    .h_index      (h_index),
    .h_i          (h_i),
    .h_q          (h_q),
    .idle         (corr_idle),
    .done         (corr_done),
    .found        (corr_found),
    .result_start (corr_result_start),
    .result_offset(corr_result_offset),
    .result_peak  (corr_result_peak),
    .result_freq  (corr_result_freq)
  );

  // STAGE 4: CARRIER AND TIMING LOOPS WITH THE SLICERS
  bdm_carrier #(.STATE_W(CARRIER_W)) u_carrier (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .active    (carrier_active),
    .mode      (cfg.mode),
    .in_valid  (z_valid),
    .in_warm   (z_warm),
    .in_index  (z_index),
    .in_i      (z_i),
    .in_q      (z_q),
    .state_load(load_carrier),
    .state_in  (state_in[GFSK_LOW +: CARRIER_W]),
    .state_init(init_carrier),
    .init_freq (carrier_init_freq),
    .state_out (carrier_state_out),
    .idle      (carrier_idle),
    .out_valid (symbol_valid),
    .out_bits  (symbol_bits),
    .out_count (symbol_count),
    .out_soft  (symbol_soft)
  );

  // STAGE 5: LE PREAMBLE SEARCH
  bdm_le_search #(.STATE_W(LE_W)) u_le_search (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (h_valid && route_le),
    .in_warm    (1'b0),
    .in_index   (h_index),
    .in_h_i     (h_i),
    .in_h_q     (h_q),
    .phase_valid(phase_valid && route_le),
    .phase_index(phase_index),
    .phase      (phase),
    .mode       (cfg.mode),
    .pre_thr    (cfg.pre_thr),
    .state_load (load_le),
    .state_in   (state_in[LE_LOW +: LE_W]),
    .state_init (init_le),
    .state_out  (le_state_out),
    .idle       (le_idle),
    .detect     (le_detect),
    .done       (le_done),
    .done_tau   (le_done_tau),
    .done_freq  (le_done_freq),
    .done_index (le_done_index)
  );

  // SLICER SYMBOL INDEX
  // The carrier is a fixed pipeline on its own gated clock, which runs in
  // every cycle while a sample is in flight, so the index of a symbol's
  // strobe sample is the filtered sample index CARRIER_LATENCY cycles back.
  logic [CARRIER_LATENCY-1:0][INDEX_W-1:0] symbol_line;

  always_ff @(posedge clk) begin
    symbol_line <= {symbol_line[CARRIER_LATENCY-2:0], z_index};
  end

  assign symbol_index = symbol_line[CARRIER_LATENCY-1];

  // PACKET SEQUENCER
  // The DPSK correlator is left out of the idle terms: it is busy from its
  // start until its result, across the seek that feeds it its window, and
  // the sequencer keeps the lane on the context for that whole time.
  logic units_idle;

  assign units_idle = filter_idle && discrim_idle && viterbi_idle && sync_idle && le_idle && carrier_idle
                      && !rd_busy;

  bdm_lane_seq u_lane_seq (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .mode             (cfg.mode),
    .eop_thr          (cfg.eop_thr),
    .max_len          (cfg.max_len),
    .in_valid         (smp_valid),
    .in_warm          (smp_warm),
    .in_first         (smp_first),
    .in_index         (smp_index),
    .in_gain          (smp_gain),
    .z_valid          (z_valid),
    .z_warm           (z_warm),
    .z_index          (z_index),
    .z_i              (z_i),
    .z_q              (z_q),
    .h_valid          (h_valid),
    .h_index          (h_index),
    .h_i              (h_i),
    .h_q              (h_q),
    .disc_valid       (phase_valid),
    .disc_index       (phase_index),
    .disc_phase       (phase),
    .disc_strobe      (phase_strobe),
    .disc_enable      (route_discrim),
    .f_nco            (f_nco),
    .f_next           (f_next),
    .f_from           (f_from),
    .f_pending        (f_pending),
    .disc_hold_load   (hold_load),
    .disc_hold_value  (hold_value),
    .disc_hold_index  (hold_index),
    .disc_clear       (discrim_restart),
    .disc_tau_load    (tau_load),
    .disc_tau         (tau_in),
    .vit_enable       (route_viterbi),
    .vit_flush        (viterbi_flush),
    .vit_clear        (viterbi_restart),
    .vit_valid        (decision_valid),
    .vit_flush_out    (decision_flush),
    .vit_index        (decision_index),
    .vit_bit          (decision_bit),
    .vit_soft         (decision_soft),
    .vit_idle         (viterbi_idle),
    .sw_valid         (sync_in_valid),
    .sw_index         (sync_in_index),
    .sw_bit           (sync_in_bit),
    .sw_clear         (sync_restart),
    .sw_out_valid     (match_valid),
    .sw_out_index     (match_index),
    .sw_found         (match_found),
    .sw_idle          (sync_idle),
    .le_enable        (route_le),
    .le_clear         (le_restart),
    .le_done          (le_done),
    .le_tau           (le_done_tau),
    .le_freq          (le_done_freq),
    .le_index         (le_done_index),
    .le_idle          (le_idle),
    .dpsk_start       (corr_start),
    .dpsk_sync_start  (corr_sync_start),
    .dpsk_done        (corr_done),
    .dpsk_found       (corr_found),
    .dpsk_result_start(corr_result_start),
    .dpsk_freq        (corr_result_freq),
    .carrier_active   (carrier_active),
    .carrier_seed     (carrier_seed),
    .carrier_freq     (carrier_init_freq),
    .carrier_valid    (symbol_valid),
    .carrier_index    (symbol_index),
    .carrier_bits     (symbol_bits),
    .carrier_count    (symbol_count),
    .carrier_soft     (symbol_soft),
    .units_idle       (units_idle),
    .seq_seek         (seq_seek),
    .seq_seek_index   (seq_seek_index),
    .seq_window_set   (seq_window_set),
    .seq_window_start (seq_window_start),
    .ctl_window_open  (window_open[unit_ctx]),
    .ctl_window_start (window_start[unit_ctx]),
    .ctl_window_end   (window_end[unit_ctx]),
    .ctl_read_index   (read_index[unit_ctx]),
    .seq_window_end   (seq_window_end),
    .seq_window_clear (seq_window_clear),
    .seq_atomic       (seq_atomic),
    .beat_valid       (seq_beat_valid),
    .beat_ready       (seq_beat_ready),
    .beat_bits        (seq_beat_bits),
    .beat_count       (seq_beat_count),
    .beat_soft        (seq_beat_soft),
    .beat_status      (seq_beat_status),
    .state_load       (state_load),
    .state_init       (state_init),
    .state_in         (state_in[SEQ_W-1:0]),
    .state_out        (seq_state_out),
    .track_in         (state_in[TRACK_LOW +: TRACK_W]),
    .track_out        (track_state_out),
    .idle             (seq_idle)
  );

  assign pipe_idle = units_idle && seq_idle;

  // RECORD SAVE
  // Layout of the context record tables in the algorithm notes: the
  // sequencer and power monitor, the discriminator, then the mode's own
  // region, with the live branch picked by the packet state.
  logic [2:0] save_packet_state;

  assign save_packet_state = seq_state_out[2:0];

  always_comb begin
    state_out = '0;
    state_out[SEQ_W-1:0] = seq_state_out;
    state_out[DISCRIM_LOW +: DISCRIM_W] = discrim_state_out;
    if (mode_le) begin
      if (save_packet_state == SEARCH_LE) begin
        state_out[LE_LOW +: LE_W] = le_state_out;
      end else begin
        state_out[LE_LOW +: VITERBI_W] = viterbi_state_out;
        state_out[LE_LOW + VITERBI_W +: SYNC_W] = sync_state_out;
      end
    end else begin
      state_out[TRACK_LOW +: TRACK_W] = track_state_out;
      if (mode_edr && save_packet_state == PACKET_DPSK) begin
        state_out[GFSK_LOW +: CARRIER_W] = carrier_state_out;
      end else begin
        state_out[GFSK_LOW +: VITERBI_W] = viterbi_state_out;
        state_out[GFSK_LOW + VITERBI_W +: SYNC_W] = sync_state_out;
      end
    end
  end

  // BEAT FIFO
  logic fifo_ready;

  assign seq_beat_ready = fifo_ready;

  bdm_out_fmt u_out_fmt (
    .clk      (clk),
    .rst      (rst),
    .in_valid (seq_beat_valid),
    .in_ready (fifo_ready),
    .in_tag   (cfg.tag),
    .in_bits  (seq_beat_bits),
    .in_count (seq_beat_count),
    .in_soft  (seq_beat_soft),
    .in_status(seq_beat_status),
    .read_stop(out_stop),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_beat (beat)
  );

endmodule
