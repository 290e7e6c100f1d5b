// ==================================================================
// vcq_mem_1rw_256x32.sv    256x32 1RW macro with collar and bypass
// ==================================================================

module vcq_mem_1rw_256x32 (
  input  logic              clk,
  input  logic              run,
  input  logic              test_mode,
  input  logic              ce,
  input  logic              we,
  input  logic [7:0]        addr,
  input  logic [31:0]       wdata,
  output logic [31:0]       rdata,
  input  vcq_pkg::bist_op_t bist_op,
  output logic              bist_fail
);

  logic        bist_active;
  logic        bist_read;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic        bist_data;

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;
  logic [31:0] macro_rdata;

  logic [31:0] bypass;
  logic        observe;

  // Collar
  vcq_bist_collar #(
    .WIDTH (32),
    .DEPTH (256)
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
  assign macro_ce    = bist_active ? (bist_read || bist_write) : ce;
  assign macro_we    = bist_active ? bist_write : we;
  assign macro_addr  = bist_active ? bist_addr : addr;
  assign macro_wdata = bist_active ? {32{bist_data}} : wdata;

  // Macro
  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // Scan bypass and input observation
  always_ff @(posedge clk) begin
    bypass  <= macro_wdata;
    observe <= ^{macro_ce, macro_we, macro_addr};
  end

  // Keep the test select the only gate between macro and rdata
  assign rdata = test_mode ? {bypass[31:1], bypass[0] ^ observe} : macro_rdata;

endmodule
