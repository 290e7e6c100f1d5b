// ==================================================================
// vcq_revision.sv    Tie cells of the REVISION register
// ==================================================================
//
// One tie cell for each bit, so that synthesis cannot fold the value
// into the read multiplexer: the multiplexer reads each bit as a net,
// and the layout can move that net to the spare tie of the other level
// beside it without touching a base layer.

module vcq_revision (
  output logic [15:0] value
);

  localparam logic [15:0] VALUE = {vcq_revision_pkg::ECO_FIELD,
                                   vcq_revision_pkg::METAL_REVISION};

  for (genvar i = 0; i < 16; i++) begin : g_bit
    if (VALUE[i]) begin : g_high
      TIEHIx1_ASAP7_75t_L u_tie (.H(value[i]));
    end else begin : g_low
      TIELOx1_ASAP7_75t_L u_tie (.L(value[i]));
    end
  end

endmodule
