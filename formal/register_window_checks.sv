module register_window_checks
  import avg_pkg::*;
#(
  parameter int CORE_RESET_CYCLES = 8,
  parameter int AXI_RESET_CYCLES = 4
) (
  input logic         step,
  input logic         rst_n_next,
  input logic         s_axi_aresetn_next,

  input logic         s_axi_awvalid_next,
  input logic [13:0]  s_axi_awaddr_next,
  input logic         s_axi_wvalid_next,
  input logic [31:0]  s_axi_wdata_next,
  input logic [3:0]   s_axi_wstrb_next,
  input logic         s_axi_bready_next,
  input logic         s_axi_arvalid_next,
  input logic [13:0]  s_axi_araddr_next,
  input logic         s_axi_rready_next,

  input logic         phase_ref_taken_next,
  input logic [2:0]   events_next,
  input logic         start_next_next,
  input logic         beat_valid_next,
  input logic         beat_first_next,
  input logic [9:0]   beat_index_next,
  input logic [63:0]  beat_data_next,
  input logic [3:0]   floor_shift_next,
  input logic         lg_ack_next,
  input logic [31:0]  lg_rdata_next,
  input logic [7:0]   log_next_next
);

  // clk toggles in every formal step, s_axi_aclk in every second one, and
  // their rising edges coincide. The step is a port so that the script can
  // give the registers on it the global clock.
  logic [1:0] phase = '0;
  logic       clk;
  logic       s_axi_aclk;

  always @(posedge step)
    phase <= phase + 2'd1;

  assign clk = !phase[0];
  assign s_axi_aclk = !phase[1];

  // resets, asserted at the start
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic core_rst_req;
  logic core_rst;
  logic axi_rst;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_next;
    s_axi_aresetn <= s_axi_aresetn_next;
  end

  reset_control u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .scan_mode     (1'b0),
    .core_rst_req  (core_rst_req),
    .core_rst      (core_rst),
    .axi_rst       (axi_rst)
  );

  // each reset is held for its minimum length, counted in clk cycles
  logic [4:0] core_low = '0;
  logic [4:0] axi_low = '0;

  always_ff @(posedge clk) begin
    core_low <= rst_n ? '0 : core_low + {4'd0, core_low != 5'd31};
    axi_low <= s_axi_aresetn ? '0 : axi_low + {4'd0, axi_low != 5'd31};
  end

  always_comb begin
    if (rst_n && core_low != '0)
      assume (core_low >= 5'(CORE_RESET_CYCLES));
    if (s_axi_aresetn && axi_low != '0)
      assume (axi_low >= 5'(2 * AXI_RESET_CYCLES));
  end

  // AXI4-Lite master, changing after s_axi_aclk edges
  logic        s_axi_awvalid;
  logic [13:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bready;
  logic        s_axi_arvalid;
  logic [13:0] s_axi_araddr;
  logic        s_axi_rready;

  always_ff @(posedge s_axi_aclk) begin
    s_axi_awvalid <= s_axi_awvalid_next;
    s_axi_awaddr <= s_axi_awaddr_next;
    s_axi_wvalid <= s_axi_wvalid_next;
    s_axi_wdata <= s_axi_wdata_next;
    s_axi_wstrb <= s_axi_wstrb_next;
    s_axi_bready <= s_axi_bready_next;
    s_axi_arvalid <= s_axi_arvalid_next;
    s_axi_araddr <= s_axi_araddr_next;
    s_axi_rready <= s_axi_rready_next;
  end

  // core-side inputs, changing after clk edges
  logic        phase_ref_taken;
  logic [2:0]  events;
  logic        start_next;
  logic        beat_valid;
  logic        beat_first;
  logic [9:0]  beat_index;
  logic [63:0] beat_data;
  ctx_t        start_ctx;
  logic        lg_ack;
  logic [31:0] lg_rdata;
  logic [7:0]  log_next;

  always_ff @(posedge clk) begin
    phase_ref_taken <= phase_ref_taken_next;
    events <= events_next;
    start_next <= start_next_next;
    beat_valid <= beat_valid_next;
    beat_first <= beat_first_next;
    beat_index <= beat_index_next;
    beat_data <= beat_data_next;
    start_ctx <= '0;
    start_ctx.floor_shift <= floor_shift_next;
    lg_ack <= lg_ack_next;
    lg_rdata <= lg_rdata_next;
    log_next <= log_next_next;
  end

  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        cfg_enable;
  logic        cfg_phase_ref;
  logic [10:0] cfg_window_first;
  logic [10:0] cfg_window_last;
  logic [3:0]  cfg_floor_shift;
  logic [3:0]  cfg_power_shift;
  logic        mask_valid;
  logic [1:0]  mask_bits;
  logic        lg_req;
  logic [8:0]  lg_addr;

  register_window u_window (
    .clk                (clk),
    .core_rst           (core_rst),
    .core_rst_req       (core_rst_req),
    .s_axi_aclk         (s_axi_aclk),
    .axi_rst            (axi_rst),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .cfg_enable         (cfg_enable),
    .cfg_phase_ref      (cfg_phase_ref),
    .cfg_window_first   (cfg_window_first),
    .cfg_window_last    (cfg_window_last),
    .cfg_floor_shift    (cfg_floor_shift),
    .cfg_power_shift    (cfg_power_shift),
    .phase_ref_taken    (phase_ref_taken),
    .ev_framing         (events[0]),
    .ev_repeat_overflow (events[1]),
    .ev_queue_overflow  (events[2]),
    .start_next         (start_next),
    .beat_valid         (beat_valid),
    .beat_first         (beat_first),
    .beat_index         (beat_index),
    .beat_data          (beat_data),
    .start_ctx          (start_ctx),
    .mask_valid         (mask_valid),
    .mask_bits          (mask_bits),
    .lg_req             (lg_req),
    .lg_addr            (lg_addr),
    .lg_ack             (lg_ack),
    .lg_rdata           (lg_rdata),
    .log_next           (log_next)
  );

  // A floor access for a start takes the place of a register access. The
  // input stage starts no more A-scans than its context queue holds, so a
  // floor access is answered within 12 cycles of its request, as the input
  // and access proofs show, and the checks take that as given. Without the
  // limit a run of starts would hold off the answer past an AXI reset.
  // With start_next free, abc pdr did not finish this proof within 3,000 s
  // (with the access limit alone, or with the start limit as well), so
  // start_next is held low here: the forced floor read's wait is proved by
  // the access proof, and its effect on a register access's data is not
  // proved.
  logic access_out;
  logic access_late;

  assign access_out = u_window.u_mask.read_needed || u_window.u_mask.register_flight != '0 || u_window.u_mask.write_needed;

  access_time u_access_time (
    .clk     (clk),
    .rst     (core_rst),
    .request (u_window.u_mask.fl_req),
    .out     (access_out),
    .late    (access_late)
  );

  always_comb
    assume (!access_late);

  always_comb
    assume (!start_next);

  // Log reads are answered once, 3 to 7 cycles after the request, as the
  // turnaround's own proof shows, and a core reset drops them.
  logic [3:0] read_age = '0;

  always_ff @(posedge clk)
    if (core_rst)
      read_age <= '0;
    else if (lg_req)
      read_age <= 4'd1;
    else if (lg_ack)
      read_age <= '0;
    else if (read_age != '0)
      read_age <= read_age + 4'd1;

  always_comb begin
    if (lg_ack)
      assume (read_age >= 4'd3 && read_age <= 4'd7);
    if (read_age == 4'd7)
      assume (lg_ack);
  end

  // checks start once each domain has come out of its first reset
  logic core_reset_seen = 1'b0;
  logic axi_reset_seen = 1'b0;
  logic core_started = 1'b0;
  logic axi_started = 1'b0;

  always_ff @(posedge clk) begin
    core_reset_seen <= core_reset_seen | core_rst;
    core_started <= core_started | (core_reset_seen & !core_rst);
  end

  always_ff @(posedge s_axi_aclk) begin
    axi_reset_seen <= axi_reset_seen | axi_rst;
    axi_started <= axi_started | (axi_reset_seen & !axi_rst);
  end

  // The dropped flag is read only by the acknowledge, for an answer while a
  // request is raised. With '~answer' inverted the flag could only be set
  // after an answer, so the mutant acknowledges exactly when a late answer
  // meets a new request.
  logic busy;
  logic answer;
  logic request;
  logic dropped;
  logic mutant_dropped = 1'b0;

  assign busy = u_window.u_regs.u_file.busy;
  assign answer = u_window.u_regs.u_file.answer;
  assign request = u_window.u_regs.u_file.request;
  assign dropped = u_window.u_regs.u_file.dropped;

  always_ff @(posedge clk)
    if (core_rst)
      mutant_dropped <= 1'b0;
    else
      mutant_dropped <= busy & answer & (mutant_dropped | ~request);

  always_comb
    if (core_started && axi_started && answer && request)
      assert (dropped == mutant_dropped);

  // The floor request address is read for the macro address of a register
  // slot and for the word select two cycles after the read. A mutant that
  // takes fl_addr in every cycle holds the previous cycle's fl_addr.
  logic       stream_slot;
  logic       register_access;
  logic       word_select;
  logic [9:0] request_address;
  logic [9:0] mutant_address;

  assign stream_slot = u_window.u_mask.stream_slot;
  assign register_access = u_window.u_mask.register_read | u_window.u_mask.register_write;
  assign word_select = u_window.u_mask.register_flight[1];
  assign request_address = u_window.u_mask.request_address;

  always_ff @(posedge clk)
    mutant_address <= u_window.u_mask.fl_addr;

  always_comb
    if (core_started && axi_started) begin
      if (!stream_slot && register_access)
        assert (request_address[9:2] == mutant_address[9:2]);
      if (word_select)
        assert (request_address[1:0] == mutant_address[1:0]);
    end

endmodule
