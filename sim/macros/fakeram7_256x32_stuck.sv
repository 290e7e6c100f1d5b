// ==================================================================
// fakeram7_256x32_stuck.sv    256x32 model with one stuck-at-1 cell
// ==================================================================

// Drop-in replacement for fakeram7_256x32.sv in fault-injection runs only.
// Bit 13 of word 0xA5 always stores 1.

/* verilator lint_off DECLFILENAME */
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  localparam logic [7:0]  STUCK_ADDR = 8'hA5;
  localparam logic [31:0] STUCK_MASK = 32'h0000_2000;

  logic [31:0] memory [0:255];

  // Write with the stuck cell forced
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= (addr_in == STUCK_ADDR) ? (wd_in | STUCK_MASK) : wd_in;
  end

  // Output holds through write and idle cycles
  always_ff @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule
