package avg_pkg;

  // stream geometry
  localparam int BINS = 2048;
  localparam int BEATS = 1024;
  localparam int ASCAN_CYCLES = 1040;

  // schedule, in cycles after the first beat is on the port
  localparam int T_SUM_DUE = 1030;
  localparam int T_REPLAY_START = 1062;
  localparam int T_ROT_LOAD = 1074;
  localparam int T_ROT_OUT = 1078;
  localparam int T_OUT = 1086;

  localparam int CTX_QUEUE_DEPTH = 4;
  localparam int MAX_REPEATS = 16;

  // widths
  localparam int SUM_W = 44;
  localparam int TRIG_W = 18;
  localparam int ROT_W = 17;
  localparam int POWER_W = 32;
  localparam int COH_W = 21;
  localparam int INC_W = 22;

  // per-A-scan context, formed by the input stage at the first beat
  typedef struct packed {
    logic        phase_ref;
    logic        first_repeat;
    logic        last_repeat;
    logic [3:0]  repeat_index;
    logic        set;
    logic        framing;
    logic [10:0] window_first;
    logic [10:0] window_last;
    logic [3:0]  floor_shift;
    logic [3:0]  power_shift;
  } ctx_t;

  // register map, byte addresses
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CTRL = 14'h0004;
  localparam logic [13:0] ADDR_STATUS = 14'h0008;
  localparam logic [13:0] ADDR_WINDOW = 14'h000C;
  localparam logic [13:0] ADDR_SHIFTS = 14'h0010;
  localparam logic [13:0] ADDR_LOG_NEXT = 14'h0014;
  localparam logic [13:0] ADDR_FLOOR_BASE = 14'h1000;
  localparam logic [13:0] ADDR_LOG_BASE = 14'h2000;

  localparam logic [15:0] ID_CODE = 16'hA5C7;

  // STATUS bits
  localparam int ST_FRAMING = 0;
  localparam int ST_REPEAT_OVERFLOW = 1;
  localparam int ST_INCOH_SAT = 2;
  localparam int ST_QUEUE_OVERFLOW = 3;

endpackage
