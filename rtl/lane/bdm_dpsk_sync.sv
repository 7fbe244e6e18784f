// EDR sync sequence correlator giving timing, frequency and phase at the rate switch.
module bdm_dpsk_sync (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               start,               // opens a window at sync_start
  input  logic [15:0]        sync_start,          // nominal reference symbol sample
  input  logic [7:0]         threshold,           // DPSK_THR
  input  logic               h_valid,
  input  logic               h_warm,
  input  logic [15:0]        h_index,
  input  logic signed [15:0] h_i,                 // differential product H
  input  logic signed [15:0] h_q,
  output logic               idle,
  output logic               done,                // results valid until the next start
  output logic               found,
  output logic [15:0]        result_start,
  output logic signed [4:0]  result_offset,
  output logic [14:0]        result_peak,
  output logic signed [15:0] result_freq
);

  localparam int WINDOW = 8;
  localparam int LAST = 88;                       // ten symbols plus the window
  localparam int ACC_W = 14;
  localparam int CORDIC_W = 15;
  localparam int ITERATIONS = 12;

  // Phase step of sync symbol m (1 .. 10), in 1/8 cycle, all odd
  localparam logic [2:0] STEP [1:10] = '{3'd3, 3'd5, 3'd3, 3'd5, 3'd3, 3'd5, 3'd7, 3'd3, 3'd3, 3'd1};

  localparam logic [15:0] ATAN [ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163, 16'd81, 16'd41, 16'd20, 16'd10, 16'd5
  };

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    LOAD,
    ITERATE,
    FINISH
  } state_t;

  state_t                    state;

  // CLOCK GATE
  logic                      gclk;

  bdm_clock_gate u_cg (
    .clk        (clk),
    .enable     (start || (state != IDLE) || done || rst),
    .test_enable(scan_en),
    .gated_clk  (gclk)
  );

  // WINDOW
  logic [15:0]               origin;
  logic [7:0]                limit;
  logic [15:0]               h_offset;
  logic                      h_take;

  always_ff @(posedge gclk) begin
    if (start) begin
      origin <= sync_start;
      limit <= threshold;
    end
  end

  assign h_offset = h_index - origin;
  assign h_take = (state == COLLECT) && h_valid && !h_warm && (h_offset <= 16'(LAST));

  // STAGE 1: ROUNDED PRODUCT
  logic                      s1_take;
  logic [6:0]                s1_offset;
  logic signed [9:0]         s1_h_i;
  logic signed [9:0]         s1_h_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      s1_take <= 1'b0;
    end else begin
      s1_take <= h_take;
    end
    s1_offset <= h_offset[6:0];
    s1_h_i <= 10'((17'(h_i) + 17'sd64) >>> 7);
    s1_h_q <= 10'((17'(h_q) + 17'sd64) >>> 7);
  end

  // STAGE 2: SUM AND DIFFERENCE
  logic                      s2_take;
  logic [6:0]                s2_offset;
  logic signed [10:0]        s2_total;
  logic signed [10:0]        s2_difference;

  always_ff @(posedge gclk) begin
    if (rst) begin
      s2_take <= 1'b0;
    end else begin
      s2_take <= s1_take;
    end
    s2_offset <= s1_offset;
    s2_total <= 11'(s1_h_i) + 11'(s1_h_q);
    s2_difference <= 11'(s1_h_i) - 11'(s1_h_q);
  end

  // STAGE 3: ACCUMULATORS
  // Offset d = 8 j + r feeds the hypotheses tau = d - 8 m of symbols m = 1 .. 10.
  // Hypotheses tau = 1 .. 8 sit in ring p and tau = -8 .. -1 in ring n, each at
  // position r = tau mod 8, and both rings turn once per sample, so their first
  // entries always belong to the current d. tau = 0 has its own accumulator.
  function automatic logic [2*ACC_W-1:0] weighted(input logic signed [10:0] total,
                                                  input logic signed [10:0] difference,
                                                  input logic [2:0] step);
    logic signed [ACC_W-1:0] term_i;
    logic signed [ACC_W-1:0] term_q;
    case (step[2:1])
      2'd0: begin
        term_i = ACC_W'(total);
        term_q = -ACC_W'(difference);
      end
      2'd1: begin
        term_i = -ACC_W'(difference);
        term_q = -ACC_W'(total);
      end
      2'd2: begin
        term_i = -ACC_W'(total);
        term_q = ACC_W'(difference);
      end
      default: begin
        term_i = ACC_W'(difference);
        term_q = ACC_W'(total);
      end
    endcase
    return {term_q, term_i};
  endfunction

  function automatic logic [2:0] step_of(input logic signed [5:0] symbol);
    logic [2:0] code;
    code = 3'd1;
    for (int m = 1; m <= 10; m++) begin
      if (symbol == 6'(m)) begin
        code = STEP[m];
      end
    end
    return code;
  endfunction

  logic signed [ACC_W-1:0]   p_i [8];
  logic signed [ACC_W-1:0]   p_q [8];
  logic signed [ACC_W-1:0]   n_i [8];
  logic signed [ACC_W-1:0]   n_q [8];
  logic signed [ACC_W-1:0]   zero_i;
  logic signed [ACC_W-1:0]   zero_q;

  logic [2:0]                residue;
  logic signed [5:0]         block;
  logic signed [5:0]         p_symbol;
  logic signed [5:0]         n_symbol;
  logic                      p_use;
  logic                      n_use;
  logic                      zero_use;
  logic [2*ACC_W-1:0]        p_term;
  logic [2*ACC_W-1:0]        n_term;
  logic [2*ACC_W-1:0]        zero_term;
  logic signed [ACC_W-1:0]   p_next_i;
  logic signed [ACC_W-1:0]   p_next_q;
  logic signed [ACC_W-1:0]   n_next_i;
  logic signed [ACC_W-1:0]   n_next_q;
  logic signed [ACC_W-1:0]   zero_next_i;
  logic signed [ACC_W-1:0]   zero_next_q;

  assign residue = s2_offset[2:0];
  assign block = 6'(s2_offset[6:3]);
  assign p_symbol = (residue == 3'd0) ? block - 6'sd1 : block;
  assign n_symbol = block + 6'sd1;
  assign p_use = (p_symbol >= 6'sd1) && (p_symbol <= 6'sd10);
  assign n_use = (n_symbol <= 6'sd10);
  assign zero_use = (residue == 3'd0) && (block >= 6'sd1) && (block <= 6'sd10);

  assign p_term = weighted(s2_total, s2_difference, step_of(p_symbol));
  assign n_term = weighted(s2_total, s2_difference, step_of(n_symbol));
  assign zero_term = weighted(s2_total, s2_difference, step_of(block));

  // The first term of a hypothesis replaces what its entry held.
  assign p_next_i = ((p_symbol == 6'sd1) ? '0 : p_i[0]) + p_term[ACC_W-1:0];
  assign p_next_q = ((p_symbol == 6'sd1) ? '0 : p_q[0]) + p_term[2*ACC_W-1:ACC_W];
  assign n_next_i = ((n_symbol == 6'sd1) ? '0 : n_i[0]) + n_term[ACC_W-1:0];
  assign n_next_q = ((n_symbol == 6'sd1) ? '0 : n_q[0]) + n_term[2*ACC_W-1:ACC_W];
  assign zero_next_i = ((block == 6'sd1) ? '0 : zero_i) + zero_term[ACC_W-1:0];
  assign zero_next_q = ((block == 6'sd1) ? '0 : zero_q) + zero_term[2*ACC_W-1:ACC_W];

  always_ff @(posedge gclk) begin
    if (s2_take) begin
      for (int k = 0; k < 7; k++) begin
        p_i[k] <= p_i[k+1];
        p_q[k] <= p_q[k+1];
        n_i[k] <= n_i[k+1];
        n_q[k] <= n_q[k+1];
      end
      p_i[7] <= p_use ? p_next_i : p_i[0];
      p_q[7] <= p_use ? p_next_q : p_q[0];
      n_i[7] <= n_use ? n_next_i : n_i[0];
      n_q[7] <= n_use ? n_next_q : n_q[0];
      if (zero_use) begin
        zero_i <= zero_next_i;
        zero_q <= zero_next_q;
      end
    end
  end

  // A hypothesis is complete with its tenth symbol, at d = tau + 80.
  logic                      s3_complete;
  logic signed [4:0]         s3_offset;
  logic signed [ACC_W-1:0]   s3_i;
  logic signed [ACC_W-1:0]   s3_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      s3_complete <= 1'b0;
    end else begin
      s3_complete <= s2_take && (s2_offset >= 7'(LAST - 2 * WINDOW));
    end
    s3_offset <= 5'(s2_offset - 7'(LAST - WINDOW));
    if (n_symbol == 6'sd10) begin
      s3_i <= n_next_i;
      s3_q <= n_next_q;
    end else if (zero_use && (block == 6'sd10)) begin
      s3_i <= zero_next_i;
      s3_q <= zero_next_q;
    end else begin
      s3_i <= p_next_i;
      s3_q <= p_next_q;
    end
  end

  // STAGE 4 AND 5: MAGNITUDE
  logic                      s4_complete;
  logic signed [4:0]         s4_offset;
  logic signed [ACC_W-1:0]   s4_i;
  logic signed [ACC_W-1:0]   s4_q;
  logic [ACC_W-1:0]          s4_large;
  logic [ACC_W-1:0]          s4_small;
  logic [ACC_W-1:0]          s3_abs_i;
  logic [ACC_W-1:0]          s3_abs_q;

  assign s3_abs_i = s3_i[ACC_W-1] ? ACC_W'(-s3_i) : ACC_W'(s3_i);
  assign s3_abs_q = s3_q[ACC_W-1] ? ACC_W'(-s3_q) : ACC_W'(s3_q);

  always_ff @(posedge gclk) begin
    if (rst) begin
      s4_complete <= 1'b0;
    end else begin
      s4_complete <= s3_complete;
    end
    s4_offset <= s3_offset;
    s4_i <= s3_i;
    s4_q <= s3_q;
    s4_large <= (s3_abs_i > s3_abs_q) ? s3_abs_i : s3_abs_q;
    s4_small <= (s3_abs_i > s3_abs_q) ? s3_abs_q : s3_abs_i;
  end

  logic                      s5_complete;
  logic signed [4:0]         s5_offset;
  logic signed [ACC_W-1:0]   s5_i;
  logic signed [ACC_W-1:0]   s5_q;
  logic [14:0]               s5_magnitude;

  always_ff @(posedge gclk) begin
    if (rst) begin
      s5_complete <= 1'b0;
    end else begin
      s5_complete <= s4_complete;
    end
    s5_offset <= s4_offset;
    s5_i <= s4_i;
    s5_q <= s4_q;
    s5_magnitude <= 15'(s4_large) + 15'((15'(s4_small) + 15'd1) >> 1);
  end

  // PEAK
  // The first hypothesis always loads, later ones only when strictly larger.
  logic [14:0]               best_magnitude;
  logic signed [4:0]         best_offset;
  logic signed [ACC_W-1:0]   best_i;
  logic signed [ACC_W-1:0]   best_q;
  logic                      last_done;

  always_ff @(posedge gclk) begin
    if (s5_complete && ((s5_offset == -5'sd8) || (s5_magnitude > best_magnitude))) begin
      best_magnitude <= s5_magnitude;
      best_offset <= s5_offset;
      best_i <= s5_i;
      best_q <= s5_q;
    end
  end

  assign last_done = s5_complete && (s5_offset == 5'sd8);

  // ANGLE OF THE PEAK
  // One CORDIC iteration per cycle. The angle is eight times the frequency
  // per sample.
  logic [3:0]                iteration;
  logic signed [CORDIC_W-1:0] cordic_x;
  logic signed [CORDIC_W-1:0] cordic_y;
  logic [15:0]               cordic_z;
  logic signed [CORDIC_W-1:0] source_i;
  logic signed [CORDIC_W-1:0] source_q;

  assign source_i = CORDIC_W'(best_i);
  assign source_q = CORDIC_W'(best_q);

  logic signed [CORDIC_W-1:0] shifted_x;
  logic signed [CORDIC_W-1:0] shifted_y;

  assign shifted_x = cordic_x >>> iteration;
  assign shifted_y = cordic_y >>> iteration;

  // Arctangent of the iteration, zero for the four spare codes
  logic [15:0]               atan_step;

  always_comb begin
    atan_step = 16'd0;
    for (int i = 0; i < ITERATIONS; i++)
      if (32'(iteration) == i) atan_step = ATAN[i];
  end

  always_ff @(posedge gclk) begin
    if (state == LOAD) begin
      if (source_i >= 0) begin
        cordic_x <= source_i;
        cordic_y <= source_q;
        cordic_z <= 16'd0;
      end else if (source_q >= 0) begin
        cordic_x <= source_q;
        cordic_y <= -source_i;
        cordic_z <= 16'd16384;
      end else begin
        cordic_x <= -source_q;
        cordic_y <= source_i;
        cordic_z <= 16'd49152;
      end
    end else if (state == ITERATE) begin
      if (cordic_y >= 0) begin
        cordic_x <= cordic_x + shifted_y;
        cordic_y <= cordic_y - shifted_x;
        cordic_z <= cordic_z + atan_step;
      end else begin
        cordic_x <= cordic_x - shifted_y;
        cordic_y <= cordic_y + shifted_x;
        cordic_z <= cordic_z - atan_step;
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= IDLE;
    end else if (start) begin
      state <= COLLECT;
    end else begin
      case (state)
        COLLECT: begin
          if (last_done) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= ITERATE;
        end
        ITERATE: begin
          if (iteration == 4'(ITERATIONS - 1)) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (state == ITERATE) begin
      iteration <= iteration + 4'd1;
    end else begin
      iteration <= 4'd0;
    end
  end

  // RESULTS
  logic signed [15:0]        freq_round;

  assign freq_round = 16'(($signed(cordic_z) + 17'sd4) >>> 3);

  always_ff @(posedge gclk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= (state == FINISH) && !start;
    end
  end

  always_ff @(posedge gclk) begin
    if (state == FINISH) begin
      found <= best_magnitude >= {4'd0, limit, 3'd0};
      result_start <= origin + 16'(best_offset);
      result_offset <= best_offset;
      result_peak <= best_magnitude;
      result_freq <= freq_round;
    end
  end

  assign idle = (state == IDLE) && !s1_take && !s2_take && !s3_complete && !s4_complete && !s5_complete;

  // CHECKS
  // The lane delivers the window without gaps, which the rings rely on.
  logic [15:0]               h_expected;

  always_ff @(posedge gclk) begin
    if (start) begin
      h_expected <= 16'd0;
    end else if (h_take) begin
      h_expected <= h_offset + 16'd1;
    end
  end

  h_in_order: assert property (@(posedge gclk) disable iff (rst !== 1'b0)
    h_take |-> h_offset == h_expected);

endmodule
