package mce_pkg;

  // slice count: 8 as planned, 4 accepted
  localparam int NUM_SLICES = 8;
  localparam int BANKS_PER_SLICE = 8 / NUM_SLICES;
  localparam int NUM_BANKS = 8;

  // block frame
  localparam int FRAME_CYCLES = 4096;
  localparam int STAGGER_CYCLES = FRAME_CYCLES / NUM_SLICES;

  // Sobol stride: x(n + 4N) = x(n) ^ v[a-1] ^ v[a+t]
  localparam int STRIDE_BIT = $clog2(4 * NUM_SLICES);
  localparam logic [31:0] LAST_ROUND = (32'd1 << (32 - STRIDE_BIT)) - 32'd1;

  // cycles from a block's front-end start to its back-end start
  localparam int BACK_END_DELAY = 4150;

  // crossbar
  localparam int READ_CREDITS = 4;

  // result entries in the reducer
  localparam int RESULT_ENTRIES = 4;

  // table codes on tbl_table
  localparam logic [2:0] TABLE_STATE = 3'd0;
  localparam logic [2:0] TABLE_COEF = 3'd1;
  localparam logic [2:0] TABLE_WEIGHT = 3'd2;
  localparam logic [2:0] TABLE_BANK0 = 3'd3;
  localparam logic [2:0] TABLE_BANK1 = 3'd4;
  localparam logic [2:0] TABLE_MONITOR = 3'd5;

  // block word indices on dsp_addr
  localparam logic [3:0] WORD_V0 = 4'd0;
  localparam logic [3:0] WORD_X0 = 4'd1;
  localparam logic [3:0] WORD_KDT = 4'd2;
  localparam logic [3:0] WORD_THETA = 4'd3;
  localparam logic [3:0] WORD_XI = 4'd4;
  localparam logic [3:0] WORD_RDT = 4'd5;
  localparam logic [3:0] WORD_HDT = 4'd6;
  localparam logic [3:0] WORD_RHO = 4'd7;
  localparam logic [3:0] WORD_RHOC = 4'd8;
  localparam logic [3:0] WORD_STRIKE = 4'd9;
  localparam logic [3:0] WORD_BARRIER = 4'd10;
  localparam logic [3:0] WORD_ROUND = 4'd11;
  localparam logic [3:0] WORD_CONTROL = 4'd15;

  // sum fields on acc_field
  localparam logic [2:0] FIELD_EURO = 3'd0;
  localparam logic [2:0] FIELD_ASIAN = 3'd1;
  localparam logic [2:0] FIELD_BARRIER = 3'd2;
  localparam logic [2:0] FIELD_DELTA = 3'd3;
  localparam logic [2:0] FIELD_VEGA = 3'd4;
  localparam logic [2:0] FIELD_VALID = 3'd5;
  localparam logic [2:0] FIELD_INVALID = 3'd6;

  // result status
  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [3:0] STATUS_ZERO_ROUNDS = 4'd1;
  localparam logic [3:0] STATUS_NO_STATE = 4'd2;
  localparam logic [3:0] STATUS_ROUND_LIMIT = 4'd3;

  // job parameters of one block, FP32
  typedef struct packed {
    logic [31:0] v0;
    logic [31:0] x0;
    logic [31:0] kdt;
    logic [31:0] theta;
    logic [31:0] xi;
    logic [31:0] rdt;
    logic [31:0] hdt;
    logic [31:0] rho;
    logic [31:0] rhoc;
    logic [31:0] strike;
    logic [31:0] barrier;
  } job_params_t;

endpackage
