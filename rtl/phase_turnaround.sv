module phase_turnaround
  import avg_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_enable,

  input  logic                     due_valid,
  input  ctx_t                     due_ctx,
  input  logic signed [SUM_W-1:0]  sum_re,
  input  logic signed [SUM_W-1:0]  sum_im,

  output logic                     replay_start,
  output logic                     replay_set,
  output logic                     rot_load,
  output logic signed [TRIG_W-1:0] rot_cos,
  output logic signed [TRIG_W-1:0] rot_sin,
  output ctx_t                     rot_ctx,

  input  logic                     lg_req,
  input  logic [8:0]               lg_addr,
  output logic                     lg_ack,
  output logic [31:0]              lg_rdata,
  output logic [7:0]               log_next
);

  // stage s holds its A-scan in cycle T_SUM_DUE + s
  localparam int STAGES = T_ROT_LOAD - T_SUM_DUE;
  localparam int COARSE_STAGE = 2;
  localparam int NORM_STAGE = 3;
  localparam int VECTOR_STAGE = 4;
  localparam int ADD_STAGE = VECTOR_STAGE + 16;
  localparam int LOG_STAGE = ADD_STAGE + 1;
  localparam int REPLAY_STAGE = T_REPLAY_START - T_SUM_DUE;
  localparam int ROTATE_STAGE = STAGES - 17;

  // valid chain and stage clocks
  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_input_valid;
  logic [STAGES:1] stage_enable;
  logic [STAGES:1] stage_clk;
  logic            phase_clear;

  assign stage_input_valid = {stage_valid[STAGES-1:1], due_valid};

  always_ff @(posedge clk)
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= stage_input_valid;

  for (genvar s = 1; s <= STAGES; s++) begin : g_gate
    if (s == LOG_STAGE) begin : g_phase
      assign stage_enable[s] = stage_input_valid[s] | phase_clear | rst;
    end else begin : g_plain
      assign stage_enable[s] = stage_input_valid[s] | rst;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[s])
    );
  end

  // context handed to the averager
  typedef struct packed {
    logic       last_repeat;
    logic [3:0] repeat_index;
    logic [3:0] power_shift;
  } handoff_t;

  for (genvar s = 1; s <= STAGES; s++) begin : g_context
    handoff_t handoff;
    handoff_t handoff_in;
    logic     first_repeat;
    logic     first_repeat_in;

    if (s == 1) begin : g_in
      assign handoff_in = '{due_ctx.last_repeat, due_ctx.repeat_index, due_ctx.power_shift};
      assign first_repeat_in = due_ctx.first_repeat;
    end else begin : g_in
      assign handoff_in = g_context[s-1].handoff;
      assign first_repeat_in = g_context[s-1].first_repeat;
    end

    always_ff @(posedge stage_clk[s])
      handoff <= handoff_in;

    // The phase-add stage keeps its reference flags ungated and qualified by
    // valid, so that phase_clear, which also opens the phase register's gate,
    // falls as soon as its A-scan has passed.
    if (s == ADD_STAGE) begin : g_first
      always_ff @(posedge clk)
        first_repeat <= !rst && stage_input_valid[s] && first_repeat_in;
    end else begin : g_first
      always_ff @(posedge stage_clk[s])
        first_repeat <= first_repeat_in;
    end
  end

  // context for the log entry
  for (genvar s = 1; s <= LOG_STAGE; s++) begin : g_log_context
    logic phase_ref;
    logic phase_ref_in;
    logic framing;
    logic framing_in;

    if (s == 1) begin : g_in
      assign phase_ref_in = due_ctx.phase_ref;
      assign framing_in = due_ctx.framing;
    end else begin : g_in
      assign phase_ref_in = g_log_context[s-1].phase_ref;
      assign framing_in = g_log_context[s-1].framing;
    end

    always_ff @(posedge stage_clk[s])
      framing <= framing_in;

    if (s == ADD_STAGE) begin : g_reference
      always_ff @(posedge clk)
        phase_ref <= !rst && stage_input_valid[s] && phase_ref_in;
    end else begin : g_reference
      always_ff @(posedge stage_clk[s])
        phase_ref <= phase_ref_in;
    end
  end

  // replay set
  for (genvar s = 1; s <= REPLAY_STAGE; s++) begin : g_set
    logic set;

    if (s == 1) begin : g_in
      always_ff @(posedge stage_clk[s])
        set <= due_ctx.set;
    end else begin : g_in
      always_ff @(posedge stage_clk[s])
        set <= g_set[s-1].set;
    end
  end

  // sum capture
  logic signed [SUM_W-1:0] sum_x;
  logic signed [SUM_W-1:0] sum_y;

  always_ff @(posedge stage_clk[1]) begin
    sum_x <= sum_re;
    sum_y <= sum_im;
  end

  // normalization shift, eight-bit steps first
  logic [31:0]             sign_change;
  logic [15:0]             search_16;
  logic [1:0]              coarse_shift;
  logic signed [SUM_W-1:0] x_by_16;
  logic signed [SUM_W-1:0] y_by_16;
  logic signed [SUM_W-1:0] x_by_8;
  logic signed [SUM_W-1:0] y_by_8;

  // bit e is set when a shift of e - 1 leaves either sum outside 16 bits
  always_comb begin
    sign_change = '0;
    sign_change[0] = 1'b1;
    for (int j = 1; j <= 28; j++)
      sign_change[j] = (sum_x[j+14] ^ sum_x[SUM_W-1]) | (sum_y[j+14] ^ sum_y[SUM_W-1]);
  end

  // the shift is the index of the highest bit set
  assign coarse_shift[1] = |sign_change[31:16];
  assign search_16 = coarse_shift[1] ? sign_change[31:16] : sign_change[15:0];
  assign coarse_shift[0] = |search_16[15:8];

  assign x_by_16 = coarse_shift[1] ? sum_x >>> 16 : sum_x;
  assign y_by_16 = coarse_shift[1] ? sum_y >>> 16 : sum_y;
  assign x_by_8 = coarse_shift[0] ? x_by_16 >>> 8 : x_by_16;
  assign y_by_8 = coarse_shift[0] ? y_by_16 >>> 8 : y_by_16;

  // at most seven more places, so 23 bits of each sum are kept
  logic [22:0] coarse_x;
  logic [22:0] coarse_y;
  logic [7:0]  coarse_search;
  logic [1:0]  coarse_exponent;

  always_ff @(posedge stage_clk[COARSE_STAGE]) begin
    coarse_x <= x_by_8[22:0];
    coarse_y <= y_by_8[22:0];
    coarse_search <= coarse_shift[0] ? search_16[15:8] : search_16[7:0];
    coarse_exponent <= coarse_shift;
  end

  logic [3:0]  search_4;
  logic [2:0]  fine_shift;
  logic [22:0] x_fine;
  logic [22:0] y_fine;

  assign fine_shift[2] = |coarse_search[7:4];
  assign search_4 = fine_shift[2] ? coarse_search[7:4] : coarse_search[3:0];
  assign fine_shift[1] = |search_4[3:2];
  assign fine_shift[0] = fine_shift[1] ? search_4[3] : search_4[1];
  assign x_fine = coarse_x >> fine_shift;
  assign y_fine = coarse_y >> fine_shift;

  logic signed [15:0] norm_x;
  logic signed [15:0] norm_y;
  logic               reference;

  // a phase reference A-scan takes a zero sum
  assign reference = g_log_context[NORM_STAGE-1].phase_ref;

  always_ff @(posedge stage_clk[NORM_STAGE]) begin
    norm_x <= reference ? '0 : x_fine[15:0];
    norm_y <= reference ? '0 : y_fine[15:0];
  end

  for (genvar s = NORM_STAGE; s <= ADD_STAGE; s++) begin : g_exponent
    logic [4:0] exponent;

    if (s == NORM_STAGE) begin : g_in
      always_ff @(posedge stage_clk[s])
        exponent <= reference ? '0 : {coarse_exponent, fine_shift};
    end else begin : g_in
      always_ff @(posedge stage_clk[s])
        exponent <= g_exponent[s-1].exponent;
    end
  end

  // arctangent and magnitude
  logic signed [19:0] vector_x;
  logic [17:0]        vector_z;

  cordic_vectoring u_vectoring (
    .stage_clk (stage_clk[ADD_STAGE:VECTOR_STAGE]),
    .x_in      (norm_x),
    .y_in      (norm_y),
    .x_out     (vector_x),
    .z_out     (vector_z)
  );

  // phase step, zero when the sum was zero
  logic        correlated;
  logic [15:0] step;

  assign correlated = |vector_x;
  assign step = correlated ? vector_z[17:2] + {15'd0, vector_z[1]} : '0;

  // running phase, clear before add
  logic [15:0] running_phase;

  assign phase_clear = g_log_context[ADD_STAGE].phase_ref;

  always_ff @(posedge stage_clk[LOG_STAGE])
    if (rst || phase_clear)
      running_phase <= '0;
    else
      running_phase <= running_phase + step;

  // log entry
  logic [15:0] entry_step;
  logic [16:0] entry_magnitude;
  logic [4:0]  entry_exponent;
  logic        log_write;
  logic [63:0] log_wdata;

  always_ff @(posedge stage_clk[LOG_STAGE]) begin
    entry_step <= step;
    entry_magnitude <= vector_x[18:2];
    entry_exponent <= g_exponent[ADD_STAGE].exponent;
  end

  assign log_write = stage_valid[LOG_STAGE];
  assign log_wdata = {
    2'b00,
    g_log_context[LOG_STAGE].framing,
    g_context[LOG_STAGE].handoff.repeat_index,
    g_context[LOG_STAGE].handoff.last_repeat,
    g_context[LOG_STAGE].first_repeat,
    g_log_context[LOG_STAGE].phase_ref,
    entry_exponent,
    entry_magnitude,
    entry_step,
    running_phase
  };

  always_ff @(posedge stage_clk[LOG_STAGE+1])
    if (rst)
      log_next <= '0;
    else
      log_next <= log_next + 8'd1;

  // phase waits here for its slot before the cosine and sine
  for (genvar s = LOG_STAGE + 1; s <= ROTATE_STAGE; s++) begin : g_phase_delay
    logic [15:0] phase;

    if (s == LOG_STAGE + 1) begin : g_in
      always_ff @(posedge stage_clk[s])
        phase <= running_phase;
    end else begin : g_in
      always_ff @(posedge stage_clk[s])
        phase <= g_phase_delay[s-1].phase;
    end
  end

  cordic_rotation u_rotation (
    .stage_clk (stage_clk[STAGES:ROTATE_STAGE+1]),
    .phase     (g_phase_delay[ROTATE_STAGE].phase),
    .cosine    (rot_cos),
    .sine      (rot_sin)
  );

  // hand-offs
  assign replay_start = stage_valid[REPLAY_STAGE];
  assign replay_set = g_set[REPLAY_STAGE].set;
  assign rot_load = stage_valid[STAGES];

  always_comb begin
    rot_ctx = '0;
    rot_ctx.first_repeat = g_context[STAGES].first_repeat;
    rot_ctx.last_repeat = g_context[STAGES].handoff.last_repeat;
    rot_ctx.repeat_index = g_context[STAGES].handoff.repeat_index;
    rot_ctx.power_shift = g_context[STAGES].handoff.power_shift;
  end

  // register-file reads, which wait for a cycle without a log write
  logic       read_pending;
  logic       read_issue;
  logic       read_done;
  logic [8:0] read_addr;
  logic       read_addr_clk;
  logic       read_data_clk;
  logic [63:0] log_rdata;

  assign read_issue = read_pending && !log_write;

  always_ff @(posedge clk)
    if (rst) begin
      read_pending <= 1'b0;
      read_done <= 1'b0;
      lg_ack <= 1'b0;
    end else begin
      read_pending <= lg_req || (read_pending && log_write);
      read_done <= read_issue;
      lg_ack <= read_done;
    end

  clock_gate u_read_addr_gate (
    .clk         (clk),
    .enable      (lg_req | rst),
    .test_enable (test_enable),
    .gated_clk   (read_addr_clk)
  );

  always_ff @(posedge read_addr_clk)
    read_addr <= lg_addr;

  // Read data is taken in the cycle after the read, because the macro output
  // is undefined after a cycle without chip enable.
  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_done | rst),
    .test_enable (test_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk)
    lg_rdata <= read_addr[0] ? log_rdata[63:32] : log_rdata[31:0];

  sram_256x64 u_log (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (log_write || read_pending),
    .we          (log_write),
    .addr        (log_write ? log_next : read_addr[8:1]),
    .wdata       (log_wdata),
    .rdata       (log_rdata)
  );

endmodule
