// Unit test of the configuration ring: three nodes in a chain with their dsp sides.
module cfg_ring_tb;
  import bdm_pkg::*;

  localparam int NODES = 3;
  localparam int NODE_LANES [NODES] = '{3, 2, 4};

  logic ring_clk = 0;
  logic dsp_clk = 0;
  always #5 ring_clk = !ring_clk;
  realtime dsp_half = 0.588;
  always #(dsp_half) dsp_clk = !dsp_clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s (at %0t)", what, $time);
    end
  endtask

  // RING CHAIN
  logic [7:0] link_data [NODES+1];
  logic       link_frame [NODES+1];
  logic       ring_rst_n [NODES];
  logic       dsp_rst_n;

  for (genvar n = 0; n < NODES; n++) begin : g_node
    localparam int LANES = NODE_LANES[n];
    localparam int CONTEXTS = 4 * LANES;

    logic                        ring_rst_port, ring_rst;
    logic                        dsp_rst_port, dsp_rst;
    logic [CONTEXTS-1:0]         ctx_idle;
    logic [LANES-1:0][7:0]       lane_drops;
    logic [CONTEXTS-1:0]         ctx_enable;
    ctx_cfg_t [CONTEXTS-1:0]     ctx_cfg;
    coef_set_t [1:0]             coef;

    bdm_reset_sync u_ring_reset (.clk(ring_clk), .rst_n_raw(ring_rst_n[n]), .rst_port(ring_rst_port), .rst(ring_rst));
    bdm_reset_sync u_dsp_reset (.clk(dsp_clk), .rst_n_raw(dsp_rst_n), .rst_port(dsp_rst_port), .rst(dsp_rst));

    bdm_cfg_ring #(.NUM_LANES(LANES)) u_dut (
      .ring_clk,
      .ring_rst_port,
      .ring_rst,
      .ring_in_data  (link_data[n]),
      .ring_in_frame (link_frame[n]),
      .ring_out_data (link_data[n+1]),
      .ring_out_frame(link_frame[n+1]),
      .dsp_clk,
      .ctx_idle,
      .lane_drops,
      .ctx_enable,
      .ctx_cfg,
      .coef
    );

    // Lane model. A context holds samples while enabled and for a random
    // drain time after its enable falls.
    int drain [CONTEXTS];
    logic [CONTEXTS-1:0] holding;
    bit long_drain;

    always_ff @(posedge dsp_clk) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (dsp_rst) begin
          holding[c] <= 1'b0;
          drain[c] <= 0;
        end else if (ctx_enable[c]) begin
          holding[c] <= 1'b1;
          drain[c] <= long_drain ? 2000 : 1 + int'($urandom % 60);
        end else if (drain[c] != 0) begin
          drain[c] <= drain[c] - 1;
        end else begin
          holding[c] <= 1'b0;
        end
      end
    end

    assign ctx_idle = ~holding;

    // The qualified crossing. A field must never change while the dsp side
    // uses the context, and a coefficient never while any context is in use.
    ctx_cfg_t [CONTEXTS-1:0] cfg_seen;
    coef_set_t [1:0] coef_seen;
    int field_changes;
    int coef_changes;

    always @(posedge dsp_clk) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (ctx_cfg[c] !== cfg_seen[c]) begin
          field_changes++;
          if (ctx_enable[c] || holding[c])
            check(0, $sformatf("node %0d context %0d fields changed while in use", n, c));
        end
      end
      if (coef !== coef_seen) begin
        coef_changes++;
        if (ctx_enable != '0 || holding != '0)
          check(0, $sformatf("node %0d coefficients changed while a context is in use", n));
      end
      cfg_seen <= ctx_cfg;
      coef_seen <= coef;
    end
  end

  // RING MASTER
  typedef logic [3:0][7:0] frame_t;          // byte i in [i]

  frame_t returned [$];

  int     position = 0;
  frame_t collecting;

  always @(posedge ring_clk) begin
    if (link_frame[NODES]) begin
      collecting[position] = link_data[NODES];
      position++;
      if (position == 4) begin
        returned.push_back(collecting);
        position = 0;
      end
    end else begin
      if (position != 0) check(0, "returned frame cut short");
      position = 0;
    end
  end

  task automatic send(input frame_t frame);
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      link_frame[0] = 1'b1;
      link_data[0] = frame[i];
    end
    @(negedge ring_clk);
    link_frame[0] = 1'b0;
    link_data[0] = 8'hxx;
  endtask

  function automatic frame_t make_frame(input int hop, input bit write, input bit read,
                                        input logic [11:0] address, input logic [7:0] data);
    frame_t frame;
    frame[0] = 8'(hop);
    frame[1] = {write, read, 2'b00, address[11:8]};
    frame[2] = address[7:0];
    frame[3] = data;
    return frame;
  endfunction

  task automatic transact(input frame_t frame, output frame_t answer);
    int waited;
    send(frame);
    waited = 0;
    while (returned.size() == 0 && waited < 100) begin
      @(posedge ring_clk);
      waited++;
    end
    if (returned.size() == 0) begin
      check(0, "frame never returned");
      answer = '1;
    end else begin
      answer = returned.pop_front();
    end
  endtask

  // Frames sent back to back, with the frame strobe high throughout
  task automatic transact_burst(input frame_t frames [$], output frame_t answers [$]);
    int waited;
    foreach (frames[f]) begin
      for (int i = 0; i < 4; i++) begin
        @(negedge ring_clk);
        link_frame[0] = 1'b1;
        link_data[0] = frames[f][i];
      end
    end
    @(negedge ring_clk);
    link_frame[0] = 1'b0;
    waited = 0;
    while (returned.size() < frames.size() && waited < 100) begin
      @(posedge ring_clk);
      waited++;
    end
    check(returned.size() == frames.size(), "every frame of a burst returned");
    answers = returned;
    returned = {};
  endtask

  // Access to node n, returning {ack, refused} and the data byte.
  task automatic write_reg(input int node, input logic [11:0] address, input logic [7:0] data,
                           output bit ack, output bit refused);
    frame_t answer;
    transact(make_frame(node, 1, 0, address, data), answer);
    check(answer[0] == 8'(node - NODES), "hop count after the chain");
    check(answer[2] == address[7:0] && answer[3] == data, "write frame returns its address and data");
    ack = answer[1][RING_CMD_ACK];
    refused = answer[1][RING_CMD_REFUSED];
  endtask

  task automatic read_reg(input int node, input logic [11:0] address, output logic [7:0] data,
                          output bit ack);
    frame_t answer;
    transact(make_frame(node, 0, 1, address, 8'h00), answer);
    check(answer[0] == 8'(node - NODES), "hop count after the chain");
    check(!answer[1][RING_CMD_REFUSED], "read is never refused");
    ack = answer[1][RING_CMD_ACK];
    data = answer[3];
  endtask

  // Expected outcome helpers
  task automatic expect_write(input int node, input logic [11:0] address, input logic [7:0] data,
                              input bit want_refused, input string what);
    bit ack, refused;
    write_reg(node, address, data, ack, refused);
    check(ack && refused == want_refused, $sformatf("%s: ack %0b refused %0b", what, ack, refused));
  endtask

  task automatic expect_read(input int node, input logic [11:0] address, input logic [7:0] want,
                             input string what);
    logic [7:0] data;
    bit ack;
    read_reg(node, address, data, ack);
    check(ack && data === want, $sformatf("%s: read %h, expected %h", what, data, want));
  endtask

  function automatic logic [11:0] ctx_address(input int c, input logic [4:0] offset);
    return 12'(c * CTX_BLOCK) + 12'(offset);
  endfunction

  function automatic logic [11:0] coef_address(input int set, input int tap, input bit high);
    return COEF_BASE + 12'(set * COEF_SET_BLOCK + 2 * tap) + 12'(high);
  endfunction

  task automatic wait_state(input int node, input int c, input logic [1:0] want, input string what);
    logic [7:0] data;
    bit ack;
    int tries;
    tries = 0;
    do begin
      read_reg(node, ctx_address(c, REG_STATE), data, ack);
      tries++;
    end while (data[1:0] != want && tries < 50);
    check(data[1:0] == want, $sformatf("%s: STATE %b", what, data[1:0]));
  endtask

  // Context fields as the register map lays them out
  function automatic logic [7:0] field_value(input int node, input int c, input int offset);
    return 8'(node * 64 + c * 8 + offset * 3 + 1);
  endfunction

  task automatic configure_context(input int node, input int c, input logic [2:0] mode);
    expect_write(node, ctx_address(c, REG_CTL), {4'd0, mode, 1'b0}, 0, "CTL while stopped");
    for (int offset = 1; offset < 16; offset++)
      expect_write(node, ctx_address(c, 5'(offset)), field_value(node, c, offset), 0, "field while stopped");
  endtask

  function automatic logic [7:0] readback(input int node, input int c, input int offset);
    logic [7:0] value;
    value = field_value(node, c, offset);
    if (offset == 1) value = {4'd0, value[3:0]};
    return value;
  endfunction

  // TESTS
  logic [7:0] data;
  bit ack, refused;
  frame_t answer;

  initial begin
    link_frame[0] = 0;
    link_data[0] = 0;
    dsp_rst_n = 0;
    for (int n = 0; n < NODES; n++) ring_rst_n[n] = 0;
    g_node[0].long_drain = 0;
    g_node[1].long_drain = 0;
    g_node[2].long_drain = 0;
    repeat (4) @(posedge ring_clk);
    dsp_rst_n = 1;
    for (int n = 0; n < NODES; n++) ring_rst_n[n] = 1;
    repeat (6) @(posedge ring_clk);

    // Node latency: a frame aimed past the chain comes back three cycles per node later.
    begin
      int sent_at, back_at;
      fork
        begin
          @(negedge ring_clk);
          sent_at = $time;
          send(make_frame(7, 0, 1, 12'h000, 8'h5c));
        end
        begin
          @(posedge link_frame[NODES]);
          back_at = $time;
        end
      join
      wait (returned.size() != 0);
      answer = returned.pop_front();
      check(back_at - sent_at == (NODES * RING_NODE_LATENCY + 1) * 10 - 5,
            $sformatf("chain latency %0d ns", back_at - sent_at));
      check(answer[0] == 8'd4 && answer[1] == 8'h40 && answer[2] == 8'h00 && answer[3] == 8'h5c,
            $sformatf("frame past the chain is only decremented: %h %h %h %h", answer[0], answer[1], answer[2], answer[3]));
    end

    // Contexts come out of reset stopped.
    wait_state(0, 0, 2'b01, "context stopped after reset");
    wait_state(2, 15, 2'b01, "last context of a four-lane node stopped after reset");

    // WRITE AND READ BACK, HOP COUNTING
    for (int n = 0; n < NODES; n++) begin
      for (int c = 0; c < 4 * NODE_LANES[n]; c += 3) configure_context(n, c, 3'(c % 5));
    end
    for (int n = 0; n < NODES; n++) begin
      for (int c = 0; c < 4 * NODE_LANES[n]; c += 3) begin
        expect_read(n, ctx_address(c, REG_CTL), {4'd0, 3'(c % 5), 1'b0}, "CTL read back");
        for (int offset = 1; offset < 16; offset++)
          expect_read(n, ctx_address(c, 5'(offset)), readback(n, c, offset), "field read back");
      end
    end
    check(g_node[1].ctx_cfg[3].sync_word == {field_value(1, 3, 15), field_value(1, 3, 14), field_value(1, 3, 13),
                                             field_value(1, 3, 12), field_value(1, 3, 11), field_value(1, 3, 10),
                                             field_value(1, 3, 9), field_value(1, 3, 8)},
          "sync word byte order at the dsp side");
    check(g_node[2].ctx_cfg[9].max_len == {field_value(2, 9, 7), field_value(2, 9, 6)}, "max_len at the dsp side");
    check(g_node[0].ctx_cfg[6].tag == field_value(0, 6, 1) % 16, "tag at the dsp side");

    // Coefficients while every context is stopped
    for (int set = 0; set < 2; set++) begin
      for (int tap = 0; tap < COEF_TAPS; tap++) begin
        expect_write(1, coef_address(set, tap, 0), 8'(17 * tap + set), 0, "coefficient low byte");
        expect_write(1, coef_address(set, tap, 1), 8'(tap + 2 * set), 0, "coefficient high byte");
      end
    end
    for (int set = 0; set < 2; set++) begin
      for (int tap = 0; tap < COEF_TAPS; tap++) begin
        expect_read(1, coef_address(set, tap, 0), 8'(17 * tap + set), "coefficient low read back");
        expect_read(1, coef_address(set, tap, 1), 8'((tap + 2 * set) % 4), "coefficient high read back");
        check(g_node[1].coef[set][tap] == {2'(tap + 2 * set), 8'(17 * tap + set)}, "coefficient at the dsp side");
      end
    end

    // Unmapped and read-only addresses
    expect_read(0, 12'h3ff, 8'h00, "unmapped read");
    expect_read(0, ctx_address(0, 5'h1f), 8'h00, "unmapped context offset");
    expect_read(1, LANE_BASE + 12'(2 * LANE_BLOCK), 8'h00, "lane beyond NUM_LANES");
    expect_write(0, 12'h3ff, 8'h01, 1, "write to an unmapped address");
    expect_write(0, ctx_address(0, REG_STATE), 8'h03, 1, "write to STATE");
    expect_write(0, LANE_BASE, 8'h03, 1, "write to DROPS");

    // A frame without read or write gets no ack.
    transact(make_frame(0, 0, 0, ctx_address(0, REG_TAG), 8'h0f), answer);
    check(answer[1] == 8'h00 && answer[3] == 8'h0f, "frame without an operation passes unchanged");
    expect_read(0, ctx_address(0, REG_TAG), readback(0, 0, 1), "frame without an operation writes nothing");

    // ENABLE, RUN, AND THE WRITE RULES
    expect_write(0, ctx_address(3, REG_CTL), 8'h07, 0, "enable from STOPPED");
    check(g_node[0].u_dut.g_ctx[3].phase_reg == 2'b10 || g_node[0].u_dut.g_ctx[3].phase_reg == 2'b11,
          "enable starts the context");
    wait_state(0, 3, 2'b10, "context running");
    check(g_node[0].ctx_enable[3] == 1'b1, "enable reaches the dsp side");
    expect_read(0, ctx_address(3, REG_CTL), 8'h07, "CTL of a running context");
    expect_write(0, ctx_address(3, REG_TAG), 8'h0a, 1, "field write to a running context");
    expect_read(0, ctx_address(3, REG_TAG), readback(0, 3, 1), "field of a running context unchanged");
    expect_write(0, ctx_address(3, REG_SYNC0 + 5'd2), 8'h99, 1, "sync word write to a running context");
    expect_write(0, ctx_address(3, REG_CTL), 8'h09, 1, "enable with another mode while running");
    expect_read(0, ctx_address(3, REG_CTL), 8'h07, "mode of a running context unchanged");
    expect_write(0, coef_address(0, 4, 0), 8'h55, 1, "coefficient write with a context running");
    expect_write(2, coef_address(0, 4, 0), 8'h55, 0, "coefficient write on another node with none running");
    expect_write(0, ctx_address(4, REG_TAG), 8'h0b, 0, "field write to a stopped context beside a running one");

    // Stop with a long drain. Re-enable and field writes are refused until the
    // dsp side reports stopped.
    g_node[0].long_drain = 1;
    expect_write(0, ctx_address(3, REG_CTL), 8'h06, 0, "clear while running");
    expect_read(0, ctx_address(3, REG_STATE), 8'h00, "STOPPING while the lane drains");
    expect_write(0, ctx_address(3, REG_CTL), 8'h07, 1, "re-enable before stopped");
    expect_write(0, ctx_address(3, REG_TAG), 8'h0c, 1, "field write while stopping");
    expect_write(0, ctx_address(3, REG_CTL), 8'h06, 1, "clear while stopping");
    wait_state(0, 3, 2'b01, "stopped after the drain");
    g_node[0].long_drain = 0;
    expect_write(0, ctx_address(3, REG_TAG), 8'h0c, 0, "field write once stopped");
    expect_write(0, ctx_address(3, REG_CTL), 8'h0b, 0, "re-enable once stopped");
    expect_read(0, ctx_address(3, REG_CTL), 8'h0b, "new mode after re-enable");

    // A clear in STARTING is taken, and the context still passes through a
    // reported start before it stops.
    expect_write(0, ctx_address(3, REG_CTL), 8'h0a, 0, "clear of a running context");
    wait_state(0, 3, 2'b01, "stopped");
    g_node[0].long_drain = 1;
    expect_write(0, ctx_address(3, REG_CTL), 8'h0b, 0, "enable");
    expect_write(0, ctx_address(3, REG_CTL), 8'h0a, 0, "clear right after the enable");
    expect_read(0, ctx_address(3, REG_CTL), 8'h0a, "CTL reads the cleared enable");
    expect_write(0, ctx_address(3, REG_TAG), 8'h0d, 1, "field write before the stop completes");
    expect_write(0, ctx_address(3, REG_CTL), 8'h0b, 1, "enable before the stop completes");
    wait_state(0, 3, 2'b01, "stopped after a clear in STARTING");
    check(g_node[0].holding[3] == 1'b0, "lane drained before STOPPED");
    g_node[0].long_drain = 0;

    // With a slow dsp_clk the clear reaches the ring before the start report.
    // The field write behind it must still be refused, because the dsp side
    // has already seen the enable.
    begin
      frame_t burst [$];
      frame_t answers [$];
      dsp_half = 25;
      g_node[0].long_drain = 1;
      repeat (4) @(posedge ring_clk);
      burst = {make_frame(0, 1, 0, ctx_address(4, REG_CTL), 8'h03),
               make_frame(0, 1, 0, ctx_address(4, REG_CTL), 8'h02),
               make_frame(0, 1, 0, ctx_address(4, REG_TAG), 8'h05),
               make_frame(0, 0, 1, ctx_address(4, REG_STATE), 8'h00)};
      transact_burst(burst, answers);
      check(answers[0][1][5:4] == 2'b10, "enable in a burst accepted");
      check(answers[1][1][5:4] == 2'b10, "clear in STARTING accepted");
      check(answers[2][1][5:4] == 2'b11, "field write after a clear in STARTING refused");
      check(answers[3][3][1] == 1'b1, "enable still driven until the start is reported");
      expect_write(0, ctx_address(4, REG_TAG), 8'h05, 1, "field write while the clear waits");
      dsp_half = 0.588;
      wait_state(0, 4, 2'b01, "stopped after a clear in STARTING on a slow dsp_clk");
      check(g_node[0].holding[4] == 1'b0, "lane drained before STOPPED");
      expect_write(0, ctx_address(4, REG_TAG), 8'h05, 0, "field write once stopped");
      g_node[0].long_drain = 0;
    end

    // DROP COUNTERS
    g_node[2].lane_drops = {8'd4, 8'd3, 8'd200, 8'd17};
    g_node[0].lane_drops = {8'd9, 8'd8, 8'd7};
    g_node[1].lane_drops = {8'd255, 8'd0};
    repeat (12) @(posedge ring_clk);
    expect_read(2, LANE_BASE + 12'(0 * LANE_BLOCK), 8'd17, "drops of lane 0");
    expect_read(2, LANE_BASE + 12'(1 * LANE_BLOCK), 8'd200, "drops of lane 1");
    expect_read(2, LANE_BASE + 12'(3 * LANE_BLOCK), 8'd4, "drops of lane 3");
    expect_read(0, LANE_BASE + 12'(2 * LANE_BLOCK), 8'd9, "drops of lane 2");
    expect_read(1, LANE_BASE + 12'(1 * LANE_BLOCK), 8'd255, "drops of lane 1, node 1");
    g_node[2].lane_drops[1] = 8'd201;
    repeat (12) @(posedge ring_clk);
    expect_read(2, LANE_BASE + 12'(1 * LANE_BLOCK), 8'd201, "drops after a change");

    // Snapshot age. A count that changed seven ring_clk cycles before the
    // read's data byte reaches node 0 must be returned.
    for (int i = 0; i < 20; i++) begin
      #(real'($urandom % 10000) / 1000.0);
      g_node[0].lane_drops[0] = 8'(i * 13 + 1);
      @(negedge ring_clk);
      repeat (2) @(negedge ring_clk);
      expect_read(0, LANE_BASE, 8'(i * 13 + 1), "drop count seven cycles after it changed");
    end

    // RING RESET OF ONE NODE WITH FRAMES PASSING
    expect_write(1, ctx_address(0, REG_CTL), 8'h01, 0, "enable on node 1");
    expect_write(1, ctx_address(5, REG_CTL), 8'h01, 0, "enable on node 1");
    wait_state(1, 5, 2'b10, "node 1 running");
    expect_write(1, ctx_address(7, REG_CTL), 8'h01, 0, "enable on node 1 just before its reset");
    ring_rst_n[1] = 0;
    repeat (2) @(posedge ring_clk);
    for (int i = 0; i < 6; i++) begin
      transact(make_frame(1, 1, 0, ctx_address(0, REG_TAG), 8'h0e), answer);
      check(answer[0] == 8'hfe && answer[1] == 8'h80 && answer[3] == 8'h0e,
            "write to a node in reset passes without ack");
      transact(make_frame(1, 0, 1, ctx_address(0, REG_TAG), 8'h3c), answer);
      check(answer[1] == 8'h40 && answer[3] == 8'h3c, "read of a node in reset passes without ack");
      transact(make_frame(2, 0, 1, ctx_address(0, REG_TAG), 8'h00), answer);
      check(answer[0] == 8'hff && answer[1] == 8'h60 && answer[3] == readback(2, 0, 1),
            "frame through a node in reset reaches the next node");
      expect_read(0, ctx_address(3, REG_CTL), 8'h0a, "node before the reset node answers");
    end
    check(g_node[1].ctx_enable == '0, "ring reset clears the enables at the dsp side");
    check(g_node[0].ctx_enable[3] == 1'b0 && g_node[2].u_dut.g_ctx[0].phase_reg == 2'b00, "other nodes unaffected");
    ring_rst_n[1] = 1;
    repeat (4) @(posedge ring_clk);
    expect_read(1, ctx_address(0, REG_CTL), 8'h00, "enable cleared by the reset");
    wait_state(1, 0, 2'b01, "stopped after the reset");
    wait_state(1, 5, 2'b01, "stopped after the reset");
    wait_state(1, 7, 2'b01, "context enabled just before the reset stopped");
    expect_read(1, ctx_address(0, REG_TAG), readback(1, 0, 1), "fields kept through the reset");
    expect_read(1, ctx_address(6, REG_SYNC0 + 5'd7), readback(1, 6, 15), "fields kept through the reset");
    expect_read(1, coef_address(1, 8, 0), 8'(17 * 8 + 1), "coefficients kept through the reset");
    expect_write(1, ctx_address(0, REG_TAG), 8'h0e, 0, "write in the first frame after the reset");

    // A ring reset that lands right after an enable, on a dsp_clk slow enough
    // that the start report is not back before the reset. The context must
    // stay STOPPING until the lane has drained.
    begin
      dsp_half = 2.5;
      g_node[1].long_drain = 1;
      repeat (4) @(posedge ring_clk);
      for (int i = 0; i < 4; i++) begin
        @(negedge ring_clk);
        link_frame[0] = 1'b1;
        link_data[0] = make_frame(1, 1, 0, ctx_address(6, REG_CTL), 8'h01)[i];
      end
      @(negedge ring_clk);
      link_frame[0] = 1'b0;

      // Node 1 sees the data byte three cycles after node 0. The raw reset
      // falls one and a half cycles before that edge, so the access is still
      // taken and rst follows for one cycle.
      @(negedge ring_clk);
      ring_rst_n[1] = 0;
      @(negedge ring_clk);
      ring_rst_n[1] = 1;
      wait (returned.size() != 0);
      answer = returned.pop_front();
      check(answer[1][5:4] == 2'b10, "enable just before the reset acked");
      repeat (8) @(posedge ring_clk);
      expect_read(1, ctx_address(6, REG_STATE), 8'h00, "STOPPING after a reset that followed the enable");
      expect_write(1, ctx_address(6, REG_TAG), 8'h06, 1, "field write while the lane drains after the reset");
      dsp_half = 0.588;
      wait_state(1, 6, 2'b01, "stopped after the drain");
      check(g_node[1].holding[6] == 1'b0, "lane drained before STOPPED");
      g_node[1].long_drain = 0;
    end

    // RANDOM TRAFFIC
    // Enables, clears, field and coefficient writes at random on node 2. The
    // monitors above check the crossing, and accepted writes must read back.
    begin
      logic [7:0] shadow [16][16];
      logic [2:0] mode_of [16];
      bit enabled_by_ctl [16];
      for (int c = 0; c < 16; c++) configure_context(2, c, 3'(c % 5));
      g_node[2].field_changes = 0;
      g_node[2].coef_changes = 0;
      for (int c = 0; c < 16; c++) begin
        for (int offset = 1; offset < 16; offset++) shadow[c][offset] = readback(2, c, offset);
        mode_of[c] = 3'(c % 5);
        enabled_by_ctl[c] = 0;
      end
      for (int step = 0; step < 300; step++) begin
        int c;
        int kind;
        c = $urandom % 16;
        kind = $urandom % 4;
        if (kind == 0) begin
          logic [7:0] value;
          value = {4'd0, 3'($urandom), 1'b1};
          write_reg(2, ctx_address(c, REG_CTL), value, ack, refused);
          if (ack && !refused) begin
            mode_of[c] = value[3:1];
            enabled_by_ctl[c] = 1;
          end
        end else if (kind == 1) begin
          write_reg(2, ctx_address(c, REG_CTL), {4'd0, mode_of[c], 1'b0}, ack, refused);
          if (ack && !refused) enabled_by_ctl[c] = 0;
        end else if (kind == 2) begin
          int offset;
          logic [7:0] value;
          offset = 1 + $urandom % 15;
          value = 8'($urandom);
          write_reg(2, ctx_address(c, 5'(offset)), value, ack, refused);
          if (ack && !refused) shadow[c][offset] = offset == 1 ? {4'd0, value[3:0]} : value;
        end else begin
          write_reg(2, coef_address($urandom % 2, $urandom % 9, 0), 8'($urandom), ack, refused);
        end
        check(ack, "random write acked");
      end
      for (int c = 0; c < 16; c++) begin
        expect_read(2, ctx_address(c, REG_CTL), {4'd0, mode_of[c], enabled_by_ctl[c]}, "CTL after random traffic");
        for (int offset = 1; offset < 16; offset++)
          expect_read(2, ctx_address(c, 5'(offset)), shadow[c][offset], "field after random traffic");
      end
      check(g_node[2].field_changes > 0, "random traffic changed fields");
      for (int c = 0; c < 16; c++) begin
        if (enabled_by_ctl[c]) expect_write(2, ctx_address(c, REG_CTL), {4'd0, mode_of[c], 1'b0}, 0, "clear after random traffic");
      end
      for (int c = 0; c < 16; c++) wait_state(2, c, 2'b01, "stopped after random traffic");
      expect_write(2, coef_address(1, 2, 1), 8'h03, 0, "coefficient write once all stopped");
      expect_read(2, coef_address(1, 2, 1), 8'h03, "coefficient read back");
      check(g_node[2].coef_changes > 0, "coefficient reached the dsp side");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "cfg_ring_tb failed");
    $finish;
  end

  initial begin
    #3000000;
    $fatal(1, "cfg_ring_tb watchdog");
  end

endmodule
