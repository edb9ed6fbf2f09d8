`timescale 1ns / 1ps

module scan_shift_sim;

  localparam int CHAINS = 10;
  localparam realtime PERIOD = 10.0ns;
  localparam int TAIL = 200;
  localparam int MAX_CYCLES = 16384;

  logic        clock = 1'b0;
  logic [9:0]  scan_in = '0;
  wire  [9:0]  scan_out;

  wire         out_valid;
  wire  [95:0] out_data;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;

  // both clock ports carry the same shift clock
  stockerau_avg dut (
    .clk            (clock),
    .rst_n          (1'b1),
    .in_valid       (1'b0),
    .in_first       (1'b0),
    .in_last_repeat (1'b0),
    .in_data        (64'd0),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .s_axi_aclk     (clock),
    .s_axi_aresetn  (1'b1),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (14'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b0),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (14'd0),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b0),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  int          length [CHAINS];
  bit          invert [CHAINS];
  bit [31:0]   lfsr [CHAINS];
  bit          sent [CHAINS][MAX_CYCLES];
  bit          seen [CHAINS][MAX_CYCLES];
  int          checked [CHAINS];
  int          errors [CHAINS];
  int          first_error [CHAINS];
  int          cycles;
  int          failed;

  // on a failure, the delay and polarity that the chain does show
  task automatic report_match(int c);
    for (int delay = 1; delay <= cycles - TAIL / 2; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        int wrong = 0;
        for (int k = delay; k <= cycles; k++)
          wrong += int'(seen[c][k] != (sent[c][k - delay + 1] ^ flip[0]));
        if (wrong == 0)
          $display("chain %0d: shifts as %0d flops, %0s", c, delay, flip ? "inverted" : "true");
      end
    end
  endtask

  initial begin
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) begin
        $display("SCAN FAIL: no +length%0d", c);
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", c), invert[c]))
        invert[c] = length[c][0];
      lfsr[c] = 32'h1234_5678 ^ (32'h9E37_79B9 * (c + 1));
      cycles = length[c] > cycles ? length[c] : cycles;
    end
    cycles += TAIL;
    if (cycles >= MAX_CYCLES) begin
      $display("SCAN FAIL: chains longer than %0d flops", MAX_CYCLES - TAIL);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      checked[c] = 0;
      errors[c] = 0;
      first_error[c] = 0;
    end

    // bit k enters before rising edge k and leaves after edge k + length - 1
    for (int k = 1; k <= cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = {lfsr[c][30:0], 1'b0} ^ (lfsr[c][31] ? 32'h0400_0007 : 32'd0);
        sent[c][k] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
      end
      @(posedge clock);
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][k] = scan_out[c];
        if (k - length[c] + 1 >= 1) begin
          checked[c]++;
          if (scan_out[c] !== (sent[c][k - length[c] + 1] ^ invert[c])) begin
            if (errors[c] == 0)
              first_error[c] = k;
            errors[c]++;
          end
        end
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] == 0)
        $display("chain %0d: %0d flops, %0s, %0d bits checked", c, length[c],
                 invert[c] ? "inverted" : "true", checked[c]);
      else
        $display("chain %0d: %0d flops, %0s, %0d bits checked, %0d wrong, the first after edge %0d",
                 c, length[c], invert[c] ? "inverted" : "true", checked[c], errors[c], first_error[c]);
      if (errors[c] != 0 || checked[c] < TAIL) begin
        failed++;
        report_match(c);
      end
    end
    if (failed == 0)
      $display("SCAN PASS: %0d chains shifted %0d cycles", CHAINS, cycles);
    else
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

  initial begin
    #(PERIOD * 100000);
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
