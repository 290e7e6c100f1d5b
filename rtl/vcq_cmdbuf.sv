// ==================================================================
// vcq_cmdbuf.sv    Command buffer lists and free entries
// ==================================================================

module vcq_cmdbuf
  import vcq_pkg::*;
#(
  parameter int QUEUES = 64
) (
  input  logic               clk,
  input  logic               run,
  input  logic               scan_en,

  // Append from the rewrite stage
  input  logic               append,
  input  logic [5:0]         append_queue,
  input  logic               append_sync,
  output logic [6:0]         alloc_entry,

  // Pop from the arbiter
  input  logic               pop,
  input  logic [QUEUES-1:0]  pop_select,
  output logic [QUEUES-1:0]  list_valid,
  output logic [QUEUES-1:0]  head_sync,
  output logic [QUEUES-1:0]  stale,
  output logic               stale_sync,
  output logic [6:0]         read_entry,
  output logic               read_sync,

  // Release at issue
  input  logic               release_entry_valid,
  input  logic [6:0]         release_entry,

  // Buffer read port
  output logic               buf_ren,
  output logic [6:0]         buf_raddr
);

  localparam int ENTRIES = BUF_ENTRIES;

  // ----------------------------------------------------------------
  // Free entries and the prefetched write entry
  // ----------------------------------------------------------------

  logic [ENTRIES-1:0] free;
  logic               alloc_valid;
  logic               free_any;
  logic [6:0]         free_first;
  logic               refill;

  vcq_find_first #(
    .WIDTH (ENTRIES)
  ) u_free_first (
    .bits  (free),
    .any   (free_any),
    .index (free_first)
  );

  assign refill = !alloc_valid | append;

  always_ff @(posedge clk) begin
    if (!run) begin
      free        <= '1;
      alloc_valid <= 1'b0;
      alloc_entry <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (refill & free_any & (free_first == 7'(entry)))
          free[entry] <= 1'b0;
        else if (release_entry_valid & (release_entry == 7'(entry)))
          free[entry] <= 1'b1;
      end
      if (refill) begin
        alloc_valid <= free_any;
        alloc_entry <= free_first;
      end
    end
  end

  // ----------------------------------------------------------------
  // Next pointer and sync bit of each entry
  // ----------------------------------------------------------------

  logic [QUEUES-1:0][6:0] head;
  logic [QUEUES-1:0][6:0] tail;
  logic [6:0]             append_tail;
  logic                   append_linked;
  logic [ENTRIES-1:0]     link_write;
  logic [ENTRIES-1:0][7:0] link;

  assign append_tail   = tail[append_queue];
  assign append_linked = append & list_valid[append_queue];

  // The link of an entry is written once per use, so each gets its own clock gate
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_link
    logic       link_clk;
    logic [7:0] link_word;

    assign link_write[entry] = append_linked & (append_tail == 7'(entry));

    vcq_clock_gate u_gate (
      .clk         (clk),
      .enable      (link_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      link_word <= {append_sync, alloc_entry};
    end

    assign link[entry] = link_word;
  end

  // ----------------------------------------------------------------
  // Head of the queue popped last cycle
  // ----------------------------------------------------------------

  // A pop leaves the head register stale for one cycle. The new head is
  // looked up from the popped entry's link in the next cycle, which keeps
  // the link lookup out of the arbiter loop. The popped entry is held
  // one-hot so that the lookup has no wide select fanout.
  logic [QUEUES-1:0]  forward_here;
  logic [ENTRIES-1:0] forward_from;
  logic [6:0]         forward_entry;
  logic               forward_sync;
  logic [6:0]         forward_tail;
  logic               forward_single;

  vcq_onehot_mux #(
    .INPUTS (ENTRIES),
    .WIDTH  (8)
  ) u_forward_link (
    .select (forward_from),
    .data   (link),
    .out    ({forward_sync, forward_entry})
  );

  vcq_onehot_mux #(
    .INPUTS (QUEUES),
    .WIDTH  (7)
  ) u_forward_tail (
    .select (forward_here),
    .data   (tail),
    .out    (forward_tail)
  );

  assign forward_single = (forward_entry == forward_tail);

  // ----------------------------------------------------------------
  // Head read at the buffer pins
  // ----------------------------------------------------------------

  logic [QUEUES-1:0]      single;
  logic [QUEUES-1:0][7:0] head_word;
  logic [6:0]             head_entry;
  logic                   head_entry_sync;
  logic                   forward_hit;
  logic                   pop_single;

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_head_word
    assign single[queue]       = forward_here[queue] ? forward_single : (head[queue] == tail[queue]);
    assign head_word[queue]    = {head_sync[queue], head[queue]};
  end

  vcq_onehot_mux #(
    .INPUTS (QUEUES),
    .WIDTH  (8)
  ) u_head_select (
    .select (pop_select),
    .data   (head_word),
    .out    ({head_entry_sync, head_entry})
  );

  assign forward_hit = |(pop_select & forward_here);
  assign pop_single  = |(pop_select & single);
  assign read_entry  = forward_hit ? forward_entry : head_entry;
  assign read_sync   = forward_hit ? forward_sync : head_entry_sync;

  assign stale      = forward_here;
  assign stale_sync = forward_sync;

  assign buf_ren   = pop;
  assign buf_raddr = read_entry;

  always_ff @(posedge clk) begin
    if (!run) begin
      forward_here <= '0;
      forward_from <= '0;
    end else begin
      forward_here <= pop_select & {QUEUES{pop & !pop_single}};
      if (pop) begin
        for (int entry = 0; entry < ENTRIES; entry++)
          forward_from[entry] <= (read_entry == 7'(entry));
      end
    end
  end

  // ----------------------------------------------------------------
  // Per-queue lists
  // ----------------------------------------------------------------

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    logic       appended;
    logic       popped;
    logic       tail_clk;
    logic [6:0] tail_entry;

    assign appended = append & (append_queue == 6'(queue));
    assign popped   = pop & pop_select[queue];

    vcq_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (appended | !run),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      if (!run)
        tail_entry <= '0;
      else
        tail_entry <= alloc_entry;
    end

    assign tail[queue] = tail_entry;

    always_ff @(posedge clk) begin
      if (!run) begin
        list_valid[queue] <= 1'b0;
        head_sync[queue]  <= 1'b0;
        head[queue]       <= '0;
      end else begin
        // Popping the only entry while BW appends: the head takes the new entry
        if (appended & (!list_valid[queue] | (popped & single[queue]))) begin
          head[queue]      <= alloc_entry;
          head_sync[queue] <= append_sync;
        end else if (forward_here[queue]) begin
          head[queue]      <= forward_entry;
          head_sync[queue] <= forward_sync;
        end

        if (appended)
          list_valid[queue] <= 1'b1;
        else if (popped & single[queue])
          list_valid[queue] <= 1'b0;
      end
    end
  end

endmodule
