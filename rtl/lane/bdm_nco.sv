// Carrier NCO with the pending loop corrections, each waiting for a count of samples.
module bdm_nco #(
  parameter int STATE_W = 79
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                state_load,
  input  logic                state_init,
  input  logic signed [15:0]  init_freq,
  input  logic [STATE_W-1:0]  state_in,
  output logic [STATE_W-1:0]  state_out,
  input  logic                check_live,         // sample one stage ahead of the update
  input  logic                step_live,          // the same sample, at the update
  output logic [15:0]         out_phase,          // phase and frequency of that sample
  output logic signed [15:0]  out_freq,
  output logic                applied,            // the update added a correction
  output logic                applied_slot,
  output logic                next_slot,          // slot of the next correction
  input  logic                correction_write,
  input  logic [3:0]          correction_wait,    // updates before the correction applies
  input  logic signed [11:0]  correction_phase,
  input  logic signed [5:0]   correction_freq,
  input  logic                acquire,            // phase step of the first strobe
  input  logic [15:0]         acquire_phase
);

  // NCO AND PENDING CORRECTIONS
  logic [15:0]               nco_phase;
  logic signed [15:0]        nco_freq;
  logic [1:0]                due_valid;
  logic [3:0]                due_wait [2];
  logic signed [11:0]        due_phase [2];
  logic signed [5:0]         due_freq [2];
  logic                      write_slot;

  assign state_out = {write_slot,
                      due_freq[1], due_phase[1], due_wait[1], due_valid[1],
                      due_freq[0], due_phase[0], due_wait[0], due_valid[0],
                      nco_freq, nco_phase};

  // DUE CHECK
  // Each sample at the check stage counts the pending corrections down, and
  // one that has no wait left is taken into the update of that sample, one
  // stage later. The update itself is then a single three-input add (path
  // group nco).
  logic [1:0]                hit;
  logic [1:0]                step_hit;
  logic signed [11:0]        step_phase;
  logic signed [5:0]         step_freq;

  assign hit[0] = check_live && due_valid[0] && (due_wait[0] == 4'd0);
  assign hit[1] = check_live && due_valid[1] && (due_wait[1] == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      step_hit <= 2'b00;
    end else begin
      step_hit <= hit;
    end
  end

  always_ff @(posedge clk) begin
    if (hit[0]) begin
      step_phase <= due_phase[0];
      step_freq <= due_freq[0];
    end else if (hit[1]) begin
      step_phase <= due_phase[1];
      step_freq <= due_freq[1];
    end else begin
      step_phase <= 12'sd0;
      step_freq <= 6'sd0;
    end
  end

  // PHASE UPDATE
  logic signed [16:0]        freq_sum;
  logic signed [15:0]        freq_next;
  logic [15:0]               phase_step;

  assign freq_sum = 17'(nco_freq) + 17'(step_freq);

  always_comb begin
    if (freq_sum > 17'sd32767) begin
      freq_next = 16'sh7fff;
    end else if (freq_sum < -17'sd32768) begin
      freq_next = 16'sh8000;
    end else begin
      freq_next = freq_sum[15:0];
    end
  end

  // A cycle with an acquisition but no sample takes the second sum, so the
  // sample enable only selects at the end of the adders.
  logic [15:0]               phase_stepped;
  logic [15:0]               phase_acquired;

  assign phase_step = acquire ? acquire_phase : 16'(step_phase);
  assign phase_stepped = nco_phase + nco_freq + phase_step;
  assign phase_acquired = nco_phase + acquire_phase;

  always_ff @(posedge clk) begin
    if (state_init) begin
      nco_phase <= 16'd0;
      nco_freq <= init_freq;
    end else if (state_load) begin
      nco_phase <= state_in[15:0];
      nco_freq <= state_in[31:16];
    end else begin
      if (step_live) begin
        nco_phase <= phase_stepped;
        nco_freq <= freq_next;
      end else if (acquire) begin
        nco_phase <= phase_acquired;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_live) begin
      out_phase <= nco_phase;
      out_freq <= nco_freq;
    end
  end

  assign applied = step_live && (step_hit != 2'b00);
  assign applied_slot = step_hit[1];
  assign next_slot = write_slot;

  // CORRECTION SLOTS
  // Corrections take the slots in turn. The slot of the one before last has
  // always been applied by then, because strobes are at least seven samples
  // apart, and the record then does not depend on when a slot was freed.
  always_ff @(posedge clk) begin
    if (state_init) begin
      write_slot <= 1'b0;
    end else if (state_load) begin
      write_slot <= state_in[78];
    end else if (correction_write) begin
      write_slot <= !write_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (state_init) begin
        due_valid[slot] <= 1'b0;
        due_wait[slot] <= 4'd0;
        due_phase[slot] <= 12'sd0;
        due_freq[slot] <= 6'sd0;
      end else if (state_load) begin
        due_valid[slot] <= state_in[32+23*slot];
        due_wait[slot] <= state_in[33+23*slot +: 4];
        due_phase[slot] <= state_in[37+23*slot +: 12];
        due_freq[slot] <= state_in[49+23*slot +: 6];
      end else if (correction_write && (write_slot == slot[0])) begin
        due_valid[slot] <= 1'b1;
        due_wait[slot] <= correction_wait;
        due_phase[slot] <= correction_phase;
        due_freq[slot] <= correction_freq;
      end else if (check_live && due_valid[slot]) begin
        if (hit[slot]) begin
          due_valid[slot] <= 1'b0;
        end else begin
          due_wait[slot] <= due_wait[slot] - 4'd1;
        end
      end
    end
  end

  // CHECKS
  slot_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    correction_write |-> !due_valid[write_slot]);

  single_hit: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(hit[0] && hit[1]));

  acquire_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    acquire |-> (due_valid == 2'b00) && (step_hit == 2'b00) && !correction_write);

endmodule
