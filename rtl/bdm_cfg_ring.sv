// Configuration ring node with the context registers and their crossings into dsp_clk.
module bdm_cfg_ring
  import bdm_pkg::*;
#(
  parameter int NUM_LANES = 3
) (
  // RING_CLK DOMAIN
  input  logic                                    ring_clk,
  input  logic                                    ring_rst_port,
  input  logic                                    ring_rst,
  input  logic [7:0]                              ring_in_data,
  input  logic                                    ring_in_frame,
  output logic [7:0]                              ring_out_data,
  output logic                                    ring_out_frame,

  // DSP_CLK DOMAIN
  input  logic                                    dsp_clk,
  input  logic [CTX_PER_LANE*NUM_LANES-1:0]       ctx_idle,      // lane holds no sample of the context
  input  logic [NUM_LANES-1:0][7:0]               lane_drops,
  output logic [CTX_PER_LANE*NUM_LANES-1:0]       ctx_enable,
  output ctx_cfg_t [CTX_PER_LANE*NUM_LANES-1:0]   ctx_cfg,       // static while enabled
  output coef_set_t [1:0]                         coef           // static while any context runs
);

  localparam int NUM_CTX = CTX_PER_LANE * NUM_LANES;

  typedef enum logic [1:0] {
    STOPPED  = 2'b00,
    STOPPING = 2'b01,
    STARTING = 2'b10,
    RUNNING  = 2'b11
  } phase_t;

  // FRAME POSITION
  // No reset, so frames keep their shape through a node in reset. The count
  // aligns itself on the first idle cycle after power-up.
  logic [1:0] in_index;

  always_ff @(posedge ring_clk) begin
    if (ring_in_frame)
      in_index <= in_index + 2'd1;
    else
      in_index <= 2'd0;
  end

  // HEADER CAPTURE
  logic        hop_zero;
  logic        op_write;
  logic        op_read;
  logic [11:0] address;

  always_ff @(posedge ring_clk) begin
    if (ring_in_frame) begin
      case (in_index)
        2'd0: hop_zero <= ring_in_data == 8'd0;
        2'd1: begin
          op_write <= ring_in_data[RING_CMD_WRITE];
          op_read <= ring_in_data[RING_CMD_READ];
          address[11:8] <= ring_in_data[3:0];
        end
        2'd2: address[7:0] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // ADDRESS DECODE
  logic                       ctx_space;
  logic [3:0]                 ctx_select;
  logic [4:0]                 ctx_offset;
  logic                       lane_space;
  logic [3:0]                 lane_select;
  logic                       coef_space;
  logic                       coef_set;
  logic [3:0]                 coef_tap;
  logic                       coef_high;

  assign ctx_select = address[8:5];
  assign ctx_offset = address[4:0];
  assign ctx_space = address[11:9] == 3'd0 && 32'(ctx_select) < NUM_CTX;

  assign lane_select = address[7:4];
  assign lane_space = address[11:8] == LANE_BASE[11:8] && 32'(lane_select) < NUM_LANES
                      && address[3:0] == REG_DROPS;

  assign coef_set = address[5];
  assign coef_tap = address[4:1];
  assign coef_high = address[0];
  assign coef_space = address[11:8] == COEF_BASE[11:8] && address[7:6] == 2'd0
                      && 32'(coef_tap) < COEF_TAPS;

  // ACCESS IN THE CYCLE OF THE DATA BYTE
  // The outcome travels back in the command byte, which is still two stages
  // inside the node while the data byte arrives. A node in reset, or about to
  // enter it, performs nothing.
  logic node_active;
  logic access;
  logic write_access;
  logic read_access;
  logic write_accepted;
  logic write_enable;

  assign node_active = !ring_rst_port && !ring_rst;
  assign access = node_active && ring_in_frame && in_index == 2'd3 && hop_zero
                  && (op_write || op_read);
  assign write_access = access && op_write;
  assign read_access = access && !op_write;
  assign write_enable = write_access && write_accepted;

  // CONTEXT REGISTERS
  // Fields and coefficients have no reset, so a ring reset leaves them as they
  // are. The enable and the phase of each context reset.
  ctx_cfg_t        fields [NUM_CTX];
  logic            ctl_enable [NUM_CTX];
  phase_t          phase [NUM_CTX];
  logic [NUM_CTX-1:0] stopped_ring;
  logic [NUM_CTX-1:0] run_enable;
  logic [NUM_CTX-1:0] ctx_is_stopped;
  logic            settled;

  for (genvar c = 0; c < NUM_CTX; c++) begin : g_ctx
    ctx_cfg_t field_reg;
    logic     enable_reg;
    phase_t   phase_reg;
    logic     hit;
    logic     ctl_write;

    assign hit = ctx_space && 32'(ctx_select) == c;
    assign ctl_write = write_enable && hit && ctx_offset == REG_CTL;

    always_ff @(posedge ring_clk) begin
      if (write_enable && hit) begin
        case (ctx_offset)
          REG_CTL: if (phase_reg == STOPPED) field_reg.mode <= ring_in_data[3:1];
          REG_TAG: field_reg.tag <= ring_in_data[TAG_W-1:0];
          REG_SYNC_THR: field_reg.sync_thr <= ring_in_data;
          REG_DPSK_THR: field_reg.dpsk_thr <= ring_in_data;
          REG_PRE_THR: field_reg.pre_thr <= ring_in_data;
          REG_EOP_THR: field_reg.eop_thr <= ring_in_data;
          REG_MAXLEN_LO: field_reg.max_len[7:0] <= ring_in_data;
          REG_MAXLEN_HI: field_reg.max_len[15:8] <= ring_in_data;
          default: begin
            // Each byte is written through a constant slice. A slice at a
            // variable base becomes a shift from a negative offset in the
            // netlist, which Verilator reads as zero past byte 0.
            if (ctx_offset[4:3] == 2'b01) begin
              for (int b = 0; b < 8; b++)
                if (32'(ctx_offset[2:0]) == b) field_reg.sync_word[8*b +: 8] <= ring_in_data;
            end
          end
        endcase
      end
    end

    // A stop written while STARTING waits until the dsp side has reported the
    // start, because until then the stopped bit can still be the one from
    // before the enable and would end STOPPING early. After a reset the phase
    // waits for settled for the same reason.
    always_ff @(posedge ring_clk) begin
      if (ring_rst) begin
        enable_reg <= 1'b0;
        phase_reg <= STOPPING;
      end else begin
        if (ctl_write)
          enable_reg <= ring_in_data[0];
        case (phase_reg)
          STOPPED: if (ctl_write && ring_in_data[0]) phase_reg <= STARTING;
          STARTING: begin
            if (!stopped_ring[c])
              phase_reg <= (enable_reg && !ctl_write) ? RUNNING : STOPPING;
          end
          RUNNING: if (ctl_write) phase_reg <= STOPPING;
          default: if (stopped_ring[c] && settled) phase_reg <= STOPPED;
        endcase
      end
    end

    assign fields[c] = field_reg;
    assign ctl_enable[c] = enable_reg;
    assign phase[c] = phase_reg;
    assign run_enable[c] = phase_reg[1];
    assign ctx_is_stopped[c] = phase_reg == STOPPED;
  end

  // Coefficient sets, tap i in [i]
  coef_set_t coef_reg [2];

  always_ff @(posedge ring_clk) begin
    if (write_enable && coef_space) begin
      for (int tap = 0; tap < COEF_TAPS; tap++) begin
        if (32'(coef_tap) == tap) begin
          if (coef_high)
            coef_reg[coef_set][tap][COEF_W-1:8] <= ring_in_data[COEF_W-9:0];
          else
            coef_reg[coef_set][tap][7:0] <= ring_in_data;
        end
      end
    end
  end

  // WRITE RULES
  // Fields only while stopped. CTL: enable only from STOPPED, clear only from
  // STARTING or RUNNING. Coefficients only while every context is stopped.
  logic [1:0] select_phase;

  always_comb begin
    select_phase = STOPPED;
    for (int c = 0; c < NUM_CTX; c++)
      if (32'(ctx_select) == c) select_phase = phase[c];
  end

  always_comb begin
    write_accepted = 1'b0;
    if (ctx_space) begin
      if (ctx_offset == REG_CTL) begin
        if (select_phase == STOPPED)
          write_accepted = 1'b1;
        else if (select_phase == STARTING || select_phase == RUNNING)
          write_accepted = !ring_in_data[0];
      end else if (ctx_offset < REG_STATE) begin
        write_accepted = select_phase == STOPPED;
      end
    end else if (coef_space) begin
      write_accepted = &ctx_is_stopped;
    end
  end

  // READ DATA
  logic [7:0] drops_snapshot [NUM_LANES];
  logic [7:0] read_data;

  always_comb begin
    ctx_cfg_t          selected;
    logic              selected_enable;
    logic              selected_run;
    logic              selected_stopped;
    logic [COEF_W-1:0] selected_tap;
    logic [7:0]        selected_drops;

    selected = fields[0];
    selected_enable = 1'b0;
    selected_run = 1'b0;
    selected_stopped = 1'b0;
    for (int c = 0; c < NUM_CTX; c++) begin
      if (32'(ctx_select) == c) begin
        selected = fields[c];
        selected_enable = ctl_enable[c];
        selected_run = run_enable[c];
        selected_stopped = stopped_ring[c];
      end
    end
    selected_tap = '0;
    for (int tap = 0; tap < COEF_TAPS; tap++)
      if (32'(coef_tap) == tap) selected_tap = coef_reg[coef_set][tap];
    selected_drops = drops_snapshot[0];
    for (int l = 1; l < NUM_LANES; l++)
      if (32'(lane_select) == l) selected_drops = drops_snapshot[l];

    read_data = 8'd0;
    if (ctx_space) begin
      case (ctx_offset)
        REG_CTL: read_data = {4'd0, selected.mode, selected_enable};
        REG_TAG: read_data = 8'(selected.tag);
        REG_SYNC_THR: read_data = selected.sync_thr;
        REG_DPSK_THR: read_data = selected.dpsk_thr;
        REG_PRE_THR: read_data = selected.pre_thr;
        REG_EOP_THR: read_data = selected.eop_thr;
        REG_MAXLEN_LO: read_data = selected.max_len[7:0];
        REG_MAXLEN_HI: read_data = selected.max_len[15:8];
        REG_STATE: read_data = {6'd0, selected_run, selected_stopped};
        default: begin
          if (ctx_offset[4:3] == 2'b01)
            read_data = selected.sync_word[8*ctx_offset[2:0] +: 8];
        end
      endcase
    end else if (lane_space) begin
      read_data = selected_drops;
    end else if (coef_space) begin
      if (coef_high)
        read_data = 8'(selected_tap[COEF_W-1:8]);
      else
        read_data = selected_tap[7:0];
    end
  end

  // PASS-THROUGH STAGES
  // Three stages without reset. The hop count is decremented on entry, read
  // data replaces the data byte on entry, and the outcome is written into the
  // command byte on its way out.
  logic [7:0] stage1_data;
  logic       stage1_frame;
  logic [7:0] stage2_data;
  logic       stage2_frame;
  logic [7:0] stage3_data;
  logic       stage3_frame;

  always_ff @(posedge ring_clk) begin
    stage1_frame <= ring_in_frame;
    if (ring_in_frame && in_index == 2'd0)
      stage1_data <= ring_in_data - 8'd1;
    else if (read_access)
      stage1_data <= read_data;
    else
      stage1_data <= ring_in_data;

    stage2_frame <= stage1_frame;
    stage2_data <= stage1_data;

    stage3_frame <= stage2_frame;
    stage3_data <= stage2_data;
    if (access) begin
      stage3_data[RING_CMD_ACK] <= 1'b1;
      stage3_data[RING_CMD_REFUSED] <= write_access && !write_accepted;
    end
  end

  assign ring_out_data = stage3_data;
  assign ring_out_frame = stage3_frame;

  // SETTLING AFTER RESET
  // A ring reset changes enables and the drop request at once. Decisions that
  // read a returned bit wait two more cycles, so that the bit was sampled after
  // the dsp side saw the change. This needs the dsp side to answer (three
  // dsp_clk cycles) within three ring_clk cycles, which holds for any dsp_clk
  // above 100 MHz.
  logic [1:0] settle_count;

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      settle_count <= 2'd2;
    else if (settle_count != 2'd0)
      settle_count <= settle_count - 2'd1;
  end

  assign settled = settle_count == 2'd0;

  // ENABLE AND STOPPED CROSSINGS
  logic [NUM_CTX-1:0] enable_dsp;
  logic [NUM_CTX-1:0] stopped_dsp;

  bdm_sync #(.WIDTH(NUM_CTX)) u_enable_sync (
    .clk     (dsp_clk),
    .async_in(run_enable),
    .sync_out(enable_dsp)
  );

  always_ff @(posedge dsp_clk) begin
    stopped_dsp <= ~enable_dsp & ctx_idle;
  end

  bdm_sync #(.WIDTH(NUM_CTX)) u_stopped_sync (
    .clk     (ring_clk),
    .async_in(stopped_dsp),
    .sync_out(stopped_ring)
  );

  assign ctx_enable = enable_dsp;

  for (genvar c = 0; c < NUM_CTX; c++) begin : g_cfg_out
    assign ctx_cfg[c] = fields[c];
  end

  assign coef[0] = coef_reg[0];
  assign coef[1] = coef_reg[1];

  // DROP COUNTER HANDSHAKE
  // The request toggles whenever the previous one is answered, so the snapshot
  // is refreshed every round trip. The holding register changes only when the
  // dsp side sees a new request, which the ring issues only after it has taken
  // the snapshot.
  logic                       drops_request;
  logic                       drops_request_dsp;
  logic                       drops_ack;
  logic                       drops_ack_ring;
  logic [NUM_LANES-1:0][7:0]  drops_hold;

  bdm_sync u_drops_request_sync (
    .clk     (dsp_clk),
    .async_in(drops_request),
    .sync_out(drops_request_dsp)
  );

  always_ff @(posedge dsp_clk) begin
    drops_ack <= drops_request_dsp;
    if (drops_request_dsp != drops_ack)
      drops_hold <= lane_drops;
  end

  bdm_sync u_drops_ack_sync (
    .clk     (ring_clk),
    .async_in(drops_ack),
    .sync_out(drops_ack_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      drops_request <= 1'b0;
    end else if (settled && drops_ack_ring == drops_request) begin
      for (int l = 0; l < NUM_LANES; l++)
        drops_snapshot[l] <= drops_hold[l];
      drops_request <= !drops_request;
    end
  end

endmodule
