module axi_lite_slave (
  input  logic        s_axi_aclk,
  input  logic        axi_rst,
  input  logic        core_rst_req,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [13:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [13:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        request,
  output logic        request_write,
  output logic [13:2] request_addr,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata
);

  logic aw_held;
  logic w_held;
  logic error;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic write_go;
  logic go;
  logic refused;
  logic answered;
  logic finished;
  logic respond_write;
  logic respond_read;

  logic request_next;
  logic bvalid_next;
  logic rvalid_next;
  logic aw_held_next;
  logic w_held_next;
  logic free_next;
  logic read_next;

  // handshakes
  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign write_go = (aw_held | aw_take) & (w_held | w_take);
  assign go = write_go | ar_take;

  // An access taken on the edge that first sees the core reset request gets
  // SLVERR without being raised, because the core enters reset before it
  // could serve it. An acknowledge seen with the reset request still counts.
  assign refused = go & core_rst_req;
  assign answered = request & acknowledge;
  assign finished = request & (acknowledge | core_rst_req);
  assign respond_write = (refused & write_go) | (finished & request_write);
  assign respond_read = (refused & ar_take) | (finished & ~request_write);

  // next state
  assign request_next = (go | request) & ~answered & ~core_rst_req;
  assign bvalid_next = respond_write | (s_axi_bvalid & ~s_axi_bready);
  assign rvalid_next = respond_read | (s_axi_rvalid & ~s_axi_rready);
  assign aw_held_next = (aw_held | aw_take) & ~write_go;
  assign w_held_next = (w_held | w_take) & ~write_go;
  assign free_next = ~request_next & ~bvalid_next & ~rvalid_next & ~core_rst_req;

  // The AW and W readys stay high while idle. A read gets its ready only
  // when no write has begun or is offered, so the write goes first.
  assign read_next = free_next & ~aw_held_next & ~w_held_next & s_axi_arvalid & ~s_axi_awvalid & ~s_axi_wvalid;

  // control
  always_ff @(posedge s_axi_aclk) begin
    if (axi_rst) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      request <= 1'b0;
    end else begin
      s_axi_awready <= free_next & ~aw_held_next & ~read_next;
      s_axi_wready <= free_next & ~w_held_next & ~read_next;
      s_axi_arready <= read_next;
      s_axi_bvalid <= bvalid_next;
      s_axi_rvalid <= rvalid_next;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      request <= request_next;
    end
  end

  // request payload, held while the request is up
  always_ff @(posedge s_axi_aclk) begin
    if (aw_take | ar_take)
      request_addr <= s_axi_arready ? s_axi_araddr[13:2] : s_axi_awaddr[13:2];
    if (w_take) begin
      request_wdata <= s_axi_wdata;
      request_wstrb <= s_axi_wstrb;
    end
    if (go)
      request_write <= write_go;
  end

  // response
  always_ff @(posedge s_axi_aclk) begin
    if (respond_write | respond_read)
      error <= ~answered;
    if (respond_read)
      s_axi_rdata <= answered ? acknowledge_rdata : '0;
  end

  assign s_axi_bresp = {error, 1'b0};
  assign s_axi_rresp = {error, 1'b0};

endmodule
