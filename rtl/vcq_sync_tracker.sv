// ==================================================================
// vcq_sync_tracker.sv    Pending syncs and their marked tags
// ==================================================================

module vcq_sync_tracker
  import vcq_pkg::*;
#(
  parameter int QUEUES = 64
) (
  input  logic                   clk,
  input  logic                   run,

  // Hand-off from the issue stage
  input  logic                   handoff,
  input  logic [5:0]             handoff_queue,
  input  logic [63:0]            handoff_addr,
  input  logic [31:0]            handoff_data,

  // Completion records
  output logic                   record_wen,
  output logic [5:0]             record_waddr,
  output logic [63:0]            record_addr_wdata,
  output logic [63:0]            record_data_wdata,

  // Tag table
  input  logic [TAGS-1:0]        tag_valid,
  input  logic [TAGS-1:0]        tag_mark,
  input  logic [TAGS-1:0][5:0]   tag_queue,
  input  logic                   ack_marked,
  input  logic [5:0]             ack_queue,

  // Completion port
  input  logic                   cpl_done,
  input  logic [5:0]             cpl_done_queue,
  output logic                   complete_first,
  output logic [5:0]             complete_first_queue,
  output logic                   complete_second,
  output logic [5:0]             complete_second_queue,

  output logic [QUEUES-1:0]      sync_pending
);

  // ----------------------------------------------------------------
  // Record write at the hand-off edge
  // ----------------------------------------------------------------

  assign record_wen        = handoff;
  assign record_waddr      = handoff_queue;
  assign record_addr_wdata = handoff_addr;
  assign record_data_wdata = {32'd0, handoff_data};

  // ----------------------------------------------------------------
  // Pending flag per queue
  // ----------------------------------------------------------------

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_pending
    always_ff @(posedge clk) begin
      if (!run)
        sync_pending[queue] <= 1'b0;
      else if (handoff & (handoff_queue == 6'(queue)))
        sync_pending[queue] <= 1'b1;
      else if (cpl_done & (cpl_done_queue == 6'(queue)))
        sync_pending[queue] <= 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Completion check
  // ----------------------------------------------------------------

  // A sync can only become complete at a hand-off without marks or at the
  // acknowledgement of a marked tag. Both candidates are registered and
  // checked against the tag table one cycle later, so every completion
  // is seen one edge late and their order is kept.
  logic            handoff_seen;
  logic [5:0]      handoff_seen_queue;
  logic            ack_seen;
  logic [5:0]      ack_seen_queue;
  logic [TAGS-1:0] marked;
  logic [TAGS-1:0] handoff_left;
  logic [TAGS-1:0] ack_left;

  always_ff @(posedge clk) begin
    if (!run) begin
      handoff_seen       <= 1'b0;
      handoff_seen_queue <= '0;
      ack_seen           <= 1'b0;
      ack_seen_queue     <= '0;
    end else begin
      handoff_seen       <= handoff;
      handoff_seen_queue <= handoff_queue;
      ack_seen           <= ack_marked;
      ack_seen_queue     <= ack_queue;
    end
  end

  assign marked = tag_valid & tag_mark;

  for (genvar tag = 0; tag < TAGS; tag++) begin : g_left
    assign handoff_left[tag] = marked[tag] & (tag_queue[tag] == handoff_seen_queue);
    assign ack_left[tag]     = marked[tag] & (tag_queue[tag] == ack_seen_queue);
  end

  assign complete_first        = handoff_seen & !(|handoff_left);
  assign complete_first_queue  = handoff_seen_queue;
  assign complete_second       = ack_seen & !(|ack_left);
  assign complete_second_queue = ack_seen_queue;

endmodule
