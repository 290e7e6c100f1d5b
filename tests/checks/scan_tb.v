// ==================================================================
// scan_tb.v    Shift through every scan chain
// ==================================================================

`timescale 1ps/1ps

module scan_tb;

  localparam CHAINS     = 24;
  localparam SHIFT_HALF = 5000;

  // Bits shifted out and compared after each chain has filled
  localparam COMPARED = 200;

  // Both clocks shift on the same edge at 10 ns. The scan inputs start
  // unknown, so an edge before the first driven bit shifts in nothing known.
  reg          shift_clk  = 1'b0;
  reg  [23:0]  scan_in    = 24'bx;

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

  always #SHIFT_HALF shift_clk = ~shift_clk;

  vcq dut (
    .core_clk   (shift_clk),
    .core_rst_n (1'b1),
    .mgmt_clk   (shift_clk),
    .mgmt_rst_n (1'b1),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_cmd     (128'd0),
    .in_queue   (6'd0),
    .iss_valid  (iss_valid),
    .iss_ready  (1'b0),
    .iss_cmd    (iss_cmd),
    .iss_tag    (iss_tag),
    .ack_valid  (1'b0),
    .ack_tag    (5'd0),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (1'b0),
    .cpl_addr   (cpl_addr),
    .cpl_data   (cpl_data),
    .err_valid  (err_valid),
    .err_queue  (err_queue),
    .err_code   (err_code),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (14'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .bist_start (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ----------------------------------------------------------------
  // Chain table: bit 16 inverted, bits 15:0 flop count
  // ----------------------------------------------------------------

  reg [31:0]  table_entry [0:CHAINS-1];
  reg [1023:0] table_file;
  integer     length [0:CHAINS-1];
  reg         inverted [0:CHAINS-1];
  integer     longest;
  integer     chain;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN no chain table given (+chains=FILE)");
      $display("SCAN FAIL");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      table_entry[chain] = 32'hxxxxxxxx;
    $readmemh(table_file, table_entry);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (^table_entry[chain] === 1'bx) begin
        $display("SCAN chain table has no entry for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      length[chain]   = table_entry[chain][15:0];
      inverted[chain] = table_entry[chain][16];
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // ----------------------------------------------------------------
  // Patterns
  // ----------------------------------------------------------------

  // One 31-bit LFSR per chain, each from its own seed. Bit k of a
  // chain is the value driven before shift edge k.
  reg [30:0]  lfsr [0:CHAINS-1];
  reg         pattern [0:CHAINS-1][0:4095];
  integer     shift;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      lfsr[chain] = 31'h1234567 + 31'd7919 * chain;
  end

  function next_bit(input [30:0] state);
    next_bit = state[30] ^ state[27];
  endfunction

  // ----------------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------------

  integer first_known [0:CHAINS-1];
  integer mismatches  [0:CHAINS-1];
  integer compared    [0:CHAINS-1];
  integer failed;
  integer expected_bit;

  initial begin
    #1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      first_known[chain] = -1;
      mismatches[chain]  = 0;
      compared[chain]    = 0;
    end
    if (longest + COMPARED > 4095) begin
      $display("SCAN chains of %0d flops exceed the bench's pattern memory", longest);
      $display("SCAN FAIL");
      $finish;
    end

    for (shift = 1; shift <= longest + COMPARED; shift = shift + 1) begin
      // Drive the bit for this edge while the clock is low
      @(negedge shift_clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        pattern[chain][shift] = next_bit(lfsr[chain]);
        lfsr[chain] = {lfsr[chain][29:0], next_bit(lfsr[chain])};
        scan_in[chain] = pattern[chain][shift];
      end

      // After the edge the chain end holds the bit of edge shift - length + 1
      @(posedge shift_clk);
      #(SHIFT_HALF / 2);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (first_known[chain] < 0 && (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1))
          first_known[chain] = shift;
        if (shift >= length[chain] && shift < length[chain] + COMPARED) begin
          expected_bit = pattern[chain][shift - length[chain] + 1] ^ inverted[chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected_bit[0])
            mismatches[chain] = mismatches[chain] + 1;
        end
      end
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] == 0 && first_known[chain] == length[chain] && compared[chain] == COMPARED) begin
        $display("SCAN chain %0d: %0d flops, inverted %0d, first data after %0d shifts, %0d bits match, PASS",
                 chain, length[chain], inverted[chain], first_known[chain], compared[chain]);
      end else begin
        $display("SCAN chain %0d: %0d flops, inverted %0d, first data after %0d shifts, %0d of %0d bits differ, FAIL",
                 chain, length[chain], inverted[chain], first_known[chain], mismatches[chain], compared[chain]);
        failed = failed + 1;
      end
    end
    $display("SCAN %0d of %0d chains failed", failed, CHAINS);
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
