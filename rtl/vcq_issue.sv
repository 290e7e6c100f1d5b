// ==================================================================
// vcq_issue.sv    Issue register, tags and sync hand-off
// ==================================================================

module vcq_issue
  import vcq_pkg::*;
(
  input  logic               clk,
  input  logic               run,

  // From the arbiter
  input  logic               pop,
  input  logic [5:0]         pop_queue,
  input  logic [6:0]         pop_entry,
  input  logic               pop_sync,
  output logic               can_pop,

  // Buffer read data
  input  logic [63:0]        buf_rdata_lo,
  input  logic [63:0]        buf_rdata_hi,

  // Entry and credit release
  output logic               release_valid,
  output logic [5:0]         release_queue,
  output logic [6:0]         release_entry,

  // Sync hand-off
  output logic               handoff,
  output logic [5:0]         handoff_queue,
  output logic [63:0]        handoff_addr,
  output logic [31:0]        handoff_data,

  // Issue port
  output logic               iss_valid,
  input  logic               iss_ready,
  output logic [127:0]       iss_cmd,
  output logic [4:0]         iss_tag,
  input  logic               ack_valid,
  input  logic [4:0]         ack_tag,

  // Tag table, for the tracker
  output logic [TAGS-1:0]    tag_valid,
  output logic [TAGS-1:0]    tag_mark,
  output logic [TAGS-1:0][5:0] tag_queue,
  output logic               ack_marked,
  output logic [5:0]         ack_queue,
  output logic               stray_ack,

  output logic               busy
);

  // ----------------------------------------------------------------
  // Read stage
  // ----------------------------------------------------------------

  logic       read_valid;
  logic       read_sync;
  logic [5:0] read_queue;
  logic [6:0] read_entry;
  logic       slot1_valid;
  logic       tag_free_any;
  logic [4:0] tag_free_first;
  logic       move;
  logic       incoming;

  // Only flops decide the pop, so iss_ready stays out of the arbiter loop
  assign move     = read_valid & (read_sync | (!slot1_valid & tag_free_any));
  assign can_pop  = !read_valid | move;
  assign incoming = move & !read_sync;

  always_ff @(posedge clk) begin
    if (!run) begin
      read_valid <= 1'b0;
      read_sync  <= 1'b0;
      read_queue <= '0;
      read_entry <= '0;
    end else if (can_pop) begin
      read_valid <= pop;
      if (pop) begin
        read_sync  <= pop_sync;
        read_queue <= pop_queue;
        read_entry <= pop_entry;
      end
    end
  end

  assign release_valid = move;
  assign release_queue = read_queue;
  assign release_entry = read_entry;

  assign handoff       = read_valid & read_sync;
  assign handoff_queue = read_queue;
  assign handoff_addr  = buf_rdata_hi;
  assign handoff_data  = buf_rdata_lo[63:32];

  // ----------------------------------------------------------------
  // Two-entry issue buffer, slot 0 drives the port
  // ----------------------------------------------------------------

  logic         slot0_valid;
  logic [127:0] slot0_cmd;
  logic [4:0]   slot0_tag;
  logic [127:0] slot1_cmd;
  logic [4:0]   slot1_tag;
  logic         fire;
  logic         shift;
  logic         load0;
  logic         load1;

  assign fire  = slot0_valid & iss_ready;
  assign shift = fire & slot1_valid;
  assign load0 = incoming & (!slot0_valid | (fire & !slot1_valid));
  assign load1 = incoming & !load0;

  always_ff @(posedge clk) begin
    if (!run) begin
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
      slot0_cmd   <= '0;
      slot0_tag   <= '0;
    end else begin
      slot0_valid <= shift | load0 | (slot0_valid & !fire);
      slot1_valid <= load1 | (slot1_valid & !shift);
      if (shift) begin
        slot0_cmd <= slot1_cmd;
        slot0_tag <= slot1_tag;
      end else if (load0) begin
        slot0_cmd <= {buf_rdata_hi, buf_rdata_lo};
        slot0_tag <= tag_free_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load1) begin
      slot1_cmd <= {buf_rdata_hi, buf_rdata_lo};
      slot1_tag <= tag_free_first;
    end
  end

  assign iss_valid = slot0_valid & run;
  assign iss_cmd   = slot0_cmd;
  assign iss_tag   = slot0_tag;

  // ----------------------------------------------------------------
  // Tag table
  // ----------------------------------------------------------------

  logic [TAGS-1:0] ack_select;
  logic [TAGS-1:0] ack_hit;
  logic [TAGS-1:0] allocate;
  logic [TAGS-1:0] same_queue;

  vcq_find_first #(
    .WIDTH (TAGS)
  ) u_tag_free (
    .bits  (~tag_valid),
    .any   (tag_free_any),
    .index (tag_free_first)
  );

  for (genvar tag = 0; tag < TAGS; tag++) begin : g_tag
    assign ack_select[tag] = ack_valid & (ack_tag == 5'(tag));
    assign ack_hit[tag]    = ack_select[tag] & tag_valid[tag];
    assign allocate[tag]   = incoming & (tag_free_first == 5'(tag));
    assign same_queue[tag] = (tag_queue[tag] == read_queue);

    // An acknowledgement at the hand-off edge is applied first, so its tag is not marked
    always_ff @(posedge clk) begin
      if (!run) begin
        tag_valid[tag] <= 1'b0;
        tag_mark[tag]  <= 1'b0;
        tag_queue[tag] <= '0;
      end else begin
        tag_valid[tag] <= allocate[tag] | (tag_valid[tag] & !ack_hit[tag]);
        if (allocate[tag]) begin
          tag_mark[tag]  <= 1'b0;
          tag_queue[tag] <= read_queue;
        end else if (handoff & tag_valid[tag] & !ack_hit[tag] & same_queue[tag]) begin
          tag_mark[tag] <= 1'b1;
        end
      end
    end
  end

  assign ack_marked = |(ack_hit & tag_mark);

  vcq_onehot_mux #(
    .INPUTS (TAGS),
    .WIDTH  (6)
  ) u_ack_queue (
    .select (ack_select),
    .data   (tag_queue),
    .out    (ack_queue)
  );

  always_ff @(posedge clk) begin
    if (!run)
      stray_ack <= 1'b0;
    else
      stray_ack <= ack_valid & !(|ack_hit);
  end

  assign busy = read_valid | slot0_valid | slot1_valid | (|tag_valid);

endmodule
