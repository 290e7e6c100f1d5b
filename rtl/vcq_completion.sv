// ==================================================================
// vcq_completion.sv    Completion order and completion port
// ==================================================================

module vcq_completion #(
  parameter int QUEUES = 64
) (
  input  logic          clk,
  input  logic          run,
  input  logic          scan_en,

  // Completed syncs, up to two per edge
  input  logic          complete_first,
  input  logic [5:0]    complete_first_queue,
  input  logic          complete_second,
  input  logic [5:0]    complete_second_queue,

  // Completion records
  output logic          record_ren,
  output logic [5:0]    record_raddr,
  input  logic [63:0]   record_addr_rdata,
  input  logic [31:0]   record_data_rdata,

  // Completion port
  output logic          cpl_valid,
  input  logic          cpl_ready,
  output logic [63:0]   cpl_addr,
  output logic [31:0]   cpl_data,

  output logic          cpl_done,
  output logic [5:0]    cpl_done_queue,
  output logic          busy
);

  // Each queue holds at most one completion, so QUEUES entries never fill
  localparam int DEPTH = 1 << $clog2(QUEUES);

  // ----------------------------------------------------------------
  // Completion order
  // ----------------------------------------------------------------

  localparam int POINTER_BITS = $clog2(QUEUES);

  logic [5:0]              order [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [6:0]            count;
  logic                  push_first;
  logic                  push_second;
  logic [5:0]            push_first_queue;
  logic [1:0]            push_count;
  logic                  load;
  logic                  port_valid;
  logic                  fire;

  assign push_first       = complete_first | complete_second;
  assign push_first_queue = complete_first ? complete_first_queue : complete_second_queue;
  assign push_second      = complete_first & complete_second;
  assign push_count       = 2'(complete_first) + 2'(complete_second);

  assign fire = port_valid & cpl_ready;
  assign load = (count != 7'd0) & (!port_valid | cpl_ready);

  always_ff @(posedge clk) begin
    if (!run) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push_count);
      read_pointer  <= read_pointer + POINTER_BITS'(load);
      count         <= count + 7'(push_count) - 7'(load);
    end
  end

  // Each entry is written once per completion, so it sits behind a clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_order
    logic       first_here;
    logic       second_here;
    logic       order_clk;
    logic [5:0] order_queue;

    assign first_here  = push_first & (write_pointer == POINTER_BITS'(entry));
    assign second_here = push_second & (POINTER_BITS'(write_pointer + 1'b1) == POINTER_BITS'(entry));

    vcq_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_here | second_here),
      .test_enable (scan_en),
      .gated_clk   (order_clk)
    );

    always_ff @(posedge order_clk) begin
      order_queue <= first_here ? push_first_queue : complete_second_queue;
    end

    assign order[entry] = order_queue;
  end

  // ----------------------------------------------------------------
  // Record read and port
  // ----------------------------------------------------------------

  assign record_ren   = load;
  assign record_raddr = order[read_pointer];

  always_ff @(posedge clk) begin
    if (!run) begin
      port_valid     <= 1'b0;
      cpl_done_queue <= '0;
    end else begin
      port_valid <= load | (port_valid & !cpl_ready);
      if (load)
        cpl_done_queue <= record_raddr;
    end
  end

  // The record macros hold their read data until the next read
  assign cpl_valid = port_valid & run;
  assign cpl_addr  = record_addr_rdata;
  assign cpl_data  = record_data_rdata;
  assign cpl_done  = fire;

  assign busy = port_valid | (count != 7'd0);

endmodule
