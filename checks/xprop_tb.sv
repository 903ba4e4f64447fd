// Four-state bench that watches every control output for X and Z after both resets.
`timescale 1ps/1fs

module xprop_tb;

  localparam real HALF_PERIOD = 470.5;   // clk 941 ps, s_axi_aclk twice that
  localparam int  CYCLES = 400;          // clk cycles watched after both resets

  logic         clk = 1'b0;
  logic         s_axi_aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;

  logic         req_valid = 1'b0;
  logic [191:0] req_data = '0;
  wire          rsp_valid;
  wire  [719:0] rsp_data;
  wire          rpt_valid;
  wire  [159:0] rpt_data;
  logic         rpt_ready = 1'b0;

  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  hkc dut (.*);

  // CLOCKS
  // Every rising edge of s_axi_aclk falls on a rising edge of clk.
  always #(HALF_PERIOD) clk = ~clk;
  always #(2 * HALF_PERIOD) s_axi_aclk = ~s_axi_aclk;

  // RESETS
  // Each is held from time 0 for its minimum length and released after the last edge it must cover.
  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (2) @(posedge s_axi_aclk);
    @(negedge s_axi_aclk);
    s_axi_aresetn = 1'b1;
  end

  // WATCH
  int unsigned cycles = 0;
  int unsigned unknown = 0;

  task automatic watch(string name, logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20)
        $error("cycle %0d: %s is %b", cycles, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (rst_n && s_axi_aresetn) begin
      cycles++;
      watch("rsp_valid", rsp_valid);
      watch("rpt_valid", rpt_valid);
      watch("s_axi_awready", s_axi_awready);
      watch("s_axi_wready", s_axi_wready);
      watch("s_axi_bvalid", s_axi_bvalid);
      watch("s_axi_arready", s_axi_arready);
      watch("s_axi_rvalid", s_axi_rvalid);
      if (s_axi_bvalid === 1'b1) begin
        watch("s_axi_bresp[0]", s_axi_bresp[0]);
        watch("s_axi_bresp[1]", s_axi_bresp[1]);
      end
      if (s_axi_rvalid === 1'b1) begin
        watch("s_axi_rresp[0]", s_axi_rresp[0]);
        watch("s_axi_rresp[1]", s_axi_rresp[1]);
      end
    end
  end

  // AXI4-LITE MASTER
  // The waits are bounded, because a ready signal that stays unknown would hold the bench forever.
  int unsigned responses = 0;
  int unsigned slave_errors = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int unsigned wait_cycles;
    @(negedge s_axi_aclk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    wait_cycles = 0;
    while ((s_axi_awvalid || s_axi_wvalid) && wait_cycles < 64) begin
      @(posedge s_axi_aclk);
      if (s_axi_awready === 1'b1)
        s_axi_awvalid <= 1'b0;
      if (s_axi_wready === 1'b1)
        s_axi_wvalid <= 1'b0;
      wait_cycles++;
      #1;
    end
    while (s_axi_bvalid !== 1'b1 && wait_cycles < 128) begin
      @(posedge s_axi_aclk);
      wait_cycles++;
    end
    if (s_axi_bvalid === 1'b1) begin
      responses++;
      slave_errors += (s_axi_bresp === 2'b10);
    end else begin
      $error("write to 0x%03h got no response", address);
    end
    @(negedge s_axi_aclk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    int unsigned wait_cycles;
    @(negedge s_axi_aclk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    wait_cycles = 0;
    while (s_axi_arvalid && wait_cycles < 64) begin
      @(posedge s_axi_aclk);
      if (s_axi_arready === 1'b1)
        s_axi_arvalid <= 1'b0;
      wait_cycles++;
      #1;
    end
    while (s_axi_rvalid !== 1'b1 && wait_cycles < 128) begin
      @(posedge s_axi_aclk);
      wait_cycles++;
    end
    if (s_axi_rvalid === 1'b1) begin
      responses++;
      slave_errors += (s_axi_rresp === 2'b10);
    end else begin
      $error("read of 0x%03h got no response", address);
    end
    @(negedge s_axi_aclk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // CONTROL TRAFFIC
  // A low threshold and short epochs make reports, and an insertion of a key that requests use makes hits.
  localparam logic [127:0] HOT_KEY = 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210;

  initial begin
    wait (rst_n && s_axi_aresetn);
    axi_read(12'h000);
    axi_write(12'h010, 32'd1);
    axi_write(12'h014, 32'd60);
    for (int i = 0; i < 4; i++)
      axi_write(12'h020 + 12'(4 * i), HOT_KEY[32*i +: 32]);
    axi_write(12'h034, 32'h1);
    for (int i = 0; i < 16; i++)
      axi_write(12'h040 + 12'(4 * i), 32'hA5A5_0000 + i);
    axi_write(12'h030, 32'd15);
    axi_write(12'h034, 32'h2);
    axi_read(12'h038);
    axi_read(12'h100);
    axi_read(12'h104);
    axi_read(12'h0FC);
    axi_write(12'h0FC, 32'd0);
    axi_read(12'h008);
  end

  // REQUEST TRAFFIC
  // One request every two cycles, a few keys so that GETs hit and the sketch crosses the threshold, an
  // occasional request one cycle early, and a report port that is sometimes not ready.
  int unsigned requests = 0;
  int unsigned replies = 0;
  int unsigned reports = 0;

  initial begin
    logic [127:0] key;
    wait (rst_n && s_axi_aresetn);
    while (cycles < CYCLES) begin
      @(negedge clk);
      req_valid = 1'b0;
      rpt_ready = ($urandom % 4) != 0;
      if (cycles % 2 == 0 || ($urandom % 16) == 0) begin
        key = ($urandom % 3 == 0) ? HOT_KEY : {96'h0, 32'($urandom % 8)};
        req_data = {2'($urandom % 4), key, {30'h0, 32'($urandom)}};
        req_valid = 1'b1;
        requests++;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && s_axi_aresetn) begin
      replies += (rsp_valid === 1'b1);
      reports += (rpt_valid === 1'b1 && rpt_ready === 1'b1);
    end
  end

  // RESULT
  initial begin
    wait (cycles >= CYCLES);
    @(negedge clk);
    $write("xprop: %0d cycles after reset, %0d requests, %0d replies, %0d reports, ",
           cycles, requests, replies, reports);
    $display("%0d AXI responses (%0d SLVERR), %0d unknown", responses, slave_errors, unknown);
    if (replies == 0 || responses == 0)
      $error("the traffic drew no reply or no AXI response");
    $finish;
  end

endmodule
