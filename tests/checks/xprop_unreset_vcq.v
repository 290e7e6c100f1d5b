// ==================================================================
// xprop_unreset_vcq.v    VCQ stand-in with an unreset in_ready flop
// ==================================================================

// The in_ready flop of this stand-in has no reset, so the reset check
// must find in_ready unknown.

module vcq (
  input          core_clk,
  input          core_rst_n,
  input          mgmt_clk,
  input          mgmt_rst_n,
  input          in_valid,
  output         in_ready,
  input  [127:0] in_cmd,
  input  [5:0]   in_queue,
  output         iss_valid,
  input          iss_ready,
  output [127:0] iss_cmd,
  output [4:0]   iss_tag,
  input          ack_valid,
  input  [4:0]   ack_tag,
  output         cpl_valid,
  input          cpl_ready,
  output [63:0]  cpl_addr,
  output [31:0]  cpl_data,
  output         err_valid,
  output [5:0]   err_queue,
  output [3:0]   err_code,
  input          reg_req,
  input          reg_write,
  input  [13:0]  reg_addr,
  input  [31:0]  reg_wdata,
  output         reg_ack,
  output [31:0]  reg_rdata,
  input          bist_start,
  output         bist_done,
  output         bist_fail,
  input          test_mode,
  input          scan_en,
  input  [23:0]  scan_in,
  output [23:0]  scan_out
);

  reg ready;
  reg ack;

  // No reset term
  always @(posedge core_clk)
    ready <= ready | in_valid;

  always @(posedge mgmt_clk)
    ack <= core_rst_n & mgmt_rst_n & reg_req;

  assign in_ready  = ready;
  assign iss_valid = 1'b0;
  assign iss_cmd   = 128'd0;
  assign iss_tag   = 5'd0;
  assign cpl_valid = 1'b0;
  assign cpl_addr  = 64'd0;
  assign cpl_data  = 32'd0;
  assign err_valid = 1'b0;
  assign err_queue = 6'd0;
  assign err_code  = 4'd0;
  assign reg_ack   = ack;
  assign reg_rdata = 32'h5643_0001;
  assign bist_done = 1'b0;
  assign bist_fail = 1'b0;
  assign scan_out  = 24'd0;

endmodule
