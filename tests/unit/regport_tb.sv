// ==================================================================
// regport_tb.sv    Unit test of the register port across resets
// ==================================================================

`timescale 1ps / 1ps

module regport_tb;

  localparam int QUEUES = 48;

  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic core_run;
  logic mgmt_run;

  always #625 core_clk = ~core_clk;

  // Management clock offset so that its edges drift against the core's
  initial begin
    #1300;
    forever #5000 mgmt_clk = ~mgmt_clk;
  end

  vcq_reset_sync u_core_reset (
    .clk (core_clk), .rst_n (core_rst_n), .test_mode (1'b0), .run (core_run)
  );

  vcq_reset_sync u_mgmt_reset (
    .clk (mgmt_clk), .rst_n (mgmt_rst_n), .test_mode (1'b0), .run (mgmt_run)
  );

  // ================================================================
  // Register port and core registers
  // ================================================================

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [13:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        req_level;
  logic        req_write;
  logic [13:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_level;
  logic [31:0] ack_rdata;

  vcq_regport u_regport (
    .mgmt_clk (mgmt_clk), .mgmt_run (mgmt_run),
    .reg_req (reg_req), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata),
    .req_level (req_level), .req_write (req_write), .req_addr (req_addr), .req_wdata (req_wdata),
    .ack_level (ack_level), .ack_rdata (ack_rdata)
  );

  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;
  logic        init_done;
  logic        ingress_enable;
  logic        idle = 1'b1;
  logic        ecc_corrected = 1'b0;
  logic        stray_ack = 1'b0;
  logic        tbl_req;
  logic        tbl_write;
  logic        tbl_raw;
  logic [1:0]  tbl_sel;
  logic [10:0] tbl_index;
  logic [31:0] tbl_lo;
  logic [31:0] tbl_hi;
  logic        tbl_done = 1'b0;
  logic [31:0] tbl_rd_lo = '0;
  logic [31:0] tbl_rd_hi = '0;
  logic        qcfg_we;
  logic [5:0]  qcfg_queue;
  logic [7:0]  qcfg_credit;
  logic [3:0]  qcfg_weight;
  logic        qcfg_stop;
  logic        qindex_we;
  logic [5:0]  qindex_queue;
  logic [15:0] qindex_value;
  logic [5:0]  qstat_queue;
  logic [7:0]  qstat_credit = '0;
  logic [3:0]  qstat_weight = '0;
  logic        qstat_stop = 1'b0;
  logic [7:0]  qstat_occupancy = '0;
  logic        qstat_sync_pending = 1'b0;
  logic [15:0] qstat_index = '0;
  logic [17:0] fail = '0;
  vcq_pkg::bist_op_t bist_op_a;
  vcq_pkg::bist_op_t bist_op_b;

  vcq_regs #(.QUEUES (QUEUES)) u_regs (
    .clk (core_clk), .run (core_run),
    .req_level (req_level), .req_write (req_write), .req_addr (req_addr), .req_wdata (req_wdata),
    .ack_level (ack_level), .ack_rdata (ack_rdata),
    .bist_start (bist_start), .bist_done (bist_done), .bist_fail (bist_fail),
    .init_done (init_done), .ingress_enable (ingress_enable), .idle (idle), .buf_count (8'h2A),
    .ecc_corrected (ecc_corrected), .stray_ack (stray_ack),
    .tbl_req (tbl_req), .tbl_write (tbl_write), .tbl_raw (tbl_raw), .tbl_sel (tbl_sel),
    .tbl_index (tbl_index), .tbl_lo (tbl_lo), .tbl_hi (tbl_hi),
    .tbl_done (tbl_done), .tbl_rd_lo (tbl_rd_lo), .tbl_rd_hi (tbl_rd_hi),
    .qcfg_we (qcfg_we), .qcfg_queue (qcfg_queue), .qcfg_credit (qcfg_credit),
    .qcfg_weight (qcfg_weight), .qcfg_stop (qcfg_stop),
    .qindex_we (qindex_we), .qindex_queue (qindex_queue), .qindex_value (qindex_value),
    .qstat_queue (qstat_queue), .qstat_credit (qstat_credit), .qstat_weight (qstat_weight),
    .qstat_stop (qstat_stop), .qstat_occupancy (qstat_occupancy),
    .qstat_sync_pending (qstat_sync_pending), .qstat_index (qstat_index),
    .bist_op_a (bist_op_a), .bist_op_b (bist_op_b), .fail (fail)
  );

  // ================================================================
  // Pipeline stand-in
  // ================================================================

  int          table_latency = 6;
  int          table_count = 0;
  int          table_wait = 0;
  bit          table_taken = 1'b0;
  logic [31:0] table_last_lo = '0;
  logic [7:0]  credit_of [64];
  logic [3:0]  weight_of [64];
  logic        stop_of [64];
  logic [15:0] index_of [64];

  initial begin
    for (int q = 0; q < 64; q++) begin
      credit_of[q] = 8'd16;
      weight_of[q] = 4'd1;
      stop_of[q] = 1'b0;
      index_of[q] = '0;
    end
  end

  always @(posedge core_clk) begin
    tbl_done <= 1'b0;
    if (!tbl_req) begin
      table_taken <= 1'b0;
      table_wait <= 0;
    end else if (!table_taken) begin
      if (table_wait == table_latency) begin
        table_taken <= 1'b1;
        tbl_done <= 1'b1;
        table_count <= table_count + 1;
        tbl_rd_lo <= {8'hA0, 10'd0, tbl_sel, 1'b0, tbl_index};
        tbl_rd_hi <= {8'hB0, 10'd0, tbl_sel, 1'b0, tbl_index};
        if (tbl_write)
          table_last_lo <= tbl_lo;
      end else begin
        table_wait <= table_wait + 1;
      end
    end

    if (qcfg_we) begin
      credit_of[qcfg_queue] <= qcfg_credit;
      weight_of[qcfg_queue] <= qcfg_weight;
      stop_of[qcfg_queue] <= qcfg_stop;
    end
    if (qindex_we)
      index_of[qindex_queue] <= qindex_value;

    qstat_credit <= credit_of[qstat_queue];
    qstat_weight <= weight_of[qstat_queue];
    qstat_stop <= stop_of[qstat_queue];
    qstat_occupancy <= 8'(qstat_queue) + 8'd3;
    qstat_sync_pending <= qstat_queue[0];
    qstat_index <= index_of[qstat_queue];
  end

  // ================================================================
  // Checks
  // ================================================================

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // No acknowledge from a management side in reset
  always @(posedge mgmt_clk)
    if (!mgmt_run && reg_ack) begin
      errors++;
      $display("ERROR %0t: reg_ack high during management reset", $time);
    end

  // No table request while the memory test owns the macros
  always @(posedge core_clk)
    if (tbl_req && (bist_op_a.active || bist_op_b.active || u_regs.u_bist_a.busy)) begin
      errors++;
      $display("ERROR %0t: table request during the memory test", $time);
    end

  task automatic mgmt_step(input int cycles);
    repeat (cycles) @(posedge mgmt_clk);
    #4000;
  endtask

  task automatic core_step(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #100;
  endtask

  // Raise a request, inputs 4 ns into the management cycle
  task automatic raise(input bit write, input logic [13:0] addr, input logic [31:0] wdata);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
  endtask

  // Wait for the acknowledge, then lower the request and wait for its fall
  task automatic complete(output logic [31:0] rdata, input int limit);
    int count;
    count = 0;
    while (!reg_ack && count < limit) begin
      mgmt_step(1);
      count++;
    end
    check(reg_ack, $sformatf("no acknowledge for address %h", reg_addr));
    rdata = reg_rdata;
    reg_req = 1'b0;
    count = 0;
    while (reg_ack && count < 100) begin
      mgmt_step(1);
      count++;
    end
    check(!reg_ack, "acknowledge did not fall");
  endtask

  task automatic access(input bit write, input logic [13:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    raise(write, addr, wdata);
    mgmt_step(1);
    complete(rdata, 2000);
  endtask

  task automatic write_reg(input logic [13:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic expect_read(input logic [13:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    access(1'b0, addr, '0, value);
    check(value == expected, $sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  task automatic wait_test_end();
    int count;
    count = 0;
    while (!bist_done && count < 1000) begin
      mgmt_step(1);
      count++;
    end
    check(bist_done, "memory test did not end");
  endtask

  // ================================================================
  // Sequence
  // ================================================================

  logic [31:0] value;
  time         init_time;
  time         ack_time;
  int          count_before;

  initial begin
    // Both resets end, access in the first management cycle after
    #30000;
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    @(posedge mgmt_clk);
    #4000;
    raise(1'b0, 14'h0000, '0);
    while (!init_done)
      core_step(1);
    init_time = $time;
    check(!reg_ack, "acknowledge before the initialization ended");
    complete(value, 200);
    check(value == 32'h5643_0001, $sformatf("ID reads %h", value));
    expect_read(14'h0008, 32'h0000_2A05, "STATUS");

    // Plain registers
    write_reg(14'h0024, 32'h1234_5678);
    expect_read(14'h0024, 32'h1234_5678, "TBL_LO");
    write_reg(14'h0020, 32'hFFFF_FFFF);
    expect_read(14'h0020, 32'h0000_37FF, "TBL_ADDR");
    expect_read(14'h002C, 32'h0, "TBL_CMD");
    expect_read(14'h001C, 32'h0, "undefined word");

    // Queue registers, clamped, and a queue number above QUEUES
    write_reg(14'h0400 + 4 * 5, 32'h8000_0003);
    expect_read(14'h0400 + 4 * 5, 32'h8000_0108, "QCFG[5]");
    write_reg(14'h0400 + 4 * 3, 32'h0000_0FC8);
    expect_read(14'h0400 + 4 * 3, 32'h0000_0F80, "QCFG[3]");
    write_reg(14'h0400 + 4 * 6, 32'h0000_0050);
    expect_read(14'h0400 + 4 * 6, 32'h0000_0150, "QCFG[6]");
    write_reg(14'h0800 + 4 * 7, 32'h0000_BEEF);
    expect_read(14'h0800 + 4 * 7, 32'h0000_BEEF, "QINDEX[7]");
    expect_read(14'h0600 + 4 * 5, 32'h0000_0308, "QSTAT[5]");
    write_reg(14'h0400 + 4 * 50, 32'h8000_0020);
    check(stop_of[50] == 1'b0, "QCFG write above QUEUES took effect");
    expect_read(14'h0400 + 4 * 50, 32'h0, "QCFG[50]");
    expect_read(14'h0600 + 4 * 47, 32'h0000_0132, "QSTAT[47]");

    // Counters
    repeat (3) begin
      ecc_corrected = 1'b1;
      core_step(1);
      ecc_corrected = 1'b0;
      core_step(1);
    end
    stray_ack = 1'b1;
    core_step(1);
    stray_ack = 1'b0;
    expect_read(14'h0010, 32'h3, "ECC_COUNT");
    expect_read(14'h0014, 32'h1, "STRAY_ACK");
    write_reg(14'h0010, 32'h0);
    expect_read(14'h0010, 32'h0, "ECC_COUNT after clear");

    // Table read, acknowledged only after the slot completes
    write_reg(14'h0020, 32'h0000_1155);
    count_before = table_count;
    write_reg(14'h002C, 32'h0);
    check(table_count == count_before + 1, "table read not performed once");
    expect_read(14'h0024, 32'hA000_1155, "TBL_LO after table read");
    expect_read(14'h0028, 32'hB000_1155, "TBL_HI after table read");

    // Core reset alone in mid-access, then an access right after it
    raise(1'b1, 14'h0028, 32'hCAFE_F00D);
    mgmt_step(1);
    core_rst_n = 1'b0;
    mgmt_step(3);
    core_rst_n = 1'b1;
    check(!reg_ack, "acknowledge during core reset");
    while (!init_done)
      core_step(1);
    init_time = $time;
    complete(value, 200);
    check($time > init_time, "held write acknowledged before the initialization");
    expect_read(14'h0028, 32'hCAFE_F00D, "TBL_HI written across core reset");
    expect_read(14'h0024, 32'h0, "TBL_LO cleared by core reset");

    core_rst_n = 1'b0;
    mgmt_step(2);
    core_rst_n = 1'b1;
    mgmt_step(1);
    raise(1'b0, 14'h0000, '0);
    while (!init_done)
      core_step(1);
    complete(value, 200);
    check(value == 32'h5643_0001, "ID read after core reset");

    // Management reset alone during a long table write
    write_reg(14'h0024, 32'h7777_0001);
    write_reg(14'h0020, 32'h0000_2003);
    table_latency = 200;
    count_before = table_count;
    raise(1'b1, 14'h002C, 32'h1);
    while (!tbl_req)
      core_step(1);
    mgmt_rst_n = 1'b0;
    reg_req = 1'b0;
    mgmt_step(3);
    check(!reg_ack, "acknowledge during management reset");
    mgmt_rst_n = 1'b1;
    @(posedge mgmt_clk);
    #4000;
    raise(1'b0, 14'h0020, '0);
    complete(value, 2000);
    ack_time = $time;
    check(value == 32'h0000_2003, $sformatf("TBL_ADDR after management reset reads %h", value));
    check(table_count == count_before + 1, "dropped table write not finished exactly once");
    check(table_last_lo == 32'h7777_0001, "dropped table write carried the wrong data");
    table_latency = 6;

    // Management reset while the acknowledge is high
    raise(1'b0, 14'h0024, '0);
    while (!reg_ack)
      mgmt_step(1);
    mgmt_rst_n = 1'b0;
    reg_req = 1'b0;
    mgmt_step(2);
    mgmt_rst_n = 1'b1;
    mgmt_step(1);
    expect_read(14'h0000, 32'h5643_0001, "ID after management reset with acknowledge high");

    // Memory test from CTRL, waits for idle, holds a table command
    write_reg(14'h0004, 32'h1);
    core_step(2);
    check(ingress_enable, "ingress not enabled by CTRL.EN");
    idle = 1'b0;
    write_reg(14'h0004, 32'h2);
    check(!ingress_enable, "ingress still enabled after test start");
    expect_read(14'h0004, 32'h2, "CTRL during quiesce");
    core_step(50);
    check(!bist_op_a.active && !u_regs.u_bist_a.busy, "test started before idle");
    raise(1'b1, 14'h002C, 32'h0);
    mgmt_step(2);
    idle = 1'b1;
    count_before = table_count;
    complete(value, 2000);
    check(bist_done, "table command acknowledged before the test ended");
    check(table_count == count_before + 1, "held table command not performed once");
    check(!bist_fail, "bist_fail set without a fail bit");
    expect_read(14'h000C, 32'h8000_0000, "BIST after clean test");
    expect_read(14'h0004, 32'h0, "CTRL after test");

    // Memory test from the pin, with a fail bit
    bist_start = 1'b1;
    mgmt_step(1);
    check(!bist_done, "bist_done not cleared by the pin start");
    fail = 18'h00400;
    wait_test_end();
    check(bist_fail, "bist_fail not set");
    expect_read(14'h000C, 32'hC000_0400, "BIST after failing test");
    fail = '0;

    // A pin held high through a core reset starts no test
    core_rst_n = 1'b0;
    mgmt_step(2);
    core_rst_n = 1'b1;
    while (!init_done)
      core_step(1);
    core_step(20);
    check(!bist_done && !u_regs.u_bist_a.busy, "test started by a pin held high through reset");
    bist_start = 1'b0;
    mgmt_step(2);
    bist_start = 1'b1;
    wait_test_end();
    bist_start = 1'b0;

    if (errors == 0)
      $display("PASS regport_tb");
    else
      $fatal(1, "FAIL regport_tb: %0d errors", errors);
    $finish;
  end

  // Runaway guard
  initial begin
    #2000000000;
    $fatal(1, "FAIL regport_tb: time-out");
  end

endmodule
