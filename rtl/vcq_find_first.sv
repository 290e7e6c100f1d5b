// ==================================================================
// vcq_find_first.sv    Lowest set bit, tree encoder
// ==================================================================

module vcq_find_first #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     any,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int LEAVES = 1 << LEVELS;

  // Level k holds one node per group of 2^k bits
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES = LEAVES >> level;

    logic [NODES-1:0]             node_any;
    logic [NODES-1:0][LEVELS-1:0] node_index;

    if (level == 0) begin : g_leaves
      assign node_any   = LEAVES'(bits);
      assign node_index = '0;
    end else begin : g_nodes
      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic              lower_any;
        logic              upper_any;
        logic [LEVELS-1:0] lower_index;
        logic [LEVELS-1:0] upper_index;

        assign lower_any   = g_level[level-1].node_any[2*node];
        assign upper_any   = g_level[level-1].node_any[2*node + 1];
        assign lower_index = g_level[level-1].node_index[2*node];

        always_comb begin
          upper_index            = g_level[level-1].node_index[2*node + 1];
          upper_index[level - 1] = 1'b1;
        end

        assign node_any[node]   = lower_any | upper_any;
        assign node_index[node] = lower_any ? lower_index : upper_index;
      end
    end
  end

  assign any   = g_level[LEVELS].node_any[0];
  assign index = g_level[LEVELS].node_index[0];

endmodule
