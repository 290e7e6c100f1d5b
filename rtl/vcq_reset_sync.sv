// ==================================================================
// vcq_reset_sync.sv    Reset synchronizer and run flop
// ==================================================================

module vcq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic run
);

  logic [1:0] sync;
  logic       released;
  logic [1:0] stage;

  // Synchronizer, asynchronous assertion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sync <= 2'b00;
    else
      sync <= {sync[0], 1'b1};
  end

  // Scan controls reset directly in test mode
  assign released = test_mode ? rst_n : sync[1];

  // Run flops
  always_ff @(posedge clk) begin
    stage <= {stage[0], released};
  end

  assign run = stage[1];

endmodule
