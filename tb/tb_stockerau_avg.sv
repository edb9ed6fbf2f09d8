`timescale 1ns / 1ps

module tb_stockerau_avg;
  import avg_model_pkg::*;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CTRL = 14'h0004;
  localparam logic [13:0] ADDR_STATUS = 14'h0008;
  localparam logic [13:0] ADDR_WINDOW = 14'h000c;
  localparam logic [13:0] ADDR_SHIFTS = 14'h0010;
  localparam logic [13:0] ADDR_LOG_NEXT = 14'h0014;
  localparam logic [13:0] ADDR_FLOOR = 14'h1000;
  localparam logic [13:0] ADDR_LOG = 14'h2000;
  localparam logic [31:0] WINDOW_RESET = 32'h07ff_0000;

  localparam int FRAMING = 0;
  localparam int REPEAT_OVERFLOW = 1;
  localparam int INCOH_SAT = 2;
  localparam int QUEUE_OVERFLOW = 3;

  // minimum reset lengths
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;

  // cycles after rst_n falls by which the ready signals and then out_valid are low
  localparam int CORE_HOLD_FROM = 7;
  localparam int CORE_OUTPUT_STOP = 10;

  // a floor write applies to a first beat this many cycles after its response
  localparam int FLOOR_SETTLE = 8;

  // a replay cut short by the next start loses this many beats of its spacing
  localparam int CUT_LOSS = 9;

  // tolerances where no exact cycle is specified
  localparam int LOG_SETTLE = 80;
  localparam int AXI_TIMEOUT = 300;

  // clocks

  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  real period_ns = 1.0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      s_axi_aclk = !s_axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // device under test

  logic        rst_n = 1'b0;
  logic        s_axi_aresetn = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_last_repeat = 1'b0;
  logic [63:0] in_data = '0;
  logic        out_valid;
  logic [95:0] out_data;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [13:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [13:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;

  stockerau_avg dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_last_repeat (in_last_repeat),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .s_axi_aclk     (s_axi_aclk),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  class input_plan;
    longint      start;
    logic [31:0] bin_data [BINS];
    bit          first_mark;
    bit          last_mark;
    int          beats;
    int          gap_at;
    int          gap_cycles;

    function new(longint start_cycle, bit last);
      start = start_cycle;
      first_mark = 1;
      last_mark = last;
      beats = BEATS;
      gap_at = -1;
      gap_cycles = 0;
      foreach (bin_data[k])
        bin_data[k] = '0;
    endfunction
  endclass

  // stimulus and the floor table as written

  class stimulus;
    longint unsigned state;
    int              floor_value [BINS];
    bit              floor_known [BINS];
    int              floor_root_a [BINS];
    int              floor_root_b [BINS];
    real             object_amplitude [BINS];
    real             object_angle [BINS];
    real             scene_angle;
    real             step_range;
    int              noise_level;
    int              corner_permille;
    int              near_permille;

    function new();
      state = 64'h2545_f491_4f6c_dd1d;
      scene_angle = 0.0;
      step_range = 0.15;
      noise_level = 20;
      corner_permille = 8;
      near_permille = 30;
      for (int k = 0; k < BINS; k++) begin
        floor_value[k] = 0;
        floor_known[k] = 0;
        floor_root_a[k] = -1;
        floor_root_b[k] = 0;
        object_amplitude[k] = 0.0;
        object_angle[k] = 0.0;
      end
    endfunction

    function void seed(int value);
      state = 64'h9e37_79b9_7f4a_7c15 * 64'(value + 1);
      repeat (8)
        void'(random64());
    endfunction

    function longint unsigned random64();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int random_below(int limit);
      return int'(random64() % 64'(limit));
    endfunction

    function int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function real random_real();
      return real'(random_below(1 << 24)) / real'(1 << 24);
    endfunction

    function int choose_floor(int k);
      int pick;
      int a;
      int b;
      floor_root_a[k] = -1;
      pick = random_below(100);
      if (pick < 10)
        return 0;
      if (pick < 15)
        return 16'hffff;
      if (pick < 60) begin
        a = random_below(182);
        b = random_below(182);
        if (a * a + b * b > 65535)
          b = 0;
        floor_root_a[k] = a;
        floor_root_b[k] = b;
        return a * a + b * b;
      end
      if (pick < 80)
        return random_below(256);
      return random_below(65536);
    endfunction

    function void new_object();
      int k;
      k = 0;
      while (k < BINS) begin
        int length;
        int kind;
        length = random_range(8, 200);
        kind = random_below(10);
        for (int j = 0; j < length && k < BINS; j++) begin
          case (kind)
            0: object_amplitude[k] = 0.0;
            1: object_amplitude[k] = real'(random_range(1, 8));
            2, 3, 4: object_amplitude[k] = real'(random_range(40, 2000));
            5, 6: object_amplitude[k] = real'(random_range(3000, 20000));
            7: object_amplitude[k] = real'(random_range(30000, 46341));
            default: object_amplitude[k] = real'(random_below(30000));
          endcase
          object_angle[k] = random_real();
          k++;
        end
      end
    endfunction

    function int isqrt(longint value);
      longint root;
      if (value <= 0)
        return 0;
      root = longint'($sqrt(real'(value)));
      while (root * root > value)
        root--;
      while ((root + 1) * (root + 1) <= value)
        root++;
      return int'(root);
    endfunction

    function logic [31:0] corner_bin();
      case (random_below(12))
        0: return pack_bin(32767, 32767);
        1: return pack_bin(-32768, -32768);
        2: return pack_bin(-32768, 32767);
        3: return pack_bin(32767, -32768);
        4: return pack_bin(-32768, 0);
        5: return pack_bin(0, -32768);
        6: return pack_bin(0, 0);
        7: return pack_bin(1, 0);
        8: return pack_bin(0, -1);
        9: return pack_bin(-1, -1);
        10: return pack_bin(32767, 0);
        default: return pack_bin(random_range(-3, 3), random_range(-3, 3));
      endcase
    endfunction

    // a bin whose power lies on, just above or just below its floor
    function logic [31:0] near_floor_bin(int k, int floor_shift);
      longint target;
      int i;
      int q;
      int half;
      if (!floor_known[k])
        return pack_bin(random_range(-100, 100), random_range(-100, 100));
      target = longint'(floor_value[k]) << floor_shift;
      half = floor_shift / 2;
      if (floor_root_a[k] >= 0 && floor_shift % 2 == 0 && (floor_root_a[k] << half) <= 32767
          && (floor_root_b[k] << half) <= 32767) begin
        i = floor_root_a[k] << half;
        q = floor_root_b[k] << half;
      end else if (floor_root_a[k] >= 0 && floor_shift % 2 == 1
                   && ((floor_root_a[k] + floor_root_b[k]) << half) <= 32767) begin
        i = (floor_root_a[k] + floor_root_b[k]) << half;
        q = (floor_root_a[k] - floor_root_b[k]) << half;
      end else begin
        i = isqrt(target);
        q = isqrt(target - longint'(i) * longint'(i));
      end
      case (random_below(4))
        1: i = i + 1;
        2: i = i > 0 ? i - 1 : i;
        default: ;
      endcase
      if (chance(50))
        i = -i;
      if (chance(50))
        q = -q;
      if (chance(50))
        return pack_bin(q, i);
      return pack_bin(i, q);
    endfunction

    function void fill(input_plan plan, int floor_shift);
      real angle;
      scene_angle = scene_angle + (2.0 * random_real() - 1.0) * step_range;
      for (int k = 0; k < BINS; k++) begin
        int pick;
        int i;
        int q;
        angle = 6.283185307179586 * (object_angle[k] + scene_angle);
        i = $rtoi($floor(object_amplitude[k] * $cos(angle) + 0.5)) + random_range(-noise_level, noise_level);
        q = $rtoi($floor(object_amplitude[k] * $sin(angle) + 0.5)) + random_range(-noise_level, noise_level);
        plan.bin_data[k] = pack_bin(i, q);
        pick = random_below(1000);
        if (pick < corner_permille)
          plan.bin_data[k] = corner_bin();
        else if (pick < corner_permille + near_permille)
          plan.bin_data[k] = near_floor_bin(k, floor_shift);
      end
    endfunction
  endclass

  stimulus stim = new();

  function automatic longint unsigned random64();
    return stim.random64();
  endfunction

  function automatic int random_below(int limit);
    return stim.random_below(limit);
  endfunction

  function automatic int random_range(int low, int high);
    return stim.random_range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return stim.chance(percent);
  endfunction

  function automatic real random_real();
    return stim.random_real();
  endfunction

  // reporting

  int errors = 0;
  bit verbose = 0;
  longint watchdog_limit = 80000;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // register view, updated at each write response

  int          lanes = 2;
  int          stepping = 0;
  bit          reg_enable = 0;
  bit [10:0]   reg_window_first = 0;
  bit [10:0]   reg_window_last = 2047;
  bit [3:0]    reg_floor_shift = 0;
  bit [3:0]    reg_power_shift = 0;
  longint      phase_reset_cycle = -1;

  bit          status_set [4];
  bit          status_uncertain [4];
  longint      status_first [4];
  longint      status_last [4];
  int          status_settle [4] = '{40, 1200, 1300, 40};

  logic [63:0] log_value [256];
  logic [63:0] log_care [256];
  longint      log_due [256];
  logic [63:0] log_old_value [256];
  logic [63:0] log_old_care [256];
  int          log_count = 0;
  longint      due_history [$];

  longint      core_reset_fall = 0;
  longint      core_reset_rise = 0;
  longint      axi_reset_fall = 0;
  longint      axi_reset_rise = 0;
  int          axi_generation = 0;

  class config_event;
    longint    accept;
    longint    response;
    bit        enable;
    bit        request_ref;
    bit        changed;
    bit [10:0] window_first;
    bit [10:0] window_last;
    bit [3:0]  floor_shift;
    bit [3:0]  power_shift;
  endclass

  class floor_event;
    longint accept;
    longint response;
    int     word;
    int     old_value [2];
    bit     old_known [2];
    int     new_value [2];
  endclass

  config_event config_events [$];
  floor_event  floor_events [$];
  floor_event  floor_history [$];
  config_event last_config;

  initial begin
    for (int e = 0; e < 256; e++) begin
      log_value[e] = '0;
      log_care[e] = '0;
      log_due[e] = 0;
      log_old_value[e] = '0;
      log_old_care[e] = '0;
    end
    for (int b = 0; b < 4; b++) begin
      status_set[b] = 0;
      status_uncertain[b] = 0;
      status_first[b] = 0;
      status_last[b] = 0;
    end
  end

  function automatic void status_hit(int index, longint when);
    if (!status_set[index])
      status_first[index] = when;
    status_set[index] = 1;
    status_last[index] = when;
  endfunction

  function automatic void status_reset();
    for (int b = 0; b < 4; b++) begin
      status_set[b] = 0;
      status_uncertain[b] = 0;
    end
  endfunction

  function automatic void push_config(longint accept, longint response, bit request_ref);
    config_event change;
    change = new();
    change.accept = accept;
    change.response = response;
    change.enable = reg_enable;
    change.request_ref = request_ref;
    change.window_first = reg_window_first;
    change.window_last = reg_window_last;
    change.floor_shift = reg_floor_shift;
    change.power_shift = reg_power_shift;
    if (last_config == null)
      change.changed = 1;
    else
      change.changed = request_ref || change.enable != last_config.enable
                       || change.window_first != last_config.window_first
                       || change.window_last != last_config.window_last
                       || change.floor_shift != last_config.floor_shift
                       || change.power_shift != last_config.power_shift;
    last_config = change;
    config_events.push_back(change);
  endfunction

  function automatic bit is_floor(logic [13:0] address);
    return address >= ADDR_FLOOR && address < ADDR_FLOOR + 14'h1000;
  endfunction

  function automatic bit is_log(logic [13:0] address);
    return address >= ADDR_LOG && address < ADDR_LOG + 14'h0800;
  endfunction

  function automatic void set_floor_word(int word, longint accept, longint response, int low, int high);
    floor_event change;
    change = new();
    change.accept = accept;
    change.response = response;
    change.word = word;
    for (int l = 0; l < 2; l++) begin
      change.old_value[l] = stim.floor_value[2 * word + l];
      change.old_known[l] = stim.floor_known[2 * word + l];
    end
    stim.floor_value[2 * word] = low;
    stim.floor_value[2 * word + 1] = high;
    stim.floor_known[2 * word] = 1;
    stim.floor_known[2 * word + 1] = 1;
    change.new_value[0] = low;
    change.new_value[1] = high;
    floor_events.push_back(change);
    floor_history.push_back(change);
  endfunction

  // a write takes effect at its response, and a core reset wipes the register writes it overtakes
  function automatic void note_write(logic [13:0] address, logic [31:0] data, logic [3:0] strobe,
                                     longint accept, longint response, logic [1:0] resp);
    logic [13:0] word;
    bit wiped;
    word = {address[13:2], 2'b00};
    wiped = response >= core_reset_fall && accept <= core_reset_rise;
    if (is_floor(word)) begin
      int index;
      logic [15:0] low;
      logic [15:0] high;
      index = int'((word - ADDR_FLOOR) >> 2);
      if (resp !== RESP_OKAY) begin
        stim.floor_known[2 * index] = 0;
        stim.floor_known[2 * index + 1] = 0;
        return;
      end
      low = 16'(stim.floor_value[2 * index]);
      high = 16'(stim.floor_value[2 * index + 1]);
      if (strobe[0]) low[7:0] = data[7:0];
      if (strobe[1]) low[15:8] = data[15:8];
      if (strobe[2]) high[7:0] = data[23:16];
      if (strobe[3]) high[15:8] = data[31:24];
      if (strobe[1:0] != 2'b11 && !stim.floor_known[2 * index])
        fail("bench: partial write to an unknown floor");
      if (strobe[3:2] != 2'b11 && !stim.floor_known[2 * index + 1])
        fail("bench: partial write to an unknown floor");
      set_floor_word(index, accept, response, int'(low), int'(high));
      return;
    end
    if (resp !== RESP_OKAY || wiped)
      return;
    case (word)
      ADDR_CTRL: begin
        if (strobe[0]) begin
          reg_enable = data[0];
          if (data[1])
            phase_reset_cycle = response;
          push_config(accept, response, data[1] || !data[0]);
        end
      end
      ADDR_STATUS: begin
        for (int b = 0; b < 4; b++) begin
          if (strobe[0] && data[b]) begin
            if (status_set[b] && status_last[b] + status_settle[b] > accept)
              status_uncertain[b] = 1;
            else
              status_uncertain[b] = 0;
            status_set[b] = 0;
          end
        end
      end
      ADDR_WINDOW: begin
        if (strobe[0]) reg_window_first[7:0] = data[7:0];
        if (strobe[1]) reg_window_first[10:8] = data[10:8];
        if (strobe[2]) reg_window_last[7:0] = data[23:16];
        if (strobe[3]) reg_window_last[10:8] = data[26:24];
        push_config(accept, response, 0);
      end
      ADDR_SHIFTS: begin
        if (strobe[0]) reg_floor_shift = data[3:0];
        if (strobe[1]) reg_power_shift = data[11:8];
        push_config(accept, response, 0);
      end
      default: ;
    endcase
  endfunction

  // input tracking

  ascan_record pending [$];
  ascan_record current_ascan = null;
  ascan_record newest = null;
  avg_model    model = new(2, 0);
  bit          have_last_start = 0;
  longint      last_start = 0;
  longint      last_merge = -100000;
  longint      last_valid = -100000;
  longint      idle_before = 0;
  longint      last_first_cycle = -100000;
  int          repeat_next = 0;
  bit          ref_pending = 1;
  bit          ignoring = 0;
  bit          trk_enable = 0;
  bit [10:0]   trk_window_first = 0;
  bit [10:0]   trk_window_last = 2047;
  bit [3:0]    trk_floor_shift = 0;
  bit [3:0]    trk_power_shift = 0;
  int          trk_floor [BINS];
  bit          trk_floor_known [BINS];
  int          ascans_started = 0;
  longint      first_accepted_start = -1;

  initial
    for (int k = 0; k < BINS; k++) begin
      trk_floor[k] = 0;
      trk_floor_known[k] = 0;
    end

  function automatic void apply_events();
    while (config_events.size() > 0) begin
      config_event change;
      if (config_events[0].response >= cycle)
        break;
      change = config_events.pop_front();
      if (change.changed && last_first_cycle >= change.accept && last_first_cycle <= change.response + 1)
        fail("bench: a register write overlaps a first beat");
      trk_enable = change.enable;
      trk_window_first = change.window_first;
      trk_window_last = change.window_last;
      trk_floor_shift = change.floor_shift;
      trk_power_shift = change.power_shift;
      if (change.request_ref || !change.enable)
        ref_pending = 1;
    end
    while (floor_events.size() > 0) begin
      floor_event change;
      if (floor_events[0].response + FLOOR_SETTLE > cycle)
        break;
      change = floor_events.pop_front();
      for (int l = 0; l < 2; l++) begin
        trk_floor[2 * change.word + l] = change.new_value[l];
        trk_floor_known[2 * change.word + l] = 1;
      end
    end
    while (floor_history.size() > 0) begin
      if (floor_history[0].response + 4000 >= cycle)
        break;
      void'(floor_history.pop_front());
    end
    while (due_history.size() > 0 && due_history[0] + 400 < cycle)
      void'(due_history.pop_front());
  endfunction

  function automatic bit ascan_open();
    if (current_ascan == null)
      return 0;
    return current_ascan.beats < BEATS;
  endfunction

  function automatic void start_ascan(bit last_mark);
    ascan_record record;
    bit framing;
    if (ascan_open()) begin
      current_ascan.broken = 1;
      status_hit(FRAMING, cycle);
    end

    // a full context queue merges the start into the newest A-scan
    if (pending.size() >= QUEUE_DEPTH) begin
      record = pending[pending.size() - 1];
      if (pending[0].start + SUM_DUE - cycle < 4)
        fail("bench: merge too close to a queue exit");
      status_hit(QUEUE_OVERFLOW, cycle);
      status_hit(FRAMING, cycle);
      record.broken = 1;
      record.merged = 1;
      if (last_mark && !record.ctx.last_repeat) begin
        record.ctx.last_repeat = 1;
        repeat_next = 0;
      end
      current_ascan = record;
      last_merge = cycle;
      return;
    end
    if (cycle - last_merge < ASCAN_CYCLES && !(have_last_start && cycle - last_start < ASCAN_CYCLES))
      fail("bench: start too close to a merged start");

    record = new(cycle);
    framing = have_last_start && cycle - last_start < ASCAN_CYCLES;
    if (framing)
      status_hit(FRAMING, cycle);
    if (newest != null) begin
      if (cycle - newest.start < BEATS) begin
        newest.replay_beats = int'(cycle - newest.start);
        newest.broken = 1;
      end
    end
    record.ctx.phase_ref = ref_pending;
    record.ctx.first_repeat = repeat_next == 0;
    record.ctx.repeat_index = 4'(repeat_next);
    record.ctx.last_repeat = last_mark || repeat_next == MAX_REPEATS - 1;
    record.ctx.framing = framing;
    record.ctx.window_first = trk_window_first;
    record.ctx.window_last = trk_window_last;
    record.ctx.floor_shift = trk_floor_shift;
    record.ctx.power_shift = trk_power_shift;
    record.broken = framing;
    record.idle = idle_before;
    if (repeat_next == MAX_REPEATS - 1 && !last_mark)
      status_hit(REPEAT_OVERFLOW, cycle);
    for (int k = 0; k < BINS; k++) begin
      record.floors[k] = trk_floor[k];
      record.floor_known[k] = trk_floor_known[k];
    end
    repeat_next = record.ctx.last_repeat ? 0 : repeat_next + 1;
    ref_pending = 0;
    pending.push_back(record);
    newest = record;
    current_ascan = record;
    last_start = cycle;
    have_last_start = 1;
    ascans_started++;
    if (first_accepted_start < 0)
      first_accepted_start = cycle;
  endfunction

  function automatic void track_input();
    if (in_valid !== 1'b1) begin
      if (ascan_open()) begin
        current_ascan.broken = 1;
        current_ascan.gapped = 1;
        status_hit(FRAMING, cycle);
      end
      return;
    end
    idle_before = cycle - last_valid - 1;
    last_valid = cycle;
    if (in_first === 1'b1) begin
      last_first_cycle = cycle;
      if (!trk_enable) begin
        if (ascan_open())
          fail("bench: first beat with ENABLE low inside an accepted burst");
        ignoring = 1;
        return;
      end
      ignoring = 0;
      start_ascan(in_last_repeat);
    end else if (ignoring) begin
      if (trk_enable)
        fail("bench: ENABLE set inside an ignored burst");
      return;
    end
    if (ascan_open()) begin
      current_ascan.bin_data[2 * current_ascan.beats] = in_data[31:0];
      current_ascan.bin_data[2 * current_ascan.beats + 1] = in_data[63:32];
      current_ascan.beats++;
      if (cycle < current_ascan.start + BEATS)
        current_ascan.timely_beats++;
    end else if (trk_enable) begin
      status_hit(FRAMING, cycle);
    end
  endfunction

  // floor writes that may or may not reach an A-scan must not change its mask
  function automatic void check_floor_neutral(ascan_record record);
    foreach (floor_history[n]) begin
      floor_event change;
      change = floor_history[n];
      if (change.response + FLOOR_SETTLE > record.start && change.accept < record.start + BEATS + 16) begin
        for (int l = 0; l < 2; l++) begin
          int k;
          longint power;
          k = 2 * change.word + l;
          if (bin_in_window(k, record.ctx, lanes)) begin
            power = bin_power(bin_i(record.bin_data[k]), bin_q(record.bin_data[k]));
            if (!change.old_known[l]
                || unmasked(power, change.old_value[l], int'(record.ctx.floor_shift))
                   != unmasked(power, change.new_value[l], int'(record.ctx.floor_shift)))
              fail($sformatf("bench: floor write of bin %0d is ambiguous for the A-scan at %0d", k, record.start));
          end
        end
      end
    end
  endfunction

  output_burst bursts [$];

  function automatic void process_due();
    while (pending.size() > 0) begin
      ascan_record record;
      output_burst burst;
      int index;
      if (pending[0].start + SUM_DUE > cycle)
        break;
      record = pending.pop_front();
      if (record.beats < BEATS)
        record.broken = 1;
      check_floor_neutral(record);
      burst = model.process(record);
      index = log_count % 256;
      log_old_value[index] = log_value[index];
      log_old_care[index] = log_care[index];
      log_value[index] = model.entry;
      log_care[index] = model.entry_care;
      log_due[index] = cycle;
      log_count++;
      due_history.push_back(cycle);
      if (verbose)
        $display("ascan %0d at %0d: ref %0d first %0d last %0d r %0d framing %0d broken %0d window %0d..%0d shifts %0d %0d sum %0d %0d log %h care %h",
                 log_count - 1, record.start, record.ctx.phase_ref, record.ctx.first_repeat, record.ctx.last_repeat,
                 record.ctx.repeat_index, record.ctx.framing, record.broken, record.ctx.window_first,
                 record.ctx.window_last, record.ctx.floor_shift, record.ctx.power_shift, model.sum_re, model.sum_im,
                 model.entry, model.entry_care);
      if (burst != null && verbose) begin
        int saturated_coherent;
        int saturated_incoherent;
        saturated_coherent = 0;
        saturated_incoherent = 0;
        for (int j = 0; j < BEATS; j++)
          for (int l = 0; l < 2; l++) begin
            if (burst.beats[j][48 * l +: 16] == 16'h7fff || burst.beats[j][48 * l +: 16] == 16'h8000)
              saturated_coherent++;
            if (burst.beats[j][48 * l + 16 +: 16] == 16'h7fff || burst.beats[j][48 * l + 16 +: 16] == 16'h8000)
              saturated_coherent++;
            if (burst.beats[j][48 * l + 32 +: 16] == 16'hffff)
              saturated_incoherent++;
          end
        $display("burst at %0d: %0d beats, coherent known %0d, incoherent known %0d, %0d coherent and %0d incoherent fields at full scale",
                 burst.first_cycle, burst.length, burst.coherent_known, burst.incoherent_known, saturated_coherent,
                 saturated_incoherent);
      end
      if (burst != null) begin
        if (burst.length < BEATS) begin
          burst.length = burst.length > CUT_LOSS ? burst.length - CUT_LOSS : 0;
          burst.required = burst.length;
        end
        bursts.push_back(burst);
      end
      if (stepping == 1) begin
        if (!model.saturation_known)
          status_uncertain[INCOH_SAT] = 1;
        else if (model.saturated)
          status_hit(INCOH_SAT, cycle);
      end
    end
  endfunction

  // output monitor

  bit     output_check = 0;
  bit     out_valid_before = 0;
  int     beats_checked = 0;
  int     bursts_started = 0;
  longint latency_min = 0;
  longint latency_max = 0;
  int     latency_count = 0;

  function automatic void monitor_output();
    output_burst burst;
    bit valid;
    valid = out_valid === 1'b1;
    if (!output_check) begin
      out_valid_before = valid;
      return;
    end
    if (out_valid !== 1'b0 && out_valid !== 1'b1)
      fail("out_valid is unknown");
    while (bursts.size() > 0) begin
      if (bursts[0].first_cycle + bursts[0].length > cycle)
        break;
      void'(bursts.pop_front());
    end
    burst = null;
    if (bursts.size() > 0)
      if (cycle >= bursts[0].first_cycle)
        burst = bursts[0];
    if (valid && !out_valid_before && bursts.size() > 0) begin
      longint latency;
      latency = cycle - bursts[0].last_start;
      if (latency_count == 0 || latency < latency_min)
        latency_min = latency;
      if (latency_count == 0 || latency > latency_max)
        latency_max = latency;
      latency_count++;
    end
    if (burst == null) begin
      if (valid)
        fail("out_valid high with no beat due");
    end else begin
      int beat;
      beat = int'(cycle - burst.first_cycle);
      if (valid) begin
        logic [95:0] care;
        care = burst.care_mask();
        if (beat == 0)
          bursts_started++;
        if (burst.ended)
          fail($sformatf("output of the position closed at %0d resumed at beat %0d", burst.last_start, beat));
        if (((out_data ^ burst.beats[beat]) & care) != 0)
          fail($sformatf("output beat %0d of the position closed at %0d: got %h, expected %h (care %h)",
                         beat, burst.last_start, out_data, burst.beats[beat], care));
        beats_checked++;
      end else if (beat < burst.required) begin
        fail($sformatf("output beat %0d of the position closed at %0d is missing", beat, burst.last_start));
      end else begin
        burst.ended = 1;
      end
    end
    out_valid_before = valid;
  endfunction

  // input driver

  input_plan plans [$];
  input_plan active_plan = null;
  int        plan_beat = 0;
  int        plan_gap_left = 0;

  function automatic void drive_input();
    logic [63:0] junk;
    junk = random64();
    in_valid = 1'b0;
    in_first = junk[0];
    in_last_repeat = junk[1];
    in_data = random64();
    if (plans.size() > 0) begin
      if (plans[0].start < cycle)
        fail("bench: an input plan missed its start");
      if (plans[0].start <= cycle) begin
        active_plan = plans.pop_front();
        plan_beat = 0;
        plan_gap_left = active_plan.gap_cycles;
      end
    end
    if (active_plan == null)
      return;
    if (plan_beat >= active_plan.beats)
      return;
    if (plan_beat == active_plan.gap_at && plan_gap_left > 0) begin
      plan_gap_left--;
      return;
    end
    in_valid = 1'b1;
    in_first = plan_beat == 0 && active_plan.first_mark;
    in_last_repeat = plan_beat == 0 ? active_plan.last_mark : junk[2];
    in_data = {active_plan.bin_data[2 * plan_beat + 1], active_plan.bin_data[2 * plan_beat]};
    plan_beat++;
  endfunction

  function automatic void schedule(input_plan plan);
    int position;
    if (plan.start <= cycle + 1)
      fail("bench: input plan scheduled too late");
    position = plans.size();
    while (position > 0) begin
      if (plans[position - 1].start <= plan.start)
        break;
      position--;
    end
    plans.insert(position, plan);
  endfunction

  function automatic void cancel_input();
    plans.delete();
    active_plan = null;
  endfunction

  function automatic bit input_idle();
    if (plans.size() > 0)
      return 0;
    if (active_plan == null)
      return 1;
    return plan_beat >= active_plan.beats;
  endfunction

  // one step per core cycle, between the clock edges

  always @(negedge clk) begin
    if (cycle >= watchdog_limit) begin
      $display("ERROR cycle %0d: watchdog", cycle);
      $display("BENCH FAIL watchdog after %0d errors", errors);
      $finish;
    end
    monitor_output();
    drive_input();
    apply_events();
    track_input();
    process_due();
  end

  // AXI4-Lite master, driving after each axi_clk edge and sampling half a core cycle before the next

  class axi_request;
    bit          write;
    logic [13:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          address_delay;
    int          data_delay;
    int          response_delay;
    logic [1:0]  resp;
    bit          check;
    bit          done;
    bit          finished;
    longint      issued;
    longint      accept;
    longint      response;

    function new(bit is_write, logic [13:0] where, logic [31:0] value, logic [3:0] bytes);
      write = is_write;
      address = where;
      data = value;
      strobe = bytes;
      address_delay = 0;
      data_delay = 0;
      response_delay = 0;
      resp = 2'b11;
      check = 0;
      done = 0;
      finished = 0;
      issued = 0;
      accept = 0;
      response = 0;
    endfunction
  endclass

  axi_request write_requests [$];
  axi_request read_requests [$];

  task automatic axi_drive_point();
    do
      @(negedge clk);
    while (s_axi_aclk !== 1'b1);
  endtask

  task automatic axi_sample_point();
    do
      @(negedge clk);
    while (s_axi_aclk !== 1'b0);
  endtask

  task automatic axi_write(axi_request request);
    int generation;
    bit aw_done;
    bit w_done;
    bit seen;
    longint aw_cycle;
    longint w_cycle;
    while (s_axi_aresetn !== 1'b1)
      @(negedge clk);
    generation = axi_generation;
    aw_done = 0;
    w_done = 0;
    aw_cycle = 0;
    w_cycle = 0;
    if (s_axi_aclk !== 1'b1)
      axi_drive_point();
    if (generation != axi_generation)
      return;
    s_axi_bready = request.response_delay == 0;
    fork
      begin
        repeat (request.address_delay)
          axi_drive_point();
        if (generation == axi_generation) begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = request.address;
          for (int t = 0; t < AXI_TIMEOUT && generation == axi_generation && !aw_done; t++) begin
            axi_sample_point();
            if (generation == axi_generation && s_axi_awready === 1'b1) begin
              aw_done = 1;
              aw_cycle = cycle;
            end
            axi_drive_point();
          end
          if (generation == axi_generation) begin
            s_axi_awvalid = 1'b0;
            s_axi_awaddr = 14'(random64());
          end
        end
      end
      begin
        repeat (request.data_delay)
          axi_drive_point();
        if (generation == axi_generation) begin
          s_axi_wvalid = 1'b1;
          s_axi_wdata = request.data;
          s_axi_wstrb = request.strobe;
          for (int t = 0; t < AXI_TIMEOUT && generation == axi_generation && !w_done; t++) begin
            axi_sample_point();
            if (generation == axi_generation && s_axi_wready === 1'b1) begin
              w_done = 1;
              w_cycle = cycle;
            end
            axi_drive_point();
          end
          if (generation == axi_generation) begin
            s_axi_wvalid = 1'b0;
            s_axi_wdata = 32'(random64());
            s_axi_wstrb = 4'(random64());
          end
        end
      end
    join
    if (generation != axi_generation)
      return;
    if (!aw_done || !w_done) begin
      fail($sformatf("write to %h: address or data never accepted", request.address));
      return;
    end
    request.accept = aw_cycle > w_cycle ? aw_cycle : w_cycle;

    seen = 0;
    for (int t = 0; t < AXI_TIMEOUT && !seen; t++) begin
      axi_sample_point();
      if (generation != axi_generation)
        return;
      seen = s_axi_bvalid === 1'b1;
    end
    if (!seen) begin
      fail($sformatf("write to %h: no response", request.address));
      return;
    end
    request.response = cycle;
    request.resp = s_axi_bresp;
    note_write(request.address, request.data, request.strobe, request.accept, request.response, request.resp);
    if (request.response_delay > 0) begin
      repeat (request.response_delay) begin
        axi_drive_point();
        axi_sample_point();
        if (generation != axi_generation)
          return;
      end
      axi_drive_point();
      if (generation != axi_generation)
        return;
      s_axi_bready = 1'b1;
      axi_sample_point();
      if (generation != axi_generation)
        return;
    end
    axi_drive_point();
    if (generation == axi_generation)
      s_axi_bready = 1'b0;
    request.done = 1;
  endtask

  task automatic axi_read(axi_request request);
    int generation;
    bit ar_done;
    bit seen;
    while (s_axi_aresetn !== 1'b1)
      @(negedge clk);
    generation = axi_generation;
    ar_done = 0;
    if (s_axi_aclk !== 1'b1)
      axi_drive_point();
    if (generation != axi_generation)
      return;
    s_axi_rready = request.response_delay == 0;
    repeat (request.address_delay)
      axi_drive_point();
    if (generation != axi_generation)
      return;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = request.address;
    for (int t = 0; t < AXI_TIMEOUT && generation == axi_generation && !ar_done; t++) begin
      axi_sample_point();
      if (generation == axi_generation && s_axi_arready === 1'b1) begin
        ar_done = 1;
        request.accept = cycle;
      end
      axi_drive_point();
    end
    if (generation != axi_generation)
      return;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 14'(random64());
    if (!ar_done) begin
      fail($sformatf("read of %h: address never accepted", request.address));
      return;
    end

    seen = 0;
    for (int t = 0; t < AXI_TIMEOUT && !seen; t++) begin
      axi_sample_point();
      if (generation != axi_generation)
        return;
      seen = s_axi_rvalid === 1'b1;
    end
    if (!seen) begin
      fail($sformatf("read of %h: no response", request.address));
      return;
    end
    request.response = cycle;
    request.data = s_axi_rdata;
    request.resp = s_axi_rresp;
    if (request.response_delay > 0) begin
      repeat (request.response_delay) begin
        axi_drive_point();
        axi_sample_point();
        if (generation != axi_generation)
          return;
      end
      axi_drive_point();
      if (generation != axi_generation)
        return;
      s_axi_rready = 1'b1;
      axi_sample_point();
      if (generation != axi_generation)
        return;
    end
    axi_drive_point();
    if (generation == axi_generation)
      s_axi_rready = 1'b0;
    request.done = 1;
  endtask

  task automatic issue(axi_request request);
    request.issued = cycle;
    if (request.write)
      write_requests.push_back(request);
    else
      read_requests.push_back(request);
    while (!request.finished)
      @(negedge clk);
  endtask

  function automatic axi_request write_request(logic [13:0] address, logic [31:0] data,
                                               logic [3:0] strobe = 4'hf);
    axi_request request;
    request = new(1, address, data, strobe);
    return request;
  endfunction

  function automatic axi_request read_request(logic [13:0] address);
    axi_request request;
    request = new(0, address, '0, '0);
    return request;
  endfunction

  // AXI4-Lite protocol monitor

  bit          axi_check = 0;
  bit          monitor_aw_done = 0;
  bit          monitor_w_done = 0;
  bit          monitor_read_active = 0;
  bit          before_awvalid = 0;
  bit          before_wvalid = 0;
  bit          before_arvalid = 0;
  longint      awvalid_since = 0;
  longint      wvalid_since = 0;
  longint      arvalid_since = 0;
  bit          before_bvalid = 0;
  bit          before_bready = 0;
  logic [1:0]  before_bresp = '0;
  bit          before_rvalid = 0;
  bit          before_rready = 0;
  logic [31:0] before_rdata = '0;
  logic [1:0]  before_rresp = '0;

  function automatic bit core_held(longint when);
    return when >= core_reset_fall + CORE_HOLD_FROM && when <= core_reset_rise + 2;
  endfunction

  always @(negedge clk) begin
    if (s_axi_aclk === 1'b0) begin
      if (!axi_check || s_axi_aresetn !== 1'b1) begin
        if (axi_check && cycle >= axi_reset_fall + 6 && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
          fail("response valid high during the AXI reset");
        monitor_aw_done = 0;
        monitor_w_done = 0;
        monitor_read_active = 0;
        before_awvalid = 0;
        before_wvalid = 0;
        before_arvalid = 0;
        before_bvalid = 0;
        before_rvalid = 0;
      end else begin
        bit aw_handshake;
        bit w_handshake;
        bit b_handshake;
        bit ar_handshake;
        bit r_handshake;
        aw_handshake = s_axi_awvalid && s_axi_awready === 1'b1;
        w_handshake = s_axi_wvalid && s_axi_wready === 1'b1;
        b_handshake = s_axi_bvalid === 1'b1 && s_axi_bready;
        ar_handshake = s_axi_arvalid && s_axi_arready === 1'b1;
        r_handshake = s_axi_rvalid === 1'b1 && s_axi_rready;
        if (s_axi_awvalid && !before_awvalid)
          awvalid_since = cycle;
        if (s_axi_wvalid && !before_wvalid)
          wvalid_since = cycle;
        if (s_axi_arvalid && !before_arvalid)
          arvalid_since = cycle;

        // presented responses are held
        if (before_bvalid && !before_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== before_bresp))
          fail("write response changed before it was taken");
        if (before_rvalid && !before_rready
            && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== before_rdata || s_axi_rresp !== before_rresp))
          fail("read response changed before it was taken");

        // one access at a time, writes first
        if (ar_handshake && (monitor_aw_done || monitor_w_done || aw_handshake || w_handshake))
          fail("read accepted while a write is in progress");
        if ((aw_handshake || w_handshake) && monitor_read_active)
          fail("write accepted while a read is in progress");
        if ((aw_handshake && monitor_aw_done) || (w_handshake && monitor_w_done))
          fail("second write accepted before the response");
        if (ar_handshake && monitor_read_active)
          fail("second read accepted before the response");
        if (ar_handshake && s_axi_awvalid && s_axi_wvalid && arvalid_since >= awvalid_since
            && arvalid_since >= wvalid_since)
          fail("read served ahead of a write that arrived with it");
        if (s_axi_bvalid === 1'b1 && !(monitor_aw_done && monitor_w_done))
          fail("write response without a write");
        if (s_axi_rvalid === 1'b1 && !monitor_read_active)
          fail("read response without a read");
        if (s_axi_bvalid === 1'b1 && s_axi_bresp !== RESP_OKAY && s_axi_bresp !== RESP_SLVERR)
          fail("write response code is neither OKAY nor SLVERR");
        if (s_axi_rvalid === 1'b1 && s_axi_rresp !== RESP_OKAY && s_axi_rresp !== RESP_SLVERR)
          fail("read response code is neither OKAY nor SLVERR");
        if (s_axi_rvalid === 1'b1 && s_axi_rresp === RESP_SLVERR && s_axi_rdata !== '0)
          fail("read data not 0 with SLVERR");

        // no transfer accepted while the core is in reset
        if (core_held(cycle) && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
          fail("ready high while the core is in reset");

        if (aw_handshake)
          monitor_aw_done = 1;
        if (w_handshake)
          monitor_w_done = 1;
        if (b_handshake) begin
          monitor_aw_done = 0;
          monitor_w_done = 0;
        end
        if (ar_handshake)
          monitor_read_active = 1;
        if (r_handshake)
          monitor_read_active = 0;
        before_awvalid = s_axi_awvalid && !aw_handshake;
        before_wvalid = s_axi_wvalid && !w_handshake;
        before_arvalid = s_axi_arvalid && !ar_handshake;
        before_bvalid = s_axi_bvalid === 1'b1;
        before_bready = s_axi_bready;
        before_bresp = s_axi_bresp;
        before_rvalid = s_axi_rvalid === 1'b1;
        before_rready = s_axi_rready;
        before_rdata = s_axi_rdata;
        before_rresp = s_axi_rresp;
      end
    end
  end

  // expected read data, either of two values under their masks

  function automatic bit phase_reset_bit();
    return phase_reset_cycle >= 0 && !(have_last_start && last_start > phase_reset_cycle);
  endfunction

  function automatic void expected_read(input logic [13:0] address, input longint accept,
                                        output logic [31:0] value_a, output logic [31:0] care_a,
                                        output logic [31:0] value_b, output logic [31:0] care_b);
    logic [13:0] word;
    bit alternative;
    word = {address[13:2], 2'b00};
    value_a = '0;
    care_a = '1;
    value_b = '0;
    care_b = '1;
    alternative = 0;
    if (word == ADDR_ID) begin
      value_a = {16'ha5c7, 4'h0, 4'(stepping), 6'h0, 2'(lanes)};
    end else if (word == ADDR_CTRL) begin
      value_a = {30'h0, phase_reset_bit(), reg_enable};
      if (have_last_start && last_start >= accept - 4)
        care_a[1] = 0;
    end else if (word == ADDR_STATUS) begin
      for (int b = 0; b < 4; b++) begin
        if (b == INCOH_SAT && stepping == 0)
          value_a[b] = 0;
        else if (status_uncertain[b])
          care_a[b] = 0;
        else if (status_set[b] && status_first[b] + status_settle[b] <= accept)
          value_a[b] = 1;
        else if (status_set[b])
          care_a[b] = 0;
      end
    end else if (word == ADDR_WINDOW) begin
      value_a = {5'h0, reg_window_last, 5'h0, reg_window_first};
    end else if (word == ADDR_SHIFTS) begin
      value_a = {20'h0, reg_power_shift, 4'h0, reg_floor_shift};
    end else if (word == ADDR_LOG_NEXT) begin
      int settled;
      settled = log_count;
      foreach (due_history[n])
        if (due_history[n] + LOG_SETTLE > accept)
          settled--;
      value_a = 32'(settled % 256);
      value_b = 32'(log_count % 256);
      alternative = 1;
    end else if (is_floor(word)) begin
      int index;
      index = int'((word - ADDR_FLOOR) >> 2);
      value_a = {16'(stim.floor_value[2 * index + 1]), 16'(stim.floor_value[2 * index])};
      care_a = {stim.floor_known[2 * index + 1] ? 16'hffff : 16'h0, stim.floor_known[2 * index] ? 16'hffff : 16'h0};
    end else if (is_log(word)) begin
      int entry;
      bit upper;
      entry = int'((word - ADDR_LOG) >> 3);
      upper = word[2];
      value_a = upper ? log_value[entry][63:32] : log_value[entry][31:0];
      care_a = upper ? log_care[entry][63:32] : log_care[entry][31:0];
      if (log_care[entry] != '0 && log_due[entry] + LOG_SETTLE > accept) begin
        value_b = upper ? log_old_value[entry][63:32] : log_old_value[entry][31:0];
        care_b = upper ? log_old_care[entry][63:32] : log_old_care[entry][31:0];
        alternative = 1;
      end
    end
    if (!alternative) begin
      value_b = value_a;
      care_b = care_a;
    end
  endfunction

  function automatic bit read_matches(logic [13:0] address, logic [31:0] data, longint accept);
    logic [31:0] value_a;
    logic [31:0] care_a;
    logic [31:0] value_b;
    logic [31:0] care_b;
    expected_read(address, accept, value_a, care_a, value_b, care_b);
    if (((data ^ value_a) & care_a) == 0 || ((data ^ value_b) & care_b) == 0)
      return 1;
    fail($sformatf("read of %h: got %h, expected %h under %h or %h under %h",
                   address, data, value_a, care_a, value_b, care_b));
    return 0;
  endfunction

  // register access with checks

  function automatic void expect_okay(axi_request request);
    if (request.done && request.resp !== RESP_OKAY)
      fail($sformatf("%s of %h: response %0d", request.write ? "write" : "read", request.address, request.resp));
  endfunction

  task automatic write_register(input logic [13:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hf);
    axi_request request;
    request = write_request(address, data, strobe);
    issue(request);
    expect_okay(request);
  endtask

  function automatic void check_read(axi_request request);
    expect_okay(request);
    if (request.done && request.resp === RESP_OKAY)
      void'(read_matches(request.address, request.data, request.accept));
  endfunction

  // one server for each direction, so that a write and a read can start in the same cycle

  initial
    forever begin
      @(negedge clk);
      if (write_requests.size() > 0) begin
        axi_request request;
        request = write_requests[0];
        if (request.issued >= cycle)
          continue;
        void'(write_requests.pop_front());
        axi_write(request);
        request.finished = 1;
      end
    end

  initial
    forever begin
      @(negedge clk);
      if (read_requests.size() > 0) begin
        axi_request request;
        request = read_requests[0];
        if (request.issued >= cycle)
          continue;
        void'(read_requests.pop_front());
        axi_read(request);
        if (request.check)
          check_read(request);
        request.finished = 1;
      end
    end

  task automatic check_register(input logic [13:0] address, input int r_delay = 0);
    axi_request request;
    request = read_request(address);
    request.response_delay = r_delay;
    request.check = 1;
    issue(request);
  endtask

  task automatic read_register(input logic [13:0] address, output logic [31:0] data);
    axi_request request;
    request = read_request(address);
    issue(request);
    expect_okay(request);
    data = request.data;
  endtask

  task automatic configure(int window_first, int window_last, int floor_shift, int power_shift);
    write_register(ADDR_WINDOW, {5'h0, 11'(window_last), 5'h0, 11'(window_first)});
    write_register(ADDR_SHIFTS, {20'h0, 4'(power_shift), 4'h0, 4'(floor_shift)});
  endtask

  task automatic check_log(int first_entry, int count);
    for (int e = first_entry; e < first_entry + count; e++) begin
      check_register(ADDR_LOG + 14'(8 * (e % 256)));
      check_register(ADDR_LOG + 14'(8 * (e % 256) + 4));
    end
  endtask

  task automatic check_state();
    check_register(ADDR_CTRL);
    check_register(ADDR_STATUS);
    check_register(ADDR_WINDOW);
    check_register(ADDR_SHIFTS);
    check_register(ADDR_LOG_NEXT);
  endtask

  // floor table

  task automatic check_floors(int first_word, int words);
    for (int w = first_word; w < first_word + words; w++)
      check_register(ADDR_FLOOR + 14'(4 * w));
  endtask

  task automatic write_floor(int word, int low, int high, input logic [3:0] strobe = 4'hf);
    write_register(ADDR_FLOOR + 14'(4 * word), {16'(high), 16'(low)}, strobe);
  endtask

  task automatic init_floors(int first_word, int words);
    for (int w = first_word; w < first_word + words; w++)
      write_floor(w, stim.choose_floor(2 * w), stim.choose_floor(2 * w + 1));
  endtask

  // a floor word after an access whose outcome is open, where either value may stand
  task automatic resolve_floor(int word, int old_low, int old_high, int new_low, int new_high, bit must_be_new);
    logic [31:0] data;
    read_register(ADDR_FLOOR + 14'(4 * word), data);
    if (!(data == {16'(new_high), 16'(new_low)} || (!must_be_new && data == {16'(old_high), 16'(old_low)})))
      fail($sformatf("floor word %0d reads %h after an interrupted write of %h over %h", word, data,
                     {16'(new_high), 16'(new_low)}, {16'(old_high), 16'(old_low)}));
    set_floor_word(word, cycle, cycle, int'(data[15:0]), int'(data[31:16]));
  endtask

  function automatic input_plan make_ascan(longint start, bit last_mark, int floor_shift);
    input_plan plan;
    plan = new(start, last_mark);
    stim.fill(plan, floor_shift);
    return plan;
  endfunction

  // schedules positions back to back and returns the start of the slot after them
  function automatic longint schedule_positions(longint start, int counts [$], int spacing, int floor_shift);
    longint slot;
    slot = start;
    foreach (counts[p])
      for (int r = 0; r < counts[p]; r++) begin
        schedule(make_ascan(slot, r == counts[p] - 1, floor_shift));
        slot += spacing;
      end
    return slot;
  endfunction

  task automatic wait_until(longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_quiet();
    while (!input_idle() || pending.size() > 0 || bursts.size() > 0)
      @(negedge clk);
    wait_cycles(LOG_SETTLE + 8);
  endtask

  // resets

  function automatic void core_reset_model(longint fall, longint rise);
    core_reset_fall = fall;
    core_reset_rise = rise;
    reg_enable = 0;
    reg_window_first = 0;
    reg_window_last = 2047;
    reg_floor_shift = 0;
    reg_power_shift = 0;
    phase_reset_cycle = -1;
    status_reset();
    config_events.delete();
    last_config = null;
    trk_enable = 0;
    trk_window_first = 0;
    trk_window_last = 2047;
    trk_floor_shift = 0;
    trk_power_shift = 0;
    pending.delete();
    current_ascan = null;
    newest = null;
    have_last_start = 0;
    repeat_next = 0;
    ref_pending = 1;
    ignoring = 0;
    log_count = 0;
    due_history.delete();
    for (int e = 0; e < 256; e++) begin
      log_care[e] = '0;
      log_old_care[e] = '0;
    end
    model.reset();

    // bursts stop within a few cycles of the request
    for (int n = bursts.size() - 1; n >= 0; n--) begin
      if (bursts[n].first_cycle >= fall + CORE_OUTPUT_STOP) begin
        bursts.delete(n);
      end else begin
        if (bursts[n].first_cycle + bursts[n].length > fall + CORE_OUTPUT_STOP)
          bursts[n].length = int'(fall + CORE_OUTPUT_STOP - bursts[n].first_cycle);
        if (bursts[n].first_cycle + bursts[n].required > fall)
          bursts[n].required = fall > bursts[n].first_cycle ? int'(fall - bursts[n].first_cycle) : 0;
      end
    end
  endfunction

  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_model(cycle, cycle + length);
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  // the channels carry junk while the valids are low, floor addresses mostly
  longint unsigned junk_state = 64'h6a09_e667_f3bc_c908;

  function automatic void junk_channels();
    junk_state ^= junk_state >> 12;
    junk_state ^= junk_state << 25;
    junk_state ^= junk_state >> 27;
    s_axi_awaddr = junk_state[40] ? ADDR_FLOOR + 14'(4 * junk_state[6:0]) : junk_state[13:0];
    s_axi_araddr = junk_state[41] ? ADDR_FLOOR + 14'(4 * junk_state[22:16]) : junk_state[29:16];
    s_axi_wdata = junk_state[63:32];
    s_axi_wstrb = junk_state[45:42];
  endfunction

  task automatic axi_reset(int length);
    @(negedge clk);
    s_axi_aresetn = 1'b0;
    axi_generation++;
    axi_reset_fall = cycle;
    axi_reset_rise = cycle + 2 * length;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    repeat (2 * length) begin
      junk_channels();
      @(negedge clk);
    end
    s_axi_aresetn = 1'b1;
  endtask

  // both at once, the AXI reset covering exactly its minimum number of axi_clk edges
  task automatic both_resets();
    @(negedge clk);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    axi_generation++;
    axi_reset_fall = cycle;
    axi_reset_rise = cycle + 2 * AXI_RESET_CYCLES;
    core_reset_model(cycle, cycle + CORE_RESET_CYCLES);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    wait_cycles(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
  endtask

  task automatic power_up(int core_cycles, int axi_cycles);
    int total;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    core_reset_model(0, core_cycles);
    axi_reset_fall = 0;
    axi_reset_rise = 2 * axi_cycles;
    total = core_cycles > 2 * axi_cycles ? core_cycles : 2 * axi_cycles;
    if (total < CORE_OUTPUT_STOP)
      total = CORE_OUTPUT_STOP;
    for (int c = 1; c <= total; c++) begin
      @(negedge clk);
      if (c == core_cycles)
        rst_n = 1'b1;
      if (c == 2 * axi_cycles) begin
        s_axi_aresetn = 1'b1;
        axi_check = 1;
      end
      if (c == CORE_OUTPUT_STOP)
        output_check = 1;
    end
    output_check = 1;
    axi_check = 1;
  endtask

  task automatic identify();
    logic [31:0] id;
    read_register(ADDR_ID, id);
    lanes = int'(id[1:0]);
    stepping = int'(id[11:8]);
    if (lanes != 1 && lanes != 2) begin
      fail($sformatf("ID reports LANES %0d", lanes));
      lanes = 2;
    end
    if (stepping > 1) begin
      fail($sformatf("ID reports stepping %0d", stepping));
      stepping = 0;
    end
    model.lanes = lanes;
    model.stepping = stepping;
    void'(read_matches(ADDR_ID, id, cycle));
    check_state();
  endtask

  task automatic open_run(int floor_words, int core_cycles = 16, int axi_cycles = 8);
    power_up(core_cycles, axi_cycles);
    identify();
    init_floors(0, floor_words);
    stim.new_object();
  endtask

  // a run that goes on into another keeps its errors and does not stop
  task automatic finish_run(int minimum_beats, bit stop = 1);
    wait_quiet();
    check_state();
    check_log(log_count > 256 ? log_count - 256 : 0, log_count > 256 ? 256 : log_count);
    if (beats_checked < minimum_beats)
      fail($sformatf("%0d output beats checked, at least %0d expected", beats_checked, minimum_beats));
    if (bursts.size() > 0 || pending.size() > 0)
      fail("expected output still outstanding at the end");
    $display("checked %0d output beats in %0d bursts, %0d A-scans, %0d log entries, %0d cycles",
             beats_checked, bursts_started, ascans_started, log_count, cycle);
    if (!stop)
      return;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  // runs

  task automatic run_workload();
    int counts [$];
    longint start;
    longint next;
    int floor_shift;
    open_run(1024);
    floor_shift = random_range(0, 5);
    configure(random_range(0, 64), random_range(1980, 2047), floor_shift, random_range(9, 13));
    write_register(ADDR_CTRL, 32'h1);
    counts = '{4, 2, 3, 1};
    start = cycle + 40;
    next = schedule_positions(start, counts, ASCAN_CYCLES, floor_shift);
    $display("FIGURE workload_from_ns %0d", longint'(real'(start) * period_ns));
    wait_until(next - ASCAN_CYCLES + OUT_OFFSET + BEATS + 4);
    $display("FIGURE workload_to_ns %0d", longint'(real'(cycle) * period_ns));
    $display("FIGURE ascan_cycles %0d", (last_start - first_accepted_start) / (ascans_started - 1));
    if (latency_count > 0 && latency_min == latency_max)
      $display("FIGURE latency_cycles %0d", latency_min);
    else
      fail($sformatf("latency from %0d to %0d over %0d positions", latency_min, latency_max, latency_count));
    finish_run(4 * BEATS);
  endtask

  task automatic run_repeats();
    int counts [$];
    longint slot;
    int floor_shift;
    open_run(128);
    floor_shift = random_range(0, 6);
    configure(random_range(0, 40), random_range(160, 255), floor_shift, random_range(8, 13));
    write_register(ADDR_CTRL, 32'h1);

    // N = 1, then 16 repeats with no mark, then the 17th opens a new position
    slot = cycle + 40;
    counts = '{1};
    slot = schedule_positions(slot, counts, ASCAN_CYCLES, floor_shift);
    for (int r = 0; r < 17; r++) begin
      schedule(make_ascan(slot, 0, floor_shift));
      slot += ASCAN_CYCLES;
    end
    counts = '{1, 3};
    slot = schedule_positions(slot, counts, ASCAN_CYCLES, floor_shift);
    wait_until(slot - 3 * ASCAN_CYCLES + 200);
    configure(random_range(0, 100), random_range(101, 255), floor_shift, random_range(0, 15));
    wait_until(slot - ASCAN_CYCLES + OUT_OFFSET + BEATS + LOG_SETTLE);

    // REPEAT_OVERFLOW set, then cleared by writing 1
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, 32'h2);
    check_register(ADDR_STATUS);
    finish_run(4 * BEATS);
  endtask

  task automatic run_limits();
    int window_first [10] = '{0, 0, 2047, 0, 100, 1024, 512, 2047, 0, 5};
    int window_last [10] = '{2047, 0, 2047, 2047, 99, 1535, 1023, 0, 2047, 5};
    int floor_shifts [10] = '{0, 0, 15, 15, 2, 15, 15, 4, 7, 0};
    int power_shifts [10] = '{0, 15, 3, 8, 8, 6, 0, 9, 15, 4};
    longint slot;
    power_up(16, 8);
    identify();

    // floor regions of mixed, zero, all-ones and mixed values
    for (int w = 0; w < BINS / 2; w++) begin
      int low;
      int high;
      if (w >= 256 && w < 512) begin
        low = 0;
        high = 0;
        stim.floor_root_a[2 * w] = 0;
        stim.floor_root_b[2 * w] = 0;
        stim.floor_root_a[2 * w + 1] = 0;
        stim.floor_root_b[2 * w + 1] = 0;
      end else if (w >= 512 && w < 768) begin
        low = 16'hffff;
        high = 16'hffff;
        stim.floor_root_a[2 * w] = -1;
        stim.floor_root_a[2 * w + 1] = -1;
      end else if (w == 0 || w == 2 || w == 3 || w == 1023) begin
        low = random_range(1, 200);
        high = random_range(1, 200);
        stim.floor_root_a[2 * w] = -1;
        stim.floor_root_a[2 * w + 1] = -1;
      end else begin
        low = stim.choose_floor(2 * w);
        high = stim.choose_floor(2 * w + 1);
      end
      write_floor(w, low, high);
    end
    stim.new_object();
    stim.near_permille = 60;
    configure(window_first[0], window_last[0], floor_shifts[0], power_shifts[0]);
    write_register(ADDR_CTRL, 32'h1);

    // each A-scan with its own limits, in positions of two
    slot = cycle + 40;
    for (int n = 0; n < 10; n++) begin
      input_plan plan;
      int edges [7] = '{0, 1, 4, 5, 6, 2046, 2047};
      plan = make_ascan(slot + ASCAN_CYCLES * n, n % 2 == 1, floor_shifts[n]);

      // strong bins at and beside the single-bin windows, unmasked even at floor shift 15
      foreach (edges[e])
        plan.bin_data[edges[e]] = pack_bin((chance(50) ? 1 : -1) * random_range(5000, 20000),
                                           (chance(50) ? 1 : -1) * random_range(5000, 20000));
      if (n == 5)
        for (int k = 1024; k < 1536; k++)
          if (plan.bin_data[k] == pack_bin(-32768, -32768))
            plan.bin_data[k] = pack_bin(-32768, 32767);
      schedule(plan);
    end
    for (int n = 1; n < 10; n++) begin
      wait_until(slot + ASCAN_CYCLES * (n - 1) + 200);
      configure(window_first[n], window_last[n], floor_shifts[n], power_shifts[n]);
    end
    finish_run(5 * BEATS);
  endtask

  task automatic run_fullscale();
    longint slot;
    int floor_shift;
    input_plan first;
    input_plan second;
    open_run(128);
    floor_shift = random_range(0, 3);
    configure(random_range(0, 30), random_range(200, 255), floor_shift, 0);
    write_register(ADDR_CTRL, 32'h1);

    // 16 repeats at power shift 0, the incoherent sums saturating at different repeats
    // the 16th carries the last-repeat mark, so REPEAT_OVERFLOW stays clear
    for (int k = 0; k < BINS; k++)
      if (stim.object_amplitude[k] < 3000.0 && chance(50))
        stim.object_amplitude[k] = real'(random_range(300, 1200));
    stim.corner_permille = 150;
    slot = cycle + 40;
    for (int r = 0; r < MAX_REPEATS; r++) begin
      schedule(make_ascan(slot, r == MAX_REPEATS - 1, floor_shift));
      slot += ASCAN_CYCLES;
    end

    // a phase reference, then the same full-scale bins a step of 1/8 turn later
    first = new(slot, 0);
    second = new(slot + ASCAN_CYCLES, 1);
    for (int k = 0; k < BINS; k++) begin
      if (k < 64) begin
        int i;
        int q;
        real angle;
        angle = 6.283185307179586 * random_real();
        i = $rtoi($floor(12000.0 * $cos(angle) + 0.5));
        q = $rtoi($floor(12000.0 * $sin(angle) + 0.5));
        first.bin_data[k] = pack_bin(i, q);
        second.bin_data[k] = pack_bin($rtoi($floor(0.70710678 * real'(i - q) + 0.5)),
                                      $rtoi($floor(0.70710678 * real'(i + q) + 0.5)));
      end else begin
        case (random_below(4))
          0: first.bin_data[k] = pack_bin(32767, 32767);
          1: first.bin_data[k] = pack_bin(-32768, -32768);
          2: first.bin_data[k] = pack_bin(32767, -32768);
          default: first.bin_data[k] = pack_bin(-32768, 32767);
        endcase
        second.bin_data[k] = first.bin_data[k];
      end
    end
    schedule(first);
    schedule(second);

    // one repeat of full-scale corners everywhere
    stim.corner_permille = 1000;
    schedule(make_ascan(slot + 2 * ASCAN_CYCLES, 1, 0));
    wait_until(slot - ASCAN_CYCLES + 200);
    write_register(ADDR_CTRL, 32'h3);
    configure(0, 63, 0, 0);
    finish_run(3 * BEATS);
  endtask

  task automatic run_framing();
    input_plan plan;
    int counts [$];
    longint slot;
    longint start;
    int floor_shift;
    int minimum;
    open_run(128);
    floor_shift = random_range(0, 4);
    configure(random_range(0, 40), random_range(160, 255), floor_shift, random_range(8, 13));
    write_register(ADDR_CTRL, 32'h1);

    // beats while no A-scan is open
    plan = make_ascan(cycle + 20, 0, floor_shift);
    plan.first_mark = 0;
    plan.beats = 6;
    schedule(plan);
    wait_cycles(20 + 6 + 60);
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, 32'h1);
    check_register(ADDR_STATUS);

    // a clean position, then one with a gap of five cycles (R5)
    slot = cycle + 40;
    counts = '{2};
    slot = schedule_positions(slot, counts, ASCAN_CYCLES, floor_shift);
    plan = make_ascan(slot, 0, floor_shift);
    plan.gap_at = 300;
    plan.gap_cycles = 5;
    schedule(plan);
    schedule(make_ascan(slot + ASCAN_CYCLES, 1, floor_shift));
    slot += 2 * ASCAN_CYCLES;

    // early first beats at 0, 500 and 1000 with mixed last-repeat marks (R5)
    schedule(make_ascan(slot, 1, floor_shift));
    schedule(make_ascan(slot + 500, 0, floor_shift));
    schedule(make_ascan(slot + 1000, 1, floor_shift));
    slot += 1000 + 1100;

    // five starts within 1030 cycles, the fifth merging into the fourth
    start = slot;
    for (int n = 0; n < 5; n++)
      schedule(make_ascan(start + 200 * n, n == 2 || n == 4, floor_shift));
    slot = start + 800 + 1100;

    // a clean position with the phase chain broken, then a phase reference
    counts = '{2};
    slot = schedule_positions(slot, counts, ASCAN_CYCLES, floor_shift);
    counts = '{3};
    slot = schedule_positions(slot, counts, ASCAN_CYCLES, floor_shift);
    wait_until(slot - 4 * ASCAN_CYCLES + 300);
    write_register(ADDR_CTRL, 32'h3);
    wait_until(slot - ASCAN_CYCLES + OUT_OFFSET + BEATS + LOG_SETTLE);
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, 32'h9);
    check_register(ADDR_STATUS);

    // crowded starts through a full turn of the log
    watchdog_limit = 200000;
    crowds(floor_shift, minimum);
    finish_run(5 * BEATS + minimum);
  endtask

  // runs a write and a read that start in the same axi_clk cycle
  task automatic write_and_read(logic [13:0] write_address, logic [31:0] data, logic [13:0] read_address,
                                int aw_delay, int w_delay, int b_delay, int ar_delay, int r_delay);
    axi_request write;
    axi_request read;
    write = write_request(write_address, data);
    write.address_delay = aw_delay;
    write.data_delay = w_delay;
    write.response_delay = b_delay;
    read = read_request(read_address);
    read.address_delay = ar_delay;
    read.response_delay = r_delay;
    read.check = 1;
    fork
      issue(write);
      issue(read);
    join
    expect_okay(write);
  endtask

  task automatic run_axi();
    longint slot;
    int floor_shift;
    axi_request request;
    int word;
    open_run(128);
    floor_shift = random_range(0, 4);
    configure(0, 255, floor_shift, random_range(8, 13));

    // register map corners while idle
    check_register(ADDR_CTRL | 14'h3);
    write_register(ADDR_SHIFTS | 14'h1, {20'h0, 4'(random_range(8, 13)), 4'h0, 4'(floor_shift)});
    check_register(ADDR_SHIFTS | 14'h2);
    write_register(ADDR_ID, 32'hffff_ffff);
    write_register(ADDR_LOG_NEXT, 32'hffff_ffff);
    write_register(ADDR_STATUS, 32'hffff_ffff);
    write_register(ADDR_LOG + 14'h10, 32'h1234_5678);
    write_register(14'h0018, 32'hffff_ffff);
    write_register(14'h0ffc, 32'hffff_ffff);
    write_register(14'h2800, 32'hffff_ffff);
    write_register(14'h3ffc, 32'hffff_ffff);
    check_register(ADDR_ID);
    check_register(ADDR_LOG_NEXT);
    check_register(14'h0018);
    check_register(14'h0ffc);
    check_register(14'h2800);
    check_register(14'h3ffc);
    check_register(ADDR_WINDOW);
    write_register(ADDR_WINDOW, 32'hffff_ffff);
    write_register(ADDR_SHIFTS, 32'hffff_ffff);
    write_register(ADDR_CTRL, 32'hffff_fffe);
    check_register(ADDR_WINDOW);
    check_register(ADDR_SHIFTS);
    check_register(ADDR_CTRL);
    write_register(ADDR_CTRL, 32'hffff_ffff, 4'b1110);
    write_register(ADDR_STATUS, 32'hffff_ffff, 4'b1110);
    check_register(ADDR_CTRL);
    write_register(ADDR_SHIFTS, {20'h0, 4'(random_range(8, 13)), 4'h0, 4'(floor_shift)});
    write_register(ADDR_WINDOW, 32'hffff_0014, 4'b0011);
    check_register(ADDR_WINDOW);
    write_register(ADDR_WINDOW, 32'h00e0_ffff, 4'b0100);
    check_register(ADDR_WINDOW);
    write_register(ADDR_WINDOW, 32'h0000_0000, 4'b1000);
    check_register(ADDR_WINDOW);
    write_register(ADDR_FLOOR + 14'h8, 32'h5a00_00a5, 4'b1001);
    check_register(ADDR_FLOOR + 14'h8);
    write_register(ADDR_FLOOR + 14'h8, 32'h00c3_3c00, 4'b0110);
    check_register(ADDR_FLOOR + 14'hb);
    configure(random_range(8, 40), random_range(120, 199), floor_shift, random_range(8, 13));
    write_register(ADDR_CTRL, 32'h1);
    check_register(ADDR_CTRL);

    // write and read of WINDOW together, the write served first
    slot = cycle + 40;
    schedule(make_ascan(slot, 0, floor_shift));
    schedule(make_ascan(slot + ASCAN_CYCLES, 1, floor_shift));
    schedule(make_ascan(slot + 2 * ASCAN_CYCLES, 0, floor_shift));
    schedule(make_ascan(slot + 3 * ASCAN_CYCLES, 0, floor_shift));
    schedule(make_ascan(slot + 4 * ASCAN_CYCLES, 1, floor_shift));
    wait_until(slot + 150);
    write_and_read(ADDR_WINDOW, {5'h0, 11'(random_range(100, 199)), 5'h0, 11'(random_range(0, 60))},
                   ADDR_WINDOW, 0, 0, 0, 0, 0);
    wait_until(slot + 400);
    write_and_read(ADDR_SHIFTS, {20'h0, 4'(random_range(8, 13)), 4'h0, 4'(floor_shift)},
                   ADDR_SHIFTS, 0, 0, 0, 0, 0);

    // address before data, data before address
    wait_until(slot + ASCAN_CYCLES + 150);
    request = write_request(ADDR_SHIFTS, {20'h0, 4'(random_range(8, 13)), 4'h0, 4'(floor_shift)});
    request.data_delay = 3;
    issue(request);
    expect_okay(request);
    request = write_request(ADDR_WINDOW, {5'h0, 11'(random_range(100, 199)), 5'h0, 11'(random_range(0, 60))});
    request.address_delay = 4;
    issue(request);
    expect_okay(request);
    check_register(ADDR_WINDOW);
    check_register(ADDR_SHIFTS);

    // responses held while the master is not ready, with another access waiting
    wait_until(slot + 2 * ASCAN_CYCLES + 150);
    write_and_read(ADDR_SHIFTS, {20'h0, 4'(random_range(8, 13)), 4'h0, 4'(floor_shift)},
                   ADDR_CTRL, 0, 0, 12, 0, 0);
    write_and_read(ADDR_STATUS, 32'h0, ADDR_LOG_NEXT, 2, 2, 0, 0, 10);
    check_register(ADDR_LOG + 14'h8, 9);

    // floor writes outside both windows during a burst, log reads of settled and changing entries
    wait_until(slot + 3 * ASCAN_CYCLES + 100);
    for (int n = 0; n < 4; n++) begin
      word = random_range(102, 127);
      write_floor(word, random_below(65536), random_below(65536), n == 3 ? 4'b0011 : 4'hf);
      check_register(ADDR_FLOOR + 14'(4 * word));
    end
    wait_until(slot + 4 * ASCAN_CYCLES - 8);
    for (int n = 0; n < 6; n++)
      check_log(3, 1);
    check_register(ADDR_LOG_NEXT);
    for (int n = 0; n < 3; n++)
      check_log(n, 1);

    // a write answered just before the next start applies to it
    wait_until(slot + 4 * ASCAN_CYCLES + 1022);
    request = write_request(ADDR_WINDOW, {5'h0, 11'(random_range(100, 199)), 5'h0, 11'(random_range(0, 60))});
    issue(request);
    expect_okay(request);
    slot = slot + 5 * ASCAN_CYCLES;
    if (slot < request.response + 2)
      slot = request.response + 2;
    if (slot < cycle + 2)
      slot = cycle + 2;
    schedule(make_ascan(slot, 0, floor_shift));
    schedule(make_ascan(slot + ASCAN_CYCLES, 1, floor_shift));

    // ENABLE cleared during a last repeat, which completes, while the next A-scan is ignored
    wait_until(slot + ASCAN_CYCLES + 200);
    write_register(ADDR_CTRL, 32'h0);
    check_register(ADDR_CTRL);
    schedule(make_ascan(slot + 2 * ASCAN_CYCLES, 1, floor_shift));
    wait_until(slot + 3 * ASCAN_CYCLES + 40);
    write_register(ADDR_CTRL, 32'h1);
    slot = cycle + 20;
    schedule(make_ascan(slot, 0, floor_shift));
    schedule(make_ascan(slot + ASCAN_CYCLES, 1, floor_shift));

    // PHASE_RESET reads 1 until the next A-scan starts
    wait_until(slot + 300);
    write_register(ADDR_CTRL, 32'h3);
    check_register(ADDR_CTRL);
    wait_until(slot + ASCAN_CYCLES + 100);
    check_register(ADDR_CTRL);

    // floors of bins 0 to 3 rewritten in an idle gap apply to a burst 8 cycles after the response (R2)
    wait_until(slot + 2 * ASCAN_CYCLES + 40);
    configure(0, 3, 0, random_range(6, 12));
    write_floor(0, 16'hffff, 16'hffff);
    write_floor(1, 16'hffff, 16'hffff);
    begin
      input_plan plan;
      slot = cycle + 20;
      plan = make_ascan(slot, 0, 0);
      for (int k = 0; k < 4; k++)
        plan.bin_data[k] = pack_bin(random_range(-180, 180), random_range(-180, 180));
      schedule(plan);
      wait_until(slot + BEATS + 40);
      write_floor(0, 0, 0);
      request = write_request(ADDR_FLOOR + 14'h4, 32'h0);
      issue(request);
      expect_okay(request);
      slot = request.response + FLOOR_SETTLE;
      plan = make_ascan(slot, 1, 0);
      for (int k = 0; k < 4; k++)
        plan.bin_data[k] = pack_bin(random_range(-180, 180), random_range(-180, 180));
      schedule(plan);
    end

    // the log is read only
    write_register(ADDR_LOG + 14'h8, 32'h1234_5678);
    write_register(ADDR_LOG + 14'hc, 32'h9abc_def0);
    check_log(1, 1);
    finish_run(5 * BEATS);
  endtask

  // the last floor accesses before a reset: a write, sometimes of some bytes, then a read of another macro word
  task automatic floor_mix();
    int word;
    int other;
    word = random_range(8, 127);
    do
      other = random_range(8, 127);
    while ((other >> 2) == (word >> 2));
    write_floor(word, stim.choose_floor(2 * word), stim.choose_floor(2 * word + 1),
                chance(50) ? 4'hf : 4'(random_range(1, 14)));
    check_register(ADDR_FLOOR + 14'(4 * other));
  endtask

  // core reset at several points of the schedule, then in every cycle of an access (R3, R4, R6)
  task automatic run_core_reset();
    int offsets [4] = '{310, 1033, 1063, 1095};
    longint slot;
    int floor_shift;
    axi_request request;
    open_run(128);
    floor_shift = random_range(0, 4);
    configure(random_range(0, 40), random_range(160, 255), floor_shift, random_range(8, 13));
    write_register(ADDR_CTRL, 32'h1);

    // a floor write, a read of another macro word, then a reset with nothing in flight
    floor_mix();
    wait_cycles(random_range(20, 200));
    core_reset(CORE_RESET_CYCLES);
    check_floors(0, 128);
    configure(random_range(0, 40), random_range(160, 255), floor_shift, random_range(8, 13));
    write_register(ADDR_CTRL, 32'h1);

    foreach (offsets[n]) begin
      int counts [$];
      counts = '{3};
      floor_mix();
      slot = cycle + 40;
      void'(schedule_positions(slot, counts, ASCAN_CYCLES, floor_shift));
      if (offsets[n] > 400) begin
        wait_until(slot + 2 * ASCAN_CYCLES + 100);
        check_log(0, 2);
        check_register(ADDR_LOG_NEXT);
      end
      wait_until(slot + 2 * ASCAN_CYCLES + offsets[n] - 1);
      core_reset(CORE_RESET_CYCLES);

      // the first access after the reset is served normally
      write_register(ADDR_WINDOW, {5'h0, 11'(random_range(160, 255)), 5'h0, 11'(random_range(0, 40))});
      check_state();
      check_floors(0, 128);
      while (!input_idle())
        @(negedge clk);
      cancel_input();
      write_register(ADDR_SHIFTS, {20'h0, 4'(random_range(8, 13)), 4'h0, 4'(floor_shift)});
      write_register(ADDR_CTRL, 32'h1);
    end
    begin
      int counts [$];
      counts = '{2, 1};
      slot = schedule_positions(cycle + 40, counts, ASCAN_CYCLES, floor_shift);
      wait_until(slot + OUT_OFFSET + LOG_SETTLE);
    end
    check_log(0, 3);

    // reset in every core cycle of a register write, a floor write, a register read and a floor read
    for (int kind = 0; kind < 4; kind++) begin
      for (int k = 0; k < 34; k++) begin
        logic [31:0] old_window;
        logic [31:0] new_window;
        int old_low;
        int old_high;
        int new_low;
        int new_high;
        int hold;
        longint rise;
        old_window = {5'h0, 11'(random_range(300, 2000)), 5'h0, 11'(random_range(1, 200))};
        new_window = {5'h0, 11'(random_range(300, 2000)), 5'h0, 11'(random_range(1, 200))};
        write_register(ADDR_WINDOW, old_window);
        hold = k % 3 == 1 ? 8 : 0;
        new_low = random_below(65536);
        new_high = random_below(65536);
        old_low = stim.floor_value[2 * (k + 64)];
        old_high = stim.floor_value[2 * (k + 64) + 1];
        if (kind == 1 || kind == 3)
          check_register(ADDR_FLOOR + 14'(4 * random_range(0, 63)));
        if (kind == 0)
          request = write_request(ADDR_WINDOW, new_window);
        else if (kind == 1)
          request = write_request(ADDR_FLOOR + 14'(4 * (k + 64)), {16'(new_high), 16'(new_low)});
        else if (kind == 2)
          request = read_request(ADDR_WINDOW);
        else
          request = read_request(ADDR_FLOOR + 14'(4 * (k + 64)));
        request.response_delay = hold;
        fork
          issue(request);
          begin
            wait_cycles(k);
            core_reset(CORE_RESET_CYCLES);
          end
        join
        rise = core_reset_rise;
        if (!request.done)
          fail($sformatf("access hung with the core reset %0d cycles into it", k));
        else if (request.resp !== RESP_OKAY && request.resp !== RESP_SLVERR)
          fail($sformatf("response %0d with the core reset %0d cycles into the access", request.resp, k));
        else if (request.accept > rise && request.resp !== RESP_OKAY)
          fail("access accepted after the core reset ended did not complete with OKAY");
        if (kind == 2 && request.done && request.resp === RESP_OKAY) begin
          if (request.accept > rise ? request.data !== WINDOW_RESET : request.data !== old_window)
            fail($sformatf("read with the core reset %0d cycles into it returned %h", k, request.data));
        end

        if (kind == 3 && request.done && request.resp === RESP_OKAY)
          void'(read_matches(request.address, request.data, request.accept));

        // first access after the reset, then the outcome and the rest of its macro word
        if (kind == 1)
          resolve_floor(k + 64, old_low, old_high, new_low, new_high, request.done && request.resp === RESP_OKAY);
        else
          check_register(ADDR_WINDOW);
        check_register(ADDR_CTRL);
        if (kind == 1 || kind == 3)
          check_floors((k + 64) & ~3, 4);
      end
    end
    check_floors(0, 128);
    finish_run(2 * BEATS);
  endtask

  // a floor word of another macro word than the given one, away from every window
  function automatic int other_floor_word(int word);
    int other;
    do
      other = random_range(100, 127);
    while ((other >> 2) == (word >> 2));
    return other;
  endfunction

  // a settled log entry with a step, other than the given one
  function automatic int other_log_entry(int entry);
    int other;
    do
      other = random_range(1, 6);
    while (other == entry);
    return other;
  endfunction

  // kind 0 floor write, 1 floor read, 2 log read, each cut by an AXI reset k cycles after it is issued
  task automatic drop_sweep(int cycles);
    axi_request request;
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < cycles; k++) begin
        int word;
        int entry;
        int other;
        int old_low;
        int old_high;
        int new_low;
        int new_high;
        word = random_range(100, 127);
        entry = random_range(1, 6);
        old_low = stim.floor_value[2 * word];
        old_high = stim.floor_value[2 * word + 1];
        new_low = random_below(65536);
        new_high = random_below(65536);
        if (kind == 0)
          request = write_request(ADDR_FLOOR + 14'(4 * word), {16'(new_high), 16'(new_low)});
        else if (kind == 1)
          request = read_request(ADDR_FLOOR + 14'(4 * word));
        else
          request = read_request(ADDR_LOG + 14'(8 * entry + 4 * (k % 2)));
        request.check = kind != 0;
        request.response_delay = k % 5 == 3 ? 4 : 0;
        fork
          issue(request);
          begin
            wait_cycles(k);
            axi_reset(AXI_RESET_CYCLES);
          end
        join

        // the first access after the reset
        case ((k + kind) % 4)
          0: check_register(ADDR_FLOOR + 14'(4 * other_floor_word(word)));
          1: begin
            other = other_log_entry(entry);
            check_register(ADDR_LOG + 14'(8 * other + 4 * (k % 2)));
          end
          2: begin
            other = other_floor_word(word);
            write_floor(other, random_below(65536), random_below(65536));
            check_floors(other & ~3, 4);
          end
          default: check_register(ADDR_WINDOW);
        endcase

        // the cut access took effect or not, and nothing else changed
        if (kind == 0) begin
          resolve_floor(word, old_low, old_high, new_low, new_high, request.done && request.resp === RESP_OKAY);
          check_floors(word & ~3, 4);
        end else begin
          check_register(request.address);
        end
      end
    end
  endtask

  // AXI reset alone, with averaging going on
  task automatic run_axi_reset();
    longint slot;
    int floor_shift;
    int counts [$];
    axi_request request;
    open_run(128);
    floor_shift = random_range(0, 4);
    configure(random_range(0, 40), random_range(120, 180), floor_shift, random_range(8, 13));
    write_register(ADDR_CTRL, 32'h1);

    // mid-traffic, with a read, a floor write and nothing in flight
    counts = '{2, 3, 2};
    slot = cycle + 40;
    void'(schedule_positions(slot, counts, ASCAN_CYCLES, floor_shift));
    wait_until(slot + ASCAN_CYCLES + 300);
    request = read_request(ADDR_LOG);
    fork
      issue(request);
      begin
        wait_cycles(3);
        axi_reset(AXI_RESET_CYCLES);
      end
    join
    check_register(ADDR_WINDOW);
    check_state();
    wait_until(slot + 3 * ASCAN_CYCLES + 500);
    begin
      int word;
      int old_low;
      int old_high;
      int new_low;
      int new_high;
      word = random_range(100, 127);
      old_low = stim.floor_value[2 * word];
      old_high = stim.floor_value[2 * word + 1];
      new_low = random_below(65536);
      new_high = random_below(65536);
      request = write_request(ADDR_FLOOR + 14'(4 * word), {16'(new_high), 16'(new_low)});
      fork
        issue(request);
        begin
          wait_cycles(5);
          axi_reset(AXI_RESET_CYCLES);
        end
      join
      resolve_floor(word, old_low, old_high, new_low, new_high, request.done && request.resp === RESP_OKAY);
    end
    wait_until(slot + 5 * ASCAN_CYCLES + 700);
    axi_reset(AXI_RESET_CYCLES);
    check_state();
    wait_quiet();

    // in every core cycle of a register write, a floor write and a read of LOG_NEXT
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < 30; k++) begin
        logic [31:0] old_window;
        logic [31:0] new_window;
        int old_low;
        int old_high;
        int new_low;
        int new_high;
        old_window = {5'h0, reg_window_last, 5'h0, reg_window_first};
        new_window = {5'h0, 11'(random_range(120, 180)), 5'h0, 11'(random_range(0, 40))};
        new_low = random_below(65536);
        new_high = random_below(65536);
        old_low = stim.floor_value[2 * (k + 90)];
        old_high = stim.floor_value[2 * (k + 90) + 1];
        if (kind == 0)
          request = write_request(ADDR_WINDOW, new_window);
        else if (kind == 1)
          request = write_request(ADDR_FLOOR + 14'(4 * (k + 90)), {16'(new_high), 16'(new_low)});
        else
          request = read_request(ADDR_LOG_NEXT);
        request.response_delay = k % 3 == 1 ? 6 : 0;
        fork
          issue(request);
          begin
            wait_cycles(k);
            axi_reset(AXI_RESET_CYCLES);
          end
        join
        if (kind == 0) begin
          logic [31:0] seen;
          read_register(ADDR_WINDOW, seen);
          if (seen !== new_window && (seen !== old_window || (request.done && request.resp === RESP_OKAY)))
            fail($sformatf("WINDOW reads %h after an interrupted write of %h over %h", seen, new_window, old_window));
          if (!(request.done && request.resp === RESP_OKAY) && seen === new_window)
            write_register(ADDR_WINDOW, new_window);
        end else if (kind == 1) begin
          resolve_floor(k + 90, old_low, old_high, new_low, new_high, request.done && request.resp === RESP_OKAY);
          check_floors((k + 90) & ~3, 4);
        end else begin
          check_register(ADDR_LOG_NEXT);
        end
      end
    end

    // floor and log accesses cut by the AXI reset in every core cycle, idle and beside bursts, each
    // followed at once by another access whose answer must be its own
    drop_sweep(36);

    // beside bursts, whose starts fall on varied phases of the floor stream's four-cycle wheel
    slot = cycle + 40;
    for (int n = 0; n < 12; n++) begin
      schedule(make_ascan(slot, n % 3 != 0, floor_shift));
      slot += ASCAN_CYCLES + random_below(4);
    end
    drop_sweep(40);
    wait_quiet();
    check_floors(0, 128);

    // averaging after all of it
    counts = '{2};
    slot = schedule_positions(cycle + 40, counts, ASCAN_CYCLES, floor_shift);
    finish_run(4 * BEATS);
  endtask

  task automatic random_traffic(int ascans);
    longint slot;
    int floor_shift;
    int left;
    floor_shift = int'(reg_floor_shift);
    slot = cycle + 40;
    if (have_last_start && slot < last_start + ASCAN_CYCLES + 8)
      slot = last_start + ASCAN_CYCLES + 8;
    left = ascans;
    while (left > 0) begin
      int repeats;
      repeats = random_range(1, 4);
      if (repeats > left)
        repeats = left;
      for (int r = 0; r < repeats; r++) begin
        schedule(make_ascan(slot, r == repeats - 1, floor_shift));
        wait_until(slot + random_range(60, 600));
        if (chance(30))
          configure(random_range(0, 60), random_range(60, 255), floor_shift, random_range(0, 15));
        else if (chance(40))
          check_register(ADDR_STATUS);
        else
          check_log(log_count > 0 ? log_count - 1 : 0, 1);
        slot += random_range(ASCAN_CYCLES, ASCAN_CYCLES + 60);
        wait_until(slot - 200);
      end
      left -= repeats;
    end
  endtask

  // both resets at their minimum lengths, alone and together, from a busy state
  task automatic run_resets();
    int floor_shift;
    open_run(128, CORE_RESET_CYCLES, AXI_RESET_CYCLES);
    floor_shift = random_range(0, 4);
    configure(random_range(0, 40), random_range(120, 255), floor_shift, random_range(4, 12));
    write_register(ADDR_CTRL, 32'h1);
    random_traffic(4);

    // core alone
    wait_cycles(random_range(100, 900));
    core_reset(CORE_RESET_CYCLES);
    check_state();
    while (!input_idle())
      @(negedge clk);
    cancel_input();
    configure(random_range(0, 40), random_range(120, 255), floor_shift, random_range(4, 12));
    write_register(ADDR_CTRL, 32'h1);
    random_traffic(3);

    // AXI alone
    wait_cycles(random_range(100, 900));
    axi_reset(AXI_RESET_CYCLES);
    check_state();
    random_traffic(3);

    // together
    wait_cycles(random_range(100, 900));
    both_resets();
    check_state();
    while (!input_idle())
      @(negedge clk);
    cancel_input();
    configure(random_range(0, 40), random_range(120, 255), floor_shift, random_range(4, 12));
    write_register(ADDR_CTRL, 32'h1);
    random_traffic(3);
    finish_run(2 * BEATS);
  endtask

  // spacings of 1040 to 1043 across position changes, ENABLE and PHASE_RESET writes (R1)
  task automatic run_spacing();
    int counts [8] = '{2, 1, 3, 2, 1, 2, 3, 1};
    longint slot;
    longint starts [$];
    int floor_shift;
    int n;
    open_run(128);
    floor_shift = random_range(0, 4);
    configure(random_range(0, 40), random_range(120, 255), floor_shift, random_range(8, 13));
    write_register(ADDR_CTRL, 32'h1);
    slot = cycle + 40;
    n = 0;
    foreach (counts[p])
      for (int r = 0; r < counts[p]; r++) begin
        schedule(make_ascan(slot, r == counts[p] - 1, floor_shift));
        starts.push_back(slot);
        slot += ASCAN_CYCLES + n % 4;
        n++;
      end

    // new configuration at each position change
    wait_until(starts[1] + 200);
    configure(random_range(0, 60), random_range(100, 255), floor_shift, random_range(0, 15));
    wait_until(starts[2] + 200);
    configure(random_range(0, 60), random_range(100, 255), floor_shift, random_range(0, 15));

    // ENABLE off and on inside one burst makes the next A-scan a phase reference inside its position
    wait_until(starts[4] + 150);
    write_register(ADDR_CTRL, 32'h0);
    write_register(ADDR_CTRL, 32'h1);
    wait_until(starts[7] + 200);
    configure(random_range(0, 60), random_range(100, 255), floor_shift, random_range(0, 15));
    wait_until(starts[9] + 150);
    write_register(ADDR_CTRL, 32'h3);
    wait_until(starts[10] + 200);
    configure(random_range(0, 60), random_range(100, 255), floor_shift, random_range(0, 15));
    finish_run(8 * BEATS);
  endtask

  // starts closer than an A-scan, up to four within 1,030 cycles, with clean positions between the
  // crowds and a full turn of the log; every window lies inside the beats that arrived in time, so the
  // phase steps and the running phase stay defined
  task automatic crowds(input int floor_shift, output int minimum);
    longint slot;
    int checked_at [3] = '{40, 70, 140};
    int checkpoint;
    configure(random_range(12, 30), random_range(150, 255), floor_shift, random_range(8, 13));
    slot = cycle + 40;
    minimum = 0;
    checkpoint = 0;
    while (log_count < 270) begin
      int left;
      int crowd;
      longint spacings [4];
      crowd = random_range(20, 34);
      left = random_range(1, 4);
      for (int n = 0; n < 4; n++)
        spacings[n] = ASCAN_CYCLES;

      // a crowd in which any five starts span at least 1,048 cycles
      for (int n = 0; n < crowd; n++) begin
        int spacing;
        bit last;
        last = left == 1 || n == crowd - 1;
        left = last ? random_range(1, 4) : left - 1;
        schedule(make_ascan(slot, last, floor_shift));
        spacing = random_range(262, 330);
        if (spacings[1] + spacings[2] + spacings[3] + spacing < 1048)
          spacing = int'(1048 - spacings[1] - spacings[2] - spacings[3]);
        spacings = '{spacings[1], spacings[2], spacings[3], spacing};
        if (n == crowd - 1)
          spacing = ASCAN_CYCLES + random_below(4);
        wait_until(slot + 60);
        if (checkpoint < 3 && log_count >= checked_at[checkpoint]) begin
          check_register(ADDR_LOG_NEXT);
          checkpoint++;
        end else if (chance(20)) begin
          check_log(log_count > 0 ? log_count - 1 : 0, 1);
        end
        slot += spacing;
        wait_until(slot - 100);
      end

      // a clean position with its own N, back to back at 1,040 to 1,043, after a new configuration
      wait_until(slot - ASCAN_CYCLES + 60);
      configure(random_range(8, 30), random_range(100, 255), floor_shift, random_range(0, 15));
      if (chance(20))
        configure(300, 200, floor_shift, random_range(0, 15));
      check_register(ADDR_LOG_NEXT);
      left = random_range(1, 3);
      for (int r = 0; r < left; r++) begin
        schedule(make_ascan(slot, r == left - 1, floor_shift));
        slot += ASCAN_CYCLES + random_below(4);
      end
      minimum += BEATS;
      wait_until(slot - 200);
      configure(random_range(12, 30), random_range(150, 255), floor_shift, random_range(8, 13));
    end
  endtask

  // model values against hand calculations
  localparam int HAND_CHECKS = 8;
  logic [31:0] hand_values [5 * HAND_CHECKS];

  task automatic check_model();
    for (int n = 0; n < 5 * HAND_CHECKS; n++)
      hand_values[n] = '0;
    $readmemh("tests/cases/model_checks.hex", hand_values);
    for (int n = 0; n < HAND_CHECKS; n++) begin
      int first;
      int second;
      int a;
      int b;
      a = int'(hand_values[5 * n + 1]);
      b = int'(hand_values[5 * n + 2]);
      first = 0;
      second = 0;
      case (hand_values[5 * n])
        1: cos_sin(a, first, second);
        2: vectoring(a, b, first, second);
        3: first = coherent_out(longint'(a), b);
        4: first = incoherent_out(longint'(a), b);
        default: fail($sformatf("model check %0d has no kind", n));
      endcase
      if (first != int'(hand_values[5 * n + 3]) || second != int'(hand_values[5 * n + 4]))
        fail($sformatf("model check %0d: %0d %0d, worked by hand %0d %0d", n, first, second,
                       int'(hand_values[5 * n + 3]), int'(hand_values[5 * n + 4])));
    end
  endtask

  // every kind of traffic and register access mixed, with the phase chain re-anchored after framing errors
  task automatic run_random();
    longint slot;
    int floor_shift;
    int left;
    int minimum;
    bit anchor;
    open_run(128);
    floor_shift = random_range(0, 6);
    configure(random_range(0, 60), random_range(60, 199), floor_shift, random_range(6, 14));
    write_register(ADDR_CTRL, 32'h1);
    slot = cycle + 40;
    left = random_range(1, 5);
    minimum = 0;
    anchor = 0;
    for (int n = 0; n < 28; n++) begin
      input_plan plan;
      int spacing;
      int pick;
      bit last;
      last = left == 1;
      left = last ? random_range(1, 5) : left - 1;
      plan = make_ascan(slot, last, floor_shift);
      pick = random_below(100);
      if (pick < 5) begin
        plan.gap_at = random_range(1, 1000);
        plan.gap_cycles = random_range(1, 4);
        anchor = 1;
      end
      schedule(plan);
      pick = random_below(100);
      spacing = pick < 80 ? ASCAN_CYCLES + random_below(4) : pick < 94 ? random_range(1200, 1500) : random_range(600, 1000);
      if (spacing < ASCAN_CYCLES)
        anchor = 1;
      else if (last)
        minimum += BEATS;

      // one register action inside the burst
      wait_until(slot + random_range(50, 200));
      case (random_below(10))
        0, 1: configure(random_range(0, 60), random_range(60, 199), floor_shift, random_range(0, 15));
        2: write_register(ADDR_CTRL, 32'h3);
        3: begin
          write_register(ADDR_CTRL, 32'h0);
          write_register(ADDR_CTRL, 32'h1);
        end
        4: begin
          check_register(ADDR_STATUS);
          write_register(ADDR_STATUS, 32'hf);
          check_register(ADDR_STATUS);
        end
        5: check_log(log_count > 0 ? random_below(log_count) : 0, 1);
        6: write_floor(random_range(100, 127), random_below(65536), random_below(65536));
        7: check_register(ADDR_LOG_NEXT);
        8: check_register(ADDR_CTRL);
        default: ;
      endcase
      if (anchor) begin
        write_register(ADDR_CTRL, 32'h3);
        anchor = 0;
      end

      // a long gap carries floor writes to the first bins, which apply to the next burst
      if (spacing > 1100) begin
        wait_until(slot + BEATS + 20);
        for (int w = 0; w < 4; w++)
          if (chance(50))
            write_floor(w, stim.choose_floor(2 * w), stim.choose_floor(2 * w + 1));
        if (slot + spacing < cycle + 2 * FLOOR_SETTLE)
          spacing = int'(cycle + 2 * FLOOR_SETTLE - slot);
      end
      slot += spacing;
      wait_until(slot - 100);
    end
    finish_run(minimum);
  endtask

  // gaps inside bursts

  class gap_step;
    input_plan plan;
    string     what;
    int        window_first;
    int        window_last;
    int        zero_bins [$];
    bit        keep_zeros;
    int        spacing;
    bit        hand;
    bit        framing_once;
  endclass

  localparam logic [31:0] HAND_UPPER = 32'h0180_0589;

  gap_step previous_step = null;
  bit      gap_masked = 0;
  int      gap_zero_bins [$];
  int      gap_outputs = 0;

  function automatic input_plan gap_plan(bit last_mark);
    input_plan plan;
    plan = new(0, last_mark);
    for (int k = 0; k < BINS; k++)
      plan.bin_data[k] = pack_bin((chance(50) ? 1 : -1) * random_range(100, 20000),
                                  (chance(50) ? 1 : -1) * random_range(100, 20000));
    return plan;
  endfunction

  function automatic gap_step gap_new(string what, input_plan plan, int window_first, int window_last);
    gap_step step;
    step = new();
    step.plan = plan;
    step.what = what;
    step.window_first = window_first < 0 ? 0 : window_first;
    step.window_last = window_last > BINS - 1 ? BINS - 1 : window_last;
    step.keep_zeros = 0;
    step.spacing = 0;
    step.hand = 0;
    step.framing_once = 0;
    return step;
  endfunction

  // cycle of the last beat, counted from the first
  function automatic int last_beat(input_plan plan);
    if (plan.gap_at > 0 && plan.gap_at < plan.beats)
      return plan.beats - 1 + plan.gap_cycles;
    return plan.beats - 1;
  endfunction

  // bins of the window whose floor is 0 in the masked form: some at random, and the given ones
  function automatic void gap_zeros(gap_step step, int must, int also, int avoid_first, int avoid_last);
    for (int k = step.window_first; k <= step.window_last; k++)
      if ((chance(40) || k == must || k == also) && !(k >= avoid_first && k <= avoid_last))
        step.zero_bins.push_back(k);
  endfunction

  // masked neighbours around the bins under test
  function automatic void gap_widen(gap_step step);
    step.window_first = step.window_first - random_below(17);
    step.window_last = step.window_last + random_below(17);
    if (step.window_first < 0)
      step.window_first = 0;
    if (step.window_last > BINS - 1)
      step.window_last = BINS - 1;
  endfunction

  // floors of 0xFFFF but at the given bins; with keep, zeros set before stay
  task automatic zero_floors(int chosen [$], bit keep);
    int zeros [$];
    bit words [int];
    zeros = chosen;
    if (keep)
      foreach (gap_zero_bins[n])
        zeros.push_back(gap_zero_bins[n]);
    foreach (gap_zero_bins[n])
      words[gap_zero_bins[n] / 2] = 1;
    foreach (zeros[n])
      words[zeros[n] / 2] = 1;
    foreach (words[w]) begin
      int low;
      int high;
      low = 16'hffff;
      high = 16'hffff;
      foreach (zeros[n]) begin
        if (zeros[n] == 2 * w)
          low = 0;
        if (zeros[n] == 2 * w + 1)
          high = 0;
      end
      if (stim.floor_value[2 * w] != low || stim.floor_value[2 * w + 1] != high)
        write_floor(w, low, high);
    end
    gap_zero_bins = zeros;
  endtask

  int gap_entries = 0;
  int gap_wrong = 0;

  // printed beyond the first 40 errors, so that every wrong entry shows
  function automatic void gap_fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic check_entry(gap_step step);
    int entry;
    logic [31:0] lower;
    logic [31:0] upper;
    logic [63:0] seen;
    logic [63:0] want;
    logic [63:0] care;
    string phase;
    wait_until(step.plan.start + SUM_DUE + LOG_SETTLE);
    entry = (log_count + 255) % 256;
    if (log_count == 0 || log_due[entry] != step.plan.start + SUM_DUE) begin
      gap_fail($sformatf("bench: no log entry for %s", step.what));
      return;
    end
    want = log_value[entry];
    care = log_care[entry];
    if ((care & LOG_STEP_BITS) != LOG_STEP_BITS)
      gap_fail($sformatf("bench: the model leaves the step of %s open", step.what));
    if (step.hand && want[63:32] != HAND_UPPER)
      gap_fail($sformatf("bench: the model gives %h for %s", want[63:32], step.what));
    read_register(ADDR_LOG + 14'(8 * entry), lower);
    read_register(ADDR_LOG + 14'(8 * entry + 4), upper);
    seen = {upper, lower};
    phase = care[0] ? $sformatf("%0d", want[15:0]) : "open";
    gap_entries++;
    if (((seen ^ want) & care) != 0 || (step.hand && upper !== HAND_UPPER))
      gap_wrong++;
    if (((seen ^ want) & care) != 0)
      gap_fail($sformatf("%s, window %0d..%0d: log entry %0d reads step %0d, m %0d, e %0d, phase %0d (%h %h), expected %0d, %0d, %0d, %s (%h %h) from X = %0d, Y = %0d",
                     step.what, step.window_first, step.window_last, entry, seen[31:16], seen[48:32], seen[53:49],
                     seen[15:0], upper, lower,
                     want[31:16], want[48:32], want[53:49], phase, want[63:32], want[31:0], model.sum_re, model.sum_im));
    if (step.hand && upper !== HAND_UPPER)
      gap_fail($sformatf("%s: upper word of log entry %0d is %h, worked by hand %h (m 1417, e 0)", step.what, entry, upper,
                     HAND_UPPER));

    // a wrong phase is reported once; later entries and outputs follow the phase that the block holds
    if (care[0] && seen[15:0] !== want[15:0])
      model.phi = int'(seen[15:0]);
  endtask

  // FRAMING is set by the gap and cleared once the beats resume; the rest of the burst must not set it again
  task automatic check_framing_once(gap_step step);
    logic [31:0] status;
    wait_until(step.plan.start + step.plan.gap_at + step.plan.gap_cycles + 50);
    write_register(ADDR_STATUS, 32'h1);
    wait_until(step.plan.start + last_beat(step.plan) + 50);
    if (status_set[FRAMING] || status_uncertain[FRAMING])
      gap_fail($sformatf("bench: FRAMING expected set after %s", step.what));
    read_register(ADDR_STATUS, status);
    if (status[FRAMING] !== 1'b0)
      gap_fail($sformatf("%s: STATUS reads %h after the burst, FRAMING set again after it was cleared behind the gap", step.what,
                     status));
  endtask

  // an A-scan with its window and floors; the writes go in the burst before it, or after that A-scan's
  // 1,024 cycles in the masked form unless its zeros are kept, and the entry of the A-scan before is
  // checked once due
  task automatic take_step(gap_step step);
    gap_step earlier;
    longint start;
    earlier = previous_step;
    if (earlier != null) begin
      if (gap_masked && !step.keep_zeros)
        wait_until(earlier.plan.start + (last_beat(earlier.plan) + 20 > BEATS + 16 ? last_beat(earlier.plan) + 20 : BEATS + 16));
      else
        wait_until(earlier.plan.start + 150);
    end
    if (gap_masked)
      zero_floors(step.zero_bins, step.keep_zeros);
    write_register(ADDR_WINDOW, {5'h0, 11'(step.window_last), 5'h0, 11'(step.window_first)});
    if (earlier == null)
      start = cycle + 20;
    else if (step.spacing > 0)
      start = earlier.plan.start + step.spacing;
    else
      start = earlier.plan.start + ASCAN_CYCLES > cycle + 20 ? earlier.plan.start + ASCAN_CYCLES : cycle + 20;
    if (start < cycle + 12)
      gap_fail($sformatf("bench: the writes for %s ended too late", step.what));
    step.plan.start = start;
    schedule(step.plan);
    if (step.plan.gap_at < 0 && step.plan.beats == BEATS && step.plan.last_mark && step.window_first <= step.window_last)
      gap_outputs++;
    if (earlier != null) begin
      if (earlier.framing_once)
        check_framing_once(earlier);
      check_entry(earlier);
    end
    previous_step = step;
  endtask

  task automatic end_steps();
    if (previous_step != null)
      check_entry(previous_step);
    previous_step = null;
    wait_quiet();
  endtask

  // P with bin k = (k + 1, 0), then Q of (4, 0) with a gap of 3 cycles after beat 47: X = 4 * 215 on bin 214
  task automatic worked_case(string form);
    input_plan plan;
    gap_step step;
    plan = new(0, 1);
    for (int k = 0; k < BINS; k++)
      plan.bin_data[k] = pack_bin(k + 1, 0);
    step = gap_new($sformatf("worked case P, %s", form), plan, 214, 214);
    step.zero_bins.push_back(214);
    take_step(step);
    plan = new(0, 1);
    for (int k = 0; k < BINS; k++)
      plan.bin_data[k] = pack_bin(4, 0);
    plan.gap_at = 48;
    plan.gap_cycles = 3;
    step = gap_new($sformatf("worked case Q, gap of 3 cycles after beat 47, %s", form), plan, 214, 214);
    step.zero_bins.push_back(214);
    step.spacing = gap_masked ? 0 : ASCAN_CYCLES + random_below(4);
    step.hand = 1;
    take_step(step);
  endtask

  // gaps of 1 to 30 cycles after early, middle and late beats, the window on bins that reach the sum
  // in time, then an A-scan whose window lies on the bins after the gap of the one before
  task automatic gap_sweep(string form);
    int gaps [30];
    string places [3] = '{"early", "middle", "late"};
    foreach (gaps[n])
      gaps[n] = n + 1;
    for (int n = 29; n > 0; n--) begin
      int other;
      int swap;
      other = random_below(n + 1);
      swap = gaps[n];
      gaps[n] = gaps[other];
      gaps[other] = swap;
    end
    for (int n = 0; n < 30; n++) begin
      input_plan plan;
      gap_step step;
      int g;
      int before_gap;
      int timely;
      int first;
      int last;
      int must;
      int also;
      g = gaps[n];
      timely = BEATS - 1 - g;
      case (n % 3)
        0: before_gap = random_range(0, 12);
        1: before_gap = random_range(100, 900);
        default: before_gap = random_range(timely - 12, timely - 1);
      endcase
      plan = gap_plan(1);
      plan.gap_at = before_gap + 1;
      plan.gap_cycles = g;
      also = -1;
      case (n % 5)
        0: begin
          first = 2 * random_range(before_gap + 1, timely);
          last = first;
          must = first;
        end
        1: begin
          first = 2 * random_range(before_gap + 1, timely);
          must = first;
          last = first + random_range(1, 7);
          if (last > 2 * timely + 1)
            last = 2 * timely + 1;
          if (first > 2 * (before_gap + 1) && chance(50))
            first--;
        end
        2: begin
          first = 2 * (before_gap + 1) - random_range(2, 6);
          last = 2 * (before_gap + 1) + random_range(0, 6);
          if (last > 2 * timely + 1)
            last = 2 * timely + 1;
          must = 2 * (before_gap + 1);
          also = 2 * before_gap;
        end
        3: begin
          first = 2 * timely;
          last = first + 1;
          must = first;
        end
        default: begin
          first = 2 * timely - random_below(4);
          last = 2 * (timely + 1) + random_range(1, 3);
          must = 2 * timely;
          also = 2 * (timely + 1);
        end
      endcase
      step = gap_new($sformatf("%s, gap of %0d cycles after %s beat %0d", form, g, places[n % 3], before_gap), plan,
                     first, last);
      gap_zeros(step, must, also, -1, -1);
      if (gap_masked)
        gap_widen(step);
      step.framing_once = !gap_masked && before_gap + 1 + g + 50 < 900;
      take_step(step);

      // the next A-scan reads the bins after the gap as the previous A-scan; without floors to write it
      // starts after exactly the 5 idle cycles, or at 1,040
      if (gap_masked && n % 2 == 1)
        continue;
      first = 2 * random_range(before_gap + 1, BEATS - 1) - random_below(2);
      step = gap_new($sformatf("%s, A-scan after the gap of %0d cycles after beat %0d", form, g, before_gap), gap_plan(1),
                     first, first + random_range(1, 9));
      gap_zeros(step, step.window_first + step.window_first % 2, -1, -1, -1);
      if (gap_masked) begin
        gap_widen(step);
      end else begin
        step.spacing = last_beat(plan) + 6 > ASCAN_CYCLES ? last_beat(plan) + 6 : ASCAN_CYCLES;
        if (chance(30))
          step.spacing += random_below(3);
      end
      take_step(step);
    end
  endtask

  // A-scans cut short by a gap, each followed by a first beat after 5 idle cycles or more
  task automatic cut_cases(string form);
    input_plan plan;
    gap_step cut;
    gap_step step;
    int beats;
    int g;
    int before_gap;
    int first;

    // cut after some beats, the next start at 1,040
    beats = random_range(300, 800);
    plan = gap_plan(1);
    plan.beats = beats;
    first = 2 * random_range(4, beats - 8);
    cut = gap_new($sformatf("%s, A-scan cut after %0d beats", form, beats), plan, first, first + random_range(1, 9));
    gap_zeros(cut, first, -1, -1, -1);
    take_step(cut);
    first = 2 * random_range(4, beats - 8);
    step = gap_new($sformatf("%s, first beat 1,040 cycles after the A-scan cut after %0d beats", form, beats),
                   gap_plan(1), first, first + random_range(1, 9));
    gap_zeros(step, first, -1, cut.window_first, cut.window_last);
    step.keep_zeros = 1;
    step.spacing = ASCAN_CYCLES;
    take_step(step);

    // a gap, then cut so that the next start at 1,040 has exactly 5 idle cycles before it
    g = random_range(1, 30);
    before_gap = random_range(100, 800);
    beats = ASCAN_CYCLES - 5 - g;
    plan = gap_plan(1);
    plan.gap_at = before_gap + 1;
    plan.gap_cycles = g;
    plan.beats = beats;
    first = 2 * random_range(before_gap + 1, BEATS - 1 - g);
    cut = gap_new($sformatf("%s, gap of %0d cycles after beat %0d and cut after %0d beats", form, g, before_gap, beats),
                  plan, first - random_below(4), first + random_range(1, 5));
    gap_zeros(cut, first, -1, -1, -1);
    take_step(cut);
    first = 2 * random_range(before_gap + 1, beats - 6);
    step = gap_new($sformatf("%s, first beat 5 idle cycles after the A-scan with a gap of %0d cycles cut after %0d beats",
                             form, g, beats), gap_plan(1), first - random_below(2), first + random_range(1, 9));
    gap_zeros(step, first, -1, cut.window_first, cut.window_last);
    step.keep_zeros = 1;
    step.spacing = ASCAN_CYCLES;
    take_step(step);

    // cut after some beats, and a first beat 5 idle cycles later, which is also early
    beats = random_range(400, 900);
    plan = gap_plan(1);
    plan.beats = beats;
    first = 2 * random_range(4, beats - 8);
    cut = gap_new($sformatf("%s, A-scan cut after %0d beats", form, beats), plan, first, first + random_range(1, 9));
    gap_zeros(cut, first, -1, -1, -1);
    take_step(cut);
    first = 2 * random_range(4, beats - 8);
    step = gap_new($sformatf("%s, first beat 5 idle cycles after the A-scan cut after %0d beats", form, beats),
                   gap_plan(1), first, first + random_range(1, 9));
    gap_zeros(step, first, -1, cut.window_first, cut.window_last);
    step.keep_zeros = 1;
    step.spacing = beats + 5;
    take_step(step);
    first = 2 * random_range(4, beats - 8);
    step = gap_new($sformatf("%s, A-scan 1,040 cycles after the early one", form), gap_plan(1), first,
                   first + random_range(1, 9));
    gap_zeros(step, first, -1, -1, -1);
    if (!gap_masked)
      step.spacing = ASCAN_CYCLES + random_below(4);
    take_step(step);
  endtask

  task automatic run_gaps(bit stop = 1);
    model.gap_rule = 1;
    watchdog_limit = 240000;
    power_up(16, 8);
    identify();

    // first form: every floor 0
    for (int w = 0; w < BINS / 2; w++)
      write_floor(w, 0, 0);
    write_register(ADDR_SHIFTS, {20'h0, 4'(random_range(8, 13)), 8'h0});
    write_register(ADDR_CTRL, 32'h1);
    gap_masked = 0;
    worked_case("floors 0");
    gap_sweep("floors 0");
    cut_cases("floors 0");
    end_steps();

    // second form: every floor 0xFFFF at floor shift 15, but those of the bins under test
    for (int w = 0; w < BINS / 2; w++)
      write_floor(w, 16'hffff, 16'hffff);
    write_register(ADDR_SHIFTS, {20'h0, 4'(random_range(8, 13)), 8'h0f});
    gap_masked = 1;
    worked_case("floors 0xFFFF but bin 214");
    gap_sweep("floors 0xFFFF");
    cut_cases("floors 0xFFFF");
    end_steps();
    $display("%0d log entries of A-scans with or after gaps checked, %0d wrong", gap_entries, gap_wrong);
    finish_run(gap_outputs * BEATS, stop);
  endtask

  // responses and ready signals across an AXI reset: BVALID and RVALID must be low at every sample
  // after the first s_axi_aclk edge that samples s_axi_aresetn low, up to the first edge that samples it
  // high again, so that edge 1 alone may show a value from before the reset; the ready signals must be
  // low after edge 3 while the reset lasts (two synchronizer stages and the edge that clears them)
  bit    reset_watch = 0;
  bit    reset_window = 0;
  int    reset_edges = 0;
  int    reset_count = 0;
  string reset_case = "";
  string reset_trace = "";
  bit    reset_flagged [5];
  int    reset_faults [5] = '{0, 0, 0, 0, 0};
  string reset_names [5] = '{"BVALID", "RVALID", "AWREADY", "WREADY", "ARREADY"};

  always @(negedge s_axi_aresetn)
    if (reset_watch) begin
      reset_window = 1;
      reset_edges = 0;
      reset_count++;
      reset_trace = "";
      foreach (reset_flagged[n])
        reset_flagged[n] = 0;
    end

  always @(posedge s_axi_aclk)
    if (reset_window) begin
      if (s_axi_aresetn === 1'b0)
        reset_edges++;
      else
        reset_window = 0;
    end

  always @(negedge clk)
    if (reset_watch && reset_window) begin
      logic values [5];
      int checked;
      values = '{s_axi_bvalid, s_axi_rvalid, s_axi_awready, s_axi_wready, s_axi_arready};
      if (s_axi_aclk === 1'b0)
        reset_trace = {reset_trace, $sformatf(" %b%b", s_axi_bvalid, s_axi_rvalid)};
      checked = reset_edges >= 3 && s_axi_aresetn === 1'b0 ? 5 : reset_edges >= 1 ? 2 : 0;
      for (int n = 0; n < checked; n++)
        if (values[n] !== 1'b0 && !reset_flagged[n]) begin
          string when;
          string rule;
          when = $sformatf("after s_axi_aclk edge %0d", reset_edges);
          if (s_axi_aclk === 1'b0)
            when = $sformatf("at s_axi_aclk edge %0d", reset_edges + 1);
          rule = "where edge 1 alone may show a value from before it";
          if (n >= 2)
            rule = "past the edge that clears it";
          reset_flagged[n] = 1;
          reset_faults[n]++;
          fail($sformatf("%s: %s is %b %s of the AXI reset, %s", reset_case, reset_names[n], values[n], when, rule));
        end
    end

  // the master goes into the same reset: its valids and readies fall with s_axi_aresetn, which stays
  // low for the given number of s_axi_aclk edges; it falls at a core clock's falling edge, or the
  // given picoseconds after the next s_axi_aclk edge
  task automatic axi_reset_at(int length, int after_ps);
    if (after_ps < 0) begin
      @(negedge clk);
    end else begin
      @(posedge s_axi_aclk);
      #(real'(after_ps) / 1000.0);
    end
    s_axi_aresetn = 1'b0;
    axi_generation++;
    axi_reset_fall = cycle;
    axi_reset_rise = cycle + 2 * length;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    #(2.0 * real'(length));
    s_axi_aresetn = 1'b1;
  endtask

  // a WINDOW write cut by a reset took effect or not; the model follows what the register holds
  task automatic resolve_window(logic [31:0] old_window, logic [31:0] new_window, bit acknowledged, string what);
    logic [31:0] seen;
    read_register(ADDR_WINDOW, seen);
    if (seen !== new_window && (seen !== old_window || acknowledged))
      fail($sformatf("%s: WINDOW reads %h after the reset, written %h over %h", what, seen, new_window, old_window));
    if (seen === new_window && !acknowledged)
      write_register(ADDR_WINDOW, new_window);
  endtask

  // the case seen on the released RTL, driven by hand: a WINDOW write (or read) taken on edge E0, or its
  // response presented on E0 with BREADY (RREADY) low, and the reset falling 100 ps after E0
  task automatic reset_on_edge(bit read, bit presented);
    logic [31:0] old_window;
    logic [31:0] new_window;
    string what;
    string access;
    string event_name;
    old_window = {5'h0, reg_window_last, 5'h0, reg_window_first};
    new_window = {5'h0, 11'(random_range(120, 180)), 5'h0, 11'(random_range(0, 40))};
    access = "write to WINDOW";
    if (read)
      access = "read of WINDOW";
    event_name = "taken";
    if (presented)
      event_name = "with its response presented and held";
    what = $sformatf("%s %s on edge E0, reset 100 ps after E0 for %0d edges", access, event_name, AXI_RESET_CYCLES);
    reset_case = what;
    axi_drive_point();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (read) begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr = ADDR_WINDOW;
    end else begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = ADDR_WINDOW;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = new_window;
      s_axi_wstrb = 4'hf;
    end
    for (int t = 0; t < AXI_TIMEOUT; t++) begin
      axi_sample_point();
      if (read ? s_axi_arready === 1'b1 : s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
        break;
    end
    if ((read ? s_axi_arready : s_axi_awready & s_axi_wready) !== 1'b1)
      fail($sformatf("%s: not taken", what));
    if (presented) begin
      axi_drive_point();
      s_axi_arvalid = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      for (int t = 0; t < AXI_TIMEOUT; t++) begin
        axi_sample_point();
        if ((read ? s_axi_rvalid : s_axi_bvalid) === 1'b1)
          break;
      end
      if ((read ? s_axi_rvalid : s_axi_bvalid) !== 1'b1)
        fail($sformatf("%s: no response", what));
    end
    axi_reset_at(AXI_RESET_CYCLES, 100);
    if (read)
      check_register(ADDR_WINDOW);
    else
      resolve_window(old_window, new_window, 0, what);
    $display("%s: BVALID and RVALID at edges 1 to %0d:%s", what, AXI_RESET_CYCLES + 1, reset_trace);
  endtask

  // accesses cut by resets in every core cycle from the address phase through the response
  task automatic reset_sweep(int kind, bit held, int after_ps, bit longer);
    string kinds [4] = '{"write to WINDOW", "read of WINDOW", "floor write", "floor read"};
    for (int k = 0; k < 36; k++) begin
      axi_request request;
      logic [31:0] old_window;
      logic [31:0] new_window;
      int length;
      int word;
      int old_low;
      int old_high;
      int new_low;
      int new_high;
      length = longer ? AXI_RESET_CYCLES + random_range(1, 8) : AXI_RESET_CYCLES;
      old_window = {5'h0, reg_window_last, 5'h0, reg_window_first};
      new_window = {5'h0, 11'(random_range(120, 180)), 5'h0, 11'(random_range(0, 40))};
      word = random_range(100, 127);
      old_low = stim.floor_value[2 * word];
      old_high = stim.floor_value[2 * word + 1];
      new_low = random_below(65536);
      new_high = random_below(65536);
      case (kind)
        0: request = write_request(ADDR_WINDOW, new_window);
        1: request = read_request(ADDR_WINDOW);
        2: request = write_request(ADDR_FLOOR + 14'(4 * word), {16'(new_high), 16'(new_low)});
        default: request = read_request(ADDR_FLOOR + 14'(4 * word));
      endcase
      request.response_delay = held ? 8 : 0;
      request.check = kind % 2 == 1;
      reset_case = kinds[kind];
      if (held)
        reset_case = {reset_case, " with its response held"};
      reset_case = {reset_case, $sformatf(", reset %0d cycles after it was issued, ", k)};
      if (after_ps < 0)
        reset_case = {reset_case, "falling between edges"};
      else
        reset_case = {reset_case, $sformatf("falling %0d ps after an edge", after_ps)};
      reset_case = {reset_case, $sformatf(", %0d edges long", length)};
      fork
        issue(request);
        begin
          wait_cycles(k);
          axi_reset_at(length, after_ps);
        end
      join

      // the first access after the reset is served normally, then what the cut access left
      case (kind)
        0: resolve_window(old_window, new_window, request.done && request.resp === RESP_OKAY, reset_case);
        1: check_register(ADDR_WINDOW);
        2: resolve_floor(word, old_low, old_high, new_low, new_high, request.done && request.resp === RESP_OKAY);
        default: check_register(ADDR_FLOOR + 14'(4 * other_floor_word(word)));
      endcase
      if (kind >= 2)
        check_floors(word & ~3, 4);
    end
  endtask

  task automatic run_reset_response(bit stop = 1);
    int floor_shift;
    int counts [$];
    longint slot;
    watchdog_limit = cycle + 150000;
    open_run(128);
    floor_shift = random_range(0, 4);
    configure(random_range(0, 40), random_range(120, 180), floor_shift, random_range(8, 13));
    write_register(ADDR_CTRL, 32'h1);
    reset_watch = 1;

    reset_on_edge(0, 0);
    reset_on_edge(1, 0);
    reset_on_edge(0, 1);
    reset_on_edge(1, 1);
    for (int kind = 0; kind < 4; kind++)
      for (int held = 0; held < 2; held++)
        for (int longer = 0; longer < 2; longer++) begin
          reset_sweep(kind, held, -1, longer);
          reset_sweep(kind, held, 100, longer);
        end
    $display("%0d AXI resets: BVALID high after edge 1 in %0d, RVALID in %0d; AWREADY high after edge 3 in %0d, WREADY in %0d, ARREADY in %0d",
             reset_count, reset_faults[0], reset_faults[1], reset_faults[2], reset_faults[3], reset_faults[4]);

    // averaging goes on with the configuration kept
    reset_case = "after the reset sweep";
    counts = '{2};
    slot = schedule_positions(cycle + 40, counts, ASCAN_CYCLES, floor_shift);
    finish_run(BEATS, stop);
  endtask

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    stim.seed(seed);
    $display("test %s seed %0d", test, seed);
    check_model();
    case (test)
      "workload": run_workload();
      "repeats": run_repeats();
      "limits": run_limits();
      "fullscale": run_fullscale();
      "framing": run_framing();
      "axi": run_axi();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "resets": run_resets();
      "spacing": run_spacing();
      "random": run_random();
      "gaps_resets": begin
        run_gaps(0);
        beats_checked = 0;
        run_reset_response();
      end
      default: begin
        $display("ERROR unknown test %s", test);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
