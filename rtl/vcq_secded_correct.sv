// ==================================================================
// vcq_secded_correct.sv    Map entry syndrome and correction
// ==================================================================

module vcq_secded_correct
  import vcq_pkg::*;
(
  input  logic [31:0] word,
  output logic [25:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [5:0]  syndrome;
  logic [25:0] flip;

  assign syndrome = word[31:26] ^ secded_check(word[25:0]);

  for (genvar i = 0; i < 26; i++) begin : g_bit
    assign flip[i] = (syndrome == secded_column(i));
  end

  assign data = word[25:0] ^ flip;

  // Every column has odd weight, so an even non-zero syndrome is a double error
  assign corrected     = ^syndrome;
  assign uncorrectable = (syndrome != 6'd0) & !(^syndrome);

endmodule
