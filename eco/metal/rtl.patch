Threshold 0 turns the packet number threshold event off, the metal-only ECO of release 1.3, with the
fixes of the design review, section "Spare field and metal-only ECO (release 1.3)". Apply with patch -p1 from
the repository root after the release 1.2 patches.

diff -ruN a/rtl/dstx_framer_sched.sv b/rtl/dstx_framer_sched.sv
--- a/rtl/dstx_framer_sched.sv
+++ b/rtl/dstx_framer_sched.sv
@@ -51,6 +51,7 @@
   logic       pn_high_above;   // P[31:16] > T[31:16]
   logic       pn_high_equal;   // P[31:16] == T[31:16]
   logic       pn_low_at;       // P[15:0] >= T[15:0]
+  logic       pn_threshold_on; // T != 0
 
   assign response = (state == STATE_WAIT) && tbl_rsp_valid;
   assign accept = response && tbl_rsp_usable && !tbl_rsp_parity_error;
@@ -116,10 +117,14 @@
   // table's read register sits on a later clock root than this unit, so a
   // whole compare in the accept cycle leaves little slack. Both halves take
   // the threshold of the accept cycle, as the SCI of the context does.
+  // A threshold of 0 turns the compare off. pn_high_above and pn_low_at
+  // are cleared for it, so that no frame can pass.
+  assign pn_threshold_on = |cfg_pn_threshold;
+
   always_ff @(posedge clk) begin
-    pn_high_above <= tbl_rsp_pn[31:16] > cfg_pn_threshold[31:16];
+    pn_high_above <= pn_threshold_on && (tbl_rsp_pn[31:16] > cfg_pn_threshold[31:16]);
     pn_high_equal <= tbl_rsp_pn[31:16] == cfg_pn_threshold[31:16];
-    pn_low_at <= tbl_rsp_pn[15:0] >= cfg_pn_threshold[15:0];
+    pn_low_at <= pn_threshold_on && (tbl_rsp_pn[15:0] >= cfg_pn_threshold[15:0]);
   end
 
   // CONTEXT
