--- a/design.json
+++ b/design.json
@@ -30,6 +30,7 @@
     "rtl/dstx_cmd_cdc_core.sv",
     "rtl/dstx_counters.sv",
     "rtl/dstx_event_sync.sv",
+    "rtl/dstx_pn_event_sync.sv",
     "rtl/dstx_ahb_regs.sv",
     "rtl/dstx_cmd_cdc_ahb.sv",
     "rtl/dstx_pcs_enc.sv",
