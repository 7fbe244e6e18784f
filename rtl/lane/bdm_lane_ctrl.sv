// Read side of a lane: context scheduling, record traffic, warm-up and seeks.
module bdm_lane_ctrl
  import bdm_pkg::*;
#(
  parameter int WAIT_LIMIT = 4096,          // cycles before a context with few samples is served
  parameter int RUN_LIMIT = 256             // samples before a busy context gives way
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // CONTEXTS
  input  logic [3:0]             ctx_enable,
  output logic [3:0]             ctx_stopped,

  // REPLAY BUFFER
  input  logic [3:0][15:0]       write_index,
  output logic [3:0][15:0]       read_index,
  output logic [3:0]             window_open,
  output logic [3:0][15:0]       window_start,
  output logic [3:0][15:0]       window_end,
  output logic                   rd_want,
  output logic [1:0]             rd_ctx,
  output logic [15:0]            rd_next,
  output logic                   rd_warm,
  output logic                   rd_first,
  input  logic                   rd_take,
  input  logic                   rd_busy,

  // SEQUENCER, for the running context
  input  logic                   seq_window_set,
  input  logic [15:0]            seq_window_start,   // oldest sample a seek may target
  input  logic [15:0]            seq_window_end,     // reading holds here until a seek or clear
  input  logic                   seq_window_clear,
  input  logic                   seq_seek,
  input  logic [15:0]            seq_seek_index,
  input  logic                   seq_atomic,         // the running context must not be left

  // PIPELINE
  input  logic                   pipe_idle,
  input  logic                   out_stop,           // beat FIFO nearly full
  output logic                   unit_valid,         // the units hold a context
  output logic [1:0]             unit_ctx,
  output logic                   state_load,
  output logic                   state_init,
  output logic [RECORD_WORDS*64-1:0] state_in,
  input  logic [RECORD_WORDS*64-1:0] state_out,

  // CONTEXT MANAGER
  output logic                   rec_req,
  output logic                   rec_write,
  output logic [1:0]             rec_slot,
  output logic [3:0]             rec_word,
  output logic [63:0]            rec_wdata,
  input  logic                   rec_grant,
  input  logic                   rec_rvalid,
  input  logic [63:0]            rec_rdata
);

  localparam int WAIT_W = $clog2(WAIT_LIMIT + 1);
  localparam int RUN_W = $clog2(RUN_LIMIT + 1);

  typedef enum logic [2:0] {
    S_IDLE,
    S_RUN,
    S_DRAIN,
    S_SWAP,
    S_LOAD
  } lane_state_t;

  typedef enum logic [1:0] {
    WHY_SWITCH,
    WHY_SEEK,
    WHY_STOP
  } drain_reason_t;

  lane_state_t   state;
  drain_reason_t reason;

  logic [1:0]  next_ctx;
  logic        next_valid;                 // next context's record is loaded, not initialized
  logic        saving;
  logic        save_ok;                    // enable stayed high during the save
  logic [3:0]  load_issued;
  logic [3:0]  load_returned;
  logic [3:0]  save_issued;
  logic [1:0]  quiet;
  logic [5:0]  warm_left;
  logic [RUN_W-1:0] run_count;
  logic        after_seek;
  logic        seek_pending;
  logic [15:0] seek_target;

  // PER-CONTEXT STATE
  logic [3:0][15:0]       frontier;        // next sample never read
  logic [3:0]             record_valid;
  logic [3:0]             enable_prev;
  logic [3:0]             dropped;         // enable fell since the context was last checked
  logic [3:0][WAIT_W-1:0] wait_count;
  logic [3:0][3:0]        older;           // older[i][j]: i became urgent before j
  logic [3:0]             urgent_prev;

  // SCHEDULING TERMS
  // The per-context terms are registered, so a decision acts on counts one
  // cycle old. That only delays a switch by a cycle.
  logic [3:0]       available;
  logic [3:0]       urgent;
  logic [3:0]       waiting;
  logic [3:0]       is_unit;
  logic [3:0]       candidate;
  logic [3:0]       urgent_other;
  logic [3:0]       oldest_urgent;
  logic             held;
  logic             dry;
  logic             protected_run;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      logic [15:0] pending;
      logic [15:0] past_end;
      pending = write_index[c] - read_index[c];
      past_end = write_index[c] - window_end[c];
      if (rst) begin
        available[c] <= 1'b0;
        urgent[c] <= 1'b0;
        waiting[c] <= 1'b0;
      end else begin
        available[c] <= ctx_enable[c] && !dropped[c] && pending != 16'd0;
        urgent[c] <= ctx_enable[c] && !dropped[c] && window_open[c] && !past_end[15];
        waiting[c] <= ctx_enable[c] && !dropped[c]
                      && ((window_open[c] && !past_end[15])
                          || (pending != 16'd0 && (pending >= 16'(WARMUP_SAMPLES)
                                                   || wait_count[c] == WAIT_W'(WAIT_LIMIT))));
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      is_unit[c] = unit_valid && unit_ctx == 2'(c);
      candidate[c] = waiting[c] && !is_unit[c];
      urgent_other[c] = urgent[c] && !is_unit[c];
    end
    for (int c = 0; c < 4; c++) begin
      oldest_urgent[c] = urgent_other[c];
      for (int j = 0; j < 4; j++) begin
        if (j != c && urgent_other[j] && !older[c][j]) oldest_urgent[c] = 1'b0;
      end
    end
    held = window_open[unit_ctx] && read_index[unit_ctx] == window_end[unit_ctx];
    dry = write_index[unit_ctx] == read_index[unit_ctx];
    protected_run = urgent[unit_ctx] || held || after_seek;
  end

  // NEXT CONTEXT
  // Urgent contexts go first, oldest first; otherwise round robin from the
  // slot after the running one.
  logic [1:0] pick;
  logic       pick_any;
  logic [3:0] pick_from;

  always_comb begin
    pick_from = (|urgent_other) ? oldest_urgent : (state == S_IDLE ? (available | urgent) : candidate);
    pick_any = |pick_from;
    pick = unit_ctx;
    for (int step = 4; step >= 1; step--) begin
      if (pick_from[2'(unit_ctx + 2'(step))]) pick = 2'(unit_ctx + 2'(step));
    end
  end

  // Registered, so the decision adds no path to the read port. At most one
  // more sample is read before reading stops.
  logic leave_now;
  logic leave_reg;
  logic [1:0] leave_ctx;

  assign leave_now = state == S_RUN && !held && !seq_atomic && (
                       (!protected_run && |urgent_other)
                       || (dry && |candidate)
                       || (run_count == RUN_W'(RUN_LIMIT) && !urgent[unit_ctx] && |candidate));

  always_ff @(posedge clk) begin
    if (rst) begin
      leave_reg <= 1'b0;
    end else begin
      leave_reg <= leave_now && !leave_reg;
    end
  end

  always_ff @(posedge clk) begin
    leave_ctx <= pick;
  end

  // READ PORT
  logic stop_run;

  assign stop_run = !ctx_enable[unit_ctx] || dropped[unit_ctx];
  assign rd_ctx = unit_ctx;
  assign rd_warm = warm_left != 6'd0;
  assign rd_first = !rd_warm && rd_next == frontier[unit_ctx];
  assign rd_want = state == S_RUN && !stop_run && !seek_pending && !leave_reg && !out_stop
                   && !(window_open[unit_ctx] && !rd_warm && rd_next == window_end[unit_ctx]);

  // RECORD REQUESTS
  // Reads of the next record go first and may start during the drain.
  // Writes of the running record follow once the units are idle.
  logic want_load;
  logic want_save;

  assign want_load = (state == S_DRAIN || state == S_SWAP) && next_valid && load_issued != 4'(RECORD_WORDS);
  assign want_save = state == S_SWAP && saving && save_issued != 4'(RECORD_WORDS) && !want_load;
  assign rec_req = want_load || want_save;
  assign rec_write = !want_load;
  assign rec_slot = want_load ? next_ctx : unit_ctx;
  assign rec_word = want_load ? load_issued : save_issued;

  // The word select stays inside state_out for every code of save_issued.
  always_comb begin
    rec_wdata = state_out[63:0];
    for (int w = 1; w < RECORD_WORDS; w++)
      if (32'(save_issued) == w) rec_wdata = state_out[64*w +: 64];
  end

  // One clock gate per record word, so a word's flip-flops clock only when
  // its read data returns.
  for (genvar w = 0; w < RECORD_WORDS; w++) begin : g_record_word
    logic        word_clk;
    logic [63:0] word_data;

    bdm_clock_gate u_gate (
      .clk        (clk),
      .enable     (rec_rvalid && load_returned == 4'(w)),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data <= rec_rdata;
    end

    assign state_in[64 * w +: 64] = word_data;
  end

  // MAIN SEQUENCE
  logic swap_done;
  logic drained;

  assign drained = quiet == 2'd2 && load_returned == load_issued;

  assign swap_done = load_returned == (next_valid ? 4'(RECORD_WORDS) : 4'd0)
                     && save_issued == (saving ? 4'(RECORD_WORDS) : 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      reason <= WHY_SWITCH;
      unit_valid <= 1'b0;
      unit_ctx <= 2'd0;
      next_ctx <= 2'd0;
      next_valid <= 1'b0;
      saving <= 1'b0;
      save_ok <= 1'b0;
      load_issued <= 4'd0;
      load_returned <= 4'd0;
      save_issued <= 4'd0;
      quiet <= 2'd0;
      state_load <= 1'b0;
      state_init <= 1'b0;
      rd_next <= 16'd0;
      warm_left <= 6'd0;
      run_count <= '0;
      after_seek <= 1'b0;
      seek_pending <= 1'b0;
      seek_target <= 16'd0;
    end else begin
      state_load <= 1'b0;
      state_init <= 1'b0;

      if (seq_seek && state == S_RUN) begin
        seek_pending <= 1'b1;
        seek_target <= seq_seek_index;
      end

      if (rec_grant && want_load) load_issued <= load_issued + 4'd1;
      if (rec_grant && want_save) save_issued <= save_issued + 4'd1;
      if (rec_rvalid) load_returned <= load_returned + 4'd1;
      if (!ctx_enable[unit_ctx]) save_ok <= 1'b0;

      case (state)
        S_IDLE: begin
          if (pick_any) begin
            next_ctx <= pick;
            next_valid <= record_valid[pick];
            saving <= 1'b0;
            load_issued <= 4'd0;
            load_returned <= 4'd0;
            save_issued <= 4'd0;
            state <= S_SWAP;
          end
        end

        S_RUN: begin
          if (rd_take) begin
            rd_next <= rd_next + 16'd1;
            if (rd_warm) begin
              warm_left <= warm_left - 6'd1;
            end else if (run_count != RUN_W'(RUN_LIMIT)) begin
              run_count <= run_count + RUN_W'(1);
            end
          end
          if (stop_run) begin
            reason <= WHY_STOP;
            quiet <= 2'd0;
            next_valid <= 1'b0;
            state <= S_DRAIN;
          end else if (seek_pending || seq_seek) begin
            reason <= WHY_SEEK;
            quiet <= 2'd0;
            next_valid <= 1'b0;
            state <= S_DRAIN;
          end else if (leave_reg) begin
            reason <= WHY_SWITCH;
            quiet <= 2'd0;
            next_ctx <= leave_ctx;
            next_valid <= record_valid[leave_ctx];
            load_issued <= 4'd0;
            load_returned <= 4'd0;
            state <= S_DRAIN;
          end
        end

        // Every sample already read leaves the pipeline before any state is
        // saved or a seek restarts the read.
        S_DRAIN: begin
          quiet <= (!rd_busy && pipe_idle) ? ((quiet == 2'd2) ? quiet : quiet + 2'd1) : 2'd0;
          if (seq_seek && reason == WHY_SWITCH) begin
            // A seek from a sample still in the pipeline cancels the switch.
            reason <= WHY_SEEK;
            seek_pending <= 1'b1;
            seek_target <= seq_seek_index;
            next_valid <= 1'b0;
          end else if (drained) begin
            case (reason)
              WHY_SEEK: begin
                seek_pending <= 1'b0;
                rd_next <= seek_target - 16'(WARMUP_SAMPLES);
                warm_left <= 6'(WARMUP_SAMPLES);
                run_count <= '0;
                after_seek <= 1'b1;
                state <= S_RUN;
              end
              WHY_STOP: begin
                seek_pending <= 1'b0;
                unit_valid <= 1'b0;
                state <= S_IDLE;
              end
              default: begin
                saving <= ctx_enable[unit_ctx] && !dropped[unit_ctx];
                save_ok <= 1'b1;
                save_issued <= 4'd0;
                state <= S_SWAP;
              end
            endcase
          end
        end

        S_SWAP: begin
          if (swap_done) begin
            unit_ctx <= next_ctx;
            unit_valid <= 1'b1;
            state <= S_LOAD;
          end
        end

        default: begin
          // S_LOAD: the units take the record of unit_ctx, or its mode's
          // initial state when the record is not valid.
          state_load <= next_valid && record_valid[unit_ctx] && !dropped[unit_ctx];
          state_init <= !(next_valid && record_valid[unit_ctx] && !dropped[unit_ctx]);
          rd_next <= read_index[unit_ctx] - 16'(WARMUP_SAMPLES);
          warm_left <= 6'(WARMUP_SAMPLES);
          run_count <= '0;
          after_seek <= 1'b0;
          saving <= 1'b0;
          state <= S_RUN;
        end
      endcase
    end
  end

  // READ POINTERS AND WINDOWS
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst || !ctx_enable[c]) begin
        read_index[c] <= 16'd0;
        frontier[c] <= 16'd0;
        window_open[c] <= 1'b0;
        window_start[c] <= 16'd0;
        window_end[c] <= 16'd0;
      end else if (is_unit[c]) begin
        if (state == S_RUN && rd_take && !rd_warm) begin
          read_index[c] <= rd_next + 16'd1;
        end
        if (state == S_RUN && rd_take && rd_first) begin
          frontier[c] <= rd_next + 16'd1;
        end
        if (state == S_DRAIN && drained && reason == WHY_SEEK && !seq_seek) begin
          read_index[c] <= seek_target;
        end
        if (seq_window_clear) begin
          window_open[c] <= 1'b0;
        end else if (seq_window_set) begin
          window_open[c] <= 1'b1;
          window_start[c] <= seq_window_start;
          window_end[c] <= seq_window_end;
        end
      end
    end
  end

  // RECORD VALID FLAGS
  // A rising enable clears the flag again, so a record written back after an
  // earlier enable never counts for the new one.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        record_valid[c] <= 1'b0;
        enable_prev[c] <= 1'b0;
        dropped[c] <= 1'b0;
      end else begin
        enable_prev[c] <= ctx_enable[c];
        if (!ctx_enable[c] || (ctx_enable[c] && !enable_prev[c])) begin
          record_valid[c] <= 1'b0;
        end else if (state == S_SWAP && swap_done && saving && save_ok && unit_ctx == 2'(c)) begin
          record_valid[c] <= 1'b1;
        end
        if (!ctx_enable[c]) begin
          dropped[c] <= 1'b1;
        end else if (!is_unit[c] && !(state != S_RUN && state != S_IDLE && next_ctx == 2'(c))) begin
          dropped[c] <= 1'b0;
        end
      end
    end
  end

  // WAIT COUNTERS AND URGENCY ORDER
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst || !available[c] || is_unit[c]) begin
        wait_count[c] <= '0;
      end else if (wait_count[c] != WAIT_W'(WAIT_LIMIT)) begin
        wait_count[c] <= wait_count[c] + WAIT_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      urgent_prev <= 4'd0;
      older <= '0;
    end else begin
      urgent_prev <= urgent;
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (i != j) begin
            if (urgent[i] && !urgent_prev[i] && urgent[j] && !urgent_prev[j]) begin
              older[i][j] <= i < j;
            end else if (urgent[i] && !urgent_prev[i]) begin
              older[i][j] <= 1'b0;
            end else if (urgent[j] && !urgent_prev[j]) begin
              older[i][j] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // STOPPED BITS
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        ctx_stopped[c] <= 1'b1;
      end else begin
        ctx_stopped[c] <= !ctx_enable[c] && write_index[c] == 16'd0 && !is_unit[c]
                          && !((state == S_SWAP || state == S_DRAIN) && next_ctx == 2'(c));
      end
    end
  end

  // CHECKS
  // A window never starts before the protected base it replaces, because the
  // samples behind that base may already be overwritten.
  logic [15:0] base_now;
  logic [15:0] start_behind;
  logic [15:0] base_behind;

  assign start_behind = window_start[unit_ctx] - read_index[unit_ctx];
  assign base_now = (window_open[unit_ctx] && start_behind[15]) ? window_start[unit_ctx] : read_index[unit_ctx];
  assign base_behind = seq_window_start - base_now;

  always_ff @(posedge clk) begin
    if (!rst && seq_window_set && unit_valid && state == S_RUN) begin
      a_window_forward: assert (!base_behind[15]);
    end
  end

  // A seek is taken only while the context runs or drains for a switch.
  // A seek never targets a sample older than the window start or the oldest
  // unread sample, because only those are protected.
  always_ff @(posedge clk) begin
    if (!rst && seq_seek) begin
      a_seek_taken: assert (state == S_RUN || (state == S_DRAIN && reason == WHY_SWITCH));
    end
    if (!rst && seq_seek && state == S_RUN) begin
      a_seek_protected: assert (
        !(window_open[unit_ctx] ? 16'(seq_seek_index - window_start[unit_ctx]) > 16'(READY_LIMIT)
                                : 16'(read_index[unit_ctx] - seq_seek_index) > 16'd0
                                  && 16'(read_index[unit_ctx] - seq_seek_index) < 16'h8000));
    end
  end

endmodule
