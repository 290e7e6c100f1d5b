// ==================================================================
// vcq_prefix_or.sv    Inclusive prefix OR, log depth
// ==================================================================

module vcq_prefix_or #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] prefix
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] level_bits [LEVELS+1];

  assign level_bits[0] = bits;

  // Kogge-Stone: bit i of level k covers bits i-2^k+1 .. i
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    assign level_bits[level + 1] = level_bits[level] | (level_bits[level] << (1 << level));
  end

  assign prefix = level_bits[LEVELS];

endmodule
