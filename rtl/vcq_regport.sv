// ==================================================================
// vcq_regport.sv    Register port, management side
// ==================================================================

module vcq_regport (
  input  logic        mgmt_clk,
  input  logic        mgmt_run,

  // Port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [13:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Crossing to the core
  output logic        req_level,
  output logic        req_write,
  output logic [13:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_level,
  input  logic [31:0] ack_rdata
);

  logic ack_seen;
  logic ack_held;
  logic launch;

  vcq_sync_bit u_ack_sync (
    .clk (mgmt_clk),
    .d   (ack_level),
    .q   (ack_seen)
  );

  // A new request waits until the core has dropped the last acknowledge
  assign launch = reg_req && !req_level && !ack_held && !ack_seen;

  // Handshake levels
  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_run) begin
      req_level <= 1'b0;
      ack_held  <= 1'b0;
    end else begin
      if (launch)
        req_level <= 1'b1;
      else if (req_level && ack_held && !reg_req)
        req_level <= 1'b0;

      if (req_level && !ack_held && ack_seen)
        ack_held <= 1'b1;
      else if (!req_level && ack_held && !ack_seen)
        ack_held <= 1'b0;
    end
  end

  // Request fields have no reset. They keep their value through a
  // management reset because the core may be sampling them.
  always_ff @(posedge mgmt_clk) begin
    if (launch) begin
      req_write <= reg_write;
      req_addr  <= reg_addr;
      req_wdata <= reg_wdata;
    end
  end

  // Read data, stable while the core acknowledge is seen
  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_run)
      reg_rdata <= '0;
    else if (req_level && !ack_held && ack_seen)
      reg_rdata <= ack_rdata;
  end

  assign reg_ack = ack_held && mgmt_run;

endmodule
