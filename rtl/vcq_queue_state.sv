// ==================================================================
// vcq_queue_state.sv    Per-queue configuration, credit and index
// ==================================================================

module vcq_queue_state
  import vcq_pkg::*;
#(
  parameter int QUEUES = 64
) (
  input  logic                   clk,
  input  logic                   run,
  input  logic                   scan_en,

  // Hypervisor writes
  input  logic                   qcfg_we,
  input  logic [5:0]             qcfg_queue,
  input  logic [7:0]             qcfg_credit,
  input  logic [3:0]             qcfg_weight,
  input  logic                   qcfg_stop,
  input  logic                   qindex_we,
  input  logic [5:0]             qindex_queue,
  input  logic [15:0]            qindex_value,

  // Status read
  input  logic [5:0]             qstat_queue,
  output logic [7:0]             qstat_credit,
  output logic [3:0]             qstat_weight,
  output logic                   qstat_stop,
  output logic [7:0]             qstat_occupancy,
  output logic                   qstat_sync_pending,
  output logic [15:0]            qstat_index,

  // IN: credit check and charge
  input  logic [5:0]             check_queue,
  output logic                   credit_ok,
  input  logic                   charge,

  // West: waiting commands and credit flags
  input  logic                   head_waiting,
  input  logic                   skid_waiting,
  input  logic [5:0]             skid_queue,
  output logic [63:0]            in_full,

  // BW: stop flag, index, release
  input  logic [5:0]             bw_queue,
  output logic                   bw_stopped,
  output logic [15:0]            bw_index,
  input  logic                   index_step,
  input  logic                   stop_set,
  input  logic                   release_bw,

  // IS: release
  input  logic                   release_is,
  input  logic [5:0]             release_is_queue,

  input  logic [QUEUES-1:0]      sync_pending,
  output logic [QUEUES-1:0][3:0] weight,
  output logic [7:0]             buf_count
);

  logic [QUEUES-1:0][7:0]  credit;
  logic [QUEUES-1:0]       stop;
  logic [QUEUES-1:0][7:0]  occupancy;
  logic [QUEUES-1:0]       full;
  logic [QUEUES-1:0][15:0] index;
  logic [7:0]              total;
  logic [15:0]             bw_index_next;

  // Only the BW queue steps its index, so one incrementer serves all queues
  assign bw_index_next = bw_index + 16'd1;

  // ----------------------------------------------------------------
  // Per-queue registers
  // ----------------------------------------------------------------

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    logic config_write;
    logic config_clk;
    logic charged;
    logic released_is;
    logic released_bw;
    logic bw_selected;

    assign config_write = qcfg_we & (qcfg_queue == 6'(queue));
    assign bw_selected  = (bw_queue == 6'(queue));
    assign charged      = charge & (check_queue == 6'(queue));
    assign released_is  = release_is & (release_is_queue == 6'(queue));
    assign released_bw  = release_bw & bw_selected;

    // Credit and weight change only on a register write, so they sit behind a clock gate
    vcq_clock_gate u_config_gate (
      .clk         (clk),
      .enable      (config_write | !run),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    logic [7:0] credit_value;
    logic [3:0] weight_value;

    always_ff @(posedge config_clk) begin
      if (!run) begin
        credit_value <= 8'd16;
        weight_value <= 4'd1;
      end else begin
        credit_value <= qcfg_credit;
        weight_value <= qcfg_weight;
      end
    end

    assign credit[queue] = credit_value;
    assign weight[queue] = weight_value;

    // A reject at the edge of a QCFG write leaves the queue stopped
    always_ff @(posedge clk) begin
      if (!run)
        stop[queue] <= 1'b0;
      else if (stop_set & bw_selected)
        stop[queue] <= 1'b1;
      else if (config_write)
        stop[queue] <= qcfg_stop;
    end

    always_ff @(posedge clk) begin
      if (!run)
        occupancy[queue] <= '0;
      else
        occupancy[queue] <= occupancy[queue] + 8'(charged) - 8'(released_is) - 8'(released_bw);
    end

    // Full while fewer than five credits are free
    logic       head_held;
    logic       skid_held;
    logic [8:0] demand;

    assign head_held = head_waiting & (check_queue == 6'(queue));
    assign skid_held = skid_waiting & (skid_queue == 6'(queue));
    assign demand    = 9'(occupancy[queue]) + 9'(head_held) + 9'(skid_held) + 9'd5;

    always_ff @(posedge clk) begin
      if (!run)
        full[queue] <= 1'b1;
      else
        full[queue] <= (demand > 9'(credit[queue]));
    end

    assign in_full[queue] = full[queue] | !run;

    // The index moves once per command of its own queue
    logic        index_write;
    logic        index_set;
    logic        index_clk;
    logic [15:0] index_value;

    assign index_set   = qindex_we & (qindex_queue == 6'(queue));
    assign index_write = index_set | (index_step & bw_selected);

    vcq_clock_gate u_index_gate (
      .clk         (clk),
      .enable      (index_write | !run),
      .test_enable (scan_en),
      .gated_clk   (index_clk)
    );

    always_ff @(posedge index_clk) begin
      if (!run)
        index_value <= '0;
      else if (index_set)
        index_value <= qindex_value;
      else
        index_value <= bw_index_next;
    end

    assign index[queue] = index_value;
  end

  if (QUEUES < 64) begin : g_full_unused
    assign in_full[63:QUEUES] = '1;
  end

  // ----------------------------------------------------------------
  // Buffer total
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!run)
      total <= '0;
    else
      total <= total + 8'(charge) - 8'(release_is) - 8'(release_bw);
  end

  assign buf_count = total;

  // ----------------------------------------------------------------
  // Selected queues
  // ----------------------------------------------------------------

  assign credit_ok  = (occupancy[check_queue] < credit[check_queue]) & (total < 8'(BUF_ENTRIES));
  assign bw_stopped = stop[bw_queue];
  assign bw_index   = index[bw_queue];

  // ----------------------------------------------------------------
  // Status read
  // ----------------------------------------------------------------

  logic status_range;
  logic status_head;
  logic status_skid;

  // OCCUPANCY also counts the queue's commands that wait, not yet
  // charged, in the intake register and its skid
  assign status_head = head_waiting & (check_queue == qstat_queue);
  assign status_skid = skid_waiting & (skid_queue == qstat_queue);

  if (QUEUES < 64) begin : g_status_range
    assign status_range = (qstat_queue < 6'(QUEUES));
  end else begin : g_status_full
    assign status_range = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!run || !status_range) begin
      qstat_credit       <= '0;
      qstat_weight       <= '0;
      qstat_stop         <= 1'b0;
      qstat_occupancy    <= '0;
      qstat_sync_pending <= 1'b0;
      qstat_index        <= '0;
    end else begin
      qstat_credit       <= credit[qstat_queue];
      qstat_weight       <= weight[qstat_queue];
      qstat_stop         <= stop[qstat_queue];
      qstat_occupancy    <= occupancy[qstat_queue] + 8'(status_head) + 8'(status_skid);
      qstat_sync_pending <= sync_pending[qstat_queue];
      qstat_index        <= index[qstat_queue];
    end
  end

endmodule
