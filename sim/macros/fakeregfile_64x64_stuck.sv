// ==================================================================
// fakeregfile_64x64_stuck.sv    64x64 model with one stuck-at-0 cell
// ==================================================================

// Drop-in replacement for fakeregfile_64x64.sv in fault-injection runs only.
// Bit 40 of word 0x2C always stores 0.

/* verilator lint_off DECLFILENAME */
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam logic [5:0]  STUCK_ADDR = 6'h2C;
  localparam logic [63:0] STUCK_MASK = 64'h0000_0100_0000_0000;

  logic [63:0] memory [0:63];
  logic [63:0] written;

  assign written = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // Masked write with the stuck cell forced
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (waddr_in == STUCK_ADDR) ? (written & ~STUCK_MASK) : written;
  end

  // Read returns the word before a write at the same edge
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
