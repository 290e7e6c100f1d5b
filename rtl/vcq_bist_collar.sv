// ==================================================================
// vcq_bist_collar.sv    Memory test collar, compare and fail bit
// ==================================================================

module vcq_bist_collar #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 256
) (
  input  logic                       clk,
  input  logic                       run,
  input  vcq_pkg::bist_op_t          bist_op,
  output logic                       active,
  output logic                       read,
  output logic                       write,
  output logic [$clog2(DEPTH)-1:0]   addr,
  output logic                       data,
  input  logic [WIDTH-1:0]           rdata,
  output logic                       fail
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  logic in_range;
  logic clear;
  logic check;
  logic expected;
  logic mismatch;

  // Operations beyond this macro's depth are dropped
  if (ADDR_BITS >= 8) begin : g_full
    assign in_range = 1'b1;
  end else begin : g_part
    assign in_range = (bist_op.addr[7:ADDR_BITS] == '0);
  end

  // Operation register
  always_ff @(posedge clk) begin
    if (!run) begin
      active <= 1'b0;
      read   <= 1'b0;
      write  <= 1'b0;
      clear  <= 1'b0;
    end else begin
      active <= bist_op.active;
      read   <= bist_op.active && bist_op.read && in_range;
      write  <= bist_op.active && bist_op.write && in_range;
      clear  <= bist_op.clear;
    end
  end

  always_ff @(posedge clk) begin
    addr <= bist_op.addr[ADDR_BITS-1:0];
    data <= bist_op.data;
  end

  // Expected value follows the read into the macro
  always_ff @(posedge clk) begin
    if (!run)
      check <= 1'b0;
    else
      check <= read;
  end

  always_ff @(posedge clk) begin
    expected <= data;
  end

  // Compare and sticky fail
  assign mismatch = check && (rdata != {WIDTH{expected}});

  always_ff @(posedge clk) begin
    if (!run || clear)
      fail <= 1'b0;
    else if (mismatch)
      fail <= 1'b1;
  end

endmodule
