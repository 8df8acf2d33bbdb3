Packet number threshold event of release 1.2, with the fixes of the design review, section
"Packet number threshold ECO (release 1.2)", cases E1 to E6. Apply with patch -p1 from the repository root.

diff -ruN a/rtl/alcor_dstx.sv b/rtl/alcor_dstx.sv
--- a/rtl/alcor_dstx.sv
+++ b/rtl/alcor_dstx.sv
@@ -125,6 +125,7 @@
   logic         xg_next;
   logic         cfg_fec_en;
   logic [47:0]  cfg_sci_mac;
+  logic [31:0]  cfg_pn_threshold;
 
   // EVENTS
 
@@ -136,6 +137,9 @@
   logic         ev_load_done;
   logic         ev_zeroize_done;
   logic [5:0]   core_event;
+  logic         ev_pn_threshold;
+  logic         pn_event;
+  logic [7:0]   pn_event_index;
 
   // COMMANDS AND STATUS
 
@@ -157,6 +161,7 @@
   logic         issue_parity_invert;
   logic         issue_fec_en;
   logic [47:0]  issue_sci_mac;
+  logic [31:0]  issue_pn_threshold;
   logic [127:0] stage_key;
   logic [31:0]  stage_pn;
   logic         pending;
@@ -267,6 +272,7 @@
     .rst_n                (rst_core_g1_n),
     .line_down            (line_down),
     .cfg_sci_mac          (cfg_sci_mac),
+    .cfg_pn_threshold     (cfg_pn_threshold),
     .desc_valid           (desc_valid),
     .desc_ready           (desc_ready),
     .desc_first_line      (desc_first_line),
@@ -313,6 +319,7 @@
     .ev_sent              (ev_sent),
     .ev_drop_unusable     (ev_drop_unusable),
     .ev_drop_parity       (ev_drop_parity),
+    .ev_pn_threshold      (ev_pn_threshold),
     .ev_drop_line         (ev_drop_line),
     .key_in_use           (key_in_use),
     .key_clear            (key_clear)
@@ -431,6 +438,7 @@
     .snap_take             (snap_take),
     .cfg_fec_en            (cfg_fec_en),
     .cfg_sci_mac           (cfg_sci_mac),
+    .cfg_pn_threshold      (cfg_pn_threshold),
     .load_busy             (load_busy),
     .sweep_busy            (sweep_busy),
     .status_busy           (status_busy),
@@ -458,6 +466,17 @@
     .dst_event (core_event)
   );
 
