// ==================================================================
// vcq_regs.sv    Core-side registers, initialization and memory test
// ==================================================================

module vcq_regs #(
  parameter int QUEUES = 64
) (
  input  logic              clk,
  input  logic              run,

  // Register port crossing
  input  logic              req_level,
  input  logic              req_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0]       req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]       req_wdata,
  output logic              ack_level,
  output logic [31:0]       ack_rdata,

  // Memory test pins
  input  logic              bist_start,
  output logic              bist_done,
  output logic              bist_fail,

  // Pipeline control and status
  output logic              init_done,
  output logic              ingress_enable,
  input  logic              idle,
  input  logic [7:0]        buf_count,
  input  logic              ecc_corrected,
  input  logic              stray_ack,

  // Table access
  output logic              tbl_req,
  output logic              tbl_write,
  output logic              tbl_raw,
  output logic [1:0]        tbl_sel,
  output logic [10:0]       tbl_index,
  output logic [31:0]       tbl_lo,
  output logic [31:0]       tbl_hi,
  input  logic              tbl_done,
  input  logic [31:0]       tbl_rd_lo,
  input  logic [31:0]       tbl_rd_hi,

  // Queue configuration and status
  output logic              qcfg_we,
  output logic [5:0]        qcfg_queue,
  output logic [7:0]        qcfg_credit,
  output logic [3:0]        qcfg_weight,
  output logic              qcfg_stop,
  output logic              qindex_we,
  output logic [5:0]        qindex_queue,
  output logic [15:0]       qindex_value,
  output logic [5:0]        qstat_queue,
  input  logic [7:0]        qstat_credit,
  input  logic [3:0]        qstat_weight,
  input  logic              qstat_stop,
  input  logic [7:0]        qstat_occupancy,
  input  logic              qstat_sync_pending,
  input  logic [15:0]       qstat_index,

  // Memory test controllers and collars
  output vcq_pkg::bist_op_t bist_op_a,
  output vcq_pkg::bist_op_t bist_op_b,
  input  logic [17:0]       fail
);

  // ================================================================
  // Register words
  // ================================================================

  localparam logic [31:0] BLOCK_ID = 32'h5643_0001;

  localparam logic [11:0] WORD_ID        = 12'h000;
  localparam logic [11:0] WORD_CTRL      = 12'h001;
  localparam logic [11:0] WORD_STATUS    = 12'h002;
  localparam logic [11:0] WORD_BIST      = 12'h003;
  localparam logic [11:0] WORD_ECC_COUNT = 12'h004;
  localparam logic [11:0] WORD_STRAY_ACK = 12'h005;
  localparam logic [11:0] WORD_REVISION  = 12'h006;
  localparam logic [11:0] WORD_TBL_ADDR  = 12'h008;
  localparam logic [11:0] WORD_TBL_LO    = 12'h009;
  localparam logic [11:0] WORD_TBL_HI    = 12'h00A;
  localparam logic [11:0] WORD_TBL_CMD   = 12'h00B;

  localparam logic [5:0]  BLOCK_QCFG     = 6'h04;
  localparam logic [5:0]  BLOCK_QSTAT    = 6'h06;
  localparam logic [5:0]  BLOCK_QINDEX   = 6'h08;

  // Idle is trusted only eight cycles after ingress_enable falls, because
  // commands accepted while in_ready follows it reach the idle flag late.
  localparam logic [2:0]  SETTLE_LAST    = 3'd7;

  // ================================================================
  // Synchronizers
  // ================================================================

  logic req_seen;
  logic start_seen;

  vcq_sync_bit u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_seen)
  );

  vcq_sync_bit u_start_sync (
    .clk (clk),
    .d   (bist_start),
    .q   (start_seen)
  );

  // ================================================================
  // Memory test sequence
  // ================================================================

  typedef enum logic [2:0] {
    TEST_INIT,
    TEST_INIT_WAIT,
    TEST_READY,
    TEST_QUIESCE,
    TEST_RUN,
    TEST_WAIT
  } test_state_t;

  test_state_t test_state;
  logic        start_last;
  logic        start_pending;
  logic [2:0]  settle;
  logic        busy_a;
  logic        busy_b;
  logic        test_busy;
  logic        test_request;
  logic        ctrl_start;

  assign test_busy    = (test_state == TEST_QUIESCE) || (test_state == TEST_RUN) || (test_state == TEST_WAIT);
  assign test_request = (test_state == TEST_READY) && (start_pending || ctrl_start);

  // The pin history resets high, so a pin held high through a core
  // reset starts no test. A rise during initialization waits for it.
  always_ff @(posedge clk) begin
    if (!run) begin
      start_last    <= 1'b1;
      start_pending <= 1'b0;
    end else begin
      start_last <= start_seen;
      if (test_busy || test_request)
        start_pending <= 1'b0;
      else if (start_seen && !start_last)
        start_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      test_state <= TEST_INIT;
      init_done  <= 1'b0;
      settle     <= '0;
      bist_done  <= 1'b0;
      bist_fail  <= 1'b0;
    end else begin
      case (test_state)
        TEST_INIT: begin
          test_state <= TEST_INIT_WAIT;
        end

        TEST_INIT_WAIT: begin
          if (!busy_a && !busy_b) begin
            test_state <= TEST_READY;
            init_done  <= 1'b1;
          end
        end

        TEST_READY: begin
          settle <= '0;
          if (test_request) begin
            test_state <= TEST_QUIESCE;
            bist_done  <= 1'b0;
            bist_fail  <= 1'b0;
          end
        end

        TEST_QUIESCE: begin
          if (settle != SETTLE_LAST)
            settle <= settle + 3'd1;
          else if (idle && !tbl_req)
            test_state <= TEST_RUN;
        end

        TEST_RUN: begin
          test_state <= TEST_WAIT;
        end

        TEST_WAIT: begin
          if (!busy_a && !busy_b) begin
            test_state <= TEST_READY;
            bist_done  <= 1'b1;
            bist_fail  <= |fail;
          end
        end

        default: begin
          test_state <= TEST_INIT;
        end
      endcase
    end
  end

  // Controller A: twelve map banks
  vcq_bist_ctrl #(
    .DEPTH (256)
  ) u_bist_a (
    .clk   (clk),
    .run   (run),
    .start (test_state == TEST_RUN),
    .init  (test_state == TEST_INIT),
    .busy  (busy_a),
    .op    (bist_op_a)
  );

  // Controller B: six register files
  vcq_bist_ctrl #(
    .DEPTH (128)
  ) u_bist_b (
    .clk   (clk),
    .run   (run),
    .start (test_state == TEST_RUN),
    .init  (test_state == TEST_INIT),
    .busy  (busy_b),
    .op    (bist_op_b)
  );

  // ================================================================
  // Access sequence
  // ================================================================

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_READ,
    ACCESS_HOLD,
    ACCESS_TABLE,
    ACCESS_FINISH
  } access_state_t;

  access_state_t access_state;
  logic          access_write;
  logic [11:0]   access_word;
  logic [31:0]   access_wdata;
  logic          access_lost;
  logic          access_begin;
  logic          lost_now;

  logic [5:0]    access_block;
  logic [5:0]    access_queue;
  logic          queue_valid;
  logic          write_now;
  logic          table_command;

  // A request is served only while the acknowledge is low and after initialization
  assign access_begin  = (access_state == ACCESS_IDLE) && req_seen && !ack_level && init_done;
  assign lost_now      = access_lost || !req_seen;

  assign access_block  = access_word[11:6];
  assign access_queue  = access_word[5:0];
  assign queue_valid   = (7'(access_queue) < 7'(QUEUES));
  assign write_now     = (access_state == ACCESS_DECODE) && access_write;
  assign table_command = write_now && (access_word == WORD_TBL_CMD);
  assign ctrl_start    = write_now && (access_word == WORD_CTRL) && access_wdata[1];

  // Request fields are stable while req_seen is high, so they are
  // sampled here without further synchronization.
  always_ff @(posedge clk) begin
    if (access_begin) begin
      access_write <= req_write;
      access_word  <= req_addr[13:2];
      access_wdata <= req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      access_state <= ACCESS_IDLE;
      access_lost  <= 1'b0;
      ack_level    <= 1'b0;
    end else begin
      if (access_begin)
        access_lost <= 1'b0;
      else if (access_state != ACCESS_IDLE && !req_seen)
        access_lost <= 1'b1;

      case (access_state)
        ACCESS_IDLE: begin
          if (access_begin)
            access_state <= ACCESS_DECODE;
          if (!req_seen)
            ack_level <= 1'b0;
        end

        ACCESS_DECODE: begin
          if (!access_write)
            access_state <= ACCESS_READ;
          else if (table_command && test_busy)
            access_state <= ACCESS_HOLD;
          else if (table_command)
            access_state <= ACCESS_TABLE;
          else
            access_state <= ACCESS_FINISH;
        end

        ACCESS_READ: begin
          access_state <= ACCESS_FINISH;
        end

        // A table command waits for the memory test, or is dropped with its request
        ACCESS_HOLD: begin
          if (lost_now)
            access_state <= ACCESS_FINISH;
          else if (!test_busy)
            access_state <= ACCESS_TABLE;
        end

        ACCESS_TABLE: begin
          if (tbl_done)
            access_state <= ACCESS_FINISH;
        end

        // A request that fell during the access gets no acknowledge
        ACCESS_FINISH: begin
          access_state <= ACCESS_IDLE;
          ack_level    <= !lost_now;
        end

        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Table request, raised on entry to ACCESS_TABLE
  always_ff @(posedge clk) begin
    if (!run) begin
      tbl_req   <= 1'b0;
      tbl_write <= 1'b0;
      tbl_raw   <= 1'b0;
    end else begin
      if (table_command) begin
        tbl_write <= access_wdata[0];
        tbl_raw   <= access_wdata[1];
      end

      if (tbl_done)
        tbl_req <= 1'b0;
      else if ((table_command && !test_busy) || (access_state == ACCESS_HOLD && !lost_now && !test_busy))
        tbl_req <= 1'b1;
    end
  end

  // ================================================================
  // Registers
  // ================================================================

  logic        ctrl_en;
  logic [15:0] ecc_count;
  logic [15:0] stray_count;
  logic [7:0]  credit_field;
  logic [3:0]  weight_field;
  logic [7:0]  credit_written;
  logic [3:0]  weight_written;

  // Control, the start bit always clears EN
  always_ff @(posedge clk) begin
    if (!run)
      ctrl_en <= 1'b0;
    else if (test_request)
      ctrl_en <= 1'b0;
    else if (write_now && access_word == WORD_CTRL)
      ctrl_en <= access_wdata[0] && !access_wdata[1];
  end

  always_ff @(posedge clk) begin
    if (!run)
      ingress_enable <= 1'b0;
    else
      ingress_enable <= ctrl_en && init_done && (test_state == TEST_READY) && !test_request;
  end

  // Saturating counters, an event at the clearing write is kept
  always_ff @(posedge clk) begin
    if (!run)
      ecc_count <= '0;
    else if (write_now && access_word == WORD_ECC_COUNT)
      ecc_count <= {15'd0, ecc_corrected};
    else if (ecc_corrected && ecc_count != 16'hFFFF)
      ecc_count <= ecc_count + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (!run)
      stray_count <= '0;
    else if (write_now && access_word == WORD_STRAY_ACK)
      stray_count <= {15'd0, stray_ack};
    else if (stray_ack && stray_count != 16'hFFFF)
      stray_count <= stray_count + 16'd1;
  end

  // Table address and data
  always_ff @(posedge clk) begin
    if (!run) begin
      tbl_sel   <= '0;
      tbl_index <= '0;
      tbl_lo    <= '0;
      tbl_hi    <= '0;
    end else begin
      if (write_now && access_word == WORD_TBL_ADDR) begin
        tbl_index <= access_wdata[10:0];
        tbl_sel   <= access_wdata[13:12];
      end

      if (write_now && access_word == WORD_TBL_LO)
        tbl_lo <= access_wdata;
      else if (access_state == ACCESS_TABLE && tbl_done && !tbl_write)
        tbl_lo <= tbl_rd_lo;

      if (write_now && access_word == WORD_TBL_HI)
        tbl_hi <= access_wdata;
      else if (access_state == ACCESS_TABLE && tbl_done && !tbl_write)
        tbl_hi <= tbl_rd_hi;
    end
  end

  // Queue configuration, clamped to the legal range
  assign credit_field = access_wdata[7:0];
  assign weight_field = access_wdata[11:8];

  always_comb begin
    if (credit_field < 8'd8)
      credit_written = 8'd8;
    else if (credit_field > 8'd128)
      credit_written = 8'd128;
    else
      credit_written = credit_field;

    if (weight_field == 4'd0)
      weight_written = 4'd1;
    else
      weight_written = weight_field;
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      qcfg_we      <= 1'b0;
      qcfg_queue   <= '0;
      qcfg_credit  <= 8'd16;
      qcfg_weight  <= 4'd1;
      qcfg_stop    <= 1'b0;
      qindex_we    <= 1'b0;
      qindex_queue <= '0;
      qindex_value <= '0;
    end else begin
      qcfg_we   <= write_now && access_block == BLOCK_QCFG && queue_valid;
      qindex_we <= write_now && access_block == BLOCK_QINDEX && queue_valid;
      if (write_now) begin
        qcfg_queue   <= access_queue;
        qcfg_credit  <= credit_written;
        qcfg_weight  <= weight_written;
        qcfg_stop    <= access_wdata[31];
        qindex_queue <= access_queue;
        qindex_value <= access_wdata[15:0];
      end
    end
  end

  // Status select, loaded with the request fields
  always_ff @(posedge clk) begin
    if (!run)
      qstat_queue <= '0;
    else if (access_begin)
      qstat_queue <= req_addr[7:2];
  end

  // ================================================================
  // Read data
  // ================================================================

  logic [31:0] read_value;
  logic [15:0] revision;

  // Metal revision and ECO field, one tie cell a bit
  vcq_revision u_revision (
    .value (revision)
  );

  always_comb begin
    read_value = '0;
    case (access_word)
      WORD_ID:        read_value = BLOCK_ID;
      WORD_CTRL:      read_value = {30'd0, test_busy, ctrl_en};
      WORD_STATUS:    read_value = {16'd0, buf_count, 5'd0, idle, test_busy, init_done};
      WORD_BIST:      read_value = {bist_done, |fail, 12'd0, fail};
      WORD_ECC_COUNT: read_value = {16'd0, ecc_count};
      WORD_STRAY_ACK: read_value = {16'd0, stray_count};
      WORD_REVISION:  read_value = {16'd0, revision};
      WORD_TBL_ADDR:  read_value = {18'd0, tbl_sel, 1'b0, tbl_index};
      WORD_TBL_LO:    read_value = tbl_lo;
      WORD_TBL_HI:    read_value = tbl_hi;
      default: begin
        if (queue_valid && access_block == BLOCK_QCFG)
          read_value = {qstat_stop, 19'd0, qstat_weight, qstat_credit};
        else if (queue_valid && access_block == BLOCK_QSTAT)
          read_value = {22'd0, qstat_stop, qstat_sync_pending, qstat_occupancy};
        else if (queue_valid && access_block == BLOCK_QINDEX)
          read_value = {16'd0, qstat_index};
      end
    endcase
  end

  // Read data has no reset. It crosses to the management side, which
  // can still see the acknowledge level high and take the data for up to
  // two management edges after a core reset has cleared that level. It
  // changes only while the level is low and has been seen low there.
  always_ff @(posedge clk) begin
    if (access_state == ACCESS_READ)
      ack_rdata <= read_value;
    else if (write_now)
      ack_rdata <= '0;
  end

endmodule
