// ==================================================================
// cell_seq_tb.v    Sequential cell models against their Liberty
// ==================================================================

`timescale 1ps/1ps

module cell_seq_tb;

  reg clk    = 1'b0;
  reg d      = 1'b0;
  reg se     = 1'b0;
  reg si     = 1'b0;
  reg resetn = 1'b1;
  reg setn   = 1'b1;
  reg ena    = 1'b0;

  wire flop_qn;
  wire scan_qn_l;
  wire scan_qn_r;
  wire scan_qn_sl;
  wire async_qn;
  wire latch_q;
  wire gclk;

  DFFHQNx1_ASAP7_75t_L  u_flop    (.QN(flop_qn),    .D(d), .CLK(clk));
  SDFHx1_ASAP7_75t_L    u_scan_l  (.QN(scan_qn_l),  .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx1_ASAP7_75t_R    u_scan_r  (.QN(scan_qn_r),  .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx1_ASAP7_75t_SL   u_scan_sl (.QN(scan_qn_sl), .D(d), .SE(se), .SI(si), .CLK(clk));
  DFFASRHQNx1_ASAP7_75t_L u_async (.QN(async_qn), .D(d), .RESETN(resetn), .SETN(setn), .CLK(clk));
  DLLx1_ASAP7_75t_L     u_latch   (.Q(latch_q), .D(d), .CLK(clk));
  ICGx1_ASAP7_75t_L     u_gate    (.GCLK(gclk), .ENA(ena), .SE(se), .CLK(clk));

  integer errors = 0;

  task compare(input [8*24-1:0] name, input actual, input wanted);
    begin
      if (actual !== wanted) begin
        $display("CELLS %0t ps %0s is %b, %b expected", $time, name, actual, wanted);
        errors = errors + 1;
      end
    end
  endtask

  task rise;
    begin
      #100 clk = 1'b1;
      #100;
    end
  endtask

  task fall;
    begin
      #100 clk = 1'b0;
      #100;
    end
  endtask

  initial begin
    // Flops take D, or SI with SE, at the rising edge and drive its inverse
    d = 1'b1;
    rise;
    compare("DFFHQNx1 QN", flop_qn, 1'b0);
    compare("SDFHx1_L QN from D", scan_qn_l, 1'b0);
    fall;
    se = 1'b1;
    si = 1'b0;
    rise;
    compare("SDFHx1_L QN from SI", scan_qn_l, 1'b1);
    compare("SDFHx1_R QN from SI", scan_qn_r, 1'b1);
    compare("SDFHx1_SL QN from SI", scan_qn_sl, 1'b1);
    d = 1'b0;
    #50;
    compare("DFFHQNx1 QN holds", flop_qn, 1'b0);
    fall;
    se = 1'b0;

    // Asynchronous reset and set, RESETN gives Q low, so QN high
    resetn = 1'b0;
    #50;
    compare("DFFASRHQNx1 QN in reset", async_qn, 1'b1);
    d = 1'b1;
    rise;
    compare("DFFASRHQNx1 QN held", async_qn, 1'b1);
    fall;
    resetn = 1'b1;
    rise;
    compare("DFFASRHQNx1 QN after D", async_qn, 1'b0);
    fall;
    d = 1'b0;
    setn = 1'b0;
    #50;
    compare("DFFASRHQNx1 QN in set", async_qn, 1'b0);
    setn = 1'b1;

    // Lockup latch: open while the clock is low
    d = 1'b1;
    #50;
    compare("DLLx1 Q open", latch_q, 1'b1);
    rise;
    d = 1'b0;
    #50;
    compare("DLLx1 Q closed", latch_q, 1'b1);
    fall;
    compare("DLLx1 Q reopened", latch_q, 1'b0);

    // Clock gate: enable latched while the clock is low
    ena = 1'b0;
    rise;
    compare("ICGx1 GCLK disabled", gclk, 1'b0);
    ena = 1'b1;
    #50;
    compare("ICGx1 GCLK no glitch", gclk, 1'b0);
    fall;
    rise;
    compare("ICGx1 GCLK enabled", gclk, 1'b1);
    ena = 1'b0;
    #50;
    compare("ICGx1 GCLK held", gclk, 1'b1);
    fall;
    se = 1'b1;
    rise;
    compare("ICGx1 GCLK test enable", gclk, 1'b1);
    fall;

    $display("CELLS %0d errors", errors);
    if (errors == 0)
      $display("CELLS PASS");
    else
      $display("CELLS FAIL");
    $finish;
  end

endmodule
