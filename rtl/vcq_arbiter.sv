// ==================================================================
// vcq_arbiter.sv    Weighted round-robin over queue heads
// ==================================================================

module vcq_arbiter #(
  parameter int QUEUES = 64
) (
  input  logic                   clk,
  input  logic                   run,

  input  logic [QUEUES-1:0]      list_valid,
  input  logic [QUEUES-1:0]      head_sync,
  input  logic [QUEUES-1:0]      stale,
  input  logic                   stale_sync,
  input  logic [QUEUES-1:0][3:0] weight,
  input  logic                   cpl_done,
  input  logic [5:0]             cpl_done_queue,

  input  logic                   can_pop,
  output logic                   pop,
  output logic [QUEUES-1:0]      pop_select,
  output logic [5:0]             pop_queue
);

  // ----------------------------------------------------------------
  // Eligible heads
  // ----------------------------------------------------------------

  // A queue is blocked for a second sync from the pop of its sync until the
  // completion transfers, which covers the read stage and the pending state.
  // The head of the queue popped last cycle is stale: its sync bit comes
  // late, from the link lookup in the command buffer. The choice is made
  // first as if that head were no sync, and corrected at its end by
  // stale_block, so that the link lookup runs beside the choice and not
  // ahead of it.
  logic [QUEUES-1:0] sync_blocked;
  logic [QUEUES-1:0] head_current;
  logic [QUEUES-1:0] eligible;
  logic              stale_block;

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_eligible
    assign head_current[queue] = stale[queue] ? stale_sync : head_sync[queue];
    assign eligible[queue]     = list_valid[queue] & !(head_sync[queue] & !stale[queue] & sync_blocked[queue]);

    always_ff @(posedge clk) begin
      if (!run)
        sync_blocked[queue] <= 1'b0;
      else if (pop & pop_select[queue] & head_current[queue])
        sync_blocked[queue] <= 1'b1;
      else if (cpl_done & (cpl_done_queue == 6'(queue)))
        sync_blocked[queue] <= 1'b0;
    end
  end

  assign stale_block = stale_sync & (|(stale & sync_blocked));

  // ----------------------------------------------------------------
  // Choice
  // ----------------------------------------------------------------

  // current is one-hot, above holds the queues numbered above it
  logic [QUEUES-1:0] current;
  logic [QUEUES-1:0] above;
  logic [3:0]        remaining;

  logic              stay;
  logic [QUEUES-1:0] masked;
  logic [QUEUES-1:0] masked_prefix;
  logic [QUEUES-1:0] eligible_prefix;
  logic [QUEUES-1:0] masked_first;
  logic [QUEUES-1:0] eligible_first;
  logic              masked_any;
  logic              eligible_any;
  logic [QUEUES-1:0] above_next;
  logic [3:0]        winner_weight;

  // The stale queue is the one popped last cycle, so it is always the
  // current queue: it never lies in masked, and a blocked stale head can
  // only end the current turn or be the first of the wrap-around search.
  assign stay   = (|(eligible & current)) & (remaining != 4'd0) & !stale_block;
  assign masked = eligible & above;

  vcq_prefix_or #(
    .WIDTH  (QUEUES)
  ) u_masked_prefix (
    .bits   (masked),
    .prefix (masked_prefix)
  );

  vcq_prefix_or #(
    .WIDTH  (QUEUES)
  ) u_eligible_prefix (
    .bits   (eligible),
    .prefix (eligible_prefix)
  );

  assign masked_first   = masked & ~(masked_prefix << 1);
  assign eligible_first = eligible & ~(eligible_prefix << 1) & ~(stale & {QUEUES{stale_block}});
  assign masked_any     = masked_prefix[QUEUES-1];
  assign eligible_any   = stale_block ? (|(eligible & ~stale)) : eligible_prefix[QUEUES-1];

  always_comb begin
    if (stay) begin
      pop_select = current;
      above_next = above;
    end else if (masked_any) begin
      pop_select = masked_first;
      above_next = masked_prefix << 1;
    end else begin
      pop_select = eligible_first;
      above_next = eligible_prefix << 1;
    end
  end

  assign pop = can_pop & eligible_any;

  // ----------------------------------------------------------------
  // Winner number and weight
  // ----------------------------------------------------------------

  logic [QUEUES-1:0][5:0] queue_number;

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_number
    assign queue_number[queue] = 6'(queue);
  end

  vcq_onehot_mux #(
    .INPUTS (QUEUES),
    .WIDTH  (6)
  ) u_winner_queue (
    .select (pop_select),
    .data   (queue_number),
    .out    (pop_queue)
  );

  vcq_onehot_mux #(
    .INPUTS (QUEUES),
    .WIDTH  (4)
  ) u_winner_weight (
    .select (pop_select),
    .data   (weight),
    .out    (winner_weight)
  );

  always_ff @(posedge clk) begin
    if (!run) begin
      current   <= QUEUES'(1) << (QUEUES - 1);
      above     <= '0;
      remaining <= '0;
    end else if (pop) begin
      current   <= pop_select;
      above     <= above_next;
      remaining <= stay ? (remaining - 4'd1) : (winner_weight - 4'd1);
    end
  end

endmodule
