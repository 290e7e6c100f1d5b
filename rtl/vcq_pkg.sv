// ==================================================================
// vcq_pkg.sv    Shared types, codes and SEC-DED functions
// ==================================================================

package vcq_pkg;

  // Sizes
  localparam int BUF_ENTRIES = 128;
  localparam int TAGS        = 32;

  // Opcodes
  localparam logic [7:0] OP_CFGI_STE      = 8'h03;
  localparam logic [7:0] OP_CFGI_CD       = 8'h06;
  localparam logic [7:0] OP_TLBI_NH_ASID  = 8'h11;
  localparam logic [7:0] OP_TLBI_NH_VA    = 8'h12;
  localparam logic [7:0] OP_TLBI_NH_VAA   = 8'h13;
  localparam logic [7:0] OP_TLBI_S12_VMALL = 8'h30;
  localparam logic [7:0] OP_ATC_INV       = 8'h40;
  localparam logic [7:0] OP_SYNC          = 8'h46;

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

  // Table select of the table access slot
  localparam logic [1:0] TBL_VSID     = 2'd0;
  localparam logic [1:0] TBL_VASID    = 2'd1;
  localparam logic [1:0] TBL_OWNER    = 2'd2;
  localparam logic [1:0] TBL_PROGRESS = 2'd3;

  // Command word between the intake and the rewrite stage. For a table
  // read slot the read data travels in addr.
  typedef struct packed {
    logic        slot;
    logic        range_error;
    logic [5:0]  queue_id;
    logic [7:0]  op;
    logic        sid_lookup;
    logic        asid_lookup;
    logic        sync;
    logic [3:0]  code;
    logic [31:0] upper;
    logic [63:0] addr;
  } stage_t;

  // Memory test operation, broadcast to the collars
  typedef struct packed {
    logic       active;
    logic       clear;
    logic       write;
    logic       read;
    logic [7:0] addr;
    logic       data;
  } bist_op_t;

  // Hsiao (32,26) column of data bit i
  function automatic logic [5:0] secded_column(input int i);
    logic [5:0] column;
    int         count;
    column = '0;
    count  = 0;
    if (i < 20) begin
      for (int a = 0; a < 6; a++)
        for (int b = a + 1; b < 6; b++)
          for (int c = b + 1; c < 6; c++) begin
            if (count == i)
              column = (6'd1 << a) | (6'd1 << b) | (6'd1 << c);
            count++;
          end
    end else begin
      column = ~(6'd1 << (i - 20));
    end
    return column;
  endfunction

  function automatic logic [5:0] secded_check(input logic [25:0] data);
    logic [5:0] check;
    check = '0;
    for (int i = 0; i < 26; i++)
      if (data[i])
        check = check ^ secded_column(i);
    return check;
  endfunction

  function automatic logic [31:0] secded_encode(input logic [25:0] data);
    return {secded_check(data), data};
  endfunction

endpackage
