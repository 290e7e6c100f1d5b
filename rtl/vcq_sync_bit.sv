// ==================================================================
// vcq_sync_bit.sv    Two-stage level synchronizer
// ==================================================================

module vcq_sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;

  always_ff @(posedge clk) begin
    first <= d;
    q     <= first;
  end

endmodule
