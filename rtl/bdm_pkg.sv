// Shared constants and configuration types of the Bluetooth demodulator.
package bdm_pkg;

  // FORMATS
  localparam int SAMPLE_W = 12;               // I and Q, two's complement
  localparam int PHASE_W = 16;                // unsigned fraction of a cycle
  localparam int SOFT_W = 8;
  localparam int GAIN_W = 3;                  // AGC shift code stored with each sample

  // LANE AND CONTEXTS
  localparam int CTX_PER_LANE = 4;
  localparam int CTX_IDX_W = 2;
  localparam int TAG_W = 4;
  localparam int BUF_SAMPLES = 256;           // history per context
  localparam int WARMUP_SAMPLES = 32;         // refill of recomputable delay lines
  localparam int PROTECT_SAMPLES = 32;        // kept before the oldest needed sample
  localparam int READY_LIMIT = 224;           // unread samples at which chan_ready falls
  localparam int CARRIER_DELAY = 12;          // samples from a correction's sample to the one it first rotates
  localparam int RECORD_WORDS = 10;           // context SRAM words per context (three lanes)
  localparam int INDEX_W = 16;                // context sample index, wrapping

  // MODES
  localparam logic [2:0] MODE_BR = 3'd0;
  localparam logic [2:0] MODE_EDR2 = 3'd1;
  localparam logic [2:0] MODE_EDR3 = 3'd2;
  localparam logic [2:0] MODE_LE1M = 3'd3;
  localparam logic [2:0] MODE_LE2M = 3'd4;

  // STATUS BITS OF AN OUTPUT BEAT
  localparam int ST_SOP = 0;
  localparam int ST_EOP = 1;
  localparam int ST_DPSK = 2;
  localparam int ST_RATE_SWITCH = 3;
  localparam int ST_BASIC_RATE = 4;
  localparam int ST_SYNC_LOSS = 5;
  localparam int ST_LENGTH_END = 6;
  localparam int ST_LE = 7;

  // CONTEXT CONFIGURATION, STATIC WHILE ENABLED
  typedef struct packed {
    logic [2:0] mode;
    logic [TAG_W-1:0] tag;
    logic [7:0] sync_thr;
    logic [7:0] dpsk_thr;
    logic [7:0] pre_thr;
    logic [7:0] eop_thr;
    logic [15:0] max_len;
    logic [63:0] sync_word;
  } ctx_cfg_t;

  // COEFFICIENT SETS: nine taps each, centre tap last, 1.0 = 256
  localparam int COEF_W = 10;
  localparam int COEF_TAPS = 9;
  typedef logic [COEF_TAPS-1:0][COEF_W-1:0] coef_set_t;   // tap i in [i], two's complement

  // CONFIGURATION RING
  localparam int RING_HOP_BYTE = 0;           // byte positions in a frame
  localparam int RING_CMD_BYTE = 1;
  localparam int RING_ADDR_BYTE = 2;
  localparam int RING_DATA_BYTE = 3;
  localparam int RING_CMD_WRITE = 7;          // bits of the command byte
  localparam int RING_CMD_READ = 6;
  localparam int RING_CMD_ACK = 5;
  localparam int RING_CMD_REFUSED = 4;
  localparam int RING_NODE_LATENCY = 3;       // ring_clk cycles per node

  // REGISTER MAP
  localparam int CTX_BLOCK = 32;              // address stride of a context
  localparam logic [4:0] REG_CTL = 5'h00;
  localparam logic [4:0] REG_TAG = 5'h01;
  localparam logic [4:0] REG_SYNC_THR = 5'h02;
  localparam logic [4:0] REG_DPSK_THR = 5'h03;
  localparam logic [4:0] REG_PRE_THR = 5'h04;
  localparam logic [4:0] REG_EOP_THR = 5'h05;
  localparam logic [4:0] REG_MAXLEN_LO = 5'h06;
  localparam logic [4:0] REG_MAXLEN_HI = 5'h07;
  localparam logic [4:0] REG_SYNC0 = 5'h08;
  localparam logic [4:0] REG_STATE = 5'h10;
  localparam logic [11:0] LANE_BASE = 12'h200;
  localparam int LANE_BLOCK = 16;
  localparam logic [3:0] REG_DROPS = 4'h0;
  localparam logic [11:0] COEF_BASE = 12'h300;
  localparam int COEF_SET_BLOCK = 32;

  // OUTPUT BEAT
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [2:0] bits;
    logic [1:0] count;
    logic [23:0] soft_values;                 // bit i in [8i+7:8i]
    logic [7:0] status;
  } beat_t;

endpackage
