// Output beat FIFO of one lane, between the sequencer and the output arbiter.
module bdm_out_fmt
  import bdm_pkg::*;
#(
  parameter int DEPTH = 32,                 // beats, a power of two
  parameter int RESERVE = 24                // free beats the read side keeps for beats in flight
) (
  input  logic             clk,
  input  logic             rst,

  // SEQUENCER
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [2:0]       in_bits,
  input  logic [1:0]       in_count,
  input  logic [23:0]      in_soft,
  input  logic [7:0]       in_status,
  output logic             read_stop,       // the lane must not start another sample

  // OUTPUT ARBITER
  output logic             out_valid,
  input  logic             out_ready,
  output beat_t            out_beat
);

  localparam int PTR_W = $clog2(DEPTH);

  beat_t            store [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   fill;
  logic             push;
  logic             pop;
  beat_t            in_beat;

  // BEAT FIELDS
  // Unused bit and soft positions are cleared here, so the port carries zeros whatever the slicer left.
  always_comb begin
    in_beat.tag = in_tag;
    in_beat.count = in_count;
    in_beat.status = in_status;
    for (int i = 0; i < 3; i++) begin
      in_beat.bits[i] = (i < in_count) ? in_bits[i] : 1'b0;
      in_beat.soft_values[8*i +: 8] = (i < in_count) ? in_soft[8*i +: 8] : 8'd0;
    end
  end

  // HANDSHAKES
  assign in_ready = fill != DEPTH[PTR_W:0];
  assign push = in_valid && in_ready;
  assign out_valid = fill != '0;
  assign pop = out_valid && out_ready;
  assign out_beat = store[read_ptr];
  assign read_stop = fill > (PTR_W + 1)'(DEPTH - RESERVE);

  // STORE
  always_ff @(posedge clk) begin
    if (push) begin
      store[write_ptr] <= in_beat;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (push && !pop) begin
        fill <= fill + 1'b1;
      end else if (pop && !push) begin
        fill <= fill - 1'b1;
      end
    end
  end

endmodule
