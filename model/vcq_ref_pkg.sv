// ==================================================================
// vcq_ref_pkg.sv    Transaction-level reference model of the VCQ
// ==================================================================

package vcq_ref_pkg;

  // ================================================================
  // Constants
  // ================================================================

  localparam int MAX_QUEUES     = 64;
  localparam int TAGS           = 32;
  localparam int BUFFER_ENTRIES = 128;
  localparam int VSID_ENTRIES   = 2048;
  localparam int VASID_ENTRIES  = 1024;

  // Opcodes
  localparam logic [7:0] OP_CFGI_STE       = 8'h03;
  localparam logic [7:0] OP_CFGI_CD        = 8'h06;
  localparam logic [7:0] OP_TLBI_NH_ASID   = 8'h11;
  localparam logic [7:0] OP_TLBI_NH_VA     = 8'h12;
  localparam logic [7:0] OP_TLBI_NH_VAA    = 8'h13;
  localparam logic [7:0] OP_TLBI_S12_VMALL = 8'h30;
  localparam logic [7:0] OP_ATC_INV        = 8'h40;
  localparam logic [7:0] OP_SYNC           = 8'h46;

  // Error codes
  localparam logic [3:0] ERR_NONE          = 4'h0;
  localparam logic [3:0] ERR_ILLEGAL_OP    = 4'h1;
  localparam logic [3:0] ERR_SID_RANGE     = 4'h2;
  localparam logic [3:0] ERR_ASID_RANGE    = 4'h3;
  localparam logic [3:0] ERR_SID_UNMAPPED  = 4'h4;
  localparam logic [3:0] ERR_ASID_UNMAPPED = 4'h5;
  localparam logic [3:0] ERR_SID_ECC       = 4'h6;
  localparam logic [3:0] ERR_ASID_ECC      = 4'h7;
  localparam logic [3:0] ERR_OWNER_INVALID = 4'h8;
  localparam logic [3:0] ERR_QUEUE_RANGE   = 4'h9;

  // Register addresses
  localparam logic [13:0] REG_ID        = 14'h0000;
  localparam logic [13:0] REG_CTRL      = 14'h0004;
  localparam logic [13:0] REG_STATUS    = 14'h0008;
  localparam logic [13:0] REG_BIST      = 14'h000C;
  localparam logic [13:0] REG_ECC_COUNT = 14'h0010;
  localparam logic [13:0] REG_STRAY_ACK = 14'h0014;
  localparam logic [13:0] REG_REVISION  = 14'h0018;
  localparam logic [13:0] REG_TBL_ADDR  = 14'h0020;
  localparam logic [13:0] REG_TBL_LO    = 14'h0024;
  localparam logic [13:0] REG_TBL_HI    = 14'h0028;
  localparam logic [13:0] REG_TBL_CMD   = 14'h002C;
  localparam logic [13:0] REG_QCFG      = 14'h0400;
  localparam logic [13:0] REG_QSTAT     = 14'h0600;
  localparam logic [13:0] REG_QINDEX    = 14'h0800;

  localparam logic [31:0] BLOCK_ID = 32'h5643_0001;

  // REVISION reads the metal revision and the ECO field that the
  // layout's tie cells give (the interface, section 6.2)
  localparam logic [31:0] REVISION_VALUE = {16'd0, vcq_revision_pkg::ECO_FIELD,
                                            vcq_revision_pkg::METAL_REVISION};

  // Table select
  localparam int SEL_VSID     = 0;
  localparam int SEL_VASID    = 1;
  localparam int SEL_OWNER    = 2;
  localparam int SEL_PROGRESS = 3;

  // Outcome of a command at the rewrite stage
  localparam int OUT_ISSUE  = 0;
  localparam int OUT_SYNC   = 1;
  localparam int OUT_REJECT = 2;
  localparam int OUT_DROP   = 3;

  // Identifier carried by an opcode
  localparam int ID_NONE    = 0;
  localparam int ID_SID     = 1;
  localparam int ID_ASID    = 2;
  localparam int ID_SYNC    = 3;
  localparam int ID_ILLEGAL = 4;

  // Map lookup result
  localparam int ECC_CLEAN     = 0;
  localparam int ECC_CORRECTED = 1;
  localparam int ECC_FATAL     = 2;

  // ================================================================
  // SEC-DED code
  // ================================================================

  // Static methods, so that simulators compile each once
  class vcq_ref_code;

    static function logic [5:0] column(int data_bit);
      int count;
      count = 0;
      if (data_bit >= 20)
        return ~(6'd1 << (data_bit - 20));
      for (int a = 0; a < 6; a++)
        for (int b = a + 1; b < 6; b++)
          for (int c = b + 1; c < 6; c++) begin
            if (count == data_bit)
              return (6'd1 << a) | (6'd1 << b) | (6'd1 << c);
            count++;
          end
      return 6'd0;
    endfunction

    static function logic [5:0] check(logic [25:0] data);
      logic [5:0] bits;
      bits = 6'd0;
      for (int i = 0; i < 26; i++)
        if (data[i])
          bits ^= column(i);
      return bits;
    endfunction

    static function logic [31:0] encode(logic [25:0] data);
      return {check(data), data};
    endfunction

    // Returns ECC_CLEAN, ECC_CORRECTED or ECC_FATAL with the corrected data
    static function int decode(logic [31:0] word, output logic [25:0] data);
      logic [5:0] syndrome;
      data     = word[25:0];
      syndrome = word[31:26] ^ check(word[25:0]);
      if (syndrome == 6'd0)
        return ECC_CLEAN;
      if ($countones(syndrome) == 1)
        return ECC_CORRECTED;
      for (int i = 0; i < 26; i++)
        if (syndrome == column(i)) begin
          data[i] = ~data[i];
          return ECC_CORRECTED;
        end
      return ECC_FATAL;
    endfunction

    static function int opcode_kind(logic [7:0] op);
      case (op)
        OP_CFGI_STE, OP_CFGI_CD, OP_ATC_INV:  return ID_SID;
        OP_TLBI_NH_ASID, OP_TLBI_NH_VA:       return ID_ASID;
        OP_TLBI_NH_VAA, OP_TLBI_S12_VMALL:    return ID_NONE;
        OP_SYNC:                              return ID_SYNC;
        default:                              return ID_ILLEGAL;
      endcase
    endfunction

    static function string outcome_name(int outcome);
      case (outcome)
        OUT_ISSUE:  return "issue";
        OUT_SYNC:   return "sync";
        OUT_REJECT: return "reject";
        default:    return "drop";
      endcase
    endfunction

  endclass

  // ================================================================
  // Command record
  // ================================================================

  // Commands accepted while a table write is in flight may see either
  // entry. The switch holds the range of command numbers at which the
  // write's slot can lie, narrowed by every issue seen.
  class vcq_ref_switch;
    int first;
    int last;
    function new(int first_number, int last_number);
      first = first_number;
      last  = last_number;
    endfunction
  endclass

  class vcq_ref_command;
    int             number;
    logic [127:0]   cmd;
    int             queue;
    longint         accept_cycle;
    int             outcome;
    logic [3:0]     code;
    int             index;
    int             ecc;
    logic [127:0]   issue_cmd;
    logic [127:0]   other_cmd;
    bit             has_other = 1'b0;
    vcq_ref_switch  switch_point;

    // Issue and acknowledgement
    bit             offered     = 1'b0;
    bit             issued      = 1'b0;
    bit             acked       = 1'b0;
    int             tag         = -1;
    longint         offer_cycle = -1;
    longint         issue_cycle = -1;
    longint         ack_cycle   = -1;

    // Sync
    vcq_ref_command waits_for[$];
    vcq_ref_command gate_sync;
    bit             completed      = 1'b0;
    longint         complete_cycle = -1;

    function logic [63:0] sync_address();
      return cmd[127:64];
    endfunction

    function logic [31:0] sync_data();
      return cmd[63:32];
    endfunction

    function string describe();
      return $sformatf("#%0d q%0d op 0x%02h cmd 0x%032h accepted at cycle %0d",
                       number, queue, cmd[7:0], cmd, accept_cycle);
    endfunction
  endclass

  // ================================================================
  // Model
  // ================================================================

  class vcq_ref_model;

    int queues;

    // Tables
    logic [31:0] vsid_map  [VSID_ENTRIES];
    logic [31:0] vasid_map [VASID_ENTRIES];
    logic [31:0] owner_lo  [MAX_QUEUES];
    logic [31:0] owner_hi  [MAX_QUEUES];
    logic [3:0]  progress_code  [MAX_QUEUES];
    logic [15:0] progress_index [MAX_QUEUES];

    // Queue configuration
    int          credit [MAX_QUEUES];
    int          weight [MAX_QUEUES];
    bit          stop   [MAX_QUEUES];
    logic [15:0] qindex [MAX_QUEUES];
    bit          qindex_known [MAX_QUEUES];
    bit          qcfg_known   [MAX_QUEUES];

    // Registers
    bit          enable;
    bit          init_done;
    bit          bist_running;
    bit          bist_done;
    logic [17:0] bist_fail;
    logic [31:0] tbl_addr;
    logic [31:0] tbl_lo;
    logic [31:0] tbl_hi;
    logic [31:0] tbl_lo_mask;
    logic [31:0] tbl_hi_mask;
    int          ecc_low;
    int          ecc_high;
    int          stray_count;

    // Traffic
    int             accepted;
    vcq_ref_command issue_list [MAX_QUEUES][$];
    vcq_ref_command sync_list  [MAX_QUEUES][$];
    vcq_ref_command reject_list[$];
    vcq_ref_command tag_owner  [TAGS];
    vcq_ref_command last_sync  [MAX_QUEUES];

    // Accounting
    int accepted_count  [MAX_QUEUES] = '{default: 0};
    int issued_count    [MAX_QUEUES] = '{default: 0};
    int other_count     [MAX_QUEUES] = '{default: 0};
    int completed_count [MAX_QUEUES] = '{default: 0};
    int rejected_count  = 0;
    int dropped_count   = 0;
    int lost_count      = 0;
    int issued_total    = 0;
    int synced_total    = 0;
    int completed_total = 0;
    int stray_seen      = 0;
    int corrected_seen  = 0;
    int window_commands = 0;
    int window_new      = 0;

    // Table write in flight
    bit            window_open;
    int            window_kind;
    int            window_sel;
    int            window_index;
    logic [31:0]   window_lo;
    logic [31:0]   window_hi;
    bit            window_raw;
    vcq_ref_switch window_switch;

    // Failures
    int    failures;
    int    printed;
    string run_name;

    function new(int queue_count);
      queues   = queue_count;
      failures = 0;
      printed  = 0;
      accepted = 0;
      core_reset();
    endfunction

    function void fail(string message);
      failures++;
      if (printed < 40) begin
        $display("BENCH FAIL %0t ps: %s", $time, message);
        printed++;
      end
      if (printed == 40) begin
        $display("BENCH FAIL further failures not printed");
        printed++;
      end
    endfunction

    function void note(string message);
      $display("[%0t ps] %s", $time, message);
    endfunction

    // ==============================================================
    // Reset and memory test
    // ==============================================================

    // Everything in the unit is lost, and the tables read zero
    function void core_reset();
      for (int i = 0; i < VSID_ENTRIES; i++)
        vsid_map[i] = 32'd0;
      for (int i = 0; i < VASID_ENTRIES; i++)
        vasid_map[i] = 32'd0;
      for (int q = 0; q < MAX_QUEUES; q++) begin
        owner_lo[q]       = 32'd0;
        owner_hi[q]       = 32'd0;
        progress_code[q]  = 4'd0;
        progress_index[q] = 16'd0;
        credit[q]         = 16;
        weight[q]         = 1;
        stop[q]           = 1'b0;
        qindex[q]         = 16'd0;
        qindex_known[q]   = 1'b1;
        qcfg_known[q]     = 1'b1;
      end
      enable       = 1'b0;
      init_done    = 1'b0;
      bist_running = 1'b0;
      bist_done    = 1'b0;
      bist_fail    = 18'd0;
      tbl_addr     = 32'd0;
      tbl_lo       = 32'd0;
      tbl_hi       = 32'd0;
      tbl_lo_mask  = 32'hFFFF_FFFF;
      tbl_hi_mask  = 32'hFFFF_FFFF;
      ecc_low      = 0;
      ecc_high     = 0;
      stray_count  = 0;
      window_open  = 1'b0;
      lose_traffic();
    endfunction

    function void lose_traffic();
      for (int q = 0; q < MAX_QUEUES; q++) begin
        lost_count     += issue_list[q].size() + sync_list[q].size();
        other_count[q] += issue_list[q].size();
        issue_list[q].delete();
        sync_list[q].delete();
        last_sync[q] = null;
      end
      lost_count += reject_list.size();
      reject_list.delete();
      for (int t = 0; t < TAGS; t++)
        tag_owner[t] = null;
    endfunction

    function void memory_test_start();
      enable       = 1'b0;
      bist_running = 1'b1;
      bist_done    = 1'b0;
      bist_fail    = 18'd0;
    endfunction

    // March C- leaves every word zero. Queue configuration and the
    // command index are not promised to survive, so they are unknown
    // until written again.
    function void memory_test_end();
      for (int i = 0; i < VSID_ENTRIES; i++)
        vsid_map[i] = 32'd0;
      for (int i = 0; i < VASID_ENTRIES; i++)
        vasid_map[i] = 32'd0;
      for (int q = 0; q < MAX_QUEUES; q++) begin
        owner_lo[q]       = 32'd0;
        owner_hi[q]       = 32'd0;
        progress_code[q]  = 4'd0;
        progress_index[q] = 16'd0;
        qindex_known[q]   = 1'b0;
        qcfg_known[q]     = 1'b0;
      end
      bist_running = 1'b0;
      bist_done    = 1'b1;
    endfunction

    // ==============================================================
    // Translation
    // ==============================================================

    // Verdict of the rewrite stage on the present tables
    function void evaluate(logic [127:0] cmd, int q, output int outcome,
                           output logic [3:0] code, output logic [127:0] issued,
                           output int ecc, output bit lookup);
      logic [31:0]  lo;
      logic [31:0]  hi;
      logic [15:0]  vmid;
      int           ssz;
      int           sbs;
      int           abs;
      int           asz;
      int           kind;
      int           vsid;
      int           vasid;
      int           index;
      logic [25:0]  entry;
      outcome = OUT_ISSUE;
      code    = ERR_NONE;
      issued  = 128'd0;
      ecc     = ECC_CLEAN;
      lookup  = 1'b0;

      if (q >= queues) begin
        outcome = OUT_REJECT;
        code    = ERR_QUEUE_RANGE;
        return;
      end
      lo   = owner_lo[q];
      hi   = owner_hi[q];
      vmid = lo[15:0];
      ssz  = int'(lo[27:16]);
      sbs  = int'(hi[10:0]);
      abs  = int'(hi[20:11]);
      asz  = int'(hi[31:21]);
      kind = vcq_ref_code::opcode_kind(cmd[7:0]);

      // Lookup that the unit would make, with its result
      vsid  = int'(cmd[31:12]);
      vasid = int'(cmd[47:32]);
      entry = 26'd0;
      if (kind == ID_SID && vsid < ssz) begin
        index  = (sbs + vsid) % VSID_ENTRIES;
        ecc    = vcq_ref_code::decode(vsid_map[index], entry);
        lookup = 1'b1;
      end
      if (kind == ID_ASID && vasid < asz) begin
        index  = (abs + vasid) % VASID_ENTRIES;
        ecc    = vcq_ref_code::decode(vasid_map[index], entry);
        lookup = 1'b1;
      end

      if (stop[q]) begin
        outcome = OUT_DROP;
        return;
      end

      if (!lo[31])
        code = ERR_OWNER_INVALID;
      else if (kind == ID_ILLEGAL)
        code = ERR_ILLEGAL_OP;
      else if (kind == ID_SID && vsid >= ssz)
        code = ERR_SID_RANGE;
      else if (kind == ID_ASID && vasid >= asz)
        code = ERR_ASID_RANGE;
      else if (kind == ID_SID && ecc == ECC_FATAL)
        code = ERR_SID_ECC;
      else if (kind == ID_ASID && ecc == ECC_FATAL)
        code = ERR_ASID_ECC;
      else if (kind == ID_SID && !entry[20])
        code = ERR_SID_UNMAPPED;
      else if (kind == ID_ASID && !entry[16])
        code = ERR_ASID_UNMAPPED;
      if (code != ERR_NONE) begin
        outcome = OUT_REJECT;
        return;
      end

      if (kind == ID_SYNC) begin
        outcome = OUT_SYNC;
        return;
      end

      issued          = cmd;
      issued[11:8]    = 4'd0;
      issued[63:48]   = vmid;
      issued[31:12]   = 20'd0;
      issued[47:32]   = 16'd0;
      if (kind == ID_SID)
        issued[31:12] = entry[19:0];
      if (kind == ID_ASID)
        issued[47:32] = entry[15:0];
    endfunction

    // Applies or undoes the table write in flight; returns the old words
    function void window_apply(output logic [31:0] old_lo, output logic [31:0] old_hi,
                               output bit old_stop);
      old_lo   = 32'd0;
      old_hi   = 32'd0;
      old_stop = 1'b0;
      if (window_kind == 0) begin
        case (window_sel)
          SEL_VSID: begin
            old_lo = vsid_map[window_index % VSID_ENTRIES];
            vsid_map[window_index % VSID_ENTRIES] =
              window_raw ? window_lo : vcq_ref_code::encode(window_lo[25:0]);
          end
          SEL_VASID: begin
            old_lo = vasid_map[window_index % VASID_ENTRIES];
            vasid_map[window_index % VASID_ENTRIES] =
              window_raw ? window_lo : vcq_ref_code::encode(window_lo[25:0]);
          end
          SEL_OWNER: begin
            old_lo = owner_lo[window_index % MAX_QUEUES];
            old_hi = owner_hi[window_index % MAX_QUEUES];
            owner_lo[window_index % MAX_QUEUES] = window_lo;
            owner_hi[window_index % MAX_QUEUES] = window_hi;
          end
          default: ;
        endcase
      end else begin
        old_stop = stop[window_index];
        stop[window_index] = window_lo[31];
      end
    endfunction

    function void window_restore(logic [31:0] old_lo, logic [31:0] old_hi, bit old_stop);
      if (window_kind == 0) begin
        case (window_sel)
          SEL_VSID:  vsid_map[window_index % VSID_ENTRIES]   = old_lo;
          SEL_VASID: vasid_map[window_index % VASID_ENTRIES] = old_lo;
          SEL_OWNER: begin
            owner_lo[window_index % MAX_QUEUES] = old_lo;
            owner_hi[window_index % MAX_QUEUES] = old_hi;
          end
          default: ;
        endcase
      end else begin
        stop[window_index] = old_stop;
      end
    endfunction

    // ==============================================================
    // Ingress
    // ==============================================================

    function vcq_ref_command accept(logic [127:0] cmd, int q, longint cycle);
      vcq_ref_command c;
      int             outcome;
      logic [3:0]     code;
      logic [127:0]   issued;
      int             ecc;
      bit             lookup;
      int             other_outcome;
      logic [3:0]     other_code;
      logic [127:0]   other_issued;
      int             other_ecc;
      bit             other_lookup;
      logic [31:0]    old_lo;
      logic [31:0]    old_hi;
      bit             old_stop;

      c              = new;
      c.number       = accepted++;
      c.cmd          = cmd;
      c.queue        = q;
      c.accept_cycle = cycle;

      evaluate(cmd, q, outcome, code, issued, ecc, lookup);

      // A command accepted while a table write is in flight
      if (window_open) begin
        window_apply(old_lo, old_hi, old_stop);
        evaluate(cmd, q, other_outcome, other_code, other_issued, other_ecc, other_lookup);
        window_restore(old_lo, old_hi, old_stop);
        if (other_outcome != outcome || other_code != code || other_ecc != ecc)
          fail($sformatf("bench: command %s has a different verdict on either side of a table write in flight (%s/%0h against %s/%0h)",
                         c.describe(), vcq_ref_code::outcome_name(outcome), code,
                         vcq_ref_code::outcome_name(other_outcome), other_code));
        if (other_issued != issued) begin
          window_commands++;
          c.has_other    = 1'b1;
          c.other_cmd    = other_issued;
          c.switch_point = window_switch;
        end
      end

      c.outcome   = outcome;
      c.code      = code;
      c.issue_cmd = issued;
      c.ecc       = ecc;

      if (q < queues) begin
        c.index = int'(qindex[q]);
        qindex[q]++;
        accepted_count[q]++;
        if (outcome != OUT_ISSUE)
          other_count[q]++;
      end

      // Corrections are counted on a lookup. A dropped or rejected
      // command may or may not have made its lookup, so it only widens
      // the expected range.
      if (ecc == ECC_CORRECTED && lookup) begin
        if (outcome == OUT_ISSUE || (outcome == OUT_REJECT && (code == ERR_SID_UNMAPPED || code == ERR_ASID_UNMAPPED))) begin
          ecc_low  = (ecc_low < 16'hFFFF) ? ecc_low + 1 : ecc_low;
          ecc_high = (ecc_high < 16'hFFFF) ? ecc_high + 1 : ecc_high;
          corrected_seen++;
        end else begin
          ecc_high = (ecc_high < 16'hFFFF) ? ecc_high + 1 : ecc_high;
        end
      end

      case (outcome)
        OUT_ISSUE: begin
          if (last_sync[q] != null)
            c.gate_sync = last_sync[q].gate_sync;
          issue_list[q].push_back(c);
        end
        OUT_SYNC: begin
          foreach (issue_list[q][i])
            if (!issue_list[q][i].acked)
              c.waits_for.push_back(issue_list[q][i]);
          // The sync's own gate is the sync before it, so that a
          // command after this sync waits for that one's completion
          c.gate_sync = last_sync[q];
          last_sync[q] = c;
          sync_list[q].push_back(c);
          synced_total++;
        end
        OUT_REJECT: begin
          if (q < queues) begin
            stop[q]           = 1'b1;
            progress_code[q]  = code;
            progress_index[q] = 16'(c.index);
          end
          reject_list.push_back(c);
          rejected_count++;
        end
        default:
          dropped_count++;
      endcase
      return c;
    endfunction

    // ==============================================================
    // Issue
    // ==============================================================

    function bit fits(vcq_ref_command c, logic [127:0] cmd);
      return c.issue_cmd == cmd || (c.has_other && c.other_cmd == cmd);
    endfunction

    function int find_head(logic [127:0] cmd);
      for (int q = 0; q < MAX_QUEUES; q++)
        if (issue_list[q].size() > 0)
          if (fits(issue_list[q][0], cmd))
            return q;
      return -1;
    endfunction

    function string locate(logic [127:0] cmd);
      for (int q = 0; q < MAX_QUEUES; q++)
        foreach (issue_list[q][i])
          if (fits(issue_list[q][i], cmd))
            return $sformatf("it is entry %0d of queue %0d, behind %s", i, q,
                             issue_list[q][0].describe());
      return "it matches no accepted command";
    endfunction

    // A command is offered on iss_valid; tag allocated at an earlier edge
    function void offer(logic [127:0] cmd, int tag, longint cycle);
      int             q;
      vcq_ref_command c;
      q = find_head(cmd);
      if (q < 0) begin
        fail($sformatf("iss_valid offers cmd 0x%032h tag %0d that is no queue's next command; %s",
                       cmd, tag, locate(cmd)));
        return;
      end
      c = issue_list[q][0];
      if (c.offered)
        return;
      if (tag_owner[tag] != null)
        fail($sformatf("tag %0d offered with %s while still outstanding for %s",
                       tag, c.describe(), tag_owner[tag].describe()));
      if (c.gate_sync != null && !c.gate_sync.completed)
        fail($sformatf("%s offered before the completion of sync %s, although a sync between them had to wait for it",
                       c.describe(), c.gate_sync.describe()));
      c.offered     = 1'b1;
      c.offer_cycle = cycle;
      c.tag         = tag;
      tag_owner[tag] = c;
      narrow_switch(c, cmd);
    endfunction

    function void narrow_switch(vcq_ref_command c, logic [127:0] cmd);
      if (!c.has_other)
        return;
      if (cmd == c.issue_cmd && cmd != c.other_cmd) begin
        if (c.switch_point.first <= c.number)
          c.switch_point.first = c.number + 1;
      end else if (cmd == c.other_cmd) begin
        window_new++;
        if (c.switch_point.last > c.number)
          c.switch_point.last = c.number;
      end
      if (c.switch_point.first > c.switch_point.last)
        fail($sformatf("%s saw the %s entry, out of command order with other commands around the same table write",
                       c.describe(), cmd == c.other_cmd ? "new" : "old"));
    endfunction

    // The offered command transfers
    function vcq_ref_command issue(logic [127:0] cmd, int tag, longint cycle);
      int             q;
      vcq_ref_command c;
      q = find_head(cmd);
      if (q < 0)
        return null;
      c = issue_list[q][0];
      if (!c.offered || c.tag != tag) begin
        fail($sformatf("%s transferred with tag %0d that was not the tag offered", c.describe(), tag));
        if (tag_owner[tag] == null)
          tag_owner[tag] = c;
      end
      c.issued      = 1'b1;
      c.issue_cycle = cycle;
      void'(issue_list[q].pop_front());
      issued_count[q]++;
      issued_total++;
      return c;
    endfunction

    // ==============================================================
    // Acknowledgement
    // ==============================================================

    function void ack(int tag, longint cycle);
      vcq_ref_command c;
      c = tag_owner[tag];
      if (c == null) begin
        stray_count = (stray_count < 16'hFFFF) ? stray_count + 1 : stray_count;
        stray_seen++;
        return;
      end
      c.acked     = 1'b1;
      c.ack_cycle = cycle;
      tag_owner[tag] = null;
    endfunction

    function int outstanding();
      int count;
      count = 0;
      for (int t = 0; t < TAGS; t++)
        if (tag_owner[t] != null)
          count++;
      return count;
    endfunction

    // ==============================================================
    // Completion
    // ==============================================================

    function vcq_ref_command complete(logic [63:0] address, logic [31:0] data, longint cycle);
      vcq_ref_command s;
      int             found;
      found = -1;
      for (int q = 0; q < MAX_QUEUES; q++)
        if (sync_list[q].size() > 0)
          if (sync_list[q][0].sync_address() == address && sync_list[q][0].sync_data() == data) begin
            found = q;
            break;
          end
      if (found < 0) begin
        for (int q = 0; q < MAX_QUEUES; q++)
          foreach (sync_list[q][i])
            if (sync_list[q][i].sync_address() == address && sync_list[q][i].sync_data() == data) begin
              fail($sformatf("completion 0x%016h/0x%08h belongs to %s, but sync %s of the same queue has not completed",
                             address, data, sync_list[q][i].describe(), sync_list[q][0].describe()));
              return null;
            end
        fail($sformatf("completion 0x%016h/0x%08h matches no pending sync", address, data));
        return null;
      end
      s = sync_list[found].pop_front();
      foreach (s.waits_for[i])
        if (!s.waits_for[i].acked || s.waits_for[i].ack_cycle >= cycle)
          fail($sformatf("sync %s completed at cycle %0d before %s was acknowledged (%s)",
                         s.describe(), cycle, s.waits_for[i].describe(),
                         s.waits_for[i].issued ? $sformatf("issued at %0d with tag %0d", s.waits_for[i].issue_cycle, s.waits_for[i].tag)
                                           : "not yet issued"));
      if (s.gate_sync != null && !s.gate_sync.completed)
        fail($sformatf("sync %s completed before the earlier sync %s of its queue", s.describe(), s.gate_sync.describe()));
      if (cycle <= s.accept_cycle + 1)
        fail($sformatf("sync %s completed at cycle %0d, too soon after acceptance", s.describe(), cycle));
      s.completed      = 1'b1;
      s.complete_cycle = cycle;
      completed_count[found]++;
      completed_total++;
      return s;
    endfunction

    // ==============================================================
    // Error event
    // ==============================================================

    function vcq_ref_command error_event(int q, logic [3:0] code, longint cycle);
      vcq_ref_command c;
      if (reject_list.size() == 0) begin
        fail($sformatf("err_valid with q %0d code 0x%0h, but no command is due for rejection", q, code));
        return null;
      end
      c = reject_list.pop_front();
      if (c.queue != q || c.code != code)
        fail($sformatf("err_valid with q %0d code 0x%0h, expected q %0d code 0x%0h for %s",
                       q, code, c.queue, c.code, c.describe()));
      if (cycle < c.accept_cycle + 2)
        fail($sformatf("error event for %s at cycle %0d, before the command can reach the rewrite stage", c.describe(), cycle));
      return c;
    endfunction

    // ==============================================================
    // Register port
    // ==============================================================

    function int clamp_credit(int value);
      if (value < 8)
        return 8;
      if (value > 128)
        return 128;
      return value;
    endfunction

    // Table accesses and stop changes take effect at a slot that the
    // bench only knows to lie between request and acknowledge
    function void write_begin(logic [13:0] address, logic [31:0] data);
      int q;
      window_open = 1'b0;
      if (address == REG_TBL_CMD && data[0] && tbl_addr[13:12] != 2'd3) begin
        window_open   = 1'b1;
        window_kind   = 0;
        window_sel    = int'(tbl_addr[13:12]);
        window_index  = int'(tbl_addr[10:0]);
        window_lo     = tbl_lo;
        window_hi     = tbl_hi;
        window_raw    = data[1];
      end
      if (address >= REG_QCFG && address < REG_QCFG + 14'h100) begin
        q = int'(address[7:2]);
        if (q < queues) begin
          window_open  = 1'b1;
          window_kind  = 1;
          window_index = q;
          window_lo    = data;
        end
      end
      if (window_open) begin
        window_switch = new(accepted, accepted + 1000000);
      end
    endfunction

    function void write_end(logic [13:0] address, logic [31:0] data);
      int          q;
      logic [31:0] old_lo;
      logic [31:0] old_hi;
      bit          old_stop;
      if (window_open) begin
        // Commands accepted from now on see the new entry
        if (window_switch.last > accepted)
          window_switch.last = accepted;
        window_apply(old_lo, old_hi, old_stop);
        window_open = 1'b0;
      end
      case (address)
        REG_CTRL: begin
          enable = data[0];
          if (data[1])
            memory_test_start();
        end
        REG_ECC_COUNT: begin
          ecc_low  = 0;
          ecc_high = 0;
        end
        REG_STRAY_ACK:
          stray_count = 0;
        REG_TBL_ADDR:
          tbl_addr = data & 32'h0000_37FF;
        REG_TBL_LO: begin
          tbl_lo      = data;
          tbl_lo_mask = 32'hFFFF_FFFF;
        end
        REG_TBL_HI: begin
          tbl_hi      = data;
          tbl_hi_mask = 32'hFFFF_FFFF;
        end
        REG_TBL_CMD:
          if (!data[0])
            table_read(data[1]);
        default: ;
      endcase
      if (address >= REG_QCFG && address < REG_QCFG + 14'h100) begin
        q = int'(address[7:2]);
        if (q < queues) begin
          credit[q]     = clamp_credit(int'(data[7:0]));
          weight[q]     = (data[11:8] == 4'd0) ? 1 : int'(data[11:8]);
          stop[q]       = data[31];
          qcfg_known[q] = 1'b1;
        end
      end
      if (address >= REG_QINDEX && address < REG_QINDEX + 14'h100) begin
        q = int'(address[7:2]);
        if (q < queues) begin
          qindex[q]       = data[15:0];
          qindex_known[q] = 1'b1;
        end
      end
    endfunction

    function void table_read(bit raw);
      int          index;
      logic [25:0] data;
      int          ecc;
      index       = int'(tbl_addr[10:0]);
      tbl_lo_mask = 32'hFFFF_FFFF;
      tbl_hi_mask = 32'h0000_0000;
      case (int'(tbl_addr[13:12]))
        SEL_VSID, SEL_VASID: begin
          logic [31:0] word;
          word = (tbl_addr[13:12] == 2'd0) ? vsid_map[index % VSID_ENTRIES]
                                           : vasid_map[index % VASID_ENTRIES];
          if (raw) begin
            tbl_lo = word;
          end else begin
            ecc    = vcq_ref_code::decode(word, data);
            tbl_lo = {6'd0, data};
            // Whether a register read counts a correction is not stated
            if (ecc == ECC_CORRECTED)
              ecc_high = (ecc_high < 16'hFFFF) ? ecc_high + 1 : ecc_high;
            if (ecc == ECC_FATAL)
              tbl_lo_mask = 32'h0000_0000;
          end
        end
        SEL_OWNER: begin
          tbl_lo      = owner_lo[index % MAX_QUEUES];
          tbl_hi      = owner_hi[index % MAX_QUEUES];
          tbl_hi_mask = 32'hFFFF_FFFF;
          if (index >= queues) begin
            tbl_lo_mask = 32'h0;
            tbl_hi_mask = 32'h0;
          end
        end
        default: begin
          tbl_lo      = {progress_index[index % MAX_QUEUES], 12'd0, progress_code[index % MAX_QUEUES]};
          tbl_hi      = 32'd0;
          tbl_hi_mask = 32'hFFFF_FFFF;
          if (index >= queues) begin
            tbl_lo_mask = 32'h0;
            tbl_hi_mask = 32'h0;
          end
        end
      endcase
    endfunction

    // Expected read data and the bits that can be checked. A quiet
    // unit has no command, tag or sync in it; a quiet queue has no
    // command before the rewrite stage and none in the buffer.
    function void expected_read(logic [13:0] address, bit quiet, bit queue_quiet,
                                output logic [31:0] value, output logic [31:0] mask);
      int q;
      value = 32'd0;
      mask  = 32'hFFFF_FFFF;
      q     = int'(address[7:2]);
      if (address >= REG_QCFG && address < REG_QCFG + 14'h100) begin
        if (q < queues) begin
          value = {stop[q], 19'd0, 4'(weight[q]), 8'(credit[q])};
          if (!qcfg_known[q])
            mask = 32'h0000_0000;
          else if (!queue_settled(q))
            mask[31] = 1'b0;
        end
        return;
      end
      if (address >= REG_QSTAT && address < REG_QSTAT + 14'h100) begin
        if (q < queues) begin
          value = {22'd0, stop[q], 9'd0};
          if (!queue_quiet)
            mask = 32'hFFFF_FC00;
          if (!queue_settled(q) || !qcfg_known[q])
            mask[9] = 1'b0;
        end
        return;
      end
      if (address >= REG_QINDEX && address < REG_QINDEX + 14'h100) begin
        if (q < queues) begin
          value = {16'd0, qindex[q]};
          if (!queue_quiet || !qindex_known[q])
            mask = 32'hFFFF_0000;
        end
        return;
      end
      case (address)
        REG_ID:
          value = BLOCK_ID;
        REG_CTRL:
          value = {30'd0, bist_running, enable};
        REG_STATUS: begin
          value = {16'd0, 8'd0, 5'd0, quiet, bist_running, init_done};
          if (!quiet)
            mask = 32'hFFFF_00FB;
          if (bist_running)
            mask = 32'hFFFF_00F8;
        end
        REG_BIST:
          value = {bist_done, |bist_fail, 12'd0, bist_fail};
        REG_ECC_COUNT:
          value = ecc_low;
        REG_STRAY_ACK:
          value = stray_count;
        REG_REVISION:
          value = REVISION_VALUE;
        REG_TBL_ADDR:
          value = tbl_addr;
        REG_TBL_LO: begin
          value = tbl_lo;
          mask  = tbl_lo_mask;
        end
        REG_TBL_HI: begin
          value = tbl_hi;
          mask  = tbl_hi_mask;
        end
        REG_TBL_CMD:
          mask = 32'd0;
        default: ;
      endcase
    endfunction

    function bit check_read(logic [13:0] address, logic [31:0] data, bit quiet, bit queue_quiet);
      logic [31:0] value;
      logic [31:0] mask;
      expected_read(address, quiet, queue_quiet, value, mask);
      if (address == REG_ECC_COUNT) begin
        if (data[31:16] != 16'd0 || int'(data[15:0]) < ecc_low || int'(data[15:0]) > ecc_high) begin
          fail($sformatf("ECC_COUNT reads 0x%08h, expected %0d to %0d", data, ecc_low, ecc_high));
          return 1'b0;
        end
        return 1'b1;
      end
      if (((data ^ value) & mask) != 32'd0) begin
        fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                       address, data, value, mask));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // A management reset cut the write short; it may or may not have
    // been performed
    function void write_abort(logic [13:0] address, logic [31:0] data);
      int q;
      if (window_open && window_kind == 0)
        fail($sformatf("bench: table write 0x%08h cut short by a reset", data));
      window_open = 1'b0;
      q = int'(address[7:2]);
      // The larger credit stands for the bounds checked at the ports
      if (address >= REG_QCFG && address < REG_QCFG + 14'h100 && q < queues) begin
        qcfg_known[q] = 1'b0;
        if (clamp_credit(int'(data[7:0])) > credit[q])
          credit[q] = clamp_credit(int'(data[7:0]));
      end
      if (address >= REG_QINDEX && address < REG_QINDEX + 14'h100 && q < queues)
        qindex_known[q] = 1'b0;
      if (address == REG_TBL_LO)
        tbl_lo_mask = 32'd0;
      if (address == REG_TBL_HI)
        tbl_hi_mask = 32'd0;
      if (address == REG_ECC_COUNT)
        ecc_low = 0;
      if (address == REG_STRAY_ACK)
        fail("bench: STRAY_ACK write cut short by a reset");
      if (address == REG_TBL_ADDR || address == REG_CTRL)
        fail($sformatf("bench: write of register 0x%04h cut short by a reset", address));
    endfunction

    // ==============================================================
    // Accounting
    // ==============================================================

    // No command of the queue is still waiting for a verdict that
    // the ports will show
    function bit queue_settled(int q);
      foreach (reject_list[i])
        if (reject_list[i].queue == q)
          return 1'b0;
      return 1'b1;
    endfunction

    function bit empty();
      for (int q = 0; q < MAX_QUEUES; q++)
        if (issue_list[q].size() > 0 || sync_list[q].size() > 0)
          return 1'b0;
      if (reject_list.size() > 0)
        return 1'b0;
      return outstanding() == 0;
    endfunction

    // Commands of a queue that the bench knows are still in the unit
    function int held_by_queue(int q);
      int count;
      count = issue_list[q].size();
      foreach (issue_list[q][i])
        if (issue_list[q][i].offered)
          count--;
      return count;
    endfunction

    function void final_check();
      for (int q = 0; q < MAX_QUEUES; q++) begin
        foreach (issue_list[q][i])
          fail($sformatf("never issued: %s", issue_list[q][i].describe()));
        foreach (sync_list[q][i])
          fail($sformatf("sync never completed: %s", sync_list[q][i].describe()));
      end
      foreach (reject_list[i])
        fail($sformatf("no error event for %s (code 0x%0h)", reject_list[i].describe(), reject_list[i].code));
      for (int t = 0; t < TAGS; t++)
        if (tag_owner[t] != null)
          fail($sformatf("tag %0d never acknowledged: %s", t, tag_owner[t].describe()));
    endfunction

  endclass

endpackage
