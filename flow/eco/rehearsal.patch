# rehearsal.patch    Metal-only change 1 of release 1.2, a rehearsal
#
# Applied by make to a copy of the RTL and the model (build/rehearsal).
# REVISION.METAL becomes 0x01, and REVISION.ECO bit 0 reads the ingress
# halted status, from one spare NOR2 and one spare flop.
--- a/rtl/vcq_revision_pkg.sv
+++ b/rtl/vcq_revision_pkg.sv
@@ -9,8 +9,8 @@
 
 package vcq_revision_pkg;
 
-  // Metal revision of release 1.2
-  localparam logic [7:0] METAL_REVISION = 8'h00;
+  // Metal revision of release 1.2, rehearsal change 1
+  localparam logic [7:0] METAL_REVISION = 8'h01;
 
   // ECO field of the REVISION register, reserved for status that a
   // metal-only change adds; zero in this revision
--- a/rtl/vcq_regs.sv
+++ b/rtl/vcq_regs.sv
@@ -493,6 +493,12 @@
     .value (revision)
   );
 
+  // ECO bit 0: CTRL.EN clear or initialization not done, one cycle late
+  logic ingress_halted;
+
+  always_ff @(posedge clk)
+    ingress_halted <= !(ctrl_en && init_done);
+
   always_comb begin
     read_value = '0;
     case (access_word)
@@ -502,7 +508,7 @@
       WORD_BIST:      read_value = {bist_done, |fail, 12'd0, fail};
       WORD_ECC_COUNT: read_value = {16'd0, ecc_count};
       WORD_STRAY_ACK: read_value = {16'd0, stray_count};
-      WORD_REVISION:  read_value = {16'd0, revision};
+      WORD_REVISION:  read_value = {16'd0, revision[15:9], ingress_halted, revision[7:0]};
       WORD_TBL_ADDR:  read_value = {18'd0, tbl_sel, 1'b0, tbl_index};
       WORD_TBL_LO:    read_value = tbl_lo;
       WORD_TBL_HI:    read_value = tbl_hi;
--- a/model/vcq_ref_pkg.sv
+++ b/model/vcq_ref_pkg.sv
@@ -1019,7 +1019,7 @@
         REG_STRAY_ACK:
           value = stray_count;
         REG_REVISION:
-          value = REVISION_VALUE;
+          value = REVISION_VALUE | {23'd0, !(enable && init_done), 8'd0};
         REG_TBL_ADDR:
           value = tbl_addr;
         REG_TBL_LO: begin
