// ==================================================================
// vcq_mem_1r1w.sv    64-bit 1R1W macro with collar and bypass
// ==================================================================

module vcq_mem_1r1w #(
  parameter int DEPTH = 64
) (
  input  logic                       clk,
  input  logic                       run,
  input  logic                       test_mode,
  input  logic                       ren,
  input  logic [$clog2(DEPTH)-1:0]   raddr,
  output logic [63:0]                rdata,
  input  logic                       wen,
  input  logic [$clog2(DEPTH)-1:0]   waddr,
  input  logic [63:0]                wdata,
  input  vcq_pkg::bist_op_t          bist_op,
  output logic                       bist_fail
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  logic                 bist_active;
  logic                 bist_read;
  logic                 bist_write;
  logic [ADDR_BITS-1:0] bist_addr;
  logic                 bist_data;

  logic                 macro_ren;
  logic [ADDR_BITS-1:0] macro_raddr;
  logic                 macro_wen;
  logic [ADDR_BITS-1:0] macro_waddr;
  logic [63:0]          macro_wdata;
  logic [63:0]          macro_rdata;

  logic [63:0]          bypass;
  logic                 observe;

  // Collar
  vcq_bist_collar #(
    .WIDTH (64),
    .DEPTH (DEPTH)
  ) u_collar (
    .clk     (clk),
    .run     (run),
    .bist_op (bist_op),
    .active  (bist_active),
    .read    (bist_read),
    .write   (bist_write),
    .addr    (bist_addr),
    .data    (bist_data),
    .rdata   (rdata),
    .fail    (bist_fail)
  );

  // Input select
  assign macro_ren   = bist_active ? bist_read : ren;
  assign macro_raddr = bist_active ? bist_addr : raddr;
  assign macro_wen   = bist_active ? bist_write : wen;
  assign macro_waddr = bist_active ? bist_addr : waddr;
  assign macro_wdata = bist_active ? {64{bist_data}} : wdata;

  // Macro
  if (DEPTH == 128) begin : g_macro
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .ren_in    (macro_ren),
      .raddr_in  (macro_raddr),
      .rdata_out (macro_rdata),
      .wclk      (clk),
      .wen_in    (macro_wen),
      .waddr_in  (macro_waddr),
      .wdata_in  (macro_wdata),
      .wmask_in  ({64{1'b1}})
    );
  end else begin : g_macro
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .ren_in    (macro_ren),
      .raddr_in  (macro_raddr),
      .rdata_out (macro_rdata),
      .wclk      (clk),
      .wen_in    (macro_wen),
      .waddr_in  (macro_waddr),
      .wdata_in  (macro_wdata),
      .wmask_in  ({64{1'b1}})
    );
  end

  // Scan bypass and input observation
  always_ff @(posedge clk) begin
    bypass  <= macro_wdata;
    observe <= ^{macro_ren, macro_raddr, macro_wen, macro_waddr};
  end

  // Keep the test select the only gate between macro and rdata
  assign rdata = test_mode ? {bypass[63:1], bypass[0] ^ observe} : macro_rdata;

endmodule
