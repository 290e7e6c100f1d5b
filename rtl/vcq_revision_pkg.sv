// ==================================================================
// vcq_revision_pkg.sv    Metal revision of the layout
// ==================================================================
//
// The REVISION register reads this value. Each of its bits is driven by
// one tie cell (vcq_revision), beside which the layout keeps a spare tie
// of the other level, so a new revision is a change of metal layers only.
// A layout changed so must come with this value changed to match.

package vcq_revision_pkg;

  // Metal revision of release 1.2
  localparam logic [7:0] METAL_REVISION = 8'h00;

  // ECO field of the REVISION register, reserved for status that a
  // metal-only change adds; zero in this revision
  localparam logic [7:0] ECO_FIELD = 8'h00;

endpackage
