// ==================================================================
// xprop_tb.v    Unknown control outputs after reset
// ==================================================================

`timescale 1ps/1ps

module xprop_tb;

  localparam CORE_HALF = 625;
  localparam MGMT_HALF = 5000;

  // Cycles watched after the resets are released
  localparam WATCH_CYCLES = 3000;

  reg          core_clk   = 1'b0;
  reg          mgmt_clk   = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          mgmt_rst_n = 1'b0;

  reg          reg_req    = 1'b0;
  reg          reg_write  = 1'b0;
  reg  [13:0]  reg_addr   = 14'd0;
  reg  [31:0]  reg_wdata  = 32'd0;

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

  // Every other input is held at a known idle value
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
    .bist_start (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (24'd0),
    .scan_out   (scan_out)
  );

  // ----------------------------------------------------------------
  // Monitors
  // ----------------------------------------------------------------

  reg     watching = 1'b0;
  integer unknowns = 0;
  integer failures = 0;

  task report_unknown(input [8*12-1:0] name, input [127:0] value);
    begin
      unknowns = unknowns + 1;
      if (unknowns <= 20)
        $display("XPROP %0t ps %0s is unknown (%0h)", $time, name, value);
    end
  endtask

  // Core outputs are sampled between edges, so a value is seen settled
  always @(negedge core_clk) begin
    if (watching) begin
      if (^in_ready === 1'bx)   report_unknown("in_ready", in_ready);
      if (^iss_valid === 1'bx)  report_unknown("iss_valid", iss_valid);
      if (^cpl_valid === 1'bx)  report_unknown("cpl_valid", cpl_valid);
      if (^err_valid === 1'bx)  report_unknown("err_valid", err_valid);
      if (^bist_done === 1'bx)  report_unknown("bist_done", bist_done);
      if (^bist_fail === 1'bx)  report_unknown("bist_fail", bist_fail);
      if (iss_valid === 1'b1 && ^iss_tag === 1'bx)   report_unknown("iss_tag", iss_tag);
      if (iss_valid === 1'b1 && ^iss_cmd === 1'bx)   report_unknown("iss_cmd", iss_cmd);
      if (cpl_valid === 1'b1 && ^cpl_addr === 1'bx)  report_unknown("cpl_addr", cpl_addr);
      if (cpl_valid === 1'b1 && ^cpl_data === 1'bx)  report_unknown("cpl_data", cpl_data);
      if (err_valid === 1'b1 && ^err_queue === 1'bx) report_unknown("err_queue", err_queue);
      if (err_valid === 1'b1 && ^err_code === 1'bx)  report_unknown("err_code", err_code);
    end
  end

  always @(negedge mgmt_clk) begin
    if (watching) begin
      if (^reg_ack === 1'bx)                        report_unknown("reg_ack", reg_ack);
      if (reg_ack === 1'b1 && ^reg_rdata === 1'bx)  report_unknown("reg_rdata", reg_rdata);
    end
  end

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
      while (reg_ack !== 1'b1 && wait_cycles < 200) begin
        @(negedge mgmt_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (reg_ack !== 1'b1) begin
        $display("XPROP no acknowledge for address %h", address);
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

  integer polls;
  reg     finished = 1'b0;

  initial begin
    // Reset held for eight management cycles with both clocks running
    repeat (8) @(posedge mgmt_clk);
    #(MGMT_HALF / 2);
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    watching   = 1'b1;
    $display("XPROP resets released at %0t ps", $time);

    access(1'b0, 14'h0000, 32'd0);
    if (read_value !== 32'h5643_0001) begin
      $display("XPROP ID reads %h", read_value);
      failures = failures + 1;
    end

    // Initialization ends within a few hundred core cycles
    polls = 0;
    read_value = 32'd0;
    while (read_value[0] !== 1'b1 && polls < 40) begin
      access(1'b0, 14'h0008, 32'd0);
      polls = polls + 1;
    end
    if (read_value[0] !== 1'b1) begin
      $display("XPROP STATUS.INIT_DONE never set, STATUS %h", read_value);
      failures = failures + 1;
    end

    access(1'b1, 14'h0004, 32'd1);
    repeat (8) @(negedge core_clk);
    if (in_ready !== 1'b1) begin
      $display("XPROP in_ready is %b after CTRL.EN was set", in_ready);
      failures = failures + 1;
    end

    access(1'b0, 14'h000C, 32'd0);
    if (^read_value === 1'bx) begin
      $display("XPROP BIST reads %h", read_value);
      failures = failures + 1;
    end
    $display("XPROP initialization took %0d status reads, in_ready %b, BIST %h",
             polls, in_ready, read_value);
    finished = 1'b1;
  end

  initial begin
    wait (watching === 1'b1);
    repeat (WATCH_CYCLES) @(posedge core_clk);
    watching = 1'b0;
    $display("XPROP %0d unknown samples, %0d failed steps in %0d core cycles",
             unknowns, failures, WATCH_CYCLES);
    if (!finished) begin
      $display("XPROP register sequence did not finish");
      failures = failures + 1;
    end
    if (unknowns == 0 && failures == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule
