// ==================================================================
// views_top.v    Two VCQ copies for the hand-off view check
// ==================================================================

// u_west stands upright and u_east is mirrored, so their east edges
// face each other. Each copy's issue valid and tag return as the other
// copy's acknowledgement, which gives a path through both timing views.
// Every other port goes to a top port of the copy's own prefix.

module views_top (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         mgmt_clk,
  input  wire         mgmt_rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire         bist_start,

  input  wire         west_in_valid,
  output wire         west_in_ready,
  input  wire [127:0] west_in_cmd,
  input  wire [5:0]   west_in_queue,
  output wire [63:0]  west_in_full,
  input  wire         west_iss_ready,
  output wire [127:0] west_iss_cmd,
  output wire         west_cpl_valid,
  input  wire         west_cpl_ready,
  output wire [63:0]  west_cpl_addr,
  output wire [31:0]  west_cpl_data,
  output wire         west_err_valid,
  output wire [5:0]   west_err_queue,
  output wire [3:0]   west_err_code,
  input  wire         west_reg_req,
  input  wire         west_reg_write,
  input  wire [13:0]  west_reg_addr,
  input  wire [31:0]  west_reg_wdata,
  output wire         west_reg_ack,
  output wire [31:0]  west_reg_rdata,
  output wire         west_bist_done,
  output wire         west_bist_fail,
  input  wire [23:0]  west_scan_in,
  output wire [23:0]  west_scan_out,

  input  wire         east_in_valid,
  output wire         east_in_ready,
  input  wire [127:0] east_in_cmd,
  input  wire [5:0]   east_in_queue,
  output wire [63:0]  east_in_full,
  input  wire         east_iss_ready,
  output wire [127:0] east_iss_cmd,
  output wire         east_cpl_valid,
  input  wire         east_cpl_ready,
  output wire [63:0]  east_cpl_addr,
  output wire [31:0]  east_cpl_data,
  output wire         east_err_valid,
  output wire [5:0]   east_err_queue,
  output wire [3:0]   east_err_code,
  input  wire         east_reg_req,
  input  wire         east_reg_write,
  input  wire [13:0]  east_reg_addr,
  input  wire [31:0]  east_reg_wdata,
  output wire         east_reg_ack,
  output wire [31:0]  east_reg_rdata,
  output wire         east_bist_done,
  output wire         east_bist_fail,
  input  wire [23:0]  east_scan_in,
  output wire [23:0]  east_scan_out
);

  // ----------------------------------------------------------------
  // Links between the facing east edges
  // ----------------------------------------------------------------
  wire       west_to_east_valid;
  wire [4:0] west_to_east_tag;
  wire       east_to_west_valid;
  wire [4:0] east_to_west_tag;

  // ----------------------------------------------------------------
  // Upright copy
  // ----------------------------------------------------------------
  vcq u_west (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .in_valid   (west_in_valid),
    .in_ready   (west_in_ready),
    .in_cmd     (west_in_cmd),
    .in_queue   (west_in_queue),
    .in_full    (west_in_full),
    .iss_valid  (west_to_east_valid),
    .iss_ready  (west_iss_ready),
    .iss_cmd    (west_iss_cmd),
    .iss_tag    (west_to_east_tag),
    .ack_valid  (east_to_west_valid),
    .ack_tag    (east_to_west_tag),
    .cpl_valid  (west_cpl_valid),
    .cpl_ready  (west_cpl_ready),
    .cpl_addr   (west_cpl_addr),
    .cpl_data   (west_cpl_data),
    .err_valid  (west_err_valid),
    .err_queue  (west_err_queue),
    .err_code   (west_err_code),
    .reg_req    (west_reg_req),
    .reg_write  (west_reg_write),
    .reg_addr   (west_reg_addr),
    .reg_wdata  (west_reg_wdata),
    .reg_ack    (west_reg_ack),
    .reg_rdata  (west_reg_rdata),
    .bist_start (bist_start),
    .bist_done  (west_bist_done),
    .bist_fail  (west_bist_fail),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (west_scan_in),
    .scan_out   (west_scan_out)
  );

  // ----------------------------------------------------------------
  // Mirrored copy
  // ----------------------------------------------------------------
  vcq u_east (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .in_valid   (east_in_valid),
    .in_ready   (east_in_ready),
    .in_cmd     (east_in_cmd),
    .in_queue   (east_in_queue),
    .in_full    (east_in_full),
    .iss_valid  (east_to_west_valid),
    .iss_ready  (east_iss_ready),
    .iss_cmd    (east_iss_cmd),
    .iss_tag    (east_to_west_tag),
    .ack_valid  (west_to_east_valid),
    .ack_tag    (west_to_east_tag),
    .cpl_valid  (east_cpl_valid),
    .cpl_ready  (east_cpl_ready),
    .cpl_addr   (east_cpl_addr),
    .cpl_data   (east_cpl_data),
    .err_valid  (east_err_valid),
    .err_queue  (east_err_queue),
    .err_code   (east_err_code),
    .reg_req    (east_reg_req),
    .reg_write  (east_reg_write),
    .reg_addr   (east_reg_addr),
    .reg_wdata  (east_reg_wdata),
    .reg_ack    (east_reg_ack),
    .reg_rdata  (east_reg_rdata),
    .bist_start (bist_start),
    .bist_done  (east_bist_done),
    .bist_fail  (east_bist_fail),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (east_scan_in),
    .scan_out   (east_scan_out)
  );

endmodule
