// ==================================================================
// bist_tb.v    Memory test from the register port and the pin
// ==================================================================

`timescale 1ps/1ps

module bist_tb;

  localparam CORE_HALF = 625;
  localparam MGMT_HALF = 5000;

  // March C- on 256 words takes about 2,600 core cycles
  localparam TEST_LIMIT_CYCLES = 12000;

  localparam [13:0] ADDR_CTRL   = 14'h0004;
  localparam [13:0] ADDR_STATUS = 14'h0008;
  localparam [13:0] ADDR_BIST   = 14'h000C;

  reg          core_clk   = 1'b0;
  reg          mgmt_clk   = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          mgmt_rst_n = 1'b0;

  reg          reg_req    = 1'b0;
  reg          reg_write  = 1'b0;
  reg  [13:0]  reg_addr   = 14'd0;
  reg  [31:0]  reg_wdata  = 32'd0;
  reg          bist_start = 1'b0;

  wire         in_ready;
  wire         iss_valid;
  wire [127:0] iss_cmd;
  wire [4:0]   iss_tag;
  wire         cpl_valid;
  wire [63:0]  cpl_addr;
  wire [31:0]  cpl_data;
  wire         err_valid;
  wire [5:0]   err_queue;
  wire [3:0]   err_code;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         bist_done;
  wire         bist_fail;
  wire [23:0]  scan_out;

  always #CORE_HALF core_clk = ~core_clk;
  always #MGMT_HALF mgmt_clk = ~mgmt_clk;

  vcq dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_cmd     (128'd0),
    .in_queue   (6'd0),
    .iss_valid  (iss_valid),
    .iss_ready  (1'b1),
    .iss_cmd    (iss_cmd),
    .iss_tag    (iss_tag),
    .ack_valid  (1'b0),
    .ack_tag    (5'd0),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (1'b1),
    .cpl_addr   (cpl_addr),
    .cpl_data   (cpl_data),
    .err_valid  (err_valid),
    .err_queue  (err_queue),
    .err_code   (err_code),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (24'd0),
    .scan_out   (scan_out)
  );

  // ----------------------------------------------------------------
  // Expected result
  // ----------------------------------------------------------------

  // Fail bits of the macros whose model carries a planted fault
  reg [17:0] expected = 18'd0;
  integer    failures = 0;

  initial begin
    if (!$value$plusargs("expect=%h", expected))
      expected = 18'd0;
  end

  task judge(input [8*8-1:0] start, input [31:0] value);
    begin
      $display("BIST %0s start: BIST register %h, pins done %b fail %b, expected fail bits %h",
               start, value, bist_done, bist_fail, expected);
      if (value[31] !== 1'b1) begin
        $display("BIST %0s start: DONE is not set", start);
        failures = failures + 1;
      end
      if (value[17:0] !== expected) begin
        $display("BIST %0s start: fail bits %h differ from %h", start, value[17:0], expected);
        failures = failures + 1;
      end
      if (value[30] !== (|expected)) begin
        $display("BIST %0s start: any-fail bit is %b", start, value[30]);
        failures = failures + 1;
      end
      if (bist_done !== 1'b1 || bist_fail !== (|expected)) begin
        $display("BIST %0s start: pins done %b fail %b", start, bist_done, bist_fail);
        failures = failures + 1;
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Register access
  // ----------------------------------------------------------------

  reg [31:0] read_value;

  task access(input write, input [13:0] address, input [31:0] data);
    integer wait_cycles;
    begin
      @(negedge mgmt_clk);
      reg_write = write;
      reg_addr  = address;
      reg_wdata = data;
      reg_req   = 1'b1;
      wait_cycles = 0;
      while (reg_ack !== 1'b1 && wait_cycles < 2000) begin
        @(negedge mgmt_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (reg_ack !== 1'b1) begin
        $display("BIST no acknowledge for address %h", address);
        failures = failures + 1;
      end
      read_value = reg_rdata;
      reg_req = 1'b0;
      wait_cycles = 0;
      while (reg_ack !== 1'b0 && wait_cycles < 200) begin
        @(negedge mgmt_clk);
        wait_cycles = wait_cycles + 1;
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  integer cycles;
  reg     finished = 1'b0;

  initial begin
    repeat (8) @(posedge mgmt_clk);
    #(MGMT_HALF / 2);
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;

    // The first access is served once initialization has ended
    access(1'b0, ADDR_STATUS, 32'd0);
    if (read_value[0] !== 1'b1) begin
      $display("BIST STATUS %h after reset, INIT_DONE not set", read_value);
      failures = failures + 1;
    end
    access(1'b1, ADDR_CTRL, 32'd1);

    // Start from the register port
    access(1'b1, ADDR_CTRL, 32'd2);
    access(1'b0, ADDR_CTRL, 32'd0);
    if (read_value[1] !== 1'b1 && bist_done !== 1'b1) begin
      $display("BIST CTRL %h right after the start: test neither busy nor done", read_value);
      failures = failures + 1;
    end
    cycles = 0;
    read_value = 32'd0;
    while (read_value[31] !== 1'b1 && cycles < TEST_LIMIT_CYCLES / 8) begin
      access(1'b0, ADDR_BIST, 32'd0);
      cycles = cycles + 8;
    end
    judge("register", read_value);
    if (in_ready !== 1'b0) begin
      $display("BIST in_ready is %b after the test, CTRL.EN must be cleared", in_ready);
      failures = failures + 1;
    end

    // Start from the pin, which must first clear the result
    @(negedge core_clk);
    bist_start = 1'b1;
    cycles = 0;
    while (bist_done !== 1'b0 && cycles < 64) begin
      @(negedge core_clk);
      cycles = cycles + 1;
    end
    if (bist_done !== 1'b0) begin
      $display("BIST pin start: bist_done did not clear");
      failures = failures + 1;
    end
    cycles = 0;
    while (bist_done !== 1'b1 && cycles < TEST_LIMIT_CYCLES) begin
      @(negedge core_clk);
      cycles = cycles + 1;
    end
    $display("BIST pin start: test ended after %0d core cycles", cycles);
    access(1'b0, ADDR_BIST, 32'd0);
    judge("pin", read_value);
    bist_start = 1'b0;

    finished = 1'b1;
  end

  initial begin
    #(2 * CORE_HALF * 3 * TEST_LIMIT_CYCLES);
    if (!finished) begin
      $display("BIST sequence did not finish");
      failures = failures + 1;
    end
    $display("BIST %0d failed steps", failures);
    if (failures == 0)
      $display("BIST PASS");
    else
      $display("BIST FAIL");
    $finish;
  end

  // Stop as soon as the sequence is over
  always @(posedge finished) begin
    $display("BIST %0d failed steps", failures);
    if (failures == 0)
      $display("BIST PASS");
    else
      $display("BIST FAIL");
    $finish;
  end

endmodule
