// ==================================================================
// vcq_translate.sv    Map read, bank select and correction
// ==================================================================

module vcq_translate
  import vcq_pkg::*;
(
  input  logic               clk,
  input  logic               run,

  // From the window check
  input  logic               mr_valid,
  input  stage_t             mr_stage,
  input  logic [7:0]         mr_index,
  input  logic [11:0]        mr_bank,

  // Table access slot
  input  logic               tbl_write,
  input  logic               tbl_raw,
  input  logic [1:0]         tbl_sel,
  input  logic [31:0]        tbl_lo,

  // Map banks, vSID 0-7 then vASID 0-3
  output logic [11:0]        map_ce,
  output logic [11:0]        map_we,
  output logic [7:0]         map_addr,
  output logic [31:0]        map_wdata,
  input  logic [11:0][31:0]  map_rdata,

  // Progress record read of a slot
  output logic               ec_slot,

  // To the rewrite stage
  output logic               bw_valid,
  output stage_t             bw_stage,
  output logic [19:0]        bw_physical,
  output logic               bw_corrected,

  output logic               busy
);

  // ----------------------------------------------------------------
  // MR: address at the pins of the selected bank
  // ----------------------------------------------------------------

  logic map_write;

  assign map_write = mr_stage.slot & tbl_write;
  assign map_ce    = mr_bank;
  assign map_we    = mr_bank & {12{map_write}};
  assign map_addr  = mr_index;
  assign map_wdata = tbl_raw ? tbl_lo : secded_encode(tbl_lo[25:0]);

  // ----------------------------------------------------------------
  // EC register
  // ----------------------------------------------------------------

  logic        ec_valid;
  stage_t      ec_stage;
  logic [11:0] ec_bank;

  always_ff @(posedge clk) begin
    if (!run) begin
      ec_valid <= 1'b0;
      ec_bank  <= '0;
    end else begin
      ec_valid <= mr_valid;
      ec_bank  <= mr_bank & ~{12{map_write}};
    end
  end

  always_ff @(posedge clk) begin
    if (mr_valid) begin
      ec_stage <= mr_stage;
    end
  end

  assign ec_slot = ec_valid & ec_stage.slot;

  // ----------------------------------------------------------------
  // EC: bank select, syndrome, correction
  // ----------------------------------------------------------------

  logic [31:0] map_word;
  logic [25:0] map_data;
  logic        map_corrected;
  logic        map_uncorrectable;
  logic        lookup;
  logic [3:0]  code_next;
  stage_t      stage_next;
  logic [19:0] physical_next;

  vcq_onehot_mux #(
    .INPUTS (12),
    .WIDTH  (32)
  ) u_bank_select (
    .select (ec_bank),
    .data   (map_rdata),
    .out    (map_word)
  );

  vcq_secded_correct u_correct (
    .word          (map_word),
    .data          (map_data),
    .corrected     (map_corrected),
    .uncorrectable (map_uncorrectable)
  );

  assign lookup = !ec_stage.slot & (ec_stage.code == ERR_NONE);

  always_comb begin
    code_next = ec_stage.code;
    if (lookup & ec_stage.sid_lookup) begin
      if (map_uncorrectable)
        code_next = ERR_SID_ECC;
      else if (!map_data[20])
        code_next = ERR_SID_UNMAPPED;
    end else if (lookup & ec_stage.asid_lookup) begin
      if (map_uncorrectable)
        code_next = ERR_ASID_ECC;
      else if (!map_data[16])
        code_next = ERR_ASID_UNMAPPED;
    end
  end

  assign physical_next = ec_stage.sid_lookup ? map_data[19:0] : {4'd0, map_data[15:0]};

  // A map read of a slot returns the corrected entry, or the raw word
  always_comb begin
    stage_next      = ec_stage;
    stage_next.code = code_next;
    if (ec_stage.slot & ((tbl_sel == TBL_VSID) | (tbl_sel == TBL_VASID))) begin
      stage_next.addr = {32'd0, tbl_raw ? map_word : {6'd0, map_data}};
    end
  end

  // ----------------------------------------------------------------
  // BW register
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!run) begin
      bw_valid     <= 1'b0;
      bw_corrected <= 1'b0;
    end else begin
      bw_valid     <= ec_valid;
      bw_corrected <= ec_valid & lookup & (ec_stage.sid_lookup | ec_stage.asid_lookup) & map_corrected;
    end
  end

  always_ff @(posedge clk) begin
    if (ec_valid) begin
      bw_stage    <= stage_next;
      bw_physical <= physical_next;
    end
  end

  assign busy = ec_valid | bw_valid;

endmodule