+  dstx_pn_event_sync u_pn_event_sync (
+    .src_clk   (clk_core_g2),
+    .src_rst_n (rst_core_g2_n),
+    .src_event (ev_pn_threshold),
+    .src_index (tbl_index),
+    .dst_clk   (clk_ahb_root),
+    .dst_rst_n (rst_ahb_q_n),
+    .dst_event (pn_event),
+    .dst_index (pn_event_index)
+  );
+
   // AHB DOMAIN
 
   dstx_ahb_regs u_ahb_regs (
@@ -481,12 +500,15 @@
     .issue_parity_invert (issue_parity_invert),
     .issue_fec_en        (issue_fec_en),
     .issue_sci_mac       (issue_sci_mac),
+    .issue_pn_threshold  (issue_pn_threshold),
     .stage_key           (stage_key),
     .stage_pn            (stage_pn),
     .pending             (pending),
     .accepted            (accepted),
     .accepted_op         (accepted_op),
     .core_event          (core_event),
+    .pn_event            (pn_event),
+    .pn_event_index      (pn_event_index),
     .status_busy         (status_busy),
     .status_core_ready   (status_core_ready),
     .status_line_ready   (line_ready),
@@ -502,6 +524,7 @@
     .issue_parity_invert   (issue_parity_invert),
     .issue_fec_en          (issue_fec_en),
     .issue_sci_mac         (issue_sci_mac),
+    .issue_pn_threshold    (issue_pn_threshold),
     .stage_key             (stage_key),
     .stage_pn              (stage_pn),
     .pending               (pending),
diff -ruN a/rtl/dstx_ahb_regs.sv b/rtl/dstx_ahb_regs.sv
--- a/rtl/dstx_ahb_regs.sv
+++ b/rtl/dstx_ahb_regs.sv
@@ -22,12 +22,15 @@
   output logic             issue_parity_invert,
   output logic             issue_fec_en,
   output logic [47:0]      issue_sci_mac,
+  output logic [31:0]      issue_pn_threshold,
   output logic [127:0]     stage_key,
   output logic [31:0]      stage_pn,
   input  logic             pending,
   input  logic             accepted,
   input  logic [2:0]       accepted_op,
   input  logic [5:0]       core_event,        // LOAD_DONE to DROP_LINE, one cycle each
+  input  logic             pn_event,          // PN_THRESHOLD, one cycle
+  input  logic [7:0]       pn_event_index,    // its association, valid with it
   input  logic             status_busy,       // asynchronous
   input  logic             status_core_ready, // asynchronous
   input  logic             status_line_ready, // asynchronous
@@ -47,6 +50,8 @@
   localparam logic [9:0] WORD_STATUS = 10'h00A;
   localparam logic [9:0] WORD_EVENTS = 10'h00B;
   localparam logic [9:0] WORD_IRQ_EN = 10'h00C;
+  localparam logic [9:0] WORD_PN_THRESHOLD = 10'h00D;
+  localparam logic [9:0] WORD_PN_INDEX = 10'h00E;
   localparam logic [9:0] WORD_CNT_SENT = 10'h010;
   localparam logic [9:0] WORD_CNT_UNUSABLE = 10'h011;
   localparam logic [9:0] WORD_CNT_PARITY = 10'h012;
@@ -70,8 +75,10 @@
   logic [47:0] sci_mac;
   logic [3:0][31:0] key_word;
   logic [31:0] pn_init;
-  logic [7:0]  events;
-  logic [7:0]  irq_en;
+  logic [31:0] pn_threshold;
+  logic [8:0]  events;
+  logic [8:0]  irq_en;
+  logic [7:0]  pn_index;
   logic [4:0][31:0] count;
   logic        write_key;
   logic        write_pn;
@@ -80,7 +87,7 @@
   logic        cmd_error;
   logic        snapshot_done;
   logic        clear_stage;
-  logic [7:0]  events_clear;
+  logic [8:0]  events_clear;
 
   // ADDRESS PHASE
 
@@ -128,8 +135,10 @@
       WORD_SCI_HI: read_value = sci_mac[47:16];
       WORD_SCI_LO: read_value = {16'd0, sci_mac[15:0]};
       WORD_STATUS: read_value = {28'd0, status};
-      WORD_EVENTS: read_value = {24'd0, events};
-      WORD_IRQ_EN: read_value = {24'd0, irq_en};
+      WORD_EVENTS: read_value = {23'd0, events};
+      WORD_IRQ_EN: read_value = {23'd0, irq_en};
+      WORD_PN_THRESHOLD: read_value = pn_threshold;
+      WORD_PN_INDEX: read_value = {24'd0, pn_index};
       WORD_CNT_SENT: read_value = count[0];
       WORD_CNT_UNUSABLE: read_value = count[1];
       WORD_CNT_PARITY: read_value = count[2];
@@ -152,6 +161,7 @@
   assign issue_parity_invert = ahb_hwdata[16];
   assign issue_fec_en = fec_en;
   assign issue_sci_mac = sci_mac;
+  assign issue_pn_threshold = pn_threshold;
 
   assign cmd_error = (write_cmd & (pending | ~op_valid)) | ((write_key | write_pn) & pending);
   assign snapshot_done = accepted & (accepted_op == OP_SNAPSHOT);
@@ -164,12 +174,14 @@
       fec_en <= 1'b1;
       sci_mac <= '0;
       irq_en <= '0;
+      pn_threshold <= 32'hC000_0000;
     end else if (write_valid) begin
       case (write_word)
         WORD_CTRL: fec_en <= ahb_hwdata[0];
         WORD_SCI_HI: sci_mac[47:16] <= ahb_hwdata;
         WORD_SCI_LO: sci_mac[15:0] <= ahb_hwdata[15:0];
-        WORD_IRQ_EN: irq_en <= ahb_hwdata[7:0];
+        WORD_IRQ_EN: irq_en <= ahb_hwdata[8:0];
+        WORD_PN_THRESHOLD: pn_threshold <= ahb_hwdata;
         default: ;
       endcase
     end
@@ -197,18 +209,30 @@
 
   // EVENTS AND INTERRUPT
 
-  assign events_clear = (write_valid && write_word == WORD_EVENTS) ? ahb_hwdata[7:0] : 8'd0;
+  assign events_clear = (write_valid && write_word == WORD_EVENTS) ? ahb_hwdata[8:0] : 9'd0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       events <= '0;
       ahb_irq <= 1'b0;
     end else begin
-      events <= (events & ~events_clear) | {snapshot_done, cmd_error, core_event};
+      events <= (events & ~events_clear) | {pn_event, snapshot_done, cmd_error, core_event};
       ahb_irq <= |(events & irq_en);
     end
   end
 
+  // PACKET NUMBER INDEX
+
+  // An event in the cycle of a write that clears bit 8 counts as the first
+  // after the clear, so the index is taken then too.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pn_index <= '0;
+    end else if (pn_event && (!events[8] || events_clear[8])) begin
+      pn_index <= pn_event_index;
+    end
+  end
+
   // COUNTER SNAPSHOT
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/dstx_cmd_cdc_ahb.sv b/rtl/dstx_cmd_cdc_ahb.sv
--- a/rtl/dstx_cmd_cdc_ahb.sv
+++ b/rtl/dstx_cmd_cdc_ahb.sv
@@ -8,6 +8,7 @@
   input  logic         issue_parity_invert,
   input  logic         issue_fec_en,
   input  logic [47:0]  issue_sci_mac,
+  input  logic [31:0]  issue_pn_threshold,
   input  logic [127:0] stage_key,
   input  logic [31:0]  stage_pn,
   output logic         pending,
@@ -25,6 +26,7 @@
 );
 
   localparam logic [1:0] IDLE = 2'b00;
+  localparam logic [2:0] OP_CONFIG = 3'd3;
 
   // Resets during a handshake:
   // - AHB reset before the core has seen the request: the request drops, and
@@ -60,6 +62,7 @@
   logic       issued_parity_invert;
   logic       issued_fec_en;
   logic [47:0] issued_sci_mac;
+  logic [31:0] issued_pn_threshold;
   logic       raise;
 
   dstx_sync #(.WIDTH(2)) u_sync_state (
@@ -78,6 +81,7 @@
       issued_parity_invert <= issue_parity_invert;
       issued_fec_en <= issue_fec_en;
       issued_sci_mac <= issue_sci_mac;
+      issued_pn_threshold <= issue_pn_threshold;
     end
   end
 
@@ -121,7 +125,7 @@
     if (raise) begin
       request_op <= issued_op;
       request_index <= issued_index;
-      request_pn <= stage_pn;
+      request_pn <= (issued_op == OP_CONFIG) ? issued_pn_threshold : stage_pn;
       request_parity_invert <= issued_parity_invert;
       request_fec_en <= issued_fec_en;
       request_sci_mac <= issued_sci_mac;
diff -ruN a/rtl/dstx_cmd_cdc_core.sv b/rtl/dstx_cmd_cdc_core.sv
--- a/rtl/dstx_cmd_cdc_core.sv
+++ b/rtl/dstx_cmd_cdc_core.sv
@@ -25,6 +25,7 @@
   input  logic         snap_take,
   output logic         cfg_fec_en,
   output logic [47:0]  cfg_sci_mac,
+  output logic [31:0]  cfg_pn_threshold,
   input  logic         load_busy,
   input  logic         sweep_busy,
   output logic         status_busy,
@@ -124,13 +125,17 @@
 
   // CONFIGURATION SHADOW
 
+  // CONFIG sends the packet number threshold in the payload word that
+  // carries PN_INIT for LOAD.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cfg_fec_en <= 1'b1;
       cfg_sci_mac <= '0;
+      cfg_pn_threshold <= 32'hC000_0000;
     end else if (cfg_take && ahb_up) begin
       cfg_fec_en <= request_fec_en;
       cfg_sci_mac <= request_sci_mac;
+      cfg_pn_threshold <= request_pn;
     end
   end
 
diff -ruN a/rtl/dstx_framer.sv b/rtl/dstx_framer.sv
--- a/rtl/dstx_framer.sv
+++ b/rtl/dstx_framer.sv
@@ -4,6 +4,7 @@
   input  logic         rst_n,
   input  logic         line_down,
   input  logic [47:0]  cfg_sci_mac,
+  input  logic [31:0]  cfg_pn_threshold,
 
   // Descriptors
   input  logic         desc_valid,
@@ -66,6 +67,7 @@
   output logic         ev_sent,
   output logic         ev_drop_unusable,
   output logic         ev_drop_parity,
+  output logic         ev_pn_threshold,
   output logic         ev_drop_line,
 
   // Key-load engine
@@ -129,6 +131,7 @@
     .clk                  (clk),
     .rst_n                (rst_n),
     .cfg_sci_mac          (cfg_sci_mac),
+    .cfg_pn_threshold     (cfg_pn_threshold),
     .next_ok              (next_ok),
     .desc_valid           (desc_valid),
     .desc_ready           (desc_ready),
@@ -154,7 +157,8 @@
     .ctx_length           (ctx_length),
     .ctx_crc8             (ctx_crc8),
     .ev_drop_unusable     (ev_drop_unusable),
-    .ev_drop_parity       (ev_drop_parity)
+    .ev_drop_parity       (ev_drop_parity),
+    .ev_pn_threshold      (ev_pn_threshold)
   );
 
   // BUFFER READ
diff -ruN a/rtl/dstx_framer_sched.sv b/rtl/dstx_framer_sched.sv
--- a/rtl/dstx_framer_sched.sv
+++ b/rtl/dstx_framer_sched.sv
@@ -3,6 +3,7 @@
   input  logic         clk,
   input  logic         rst_n,
   input  logic [47:0]  cfg_sci_mac,
+  input  logic [31:0]  cfg_pn_threshold,
   input  logic         next_ok,         // the previous frame has left the GCM and the reader
 
   input  logic         desc_valid,
@@ -34,7 +35,8 @@
   output logic [7:0]   ctx_crc8,
 
   output logic         ev_drop_unusable,
-  output logic         ev_drop_parity
+  output logic         ev_drop_parity,
+  output logic         ev_pn_threshold  // sent with P at or above the threshold
 );
 
   localparam logic [1:0] STATE_IDLE    = 2'd0;
@@ -45,6 +47,10 @@
   logic [1:0] state;
   logic [7:0] crc8;
   logic       response;
+  logic       accept_q;
+  logic       pn_high_above;   // P[31:16] > T[31:16]
+  logic       pn_high_equal;   // P[31:16] == T[31:16]
+  logic       pn_low_at;       // P[15:0] >= T[15:0]
 
   assign response = (state == STATE_WAIT) && tbl_rsp_valid;
   assign accept = response && tbl_rsp_usable && !tbl_rsp_parity_error;
@@ -61,10 +67,14 @@
       ctx_valid <= 1'b0;
       ev_drop_unusable <= 1'b0;
       ev_drop_parity <= 1'b0;
+      accept_q <= 1'b0;
+      ev_pn_threshold <= 1'b0;
     end else begin
       desc_ready <= 1'b0;
       ev_drop_unusable <= 1'b0;
       ev_drop_parity <= 1'b0;
+      accept_q <= accept;
+      ev_pn_threshold <= accept_q && (pn_high_above || (pn_high_equal && pn_low_at));
 
       case (state)
         STATE_IDLE: begin
@@ -101,6 +111,17 @@
     end
   end
 
+  // THRESHOLD COMPARE
+  // The compare is split at bit 16 and ended a cycle after the accept. The
+  // table's read register sits on a later clock root than this unit, so a
+  // whole compare in the accept cycle leaves little slack. Both halves take
+  // the threshold of the accept cycle, as the SCI of the context does.
+  always_ff @(posedge clk) begin
+    pn_high_above <= tbl_rsp_pn[31:16] > cfg_pn_threshold[31:16];
+    pn_high_equal <= tbl_rsp_pn[31:16] == cfg_pn_threshold[31:16];
+    pn_low_at <= tbl_rsp_pn[15:0] >= cfg_pn_threshold[15:0];
+  end
+
   // CONTEXT
   dstx_crc8 u_crc8 (
     .llid (desc_llid),
diff -ruN a/rtl/dstx_pn_event_sync.sv b/rtl/dstx_pn_event_sync.sv
--- a/rtl/dstx_pn_event_sync.sv
+++ b/rtl/dstx_pn_event_sync.sv
@@ -0,0 +1,77 @@
+// Four-phase crossing of the packet number threshold event and its association index.
+module dstx_pn_event_sync (
+  input  logic       src_clk,
+  input  logic       src_rst_n,
+  input  logic       src_event,   // one cycle, from a register
+  input  logic [7:0] src_index,   // valid with src_event
+  input  logic       dst_clk,
+  input  logic       dst_rst_n,
+  output logic       dst_event,
+  output logic [7:0] dst_index    // valid with dst_event
+);
+
+  logic       pending;
+  logic [7:0] pending_index;
+  logic       launch;
+  logic       request;
+  logic [7:0] request_index;
+  logic       request_seen;
+  logic       acknowledge;
+  logic       acknowledge_seen;
+
+  // SOURCE SIDE
+
+  // Events that arrive while a request is out are merged into one, which
+  // keeps the index of the first of them.
+  assign launch = (pending | src_event) & ~request & ~acknowledge_seen;
+
+  always_ff @(posedge src_clk) begin
+    if (!src_rst_n) begin
+      pending <= 1'b0;
+      request <= 1'b0;
+    end else begin
+      pending <= (pending | src_event) & ~launch;
+      request <= launch | (request & ~acknowledge_seen);
+    end
+  end
+
+  // The indexes have no reset, because each is read only while its flag is
+  // set. The request index changes only at a launch, so it is stable from
+  // the rise of the request until the handshake has closed.
+  always_ff @(posedge src_clk) begin
+    if (src_event && !pending && !launch) begin
+      pending_index <= src_index;
+    end
+    if (launch) begin
+      request_index <= pending ? pending_index : src_index;
+    end
+  end
+
+  dstx_sync u_sync_acknowledge (
+    .clk   (src_clk),
+    .rst_n (src_rst_n),
+    .d     (acknowledge),
+    .q     (acknowledge_seen)
+  );
+
+  // DESTINATION SIDE
+
+  dstx_sync u_sync_request (
+    .clk   (dst_clk),
+    .rst_n (dst_rst_n),
+    .d     (request),
+    .q     (request_seen)
+  );
+
+  always_ff @(posedge dst_clk) begin
+    if (!dst_rst_n) begin
+      acknowledge <= 1'b0;
+    end else begin
+      acknowledge <= request_seen;
+    end
+  end
+
+  assign dst_event = request_seen & ~acknowledge;
+  assign dst_index = request_index;
+
+endmodule
