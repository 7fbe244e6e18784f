// Unit testbench of the lane's output beat FIFO.
module tb_out_fmt;
  import bdm_pkg::*;

  localparam int DEPTH = 32;
  localparam int RESERVE = 24;
  localparam int MAX_BEATS = 4096;

  logic clk = 1'b0;
  always #1 clk = !clk;

  // DUT PORTS
  logic             rst;
  logic             in_valid;
  logic             in_ready;
  logic [TAG_W-1:0] in_tag;
  logic [2:0]       in_bits;
  logic [1:0]       in_count;
  logic [23:0]      in_soft;
  logic [7:0]       in_status;
  logic             read_stop;
  logic             out_valid;
  logic             out_ready;
  beat_t            out_beat;

  bdm_out_fmt #(.DEPTH(DEPTH), .RESERVE(RESERVE)) dut (.*);

  // MODEL BEATS
  logic [40:0] vectors [MAX_BEATS + 1];
  int          total;
  int          sent;
  int          received;
  int          errors;
  int          fill;
  int          stalls;
  int          full_cycles;

  function automatic beat_t expected(int n);
    beat_t beat;
    {beat.tag, beat.bits, beat.count, beat.soft_values, beat.status} = vectors[n + 1];
    return beat;
  endfunction

  // DRIVER
  // Unused bit and soft positions are driven with noise, and the FIFO must deliver them as zero.
  task automatic drive(int n);
    beat_t beat;
    beat = expected(n);
    in_tag = beat.tag;
    in_count = beat.count;
    in_status = beat.status;
    in_bits = beat.bits;
    in_soft = beat.soft_values;
    for (int i = 0; i < 3; i++) begin
      if (i >= beat.count) begin
        in_bits[i] = 1'($urandom);
        in_soft[8*i +: 8] = 8'($urandom);
      end
    end
  endtask

  // CHECKER
  // Outputs are compared with the fill before this edge's transfers.
  always @(posedge clk) begin
    if (!rst) begin
      fill = sent - received;
      if (fill > DEPTH || fill < 0) begin
        $display("ERROR fill %0d out of range", fill);
        errors++;
      end
      if (read_stop !== (fill > DEPTH - RESERVE)) begin
        $display("ERROR read_stop %b at fill %0d", read_stop, fill);
        errors++;
      end
      if (in_ready !== (fill < DEPTH)) begin
        $display("ERROR in_ready %b at fill %0d", in_ready, fill);
        errors++;
      end
      if (out_valid !== (fill > 0)) begin
        $display("ERROR out_valid %b at fill %0d", out_valid, fill);
        errors++;
      end
      full_cycles += !in_ready;
      if (out_valid && out_ready) begin
        if (received >= total) begin
          $display("ERROR beat %0d delivered beyond the %0d sent", received, total);
          errors++;
        end else if (out_beat !== expected(received)) begin
          $display("ERROR beat %0d: got %h expected %h", received, out_beat, expected(received));
          errors++;
        end
        received++;
      end
      if (in_valid && in_ready) begin
        sent++;
      end
    end
  end

  // STIMULUS
  string vector_file;

  initial begin
    if (!$value$plusargs("beats=%s", vector_file)) vector_file = "build/seq/beat_vectors.hex";
    $readmemh(vector_file, vectors);
    total = int'(vectors[0]);
    if (total == 0 || total > MAX_BEATS) begin
      $fatal(1, "beat vector count %0d", total);
    end
    rst = 1'b1;
    in_valid = 1'b0;
    out_ready = 1'b0;
    sent = 0;
    received = 0;
    errors = 0;
    full_cycles = 0;
    repeat (4) @(posedge clk);
    #0.1 rst = 1'b0;

    // Phases: free flow, a stalled arbiter that fills the FIFO, then random both ways.
    fork
      begin
        int n;
        n = 0;
        while (n < total) begin
          #0.1;
          in_valid = ($urandom % 4) != 0;
          drive(n);
          @(posedge clk);
          if (in_valid && in_ready) begin
            n++;
          end
        end
        #0.1 in_valid = 1'b0;
      end
      begin
        repeat (200) begin
          #0.1 out_ready = 1'b1;
          @(posedge clk);
        end
        repeat (200) begin
          #0.1 out_ready = 1'b0;
          @(posedge clk);
        end
        while (received < total) begin
          #0.1 out_ready = ($urandom % 3) != 0;
          @(posedge clk);
        end
      end
    join

    repeat (8) @(posedge clk);
    if (received != total) begin
      $display("ERROR %0d of %0d beats delivered", received, total);
      errors++;
    end
    if (full_cycles == 0) begin
      $display("ERROR the FIFO never filled, so back-pressure went untested");
      errors++;
    end
    $display("beats %0d, cycles with the FIFO full %0d, errors %0d", total, full_cycles, errors);
    if (errors != 0) begin
      $fatal(1, "bdm_out_fmt FAILED");
    end
    $display("bdm_out_fmt PASSED");
    $finish;
  end

endmodule
