`timescale 1ns/1ps

module fourstate_tb;

  localparam int L = 2;
  localparam real DSP_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;

  // CLOCKS
  logic dsp_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(DSP_PERIOD / 2.0) dsp_clk = ~dsp_clk;

  initial begin
    #(3.3);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // PORTS
  // Every input is driven from time zero, so all that is unknown comes from inside the block.
  logic dsp_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [L-1:0] chan_valid = '0;
  logic [L-1:0] chan_ready;
  logic [24*L-1:0] chan_data = '0;
  logic [4*L-1:0] chan_tag = '0;
  logic lc_valid;
  logic lc_ready = 1'b1;
  logic [3:0] lc_tag;
  logic [2:0] lc_bits;
  logic [1:0] lc_count;
  logic [23:0] lc_soft;
  logic [7:0] lc_status;
  logic [191:0] wifi_in_data = '0;
  logic wifi_in_valid = 1'b0;
  logic [191:0] wifi_out_data;
  logic wifi_out_valid;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  bdm_top dut (
    .dsp_clk(dsp_clk),
    .ring_clk(ring_clk),
    .dsp_rst_n(dsp_rst_n),
    .ring_rst_n(ring_rst_n),
    .chan_valid(chan_valid),
    .chan_ready(chan_ready),
    .chan_data(chan_data),
    .chan_tag(chan_tag),
    .lc_valid(lc_valid),
    .lc_ready(lc_ready),
    .lc_tag(lc_tag),
    .lc_bits(lc_bits),
    .lc_count(lc_count),
    .lc_soft(lc_soft),
    .lc_status(lc_status),
    .wifi_in_data(wifi_in_data),
    .wifi_in_valid(wifi_in_valid),
    .wifi_out_data(wifi_out_data),
    .wifi_out_valid(wifi_out_valid),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHECKS
  // The Wi-Fi valid and the ring strobe have no reset and are judged once their two and three
  // stages have been filled from the ports. chan_ready and lc_valid are judged from the fourth
  // dsp_clk edge of the reset on.
  int dsp_edges = 0;
  int ring_edges = 0;
  int failures = 0;
  int checks = 0;

  always @(posedge dsp_clk) begin
    dsp_edges <= dsp_edges + 1;
    if (dsp_edges >= 4) begin
      checks++;
      if ($isunknown(chan_ready) || $isunknown(lc_valid) || $isunknown(wifi_out_valid)) begin
        failures++;
        if (failures <= 10)
          $error("unknown control output at dsp_clk edge %0d: chan_ready %b lc_valid %b wifi_out_valid %b",
                 dsp_edges, chan_ready, lc_valid, wifi_out_valid);
      end
    end
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
    if (ring_edges >= 4) begin
      checks++;
      if ($isunknown(ring_out_frame)) begin
        failures++;
        if (failures <= 10)
          $error("unknown ring_out_frame at ring_clk edge %0d", ring_edges);
      end
    end
  end

  always @(posedge dsp_clk)
    wifi_in_valid <= ~wifi_in_valid;

  // RING WRITES
  task automatic ring_write(logic [11:0] addr, logic [7:0] data);
    logic [7:0] bytes [4];
    bytes[0] = 8'd0;
    bytes[1] = {4'b1000, addr[11:8]};
    bytes[2] = addr[7:0];
    bytes[3] = data;
    for (int i = 0; i < 4; i++) begin
      @(posedge ring_clk);
      ring_in_frame <= 1'b1;
      ring_in_data <= bytes[i];
    end
    @(posedge ring_clk);
    ring_in_frame <= 1'b0;
    ring_in_data <= 8'd0;
  endtask

  // STIMULUS
  // One basic-rate context per lane, then a short burst of samples on every lane. The first
  // switch into each context finds its record never written.
  initial begin
    repeat (6) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge dsp_clk);
    dsp_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    for (int set = 0; set < 2; set++)
      for (int i = 0; i < 9; i++) begin
        ring_write(12'h300 + 12'(32 * set + 2 * i), i == 8 ? 8'd128 : 8'd8);
        ring_write(12'h300 + 12'(32 * set + 2 * i + 1), 8'd0);
      end
    for (int lane = 0; lane < L; lane++) begin
      logic [11:0] base;
      base = 12'(32 * 4 * lane);
      ring_write(base + 12'h01, 8'(lane + 1));
      ring_write(base + 12'h02, 8'd60);
      ring_write(base + 12'h03, 8'd64);
      ring_write(base + 12'h04, 8'd20);
      ring_write(base + 12'h05, 8'd24);
      ring_write(base + 12'h06, 8'd0);
      ring_write(base + 12'h07, 8'd0);
      for (int i = 0; i < 8; i++)
        ring_write(base + 12'h08 + 12'(i), 8'h5a ^ 8'(17 * i));
      ring_write(base, 8'h00);
      ring_write(base, 8'h01);
    end
    repeat (40) @(posedge ring_clk);

    for (int k = 0; k < 600; k++) begin
      @(posedge dsp_clk);
      for (int lane = 0; lane < L; lane++) begin
        chan_valid[lane] <= 1'b1;
        chan_tag[4*lane +: 4] <= 4'(lane + 1);
        chan_data[24*lane +: 24] <= {12'(300 * ((k / 4) % 3) - 300), 12'(200 * ((k / 3) % 4) - 300)};
      end
    end
    @(posedge dsp_clk);
    chan_valid <= '0;
    repeat (3000) @(posedge dsp_clk);

    if (failures == 0 && checks > 1000)
      $display("FOURSTATE PASS: %0d checks, no unknown control output after reset", checks);
    else
      $error("FOURSTATE FAIL: %0d unknown control outputs in %0d checks", failures, checks);
    $finish;
  end

endmodule
