// ==================================================================
// vcq.sv    VCQ top level
// ==================================================================

module vcq
  import vcq_pkg::*;
#(
  parameter int QUEUES = 64
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          mgmt_clk,
  input  logic          mgmt_rst_n,

  // West: ingress
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [127:0]  in_cmd,
  input  logic [5:0]    in_queue,
  output logic [63:0]   in_full,

  // East: issue and acknowledge
  output logic          iss_valid,
  input  logic          iss_ready,
  output logic [127:0]  iss_cmd,
  output logic [4:0]    iss_tag,
  input  logic          ack_valid,
  input  logic [4:0]    ack_tag,

  // North: completion and error
  output logic          cpl_valid,
  input  logic          cpl_ready,
  output logic [63:0]   cpl_addr,
  output logic [31:0]   cpl_data,
  output logic          err_valid,
  output logic [5:0]    err_queue,
  output logic [3:0]    err_code,

  // South: register port
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [13:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // South: memory test and scan
  input  logic          bist_start,
  output logic          bist_done,
  output logic          bist_fail,
  input  logic          test_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]   scan_out
);

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  logic core_run;
  logic mgmt_run;

  vcq_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .run       (core_run)
  );

  vcq_reset_sync u_mgmt_reset (
    .clk       (mgmt_clk),
    .rst_n     (mgmt_rst_n),
    .test_mode (test_mode),
    .run       (mgmt_run)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // ----------------------------------------------------------------
  // Register port and registers
  // ----------------------------------------------------------------

  logic        req_level;
  logic        req_write;
  logic [13:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_level;
  logic [31:0] ack_rdata;

  /* verilator lint_off UNUSEDSIGNAL */
  logic        init_done;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        ingress_enable;
  logic        idle;
  logic [7:0]  buf_count;
  logic        ecc_corrected;
  logic        stray_ack;

  logic        tbl_req;
  logic        tbl_write;
  logic        tbl_raw;
  logic [1:0]  tbl_sel;
  logic [10:0] tbl_index;
  logic [31:0] tbl_lo;
  logic [31:0] tbl_hi;
  logic        tbl_done;
  logic [31:0] tbl_rd_lo;
  logic [31:0] tbl_rd_hi;

  logic        qcfg_we;
  logic [5:0]  qcfg_queue;
  logic [7:0]  qcfg_credit;
  logic [3:0]  qcfg_weight;
  logic        qcfg_stop;
  logic        qindex_we;
  logic [5:0]  qindex_queue;
  logic [15:0] qindex_value;
  logic [5:0]  qstat_queue;
  logic [7:0]  qstat_credit;
  logic [3:0]  qstat_weight;
  logic        qstat_stop;
  logic [7:0]  qstat_occupancy;
  logic        qstat_sync_pending;
  logic [15:0] qstat_index;

  bist_op_t    bist_op_a;
  bist_op_t    bist_op_b;
  logic [17:0] fail;

  vcq_regport u_regport (
    .mgmt_clk  (mgmt_clk),
    .mgmt_run  (mgmt_run),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .req_level (req_level),
    .req_write (req_write),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .ack_level (ack_level),
    .ack_rdata (ack_rdata)
  );

  vcq_regs #(
    .QUEUES (QUEUES)
  ) u_regs (
    .clk                (core_clk),
    .run                (core_run),
    .req_level          (req_level),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .ack_level          (ack_level),
    .ack_rdata          (ack_rdata),
    .bist_start         (bist_start),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .init_done          (init_done),
    .ingress_enable     (ingress_enable),
    .idle               (idle),
    .buf_count          (buf_count),
    .ecc_corrected      (ecc_corrected),
    .stray_ack          (stray_ack),
    .tbl_req            (tbl_req),
    .tbl_write          (tbl_write),
    .tbl_raw            (tbl_raw),
    .tbl_sel            (tbl_sel),
    .tbl_index          (tbl_index),
    .tbl_lo             (tbl_lo),
    .tbl_hi             (tbl_hi),
    .tbl_done           (tbl_done),
    .tbl_rd_lo          (tbl_rd_lo),
    .tbl_rd_hi          (tbl_rd_hi),
    .qcfg_we            (qcfg_we),
    .qcfg_queue         (qcfg_queue),
    .qcfg_credit        (qcfg_credit),
    .qcfg_weight        (qcfg_weight),
    .qcfg_stop          (qcfg_stop),
    .qindex_we          (qindex_we),
    .qindex_queue       (qindex_queue),
    .qindex_value       (qindex_value),
    .qstat_queue        (qstat_queue),
    .qstat_credit       (qstat_credit),
    .qstat_weight       (qstat_weight),
    .qstat_stop         (qstat_stop),
    .qstat_occupancy    (qstat_occupancy),
    .qstat_sync_pending (qstat_sync_pending),
    .qstat_index        (qstat_index),
    .bist_op_a          (bist_op_a),
    .bist_op_b          (bist_op_b),
    .fail               (fail)
  );

  // ----------------------------------------------------------------
  // Memory pins
  // ----------------------------------------------------------------

  logic              owner_ren;
  logic [5:0]        owner_raddr;
  logic [63:0]       owner_rdata;
  logic              owner_wen;
  logic [5:0]        owner_waddr;
  logic [63:0]       owner_wdata;

  logic              progress_ren;
  logic [5:0]        progress_raddr;
  logic [63:0]       progress_rdata;
  logic              progress_wen;
  logic [5:0]        progress_waddr;
  logic [63:0]       progress_wdata;

  logic [11:0]       map_ce;
  logic [11:0]       map_we;
  logic [7:0]        map_addr;
  logic [31:0]       map_wdata;
  logic [11:0][31:0] map_rdata;

  logic              buf_ren;
  logic [6:0]        buf_raddr;
  logic [63:0]       buf_rdata_lo;
  logic [63:0]       buf_rdata_hi;
  logic              buf_wen;
  logic [6:0]        buf_waddr;
  logic [63:0]       buf_wdata_lo;
  logic [63:0]       buf_wdata_hi;

  logic              record_ren;
  logic [5:0]        record_raddr;
  logic [63:0]       record_addr_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]       record_data_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              record_wen;
  logic [5:0]        record_waddr;
  logic [63:0]       record_addr_wdata;
  logic [63:0]       record_data_wdata;

  // ----------------------------------------------------------------
  // Pipeline
  // ----------------------------------------------------------------

  logic                   intake_busy;
  logic                   translate_busy;
  logic                   issue_busy;
  logic                   completion_busy;

  logic [5:0]             check_queue;
  logic                   credit_ok;
  logic                   charge;
  logic                   head_waiting;
  logic                   skid_waiting;
  logic [5:0]             skid_queue;

  logic                   mr_valid;
  stage_t                 mr_stage;
  logic [7:0]             mr_index;
  logic [11:0]            mr_bank;

  logic                   ec_slot;
  logic                   bw_valid;
  stage_t                 bw_stage;
  logic [19:0]            bw_physical;
  logic                   bw_corrected;

  logic [5:0]             bw_queue;
  logic                   bw_stopped;
  logic [15:0]            bw_index;
  logic                   index_step;
  logic                   stop_set;
  logic                   release_bw;

  logic [6:0]             alloc_entry;
  logic                   append;
  logic                   append_sync;

  logic [QUEUES-1:0]      list_valid;
  logic [QUEUES-1:0]      head_sync;
  logic [QUEUES-1:0]      head_stale;
  logic                   head_stale_sync;
  logic [QUEUES-1:0]      sync_pending;
  logic [QUEUES-1:0][3:0] weight;
  logic                   can_pop;
  logic                   pop;
  logic [QUEUES-1:0]      pop_select;
  logic [5:0]             pop_queue;
  logic [6:0]             pop_entry;
  logic                   pop_sync;

  logic                   release_valid;
  logic [5:0]             release_queue;
  logic [6:0]             release_entry;

  logic                   handoff;
  logic [5:0]             handoff_queue;
  logic [63:0]            handoff_addr;
  logic [31:0]            handoff_data;

  logic [TAGS-1:0]        tag_valid;
  logic [TAGS-1:0]        tag_mark;
  logic [TAGS-1:0][5:0]   tag_queue;
  logic                   ack_marked;
  logic [5:0]             ack_queue;

  logic                   complete_first;
  logic [5:0]             complete_first_queue;
  logic                   complete_second;
  logic [5:0]             complete_second_queue;
  logic                   cpl_done;
  logic [5:0]             cpl_done_queue;

  vcq_intake #(
    .QUEUES (QUEUES)
  ) u_intake (
    .clk            (core_clk),
    .run            (core_run),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_cmd         (in_cmd),
    .in_queue       (in_queue),
    .ingress_enable (ingress_enable),
    .tbl_req        (tbl_req),
    .tbl_write      (tbl_write),
    .tbl_sel        (tbl_sel),
    .tbl_index      (tbl_index),
    .tbl_lo         (tbl_lo),
    .tbl_hi         (tbl_hi),
    .check_queue    (check_queue),
    .credit_ok      (credit_ok),
    .charge         (charge),
    .head_waiting   (head_waiting),
    .skid_waiting   (skid_waiting),
    .skid_queue     (skid_queue),
    .owner_ren      (owner_ren),
    .owner_raddr    (owner_raddr),
    .owner_rdata    (owner_rdata),
    .owner_wen      (owner_wen),
    .owner_waddr    (owner_waddr),
    .owner_wdata    (owner_wdata),
    .mr_valid       (mr_valid),
    .mr_stage       (mr_stage),
    .mr_index       (mr_index),
    .mr_bank        (mr_bank),
    .busy           (intake_busy)
  );

  vcq_translate u_translate (
    .clk          (core_clk),
    .run          (core_run),
    .mr_valid     (mr_valid),
    .mr_stage     (mr_stage),
    .mr_index     (mr_index),
    .mr_bank      (mr_bank),
    .tbl_write    (tbl_write),
    .tbl_raw      (tbl_raw),
    .tbl_sel      (tbl_sel),
    .tbl_lo       (tbl_lo),
    .map_ce       (map_ce),
    .map_we       (map_we),
    .map_addr     (map_addr),
    .map_wdata    (map_wdata),
    .map_rdata    (map_rdata),
    .ec_slot      (ec_slot),
    .bw_valid     (bw_valid),
    .bw_stage     (bw_stage),
    .bw_physical  (bw_physical),
    .bw_corrected (bw_corrected),
    .busy         (translate_busy)
  );

  vcq_rewrite u_rewrite (
    .clk            (core_clk),
    .run            (core_run),
    .ec_slot        (ec_slot),
    .bw_valid       (bw_valid),
    .bw_stage       (bw_stage),
    .bw_physical    (bw_physical),
    .bw_corrected   (bw_corrected),
    .tbl_write      (tbl_write),
    .tbl_sel        (tbl_sel),
    .tbl_index      (tbl_index),
    .tbl_lo         (tbl_lo),
    .tbl_done       (tbl_done),
    .tbl_rd_lo      (tbl_rd_lo),
    .tbl_rd_hi      (tbl_rd_hi),
    .bw_queue       (bw_queue),
    .bw_stopped     (bw_stopped),
    .bw_index       (bw_index),
    .index_step     (index_step),
    .stop_set       (stop_set),
    .release_bw     (release_bw),
    .progress_ren   (progress_ren),
    .progress_raddr (progress_raddr),
    .progress_rdata (progress_rdata),
    .progress_wen   (progress_wen),
    .progress_waddr (progress_waddr),
    .progress_wdata (progress_wdata),
    .alloc_entry    (alloc_entry),
    .buf_wen        (buf_wen),
    .buf_waddr      (buf_waddr),
    .buf_wdata_lo   (buf_wdata_lo),
    .buf_wdata_hi   (buf_wdata_hi),
    .append         (append),
    .append_sync    (append_sync),
    .err_valid      (err_valid),
    .err_queue      (err_queue),
    .err_code       (err_code),
    .ecc_corrected  (ecc_corrected)
  );

  vcq_queue_state #(
    .QUEUES (QUEUES)
  ) u_queue_state (
    .clk                (core_clk),
    .run                (core_run),
    .scan_en            (scan_en),
    .qcfg_we            (qcfg_we),
    .qcfg_queue         (qcfg_queue),
    .qcfg_credit        (qcfg_credit),
    .qcfg_weight        (qcfg_weight),
    .qcfg_stop          (qcfg_stop),
    .qindex_we          (qindex_we),
    .qindex_queue       (qindex_queue),
    .qindex_value       (qindex_value),
    .qstat_queue        (qstat_queue),
    .qstat_credit       (qstat_credit),
    .qstat_weight       (qstat_weight),
    .qstat_stop         (qstat_stop),
    .qstat_occupancy    (qstat_occupancy),
    .qstat_sync_pending (qstat_sync_pending),
    .qstat_index        (qstat_index),
    .check_queue        (check_queue),
    .credit_ok          (credit_ok),
    .charge             (charge),
    .head_waiting       (head_waiting),
    .skid_waiting       (skid_waiting),
    .skid_queue         (skid_queue),
    .in_full            (in_full),
    .bw_queue           (bw_queue),
    .bw_stopped         (bw_stopped),
    .bw_index           (bw_index),
    .index_step         (index_step),
    .stop_set           (stop_set),
    .release_bw         (release_bw),
    .release_is         (release_valid),
    .release_is_queue   (release_queue),
    .sync_pending       (sync_pending),
    .weight             (weight),
    .buf_count          (buf_count)
  );

  vcq_cmdbuf #(
    .QUEUES (QUEUES)
  ) u_cmdbuf (
    .clk                 (core_clk),
    .run                 (core_run),
    .scan_en             (scan_en),
    .append              (append),
    .append_queue        (bw_queue),
    .append_sync         (append_sync),
    .alloc_entry         (alloc_entry),
    .pop                 (pop),
    .pop_select          (pop_select),
    .list_valid          (list_valid),
    .head_sync           (head_sync),
    .stale               (head_stale),
    .stale_sync          (head_stale_sync),
    .read_entry          (pop_entry),
    .read_sync           (pop_sync),
    .release_entry_valid (release_valid),
    .release_entry       (release_entry),
    .buf_ren             (buf_ren),
    .buf_raddr           (buf_raddr)
  );

  vcq_arbiter #(
    .QUEUES (QUEUES)
  ) u_arbiter (
    .clk            (core_clk),
    .run            (core_run),
    .list_valid     (list_valid),
    .head_sync      (head_sync),
    .stale          (head_stale),
    .stale_sync     (head_stale_sync),
    .weight         (weight),
    .cpl_done       (cpl_done),
    .cpl_done_queue (cpl_done_queue),
    .can_pop        (can_pop),
    .pop            (pop),
    .pop_select     (pop_select),
    .pop_queue      (pop_queue)
  );

  vcq_issue u_issue (
    .clk           (core_clk),
    .run           (core_run),
    .pop           (pop),
    .pop_queue     (pop_queue),
    .pop_entry     (pop_entry),
    .pop_sync      (pop_sync),
    .can_pop       (can_pop),
    .buf_rdata_lo  (buf_rdata_lo),
    .buf_rdata_hi  (buf_rdata_hi),
    .release_valid (release_valid),
    .release_queue (release_queue),
    .release_entry (release_entry),
    .handoff       (handoff),
    .handoff_queue (handoff_queue),
    .handoff_addr  (handoff_addr),
    .handoff_data  (handoff_data),
    .iss_valid     (iss_valid),
    .iss_ready     (iss_ready),
    .iss_cmd       (iss_cmd),
    .iss_tag       (iss_tag),
    .ack_valid     (ack_valid),
    .ack_tag       (ack_tag),
    .tag_valid     (tag_valid),
    .tag_mark      (tag_mark),
    .tag_queue     (tag_queue),
    .ack_marked    (ack_marked),
    .ack_queue     (ack_queue),
    .stray_ack     (stray_ack),
    .busy          (issue_busy)
  );

  vcq_sync_tracker #(
    .QUEUES (QUEUES)
  ) u_sync_tracker (
    .clk                   (core_clk),
    .run                   (core_run),
    .handoff               (handoff),
    .handoff_queue         (handoff_queue),
    .handoff_addr          (handoff_addr),
    .handoff_data          (handoff_data),
    .record_wen            (record_wen),
    .record_waddr          (record_waddr),
    .record_addr_wdata     (record_addr_wdata),
    .record_data_wdata     (record_data_wdata),
    .tag_valid             (tag_valid),
    .tag_mark              (tag_mark),
    .tag_queue             (tag_queue),
    .ack_marked            (ack_marked),
    .ack_queue             (ack_queue),
    .cpl_done              (cpl_done),
    .cpl_done_queue        (cpl_done_queue),
    .complete_first        (complete_first),
    .complete_first_queue  (complete_first_queue),
    .complete_second       (complete_second),
    .complete_second_queue (complete_second_queue),
    .sync_pending          (sync_pending)
  );

  vcq_completion #(
    .QUEUES (QUEUES)
  ) u_completion (
    .clk                   (core_clk),
    .run                   (core_run),
    .scan_en               (scan_en),
    .complete_first        (complete_first),
    .complete_first_queue  (complete_first_queue),
    .complete_second       (complete_second),
    .complete_second_queue (complete_second_queue),
    .record_ren            (record_ren),
    .record_raddr          (record_raddr),
    .record_addr_rdata     (record_addr_rdata),
    .record_data_rdata     (record_data_rdata[31:0]),
    .cpl_valid             (cpl_valid),
    .cpl_ready             (cpl_ready),
    .cpl_addr              (cpl_addr),
    .cpl_data              (cpl_data),
    .cpl_done              (cpl_done),
    .cpl_done_queue        (cpl_done_queue),
    .busy                  (completion_busy)
  );

  // Idle also waits for the buffer total, which covers commands between stages
  always_ff @(posedge core_clk) begin
    if (!core_run)
      idle <= 1'b0;
    else
      idle <= !intake_busy & !translate_busy & !issue_busy & !completion_busy
            & (buf_count == 8'd0) & !(|sync_pending) & !tbl_req;
  end

  // ----------------------------------------------------------------
  // Memories
  // ----------------------------------------------------------------

  // Map banks, vSID 0-7 then vASID 0-3, all on controller A

  vcq_mem_1rw_256x32 u_vsid_bank0 (
    .clk       (core_clk),
    .run       (core_run),
    .test_mode (test_mode),
    .ce        (map_ce[0]),
    .we        (map_we[0]),
    .addr      (map_addr),
    .wdata     (map_wdata),
    .rdata     (map_rdata[0]),
    .bist_op   (bist_op_a),
    .bist_fail (fail[0])
  );

  vcq_mem_1rw_256x32 u_vsid_bank1 (
    .clk       (core_clk),
    .run       (core_run),
    .test_mode (test_mode),
    .ce        (map_ce[1]),
    .we        (map_we[1]),
    .addr      (map_addr),
    .wdata     (map_wdata),
    .rdata     (map_rdata[1]),
    .bist_op   (bist_op_a),
    .bist_fail (fail[1])
  );

  vcq_mem_1rw_256x32 u_vsid_bank2 (
    .clk       (core_clk),
    .run       (core_run),
    .test_mode (test_mode),
    .ce        (map_ce[2]),
    .we        (map_we[2]),
    .addr      (map_addr),
    .wdata     (map_wdata),
    .rdata     (map_rdata[2]),
    .bist_op   (bist_op_a),
    .bist_fail (fail[2])
  );

  vcq_mem_1rw_256x32 u_vsid_bank3 (
    .clk       (core_clk),
    .run       (core_run),
    .test_mode (test_mode),
    .ce        (map_ce[3]),
    .we        (map_we[3]),
    .addr      (map_addr),
    .wdata     (map_wdata),
    .rdata     (map_rdata[3]),
    .bist_op   (bist_op_a),
    .bist_fail (fail[3])
  );

  vcq_mem_1rw_256x32 u_vsid_bank4 (
    .clk       (core_clk),
    .run       (core_run),
    .test_mode (test_mode),
    .ce        (map_ce[4]),
    .we        (map_we[4]),
    .addr      (map_addr),
    .wdata     (map_wdata),
    .rdata     (map_rdata[4]),
    .bist_op   (bist_op_a),
    .bist_fail (fail[4])
  );

  vcq_mem_1rw_256x32 u_vsid_bank5 (
    .clk       (core_clk),
    .run       (core_run),
    .test_mode (test_mode),
    .ce        (map_ce[5]),
    .we        (map_we[5]),
    .addr      (map_addr),
    .wdata     (map_wdata),
    .rdata     (map_rdata[5]),
    .bist_op   (bist_op_a),
    .bist_fail (fail[5])
  );

  vcq_mem_1rw_256x32 u_vsid_bank6 (
    .clk       (core_clk),
    .run       (core_run),
    .test_mode (test_mode),
    .ce        (map_ce[6]),
    .we        (map_we[6]),
    .addr      (map_addr),
    .wdata     (map_wdata),
    .rdata     (map_rdata[6]),
    .bist_op   (bist_op_a),
    .bist_fail (fail[6])
  );

  vcq_mem_1rw_256x32 u_vsid_bank7 (
    .clk       (core_clk),
    .run       (core_run),
    .test_mode (test_mode),
    .ce        (map_ce[7]),
    .we        (map_we[7]),
    .addr      (map_addr),
    .wdata     (map_wdata),
    .rdata     (map_rdata[7]),
    .bist_op   (bist_op_a),
    .bist_fail (fail[7])
  );

  vcq_mem_1rw_256x32 u_vasid_bank0 (
    .clk       (core_clk),
    .run       (core_run),
    .test_mode (test_mode),
    .ce        (map_ce[8]),
    .we        (map_we[8]),
    .addr      (map_addr),
    .wdata     (map_wdata),
    .rdata     (map_rdata[8]),
    .bist_op   (bist_op_a),
    .bist_fail (fail[8])
  );

  vcq_mem_1rw_256x32 u_vasid_bank1 (
    .clk       (core_clk),
    .run       (core_run),
    .test_mode (test_mode),
    .ce        (map_ce[9]),
    .we        (map_we[9]),
    .addr      (map_addr),
    .wdata     (map_wdata),
    .rdata     (map_rdata[9]),
    .bist_op   (bist_op_a),
    .bist_fail (fail[9])
  );

  vcq_mem_1rw_256x32 u_vasid_bank2 (
    .clk       (core_clk),
    .run       (core_run),
    .test_mode (test_mode),
    .ce        (map_ce[10]),
    .we        (map_we[10]),
    .addr      (map_addr),
    .wdata     (map_wdata),
    .rdata     (map_rdata[10]),
    .bist_op   (bist_op_a),
    .bist_fail (fail[10])
  );

  vcq_mem_1rw_256x32 u_vasid_bank3 (
    .clk       (core_clk),
    .run       (core_run),
    .test_mode (test_mode),
    .ce        (map_ce[11]),
    .we        (map_we[11]),
    .addr      (map_addr),
    .wdata     (map_wdata),
    .rdata     (map_rdata[11]),
    .bist_op   (bist_op_a),
    .bist_fail (fail[11])
  );

  // Register files on controller B

  vcq_mem_1r1w #(
    .DEPTH (64)
  ) u_qstate_owner (
    .clk       (core_clk),
    .run       (core_run),
    .test_mode (test_mode),
    .ren       (owner_ren),
    .raddr     (owner_raddr),
    .rdata     (owner_rdata),
    .wen       (owner_wen),
    .waddr     (owner_waddr),
    .wdata     (owner_wdata),
    .bist_op   (bist_op_b),
    .bist_fail (fail[12])
  );

  vcq_mem_1r1w #(
    .DEPTH (64)
  ) u_qstate_progress (
    .clk       (core_clk),
    .run       (core_run),
    .test_mode (test_mode),
    .ren       (progress_ren),
    .raddr     (progress_raddr),
    .rdata     (progress_rdata),
    .wen       (progress_wen),
    .waddr     (progress_waddr),
    .wdata     (progress_wdata),
    .bist_op   (bist_op_b),
    .bist_fail (fail[13])
  );

  vcq_mem_1r1w #(
    .DEPTH (128)
  ) u_cmdbuf_lo (
    .clk       (core_clk),
    .run       (core_run),
    .test_mode (test_mode),
    .ren       (buf_ren),
    .raddr     (buf_raddr),
    .rdata     (buf_rdata_lo),
    .wen       (buf_wen),
    .waddr     (buf_waddr),
    .wdata     (buf_wdata_lo),
    .bist_op   (bist_op_b),
    .bist_fail (fail[14])
  );

  vcq_mem_1r1w #(
    .DEPTH (128)
  ) u_cmdbuf_hi (
    .clk       (core_clk),
    .run       (core_run),
    .test_mode (test_mode),
    .ren       (buf_ren),
    .raddr     (buf_raddr),
    .rdata     (buf_rdata_hi),
    .wen       (buf_wen),
    .waddr     (buf_waddr),
    .wdata     (buf_wdata_hi),
    .bist_op   (bist_op_b),
    .bist_fail (fail[15])
  );

  vcq_mem_1r1w #(
    .DEPTH (64)
  ) u_cpl_addr (
    .clk       (core_clk),
    .run       (core_run),
    .test_mode (test_mode),
    .ren       (record_ren),
    .raddr     (record_raddr),
    .rdata     (record_addr_rdata),
    .wen       (record_wen),
    .waddr     (record_waddr),
    .wdata     (record_addr_wdata),
    .bist_op   (bist_op_b),
    .bist_fail (fail[16])
  );

  vcq_mem_1r1w #(
    .DEPTH (64)
  ) u_cpl_data (
    .clk       (core_clk),
    .run       (core_run),
    .test_mode (test_mode),
    .ren       (record_ren),
    .raddr     (record_raddr),
    .rdata     (record_data_rdata),
    .wen       (record_wen),
    .waddr     (record_waddr),
    .wdata     (record_data_wdata),
    .bist_op   (bist_op_b),
    .bist_fail (fail[17])
  );

endmodule
