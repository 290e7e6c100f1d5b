// ==================================================================
// vcq_tb_host.sv    Four-phase register requester of the testbench
// ==================================================================

`timescale 1ns/1ps

module vcq_tb_host (
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [13:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // Longest wait for an acknowledge edge: a memory test holds a table
  // access for its whole run
  longint timeout_cycles = 2000;

  bit      busy       = 1'b0;
  bit      reset_seen = 1'b0;
  bit      timed_out  = 1'b0;
  longint  cycle      = 0;
  longint  ack_cycle  = 0;
  realtime ack_time   = 0.0;

  initial begin
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = 14'd0;
    reg_wdata = 32'd0;
  end

  always @(posedge mgmt_clk)
    cycle++;

  // The requester is in the management domain, so its level falls
  always @(negedge mgmt_rst_n) begin
    reg_req    = 1'b0;
    reset_seen = 1'b1;
  end

  // One access; aborted when a management reset cuts it short
  task automatic access(input bit write, input logic [13:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit aborted);
    longint start;
    rdata      = 32'd0;
    aborted    = 1'b0;
    timed_out  = 1'b0;
    wait (!busy);
    busy       = 1'b1;
    reset_seen = 1'b0;
    @(negedge mgmt_clk);
    if (!mgmt_rst_n || reset_seen) begin
      aborted = 1'b1;
      busy    = 1'b0;
      return;
    end

    // Request
    reg_write = write;
    reg_addr  = address;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    start = cycle;
    forever begin
      @(posedge mgmt_clk);
      if (!mgmt_rst_n || reset_seen) begin
        aborted = 1'b1;
        break;
      end
      if (reg_ack) begin
        rdata     = reg_rdata;
        ack_cycle = cycle;
        ack_time  = $realtime;
        break;
      end
      if (cycle - start > timeout_cycles) begin
        timed_out = 1'b1;
        aborted   = 1'b1;
        break;
      end
    end

    // Release
    @(negedge mgmt_clk);
    reg_req = 1'b0;
    if (!aborted) begin
      start = cycle;
      forever begin
        @(posedge mgmt_clk);
        if (!mgmt_rst_n || reset_seen || !reg_ack)
          break;
        if (cycle - start > timeout_cycles) begin
          timed_out = 1'b1;
          break;
        end
      end
    end
    busy = 1'b0;
  endtask

endmodule
