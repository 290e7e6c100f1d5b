// ==================================================================
// vcq_tb.sv    Self-checking top-level testbench of the VCQ
// ==================================================================

`timescale 1ns/1ps

module vcq_tb;

  import vcq_ref_pkg::*;
  import vcq_bench_pkg::*;

  localparam int QUEUES = 64;

  // ================================================================
  // Ports
  // ================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         mgmt_clk;
  logic         mgmt_rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_cmd;
  logic [5:0]   in_queue;
  logic [63:0]  in_full;
  logic         iss_valid;
  logic         iss_ready;
  logic [127:0] iss_cmd;
  logic [4:0]   iss_tag;
  logic         ack_valid;
  logic [4:0]   ack_tag;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [63:0]  cpl_addr;
  logic [31:0]  cpl_data;
  logic         err_valid;
  logic [5:0]   err_queue;
  logic [3:0]   err_code;
  logic         reg_req;
  logic         reg_write;
  logic [13:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         bist_start;
  logic         bist_done;
  logic         bist_fail;
  logic         test_mode;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  // ================================================================
  // Clocks
  // ================================================================

  real core_period = 1.25;
  real mgmt_period = 10.0;
  bit  clocks_on   = 1'b1;
  bit  core_held   = 1'b0;

  // core_held stops core_clk low after its next falling edge
  initial begin
    core_clk = 1'b0;
    void'($value$plusargs("period_ns=%f", core_period));
    while (clocks_on) begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
      if (!core_clk && core_held)
        wait (!core_held);
    end
  end

  // The management clock starts out of phase with the core clock
  initial begin
    mgmt_clk = 1'b0;
    #3.3;
    while (clocks_on) begin
      #(mgmt_period / 2.0);
      mgmt_clk = ~mgmt_clk;
    end
  end

  // ================================================================
  // Design and partner models
  // ================================================================

  vcq dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_cmd     (in_cmd),
    .in_queue   (in_queue),
    .in_full    (in_full),
    .iss_valid  (iss_valid),
    .iss_ready  (iss_ready),
    .iss_cmd    (iss_cmd),
    .iss_tag    (iss_tag),
    .ack_valid  (ack_valid),
    .ack_tag    (ack_tag),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_addr   (cpl_addr),
    .cpl_data   (cpl_data),
    .err_valid  (err_valid),
    .err_queue  (err_queue),
    .err_code   (err_code),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  vcq_tb_fetch #(.QUEUES(QUEUES)) fetch (
    .clk      (core_clk),
    .reset_n  (core_rst_n),
    .in_ready (in_ready),
    .in_full  (in_full),
    .in_valid (in_valid),
    .in_cmd   (in_cmd),
    .in_queue (in_queue)
  );

  vcq_tb_pipeline pipeline (
    .clk       (core_clk),
    .reset_n   (core_rst_n),
    .iss_valid (iss_valid),
    .iss_ready (iss_ready),
    .iss_cmd   (iss_cmd),
    .iss_tag   (iss_tag),
    .ack_valid (ack_valid),
    .ack_tag   (ack_tag)
  );

  vcq_tb_host host (
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // Fabric
  int     cpl_ready_percent = 100;
  bit     cpl_ready_low     = 1'b0;
  longint cpl_low_from      = -1;
  longint cpl_low_to        = -1;

  // ================================================================
  // Run state
  // ================================================================

  vcq_ref_model model;
  vcq_tb_random random;
  string        test        = "";
  string        run_name    = "";
  int           seed        = 1;
  longint       cycle       = 0;
  event         monitored;
  longint       watchdog_ns = 400000;
  bit           finished    = 1'b0;

  initial begin
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    bist_start = 1'b0;
    test_mode  = $test$plusargs("test=testmode");
    scan_en    = 1'b0;
    scan_in    = 24'd0;
    cpl_ready  = 1'b0;
    cycle      = 0;
    model      = new(QUEUES);
  end

  // ================================================================
  // Scoreboard
  // ================================================================

  // Core reset: the logic is in reset from the third edge after
  // core_rst_n falls, through the synchronizer and two more flops, and
  // the ports stay idle until five edges after release, or three in
  // test mode, where the synchronizer is bypassed
  int      reset_edges   = 0;
  int      release_edges = -1;
  bit      reset_applied = 1'b0;
  bit      ports_gated   = 1'b0;
  bit      monitor_on    = 1'b0;
  realtime core_edge_time  = 0.0;
  realtime mgmt_edge_time  = 0.0;
  realtime mgmt_reset_time = -1.0;
  realtime core_reset_time = -1.0;

  // Previous edge
  bit           prev_iss_valid = 1'b0;
  bit           prev_iss_ready = 1'b0;
  logic [127:0] prev_iss_cmd   = 128'd0;
  logic [4:0]   prev_iss_tag   = 5'd0;
  bit           prev_cpl_valid = 1'b0;
  bit           prev_cpl_ready = 1'b0;
  logic [63:0]  prev_cpl_addr  = 64'd0;
  logic [31:0]  prev_cpl_data  = 32'd0;

  // Observations for the runs
  longint         last_accept_cycle   = 0;
  longint         last_activity_cycle = 0;
  longint         last_accept_by_queue [QUEUES] = '{default: 0};
  vcq_ref_command last_accepted;
  vcq_ref_command last_error;
  int             error_events      = 0;
  bit             latency_on        = 1'b0;
  int             latency_max       = 0;
  int             latency_min       = 1000;
  int             error_latency_max = 0;
  int             sync_latency_max  = 0;
  bit             log_issues        = 1'b0;
  int             issue_log [$];
  vcq_ref_command completion_log [$];
  vcq_ref_command accepted_by_address [logic [63:0]];
  bit             over_credit [QUEUES] = '{default: 1'b0};
  bit             over_buffer          = 1'b0;
  int             in_unit_peak         = 0;
  bit             in_ready_must_be_low = 1'b0;
  longint         in_ready_low_since   = -1;
  longint         in_ready_low_longest = 0;

  function void fail(string message);
    model.fail(message);
  endfunction

  // First edge after a core reset release at which the logic runs
  function int run_edge();
    return test_mode ? 3 : 5;
  endfunction

  always @(negedge core_rst_n) begin
    core_reset_time = $realtime;
    reset_edges   = 0;
    release_edges = -1;
    reset_applied = 1'b0;
  end

  always @(posedge core_rst_n) begin
    release_edges = 0;
    since_release = 0;
    if (reset_edges < 3 && monitor_on)
      fail($sformatf("bench: core reset pulse of %0d edges is too short", reset_edges));
  end

  always @(posedge core_clk) begin
    vcq_ref_command c;
    int             total;
    cycle++;
    core_edge_time = $realtime;

    // Reset window
    if (reset_edges >= 0 && release_edges < 0)
      reset_edges++;
    if (release_edges >= 0)
      release_edges++;
    if (reset_edges >= 3 && !reset_applied) begin
      reset_applied = 1'b1;
      ports_gated   = 1'b1;
      monitor_on    = 1'b1;
      model.core_reset();
      flags_reset();
      queues_up = 0;
      prev_iss_valid = 1'b0;
      prev_cpl_valid = 1'b0;
    end
    if (release_edges > run_edge()) begin
      if (monitor_on && in_full[QUEUES-1:0] !== '0)
        fail($sformatf("in_full 0x%016h at cycle %0d, edge %0d after the core reset was released, when every flag must have fallen with the logic running and no command held (test_mode %b)",
                       in_full, cycle, release_edges - 1, test_mode));
      ports_gated   = 1'b0;
      reset_edges   = -1;
      release_edges = -1;
    end

    if (ports_gated) begin
      if (in_ready !== 1'b0 || iss_valid !== 1'b0 || cpl_valid !== 1'b0 || err_valid !== 1'b0)
        fail($sformatf("port handshake during core reset at cycle %0d: in_ready %b iss_valid %b cpl_valid %b err_valid %b",
                       cycle, in_ready, iss_valid, cpl_valid, err_valid));
    end else if (monitor_on) begin

      // Payload held until transfer
      if (prev_iss_valid && !prev_iss_ready) begin
        if (!iss_valid)
          fail($sformatf("iss_valid fell at cycle %0d before cmd 0x%032h tag %0d transferred", cycle, prev_iss_cmd, prev_iss_tag));
        else if (iss_cmd != prev_iss_cmd || iss_tag != prev_iss_tag)
          fail($sformatf("iss payload changed at cycle %0d while waiting: 0x%032h tag %0d became 0x%032h tag %0d",
                         cycle, prev_iss_cmd, prev_iss_tag, iss_cmd, iss_tag));
      end
      if (prev_cpl_valid && !prev_cpl_ready) begin
        if (!cpl_valid)
          fail($sformatf("cpl_valid fell at cycle %0d before 0x%016h/0x%08h transferred", cycle, prev_cpl_addr, prev_cpl_data));
        else if (cpl_addr != prev_cpl_addr || cpl_data != prev_cpl_data)
          fail($sformatf("cpl payload changed at cycle %0d while waiting", cycle));
      end

      // Ingress
      if (in_valid && in_ready) begin
        c = model.accept(in_cmd, int'(in_queue), cycle);
        if (c.outcome == OUT_DROP)
          drop_list.push_back(c);
        last_accepted     = c;
        accepted_by_address[c.cmd[127:64]] = c;
        last_accept_cycle = cycle;
        last_accept_by_queue[in_queue] = cycle;
        last_activity_cycle = cycle;
      end
      if (in_ready_must_be_low && in_ready)
        fail($sformatf("in_ready high at cycle %0d while the unit must hold its ingress", cycle));
      if (in_ready) begin
        in_ready_low_since = -1;
      end else begin
        if (in_ready_low_since < 0)
          in_ready_low_since = cycle;
        if (cycle - in_ready_low_since > in_ready_low_longest)
          in_ready_low_longest = cycle - in_ready_low_since;
      end

      // Offer, acknowledgement, transfer
      if (iss_valid && !(prev_iss_valid && !prev_iss_ready))
        model.offer(iss_cmd, int'(iss_tag), cycle);
      if (ack_valid)
        model.ack(int'(ack_tag), cycle);
      if (iss_valid && iss_ready) begin
        c = model.issue(iss_cmd, int'(iss_tag), cycle);
        last_activity_cycle = cycle;
        if (c != null) begin
          retire(c);
          if (log_issues)
            issue_log.push_back(c.queue);
          if (latency_on) begin
            int latency;
            latency = int'(cycle - c.accept_cycle);
            if (latency > latency_max)
              latency_max = latency;
            if (latency < latency_min)
              latency_min = latency;
          end
        end
      end

      if (scenario_log)
        cpl_seen[cycle] = cpl_valid;

      // Completion
      if (cpl_valid && cpl_ready) begin
        c = model.complete(cpl_addr, cpl_data, cycle);
        last_activity_cycle = cycle;
        if (c != null) begin
          retire(c);
          completion_log.push_back(c);
          if (latency_on && int'(cycle - c.accept_cycle) > sync_latency_max)
            sync_latency_max = int'(cycle - c.accept_cycle);
        end
      end

      // Error event
      if (err_valid) begin
        c = model.error_event(int'(err_queue), err_code, cycle);
        last_activity_cycle = cycle;
        error_events++;
        if (c != null) begin
          retire(c);
          last_error = c;
          if (latency_on && int'(cycle - c.accept_cycle) > error_latency_max)
            error_latency_max = int'(cycle - c.accept_cycle);
        end
      end

      // Credit and buffer bounds seen from the ports
      begin
        total = 0;
        for (int q = 0; q < QUEUES; q++) begin
          int held;
          held = model.accepted_count[q] - model.issued_count[q] - model.other_count[q];
          total += held;
          if (held > model.credit[q] + 4 && !over_credit[q])
            fail($sformatf("queue %0d holds at least %0d accepted commands not yet issued at cycle %0d, above its credit %0d plus the intake, skid, issue and issue skid registers (iss_valid %b iss_ready %b)",
                           q, held, cycle, model.credit[q], iss_valid, iss_ready));
          over_credit[q] = held > model.credit[q] + 4;
        end
        if (total > in_unit_peak)
          in_unit_peak = total;
        if (total > BUFFER_ENTRIES + 4 && !over_buffer)
          fail($sformatf("at least %0d accepted commands not yet issued at cycle %0d, above the %0d buffer entries and the intake, skid, issue and issue skid registers (iss_valid %b iss_ready %b)",
                         total, cycle, BUFFER_ENTRIES, iss_valid, iss_ready));
        over_buffer = total > BUFFER_ENTRIES + 4;
      end
    end

    check_flags();
    trace_edge();

    prev_iss_valid = iss_valid && monitor_on && !ports_gated;
    prev_iss_ready = iss_ready;
    prev_iss_cmd   = iss_cmd;
    prev_iss_tag   = iss_tag;
    prev_cpl_valid = cpl_valid && monitor_on && !ports_gated;
    prev_cpl_ready = cpl_ready;
    prev_cpl_addr  = cpl_addr;
    prev_cpl_data  = cpl_data;

    -> monitored;
  end

  // ================================================================
  // Credit flags and the intake stall
  // ================================================================

  // Commands known from the ports to have left the buffer: issued,
  // completed as a sync, rejected with an event, or dropped ahead of a
  // later command seen at a port. Drops show at no port, but the
  // pipeline up to the rewrite stage keeps acceptance order.
  int             left_count [QUEUES] = '{default: 0};
  vcq_ref_command drop_list [$];

  // Bounds on the commands of each queue that in_full counts, taken
  // after an edge for the flag set at that edge; -1 leaves a queue out
  int     flag_low    [QUEUES];
  int     flag_high   [QUEUES];
  int     flag_credit [QUEUES] = '{default: -1};
  bit     flag_wrong_low  [QUEUES] = '{default: 1'b0};
  bit     flag_wrong_high [QUEUES] = '{default: 1'b0};
  bit     flag_wrong_init = 1'b0;
  int     since_release   = -1;
  longint flag_checks     = 0;
  longint flag_high_due   = 0;
  longint flag_low_due    = 0;

  // Upper bound on all commands in the unit over the last three edges
  int     unit_bound [3] = '{default: 0};
  bit     stall_seen     = 1'b0;
  longint stall_watched  = 0;

  // Register write in flight, for the table slot and the credit limits
  bit          access_open    = 1'b0;
  bit          access_write   = 1'b0;
  logic [13:0] access_address = 14'd0;

  function void retire(vcq_ref_command c);
    if (c.queue < QUEUES)
      left_count[c.queue]++;
    while (drop_list.size() > 0 && drop_list[0].number < c.number) begin
      if (drop_list[0].queue < QUEUES)
        left_count[drop_list[0].queue]++;
      void'(drop_list.pop_front());
    end
  endfunction

  function void flags_reset();
    for (int q = 0; q < QUEUES; q++) begin
      left_count[q]  = model.accepted_count[q];
      flag_credit[q] = -1;
    end
    drop_list.delete();
    unit_bound = '{default: 0};
  endfunction

  function bit credit_written(int q);
    return access_open && access_write && access_address == REG_QCFG + 14'(4 * q);
  endfunction

  function void check_flags();
    bit          accepted_now;
    int          total;
    logic [63:0] new_low;
    logic [63:0] new_high;
    int          first_low;
    int          first_high;

    accepted_now = monitor_on && !ports_gated && in_valid && in_ready;

    // Core reset: every flag high. During the initialization the flags
    // follow the credit rule and in_ready holds the commands back.
    if (since_release >= 0)
      since_release++;
    if (since_release > 256)
      since_release = -1;
    if (monitor_on && ports_gated) begin
      if (in_full !== 64'hFFFF_FFFF_FFFF_FFFF && !flag_wrong_init)
        fail($sformatf("in_full 0x%016h at cycle %0d, %s, when every flag must be high",
                       in_full, cycle, ports_gated && release_edges < 0 ? "with the core reset asserted"
                                       : $sformatf("%0d cycles after the core reset was released", since_release)));
      flag_wrong_init = in_full !== 64'hFFFF_FFFF_FFFF_FFFF;
    end else begin
      flag_wrong_init = 1'b0;
    end

    // Flags set at the previous edge against its bounds, one report per
    // edge for the queues that go wrong at it
    new_low  = 64'd0;
    new_high = 64'd0;
    for (int q = 0; q < QUEUES; q++) begin
      bit must_high;
      bit must_low;
      must_high = 1'b0;
      must_low  = 1'b0;
      if (flag_credit[q] >= 0 && flag_credit[q] == model.credit[q] && !credit_written(q)) begin
        flag_checks++;
        must_high = flag_credit[q] - flag_low[q] < 5;
        must_low  = flag_credit[q] - flag_high[q] >= 5;
        if (must_high)
          flag_high_due++;
        if (must_low)
          flag_low_due++;
        if (must_high && !in_full[q] && !flag_wrong_low[q]) begin
          if (new_low == 64'd0)
            first_low = q;
          new_low[q] = 1'b1;
        end
        if (must_low && in_full[q] && !flag_wrong_high[q]) begin
          if (new_high == 64'd0)
            first_high = q;
          new_high[q] = 1'b1;
        end
      end
      flag_wrong_low[q]  = must_high && !in_full[q];
      flag_wrong_high[q] = must_low && in_full[q];
    end
    if (new_low != 64'd0)
      fail($sformatf("in_full[%0d] low at cycle %0d although the queue held at least %0d commands against its credit %0d at the edge that set it (queues 0x%016h)",
                     first_low, cycle, flag_low[first_low], flag_credit[first_low], new_low));
    if (new_high != 64'd0)
      fail($sformatf("in_full[%0d] high at cycle %0d although the queue held at most %0d commands against its credit %0d at the edge that set it (queues 0x%016h)",
                     first_high, cycle, flag_high[first_high], flag_credit[first_high], new_high));

    // Bounds for the flags set at this edge, which do not count the
    // command accepted at it. The issue register and its skid hold at
    // most two commands that have left the buffer unseen. A sync stays
    // in the buffer while the sync before it in its queue is pending.
    total = 0;
    for (int q = 0; q < QUEUES; q++) begin
      int held;
      int waiting;
      held = model.accepted_count[q] - left_count[q];
      total += held;
      if (accepted_now && int'(in_queue) == q)
        held--;
      waiting = 0;
      foreach (model.issue_list[q][i])
        if (model.issue_list[q][i].accept_cycle < cycle)
          waiting++;
      waiting = waiting > 2 ? waiting - 2 : 0;
      foreach (model.sync_list[q][i]) begin
        vcq_ref_command s;
        s = model.sync_list[q][i];
        if (s.accept_cycle < cycle && s.gate_sync != null && !(s.gate_sync.completed && s.gate_sync.complete_cycle < cycle))
          waiting++;
      end
      flag_low[q]  = waiting;
      flag_high[q] = held;
      flag_credit[q] = -1;
      if (monitor_on && !ports_gated && reset_edges < 0 && core_rst_n && since_release < 0
          && model.init_done && !model.bist_running && model.qcfg_known[q] && !credit_written(q))
        flag_credit[q] = model.credit[q];
    end
    unit_bound[2] = unit_bound[1];
    unit_bound[1] = unit_bound[0];
    unit_bound[0] = total;

    // Intake stall while every queue keeps to the turn rule
    if (monitor_on && !ports_gated && reset_edges < 0 && core_rst_n && model.init_done && model.enable
        && !model.bist_running && !fetch.ignore_full
        && !(access_open && access_write && (access_address == REG_TBL_CMD || access_address == REG_CTRL))
        && unit_bound[0] < BUFFER_ENTRIES && unit_bound[1] < BUFFER_ENTRIES && unit_bound[2] < BUFFER_ENTRIES) begin
      stall_watched++;
      if (!in_ready && !stall_seen)
        fail($sformatf("in_ready low at cycle %0d with the unit enabled, at most %0d commands in it and no table access or memory test pending; the fetch engine keeps to the turn rule (offer of queue %0d: %b, in_full[%0d] %b)",
                       cycle, unit_bound[0], fetch.offer_queue, in_valid, fetch.offer_queue, in_full[fetch.offer_queue]));
      stall_seen = !in_ready;
    end else begin
      stall_seen = 1'b0;
    end
  endfunction

  always @(negedge core_clk)
    cpl_ready = !cpl_ready_low && !(cycle + 1 >= cpl_low_from && cycle + 1 <= cpl_low_to)
                && random.chance(cpl_ready_percent);

  // Core-domain outputs change only at a core_clk edge
  always @(in_ready or iss_valid or iss_cmd or iss_tag or cpl_valid or cpl_addr or cpl_data or
           err_valid or err_queue or err_code or bist_done or bist_fail)
    if (monitor_on && $realtime != core_edge_time)
      fail($sformatf("core-domain output changed at %0.3f ns, between core_clk edges (last edge %0.3f ns)",
                     $realtime, core_edge_time));

  // ================================================================
  // Register port monitor
  // ================================================================

  int          mgmt_reset_edges = 0;
  bit          prev_reg_ack     = 1'b0;
  logic [31:0] prev_reg_rdata   = 32'd0;
  bit          request_seen     = 1'b0;
  bit          prev_mgmt_reset  = 1'b0;
  bit          mgmt_reset_seen  = 1'b0;

  always @(negedge mgmt_rst_n)
    mgmt_reset_time = $realtime;

  always @(posedge mgmt_clk) begin
    mgmt_edge_time = $realtime;
    if (!mgmt_rst_n)
      mgmt_reset_edges++;
    else
      mgmt_reset_edges = 0;
    if (monitor_on) begin
      if (mgmt_reset_edges >= 3 && reg_ack !== 1'b0)
        fail("reg_ack high during a management reset");
      if (reg_ack && !prev_reg_ack && !request_seen && mgmt_rst_n)
        fail("reg_ack rose without a request");
      // Read data is defined once the first management reset has acted,
      // three mgmt_clk edges into it (synchronizer and run stages), so a
      // netlist that powers up with random flop values is not judged
      // before that.
      if (!mgmt_reset_seen)
        ;
      else if (reg_ack && prev_reg_ack && reg_rdata != prev_reg_rdata)
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", prev_reg_rdata, reg_rdata));
      else if (!reg_ack && reg_rdata != prev_reg_rdata && !((!mgmt_rst_n || prev_mgmt_reset) && reg_rdata == 32'd0))
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack stayed low", prev_reg_rdata, reg_rdata));
    end
    if (reg_req)
      request_seen = 1'b1;
    if (!reg_ack && prev_reg_ack)
      request_seen = reg_req;
    if (!mgmt_rst_n)
      request_seen = 1'b0;
    prev_reg_ack    = reg_ack;
    prev_reg_rdata  = reg_rdata;
    prev_mgmt_reset = !mgmt_rst_n;
    if (mgmt_reset_edges >= 3)
      mgmt_reset_seen = 1'b1;
  end

  always @(reg_ack)
    if (monitor_on && $realtime != mgmt_edge_time && $realtime != mgmt_reset_time)
      fail($sformatf("reg_ack changed at %0.3f ns, between mgmt_clk edges", $realtime));

  // ================================================================
  // Watchdog
  // ================================================================

  initial begin
    while (!finished) begin
      #1000;
      if (!finished && $time > watchdog_ns) begin
        fail($sformatf("watchdog: run %s still going at %0d ns", test, watchdog_ns));
        finish_report("watchdog");
      end
    end
  end

  // ================================================================
  // Helpers
  // ================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(monitored);
  endtask

  task automatic wait_mgmt(int count);
    repeat (count) @(posedge mgmt_clk);
  endtask

  function bit unit_quiet();
    return model.empty() && fetch.idle() && pipeline.pending() == 0 && !in_valid
           && cycle - last_accept_cycle > 20 && cycle - last_activity_cycle > 4;
  endfunction

  function bit queue_quiet(int q);
    if (q < 0 || q >= QUEUES)
      return 1'b1;
    return fetch.waiting(q) == 0 && cycle - last_accept_by_queue[q] > 20
           && model.sync_list[q].size() == 0 && model.held_by_queue(q) == 0
           && model.queue_settled(q);
  endfunction

  task automatic wait_quiet(int limit = 20000);
    int waited;
    waited = 0;
    wait_cycles(1);
    while (!unit_quiet()) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("unit not quiet after %0d cycles: %0d tags outstanding, fetch idle %b, %0d acks pending",
                       limit, model.outstanding(), fetch.idle(), pipeline.pending()));
        return;
      end
    end
  endtask

  task automatic wait_until_accepted(int q, int limit = 5000);
    int waited;
    waited = 0;
    while (fetch.waiting(q) > 0) begin
      wait_cycles(1);
      if (++waited > limit) begin
        fail($sformatf("queue %0d commands not accepted after %0d cycles (in_ready %b)", q, limit, in_ready));
        return;
      end
    end
  endtask

  // ================================================================
  // Register access
  // ================================================================

  // One process serves every access in the order asked, so that each
  // sequence is compiled once rather than at every call
  localparam int ACCESS_WRITE = 0;
  localparam int ACCESS_READ  = 1;
  localparam int ACCESS_CHECK = 2;
  localparam int TABLE_WRITE  = 3;
  localparam int TABLE_CHECK  = 4;

  int          request_kind    [$];
  logic [13:0] request_address [$];
  logic [31:0] request_data    [$];
  logic [31:0] request_high    [$];
  int          request_queue   [$];
  logic [31:0] response_data   [int];
  int          tickets     = 0;
  int          served      = 0;

  // A write acknowledged just after a core reset was asserted may have
  // been performed before it, and then cleared, or held and performed
  // after the initialization; its effect is unknown.
  task automatic serve_access(bit write, logic [13:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    bit      aborted;
    realtime start;
    start = $realtime;
    if (write)
      model.write_begin(address, wdata);
    access_write   = write;
    access_address = address;
    access_open    = 1'b1;
    host.access(write, address, wdata, rdata, aborted);
    if (host.timed_out)
      fail($sformatf("register %s 0x%04h got no acknowledge", write ? "write" : "read", address));
    if (write && !aborted && core_reset_time > start && host.ack_time - core_reset_time < 4.0 * mgmt_period)
      aborted = 1'b1;
    if (write && aborted)
      model.write_abort(address, wdata);
    else if (write)
      model.write_end(address, wdata);
    if (write && !aborted && rdata !== 32'd0)
      fail($sformatf("register write 0x%04h acknowledged with reg_rdata 0x%08h, not zero", address, rdata));
    access_open = 1'b0;
  endtask

  task automatic serve_check(logic [13:0] address, int q);
    logic [31:0] data;
    bit          quiet;
    bit          settled;
    @(monitored);
    quiet   = unit_quiet();
    settled = queue_quiet(q);
    serve_access(1'b0, address, 32'd0, data);
    @(monitored);
    quiet   = quiet && unit_quiet();
    settled = settled && queue_quiet(q);
    void'(model.check_read(address, data, quiet, settled));
  endtask

  // A table request packs SEL and INDEX into the address field and RAW
  // into the queue field
  initial begin
    int          kind;
    logic [13:0] address;
    logic [31:0] data;
    logic [31:0] high;
    int          q;
    logic [31:0] rdata;
    forever begin
      wait (request_kind.size() > 0);
      kind    = request_kind.pop_front();
      address = request_address.pop_front();
      data    = request_data.pop_front();
      high    = request_high.pop_front();
      q       = request_queue.pop_front();
      rdata   = 32'd0;
      case (kind)
        ACCESS_WRITE:
          serve_access(1'b1, address, data, rdata);
        ACCESS_READ:
          serve_access(1'b0, address, 32'd0, rdata);
        ACCESS_CHECK:
          serve_check(address, q);
        TABLE_WRITE: begin
          serve_access(1'b1, REG_TBL_ADDR, {18'd0, address}, rdata);
          serve_access(1'b1, REG_TBL_LO, data, rdata);
          if (address[13:12] == 2'(SEL_OWNER))
            serve_access(1'b1, REG_TBL_HI, high, rdata);
          serve_access(1'b1, REG_TBL_CMD, {30'd0, q[0], 1'b1}, rdata);
        end
        default: begin
          serve_access(1'b1, REG_TBL_ADDR, {18'd0, address}, rdata);
          serve_access(1'b1, REG_TBL_CMD, {30'd0, q[0], 1'b0}, rdata);
          serve_check(REG_TBL_LO, -1);
          serve_check(REG_TBL_HI, -1);
        end
      endcase
      response_data[served] = rdata;
      served++;
    end
  end

  task automatic request(int kind, logic [13:0] address, logic [31:0] data, logic [31:0] high, int q,
                         output logic [31:0] rdata);
    int ticket;
    ticket = tickets++;
    request_kind.push_back(kind);
    request_address.push_back(address);
    request_data.push_back(data);
    request_high.push_back(high);
    request_queue.push_back(q);
    wait (served > ticket);
    rdata = response_data[ticket];
    response_data.delete(ticket);
  endtask

  task automatic register_write(logic [13:0] address, logic [31:0] data);
    logic [31:0] unused;
    request(ACCESS_WRITE, address, data, 32'd0, -1, unused);
  endtask

  task automatic register_read(logic [13:0] address, output logic [31:0] data);
    request(ACCESS_READ, address, 32'd0, 32'd0, -1, data);
  endtask

  task automatic reg_check(logic [13:0] address, int q = -1);
    logic [31:0] unused;
    request(ACCESS_CHECK, address, 32'd0, 32'd0, q, unused);
  endtask

  task automatic reg_expect(logic [13:0] address, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    register_read(address, data);
    if (((data ^ value) & mask) != 32'd0)
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, value, mask));
  endtask

  function logic [13:0] table_address(int sel, int index);
    return {2'(sel), 1'b0, 11'(index)};
  endfunction

  task automatic table_write(int sel, int index, logic [31:0] lo, logic [31:0] hi = 32'd0, bit raw = 1'b0);
    logic [31:0] unused;
    request(TABLE_WRITE, table_address(sel, index), lo, hi, int'(raw), unused);
  endtask

  task automatic table_check(int sel, int index, bit raw = 1'b0);
    logic [31:0] unused;
    request(TABLE_CHECK, table_address(sel, index), 32'd0, 32'd0, int'(raw), unused);
  endtask

  task automatic wait_init_done();
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      register_read(REG_STATUS, data);
      polls++;
    end while (!data[0] && polls < 200);
    if (!data[0])
      fail("STATUS.INIT_DONE never set after reset");
    model.init_done = 1'b1;
  endtask

  // ================================================================
  // Configuration
  // ================================================================

  // Queue q uses vSID window group q % 8 and vASID window group q % 4.
  // Slots 0 to 3 of a window are mapped and carry traffic, 4 and 5 are
  // kept for planted errors, 6 and 7 are unmapped. Only the traffic
  // slots and the unmapped vASID slots, which hold a set bit 20, are
  // written. The last group of each map wraps round the end of the map.
  localparam int WINDOW = 8;

  logic [15:0] owner_vmid [QUEUES];
  logic [25:0] vsid_data  [8][WINDOW];
  logic [25:0] vasid_data [4][WINDOW];

  function int group_sbs(int g);
    return (g < 7) ? g * 256 + 100 : 2044;
  endfunction

  function int group_abs(int h);
    return (h < 3) ? h * 256 + 50 : 1020;
  endfunction

  function int vsid_index(int q, int slot);
    return (group_sbs(q % 8) + slot) % VSID_ENTRIES;
  endfunction

  function int vasid_index(int q, int slot);
    return (group_abs(q % 4) + slot) % VASID_ENTRIES;
  endfunction

  function logic [31:0] owner_lo_word(int q, bit valid);
    return {valid, 3'd0, 12'(WINDOW), owner_vmid[q]};
  endfunction

  function logic [31:0] owner_hi_word(int q);
    return {11'(WINDOW), 10'(group_abs(q % 4)), 11'(group_sbs(q % 8))};
  endfunction

  task automatic owner_write(int q, bit valid = 1'b1);
    table_write(SEL_OWNER, q, owner_lo_word(q, valid), owner_hi_word(q));
  endtask

  function void make_tables();
    for (int q = 0; q < QUEUES; q++)
      owner_vmid[q] = 16'h4000 + 16'(q * 16'h0133);
    for (int g = 0; g < 8; g++)
      for (int s = 0; s < WINDOW; s++)
        vsid_data[g][s] = {5'(random.word()), s < 6, 20'(random.word())};
    for (int h = 0; h < 4; h++)
      for (int s = 0; s < WINDOW; s++) begin
        logic [31:0] word;
        word = random.word();
        // Bit 20 set on unmapped entries, where only bit 16 is the flag
        vasid_data[h][s] = {word[25:21], s >= 6 ? 1'b1 : word[20], word[19:17], s < 6, word[15:0]};
      end
  endfunction

  // Loop bounds are variables so that compilers keep the loops rolled
  int vsid_groups  = 8;
  int vasid_groups = 4;
  int traffic_slots = 4;

  task automatic configure(int queues);
    for (int g = 0; g < vsid_groups && g < queues; g++)
      for (int s = 0; s < traffic_slots; s++)
        table_write(SEL_VSID, (group_sbs(g) + s) % VSID_ENTRIES, {6'd0, vsid_data[g][s]});
    for (int h = 0; h < vasid_groups && h < queues; h++)
      for (int s = 0; s < WINDOW; s++)
        if (s < traffic_slots || s >= 6)
          table_write(SEL_VASID, (group_abs(h) + s) % VASID_ENTRIES, {6'd0, vasid_data[h][s]});
    for (int q = 0; q < queues; q++)
      owner_write(q);
  endtask

  // Registers as a core reset leaves them
  task automatic check_reset_values();
    reg_check(REG_ID);
    reg_check(REG_REVISION);
    reg_check(REG_CTRL);
    reg_check(REG_BIST);
    reg_check(REG_ECC_COUNT);
    reg_check(REG_STRAY_ACK);
    reg_check(REG_TBL_ADDR);
    reg_check(REG_TBL_LO);
    reg_check(REG_TBL_HI);
    for (int i = 0; i < 3; i++) begin
      int q;
      q = random.range(0, QUEUES - 1);
      reg_check(REG_QCFG + 14'(4 * q), q);
      reg_check(REG_QSTAT + 14'(4 * q), q);
      reg_check(REG_QINDEX + 14'(4 * q), q);
    end
    table_check(SEL_OWNER, random.range(0, QUEUES - 1));
    table_check(SEL_PROGRESS, random.range(0, QUEUES - 1));
    table_check(SEL_VSID, random.range(0, VSID_ENTRIES - 1), 1'b1);
    table_check(SEL_VASID, random.range(0, VASID_ENTRIES - 1), 1'b1);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b bist_fail %b after a core reset", bist_done, bist_fail));
  endtask

  // Queues with tables and CTRL.EN written since the last core reset
  int queues_up = 0;

  task automatic bring_up(int queues);
    wait_init_done();
    check_reset_values();
    configure(queues);
    register_write(REG_CTRL, 32'd1);
    reg_check(REG_REVISION);
    queues_up = queues;
  endtask

  // ================================================================
  // Commands
  // ================================================================

  logic [7:0] legal_ops [7] = '{OP_CFGI_STE, OP_CFGI_CD, OP_TLBI_NH_ASID, OP_TLBI_NH_VA,
                                OP_TLBI_NH_VAA, OP_TLBI_S12_VMALL, OP_ATC_INV};
  int         serial = 0;

  // Every command carries its queue and a serial number in ADDR, which
  // the unit issues unchanged
  function logic [127:0] make_command(int q, int slot = -1, logic [7:0] op = 8'h00);
    logic [127:0] cmd;
    int           kind;
    if (op == 8'h00)
      op = legal_ops[random.range(0, 6)];
    if (slot < 0)
      slot = random.range(0, 3);
    cmd          = {random.word(), random.word(), random.word(), random.word()};
    cmd[7:0]     = op;
    kind         = vcq_ref_code::opcode_kind(op);
    if (kind == ID_SID)
      cmd[31:12] = 20'(slot);
    if (kind == ID_ASID)
      cmd[47:32] = 16'(slot);
    cmd[127:64]  = {8'(q), 24'(serial++), random.word()};
    return cmd;
  endfunction

  function logic [127:0] make_sync(int q);
    logic [127:0] cmd;
    cmd          = {random.word(), random.word(), random.word(), random.word()};
    cmd[7:0]     = OP_SYNC;
    cmd[127:64]  = {8'(q) | 8'h80, 24'(serial++), random.word()};
    return cmd;
  endfunction

  function logic [63:0] address_of(logic [127:0] cmd);
    return cmd[127:64];
  endfunction

  // Background traffic of every queue in the mask
  bit          background_on = 1'b0;
  bit          background_queue [QUEUES] = '{default: 1'b0};
  int          background_sync_percent = 10;

  always @(monitored)
    if (background_on)
      for (int q = 0; q < QUEUES; q++)
        if (background_queue[q] && fetch.list[q].size() < 4)
          fetch.push(q, random.chance(background_sync_percent) ? make_sync(q) : make_command(q));

  task automatic background(int queues, int except = -1);
    for (int q = 0; q < QUEUES; q++)
      background_queue[q] = q < queues && q != except;
    background_on = 1'b1;
  endtask

  task automatic background_stop();
    background_on = 1'b0;
  endtask

  // ================================================================
  // Restart of a stopped queue
  // ================================================================

  task automatic restart_queue(int q, int next_index);
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      wait_mgmt(2);
      register_read(REG_QSTAT + 14'(4 * q), data);
      polls++;
    end while (data[7:0] != 8'd0 && polls < 100);
    if (data[7:0] != 8'd0)
      fail($sformatf("QSTAT[%0d].OCCUPANCY stays %0d", q, data[7:0]));
    if (!data[9])
      fail($sformatf("QSTAT[%0d].STOPPED clear after a rejection", q));
    reg_check(REG_QCFG + 14'(4 * q), q);
    reg_check(REG_QINDEX + 14'(4 * q), q);
    table_check(SEL_PROGRESS, q);
    register_write(REG_QINDEX + 14'(4 * q), 32'(next_index));
    register_write(REG_QCFG + 14'(4 * q), {1'b0, 19'd0, 4'(model.weight[q]), 8'(model.credit[q])});
    reg_check(REG_QSTAT + 14'(4 * q), q);
  endtask

  // ================================================================
  // Reports
  // ================================================================

  function void figure(string name, string value);
    $display("FIGURE %s %s", name, value);
  endfunction

  task automatic finish_run(string summary);
    background_stop();
    wait_quiet();
    if (unit_quiet()) begin
      reg_check(REG_STATUS);
      reg_check(REG_STRAY_ACK);
      reg_check(REG_ECC_COUNT);
    end
    model.final_check();
    $display("SUMMARY %s: %s", test, summary);
    $display("SUMMARY %s: in_full checked in %0d queue-cycles, high required in %0d and low in %0d; intake stall watched in %0d cycles",
             test, flag_checks, flag_high_due, flag_low_due, stall_watched);
    $display("SUMMARY %s: %0d accepted, %0d issued, %0d syncs completed, %0d rejected, %0d dropped, %0d lost at resets, %0d stray acks, %0d corrected lookups, %0d cycles",
             test, model.accepted, model.issued_total, model.completed_total, model.rejected_count,
             model.dropped_count, model.lost_count, model.stray_seen, model.corrected_seen, cycle);
    if (parts_left.size() == 0)
      finish_report("end");
  endtask

  function void finish_report(string how);
    finished = 1'b1;
    if (model.failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures in run %s (%s)", test, model.failures, run_name, how);
    $finish;
  endfunction

  // ================================================================
  // Runs
  // ================================================================

  // ----------------------------------------------------------------
  // Workload: all queues, bursts of four, measured throughput
  // ----------------------------------------------------------------

  // The window opens and closes at edges where every accepted sync has
  // completed, so the syncs retired inside it are known exactly. A
  // command retires at its issue, a sync at its hand-off.
  task automatic run_workload();
    int     rounds;
    int     commands;
    longint start;
    longint window_start;
    longint window_end;
    int     issued_start;
    int     synced_start;
    int     issued_end;
    int     synced_end;
    int     waited;
    real    rate;

    watchdog_ns = 150000;
    bring_up(QUEUES);
    pipeline.delay_min     = 8;
    pipeline.delay_max     = 20;
    pipeline.ready_percent = 100;
    cpl_ready_percent      = 85;

    rounds   = 18;
    commands = 0;
    for (int r = 0; r < rounds; r++)
      for (int q = 0; q < QUEUES; q++)
        for (int k = 0; k < 4; k++) begin
          fetch.push(q, (r % 3 == 2 && k == 3) ? make_sync(q) : make_command(q));
          commands++;
        end

    while (fetch.accepted == 0)
      wait_cycles(1);
    start = cycle;

    // Window
    while (!(cycle >= start + 300 && model.synced_total == model.completed_total))
      wait_cycles(1);
    window_start = cycle;
    issued_start = model.issued_total;
    synced_start = model.synced_total;
    in_ready_low_longest = 0;
    waited = 0;
    while (!(cycle >= window_start + 2500 && model.synced_total == model.completed_total)) begin
      wait_cycles(1);
      if (++waited > 6000) begin
        fail("workload: no edge with every sync complete in 3500 cycles after the window's nominal end");
        break;
      end
    end
    window_end = cycle;
    issued_end = model.issued_total;
    synced_end = model.synced_total;
    if (fetch.idle())
      fail("workload: the fetch engine ran dry inside the window");
    rate = real'((issued_end - issued_start) + (synced_end - synced_start)) / real'(window_end - window_start);

    // Tail with a busier invalidation pipeline
    pipeline.ready_percent = 90;
    while (!fetch.idle())
      wait_cycles(1);

    figure("cmds_per_cycle", $sformatf("%0.3f", rate));
    $display("workload window: cycles %0d to %0d, %0d issued and %0d syncs retired, longest in_ready low %0d cycles",
             window_start, window_end, issued_end - issued_start, synced_end - synced_start, in_ready_low_longest);
    finish_run($sformatf("%0d queues, %0d commands in bursts of four with a sync in every third round, acks 8 to 20 cycles, cpl_ready 85%%, iss_ready high in the window and 90%% after; %0.3f commands per cycle over cycles %0d to %0d",
                         QUEUES, commands, rate, window_start, window_end));
  endtask

  // ----------------------------------------------------------------
  // Latency: single commands into an idle unit
  // ----------------------------------------------------------------

  task automatic run_latency();
    int commands = 0;
    int syncs    = 0;
    int rejects  = 0;

    watchdog_ns = 100000;
    bring_up(8);
    pipeline.delay_min = 8;
    pipeline.delay_max = 12;
    latency_on = 1'b1;

    for (int i = 0; i < 60; i++) begin
      int q;
      int kind;
      wait_quiet();
      wait_cycles(random.range(0, 5));
      kind = i % 10;
      q    = i % 7;
      if (kind < 7) begin
        fetch.push(q, make_command(q, -1, legal_ops[(i / 10 + kind) % 7]));
        commands++;
      end else if (kind == 7) begin
        fetch.push(q, make_sync(q));
        syncs++;
      end else if (kind == 8) begin
        logic [127:0] bad;
        bad      = make_command(7);
        bad[7:0] = 8'h07 + 8'(i);
        fetch.push(7, bad);
        rejects++;
        wait_quiet();
        register_write(REG_QCFG + 14'(4 * 7), {1'b0, 19'd0, 4'd1, 8'd16});
      end else begin
        fetch.push(q, make_command(q, random.range(0, 3), OP_ATC_INV));
        commands++;
      end
    end
    wait_quiet();
    latency_on = 1'b0;

    figure("uncontended_latency_cycles", $sformatf("%0d", latency_max));
    if (latency_max > 8)
      fail($sformatf("ingress-to-issue latency %0d cycles in an idle unit, above 8", latency_max));
    if (error_latency_max > 6)
      fail($sformatf("error event %0d cycles after acceptance in an idle unit, above 6", error_latency_max));
    finish_run($sformatf("%0d single commands, %0d syncs and %0d rejected commands into an idle unit; issue latency %0d to %0d cycles, error event after %0d, sync completion after %0d",
                         commands, syncs, rejects, latency_min, latency_max, error_latency_max, sync_latency_max));
  endtask

  // ----------------------------------------------------------------
  // Errors, stopped queues and restart
  // ----------------------------------------------------------------

  int           error_cases = 0;
  string        case_name  [$];
  int           case_queue [$];
  logic [127:0] case_bad   [$];
  logic [3:0]   case_code  [$];
  bit           case_owner [$];
  bit           case_retry [$];

  // An owner case makes the record invalid first; a retried command is
  // fetched again once the record is fixed, instead of being skipped
  function void add_case(string name, int q, logic [127:0] bad, logic [3:0] code,
                         bit owner_case = 1'b0, bit retry = 1'b0);
    case_name.push_back(name);
    case_queue.push_back(q);
    case_bad.push_back(bad);
    case_code.push_back(code);
    case_owner.push_back(owner_case);
    case_retry.push_back(retry);
  endfunction

  task automatic wait_error(int q, int count_before);
    int waited;
    waited = 0;
    while (!(error_events > count_before && last_error != null && last_error.queue == q)) begin
      wait_cycles(1);
      if (++waited > 3000) begin
        fail($sformatf("no error event for queue %0d", q));
        return;
      end
    end
  endtask

  // Traffic of the queue before and after the bad command, a sync
  // pending at the rejection, and one after the dropped commands that
  // must wait for their re-fetched copies
  task automatic error_case(string name, int q, logic [127:0] bad, logic [3:0] code, bit owner_case, bit retry);
    logic [127:0] ok1;
    logic [127:0] ok2;
    logic [127:0] s0;
    logic [127:0] ok3;
    logic [127:0] s1;
    logic [127:0] ok4;
    int           count_before;
    int           index;

    background(12, q);
    ok1 = make_command(q);
    ok2 = make_command(q);
    s0  = make_sync(q);
    ok3 = make_command(q);
    s1  = make_sync(q);
    ok4 = make_command(q);
    pipeline.delay_by_address[address_of(ok2)] = 30;
    count_before = error_events;

    fetch.push(q, ok1);
    fetch.push(q, ok2);
    fetch.push(q, s0);
    if (owner_case) begin
      wait_until_accepted(q);
      while (!queue_quiet(q))
        wait_cycles(1);
      owner_write(q, 1'b0);
    end
    fetch.push(q, bad);
    fetch.push(q, ok3);
    fetch.push(q, s1);
    fetch.push(q, ok4);
    wait_until_accepted(q);
    wait_error(q, count_before);
    if (last_error == null || last_error.queue != q)
      return;
    if (last_error.code != code)
      fail($sformatf("bench: case %s expects code 0x%0h but the model gives 0x%0h", name, code, last_error.code));
    index = last_error.index;

    // Restart
    if (owner_case)
      owner_write(q, 1'b1);
    restart_queue(q, retry ? index : index + 1);
    pipeline.delay_by_address[address_of(ok3)] = 40;
    if (retry)
      fetch.push(q, bad);
    fetch.push(q, ok3);
    fetch.push(q, s1);
    fetch.push(q, ok4);
    wait_until_accepted(q);
    error_cases++;
    $display("errors: case %s on queue %0d, code 0x%0h at index %0d, restarted", name, q, code, index);
  endtask

  task automatic run_errors();
    logic [127:0]   bad;
    logic [127:0]   planted [$];
    vcq_ref_command seen;
    logic [31:0]  word;
    int           flip;
    int           corrected;

    watchdog_ns = 200000;
    bring_up(12);
    pipeline.delay_min = 8;
    pipeline.delay_max = 24;
    cpl_ready_percent  = 90;
    background(12);
    wait_cycles(100);

    // Single-bit errors, corrected and counted
    flip = random.range(0, 25);
    table_write(SEL_VSID, vsid_index(1, 4), vcq_ref_code::encode(vsid_data[1][4]) ^ (32'd1 << flip), 32'd0, 1'b1);
    flip = random.range(26, 31);
    table_write(SEL_VSID, vsid_index(2, 4), vcq_ref_code::encode(vsid_data[2][4]) ^ (32'd1 << flip), 32'd0, 1'b1);
    table_write(SEL_VASID, vasid_index(2, 4), vcq_ref_code::encode(vasid_data[2][4]) ^ (32'd1 << 16), 32'd0, 1'b1);
    table_write(SEL_VASID, vasid_index(3, 4), vcq_ref_code::encode(vasid_data[3][4]) ^ (32'd1 << 22), 32'd0, 1'b1);
    table_check(SEL_VSID, vsid_index(1, 4), 1'b1);
    corrected = model.corrected_seen;
    planted.push_back(make_command(1, 4, OP_CFGI_STE));
    planted.push_back(make_command(9, 4, OP_ATC_INV));
    planted.push_back(make_command(1, 4, OP_CFGI_CD));
    planted.push_back(make_command(2, 4, OP_ATC_INV));
    planted.push_back(make_command(10, 4, OP_CFGI_STE));
    planted.push_back(make_command(2, 4, OP_TLBI_NH_VA));
    planted.push_back(make_command(6, 4, OP_TLBI_NH_ASID));
    planted.push_back(make_command(3, 4, OP_TLBI_NH_VA));
    planted.push_back(make_command(11, 4, OP_TLBI_NH_ASID));
    foreach (planted[i])
      fetch.push(int'(planted[i][127:120]), planted[i]);
    foreach (planted[i])
      wait_command(planted[i], seen);
    wait_cycles(60);
    reg_check(REG_ECC_COUNT);
    if (model.corrected_seen - corrected != 9)
      fail($sformatf("bench: %0d corrected lookups expected, model counts %0d", 9, model.corrected_seen - corrected));

    // Double-bit errors and entries for the order of the codes
    word = vcq_ref_code::encode(vsid_data[7][5]) ^ (32'd1 << random.range(0, 25));
    word = word ^ (32'd1 << (26 + random.range(0, 5)));
    table_write(SEL_VSID, vsid_index(7, 5), word, 32'd0, 1'b1);
    word = vcq_ref_code::encode(vasid_data[1][5]) ^ 32'h0000_0101;
    table_write(SEL_VASID, vasid_index(9, 5), word, 32'd0, 1'b1);
    word = vcq_ref_code::encode(vsid_data[0][6]) ^ 32'h0010_0400;
    table_write(SEL_VSID, vsid_index(8, 6), word, 32'd0, 1'b1);
    word = vcq_ref_code::encode(26'h012_3456) ^ 32'h8000_0001;
    table_write(SEL_VSID, vsid_index(11, 8), word, 32'd0, 1'b1);

    // Cases
    add_case("vSID at the window size", 1, make_command(1, 8, OP_CFGI_STE), ERR_SID_RANGE);
    bad = make_command(4, 0, OP_ATC_INV);
    bad[31:12] = 20'hFFFFF;
    add_case("vSID far outside the window", 4, bad, ERR_SID_RANGE);
    add_case("vASID at the window size", 2, make_command(2, 8, OP_TLBI_NH_ASID), ERR_ASID_RANGE);
    bad = make_command(5, 0, OP_TLBI_NH_VA);
    bad[47:32] = 16'hFFFF;
    add_case("vASID far outside the window", 5, bad, ERR_ASID_RANGE);
    bad = make_command(3, 0, OP_CFGI_STE);
    bad[7:0] = 8'h00;
    add_case("opcode 0x00", 3, bad, ERR_ILLEGAL_OP);
    bad = make_command(10, 0, OP_CFGI_STE);
    bad[7:0]   = 8'hFF;
    bad[31:12] = 20'hFFFFF;
    add_case("opcode 0xFF with vSID out of window", 10, bad, ERR_ILLEGAL_OP);
    add_case("opcode 0x47", 0, make_command(0, 0, 8'h47), ERR_ILLEGAL_OP);
    add_case("unmapped vSID", 4, make_command(4, 6, OP_CFGI_CD), ERR_SID_UNMAPPED);
    add_case("unmapped vASID with bit 20 set", 5, make_command(5, 7, OP_TLBI_NH_ASID), ERR_ASID_UNMAPPED);
    add_case("double-bit vSID entry", 7, make_command(7, 5, OP_ATC_INV), ERR_SID_ECC);
    add_case("double-bit vASID entry", 9, make_command(9, 5, OP_TLBI_NH_VA), ERR_ASID_ECC);
    add_case("double-bit unmapped vSID entry", 8, make_command(8, 6, OP_CFGI_STE), ERR_SID_ECC);
    add_case("vSID out of window onto a double-bit entry", 11, make_command(11, 8, OP_CFGI_STE), ERR_SID_RANGE);
    add_case("owner record invalid", 6, make_command(6, 0, OP_TLBI_S12_VMALL), ERR_OWNER_INVALID, 1'b1, 1'b1);
    add_case("sync of an invalid owner", 6, make_sync(6), ERR_OWNER_INVALID, 1'b1, 1'b1);
    bad = make_command(6, 0, OP_CFGI_STE);
    bad[7:0] = 8'h99;
    add_case("illegal opcode of an invalid owner", 6, bad, ERR_OWNER_INVALID, 1'b1);
    foreach (case_name[i])
      error_case(case_name[i], case_queue[i], case_bad[i], case_code[i], case_owner[i], case_retry[i]);

    // Counter read and clear
    background_stop();
    wait_quiet();
    reg_check(REG_ECC_COUNT);
    register_write(REG_ECC_COUNT, 32'd0);
    reg_check(REG_ECC_COUNT);
    for (int q = 0; q < 12; q++)
      reg_check(REG_QINDEX + 14'(4 * q), q);
    finish_run($sformatf("%0d error cases with traffic before and after in the same queue and background traffic in 11 others, each followed by the hypervisor restart sequence, 9 corrected lookups",
                         error_cases));
  endtask

  // ----------------------------------------------------------------
  // Syncs: late and reordered acknowledgements, held completions
  // ----------------------------------------------------------------

  // The latest command accepted with this ADDR
  task automatic wait_command(logic [127:0] cmd, output vcq_ref_command found, input int limit = 3000);
    int waited;
    waited = 0;
    found  = null;
    while (!(accepted_by_address.exists(cmd[127:64]) && accepted_by_address[cmd[127:64]].cmd == cmd)) begin
      wait_cycles(1);
      if (++waited > limit) begin
        fail($sformatf("command 0x%032h not accepted", cmd));
        return;
      end
    end
    found = accepted_by_address[cmd[127:64]];
  endtask

  task automatic wait_completed(vcq_ref_command s, int limit = 3000);
    int waited;
    waited = 0;
    while (s != null && !s.completed) begin
      wait_cycles(1);
      if (++waited > limit) begin
        fail($sformatf("sync %s not completed after %0d cycles", s.describe(), limit));
        return;
      end
    end
  endtask

  task automatic wait_issued(vcq_ref_command c, int limit = 3000);
    int waited;
    waited = 0;
    while (c != null && !c.issued) begin
      wait_cycles(1);
      if (++waited > limit) begin
        fail($sformatf("command %s not issued after %0d cycles", c.describe(), limit));
        return;
      end
    end
  endtask

  task automatic run_syncs();
    logic [127:0]   cmd [8];
    vcq_ref_command seen [8];
    int             baseline;
    int             issued;
    longint         window;
    int             free_tag;
    int             strays;

    watchdog_ns = 150000;
    bring_up(QUEUES);
    pipeline.delay_min = 8;
    pipeline.delay_max = 24;

    // Acknowledgements out of order and late
    background(8, 0);
    for (int i = 0; i < 4; i++) begin
      cmd[i] = make_command(0);
      pipeline.delay_by_address[address_of(cmd[i])] = 45 - 8 * i + (i == 1 ? 12 : 0);
      fetch.push(0, cmd[i]);
    end
    cmd[4] = make_sync(0);
    fetch.push(0, cmd[4]);
    wait_command(cmd[4], seen[4]);
    if (seen[4] == null) begin
      finish_report("queue 0 not accepted");
      return;
    end
    wait_completed(seen[4]);
    $display("syncs: sync after four commands acknowledged 21 to 45 cycles late, out of order, completed at cycle %0d", seen[4].complete_cycle);

    // Two syncs of one queue with cpl_ready held low (DR-5)
    background(8, 1);
    wait_cycles(50);
    cpl_ready_low = 1'b1;
    cmd[0] = make_sync(1);
    cmd[1] = make_sync(1);
    cmd[2] = make_command(1);
    fetch.push(1, cmd[0]);
    fetch.push(1, cmd[1]);
    fetch.push(1, cmd[2]);
    wait_command(cmd[2], seen[2]);
    wait_cycles(80);
    if (!cpl_valid)
      fail("cpl_valid low 80 cycles after a sync with nothing outstanding");
    reg_expect(REG_QSTAT + 14'(4 * 1), 32'h0000_0102, 32'hFFFF_FFFF,
               "queue 1 with its first sync complete and held, the second and a command in the buffer");
    reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0007, "unit with a sync pending");
    if (seen[2].offered)
      fail("a command behind the second sync issued while the first sync's completion was held");
    cpl_ready_low = 1'b0;
    wait_issued(seen[2]);
    $display("syncs: two syncs of queue 1 with cpl_ready low for 80 cycles, each completion with its own address and data");

    // TLBI x, SYNC s1, TLBI y, SYNC s2 with late acknowledgements while
    // other queues stream (DR-4)
    // Other queues carry no syncs here, so that every slot they use is
    // an issue
    background_sync_percent = 0;
    background(8, 2);
    wait_cycles(60);
    cmd[0] = make_command(2, -1, OP_TLBI_NH_VA);
    cmd[1] = make_sync(2);
    cmd[2] = make_command(2, -1, OP_TLBI_NH_VA);
    cmd[3] = make_sync(2);
    cmd[4] = make_command(2, -1, OP_TLBI_NH_ASID);
    pipeline.delay_by_address[address_of(cmd[0])] = 40;
    pipeline.delay_by_address[address_of(cmd[2])] = 40;
    for (int i = 0; i < 5; i++)
      fetch.push(2, cmd[i]);
    wait_command(cmd[3], seen[3]);
    wait_cycles(10);
    baseline = model.issued_total;
    window   = cycle;
    wait_completed(seen[3]);
    issued   = model.issued_total - baseline;
    if (cycle - window < 20)
      fail("bench: the second sync completed too soon for the throughput window");
    else if (real'(issued) / real'(cycle - window) < 0.9)
      fail($sformatf("the unit issued %0d commands in the %0d cycles that queue 2 held its second sync at the head (%0.3f per cycle, 0.900 needed)",
                     issued, cycle - window, real'(issued) / real'(cycle - window)));
    $display("syncs: TLBI, SYNC, TLBI, SYNC of queue 2 with acks 40 cycles late, the unit issued %0.3f commands per cycle meanwhile",
             real'(issued) / real'(cycle - window));
    background_sync_percent = 10;

    // Two syncs in every queue behind a slow invalidation, acknowledged
    // in rising and then in falling queue order, so that completions of
    // other queues arrive while each queue's first sync waits. Only a
    // completion of its own queue may let the second sync go.
    background_stop();
    wait_quiet();
    for (int round = 0; round < 2; round++) begin
      for (int q = 0; q < QUEUES; q++) begin
        logic [127:0] slow;
        slow = make_command(q, -1, OP_TLBI_NH_VA);
        pipeline.delay_by_address[address_of(slow)] = 30 + 4 * (round == 0 ? q : QUEUES - 1 - q);
        fetch.push(q, slow);
        fetch.push(q, make_sync(q));
        fetch.push(q, make_sync(q));
      end
      wait_quiet();
    end
    $display("syncs: two syncs behind a slow invalidation in each of %0d queues, released in rising and falling queue order", QUEUES);

    // Stray acknowledgements (DR-7)
    background_stop();
    wait_quiet();
    strays = model.stray_seen;
    pipeline.inject(7, cycle + 3);
    wait_cycles(6);
    cmd[0] = make_command(3);
    pipeline.delay_by_address[address_of(cmd[0])] = 10;
    fetch.push(3, cmd[0]);
    wait_command(cmd[0], seen[0]);
    wait_issued(seen[0]);
    pipeline.inject(seen[0].tag, seen[0].issue_cycle + 16);
    wait_quiet();
    reg_check(REG_STRAY_ACK);

    // An acknowledgement at the edge that allocates its tag is a stray.
    // With 31 tags outstanding the free one is known.
    pipeline.hold = 1'b1;
    for (int i = 0; i < 31; i++)
      fetch.push(3 + i % 2, make_command(3 + i % 2));
    while (model.outstanding() < 31)
      wait_cycles(1);
    wait_cycles(10);
    free_tag = -1;
    for (int t = 0; t < TAGS; t++)
      if (model.tag_owner[t] == null)
        free_tag = t;
    cmd[0] = make_command(5);
    cmd[1] = make_sync(5);
    fetch.push(5, cmd[0]);
    fetch.push(5, cmd[1]);
    wait_command(cmd[0], seen[0]);
    pipeline.inject(free_tag, seen[0].accept_cycle + 7);
    wait_command(cmd[1], seen[1]);
    wait_cycles(40);
    if (seen[1].completed)
      fail("sync completed while its queue's command still held the tag acknowledged at its allocation");
    if (!seen[0].issued || seen[0].tag != free_tag)
      $display("syncs: the command took tag %0d instead of the free tag %0d", seen[0].tag, free_tag);
    pipeline.hold = 1'b0;
    wait_completed(seen[1]);
    wait_quiet();
    reg_check(REG_STRAY_ACK);
    $display("syncs: %0d stray acknowledgements counted and ignored, one of them at the allocating edge of tag %0d",
             model.stray_seen - strays, free_tag);

    // Acknowledgement at the edge of a sync hand-off, one cycle before
    // and one after
    for (int offset = 6; offset <= 8; offset++) begin
      wait_quiet();
      cmd[0] = make_command(6);
      pipeline.delay_by_address[address_of(cmd[0])] = 500;
      fetch.push(6, cmd[0]);
      wait_command(cmd[0], seen[0]);
      wait_issued(seen[0]);
      wait_cycles(3);
      cmd[1] = make_sync(6);
      fetch.push(6, cmd[1]);
      wait_command(cmd[1], seen[1]);
      pipeline.retime(seen[0].tag, seen[1].accept_cycle + offset);
      wait_completed(seen[1], 40);
      if (seen[1].complete_cycle > seen[1].accept_cycle + offset + 12)
        fail($sformatf("sync completed %0d cycles after the acknowledgement %0d cycles after its acceptance",
                       seen[1].complete_cycle - seen[1].accept_cycle - offset, offset));
    end
    $display("syncs: acknowledgement 6, 7 and 8 cycles after the sync's acceptance, the hand-off edge being 7");

    // Completions leave in the order in which their syncs became complete
    wait_quiet();
    cpl_ready_low = 1'b1;
    completion_log.delete();
    cmd[0] = make_command(4);
    cmd[1] = make_sync(4);
    cmd[2] = make_command(5);
    cmd[3] = make_sync(5);
    cmd[4] = make_sync(6);
    pipeline.delay_by_address[address_of(cmd[0])] = 60;
    pipeline.delay_by_address[address_of(cmd[2])] = 30;
    fetch.push(4, cmd[0]);
    fetch.push(4, cmd[1]);
    fetch.push(5, cmd[2]);
    fetch.push(5, cmd[3]);
    fetch.push(6, cmd[4]);
    wait_cycles(120);
    cpl_ready_low = 1'b0;
    wait_quiet();
    if (completion_log.size() != 3)
      fail($sformatf("%0d completions where 3 were held", completion_log.size()));
    else if (completion_log[0].queue != 6 || completion_log[1].queue != 5 || completion_log[2].queue != 4)
      fail($sformatf("completions left for queues %0d, %0d, %0d; they became complete for queues 6, 5, 4",
                     completion_log[0].queue, completion_log[1].queue, completion_log[2].queue));
    $display("syncs: three held completions left in the order in which they became complete");

    finish_run("late and reordered acknowledgements, two syncs of a queue with cpl_ready low, TLBI/SYNC/TLBI/SYNC with other queues streaming, stray acknowledgements including one at the allocating edge, acknowledgement at the hand-off edge, completion order");
  endtask

  // ----------------------------------------------------------------
  // Resets, each alone, in mid-traffic
  // ----------------------------------------------------------------

  bit access_done = 1'b0;

  task automatic core_reset_pulse(real offset, int hold, real release_offset, bit offer_after);
    @(posedge core_clk);
    #(offset);
    core_rst_n = 1'b0;
    background_stop();
    fetch.flush();
    repeat (hold) @(posedge core_clk);
    // A command waits in the fetch engine from the release and is
    // offered once its queue's flag falls
    if (offer_after)
      fetch.push(0, make_command(0));
    #(release_offset);
    core_rst_n = 1'b1;
  endtask

  task automatic run_resets();
    real offsets [5] = '{0.1, 0.3, 0.5, 0.75, 0.95};
    logic [31:0] data;
    int core_resets = 0;
    int mgmt_resets = 0;

    watchdog_ns = 250000;
    bring_up(4);
    pipeline.delay_min = 8;
    pipeline.delay_max = 30;
    cpl_ready_percent  = 80;

    // Core reset alone
    for (int i = 0; i < 5; i++) begin
      background(4);
      wait_cycles(150 + random.range(0, 100));
      // A write raised just before the reset, and one raised during it
      access_done = 1'b0;
      if (i == 1)
        fork
          begin
            register_write(REG_QCFG + 14'(4 * 20), 32'h0000_0329);
            access_done = 1'b1;
          end
        join_none
      else if (i == 3)
        fork
          begin
            wait (!core_rst_n);
            wait_mgmt(1);
            register_write(REG_QCFG + 14'(4 * 21), 32'h0000_052B);
            access_done = 1'b1;
          end
        join_none
      else
        access_done = 1'b1;
      if (i == 1)
        wait_mgmt(2);
      core_reset_pulse(offsets[i] * core_period, 6 + i, random.range(1, 9) * core_period / 10.0, 1'b1);
      core_resets++;

      // Register access in the first management cycle after the release
      reg_check(REG_ID);
      while (!access_done)
        wait_cycles(1);
      wait_init_done();
      if (!in_valid || in_ready)
        fail("the command waiting since the release was not offered once in_full[0] fell, or not held at the ingress until CTRL.EN");
      check_reset_values();
      if (i == 1)
        reg_check(REG_QCFG + 14'(4 * 20), 20);
      if (i == 3)
        reg_check(REG_QCFG + 14'(4 * 21), 21);
      configure(4);
      register_write(REG_CTRL, 32'd1);
      wait_cycles(50);
      if (in_valid && fetch.offer_queue == 0 && model.accepted_count[0] == 0)
        fail("the command offered since the release was not accepted after CTRL.EN");
      $display("resets: core reset %0d asserted %0.2f ns into a cycle, ports idle from the third edge, state cleared and restored",
               i, offsets[i] * core_period);
    end

    // Management reset alone
    background(4);
    for (int j = 0; j < 3; j++) begin
      wait_cycles(100);
      access_done = 1'b0;
      fork
        begin
          register_write(REG_QCFG + 14'(4 * 2), {1'b0, 19'd0, 4'(3 + j), 8'(20 + j)});
          access_done = 1'b1;
        end
      join_none
      case (j)
        0: wait_mgmt(1);
        1: begin
          while (!reg_ack)
            @(posedge mgmt_clk);
        end
        default: wait_mgmt(3);
      endcase
      #(mgmt_period * (0.15 + 0.3 * j));
      mgmt_rst_n = 1'b0;
      wait_mgmt(3);
      #(mgmt_period * 0.35);
      mgmt_rst_n = 1'b1;
      mgmt_resets++;
      while (!access_done)
        @(posedge mgmt_clk);

      // Access in the first cycle after the release
      register_write(REG_QCFG + 14'(4 * 2), {1'b0, 19'd0, 4'(7 + j), 8'(30 + j)});
      reg_check(REG_QCFG + 14'(4 * 2), 2);
      reg_check(REG_ID);
      $display("resets: management reset %0d in a register write, command flow untouched", j);
    end

    // Management reset with the core acknowledge still high. core_clk
    // stops while reg_ack is high, so the acknowledge level is still
    // seen when the management logic runs again, and reg_rdata must
    // keep the zero of the reset until the next access is acknowledged.
    access_done = 1'b0;
    fork
      begin
        register_read(REG_ID, data);
        access_done = 1'b1;
      end
    join_none
    while (!reg_ack)
      @(posedge mgmt_clk);
    core_held = 1'b1;
    #(mgmt_period * 0.4);
    mgmt_rst_n = 1'b0;
    wait_mgmt(3);
    #(mgmt_period * 0.35);
    mgmt_rst_n = 1'b1;
    mgmt_resets++;
    for (int k = 0; k < 10; k++) begin
      @(posedge mgmt_clk);
      if (reg_ack !== 1'b0 || reg_rdata !== 32'd0)
        fail($sformatf("reg_ack %b reg_rdata 0x%08h %0d mgmt_clk edges after a management reset released with the core acknowledge held high; both must stay zero until the next access",
                       reg_ack, reg_rdata, k + 1));
    end
    core_held = 1'b0;
    while (!access_done)
      @(posedge mgmt_clk);
    register_write(REG_QCFG + 14'(4 * 2), 32'h0000_0A24);
    reg_check(REG_QCFG + 14'(4 * 2), 2);
    reg_check(REG_ID);
    $display("resets: management reset with core_clk stopped and the acknowledge high, reg_rdata held at zero");

    finish_run($sformatf("%0d core resets asserted at points across a cycle with traffic, syncs and register writes in flight; %0d management resets in a register access, one with core_clk stopped and the acknowledge high; accesses in the first cycle after each release",
                         core_resets, mgmt_resets));
  endtask

  // ----------------------------------------------------------------
  // Register read across a core reset alone
  // ----------------------------------------------------------------

  realtime     request_rise   = 0.0;
  realtime     ack_rise       = 0.0;
  bit          sweep_on       = 1'b0;
  logic [13:0] sweep_address  = 14'd0;
  logic [31:0] sweep_expected = 32'd0;
  realtime     pulse_fall     = 0.0;
  realtime     pulse_rise     = 0.0;
  real         pulse_phase    = 0.0;
  bit          pulse_done     = 1'b0;
  int          sweep_acks     = 0;
  int          sweep_wrong    = 0;

  always @(posedge reg_req)
    request_rise = $realtime;

  always @(posedge reg_ack)
    ack_rise = $realtime;

  // Sampled between management edges, so that every cycle with
  // reg_ack high is judged once
  always @(negedge mgmt_clk)
    if (sweep_on && reg_ack) begin
      sweep_acks++;
      if (reg_rdata !== sweep_expected) begin
        sweep_wrong++;
        fail($sformatf("register 0x%04h read with reg_ack high and reg_rdata 0x%08h, expected 0x%08h; core_rst_n fell %0.2f ns after reg_req rose, %0.2f ns after a mgmt_clk edge, and rose %0.2f ns after reg_req (reg_ack rose %0.2f ns after reg_req)",
                       sweep_address, reg_rdata, sweep_expected, pulse_fall - request_rise, pulse_phase,
                       pulse_rise - request_rise, ack_rise - request_rise));
      end
    end

  // Core reset alone, a fixed time after the next request rises
  task automatic reset_after_request(real offset, int hold);
    @(posedge reg_req);
    #(offset);
    core_rst_n  = 1'b0;
    pulse_fall  = $realtime;
    pulse_phase = $realtime - mgmt_edge_time;
    repeat (hold) @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1'b1;
    pulse_rise = $realtime;
    pulse_done = 1'b1;
  endtask

  task automatic swept_read(logic [13:0] address, logic [31:0] expected, real offset, int hold,
                            output bit held);
    logic [31:0] data;
    int          wrong_before;
    sweep_address  = address;
    sweep_expected = expected;
    pulse_done     = 1'b0;
    wrong_before   = sweep_wrong;
    fork
      reset_after_request(offset, hold);
    join_none
    sweep_on = 1'b1;
    register_read(address, data);
    sweep_on = 1'b0;
    if (data !== expected && sweep_wrong == wrong_before)
      fail($sformatf("register 0x%04h read 0x%08h with a core reset %0.2f ns after the request, expected 0x%08h",
                     address, data, offset, expected));
    held = pulse_done && ack_rise > pulse_rise + INIT_CYCLES * core_period;
    wait (pulse_done);
    wait_init_done();
  endtask

  localparam int  SWEPT_QUEUE = 9;
  localparam real FINE_STEP   = 0.2;
  localparam int  INIT_CYCLES = 256;

  task automatic run_readreset();
    logic [31:0] data;
    logic [31:0] qcfg_value;
    real         latency;
    real         offset;
    real         fine_from;
    real         fine_to;
    real         wrong_from;
    real         wrong_to;
    int          wrong_count;
    int          points;
    int          held_count;
    real         last_held;
    real         first_served;
    bit          held;

    watchdog_ns = longint'($time) + 250000;
    wait_init_done();
    qcfg_value = {model.stop[SWEPT_QUEUE], 19'd0, 4'(model.weight[SWEPT_QUEUE]), 8'(model.credit[SWEPT_QUEUE])};

    // Undisturbed reads give the span of an access
    latency = 0.0;
    for (int i = 0; i < 2; i++) begin
      register_read(i == 0 ? REG_ID : REG_QCFG + 14'(4 * SWEPT_QUEUE), data);
      if (data !== (i == 0 ? BLOCK_ID : qcfg_value))
        fail($sformatf("register read 0x%08h without a reset", data));
      if (ack_rise - request_rise > latency)
        latency = ack_rise - request_rise;
    end

    // Reset from before the core can see the request to one management
    // cycle after reg_ack. The steps are fine over the two management
    // cycles before reg_ack, in which the acknowledge crosses, and the
    // three core edges that the reset takes to clear the core's level.
    // Elsewhere they are a little under a core period, so that every
    // core edge is met at a phase that drifts.
    fine_from    = latency - 2.0 * mgmt_period - 3.0 * core_period;
    fine_to      = latency + core_period;
    wrong_from   = -1.0;
    wrong_to     = -1.0;
    points       = 0;
    held_count   = 0;
    last_held    = -1.0;
    first_served = -1.0;
    offset       = 0.0;
    wrong_count  = sweep_wrong;
    while (offset <= latency + mgmt_period) begin
      if (points % 2 == 0)
        swept_read(REG_ID, BLOCK_ID, offset, 3 + points % 3, held);
      else
        swept_read(REG_QCFG + 14'(4 * SWEPT_QUEUE), qcfg_value, offset, 3 + points % 3, held);
      points++;
      if (sweep_wrong > wrong_count) begin
        if (wrong_from < 0.0)
          wrong_from = offset;
        wrong_to    = offset;
        wrong_count = sweep_wrong;
      end
      if (held) begin
        held_count++;
        last_held = offset;
      end else if (first_served < 0.0) begin
        first_served = offset;
      end
      offset += (offset >= fine_from && offset < fine_to) ? FINE_STEP : core_period - 0.15;
    end
    $display("readreset: read takes %0.2f ns from reg_req to reg_ack; core reset swept from 0 to %0.2f ns after reg_req, in %0.2f ns steps from %0.2f to %0.2f ns, held 3 to 5 core edges",
             latency, latency + mgmt_period, FINE_STEP, fine_from, fine_to);
    $display("readreset: %0d reads held through the reset and served after the initialization (last at %0.2f ns), %0d served before it (first at %0.2f ns); %0d cycles with reg_ack high judged, %0d with wrong reg_rdata",
             held_count, last_held, points - held_count, first_served, sweep_acks, sweep_wrong);
    if (wrong_from >= 0.0)
      $display("readreset: wrong reg_rdata with the reset at %0.2f to %0.2f ns after reg_req", wrong_from, wrong_to);

    finish_run($sformatf("%0d reads of ID and QCFG[%0d] with a core reset alone from the request to one mgmt_clk cycle after reg_ack; reg_rdata checked in each cycle of reg_ack",
                         points, SWEPT_QUEUE));
  endtask

  // ----------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------

  task automatic run_regport();
    logic [25:0] entry;
    int          q;
    int          count;

    watchdog_ns = 200000;
    bring_up(8);
    pipeline.delay_min = 8;
    pipeline.delay_max = 20;
    reg_check(REG_STATUS);

    // Ingress closed while CTRL.EN is clear
    register_write(REG_CTRL, 32'd0);
    in_ready_must_be_low = 1'b1;
    fetch.push(0, make_command(0));
    wait_cycles(40);
    reg_check(REG_CTRL);
    reg_check(REG_REVISION);
    in_ready_must_be_low = 1'b0;
    register_write(REG_CTRL, 32'd1);
    wait_until_accepted(0);

    // Table writes in mid-traffic
    background(8);
    background_sync_percent = 5;
    wait_cycles(100);
    for (int i = 0; i < 3; i++) begin
      entry = {5'(random.word()), 1'b1, 20'(random.word())};
      vsid_data[1][i] = entry;
      table_write(SEL_VSID, vsid_index(1, i), {6'd0, entry});
      entry = {9'(random.word()), 1'b1, 16'(random.word())};
      vasid_data[0][i + 1] = entry;
      table_write(SEL_VASID, vasid_index(0, i + 1), {6'd0, entry});
      owner_vmid[3 + i] = 16'(random.word());
      owner_write(3 + i);
      wait_cycles(30);
    end

    // Table reads
    table_check(SEL_VSID, vsid_index(1, 0));
    table_check(SEL_VSID, vsid_index(1, 0), 1'b1);
    table_check(SEL_VASID, vasid_index(0, 2));
    table_check(SEL_VASID, vasid_index(0, 2), 1'b1);
    table_check(SEL_OWNER, 4);
    table_check(SEL_PROGRESS, 2);

    // Queue configuration with clamping, on queues without traffic
    register_write(REG_QCFG + 14'(4 * 20), 32'h0000_0000);
    reg_check(REG_QCFG + 14'(4 * 20), 20);
    register_write(REG_QCFG + 14'(4 * 21), 32'h7FFF_F5C8);
    reg_check(REG_QCFG + 14'(4 * 21), 21);
    register_write(REG_QCFG + 14'(4 * 22), 32'h0000_0F05);
    reg_check(REG_QCFG + 14'(4 * 22), 22);
    register_write(REG_QCFG + 14'(4 * 23), 32'h0000_0280);
    reg_check(REG_QCFG + 14'(4 * 23), 23);
    register_write(REG_QCFG + 14'(4 * 24), 32'h0000_0128);
    reg_check(REG_QCFG + 14'(4 * 24), 24);
    for (int i = 20; i < 25; i++)
      register_write(REG_QCFG + 14'(4 * i), 32'h0000_0110);

    // Command index and a stop written by the hypervisor
    owner_vmid[20] = 16'h2020;
    owner_write(20);
    register_write(REG_QINDEX + 14'(4 * 20), 32'hFFFF_ABCD);
    reg_check(REG_QINDEX + 14'(4 * 20), 20);
    for (int i = 0; i < 3; i++)
      fetch.push(20, make_command(20));
    wait_until_accepted(20);
    wait_cycles(30);
    reg_check(REG_QINDEX + 14'(4 * 20), 20);
    register_write(REG_QCFG + 14'(4 * 20), 32'h8000_0110);
    count = model.dropped_count;
    for (int i = 0; i < 2; i++)
      fetch.push(20, make_command(20));
    fetch.push(20, make_sync(20));
    wait_until_accepted(20);
    wait_cycles(30);
    reg_check(REG_QSTAT + 14'(4 * 20), 20);
    reg_check(REG_QINDEX + 14'(4 * 20), 20);
    if (model.dropped_count - count != 3)
      fail("bench: three commands of queue 20 expected to be dropped");
    register_write(REG_QCFG + 14'(4 * 20), 32'h0000_0110);
    for (int i = 0; i < 2; i++)
      fetch.push(20, make_command(20));
    wait_until_accepted(20);

    // Counters
    background_stop();
    wait_quiet();
    for (int i = 0; i < 3; i++)
      pipeline.inject(random.range(0, TAGS - 1), cycle + 3 + 2 * i);
    table_write(SEL_VSID, vsid_index(2, 4), vcq_ref_code::encode(vsid_data[2][4]) ^ 32'h0000_0020, 32'd0, 1'b1);
    fetch.push(2, make_command(2, 4, OP_CFGI_STE));
    fetch.push(2, make_command(2, 4, OP_ATC_INV));
    wait_quiet();
    reg_check(REG_STRAY_ACK);
    reg_check(REG_ECC_COUNT);
    register_write(REG_STRAY_ACK, 32'h1234_5678);
    register_write(REG_ECC_COUNT, 32'd0);
    reg_check(REG_STRAY_ACK);
    reg_check(REG_ECC_COUNT);

    // Read-only, undefined and out-of-range addresses
    register_write(REG_ID, 32'h0000_0000);
    reg_check(REG_ID);
    register_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_check(REG_STATUS);
    register_write(REG_REVISION, 32'hFFFF_FFFF);
    reg_check(REG_REVISION);
    reg_check(14'h001C);
    reg_check(14'h0030);
    reg_check(14'h0100);
    reg_check(14'h0A00);
    reg_check(14'h3FFC);
    reg_check(REG_QCFG + 14'(4 * QUEUES));
    reg_check(REG_QSTAT + 14'(4 * 127));
    reg_check(REG_QINDEX + 14'(4 * QUEUES));
    register_write(REG_TBL_ADDR, 32'hFFFF_FFFF);
    reg_check(REG_TBL_ADDR);
    register_write(REG_TBL_LO, 32'hA5A5_5A5A);
    reg_check(REG_TBL_LO);
    register_write(REG_TBL_HI, 32'h0F0F_F0F0);
    reg_check(REG_TBL_HI);
    for (q = 0; q < QUEUES; q++) begin
      reg_check(REG_QCFG + 14'(4 * q), q);
      reg_check(REG_QSTAT + 14'(4 * q), q);
      reg_check(REG_QINDEX + 14'(4 * q), q);
    end

    // Weighted round-robin: the buffer fills behind a held issue port,
    // then drains in runs of WEIGHT entries, queues in ascending order
    check_round_robin();

    finish_run($sformatf("CTRL.EN, map, vASID map and owner writes in mid-traffic (%0d commands accepted while a write was in flight, %0d of them saw the new entry, slot order held), table reads raw and corrected, QCFG clamping, QINDEX, STOP written by the hypervisor, counters, read-only and undefined addresses, weighted round-robin order",
                         model.window_commands, model.window_new));
  endtask

  task automatic check_round_robin();
    int weights [4] = '{1, 2, 3, 1};
    int left [4];
    int run_queue;
    int run_length;
    int runs;
    int expected_next;

    for (int i = 0; i < 4; i++) begin
      register_write(REG_QCFG + 14'(4 * i), {1'b0, 19'd0, 4'(weights[i]), 8'd16});
      left[i] = 9;
    end
    pipeline.ready_low = 1'b1;
    for (int k = 0; k < 9; k++)
      for (int i = 0; i < 4; i++)
        fetch.push(i, make_command(i));
    while (!fetch.idle())
      wait_cycles(1);
    wait_cycles(30);
    issue_log.delete();
    log_issues = 1'b1;
    pipeline.ready_low = 1'b0;
    wait_quiet();
    log_issues = 1'b0;

    run_queue  = -1;
    run_length = 0;
    runs       = 0;
    for (int n = 0; n <= issue_log.size(); n++) begin
      if (n == issue_log.size() || issue_log[n] != run_queue) begin
        if (run_queue >= 0) begin
          left[run_queue] -= run_length;
          if (run_length > weights[run_queue])
            fail($sformatf("queue %0d served %0d entries in a row with WEIGHT %0d", run_queue, run_length, weights[run_queue]));
          if (runs > 0 && run_length < weights[run_queue] && left[run_queue] > 0)
            fail($sformatf("queue %0d served %0d entries in a row with WEIGHT %0d and %0d more waiting",
                           run_queue, run_length, weights[run_queue], left[run_queue]));
          runs++;
          if (n < issue_log.size()) begin
            expected_next = -1;
            for (int step = 1; step <= 4 && expected_next < 0; step++)
              if (left[(run_queue + step) % 4] > 0)
                expected_next = (run_queue + step) % 4;
            if (issue_log[n] != expected_next)
              fail($sformatf("after queue %0d the arbiter served queue %0d, expected queue %0d", run_queue, issue_log[n], expected_next));
          end
        end
        if (n < issue_log.size()) begin
          run_queue  = issue_log[n];
          run_length = 1;
        end
      end else begin
        run_length++;
      end
    end
    $display("regport: %0d commands of four queues with weights 1, 2, 3, 1 drained in %0d runs", issue_log.size(), runs);
    for (int i = 0; i < 4; i++)
      register_write(REG_QCFG + 14'(4 * i), 32'h0000_0110);
  endtask

  // ----------------------------------------------------------------
  // Memory test during traffic
  // ----------------------------------------------------------------

  realtime bist_done_time = 0.0;

  // March C- ends with every word zero
  always @(posedge bist_done)
    if (monitor_on && model.bist_running) begin
      bist_done_time = $realtime;
      model.memory_test_end();
    end

  // Drained: nothing left in the unit, whatever waits at the ingress
  task automatic wait_drained(int limit = 5000);
    int waited;
    waited = 0;
    while (!(model.empty() && pipeline.pending() == 0 && cycle - last_accept_cycle > 20
             && cycle - last_activity_cycle > 4)) begin
      wait_cycles(1);
      if (++waited > limit) begin
        fail($sformatf("unit not drained %0d cycles after a memory test start", limit));
        return;
      end
    end
  endtask

  task automatic bist_cycle(bit from_pin);
    logic [31:0] data;
    realtime     access_time;
    int          waited;
    int          issued;
    int          tags_at_start;

    background(8);
    wait_cycles(200);
    bist_done_time = 0;
    issued         = model.issued_total;
    tags_at_start  = model.outstanding();
    if (from_pin) begin
      #(core_period * 0.37);
      bist_start = 1'b1;
      model.memory_test_start();
      wait_cycles(6);
    end else begin
      register_write(REG_CTRL, 32'h0000_0003);
    end
    in_ready_must_be_low = 1'b1;
    if (bist_done)
      fail("bist_done still high after a new start");

    // Every command accepted before the start drains, then nothing issues
    background_stop();
    wait_drained();
    $display("bist: %0d commands issued after the start was asked for, with %0d tags outstanding then", model.issued_total - issued, tags_at_start);

    // During the test
    reg_check(REG_CTRL);
    register_read(REG_STATUS, data);
    if (!data[1] && !bist_done)
      fail($sformatf("STATUS 0x%08h shows no memory test running", data));
    register_write(REG_TBL_ADDR, {18'd0, 2'(SEL_OWNER), 1'b0, 11'd3});
    register_write(REG_TBL_CMD, 32'd0);
    access_time = host.ack_time;
    if (bist_done_time == 0 || access_time < bist_done_time)
      fail($sformatf("table access acknowledged at %0.1f ns, before the memory test ended at %0.1f ns", access_time, bist_done_time));
    waited = 0;
    while (!bist_done) begin
      wait_cycles(1);
      if (++waited > 20000) begin
        fail("bist_done never rose");
        break;
      end
    end
    reg_check(REG_TBL_LO);
    if (bist_fail)
      fail("bist_fail high after a memory test of fault-free macros");
    reg_check(REG_BIST);
    reg_check(REG_CTRL);
    if (from_pin)
      bist_start = 1'b0;

    // Tables read zero, and the ingress stays shut until CTRL.EN
    table_check(SEL_OWNER, 5);
    table_check(SEL_PROGRESS, 5);
    table_check(SEL_VSID, vsid_index(3, 2), 1'b1);
    table_check(SEL_VASID, vasid_index(2, 1), 1'b1);
    fetch.push(1, make_command(1));
    configure(8);
    for (int q = 0; q < 8; q++) begin
      register_write(REG_QCFG + 14'(4 * q), 32'h0000_0110);
      register_write(REG_QINDEX + 14'(4 * q), 32'd0);
    end
    wait_cycles(20);
    if (!in_valid)
      fail("bench: no command waiting at the ingress before CTRL.EN");
    in_ready_must_be_low = 1'b0;
    register_write(REG_CTRL, 32'd1);
    wait_until_accepted(1);
  endtask

  task automatic run_bist();
    watchdog_ns = 200000;
    bring_up(8);
    pipeline.delay_min = 40;
    pipeline.delay_max = 90;
    cpl_ready_percent  = 80;
    bist_cycle(1'b0);
    $display("bist: memory test from CTRL during traffic passed");
    bist_cycle(1'b1);
    $display("bist: memory test from bist_start during traffic passed");
    background(8);
    wait_cycles(300);
    finish_run("two memory tests started in mid-traffic, from CTRL and from bist_start: accepted commands drained intact, none issued during the test, table access held until the end, BIST register and pins, tables zero after, ingress shut until CTRL.EN");
  endtask

  // ----------------------------------------------------------------
  // Buffer: credit and capacity limits, back-to-back commands
  // ----------------------------------------------------------------

  task automatic run_buffer();
    logic [31:0] data;
    int          accepted;
    int          held;

    watchdog_ns = 150000;
    bring_up(16);
    pipeline.delay_min = 8;
    pipeline.delay_max = 16;
    latency_on = 1'b1;

    // Back-to-back commands of one queue, and pairs one to three cycles
    // apart, through an idle unit (DR-3)
    for (int gap = 0; gap < 4; gap++) begin
      wait_quiet();
      if (gap == 0) begin
        for (int i = 0; i < 4; i++)
          fetch.push(5, make_command(5));
      end else begin
        fetch.push(5, make_command(5));
        wait_cycles(gap + 1);
        fetch.push(5, make_command(5));
      end
    end
    wait_quiet();
    latency_on = 1'b0;
    if (latency_max > 8)
      fail($sformatf("back-to-back commands of one queue took up to %0d cycles from ingress to issue", latency_max));
    $display("buffer: back-to-back commands of one queue issued %0d to %0d cycles after acceptance", latency_min, latency_max);

    // Credit stall of one queue with the skid register. The fetch
    // engine ignores in_full here, so that the queue meets the stall.
    register_write(REG_QCFG + 14'(4 * 3), 32'h0000_0108);
    pipeline.ready_low = 1'b1;
    fetch.ignore_full  = 1'b1;
    fetch.burst_limit  = 16;
    accepted = fetch.accepted_by_queue[3];
    for (int i = 0; i < 14; i++)
      fetch.push(3, make_command(3));
    wait_cycles(100);
    accepted = fetch.accepted_by_queue[3] - accepted;
    if (accepted != 12)
      fail($sformatf("queue 3 with credit 8 accepted %0d commands behind a held issue port, 12 expected", accepted));
    if (in_ready)
      fail("in_ready high while queue 3 has no credit");
    // Two of the accepted commands sit in the issue register and its
    // skid, and OCCUPANCY counts the rest, those at the intake too
    register_read(REG_QSTAT + 14'(4 * 3), data);
    if (int'(data[7:0]) != accepted - 2)
      fail($sformatf("QSTAT[3].OCCUPANCY %0d at the credit limit of 8 with %0d commands accepted, two of them in the issue register and skid; %0d expected",
                     data[7:0], accepted, accepted - 2));
    pipeline.ready_low = 1'b0;
    fetch.burst_limit  = 4;
    wait_quiet();
    fetch.ignore_full  = 1'b0;
    register_write(REG_QCFG + 14'(4 * 3), 32'h0000_0110);
    $display("buffer: queue 3 with credit 8 accepted %0d commands before the stall, all issued in order", accepted);

    // Full buffer behind a held issue port (DR-1)
    pipeline.ready_low = 1'b1;
    for (int k = 0; k < 20; k++)
      for (int q = 0; q < 16; q++)
        fetch.push(q, make_command(q));
    while (in_ready_low_since < 0 || cycle - in_ready_low_since < 150)
      wait_cycles(1);
    held = in_unit_peak;
    register_read(REG_STATUS, data);
    if (data[15:8] != 8'd128)
      fail($sformatf("STATUS shows %0d buffer entries in use with the buffer full", data[15:8]));
    // Beyond its credit a queue can have a command in the intake
    // register and one in the skid, and at most two of its accepted
    // commands have moved on to the issue register and skid
    for (int q = 0; q < 4; q++) begin
      int waiting;
      waiting = model.accepted_count[q] - model.issued_count[q] - model.other_count[q];
      register_read(REG_QSTAT + 14'(4 * q), data);
      if (int'(data[7:0]) > model.credit[q] + 2 || int'(data[7:0]) > waiting || int'(data[7:0]) < waiting - 2)
        fail($sformatf("QSTAT[%0d].OCCUPANCY %0d with %0d of its commands accepted and not issued and credit %0d; %0d to %0d expected",
                       q, data[7:0], waiting, model.credit[q], waiting < 2 ? 0 : waiting - 2,
                       waiting < model.credit[q] + 2 ? waiting : model.credit[q] + 2));
    end
    pipeline.ready_low = 1'b0;
    wait_quiet();
    $display("buffer: %0d commands held with the issue port closed, STATUS 128 entries", held);

    finish_run($sformatf("back-to-back commands of one queue, credit stall with skid with the fetch engine ignoring in_full for queue 3's 14 commands, full buffer with %0d commands held; no command lost or repeated and no queue above its credit",
                         held));
  endtask

  // ----------------------------------------------------------------
  // Occupancy with commands waiting at the intake
  // ----------------------------------------------------------------

  task automatic qstat_read(int q, output int occupancy, output bit stopped);
    logic [31:0] data;
    register_read(REG_QSTAT + 14'(4 * q), data);
    occupancy = int'(data[7:0]);
    stopped   = data[9];
  endtask

  localparam int STOPPED_QUEUE = 15;
  localparam int FILL_COMMANDS = 130;

  task automatic run_occupancy();
    int          pushed [16];
    int          occupancy;
    bit          stopped;
    int          total;
    int          count_before;
    int          accepted_before;
    int          accepted;
    int          waited;
    int          credit;
    int          q;

    watchdog_ns = longint'($time) + 150000;
    if (queues_up < 16)
      bring_up(16);
    pipeline.delay_min = 8;
    pipeline.delay_max = 16;
    for (int i = 0; i < 16; i++)
      register_write(REG_QCFG + 14'(4 * i), 32'h0000_0120);

    // Queue 15 stopped by an illegal opcode
    count_before = error_events;
    fetch.push(STOPPED_QUEUE, make_command(STOPPED_QUEUE, 0, 8'h7F));
    wait_until_accepted(STOPPED_QUEUE);
    wait_error(STOPPED_QUEUE, count_before);
    if (last_error != null && last_error.code != ERR_ILLEGAL_OP)
      fail($sformatf("bench: opcode 0x7F expected to be rejected with ILLEGAL_OP, the model gives 0x%0h", last_error.code));
    wait_quiet();

    // Buffer filled behind a held issue port
    pipeline.ready_low = 1'b1;
    pushed = '{default: 0};
    accepted_before = model.accepted;
    for (int i = 0; i < FILL_COMMANDS; i++) begin
      fetch.push(i % 15, make_command(i % 15));
      pushed[i % 15]++;
    end
    waited = 0;
    while (!fetch.idle() && waited < 1000) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(40);
    if (model.accepted - accepted_before != FILL_COMMANDS)
      fail($sformatf("%0d of %0d commands of queues 0 to 14 accepted behind a held issue port, all expected",
                     model.accepted - accepted_before, FILL_COMMANDS));
    reg_expect(REG_STATUS, 32'h0000_8000, 32'h0000_FF00, "buffer full behind a held issue port");

    // A command and a sync of the stopped queue wait in the intake
    // register and its skid, so in_ready stays low
    accepted_before = fetch.accepted_by_queue[STOPPED_QUEUE];
    fetch.push(STOPPED_QUEUE, make_command(STOPPED_QUEUE, -1, OP_TLBI_S12_VMALL));
    fetch.push(STOPPED_QUEUE, make_sync(STOPPED_QUEUE));
    waited = 0;
    while (fetch.waiting(STOPPED_QUEUE) > 0 && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(20);
    accepted = fetch.accepted_by_queue[STOPPED_QUEUE] - accepted_before;
    if (accepted != 2)
      fail($sformatf("%0d of the 2 commands of stopped queue %0d accepted with the buffer full, both expected in the intake and skid registers",
                     accepted, STOPPED_QUEUE));
    in_ready_must_be_low = 1'b1;
    reg_expect(REG_STATUS, 32'h0000_8000, 32'h0000_FF00, "buffer full, two commands waiting at the intake");
    qstat_read(STOPPED_QUEUE, occupancy, stopped);
    if (occupancy != accepted || !stopped)
      fail($sformatf("QSTAT[%0d] OCCUPANCY %0d STOPPED %b with %0d of its commands in the intake and skid registers and none in the buffer; OCCUPANCY %0d and STOPPED 1 expected",
                     STOPPED_QUEUE, occupancy, stopped, accepted, accepted));
    $display("occupancy: buffer full, %0d commands of stopped queue %0d waiting at the intake, QSTAT[%0d].OCCUPANCY %0d",
             accepted, STOPPED_QUEUE, STOPPED_QUEUE, occupancy);

    // The issue register and its skid hold two of the other queues'
    // commands, and every other accepted command is counted
    total = 0;
    for (int i = 0; i < 15; i++) begin
      qstat_read(i, occupancy, stopped);
      total += occupancy;
      if (occupancy > pushed[i] || occupancy < pushed[i] - 2 || stopped)
        fail($sformatf("QSTAT[%0d] OCCUPANCY %0d STOPPED %b with %0d of its commands accepted and none issued, of which at most two in the issue register and skid",
                       i, occupancy, stopped, pushed[i]));
    end
    if (total != FILL_COMMANDS - 2)
      fail($sformatf("OCCUPANCY of queues 0 to 14 adds up to %0d with %0d commands accepted and two of them in the issue register and skid; %0d expected",
                     total, FILL_COMMANDS, FILL_COMMANDS - 2));
    $display("occupancy: queues 0 to 14 hold %0d accepted commands, OCCUPANCY adds up to %0d", FILL_COMMANDS, total);
    in_ready_must_be_low = 1'b0;

    // Drained, with the stopped queue's two commands dropped
    pipeline.ready_low = 1'b0;
    wait_quiet();
    reg_check(REG_QSTAT + 14'(4 * STOPPED_QUEUE), STOPPED_QUEUE);
    reg_check(REG_QINDEX + 14'(4 * STOPPED_QUEUE), STOPPED_QUEUE);
    reg_check(REG_STATUS);

    // One queue's credit held full: CREDIT + 2 of its commands wait
    // ahead of the issue register. The fetch engine ignores in_full, so
    // that the queue meets the credit stall.
    q      = 6;
    credit = 12;
    register_write(REG_QCFG + 14'(4 * q), {1'b0, 19'd0, 4'd1, 8'(credit)});
    pipeline.ready_low = 1'b1;
    fetch.ignore_full  = 1'b1;
    fetch.burst_limit  = 32;
    accepted_before = fetch.accepted_by_queue[q];
    for (int i = 0; i < credit + 6; i++)
      fetch.push(q, make_command(q));
    wait_cycles(100);
    accepted = fetch.accepted_by_queue[q] - accepted_before;
    if (accepted != credit + 4)
      fail($sformatf("queue %0d with credit %0d accepted %0d commands behind a held issue port, %0d expected",
                     q, credit, accepted, credit + 4));
    if (in_ready)
      fail($sformatf("in_ready high while queue %0d has no credit", q));
    qstat_read(q, occupancy, stopped);
    if (occupancy != accepted - 2)
      fail($sformatf("QSTAT[%0d].OCCUPANCY %0d with credit %0d held full and %0d commands accepted, two of them in the issue register and skid; %0d expected",
                     q, occupancy, credit, accepted, accepted - 2));
    $display("occupancy: queue %0d with credit %0d held full, %0d commands accepted, OCCUPANCY %0d", q, credit, accepted, occupancy);
    pipeline.ready_low = 1'b0;
    fetch.burst_limit  = 4;
    wait_quiet();
    fetch.ignore_full  = 1'b0;
    register_write(REG_QCFG + 14'(4 * q), 32'h0000_0120);
    reg_check(REG_QSTAT + 14'(4 * q), q);

    finish_run($sformatf("queue %0d stopped, buffer full behind a held issue port with two of its commands at the intake, queue %0d at credit %0d with the issue port held; QSTAT OCCUPANCY against the commands ahead of the issue register, drained with the stopped queue's commands dropped",
                         STOPPED_QUEUE, q, credit));
  endtask

  // ----------------------------------------------------------------
  // Noisy neighbour: one queue blocked behind syncs, others streaming
  // ----------------------------------------------------------------

  task automatic run_neighbour();
    logic [127:0]   atc;
    logic [127:0]   s1;
    logic [127:0]   s2;
    logic [127:0]   after [16];
    vcq_ref_command atc_seen;
    vcq_ref_command s1_seen;
    vcq_ref_command s2_seen;
    vcq_ref_command seen;
    int             baseline;
    int             others;
    int             held_peak;
    int             waited;
    longint         window_start;
    longint         window_end;
    real            rate;

    watchdog_ns = 150000;
    bring_up(QUEUES);
    pipeline.delay_min = 8;
    pipeline.delay_max = 20;
    cpl_ready_percent  = 90;
    register_write(REG_QCFG + 14'(4 * 5), 32'h0000_0108);

    background(QUEUES, 5);
    background_sync_percent = 0;
    wait_cycles(300);

    atc = make_command(5, 0, OP_ATC_INV);
    s1  = make_sync(5);
    s2  = make_sync(5);
    pipeline.delay_by_address[address_of(atc)] = 1500;
    fetch.push(5, atc);
    fetch.push(5, s1);
    fetch.push(5, s2);
    for (int i = 0; i < 16; i++) begin
      after[i] = make_command(5);
      fetch.push(5, after[i]);
    end
    wait_command(atc, atc_seen);
    wait_command(s1, s1_seen);
    wait_command(s2, s2_seen);
    if (atc_seen == null || s1_seen == null || s2_seen == null) begin
      finish_report("queue 5 not accepted");
      return;
    end
    wait_cycles(100);

    // Throughput of the other queues while queue 5 waits
    window_start = cycle;
    baseline = model.issued_total - model.issued_count[5];
    in_ready_low_longest = 0;
    held_peak = 0;
    for (int i = 0; i < 1000; i++) begin
      wait_cycles(1);
      if (model.accepted_count[5] - left_count[5] > held_peak)
        held_peak = model.accepted_count[5] - left_count[5];
    end
    window_end = cycle;
    others = model.issued_total - model.issued_count[5] - baseline;
    rate   = real'(others) / real'(window_end - window_start);
    if (s1_seen.completed)
      fail("bench: S1 of queue 5 completed inside the window, before the slow acknowledgement");
    if (rate < 0.9)
      fail($sformatf("noisy neighbour: queue 5 (credit 8) holds sync S2 at its head behind S1, which waits for an ATC_INV acknowledged 1500 cycles after issue; the other 63 queues issued %0d commands in cycles %0d to %0d (%0.3f per cycle, 0.900 needed), in_ready stayed low for up to %0d cycles",
                     others, window_start, window_end, rate, in_ready_low_longest));
    $display("neighbour: other queues issued %0.3f commands per cycle while queue 5 was blocked with up to %0d commands in the unit, %0d of its commands still in the fetch engine",
             rate, held_peak, fetch.waiting(5));

    // Queue 5 drains in order once the acknowledgement arrives
    wait_completed(s1_seen, 3000);
    wait_completed(s2_seen, 200);
    waited = 0;
    while (fetch.waiting(5) > 0 || model.issue_list[5].size() > 0) begin
      wait_cycles(1);
      if (++waited > 1000) begin
        fail($sformatf("queue 5: %0d commands still in the fetch engine and %0d not issued after 1000 more cycles",
                       fetch.waiting(5), model.issue_list[5].size()));
        break;
      end
    end
    if (!atc_seen.acked || !s1_seen.completed || atc_seen.ack_cycle >= s1_seen.complete_cycle)
      fail("queue 5: S1 did not complete after the acknowledgement of the ATC_INV before it");
    if (s1_seen.completed && s2_seen.completed && s2_seen.complete_cycle <= s1_seen.complete_cycle)
      fail($sformatf("queue 5: S2 completed at cycle %0d, not after S1 at cycle %0d", s2_seen.complete_cycle, s1_seen.complete_cycle));
    for (int i = 0; i < 16; i++) begin
      seen = handle_of(after[i]);
      if (seen == null || !seen.issued)
        fail($sformatf("queue 5: command %0d of 16 behind S2 never issued", i + 1));
      else if (seen.issue_cycle <= s1_seen.complete_cycle)
        fail($sformatf("queue 5: command %0d of 16 behind S2 issued at cycle %0d, before S1 completed at cycle %0d",
                       i + 1, seen.issue_cycle, s1_seen.complete_cycle));
    end
    $display("neighbour: ATC_INV acknowledged at cycle %0d, S1 completed at %0d, S2 at %0d, queue 5's last command issued by cycle %0d",
             atc_seen.ack_cycle, s1_seen.complete_cycle, s2_seen.complete_cycle, cycle);
    finish_run($sformatf("queue 5 with credit 8 sent an ATC_INV acknowledged after 1500 cycles, two syncs and 16 commands while 63 queues streamed, the fetch engine keeping to the turn rule; others issued %0.3f per cycle in the window, queue 5 drained in order after the acknowledgement",
                         rate));
  endtask

  // ----------------------------------------------------------------
  // Directed runs from the sync ordering models
  // ----------------------------------------------------------------

  // Cycle numbers of a scenario count from base, the edge at which its
  // first command is accepted
  longint base          = 0;
  bit     scenario_log  = 1'b0;
  bit     cpl_seen [longint];
  int     scenarios_run = 0;

  task automatic scenario_start();
    core_reset_pulse(0.3 * core_period, 6, 0.5 * core_period, 1'b0);
    wait_init_done();
    owner_write(3);
    owner_write(9);
    register_write(REG_CTRL, 32'd1);
    pipeline.delay_min      = 4;
    pipeline.delay_max      = 4;
    pipeline.ready_low_from = -1;
    pipeline.ready_low_to   = -1;
    cpl_low_from            = -1;
    cpl_low_to              = -1;
    wait_quiet();
    base = cycle + 8;
    cpl_seen.delete();
    scenario_log = 1'b1;
    scenarios_run++;
  endtask

  function logic [127:0] plan_at(longint at, int q, logic [127:0] cmd);
    fetch.plan(base + at, q, cmd);
    return cmd;
  endfunction

  function logic [127:0] tlbi(int q);
    return make_command(q, 0, OP_TLBI_NH_VAA);
  endfunction

  function vcq_ref_command handle_of(logic [127:0] cmd);
    if (accepted_by_address.exists(cmd[127:64]))
      return accepted_by_address[cmd[127:64]];
    return null;
  endfunction

  function longint issued_at(logic [127:0] cmd);
    vcq_ref_command c;
    c = handle_of(cmd);
    return (c != null && c.issued) ? c.issue_cycle - base : -1;
  endfunction

  function longint completed_at(logic [127:0] cmd);
    vcq_ref_command c;
    c = handle_of(cmd);
    return (c != null && c.completed) ? c.complete_cycle - base : -1;
  endfunction

  function void expect_at(string scenario, string what, longint seen, longint expected);
    if (seen < 0)
      fail($sformatf("scenario %s: %s never seen, expected in cycle %0d", scenario, what, expected));
    else if (seen != expected)
      fail($sformatf("scenario %s: %s in cycle %0d, expected in cycle %0d", scenario, what, seen, expected));
  endfunction

  function void expect_cpl(string scenario, longint first, longint last, bit level);
    for (longint c = first; c <= last; c++)
      if (cpl_seen.exists(base + c) && cpl_seen[base + c] != level)
        fail($sformatf("scenario %s: cpl_valid %b in cycle %0d, expected %b in cycles %0d to %0d",
                       scenario, cpl_seen[base + c], c, level, first, last));
  endfunction

  task automatic wait_offered(logic [127:0] cmd, output vcq_ref_command c);
    int waited;
    waited = 0;
    c = handle_of(cmd);
    while (c == null || !c.offered) begin
      wait_cycles(1);
      c = handle_of(cmd);
      if (++waited > 500) begin
        fail($sformatf("command 0x%032h never offered", cmd));
        return;
      end
    end
  endtask

  task automatic scenario_end();
    wait_quiet();
    scenario_log = 1'b0;
  endtask

  task automatic run_scenarios();
    logic [127:0]   c [34];
    logic [127:0]   a;
    logic [127:0]   b;
    logic [127:0]   x;
    logic [127:0]   y;
    vcq_ref_command seen;
    vcq_ref_command other;

    watchdog_ns = 150000;
    bring_up(16);

    // 1 Head bypass, with two, three and four commands
    scenario_start();
    for (int n = 2; n <= 4; n++) begin
      base = cycle + 8;
      for (int k = 0; k < n; k++)
        c[k] = plan_at(k, 3, tlbi(3));
      wait_quiet();
      for (int k = 0; k < n; k++)
        expect_at("1", $sformatf("command %0d of %0d on iss_", k + 1, n), issued_at(c[k]), 8 + k);
    end
    scenario_end();

    // 2 Back-to-back syncs of one queue
    scenario_start();
    a = plan_at(0, 3, make_sync(3));
    b = plan_at(1, 3, make_sync(3));
    scenario_end();
    expect_at("2", "s1 on cpl_", completed_at(a), 10);
    expect_cpl("2", 11, 14, 1'b0);
    expect_at("2", "s2 on cpl_", completed_at(b), 15);

    // 3 Second sync held behind an unaccepted completion
    scenario_start();
    cpl_low_from = base;
    cpl_low_to   = base + 39;
    a = plan_at(0, 3, make_sync(3));
    b = plan_at(1, 3, make_sync(3));
    x = plan_at(2, 3, tlbi(3));
    for (int k = 0; k < 4; k++)
      c[k] = plan_at(3 + k, 9, tlbi(9));
    scenario_end();
    for (int k = 0; k < 4; k++)
      expect_at("3", $sformatf("queue 9 command %0d on iss_", k + 1), issued_at(c[k]), 11 + k);
    expect_cpl("3", 9, 9, 1'b0);
    expect_cpl("3", 10, 40, 1'b1);
    expect_at("3", "s1 taken on cpl_", completed_at(a), 40);
    expect_at("3", "x on iss_", issued_at(x), 44);
    expect_at("3", "s2 on cpl_", completed_at(b), 45);

    // 4 Sync at the head while the previous sync waits
    scenario_start();
    x = plan_at(0, 3, tlbi(3));
    a = plan_at(1, 3, make_sync(3));
    y = plan_at(2, 3, tlbi(3));
    b = plan_at(3, 3, make_sync(3));
    pipeline.delay_by_address[address_of(x)] = pipeline.NEVER;
    pipeline.delay_by_address[address_of(y)] = pipeline.NEVER;
    for (int k = 0; k < 20; k++) begin
      c[k] = plan_at(4 + k, 9, tlbi(9));
      pipeline.delay_by_address[address_of(c[k])] = 2;
    end
    wait_offered(x, seen);
    pipeline.retime(seen.tag, base + 30);
    wait_offered(y, seen);
    pipeline.retime(seen.tag, base + 31);
    scenario_end();
    expect_at("4", "x on iss_", issued_at(x), 8);
    expect_at("4", "y on iss_", issued_at(y), 10);
    for (int k = 0; k < 20; k++)
      expect_at("4", $sformatf("queue 9 command %0d on iss_", k + 1), issued_at(c[k]), 12 + k);
    expect_at("4", "s1 on cpl_", completed_at(a), 33);
    expect_at("4", "s2 on cpl_", completed_at(b), 38);
    expect_cpl("4", 0, 32, 1'b0);

    // 5 Sync with nothing outstanding
    scenario_start();
    a = plan_at(0, 3, make_sync(3));
    scenario_end();
    expect_cpl("5", 0, 9, 1'b0);
    expect_at("5", "s on cpl_", completed_at(a), 10);

    // 6 Tag still in the issue register at hand-off
    scenario_start();
    pipeline.ready_low_from = base;
    pipeline.ready_low_to   = base + 19;
    x = plan_at(0, 3, tlbi(3));
    a = plan_at(1, 3, make_sync(3));
    pipeline.delay_by_address[address_of(x)] = pipeline.NEVER;
    wait_offered(x, seen);
    expect_at("6", "x offered on iss_", seen.offer_cycle - base, 8);
    pipeline.retime(seen.tag, base + 25);
    scenario_end();
    expect_at("6", "x taken on iss_", issued_at(x), 20);
    expect_cpl("6", 0, 27, 1'b0);
    expect_at("6", "s on cpl_", completed_at(a), 28);

    // 7 Acknowledgement in the hand-off cycle
    scenario_start();
    x = plan_at(0, 3, tlbi(3));
    a = plan_at(2, 3, make_sync(3));
    pipeline.delay_by_address[address_of(x)] = pipeline.NEVER;
    wait_offered(x, seen);
    pipeline.retime(seen.tag, base + 9);
    scenario_end();
    expect_at("7", "x on iss_", issued_at(x), 8);
    expect_at("7", "s on cpl_", completed_at(a), 12);

    // 8 Stray acknowledgements
    scenario_start();
    pipeline.inject(17, base);
    x = plan_at(2, 3, tlbi(3));
    a = plan_at(20, 3, make_sync(3));
    wait_offered(x, seen);
    pipeline.inject(seen.tag, base + 16);
    scenario_end();
    expect_at("8", "x on iss_", issued_at(x), 10);
    expect_at("8", "x acknowledged", seen.ack_cycle - base, 14);
    expect_at("8", "s on cpl_", completed_at(a), 30);
    reg_check(REG_STRAY_ACK);
    if (model.stray_count != 2)
      fail($sformatf("scenario 8: %0d strays counted by the model, 2 expected", model.stray_count));

    // 9 Stray acknowledgement in the allocation cycle
    scenario_start();
    x = plan_at(0, 3, tlbi(3));
    a = plan_at(1, 3, make_sync(3));
    pipeline.delay_by_address[address_of(x)] = pipeline.NEVER;
    pipeline.inject(0, base + 7);
    wait_offered(x, seen);
    pipeline.retime(seen.tag, base + 20);
    scenario_end();
    expect_at("9", "x on iss_", issued_at(x), 8);
    expect_cpl("9", 0, 22, 1'b0);
    expect_at("9", "s on cpl_", completed_at(a), 23);
    reg_check(REG_STRAY_ACK);
    if (model.stray_count != 1)
      fail($sformatf("scenario 9: %0d strays counted by the model, 1 expected", model.stray_count));

    // 10 Completion order across queues, then with cpl_ready low. With
    // cpl_ready low through cycle 19, b can be taken at the end of cycle
    // 20 at the earliest, and a follows in cycle 21.
    for (int held = 0; held < 2; held++) begin
      scenario_start();
      if (held) begin
        cpl_low_from = base + 12;
        cpl_low_to   = base + 19;
      end
      x = plan_at(0, 3, tlbi(3));
      a = plan_at(1, 3, make_sync(3));
      b = plan_at(2, 9, make_sync(9));
      pipeline.delay_by_address[address_of(x)] = 3;
      scenario_end();
      expect_at("10", "x on iss_", issued_at(x), 8);
      expect_at("10", "b on cpl_", completed_at(b), held ? 20 : 12);
      expect_at("10", "a on cpl_", completed_at(a), held ? 21 : 14);
    end

    // 11 Two syncs complete in one cycle
    scenario_start();
    x = plan_at(0, 3, tlbi(3));
    a = plan_at(1, 3, make_sync(3));
    b = plan_at(3, 9, make_sync(9));
    pipeline.delay_by_address[address_of(x)] = 2;
    scenario_end();
    expect_at("11", "x on iss_", issued_at(x), 8);
    if (!((completed_at(a) == 13 && completed_at(b) == 14) || (completed_at(a) == 14 && completed_at(b) == 13)))
      fail($sformatf("scenario 11: completions in cycles %0d and %0d, expected 13 and 14", completed_at(a), completed_at(b)));

    // 11 repeated, with a third completion of its own in each round, so
    // that the pair of one edge moves on by three entries of the
    // completion order queue a round and lands on every entry in turn
    scenario_start();
    for (int round = 0; round < 64; round++) begin
      longint t;
      t = 40 * round;
      x = plan_at(t, 3, tlbi(3));
      a = plan_at(t + 1, 3, make_sync(3));
      b = plan_at(t + 3, 9, make_sync(9));
      y = plan_at(t + 22, 9, make_sync(9));
      pipeline.delay_by_address[address_of(x)] = 2;
    end
    scenario_end();
    if (!((completed_at(a) == 2533 && completed_at(b) == 2534) || (completed_at(a) == 2534 && completed_at(b) == 2533)))
      fail($sformatf("scenario 11, round 64: completions in cycles %0d and %0d, expected 2533 and 2534", completed_at(a), completed_at(b)));

    // 12 All tags outstanding
    scenario_start();
    for (int k = 0; k < 32; k++) begin
      c[k] = plan_at(k, 3, tlbi(3));
      pipeline.delay_by_address[address_of(c[k])] = pipeline.NEVER;
    end
    x = plan_at(32, 3, tlbi(3));
    b = plan_at(33, 9, make_sync(9));
    wait_offered(c[5], seen);
    pipeline.retime(seen.tag, base + 50);
    wait_offered(x, other);
    wait_cycles(10);
    pipeline.release_all();
    scenario_end();
    for (int k = 0; k < 32; k++)
      expect_at("12", $sformatf("command %0d on iss_", k + 1), issued_at(c[k]), 8 + k);
    expect_at("12", "z on iss_", issued_at(x), 52);
    if (other != null && other.tag != seen.tag)
      fail($sformatf("scenario 12: z took tag %0d, the only free tag was %0d", other.tag, seen.tag));
    expect_at("12", "b on cpl_", completed_at(b), 55);

    if (fetch.planned_late > 0)
      fail($sformatf("bench: %0d planned commands found the previous one still waiting", fetch.planned_late));
    if (fetch.planned_full > 0)
      fail($sformatf("bench: %0d planned turns started while their queue's in_full was high", fetch.planned_full));
    finish_run($sformatf("the twelve directed runs of the sync ordering models in %0d starts from a core reset, with exact cycles for issue, acknowledgement and completion",
                         scenarios_run));
  endtask

  // ----------------------------------------------------------------
  // Queue configuration write against a rejection of the same queue
  // ----------------------------------------------------------------

  // Edges of one trial for one queue: in_full as seen at the edge, the
  // error event, and the bounds of the flag that the edge sets
  bit     trace_on    = 1'b0;
  int     trace_queue = 0;
  bit     trace_full  [$];
  bit     trace_error [$];
  int     trace_low   [$];
  int     trace_high  [$];

  function void trace_edge();
    if (!trace_on)
      return;
    trace_full.push_back(in_full[trace_queue]);
    trace_error.push_back(err_valid && int'(err_queue) == trace_queue);
    trace_low.push_back(flag_low[trace_queue]);
    trace_high.push_back(flag_high[trace_queue]);
  endfunction

  // The flag seen at edge n of the trace was set at edge n - 1
  function void trace_flag(int n, int credit, string when);
    bit must_high;
    bit must_low;
    must_high = credit - trace_low[n - 1] < 5;
    must_low  = credit - trace_high[n - 1] >= 5;
    if ((must_high && !trace_full[n]) || (must_low && trace_full[n]))
      fail($sformatf("queue %0d: in_full %b %s, against CREDIT %0d with %0d to %0d commands held",
                     trace_queue, trace_full[n], when, credit, trace_low[n - 1], trace_high[n - 1]));
  endfunction

  int qcfg_trials   = 0;
  int qcfg_cleared  = 0;
  int qcfg_stopped  = 0;
  int qcfg_boundary = 0;

  // Six commands of queue q wait behind a held issue port while a QCFG
  // write lowers the credit from 16 to 8 with STOP clear. An illegal
  // opcode of q is accepted offset edges after a fixed point before the
  // request, so its rejection falls before, with or after the write.
  task automatic qcfg_trial(int q, int offset, output bit stopped);
    logic [127:0] bad;
    logic [31:0]  data;
    longint       start;
    int           count_before;
    int           error_at;

    pipeline.ready_low = 1'b1;
    for (int k = 0; k < 6; k++)
      fetch.push(q, make_command(q));
    wait_until_accepted(q);
    wait_cycles(12);

    // Rejection placed against the write
    bad          = make_command(q, 0, 8'h47);
    count_before = error_events;
    @(posedge mgmt_clk);
    @(monitored);
    start = cycle;
    fetch.plan(start + 24 + longint'(offset), q, bad);
    trace_full.delete();
    trace_error.delete();
    trace_low.delete();
    trace_high.delete();
    trace_queue = q;
    trace_on    = 1'b1;
    wait_mgmt(2);
    register_write(REG_QCFG + 14'(4 * q), {1'b0, 19'd0, 4'(model.weight[q]), 8'd8});
    wait_error(q, count_before);
    wait_cycles(3);
    trace_on = 1'b0;
    register_read(REG_QSTAT + 14'(4 * q), data);
    stopped = data[9];
    qcfg_trials++;

    // A write that clears the stop came after the rejection's rewrite
    // stage, so the flags set up to the error event's cycle follow
    // CREDIT 16. A queue left stopped had the write in that stage's cycle
    // or before, so the flag set in the error event's cycle follows
    // CREDIT 8.
    error_at = -1;
    foreach (trace_error[n])
      if (trace_error[n] && error_at < 0)
        error_at = n;
    if (error_at < 1 || error_at + 1 >= trace_full.size()) begin
      fail($sformatf("bench: queue %0d trial at offset %0d has no error event inside its trace", q, offset));
    end else if (stopped) begin
      trace_flag(error_at + 1, 8, "in the cycle after the error event, with the queue left stopped by the rejection");
      qcfg_stopped++;
    end else begin
      trace_flag(error_at, 16, "in the cycle of the error event, with STOP cleared by a later QCFG write");
      trace_flag(error_at + 1, 16, "in the cycle after the error event, with STOP cleared by a later QCFG write");
      qcfg_cleared++;
    end

    // Back to CREDIT 16, through the restart when the queue stopped
    pipeline.ready_low = 1'b0;
    while (!queue_quiet(q))
      wait_cycles(1);
    if (stopped) begin
      model.stop[q] = 1'b1;
      restart_queue(q, int'(model.qindex[q]));
    end
    register_write(REG_QCFG + 14'(4 * q), {1'b0, 19'd0, 4'(model.weight[q]), 8'd16});
  endtask

  task automatic run_qcfg();
    int first_queue;
    int low;
    int high;
    bit low_run;
    bit high_run;
    bit stopped;

    watchdog_ns = 200000;
    bring_up(QUEUES);
    pipeline.delay_min = 8;
    pipeline.delay_max = 12;

    // Offset at which the rejection falls one cycle ahead of the write.
    // A rejection before the request leaves the queue running and one
    // after the acknowledge leaves it stopped, so the search starts on
    // both sides of the write.
    first_queue = random.range(0, QUEUES - 1);
    low      = -20;
    high     = 120;
    low_run  = 1'b0;
    high_run = 1'b0;
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      qcfg_trial(first_queue, middle, stopped);
      if (stopped) begin
        high     = middle;
        high_run = 1'b1;
      end else begin
        low     = middle;
        low_run = 1'b1;
      end
    end
    if (!low_run) begin
      qcfg_trial(first_queue, low, stopped);
      if (stopped)
        fail($sformatf("queue %0d left stopped by a rejection whose rewrite stage came before the QCFG write was requested", first_queue));
    end
    if (!high_run) begin
      qcfg_trial(first_queue, high, stopped);
      if (!stopped)
        fail($sformatf("queue %0d running after a rejection that came after the QCFG write was acknowledged", first_queue));
    end
    $display("qcfg: queue %0d, the rejection at offset %0d leaves the queue running and at %0d stopped",
             first_queue, low, high);

    // Every queue at the boundary
    for (int q = 0; q < QUEUES; q++) begin
      qcfg_trial(q, low, stopped);
      if (!stopped)
        qcfg_boundary++;
    end

    finish_run($sformatf("%0d QCFG writes lowering CREDIT from 16 to 8 against a rejection of the same queue, %0d of them after the rejection's rewrite stage and %0d in or before it; every queue once at the boundary offset, %0d of them left running",
                         qcfg_trials, qcfg_cleared, qcfg_stopped, qcfg_boundary));
  endtask

  // ----------------------------------------------------------------
  // Test mode with scan_en low
  // ----------------------------------------------------------------

  int testmode_reads = 0;

  task automatic bypass_read(int sel, int index, logic [31:0] lo, logic [31:0] hi, bit raw,
                             logic [31:0] expect_lo, logic [31:0] expect_hi, string what);
    logic [31:0] data;
    string       kind;
    if (raw)
      kind = "raw";
    else
      kind = "corrected";
    register_write(REG_TBL_ADDR, {18'd0, table_address(sel, index)});
    register_write(REG_TBL_LO, lo);
    register_write(REG_TBL_HI, hi);
    register_write(REG_TBL_CMD, {30'd0, raw, 1'b0});
    register_read(REG_TBL_LO, data);
    if (data !== expect_lo)
      fail($sformatf("test mode, %s index %0d: TBL_LO reads 0x%08h after a %s read with TBL_LO 0x%08h, expected 0x%08h",
                     what, index, data, kind, lo, expect_lo));
    register_read(REG_TBL_HI, data);
    if (data !== expect_hi)
      fail($sformatf("test mode, %s index %0d: TBL_HI reads 0x%08h after a read with TBL_HI 0x%08h, expected 0x%08h",
                     what, index, data, hi, expect_hi));
    testmode_reads++;
  endtask

  // Registers in flops read as in functional operation
  task automatic check_flop_registers();
    reg_check(REG_ID);
    reg_check(REG_CTRL);
    reg_check(REG_BIST);
    reg_check(REG_ECC_COUNT);
    reg_check(REG_STRAY_ACK);
    reg_check(REG_TBL_ADDR);
    for (int q = 0; q < 4; q++) begin
      reg_check(REG_QCFG + 14'(4 * q), q);
      reg_check(REG_QSTAT + 14'(4 * q), q);
      reg_check(REG_QINDEX + 14'(4 * q), q);
    end
  endtask

  task automatic run_testmode();
    logic [31:0] pattern;
    logic [31:0] high;
    logic [7:0]  address;
    int          index;
    int          sel;
    int          stored [2];

    watchdog_ns = 200000;
    if (!test_mode)
      fail("bench: test_mode low in the test mode run");
    in_ready_must_be_low = 1'b1;
    wait_init_done();
    check_flop_registers();
    for (int q = 0; q < 4; q++)
      register_write(REG_QCFG + 14'(4 * q), {1'b0, 19'd0, 4'(q + 1), 8'(8 + 4 * q)});

    // Map banks: the bank's write data at the read edge, bit 0 XOR the
    // parity of chip enable (1), write enable (0) and address
    for (int bank = 0; bank < 12; bank++) begin
      sel = bank < 8 ? SEL_VSID : SEL_VASID;
      for (int pass = 0; pass < 2; pass++) begin
        pattern = pass == 0 ? random.word() : ~pattern;
        do
          address = 8'(random.word());
        while ((^address) != pass[0]);
        index = (bank % 8) * 256 + int'(address);
        bypass_read(sel, index, pattern, random.word(), 1'b1,
                    pattern ^ {31'd0, ~^address}, 32'd0, $sformatf("map bank %0d", bank));
      end
      bypass_read(sel, index, pattern, 32'd0, 1'b0, {6'd0, pattern[25:0]}, 32'd0,
                  $sformatf("map bank %0d", bank));
    end

    // Owner records: write port at INDEX with TBL_HI:TBL_LO, read port
    // at INDEX, so the parity is always 1
    for (int i = 0; i < 6; i++) begin
      index   = i == 0 ? 0 : (i == 1 ? 63 : random.range(1, 62));
      pattern = random.word();
      high    = random.word();
      bypass_read(SEL_OWNER, index, pattern, high, i[0], pattern ^ 32'd1, high, "owner record");
    end
    bypass_read(SEL_OWNER, 64 + random.range(0, 63), random.word(), random.word(), 1'b0, 32'd0, 32'd0, "owner record");
    bypass_read(SEL_VASID, 1024 + random.range(0, 1023), random.word(), random.word(), 1'b1, 32'd0, 32'd0, "vASID map");

    check_flop_registers();
    $display("testmode: %0d table reads through the collars of 12 map banks and the owner records", testmode_reads);

    // Core reset: logic runs from the third edge after release
    wait_cycles(10);
    core_reset_pulse(0.4 * core_period, 4, 0.3 * core_period, 1'b0);
    model.init_done = 1'b0;
    wait_init_done();
    check_flop_registers();
    bypass_read(SEL_VSID, 5 * 256 + 3, 32'hC3A5_0F96, 32'd0, 1'b1, 32'hC3A5_0F97, 32'd0, "map bank 5");
    bypass_read(SEL_OWNER, 17, 32'h0123_4567, 32'h89AB_CDEF, 1'b1, 32'h0123_4566, 32'h89AB_CDEF, "owner record");

    // Management reset: an access in the first cycle after release
    wait_mgmt(2);
    #(mgmt_period * 0.3);
    mgmt_rst_n = 1'b0;
    wait_mgmt(3);
    #(mgmt_period * 0.45);
    mgmt_rst_n = 1'b1;
    reg_check(REG_ID);
    reg_check(REG_QCFG + 14'(4 * 3), 3);
    $display("testmode: core reset and management reset with the synchronizers bypassed");

    // Entries written in test mode read back once test_mode falls with
    // the unit idle
    stored[0] = random.range(0, VSID_ENTRIES - 1);
    stored[1] = random.range(0, QUEUES - 1);
    table_write(SEL_VSID, stored[0], {6'd0, 26'(random.word())});
    owner_vmid[stored[1]] = 16'(random.word());
    owner_write(stored[1]);
    wait_cycles(20);
    test_mode = 1'b0;
    table_check(SEL_VSID, stored[0]);
    table_check(SEL_VSID, stored[0], 1'b1);
    table_check(SEL_OWNER, stored[1]);
    table_check(SEL_PROGRESS, random.range(0, QUEUES - 1));
    in_ready_must_be_low = 1'b0;

    finish_run($sformatf("test_mode high from power-up with scan_en low: in_full and the port outputs across the power-up reset and a core reset, %0d table reads through the collars of the 12 map banks and the owner records, flop registers, a management reset, and table writes read back after test_mode fell",
                         testmode_reads));
  endtask

  // A run may name several parts, "+test=resets,readreset", which
  // follow one another on the same unit without a reset between them
  string parts_left [$];

  function void split_parts(string names);
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        if (i > start)
          parts_left.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", run_name))
      run_name = "workload";
    split_parts(run_name);
    test = parts_left.pop_front();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(longint'(seed));
    pipeline.reseed(seed);
    fetch.reseed(seed);
    make_tables();
    $display("run %s seed %0d core_clk %0.3f ns mgmt_clk %0.1f ns", run_name, seed, core_period, mgmt_period);

    // Both resets at power-up, released at odd points in the cycle
    #(core_period * 7.3);
    core_rst_n = 1'b1;
    #(mgmt_period * 2.6);
    mgmt_rst_n = 1'b1;
    @(posedge mgmt_clk);

    while (1'b1) begin
      case (test)
        "workload":  run_workload();
        "latency":   run_latency();
        "errors":    run_errors();
        "syncs":     run_syncs();
        "resets":    run_resets();
        "readreset": run_readreset();
        "regport":   run_regport();
        "bist":      run_bist();
        "buffer":    run_buffer();
        "occupancy": run_occupancy();
        "neighbour": run_neighbour();
        "scenarios": run_scenarios();
        "qcfg":      run_qcfg();
        "testmode":  run_testmode();
        default: begin
          fail($sformatf("unknown run %s", test));
          finish_report("setup");
        end
      endcase
      if (parts_left.size() == 0)
        break;
      test = parts_left.pop_front();
      $display("run %s follows on the same unit", test);
    end
  end

endmodule
