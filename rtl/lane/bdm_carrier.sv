// Carrier and timing loops with the DPSK slicers of one lane.
module bdm_carrier #(
  parameter int STATE_W = 152
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                active,             // running context receives DPSK
  input  logic [2:0]          mode,
  input  logic                in_valid,
  input  logic                in_warm,
  input  logic [15:0]         in_index,
  input  logic signed [11:0]  in_i,               // filtered sample z
  input  logic signed [11:0]  in_q,
  input  logic                state_load,
  input  logic [STATE_W-1:0]  state_in,
  input  logic                state_init,
  input  logic signed [15:0]  init_freq,          // sync correlator estimate
  output logic [STATE_W-1:0]  state_out,
  output logic                idle,
  output logic                out_valid,
  output logic [2:0]          out_bits,
  output logic [1:0]          out_count,
  output logic [23:0]         out_soft
);

  import bdm_pkg::*;

  localparam int NCO_W = 79;
  localparam int INTERP_W = 57;
  localparam int STAGE_CHECK = 4;                 // due check, one stage ahead of the NCO update
  localparam int STAGE_DEROTATE = 9;
  localparam int LAST = 10;

  // CLOCK GATE
  logic                      gclk;
  logic                      busy;
  logic                      gate_enable;

  assign gate_enable = active || busy || state_load || state_init || rst;

  bdm_clock_gate u_cg (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gclk)
  );

  // INTERPOLATOR AND TIMING LOOP
  logic                      x_live;
  logic                      x_strobe;
  logic                      x_first;
  logic [7:0]                x_mu;
  logic [15:0]               x_index;
  logic signed [11:0]        x_i;
  logic signed [11:0]        x_q;
  logic                      interp_busy;

  bdm_interp #(.STATE_W(INTERP_W)) u_interp (
    .clk       (gclk),
    .rst       (rst),
    .in_valid  (in_valid && active),
    .in_warm   (in_warm),
    .in_index  (in_index),
    .in_i      (in_i),
    .in_q      (in_q),
    .state_load(state_load),
    .state_init(state_init),
    .state_in  (state_in[NCO_W +: INTERP_W]),
    .state_out (state_out[NCO_W +: INTERP_W]),
    .x_live    (x_live),
    .x_strobe  (x_strobe),
    .x_first   (x_first),
    .x_mu      (x_mu),
    .x_index   (x_index),
    .x_i       (x_i),
    .x_q       (x_q),
    .busy      (interp_busy)
  );

  // ANGLE OF THE INTERPOLATED SAMPLE
  logic [15:0]               angle;

  bdm_carrier_angle u_angle (
    .clk  (gclk),
    .in_i (x_i),
    .in_q (x_q),
    .angle(angle)
  );

  // SAMPLE TAGS
  // The index travels with the samples for the checks alone.
  logic                      live [4:LAST];
  logic                      strobe [4:LAST];
  logic                      first [4:LAST];
  logic [7:0]                mu [4:6];
  logic [15:0]               index [4:LAST];

  always_ff @(posedge gclk) begin
    if (rst) begin
      live[4] <= 1'b0;
    end else begin
      live[4] <= x_live;
    end
    strobe[4] <= x_strobe;
    first[4] <= x_first;
    mu[4] <= x_mu;
    index[4] <= x_index;
  end

  for (genvar s = 5; s <= LAST; s++) begin : g_tag
    always_ff @(posedge gclk) begin
      if (rst) begin
        live[s] <= 1'b0;
      end else begin
        live[s] <= live[s-1];
      end
      strobe[s] <= strobe[s-1];
      first[s] <= first[s-1];
      index[s] <= index[s-1];
    end
  end

  for (genvar s = 5; s <= 6; s++) begin : g_mu
    always_ff @(posedge gclk) begin
      mu[s] <= mu[s-1];
    end
  end

  // NCO
  logic [15:0]               nco_out_phase;
  logic signed [15:0]        nco_out_freq;
  logic                      nco_applied;
  logic                      nco_applied_slot;
  logic                      nco_next_slot;
  logic                      correction_write;
  logic [3:0]                correction_wait;
  logic signed [11:0]        correction_phase;
  logic signed [5:0]         correction_freq;
  logic                      acquire;
  logic [15:0]               s10_phi;

  bdm_nco #(.STATE_W(NCO_W)) u_nco (
    .clk             (gclk),
    .rst             (rst),
    .state_load      (state_load),
    .state_init      (state_init),
    .init_freq       (init_freq),
    .state_in        (state_in[NCO_W-1:0]),
    .state_out       (state_out[NCO_W-1:0]),
    .check_live      (live[STAGE_CHECK]),
    .step_live       (live[STAGE_CHECK+1]),
    .out_phase       (nco_out_phase),
    .out_freq        (nco_out_freq),
    .applied         (nco_applied),
    .applied_slot    (nco_applied_slot),
    .next_slot       (nco_next_slot),
    .correction_write(correction_write),
    .correction_wait (correction_wait),
    .correction_phase(correction_phase),
    .correction_freq (correction_freq),
    .acquire         (acquire),
    .acquire_phase   (s10_phi)
  );

  // WAIT OF A NEW CORRECTION
  // The correction of sample k is due at the update after sample k + 11.
  // Sample k and the samples now between the check stage and the derotator
  // output have been counted without it, so it waits for fewer updates.
  logic [2:0]                passed;

  always_comb begin
    passed = 3'd0;
    for (int s = STAGE_CHECK; s < LAST; s++) begin
      passed = passed + 3'(live[s]);
    end
  end

  assign correction_wait = 4'(CARRIER_DELAY - 2) - 4'(passed);

  // STROBE PHASE
  // The strobe lies mu / 256 of a sample after the previous sample, so the
  // NCO phase of the current sample is taken back by (256 - mu) / 256 of the
  // frequency. The product is split at the frequency's byte boundary.
  logic signed [16:0]        s7_high;
  logic signed [16:0]        s7_low;
  logic [15:0]               s7_theta;
  logic signed [24:0]        s8_product;
  logic [15:0]               s8_theta;
  logic signed [24:0]        s8_round;
  logic [15:0]               s9_rotation;
  logic [15:0]               s9_angle;

  assign s8_round = s8_product + 25'sd128;

  always_ff @(posedge gclk) begin
    s7_high <= $signed({1'b1, mu[6]}) * $signed(nco_out_freq[15:8]);
    s7_low <= $signed({1'b1, mu[6]}) * $signed({1'b0, nco_out_freq[7:0]});
    s7_theta <= nco_out_phase;
    s8_product <= (25'(s7_high) <<< 8) + 25'(s7_low);
    s8_theta <= s7_theta;
    s9_rotation <= s8_theta + 16'(s8_round >>> 8);
    s9_angle <= angle;
  end

  // DEROTATOR AND PHASE DETECTOR
  // The first strobe after a seed has no phase error: its angle becomes the
  // reference and is added to the NCO phase at once, which is in time because
  // the next strobe reaches the NCO at least seven samples later.
  logic signed [13:0]        error;

  always_ff @(posedge gclk) begin
    s10_phi <= s9_angle - s9_rotation;
  end

  assign error = 14'($signed(s10_phi[12:0]));
  assign acquire = live[LAST] && strobe[LAST] && first[LAST];
  assign correction_write = live[LAST] && strobe[LAST] && !first[LAST];
  assign correction_phase = 12'((error + 14'sd2) >>> 2);
  assign correction_freq = 6'((error + 14'sd128) >>> 8);

  // DIFFERENTIAL PHASE
  logic [15:0]               reference;
  logic                      s11_valid;
  logic                      s11_8dpsk;
  logic [15:0]               s11_diff;

  always_ff @(posedge gclk) begin
    if (state_init) begin
      reference <= 16'd0;
    end else if (state_load) begin
      reference <= state_in[NCO_W+INTERP_W +: 16];
    end else if (acquire) begin
      reference <= 16'd0;
    end else if (correction_write) begin
      reference <= s10_phi;
    end
  end

  assign state_out[NCO_W+INTERP_W +: 16] = reference;

  always_ff @(posedge gclk) begin
    if (rst) begin
      s11_valid <= 1'b0;
    end else begin
      s11_valid <= correction_write;
    end
    s11_8dpsk <= mode == MODE_EDR3;
    s11_diff <= s10_phi - reference;
  end

  // SLICER
  logic                      slicer_busy;

  bdm_slicer u_slicer (
    .clk      (gclk),
    .rst      (rst),
    .in_valid (s11_valid),
    .in_8dpsk (s11_8dpsk),
    .in_diff  (s11_diff),
    .out_valid(out_valid),
    .out_bits (out_bits),
    .out_count(out_count),
    .out_soft (out_soft),
    .busy     (slicer_busy)
  );

  // ACTIVITY
  logic                      tags_live;

  always_comb begin
    tags_live = 1'b0;
    for (int s = 4; s <= LAST; s++) begin
      tags_live = tags_live || live[s];
    end
  end

  assign busy = interp_busy || tags_live || s11_valid || slicer_busy;
  assign idle = !busy;

  // CHECKS
  // Each pending correction remembers the index of its strobe. It must reach
  // the NCO on the update that produces the phase of sample index +
  // CARRIER_DELAY. It must also be ready in time when the context streams one
  // sample per cycle: the cycles from the derotator input until the slot can
  // be read, the stages from the due check to the derotator input and the one
  // sample that the check runs ahead add up to at most CARRIER_DELAY. Entries
  // of a loaded record carry no source and are not checked.
  logic [15:0]               cycle;
  logic [15:0]               derotate_cycle;
  logic [1:0]                source_known;
  logic [15:0]               source_index [2];
  logic [15:0]               applied_index;

  always_ff @(posedge gclk) begin
    if (rst) begin
      cycle <= 16'd0;
    end else begin
      cycle <= cycle + 16'd1;
    end
    applied_index <= index[STAGE_CHECK] + 16'd1;
    if (live[STAGE_DEROTATE] && strobe[STAGE_DEROTATE]) begin
      derotate_cycle <= cycle;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst || state_init || state_load) begin
      source_known <= 2'b00;
    end else if (correction_write) begin
      source_known[nco_next_slot] <= 1'b1;
      source_index[nco_next_slot] <= index[LAST];
    end
  end

  correction_distance: assert property (@(posedge gclk) disable iff (rst !== 1'b0)
    (nco_applied && source_known[nco_applied_slot])
      |-> (applied_index - source_index[nco_applied_slot] == 16'(CARRIER_DELAY)));

  loop_cycles: assert property (@(posedge gclk) disable iff (rst !== 1'b0)
    correction_write
      |-> (cycle - derotate_cycle + 16'(STAGE_DEROTATE - STAGE_CHECK) + 16'd2 <= 16'(CARRIER_DELAY)));

  acquire_before_next_strobe: assert property (@(posedge gclk) disable iff (rst !== 1'b0)
    acquire |-> !(live[5] && strobe[5]) && !(live[6] && strobe[6]) && !(live[7] && strobe[7])
                && !(live[8] && strobe[8]) && !(live[9] && strobe[9]));

  load_when_idle: assert property (@(posedge gclk) disable iff (rst !== 1'b0)
    (state_load || state_init) |-> idle);

endmodule
