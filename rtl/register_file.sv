module register_file
  import avg_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        request,
  input  logic        request_write,
  input  logic [13:2] request_addr,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_wstrb,
  output logic        acknowledge,
  output logic [31:0] acknowledge_rdata,

  output logic        cfg_enable,
  output logic        cfg_phase_ref,
  output logic [10:0] cfg_window_first,
  output logic [10:0] cfg_window_last,
  output logic [3:0]  cfg_floor_shift,
  output logic [3:0]  cfg_power_shift,
  input  logic        phase_ref_taken,
  input  logic        ev_framing,
  input  logic        ev_repeat_overflow,
  input  logic        ev_queue_overflow,

  output logic        fl_req,
  output logic        fl_we,
  output logic [9:0]  fl_addr,
  output logic [31:0] fl_wdata,
  output logic [3:0]  fl_wstrb,
  input  logic        fl_ack,
  input  logic [31:0] fl_rdata,

  output logic        lg_req,
  output logic [8:0]  lg_addr,
  input  logic        lg_ack,
  input  logic [31:0] lg_rdata,
  input  logic [7:0]  log_next
);

  logic [3:0] stepping;

  stepping_tie u_stepping (
    .stepping (stepping)
  );

  logic busy;
  logic dropped;
  logic framing;
  logic repeat_overflow;
  logic queue_overflow;

  logic        start;
  logic        answer;
  logic        to_floor;
  logic        log_read;
  logic        remote;
  logic        write;
  logic        write_ctrl;
  logic        write_status;
  logic [3:0]  write_window;
  logic [1:0]  write_shifts;
  logic [31:0] read_value;

  // access decode
  assign start = request & ~busy & ~acknowledge;
  assign answer = busy & (fl_ack | lg_ack);
  assign to_floor = request_addr[13:12] == ADDR_FLOOR_BASE[13:12];
  assign log_read = request_addr[13:11] == ADDR_LOG_BASE[13:11] && !request_write;
  assign remote = to_floor | log_read;

  assign write = start & request_write;
  assign write_ctrl = write & request_wstrb[0] & (request_addr == ADDR_CTRL[13:2]);
  assign write_status = write & request_wstrb[0] & (request_addr == ADDR_STATUS[13:2]);
  assign write_window = {4{write & (request_addr == ADDR_WINDOW[13:2])}} & request_wstrb;
  assign write_shifts = {2{write & (request_addr == ADDR_SHIFTS[13:2])}} & request_wstrb[1:0];

  // Windows onto the floor table and the log. The payload comes straight
  // from the AXI side, which holds it until the acknowledge but not across
  // its own reset, so the owner must take it with the request.
  assign fl_we = request_write;
  assign fl_addr = request_addr[11:2];
  assign fl_wdata = request_wdata;
  assign fl_wstrb = request_wstrb;
  assign lg_addr = request_addr[10:2];

  // A request that falls while the floor or log access is out is not
  // acknowledged, since a raised request by then belongs to a new access.
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
      busy <= 1'b0;
      dropped <= 1'b0;
      fl_req <= 1'b0;
      lg_req <= 1'b0;
    end else begin
      acknowledge <= (start & ~remote) | (answer & request & ~dropped) | (acknowledge & request);
      busy <= (start & remote) | (busy & ~answer);
      dropped <= busy & ~answer & (dropped | ~request);
      fl_req <= start & to_floor;
      lg_req <= start & log_read;
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    case (request_addr)
      ADDR_ID[13:2]: begin
        read_value[31:16] = ID_CODE;
        read_value[11:8] = stepping;
        read_value[1:0] = 2'(LANES);
      end
      ADDR_CTRL[13:2]: begin
        read_value[0] = cfg_enable;
        read_value[1] = cfg_phase_ref;
      end
      ADDR_STATUS[13:2]: begin
        read_value[ST_FRAMING] = framing;
        read_value[ST_REPEAT_OVERFLOW] = repeat_overflow;
        read_value[ST_QUEUE_OVERFLOW] = queue_overflow;
      end
      ADDR_WINDOW[13:2]: begin
        read_value[10:0] = cfg_window_first;
        read_value[26:16] = cfg_window_last;
      end
      ADDR_SHIFTS[13:2]: begin
        read_value[3:0] = cfg_floor_shift;
        read_value[11:8] = cfg_power_shift;
      end
      ADDR_LOG_NEXT[13:2]: begin
        read_value[7:0] = log_next;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (start | answer)
      acknowledge_rdata <= !busy ? read_value : fl_ack ? fl_rdata : lg_rdata;
  end

  // registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      cfg_phase_ref <= 1'b0;
      framing <= 1'b0;
      repeat_overflow <= 1'b0;
      queue_overflow <= 1'b0;
      cfg_window_first <= '0;
      cfg_window_last <= 11'h7FF;
      cfg_floor_shift <= '0;
      cfg_power_shift <= '0;
    end else begin
      if (write_ctrl)
        cfg_enable <= request_wdata[0];

      // a write of 1 wins over the A-scan that takes the reference
      cfg_phase_ref <= (write_ctrl & request_wdata[1]) | (cfg_phase_ref & ~phase_ref_taken);

      // an event wins over a clearing write
      framing <= ev_framing | (framing & ~(write_status & request_wdata[ST_FRAMING]));
      repeat_overflow <= ev_repeat_overflow | (repeat_overflow & ~(write_status & request_wdata[ST_REPEAT_OVERFLOW]));
      queue_overflow <= ev_queue_overflow | (queue_overflow & ~(write_status & request_wdata[ST_QUEUE_OVERFLOW]));

      if (write_window[0])
        cfg_window_first[7:0] <= request_wdata[7:0];
      if (write_window[1])
        cfg_window_first[10:8] <= request_wdata[10:8];
      if (write_window[2])
        cfg_window_last[7:0] <= request_wdata[23:16];
      if (write_window[3])
        cfg_window_last[10:8] <= request_wdata[26:24];

      if (write_shifts[0])
        cfg_floor_shift <= request_wdata[3:0];
      if (write_shifts[1])
        cfg_power_shift <= request_wdata[11:8];
    end
  end

endmodule
