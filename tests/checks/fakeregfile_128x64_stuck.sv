// ==================================================================
// fakeregfile_128x64_stuck.sv    128x64 model with one stuck-at-1 cell
// ==================================================================

// Replaces fakeregfile_128x64.sv in fault runs only. Bit 63 of the
// last word always stores 1.

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam logic [6:0]  STUCK_ADDR = 7'h7F;
  localparam logic [63:0] STUCK_MASK = 64'h8000_0000_0000_0000;

  logic [63:0] memory [0:127];
  logic [63:0] written;

  assign written = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // Masked write with the stuck cell forced
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (waddr_in == STUCK_ADDR) ? (written | STUCK_MASK) : written;
  end

  // Read returns the word before a write at the same edge
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
