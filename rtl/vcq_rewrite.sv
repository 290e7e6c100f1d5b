// ==================================================================
// vcq_rewrite.sv    Rewrite, filter verdict and buffer write
// ==================================================================

module vcq_rewrite
  import vcq_pkg::*;
(
  input  logic          clk,
  input  logic          run,

  // From the correction stage
  input  logic          ec_slot,
  input  logic          bw_valid,
  input  stage_t        bw_stage,
  input  logic [19:0]   bw_physical,
  input  logic          bw_corrected,

  // Table access slot
  input  logic          tbl_write,
  input  logic [1:0]    tbl_sel,
  input  logic [10:0]   tbl_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   tbl_lo,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          tbl_done,
  output logic [31:0]   tbl_rd_lo,
  output logic [31:0]   tbl_rd_hi,

  // Queue state of the command's queue
  output logic [5:0]    bw_queue,
  input  logic          bw_stopped,
  input  logic [15:0]   bw_index,
  output logic          index_step,
  output logic          stop_set,
  output logic          release_bw,

  // Progress records
  output logic          progress_ren,
  output logic [5:0]    progress_raddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]   progress_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          progress_wen,
  output logic [5:0]    progress_waddr,
  output logic [63:0]   progress_wdata,

  // Command buffer write and list append
  input  logic [6:0]    alloc_entry,
  output logic          buf_wen,
  output logic [6:0]    buf_waddr,
  output logic [63:0]   buf_wdata_lo,
  output logic [63:0]   buf_wdata_hi,
  output logic          append,
  output logic          append_sync,

  // Error event
  output logic          err_valid,
  output logic [5:0]    err_queue,
  output logic [3:0]    err_code,

  output logic          ecc_corrected
);

  // ----------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------

  logic command;
  logic slot;
  logic event_flop;
  logic range_reject;
  logic queue_reject;
  logic counted;

  assign command = bw_valid & !bw_stage.slot;
  assign slot    = bw_valid & bw_stage.slot;

  assign range_reject = command & bw_stage.range_error;
  assign counted      = command & !bw_stage.range_error;
  assign queue_reject = counted & !bw_stopped & (bw_stage.code != ERR_NONE);

  assign bw_queue    = bw_stage.queue_id;
  assign append      = counted & !bw_stopped & (bw_stage.code == ERR_NONE);
  assign append_sync = bw_stage.sync;
  assign index_step  = counted;
  assign stop_set    = queue_reject;
  assign release_bw  = counted & !append;

  // ----------------------------------------------------------------
  // Rewritten command into the buffer
  // ----------------------------------------------------------------

  logic [19:0] issued_sid;
  logic [15:0] issued_asid;

  assign issued_sid  = bw_stage.sid_lookup  ? bw_physical        : 20'd0;
  assign issued_asid = bw_stage.asid_lookup ? bw_physical[15:0]  : bw_stage.upper[15:0];

  assign buf_wen      = append;
  assign buf_waddr    = alloc_entry;
  assign buf_wdata_lo = {bw_stage.upper[31:16], issued_asid, issued_sid, 4'd0, bw_stage.op};
  assign buf_wdata_hi = bw_stage.addr;

  // ----------------------------------------------------------------
  // Progress record
  // ----------------------------------------------------------------

  logic slot_progress;

  assign slot_progress = (tbl_sel == TBL_PROGRESS) & (tbl_index[10:6] == 5'd0);

  // A slot reads the record one stage early, so the data is here in BW
  assign progress_ren   = ec_slot & slot_progress & !tbl_write;
  assign progress_raddr = tbl_index[5:0];

  always_comb begin
    if (slot) begin
      progress_wen   = slot_progress & tbl_write;
      progress_waddr = tbl_index[5:0];
      progress_wdata = {32'd0, tbl_lo[31:16], 12'd0, tbl_lo[3:0]};
    end else begin
      progress_wen   = queue_reject;
      progress_waddr = bw_stage.queue_id;
      progress_wdata = {32'd0, bw_index, 12'd0, bw_stage.code};
    end
  end

  // ----------------------------------------------------------------
  // Error event and slot completion
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!run) begin
      event_flop    <= 1'b0;
      err_queue     <= '0;
      err_code      <= '0;
      tbl_done      <= 1'b0;
      ecc_corrected <= 1'b0;
    end else begin
      event_flop    <= range_reject | queue_reject;
      tbl_done      <= slot;
      ecc_corrected <= bw_corrected;
      if (range_reject | queue_reject) begin
        err_queue <= bw_stage.queue_id;
        err_code  <= bw_stage.range_error ? ERR_QUEUE_RANGE : bw_stage.code;
      end
    end
  end

  assign err_valid = event_flop & run;

  always_ff @(posedge clk) begin
    if (slot) begin
      if (tbl_write) begin
        tbl_rd_lo <= '0;
        tbl_rd_hi <= '0;
      end else if (tbl_sel == TBL_PROGRESS) begin
        tbl_rd_lo <= slot_progress ? {progress_rdata[31:16], 12'd0, progress_rdata[3:0]} : 32'd0;
        tbl_rd_hi <= '0;
      end else begin
        tbl_rd_lo <= bw_stage.addr[31:0];
        tbl_rd_hi <= bw_stage.addr[63:32];
      end
    end
  end

endmodule
