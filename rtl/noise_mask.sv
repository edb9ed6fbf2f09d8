module noise_mask
  import avg_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        start_next,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [9:0]  beat_index,
  input  logic [63:0] beat_data,
  input  ctx_t        start_ctx,

  output logic        mask_valid,
  output logic [1:0]  mask_bits,

  input  logic        fl_req,
  input  logic        fl_we,
  input  logic [9:0]  fl_addr,
  input  logic [31:0] fl_wdata,
  input  logic [3:0]  fl_wstrb,
  output logic        fl_ack,
  output logic [31:0] fl_rdata
);

  // The stream owns one slot of the wheel, register accesses take the
  // others. The slot counted here is the access of the following cycle.
  localparam logic [1:0] SLOT_STREAM = 2'd0;

  logic [1:0] slot;
  logic       stream_slot;

  always_ff @(posedge clk)
    if (rst)
      slot <= '0;
    else
      slot <= slot + 2'd1;

  assign stream_slot = slot == SLOT_STREAM;

  // power of both bins
  logic [3:0][15:0] component;
  logic [3:0][30:0] square;
  logic [1:0][31:0] power;

  assign component = beat_data;

  for (genvar c = 0; c < 4; c++) begin : g_square
    pipelined_square u_square (
      .clk    (clk),
      .value  (component[c]),
      .square (square[c])
    );
  end

  always_ff @(posedge clk)
    for (int l = 0; l < 2; l++)
      power[l] <= {1'b0, square[2*l]} + {1'b0, square[2*l+1]};

  // beat position and floor shift, carried to the floor lookup
  logic            starting;
  logic [3:0]      held_shift;
  logic [2:0]      valid_stage;
  logic [1:0][2:0] index_stage;
  logic [3:0]      shift_stage;

  assign starting = beat_valid && beat_first;

  always_ff @(posedge clk)
    if (starting)
      held_shift <= start_ctx.floor_shift;

  // The beat markers repeat those of the estimator and the previous-A-scan
  // reader. They carry keep attributes, so that synthesis does not merge
  // them across the units and each register keeps its name for the RTL
  // proof.
  (* keep *)
  always_ff @(posedge clk)
    if (rst)
      valid_stage <= '0;
    else
      valid_stage <= {valid_stage[1:0], beat_valid};

  (* keep *)
  always_ff @(posedge clk)
    index_stage <= {index_stage[0], beat_index[2:0]};

  // held_shift already stands one cycle after the beat
  always_ff @(posedge clk)
    shift_stage <= held_shift;

  // The floor stream reads in every stream slot. While an A-scan is open, it
  // reads the word after the one of the beat in the input register, or of
  // the last beat in a gap, which lands after the last use of the word
  // before it in the same entry and before its own first use. After the
  // last beat it reads word 0 again, so that a floor written in a gap
  // reaches the next burst. A first beat on the port takes the next access
  // whatever its slot, because it needs word 0 two cycles later and a gap
  // may have left other words in both entries.
  logic       open;
  logic       stream_access;
  logic [7:0] stream_address;

  always_ff @(posedge clk)
    if (rst)
      open <= 1'b0;
    else
      open <= starting || (open && !(beat_valid && beat_index == 10'(BEATS - 1)));

  assign stream_access = stream_slot || start_next;

  always_comb
    if (start_next)
      stream_address = 8'd0;
    else if (starting || open)
      stream_address = beat_index[9:2] + 8'd1;
    else
      stream_address = 8'd0;

  // register accesses, a write as read and merged write-back
  logic        read_needed;
  logic        write_needed;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        register_read;
  logic        register_write;
  logic        request_clk;

  assign register_read = !stream_access && read_needed;
  assign register_write = !stream_access && write_needed;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (fl_req),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= fl_we;
    request_address <= fl_addr;
    request_data <= fl_wdata;
    request_strobe <= fl_wstrb;
  end

  // macro inputs
  logic         ce;
  logic         we;
  logic [7:0]   address;
  logic [127:0] merged;
  logic [127:0] rdata;

  always_ff @(posedge clk)
    if (rst)
      ce <= 1'b0;
    else
      ce <= stream_access || register_read || register_write;

  always_ff @(posedge clk) begin
    we <= register_write;
    address <= stream_access ? stream_address : request_address[9:2];
  end

  sram_256x128 u_floor (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ce),
    .we          (we),
    .addr        (address),
    .wdata       (merged),
    .rdata       (rdata)
  );

  // read returns, two cycles after the issue
  logic [1:0]        stream_flight;
  logic [1:0]        stream_entry;
  logic [1:0]        register_flight;
  logic [1:0][127:0] floor_entry;

  always_ff @(posedge clk)
    if (rst) begin
      stream_flight <= '0;
      register_flight <= '0;
    end else begin
      stream_flight <= {stream_flight[0], stream_access};
      register_flight <= {register_flight[0], register_read};
    end

  always_ff @(posedge clk)
    stream_entry <= {stream_entry[0], stream_address[0]};

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (stream_flight[1] && (stream_entry[1] == 1'(e))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      floor_entry[e] <= rdata;
  end

  // merge the written bytes into the word read back
  logic [127:0] merge_word;
  logic         return_clk;

  // Constant part-selects only: Yosys dropped all but the lowest byte of the
  // variable-offset form of this merge.
  always_comb
    for (int w = 0; w < 4; w++)
      for (int k = 0; k < 4; k++)
        if (request_address[1:0] == 2'(w) && request_strobe[k])
          merge_word[32*w + 8*k +: 8] = request_data[8*k +: 8];
        else
          merge_word[32*w + 8*k +: 8] = rdata[32*w + 8*k +: 8];

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (register_flight[1]),
    .test_enable (test_enable),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk)
    merged <= merge_word;

  always_ff @(posedge return_clk)
    fl_rdata <= rdata[{request_address[1:0], 5'd0} +: 32];

  always_ff @(posedge clk)
    if (rst) begin
      read_needed <= 1'b0;
      write_needed <= 1'b0;
      fl_ack <= 1'b0;
    end else begin
      read_needed <= fl_req || (read_needed && !register_read);
      write_needed <= (register_flight[1] && request_write) || (write_needed && !register_write);
      fl_ack <= (register_flight[1] && !request_write) || register_write;
    end

  // floor threshold beside the power sum, then the compare
  logic [127:0]     floor_word;
  logic [1:0][15:0] floor;
  logic [1:0][30:0] threshold;

  assign floor_word = floor_entry[index_stage[1][2]];

  always_comb
    for (int l = 0; l < 2; l++)
      floor[l] = floor_word[{index_stage[1][1:0], 5'd0} + 7'(16 * l) +: 16];

  always_ff @(posedge clk)
    for (int l = 0; l < 2; l++)
      threshold[l] <= 31'(floor[l]) << shift_stage;

  (* keep *)
  always_ff @(posedge clk)
    if (rst)
      mask_valid <= 1'b0;
    else
      mask_valid <= valid_stage[2];

  always_ff @(posedge clk)
    for (int l = 0; l < 2; l++)
      mask_bits[l] <= power[l] >= {1'b0, threshold[l]};

endmodule
