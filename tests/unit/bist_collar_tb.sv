// ==================================================================
// bist_collar_tb.sv    Unit test of memory test controller and collars
// ==================================================================

`timescale 1ns / 1ps

module bist_collar_tb #(
  parameter bit FAULTY = 1'b0
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic run;

  always #0.625 clk = ~clk;

  vcq_reset_sync u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .run       (run)
  );

  // ================================================================
  // Controllers and wrappers
  // ================================================================

  logic              start = 1'b0;
  logic              init = 1'b0;
  logic              busy_a;
  logic              busy_b;
  vcq_pkg::bist_op_t op_a;
  vcq_pkg::bist_op_t op_b;

  vcq_bist_ctrl #(.DEPTH(256)) u_bist_a (
    .clk (clk), .run (run), .start (start), .init (init), .busy (busy_a), .op (op_a)
  );

  vcq_bist_ctrl #(.DEPTH(128)) u_bist_b (
    .clk (clk), .run (run), .start (start), .init (init), .busy (busy_b), .op (op_b)
  );

  logic        map_ce = 1'b0;
  logic        map_we = 1'b0;
  logic [7:0]  map_addr = '0;
  logic [31:0] map_wdata = '0;
  logic [31:0] map_rdata;
  logic        map_fail;

  vcq_mem_1rw_256x32 u_map (
    .clk (clk), .run (run), .test_mode (test_mode),
    .ce (map_ce), .we (map_we), .addr (map_addr), .wdata (map_wdata), .rdata (map_rdata),
    .bist_op (op_a), .bist_fail (map_fail)
  );

  logic        owner_ren = 1'b0;
  logic [5:0]  owner_raddr = '0;
  logic [63:0] owner_rdata;
  logic        owner_wen = 1'b0;
  logic [5:0]  owner_waddr = '0;
  logic [63:0] owner_wdata = '0;
  logic        owner_fail;

  vcq_mem_1r1w #(.DEPTH(64)) u_owner (
    .clk (clk), .run (run), .test_mode (test_mode),
    .ren (owner_ren), .raddr (owner_raddr), .rdata (owner_rdata),
    .wen (owner_wen), .waddr (owner_waddr), .wdata (owner_wdata),
    .bist_op (op_b), .bist_fail (owner_fail)
  );

  logic        cmdbuf_ren = 1'b0;
  logic [6:0]  cmdbuf_raddr = '0;
  logic [63:0] cmdbuf_rdata;
  logic        cmdbuf_wen = 1'b0;
  logic [6:0]  cmdbuf_waddr = '0;
  logic [63:0] cmdbuf_wdata = '0;
  logic        cmdbuf_fail;

  vcq_mem_1r1w #(.DEPTH(128)) u_cmdbuf (
    .clk (clk), .run (run), .test_mode (test_mode),
    .ren (cmdbuf_ren), .raddr (cmdbuf_raddr), .rdata (cmdbuf_rdata),
    .wen (cmdbuf_wen), .waddr (cmdbuf_waddr), .wdata (cmdbuf_wdata),
    .bist_op (op_b), .bist_fail (cmdbuf_fail)
  );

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

  task automatic step(input int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  // Run one controller sequence and return the busy cycles of A and B
  task automatic run_sequence(input bit march, output int cycles_a, output int cycles_b);
    int count;
    count = 0;
    cycles_a = 0;
    cycles_b = 0;
    if (march)
      start = 1'b1;
    else
      init = 1'b1;
    step(1);
    start = 1'b0;
    init = 1'b0;
    while ((busy_a || busy_b) && count < 10000) begin
      if (busy_a)
        cycles_a++;
      if (busy_b)
        cycles_b++;
      count++;
      step(1);
    end
  endtask

  // Functional read of every word, compared with zero or the planted fault
  task automatic read_all_zero();
    logic [31:0] map_expected;
    logic [63:0] owner_expected;
    for (int address = 0; address < 256; address++) begin
      map_ce = 1'b1;
      map_we = 1'b0;
      map_addr = 8'(address);
      owner_ren = (address < 64);
      owner_raddr = 6'(address);
      cmdbuf_ren = (address < 128);
      cmdbuf_raddr = 7'(address);
      step(1);
      map_ce = 1'b0;
      owner_ren = 1'b0;
      cmdbuf_ren = 1'b0;
      map_expected = (FAULTY && address == 8'hA5) ? 32'h0000_2000 : 32'h0;
      owner_expected = 64'h0;
      check(map_rdata == map_expected, $sformatf("map word %0d reads %h", address, map_rdata));
      if (address < 64)
        check(owner_rdata == owner_expected, $sformatf("owner word %0d reads %h", address, owner_rdata));
      if (address < 128)
        check(cmdbuf_rdata == 64'h0, $sformatf("command buffer word %0d reads %h", address, cmdbuf_rdata));
    end
  endtask

  // ================================================================
  // Sequence
  // ================================================================

  int    cycles_a;
  int    cycles_b;
  string variant;

  initial begin
    variant = FAULTY ? "with planted faults" : "with clean macros";

    // Reset
    step(5);
    rst_n = 1'b1;
    step(5);
    check(run == 1'b1, "run did not rise");
    check(!map_fail && !owner_fail && !cmdbuf_fail, "fail bits set after reset");

    // Zero fill
    run_sequence(1'b0, cycles_a, cycles_b);
    check(cycles_a == 256 + 3, $sformatf("zero fill A took %0d cycles", cycles_a));
    check(cycles_b == 128 + 3, $sformatf("zero fill B took %0d cycles", cycles_b));
    check(!map_fail && !owner_fail && !cmdbuf_fail, "fail bits set by zero fill");
    read_all_zero();

    // Functional write, read and hold
    map_ce = 1'b1;
    map_we = 1'b1;
    map_addr = 8'h3C;
    map_wdata = 32'hDEAD_BEEF;
    owner_wen = 1'b1;
    owner_waddr = 6'h11;
    owner_wdata = 64'h0123_4567_89AB_CDEF;
    step(1);
    map_we = 1'b0;
    owner_wen = 1'b0;
    owner_ren = 1'b1;
    owner_raddr = 6'h11;
    step(1);
    map_ce = 1'b0;
    owner_ren = 1'b0;
    check(map_rdata == 32'hDEAD_BEEF, $sformatf("map read back %h", map_rdata));
    check(owner_rdata == 64'h0123_4567_89AB_CDEF, $sformatf("owner read back %h", owner_rdata));
    map_ce = 1'b1;
    map_we = 1'b1;
    map_addr = 8'h3D;
    map_wdata = 32'h1111_2222;
    step(1);
    map_ce = 1'b0;
    map_we = 1'b0;
    step(3);
    check(map_rdata == 32'hDEAD_BEEF, "map read data did not hold through a write");
    check(owner_rdata == 64'h0123_4567_89AB_CDEF, "owner read data did not hold");

    // Read and write of one word at one edge return the old word
    owner_ren = 1'b1;
    owner_wen = 1'b1;
    owner_raddr = 6'h11;
    owner_waddr = 6'h11;
    owner_wdata = 64'h5555_6666_7777_8888;
    step(1);
    owner_wen = 1'b0;
    check(owner_rdata == 64'h0123_4567_89AB_CDEF, "read at the write edge did not return the old word");
    step(1);
    owner_ren = 1'b0;
    check(owner_rdata == 64'h5555_6666_7777_8888, "new word not read after the write");

    // Scan bypass
    test_mode = 1'b1;
    map_wdata = 32'hA5A5_5A5A;
    cmdbuf_wdata = 64'hFEDC_BA98_7654_3210;
    step(1);
    check(map_rdata[31:1] == map_wdata[31:1], "map bypass does not carry the write data");
    check(cmdbuf_rdata[63:1] == cmdbuf_wdata[63:1], "register file bypass does not carry the write data");
    test_mode = 1'b0;
    step(1);

    // March C-
    run_sequence(1'b1, cycles_a, cycles_b);
    check(cycles_a == 1 + 10 * 256 + 3, $sformatf("March C- on A took %0d cycles", cycles_a));
    check(cycles_b == 1 + 10 * 128 + 3, $sformatf("March C- on B took %0d cycles", cycles_b));
    check(map_fail == FAULTY, $sformatf("map fail bit %0d", map_fail));
    check(owner_fail == FAULTY, $sformatf("owner fail bit %0d", owner_fail));
    check(cmdbuf_fail == 1'b0, "command buffer fail bit set");
    read_all_zero();

    // Fail bits are sticky and cleared by the next start
    step(20);
    check(map_fail == FAULTY && owner_fail == FAULTY, "fail bits not sticky");
    start = 1'b1;
    step(1);
    start = 1'b0;
    step(3);
    check(!map_fail && !owner_fail && !cmdbuf_fail, "fail bits not cleared at start");
    while (busy_a || busy_b)
      step(1);
    check(map_fail == FAULTY && owner_fail == FAULTY, "second test result differs");

    if (errors == 0)
      $display("PASS bist_collar_tb %s", variant);
    else
      $fatal(1, "FAIL bist_collar_tb %s: %0d errors", variant, errors);
    $finish;
  end

  // Runaway guard
  initial begin
    #100000;
    $fatal(1, "FAIL bist_collar_tb: time-out");
  end

endmodule
