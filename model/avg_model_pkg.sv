package avg_model_pkg;

  localparam int BINS = 2048;
  localparam int BEATS = 1024;
  localparam int ASCAN_CYCLES = 1040;
  localparam int SUM_DUE = 1030;
  localparam int OUT_OFFSET = 1086;
  localparam int MAX_REPEATS = 16;
  localparam int QUEUE_DEPTH = 4;

  localparam int ATAN_TABLE [16] = '{32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
                                     163, 81, 41, 20, 10, 5, 3, 1};
  localparam int RECIPROCAL [17] = '{0, 65536, 32768, 21845, 16384, 13107, 10923, 9362, 8192,
                                     7282, 6554, 5958, 5461, 5041, 4681, 4369, 4096};
  localparam int COS_START = 39797;
  localparam longint INCOH_MAX = (64'sd1 <<< 22) - 1;

  typedef struct packed {
    bit        phase_ref;
    bit        first_repeat;
    bit        last_repeat;
    bit [3:0]  repeat_index;
    bit        framing;
    bit [10:0] window_first;
    bit [10:0] window_last;
    bit [3:0]  floor_shift;
    bit [3:0]  power_shift;
  } context_t;

  // bin fields

  function automatic int bin_i(logic [31:0] bin);
    return int'($signed(bin[15:0]));
  endfunction

  function automatic int bin_q(logic [31:0] bin);
    return int'($signed(bin[31:16]));
  endfunction

  function automatic logic [31:0] pack_bin(int i, int q);
    logic [15:0] i16;
    logic [15:0] q16;
    i16 = 16'(clamp16(i));
    q16 = 16'(clamp16(q));
    return {q16, i16};
  endfunction

  function automatic int clamp16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  // noise mask

  function automatic longint bin_power(int i, int q);
    return longint'(i) * longint'(i) + longint'(q) * longint'(q);
  endfunction

  function automatic bit unmasked(longint power, int floor_value, int floor_shift);
    return power >= (longint'(floor_value) << floor_shift);
  endfunction

  // correlation contribution of one bin against the previous A-scan

  function automatic void bin_product(input logic [31:0] current, input logic [31:0] previous,
                                      output longint re, output longint im);
    longint xi;
    longint xq;
    longint yi;
    longint yq;
    xi = longint'(bin_i(current));
    xq = longint'(bin_q(current));
    yi = longint'(bin_i(previous));
    yq = longint'(bin_q(previous));
    re = xi * yi + xq * yq;
    im = xq * yi - xi * yq;
  endfunction

  function automatic bit bin_in_window(int k, context_t ctx, int lanes);
    if (lanes == 1 && k[0])
      return 0;
    return k >= int'(ctx.window_first) && k <= int'(ctx.window_last);
  endfunction

  // normalization

  function automatic bit fits16(longint value);
    return value >= -32768 && value <= 32767;
  endfunction

  function automatic void normalize(input longint x, input longint y,
                                    output int x0, output int y0, output int exponent);
    exponent = 28;
    for (int e = 28; e >= 0; e--)
      if (fits16(x >>> e) && fits16(y >>> e))
        exponent = e;
    x0 = int'(x >>> exponent);
    y0 = int'(y >>> exponent);
  endfunction

  // vectoring cordic, 2^18 units a turn

  function automatic void vectoring(input int x0, input int y0, output int step, output int magnitude);
    longint x;
    longint y;
    longint z;
    longint x_next;
    if (x0 >= 0) begin
      x = 4 * longint'(x0);
      y = 4 * longint'(y0);
      z = 0;
    end else begin
      x = -4 * longint'(x0);
      y = -4 * longint'(y0);
      z = 64'sd1 <<< 17;
    end
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + longint'(ATAN_TABLE[i]);
      end else begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - longint'(ATAN_TABLE[i]);
      end
      x = x_next;
    end
    step = int'((((z & 64'h3ffff) + 2) >> 2) & 64'hffff);
    magnitude = int'(x >>> 2);
  endfunction

  // phase step and magnitude of a correlation sum, all 0 for a zero sum

  function automatic void phase_step(input longint x, input longint y,
                                     output int step, output int magnitude, output int exponent);
    int x0;
    int y0;
    step = 0;
    magnitude = 0;
    exponent = 0;
    if (x == 0 && y == 0)
      return;
    normalize(x, y, x0, y0, exponent);
    vectoring(x0, y0, step, magnitude);
  endfunction

  // cosine and sine of the running phase by rotating cordic

  function automatic void cos_sin(input int phi, output int c, output int s);
    int a;
    int quadrant;
    longint t;
    longint x;
    longint y;
    longint z;
    longint x_next;
    a = (phi + 8192) & 32'hffff;
    quadrant = a >> 14;
    t = longint'(a % 16384) - 8192;
    x = longint'(COS_START);
    y = 0;
    z = 4 * t;
    for (int i = 0; i < 16; i++) begin
      if (z >= 0) begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - longint'(ATAN_TABLE[i]);
      end else begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + longint'(ATAN_TABLE[i]);
      end
      x = x_next;
    end
    case (quadrant)
      0: begin c = int'(x);  s = int'(y);  end
      1: begin c = int'(-y); s = int'(x);  end
      2: begin c = int'(-x); s = int'(-y); end
      default: begin c = int'(y); s = int'(-x); end
    endcase
  endfunction

  // rotation by c - j*s

  function automatic void rotate(input int i, input int q, input int c, input int s,
                                 output int i_rot, output int q_rot);
    longint li;
    longint lq;
    li = longint'(i);
    lq = longint'(q);
    i_rot = int'((li * c + lq * s + 32768) >>> 16);
    q_rot = int'((lq * c - li * s + 32768) >>> 16);
  endfunction

  // averaging

  function automatic longint incoherent_add(input longint sum, input longint power, input int power_shift,
                                            output bit saturated);
    longint total;
    total = sum + (power >> power_shift);
    saturated = total > INCOH_MAX;
    return saturated ? INCOH_MAX : total;
  endfunction

  function automatic int coherent_out(longint sum, int repeats);
    return clamp16((sum * RECIPROCAL[repeats] + 32768) >>> 16);
  endfunction

  function automatic int incoherent_out(longint sum, int repeats);
    longint scaled;
    scaled = (sum * RECIPROCAL[repeats] + 32768) >>> 16;
    return scaled > 65535 ? 65535 : int'(scaled);
  endfunction

  // log entry

  function automatic logic [63:0] log_entry(int phase, int step, int magnitude, int exponent, context_t ctx);
    logic [63:0] entry;
    entry = '0;
    entry[15:0] = 16'(phase);
    entry[31:16] = 16'(step);
    entry[48:32] = 17'(magnitude);
    entry[53:49] = 5'(exponent);
    entry[54] = ctx.phase_ref;
    entry[55] = ctx.first_repeat;
    entry[56] = ctx.last_repeat;
    entry[60:57] = ctx.repeat_index;
    entry[61] = ctx.framing;
    return entry;
  endfunction

  localparam logic [63:0] LOG_CONTEXT_BITS = 64'hffc0_0000_0000_0000;
  localparam logic [63:0] LOG_STEP_BITS = 64'h003f_ffff_ffff_0000;
  localparam logic [63:0] LOG_PHASE_BITS = 64'h0000_0000_0000_ffff;

  // one accepted A-scan as it entered the block

  class ascan_record;
    logic [31:0] bin_data [BINS];
    int          floors [BINS];
    bit          floor_known [BINS];
    context_t    ctx;
    longint      start;
    int          beats;
    int          timely_beats;
    int          replay_beats;
    bit          broken;
    bit          gapped;
    bit          merged;
    longint      idle;

    function new(longint start_cycle);
      start = start_cycle;
      beats = 0;
      timely_beats = 0;
      replay_beats = BEATS;
      broken = 0;
      gapped = 0;
      merged = 0;
      idle = BEATS;
      ctx = '0;
      foreach (bin_data[k]) begin
        bin_data[k] = '0;
        floors[k] = 0;
        floor_known[k] = 0;
      end
    endfunction
  endclass

  // expected output burst of a closed position

  class output_burst;
    longint      first_cycle;
    longint      last_start;
    int          length;
    int          required;
    bit          ended;
    logic [95:0] beats [BEATS];
    bit          coherent_known;
    bit          incoherent_known;

    function new();
      first_cycle = 0;
      last_start = 0;
      length = 0;
      required = 0;
      ended = 0;
      coherent_known = 0;
      incoherent_known = 0;
      foreach (beats[j])
        beats[j] = '0;
    endfunction

    function logic [95:0] care_mask();
      logic [47:0] bin_care;
      bin_care = {incoherent_known ? 16'hffff : 16'h0, coherent_known ? 32'hffff_ffff : 32'h0};
      return {bin_care, bin_care};
    endfunction
  endclass

  // arithmetic of the block, one accepted A-scan at a time in arrival order

  class avg_model;
    int          lanes;
    int          stepping;
    bit          gap_rule;
    int          phi;
    bit          phi_known;
    ascan_record previous;
    longint      coherent_i [BINS];
    longint      coherent_q [BINS];
    longint      incoherent [BINS];
    bit          coherent_known;
    bit          incoherent_known;

    // results of the last process call
    logic [63:0] entry;
    logic [63:0] entry_care;
    bit          saturated;
    bit          saturation_known;
    longint      sum_re;
    longint      sum_im;

    function new(int lanes_value, int stepping_value);
      lanes = lanes_value;
      stepping = stepping_value;
      gap_rule = 0;
      reset();
    endfunction

    function void reset();
      phi = 0;
      phi_known = 0;
      previous = null;
      coherent_known = 0;
      incoherent_known = 0;
      foreach (incoherent[k]) begin
        coherent_i[k] = 0;
        coherent_q[k] = 0;
        incoherent[k] = 0;
      end
    endfunction

    function bit window_floors_known(ascan_record a);
      for (int k = 0; k < BINS; k++)
        if (bin_in_window(k, a.ctx, lanes) && !a.floor_known[k])
          return 0;
      return 1;
    endfunction

    // a sum is defined when every bin that it takes was delivered in order, and the first words were
    // fetched in time: bins 0 to 7 need five idle cycles before the first beat, and with no idle
    // cycle at all bins 8 to 11 are left open too; this leaves more bins open than the rule of the
    // specification (Framing errors) for a first beat that follows the previous A-scan closely
    // with gap_rule set, a gap keeps the sum defined: beats count on across it, and a bin whose beat
    // reached the port after cycle 1,023 of its A-scan is left out of the sum
    function bit step_defined(ascan_record a, ascan_record b);
      int open_bins;
      if (a.merged || b.merged)
        return 0;
      if (!gap_rule && (a.gapped || b.gapped))
        return 0;
      if (!window_floors_known(a))
        return 0;
      open_bins = a.idle >= 5 ? 0 : a.idle > 0 ? 8 : 12;
      for (int k = 0; k < BINS; k++)
        if (bin_in_window(k, a.ctx, lanes) && !(gap_rule && k >= 2 * a.timely_beats))
          if (k >= 2 * a.beats || k >= 2 * b.beats || k < open_bins)
            return 0;
      return 1;
    endfunction

    function void correlate(ascan_record a, ascan_record b, output longint x, output longint y);
      longint re;
      longint im;
      x = 0;
      y = 0;
      for (int k = 0; k < BINS; k++) begin
        if (bin_in_window(k, a.ctx, lanes) && !(gap_rule && k >= 2 * a.timely_beats)
            && unmasked(bin_power(bin_i(a.bin_data[k]), bin_q(a.bin_data[k])), a.floors[k], int'(a.ctx.floor_shift))) begin
          bin_product(a.bin_data[k], b.bin_data[k], re, im);
          x += re;
          y += im;
        end
      end
    endfunction

    // returns the output burst when the A-scan closes its position, else null
    function output_burst process(ascan_record a);
      int step;
      int magnitude;
      int exponent;
      bit step_known;
      int c;
      int s;
      output_burst burst;

      // phase step
      step = 0;
      magnitude = 0;
      exponent = 0;
      sum_re = 0;
      sum_im = 0;
      if (a.ctx.phase_ref) begin
        step_known = 1;
      end else begin
        step_known = 0;
        if (previous != null) begin
          step_known = step_defined(a, previous);
          if (window_floors_known(a)) begin
            correlate(a, previous, sum_re, sum_im);
            phase_step(sum_re, sum_im, step, magnitude, exponent);
          end
        end
      end

      // running phase
      if (a.ctx.phase_ref || (stepping == 1 && a.ctx.first_repeat)) begin
        phi = 0;
        phi_known = 1;
      end else begin
        phi = (phi + step) & 32'hffff;
        phi_known = phi_known && step_known;
      end

      entry = log_entry(phi, step, magnitude, exponent, a.ctx);
      entry_care = LOG_CONTEXT_BITS;
      if (step_known)
        entry_care |= LOG_STEP_BITS;
      if (phi_known)
        entry_care |= LOG_PHASE_BITS;

      // rotation and sums
      if (a.ctx.first_repeat) begin
        coherent_known = 1;
        incoherent_known = 1;
        foreach (incoherent[k]) begin
          coherent_i[k] = 0;
          coherent_q[k] = 0;
          incoherent[k] = 0;
        end
      end
      if (a.broken) begin
        coherent_known = 0;
        incoherent_known = 0;
      end
      if (!phi_known)
        coherent_known = 0;
      cos_sin(phi, c, s);
      saturated = 0;
      saturation_known = incoherent_known;
      for (int k = 0; k < BINS; k++) begin
        int i_rot;
        int q_rot;
        bit bin_saturated;
        rotate(bin_i(a.bin_data[k]), bin_q(a.bin_data[k]), c, s, i_rot, q_rot);
        coherent_i[k] += longint'(i_rot);
        coherent_q[k] += longint'(q_rot);
        incoherent[k] = incoherent_add(incoherent[k], bin_power(bin_i(a.bin_data[k]), bin_q(a.bin_data[k])),
                                       int'(a.ctx.power_shift), bin_saturated);
        saturated |= bin_saturated;
      end
      previous = a;

      // 1/N output at the last repeat
      if (!a.ctx.last_repeat)
        return null;
      burst = new();
      burst.last_start = a.start;
      burst.first_cycle = a.start + longint'(OUT_OFFSET);
      burst.length = a.replay_beats;
      burst.required = a.replay_beats;
      burst.coherent_known = coherent_known;
      burst.incoherent_known = incoherent_known;
      for (int j = 0; j < BEATS; j++) begin
        logic [95:0] beat;
        for (int l = 0; l < 2; l++) begin
          int k;
          int repeats;
          k = 2 * j + l;
          repeats = int'(a.ctx.repeat_index) + 1;
          beat[48*l +: 16] = 16'(coherent_out(coherent_i[k], repeats));
          beat[48*l + 16 +: 16] = 16'(coherent_out(coherent_q[k], repeats));
          beat[48*l + 32 +: 16] = 16'(incoherent_out(incoherent[k], repeats));
        end
        burst.beats[j] = beat;
      end
      return burst;
    endfunction
  endclass

endpackage
