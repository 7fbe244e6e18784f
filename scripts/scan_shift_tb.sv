`timescale 1ns/100ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam real START = 20.0;
  localparam real RING_DELAY = 3.0;      // a flop on the wrong clock then takes its neighbour's new bit
  localparam real SAMPLE_LEAD = 2.5;
  localparam int MARKER_WIDTH = 24;
  localparam logic [MARKER_WIDTH-1:0] MARKER = 24'hF2_D6_39;
  localparam int CYCLES = 2 * LONGEST_CHAIN + 2 * MARKER_WIDTH + 64;
  localparam int SHOWN_ERRORS = 4;

  // PORTS
  logic dsp_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;

  // Resets stay inactive, so the reset synchronizers release and hold the
  // logic out of reset while the chains shift.
  bdm_top dut (
    .dsp_clk(dsp_clk),
    .ring_clk(ring_clk),
    .dsp_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .chan_valid('0),
    .chan_ready(),
    .chan_data('0),
    .chan_tag('0),
    .lc_valid(),
    .lc_ready(1'b0),
    .lc_tag(),
    .lc_bits(),
    .lc_count(),
    .lc_soft(),
    .lc_status(),
    .wifi_in_data('0),
    .wifi_in_valid(1'b0),
    .wifi_out_data(),
    .wifi_out_valid(),
    .ring_in_data('0),
    .ring_in_frame(1'b0),
    .ring_out_data(),
    .ring_out_frame(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PATTERN
  // Each chain gets the marker and then a 32-bit LFSR sequence of its own seed,
  // so that two chains swapped at their ports also fail.
  bit pattern [CHAIN_COUNT][CYCLES];

  initial begin
    logic [31:0] lfsr;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lfsr = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < MARKER_WIDTH) begin
          pattern[chain][cycle] = MARKER[MARKER_WIDTH - 1 - cycle];
        end else begin
          pattern[chain][cycle] = lfsr[0];
          lfsr = (lfsr >> 1) ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
        end
      end
    end
  end

  // CLOCKS
  initial begin
    #1 scan_en = 1'b1;
    #(START - 1.0);
    forever begin
      dsp_clk = 1'b1;
      #(PERIOD / 2.0) dsp_clk = 1'b0;
      #(PERIOD / 2.0);
    end
  end

  initial begin
    #(START + RING_DELAY);
    forever begin
      ring_clk = 1'b1;
      #(PERIOD / 2.0) ring_clk = 1'b0;
      #(PERIOD / 2.0);
    end
  end

  // SHIFT AND COMPARE
  // Before rising edge k of its clock, chain c is given pattern bit k and its
  // scan output is read. Bit k leaves the chain before edge k + length.
  int checked [CHAIN_COUNT];
  int errors [CHAIN_COUNT];
  int unknown [CHAIN_COUNT];
  int measured [CHAIN_COUNT];
  bit measured_inverted [CHAIN_COUNT];
  logic [MARKER_WIDTH-1:0] history [CHAIN_COUNT];
  int known_run [CHAIN_COUNT];
  bit domain_done [2];

  task automatic shift_cycle(input int clock, input int cycle);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_CLOCK[chain] != clock) continue;

      // Marker search
      if ($isunknown(scan_out[chain])) begin
        known_run[chain] = 0;
      end else begin
        history[chain] = {history[chain][MARKER_WIDTH-2:0], scan_out[chain]};
        known_run[chain]++;
        if (measured[chain] < 0 && known_run[chain] >= MARKER_WIDTH
            && (history[chain] == MARKER || history[chain] == ~MARKER)) begin
          measured[chain] = cycle - MARKER_WIDTH + 1;
          measured_inverted[chain] = history[chain] == ~MARKER;
        end
      end

      // Every bit once the chain has filled
      if (cycle >= CHAIN_LENGTH[chain]) begin
        logic expected;
        expected = pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERSIONS[chain][0];
        checked[chain]++;
        if ($isunknown(scan_out[chain]))
          unknown[chain]++;
        else if (scan_out[chain] !== expected)
          errors[chain]++;
        if (scan_out[chain] !== expected && errors[chain] + unknown[chain] <= SHOWN_ERRORS)
          $display("chain %0d cycle %0d: scan_out %b, expected %b (bit %0d in)", chain, cycle,
                   scan_out[chain], expected, cycle - CHAIN_LENGTH[chain]);
      end

      scan_in[chain] = pattern[chain][cycle];
    end
  endtask

  task automatic run_domain(input int clock, input real first_edge);
    #(first_edge - SAMPLE_LEAD);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      shift_cycle(clock, cycle);
      #(PERIOD);
    end
    domain_done[clock] = 1'b1;
  endtask

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      measured[chain] = -1;
    fork
      run_domain(0, START);
      run_domain(1, START + RING_DELAY);
    join
    report();
  end

  // Ends the run if the shift processes stop short of their last cycle.
  initial begin
    #(START + RING_DELAY + (CYCLES + 4) * PERIOD);
    $fatal(1, "SCAN SHIFT FAILED: time-out after %0d cycles (dsp_clk done %b, ring_clk done %b)",
           CYCLES, domain_done[0], domain_done[1]);
  end

  // REPORT
  task automatic report();
    int failed = 0;
    $display("%5s %8s %6s %10s %8s %8s %6s %7s  %s", "chain", "clock", "length", "inversions",
             "measured", "checked", "errors", "unknown", "result");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      bit pass;
      pass = errors[chain] == 0 && unknown[chain] == 0
          && checked[chain] == CYCLES - CHAIN_LENGTH[chain]
          && measured[chain] == CHAIN_LENGTH[chain]
          && measured_inverted[chain] == CHAIN_INVERSIONS[chain][0];
      failed += !pass;
      $display("%5d %8s %6d %10d %8s %8d %6d %7d  %s", chain, CHAIN_CLOCK[chain] ? "ring_clk" : "dsp_clk",
               CHAIN_LENGTH[chain], CHAIN_INVERSIONS[chain],
               measured[chain] < 0 ? "none" : $sformatf("%0d%s", measured[chain], measured_inverted[chain] ? "i" : ""),
               checked[chain], errors[chain], unknown[chain], pass ? "PASS" : "FAIL");
    end
    $display("%0d chains, %0d cycles a clock, measured: marker latency in cycles (i: inverted)", CHAIN_COUNT, CYCLES);
    if (failed)
      $fatal(1, "SCAN SHIFT FAILED: %0d of %0d chains", failed, CHAIN_COUNT);
    $display("SCAN SHIFT PASSED");
    $finish;
  endtask

endmodule
