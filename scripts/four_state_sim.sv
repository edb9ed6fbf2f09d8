`timescale 1ns / 1ps

module four_state_sim;

  logic        clk = 1'b0;
  logic        s_axi_aclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        s_axi_aresetn = 1'b1;

  logic        out_valid;
  logic [95:0] out_data;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [9:0]  scan_out;

  logic        arvalid = 1'b0;
  logic        rready = 1'b0;

  stockerau_avg dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (1'b0),
    .in_first       (1'b0),
    .in_last_repeat (1'b0),
    .in_data        (64'd0),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .s_axi_aclk     (s_axi_aclk),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (14'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b1),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (14'd0),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  always #0.5 clk = ~clk;
  always #1.0 s_axi_aclk = ~s_axi_aclk;

  integer errors = 0;

  task automatic expect_known(input string phase);
    if ($isunknown(out_valid) || $isunknown(s_axi_awready) || $isunknown(s_axi_wready)
        || $isunknown(s_axi_bvalid) || $isunknown(s_axi_arready) || $isunknown(s_axi_rvalid)
        || $isunknown(scan_out)) begin
      errors = errors + 1;
      $display("four_state_sim: unknown control output %s at %0t ns: out_valid %b awready %b wready %b bvalid %b arready %b rvalid %b scan_out %b",
               phase, $time, out_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
               s_axi_arready, s_axi_rvalid, scan_out);
    end
  endtask

  // both resets at their minimum lengths, then the ID register read once
  initial begin
    if (!$test$plusargs("no_reset")) begin
      #0.2;
      rst_n = 1'b0;
      s_axi_aresetn = 1'b0;
      #8;
      rst_n = 1'b1;
      s_axi_aresetn = 1'b1;
    end
    #12;
    repeat (40) begin
      @(negedge clk);
      expect_known("after reset");
    end

    @(negedge s_axi_aclk);
    arvalid = 1'b1;
    rready = 1'b1;
    repeat (20) begin
      @(negedge s_axi_aclk);
      expect_known("during a read");
    end
    if ($isunknown(s_axi_rdata) || s_axi_rdata[31:16] !== 16'hA5C7)
      begin
        errors = errors + 1;
        $display("four_state_sim: ID read gave %h", s_axi_rdata);
      end

    if (errors == 0)
      $display("four_state_sim: PASS, no control output unknown after reset");
    else
      $display("four_state_sim: FAIL, %0d checks with unknown values", errors);
    $finish;
  end

  // the address stays valid until taken, and rdata is held once the response is taken
  always @(posedge s_axi_aclk) begin
    if (arvalid && s_axi_arready)
      arvalid <= 1'b0;
    if (s_axi_rvalid && rready)
      rready <= 1'b0;
  end

endmodule
