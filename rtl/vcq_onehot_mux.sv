// ==================================================================
// vcq_onehot_mux.sv    AND-OR select by a one-hot vector
// ==================================================================

module vcq_onehot_mux #(
  parameter int INPUTS = 64,
  parameter int WIDTH  = 8
) (
  input  logic [INPUTS-1:0]            select,
  input  logic [INPUTS-1:0][WIDTH-1:0] data,
  output logic [WIDTH-1:0]             out
);

  // One reduction per output bit keeps the OR a balanced tree
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    logic [INPUTS-1:0] column;

    for (genvar input_index = 0; input_index < INPUTS; input_index++) begin : g_input
      assign column[input_index] = data[input_index][bit_index] & select[input_index];
    end

    assign out[bit_index] = |column;
  end

endmodule
