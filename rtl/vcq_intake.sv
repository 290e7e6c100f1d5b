// ==================================================================
// vcq_intake.sv    Ingress register, owner read, window check
// ==================================================================

module vcq_intake
  import vcq_pkg::*;
#(
  parameter int QUEUES = 64
) (
  input  logic          clk,
  input  logic          run,

  // Ingress port
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [127:0]  in_cmd,
  input  logic [5:0]    in_queue,
  input  logic          ingress_enable,

  // Table access slot
  input  logic          tbl_req,
  input  logic          tbl_write,
  input  logic [1:0]    tbl_sel,
  input  logic [10:0]   tbl_index,
  input  logic [31:0]   tbl_lo,
  input  logic [31:0]   tbl_hi,

  // Credit check and charge
  output logic [5:0]    check_queue,
  input  logic          credit_ok,
  output logic          charge,

  // Commands not yet charged
  output logic          head_waiting,
  output logic          skid_waiting,
  output logic [5:0]    skid_queue,

  // Owner records
  output logic          owner_ren,
  output logic [5:0]    owner_raddr,
  input  logic [63:0]   owner_rdata,
  output logic          owner_wen,
  output logic [5:0]    owner_waddr,
  output logic [63:0]   owner_wdata,

  // To the map read stage
  output logic          mr_valid,
  output stage_t        mr_stage,
  output logic [7:0]    mr_index,
  output logic [11:0]   mr_bank,

  output logic          busy
);

  // ----------------------------------------------------------------
  // Ingress register and skid
  // ----------------------------------------------------------------

  logic          ready_flop;
  logic          slot_cycle;
  logic          slot_held;

  logic          head_valid;
  logic          head_slot;
  logic          head_range;
  logic [5:0]    head_queue;
  logic [127:0]  head_cmd;

  logic          skid_valid;
  logic          skid_slot;
  logic          skid_range;
  logic [127:0]  skid_cmd;

  logic          port_push;
  logic          push;
  logic          push_range;
  logic          advance;
  logic          take_skid;
  logic          take_push;
  logic          head_valid_next;
  logic          skid_valid_next;
  logic [1:0]    count_next;
  logic          slot_next;

  assign in_ready  = ready_flop & run;
  assign port_push = in_valid & ready_flop;
  assign push      = port_push | slot_cycle;

  // Queue range is decided at the port so that IN sees a flop
  if (QUEUES < 64) begin : g_range
    assign push_range = (in_queue >= 6'(QUEUES));
  end else begin : g_full
    assign push_range = 1'b0;
  end

  // Only IN stalls: a command waits for credit and buffer space
  assign advance = head_valid & (head_slot | head_range | credit_ok);

  always_comb begin
    take_skid       = 1'b0;
    take_push       = 1'b0;
    head_valid_next = head_valid;
    skid_valid_next = skid_valid;

    if (advance) begin
      if (skid_valid) begin
        take_skid       = 1'b1;
        skid_valid_next = push;
      end else begin
        take_push       = push;
        head_valid_next = push;
      end
    end else if (!head_valid) begin
      take_push       = push;
      head_valid_next = push;
    end else if (push) begin
      skid_valid_next = 1'b1;
    end
  end

  assign count_next = 2'(head_valid_next) + 2'(skid_valid_next);

  // A slot is pushed in place of a port command, so it keeps command order
  assign slot_next = tbl_req & !slot_held & !slot_cycle & (count_next < 2'd2);

  always_ff @(posedge clk) begin
    if (!run) begin
      ready_flop <= 1'b0;
      slot_cycle <= 1'b0;
      slot_held  <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_flop <= ingress_enable & !slot_next & (count_next < 2'd2);
      slot_cycle <= slot_next;
      slot_held  <= slot_cycle | (slot_held & tbl_req);
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_skid) begin
      head_slot  <= skid_slot;
      head_range <= skid_range;
      head_queue <= skid_queue;
      head_cmd   <= skid_cmd;
    end else if (take_push) begin
      head_slot  <= slot_cycle;
      head_range <= push_range & !slot_cycle;
      head_queue <= in_queue;
      head_cmd   <= in_cmd;
    end

    if (push & !take_push) begin
      skid_slot  <= slot_cycle;
      skid_range <= push_range & !slot_cycle;
      skid_queue <= in_queue;
      skid_cmd   <= in_cmd;
    end
  end

  // ----------------------------------------------------------------
  // IN: opcode decode, credit charge, owner record access
  // ----------------------------------------------------------------

  logic [7:0] head_op;
  logic       head_sid_op;
  logic       head_asid_op;
  logic       head_plain_op;
  logic       head_sync;
  logic       slot_owner;
  logic       index_small;

  assign head_op = head_cmd[7:0];

  always_comb begin
    head_sid_op   = 1'b0;
    head_asid_op  = 1'b0;
    head_plain_op = 1'b0;
    head_sync     = 1'b0;
    case (head_op)
      OP_CFGI_STE,
      OP_CFGI_CD,
      OP_ATC_INV:        head_sid_op   = 1'b1;
      OP_TLBI_NH_ASID,
      OP_TLBI_NH_VA:     head_asid_op  = 1'b1;
      OP_TLBI_NH_VAA,
      OP_TLBI_S12_VMALL: head_plain_op = 1'b1;
      OP_SYNC:           head_sync     = 1'b1;
      default: ;
    endcase
  end

  assign check_queue = head_queue;
  assign charge      = advance & !head_slot & !head_range;

  assign head_waiting = head_valid & !head_slot & !head_range;
  assign skid_waiting = skid_valid & !skid_slot & !skid_range;

  assign index_small = (tbl_index[10:6] == 5'd0);
  assign slot_owner  = head_slot & (tbl_sel == TBL_OWNER) & index_small;

  assign owner_ren   = head_valid & (head_slot ? (slot_owner & !tbl_write) : !head_range);
  assign owner_raddr = head_slot ? tbl_index[5:0] : head_queue;
  assign owner_wen   = advance & slot_owner & tbl_write;
  assign owner_waddr = tbl_index[5:0];
  assign owner_wdata = {tbl_hi, tbl_lo};

  // ----------------------------------------------------------------
  // WC register
  // ----------------------------------------------------------------

  logic          wc_valid;
  logic          wc_slot;
  logic          wc_range;
  logic [5:0]    wc_queue;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]  wc_cmd;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          wc_sid_op;
  logic          wc_asid_op;
  logic          wc_legal;
  logic          wc_sync;
  logic          wc_owner_read;

  always_ff @(posedge clk) begin
    if (!run) begin
      wc_valid <= 1'b0;
    end else begin
      wc_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      wc_slot       <= head_slot;
      wc_range      <= head_range;
      wc_queue      <= head_queue;
      wc_cmd        <= head_cmd;
      wc_sid_op     <= head_sid_op;
      wc_asid_op    <= head_asid_op;
      wc_legal      <= head_sid_op | head_asid_op | head_plain_op | head_sync;
      wc_sync       <= head_sync;
      wc_owner_read <= slot_owner & !tbl_write;
    end
  end

  // ----------------------------------------------------------------
  // WC: VMID force, window check, map index
  // ----------------------------------------------------------------

  logic [15:0] owner_vmid;
  logic [11:0] owner_ssz;
  logic        owner_valid;
  logic [10:0] owner_sbs;
  logic [9:0]  owner_abs;
  logic [10:0] owner_asz;

  assign owner_vmid  = owner_rdata[15:0];
  assign owner_ssz   = owner_rdata[27:16];
  assign owner_valid = owner_rdata[31];
  assign owner_sbs   = owner_rdata[42:32];
  assign owner_abs   = owner_rdata[52:43];
  assign owner_asz   = owner_rdata[63:53];

  logic [19:0] vsid;
  logic [15:0] vasid;
  logic        sid_window;
  logic        asid_window;
  logic [10:0] sid_index;
  logic [9:0]  asid_index;
  logic [3:0]  wc_code;
  logic        sid_lookup;
  logic        asid_lookup;
  logic [10:0] index_next;
  logic [11:0] bank_next;
  stage_t      stage_next;

  assign vsid  = wc_cmd[31:12];
  assign vasid = wc_cmd[47:32];

  assign sid_window  = (vsid[19:12] == 8'd0) & (vsid[11:0] < owner_ssz);
  assign asid_window = (vasid[15:11] == 5'd0) & (vasid[10:0] < owner_asz);
  assign sid_index   = owner_sbs + vsid[10:0];
  assign asid_index  = owner_abs + vasid[9:0];

  // First reason in the order of the error table
  always_comb begin
    if (wc_range)
      wc_code = ERR_QUEUE_RANGE;
    else if (!owner_valid)
      wc_code = ERR_OWNER_INVALID;
    else if (!wc_legal)
      wc_code = ERR_ILLEGAL_OP;
    else if (wc_sid_op & !sid_window)
      wc_code = ERR_SID_RANGE;
    else if (wc_asid_op & !asid_window)
      wc_code = ERR_ASID_RANGE;
    else
      wc_code = ERR_NONE;
  end

  assign sid_lookup  = wc_slot ? (tbl_sel == TBL_VSID)                    : (wc_sid_op  & (wc_code == ERR_NONE));
  assign asid_lookup = wc_slot ? ((tbl_sel == TBL_VASID) & !tbl_index[10]) : (wc_asid_op & (wc_code == ERR_NONE));

  always_comb begin
    if (wc_slot)
      index_next = tbl_index;
    else if (wc_sid_op)
      index_next = sid_index;
    else
      index_next = {1'b0, asid_index};
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_sid_bank
    assign bank_next[bank] = sid_lookup & (index_next[10:8] == 3'(bank));
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_asid_bank
    assign bank_next[8 + bank] = asid_lookup & (index_next[9:8] == 2'(bank));
  end

  always_comb begin
    stage_next.slot        = wc_slot;
    stage_next.range_error = wc_range;
    stage_next.queue_id    = wc_queue;
    stage_next.op          = wc_cmd[7:0];
    stage_next.sid_lookup  = wc_sid_op;
    stage_next.asid_lookup = wc_asid_op;
    stage_next.sync        = wc_sync;
    stage_next.code        = wc_slot ? ERR_NONE : wc_code;
    stage_next.upper       = wc_sync ? wc_cmd[63:32] : {owner_vmid, 16'd0};
    stage_next.addr        = wc_cmd[127:64];

    if (wc_slot) begin
      stage_next.sid_lookup  = 1'b0;
      stage_next.asid_lookup = 1'b0;
      stage_next.sync        = 1'b0;
      stage_next.addr        = wc_owner_read ? owner_rdata : 64'd0;
    end
  end

  // ----------------------------------------------------------------
  // MR register
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!run) begin
      mr_valid <= 1'b0;
      mr_bank  <= '0;
    end else begin
      mr_valid <= wc_valid;
      mr_bank  <= wc_valid ? bank_next : 12'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (wc_valid) begin
      mr_stage <= stage_next;
      mr_index <= index_next[7:0];
    end
  end

  assign busy = head_valid | skid_valid | wc_valid | mr_valid;

endmodule
