Testbench checks for threshold 0 turning the packet number threshold event off, the metal-only ECO of
release 1.3, as the design review asks in section "Spare field and metal-only ECO (release 1.3)". Apply with
patch -p1 from the repository root after the release 1.2 patches.

diff -ruN a/tb/alcor_dstx_tb.sv b/tb/alcor_dstx_tb.sv
--- a/tb/alcor_dstx_tb.sv
+++ b/tb/alcor_dstx_tb.sv
@@ -1011,8 +1011,9 @@
     ahb_write(REG_IRQ_EN, 32'hFF);
     expect_irq(0, "after IRQ_EN");
 
-    // With threshold 0 every frame sent sets EVENTS bit 8, so a dropped frame that reached the compare would.
-    set_threshold(32'h0);
+    // With threshold 1 every frame whose number is taken sets EVENTS bit 8, so a dropped frame that reached the
+    // compare would.
+    set_threshold(32'h1);
 
     // never loaded after reset
     for (int i = 0; i < 3; i++) void'(send(8'd77, 16'h0077, 64 + i));
@@ -1242,6 +1243,78 @@
     if (data[EV_PN_THRESHOLD] !== 0) fail($sformatf("%s: EVENTS bit 8 is %b, expected 0", what, data[EV_PN_THRESHOLD]));
   endtask
 
+  // expected compare, with threshold 0 turning it off
+  function automatic bit pn_crosses(logic [31:0] pn, logic [31:0] threshold);
+    return threshold != 0 && pn >= threshold;
+  endfunction
+
+  // EVENT WATCH
+  // Each job clears bit 8 and reads EVENTS in the next transfer, so every event shows in exactly one read,
+  // whatever comes between two jobs, as long as nothing else writes EVENTS. PN_INDEX, read last, gives the
+  // entry only where the next event comes more than a job later. A held event follows the one ahead of it
+  // by six clk_ahb cycles and a job with a transfer ahead of its clear takes five, so nothing else may go
+  // between jobs while events can come that close.
+  bit pn_watching = 0;
+  bit pn_watch_running = 0;
+  int pn_watch_jobs = 0;
+  byte unsigned pn_seen[$];
+  ahb_op_t pn_watch_ahead[$];   // transfers for the next job, ahead of its clear
+
+  task automatic pn_watch_job();
+    ahb_op_t ops[$] = pn_watch_ahead;
+    int clear = ops.size();
+    pn_watch_ahead = {};
+    ops.push_back(ahb_op(1, REG_EVENTS, PN_EVENT));
+    ops.push_back(ahb_op(0, REG_EVENTS));
+    ops.push_back(ahb_op(0, REG_PN_INDEX));
+    ahb_run(ops);
+    if (ops[clear + 1].read_data[EV_PN_THRESHOLD] === 1) pn_seen.push_back(ops[clear + 2].read_data[7:0]);
+    pn_watch_jobs++;
+  endtask
+
+  // Bit 8 must be clear when the watch starts.
+  task automatic pn_watch_start();
+    pn_seen = {};
+    pn_watching = 1;
+    pn_watch_running = 1;
+    fork
+      begin
+        while (pn_watching) pn_watch_job();
+        pn_watch_running = 0;
+      end
+    join_none
+  endtask
+
+  task automatic pn_watch_stop();
+    pn_watching = 0;
+    wait (!pn_watch_running);
+  endtask
+
+  // The SCI of each CONFIG and the threshold that it carried
+  logic [31:0] sci_threshold[logic [47:0]];
+
+  // The events seen against the frames on the line since the given record, each compared with the threshold of
+  // the CONFIG whose SCI it carried.
+  function automatic void expect_pn_events(int records_before, string what);
+    byte unsigned expected[$];
+    string seen_text = "";
+    string expected_text = "";
+    bit same;
+    for (int r = records_before; r < sb.records.size(); r++) begin
+      if (!sci_threshold.exists(sb.records[r].sci_mac)) begin
+        fail($sformatf("%s: no threshold for SCI_MAC %012h", what, sb.records[r].sci_mac));
+        return;
+      end
+      if (pn_crosses(sb.records[r].pn, sci_threshold[sb.records[r].sci_mac])) expected.push_back(sb.records[r].sa);
+    end
+    same = expected.size() == pn_seen.size();
+    foreach (expected[i]) if (same && expected[i] != pn_seen[i]) same = 0;
+    if (same) return;
+    foreach (pn_seen[i]) seen_text = {seen_text, $sformatf(" %02h", pn_seen[i])};
+    foreach (expected[i]) expected_text = {expected_text, $sformatf(" %02h", expected[i])};
+    fail($sformatf("%s: events from entries [%s ], expected [%s ]", what, seen_text, expected_text));
+  endfunction
+
   // CONFIG on a quiet line with the SCI and FEC mode that the registers hold
   task automatic set_threshold(logic [31:0] threshold);
     logic [31:0] high, low, ctrl;
@@ -1261,20 +1334,42 @@
   // A signed compare would differ where P and T lie on either side of 0x80000000.
   task automatic threshold_compare();
     logic [31:0] threshold = 32'h6A09_E667;
+    logic [31:0] index_before;
 
-    // a write of PN_THRESHOLD alone leaves the core's threshold as it was
+    // a write of PN_THRESHOLD alone, 0 included, leaves the core's threshold as it was
+    set_threshold(32'h1);
     clear_event(EV_PN_THRESHOLD);
     load_key(8'h24, random_key(), 32'h0000_0010);
     ahb_write(REG_PN_THRESHOLD, 32'h0);
     expect_read(REG_PN_THRESHOLD, 32'h0, "PN_THRESHOLD written alone");
-    pn_frame(8'h24, 0, 0, "PN_THRESHOLD written without CONFIG");
+    pn_frame(8'h24, 1, 8'h24, "threshold 1 with 0 written to PN_THRESHOLD but no CONFIG");
+    clear_event(EV_PN_THRESHOLD);
 
-    // threshold 0: every frame sent
+    // threshold 0: no frame, and PN_INDEX stays
     set_threshold(32'h0);
-    pn_frame(8'h24, 1, 8'h24, "threshold 0");
+    load_key(8'h26, random_key(), 32'h1);
+    load_key(8'h27, random_key(), 32'hFFFF_FFFF);
+    ahb_read(REG_PN_INDEX, index_before);
+    pn_frame(8'h24, 0, 0, "P = 0x11 against threshold 0");
     clear_event(EV_PN_THRESHOLD);
+    pn_frame(8'h26, 0, 0, "P = 1 against threshold 0");
+    clear_event(EV_PN_THRESHOLD);
+    pn_frame(8'h27, 0, 0, "P = 0xFFFFFFFF against threshold 0");
+    clear_event(EV_PN_THRESHOLD);
+    expect_read(REG_PN_INDEX, index_before, "PN_INDEX after frames against threshold 0");
+
+    // threshold 1: every frame whose number is taken, and not one on an exhausted entry
+    set_threshold(32'h1);
     load_key(8'h26, random_key(), 32'h1);
-    pn_frame(8'h26, 1, 8'h26, "P = 1 against threshold 0");
+    pn_frame(8'h26, 1, 8'h26, "P = 1 against threshold 1");
+    clear_event(EV_PN_THRESHOLD);
+    pn_frame(8'h26, 1, 8'h26, "P = 2 against threshold 1");
+    clear_event(EV_PN_THRESHOLD);
+    void'(send(8'h27, 16'h0127, 60));
+    wait_quiet();
+    expect_pn_clear("frame on an exhausted entry against threshold 1");
+    load_key(8'h27, random_key(), 32'hFFFF_FFFF);
+    pn_frame(8'h27, 1, 8'h27, "P = 0xFFFFFFFF against threshold 1");
     clear_event(EV_PN_THRESHOLD);
 
     // P = T - 1, T and 0xFFFFFFFF
@@ -1298,6 +1393,17 @@
     clear_event(EV_PN_THRESHOLD);
   endtask
 
+  // Threshold 1 << k against a frame at P = T, so that each bit of the threshold alone keeps the compare on.
+  task automatic threshold_walking_one(byte unsigned sa);
+    for (int k = 0; k < 32; k++) begin
+      logic [31:0] threshold = 32'h1 << k;
+      set_threshold(threshold);
+      load_key(sa, random_key(), threshold);
+      pn_frame(sa, 1, sa, $sformatf("P = T = %h", threshold));
+      clear_event(EV_PN_THRESHOLD);
+    end
+  endtask
+
   // PN_INDEX keeps the first frame while bit 8 stays set, and ignores writes.
   task automatic threshold_index();
     set_threshold(32'h0000_0100);
@@ -1559,32 +1665,36 @@
     end
   endtask
 
-  // A write of PN_THRESHOLD in the transfer before CMD is taken by the CONFIG, and one after it is not.
+  // A write of PN_THRESHOLD in the transfer before CMD is taken by the CONFIG, and one after it is not. A write
+  // of 0 is no exception on either side.
   task automatic threshold_config_order(byte unsigned sa);
-    logic [31:0] values[2] = '{32'h0, 32'hFFFF_FFFF};
+    logic [31:0] taken[4] = '{32'h1, 32'hFFFF_FFFF, 32'h0, 32'h1};
+    logic [31:0] ignored[4] = '{32'hFFFF_FFFF, 32'h1, 32'h1, 32'h0};
     load_key(sa, random_key(), 32'h0000_0010);
-    for (int round = 0; round < 2; round++) begin
+    for (int round = 0; round < 4; round++) begin
       ahb_op_t ops[$];
-      ops.push_back(ahb_op(1, REG_PN_THRESHOLD, values[round]));
+      ops.push_back(ahb_op(1, REG_PN_THRESHOLD, taken[round]));
       ops.push_back(ahb_op(1, REG_CMD, {21'h0, 3'(OP_CONFIG), 8'h00}));
-      ops.push_back(ahb_op(1, REG_PN_THRESHOLD, values[1 - round]));
+      ops.push_back(ahb_op(1, REG_PN_THRESHOLD, ignored[round]));
       ops.push_back(ahb_op(0, REG_EVENTS));
       ops.push_back(ahb_op(0, REG_EVENTS));
       ahb_run(ops);
       if (ops[4].read_data[EV_CMD_ERROR] !== 0) fail("CMD_ERROR for a write of PN_THRESHOLD after CMD");
       wait_bit(REG_STATUS, ST_PENDING, 0, 2000, "CONFIG between two writes of PN_THRESHOLD");
       repeat (40) @(negedge clk_core);
-      expect_read(REG_PN_THRESHOLD, values[1 - round], "PN_THRESHOLD written after CMD");
+      expect_read(REG_PN_THRESHOLD, ignored[round], "PN_THRESHOLD written after CMD");
       clear_event(EV_PN_THRESHOLD);
-      pn_frame(sa, round == 0, sa, $sformatf("threshold %h written before CMD", values[round]));
+      pn_frame(sa, pn_crosses(32'h10 + 32'(round), taken[round]), sa,
+               $sformatf("threshold %h written before CMD and %h after", taken[round], ignored[round]));
       clear_event(EV_PN_THRESHOLD);
     end
   endtask
 
   // CONFIG IN MID-FRAME
-  // The old threshold is 0xFFFFFFFF and the new one 0, with a new SCI. The CMD write moves by one core cycle
-  // a round, over the time of one short frame: the first frame on the line with the new SCI sets bit 8 and
-  // gives PN_INDEX, and no frame with the old SCI sets it.
+  // Five frames go back to back over a CONFIG with a new SCI, which turns the compare on in even rounds, from
+  // threshold 0 to 0x1000, and off in odd rounds. The CMD write moves by one core cycle every second round,
+  // over the time of one short frame. Each frame gives an event exactly where its P reaches the threshold that
+  // came with its SCI, so the first frame with the new SCI is the first under the new rule.
   task automatic threshold_config_in_frame(int rounds);
     byte unsigned entries[5];
     foreach (entries[i]) begin
@@ -1594,27 +1704,31 @@
     for (int round = 0; round < rounds; round++) begin
       logic [47:0] sci_old = 48'h0200_5C10_0000 + 48'(2 * round);
       logic [47:0] sci_new = sci_old + 1;
-      logic [31:0] data;
+      bit turn_on = round % 2 == 0;
       int first = -1;
       int records_before;
       int start;
-      ahb_write(REG_PN_THRESHOLD, 32'hFFFF_FFFF);
+      sci_threshold[sci_old] = turn_on ? 32'h0 : 32'h0000_1000;
+      sci_threshold[sci_new] = turn_on ? 32'h0000_1000 : 32'h0;
+      ahb_write(REG_PN_THRESHOLD, sci_threshold[sci_old]);
       configure(sci_old, 1);
       clear_event(EV_PN_THRESHOLD);
       ahb_write(REG_SCI_HI, sci_new[47:16]);
       ahb_write(REG_SCI_LO, {16'h0, sci_new[15:0]});
-      ahb_write(REG_PN_THRESHOLD, 32'h0);
+      ahb_write(REG_PN_THRESHOLD, sci_threshold[sci_new]);
       records_before = sb.records.size();
       start = rx.starts;
+      pn_watch_start();
       foreach (entries[i]) void'(send(entries[i], 16'h0100 + 16'(entries[i]), 60));
       wait_starts(start + 2, "frames around a CONFIG");
-      repeat (round) @(negedge clk_core);
+      repeat (round / 2) @(negedge clk_core);
       sb.sci_next = sci_new;
       sb.sci_changing = 1;
       command(OP_CONFIG);
       wait_bit(REG_STATUS, ST_PENDING, 0, 2000, "CONFIG in mid-frame accepted");
       wait_frames();
-      #300;
+      repeat (PN_EVENT_CYCLES) @(posedge clk_ahb);
+      pn_watch_stop();
       for (int r = records_before; r < sb.records.size() && first < 0; r++)
         if (sb.records[r].sci_mac == sci_new) first = r;
       if (first < 0) begin
@@ -1623,74 +1737,137 @@
         sb.sci_changing = 0;
         continue;
       end
-      ahb_read(REG_EVENTS, data);
-      if (data[EV_PN_THRESHOLD] !== 1) fail($sformatf("round %0d: bit 8 not set by frames with the new SCI", round));
-      expect_read(REG_PN_INDEX, 32'(sb.records[first].sa),
-                  $sformatf("round %0d: PN_INDEX against the first frame with the new SCI (%0d of 5)", round,
-                            first - records_before + 1));
+      expect_pn_events(records_before, $sformatf("round %0d, CONFIG to threshold %h in mid-frame, new SCI from frame %0d",
+                                                 round, sci_threshold[sci_new], first - records_before + 1));
     end
     clear_event(EV_PN_THRESHOLD);
   endtask
 
-  // AHB-LITE
   // CONFIG AGAINST ONE FRAME
   // The core takes the SCI and the threshold of a CONFIG in one cycle, so a lone frame carries the new SCI
-  // exactly when it is compared with the new threshold. The CMD write moves by one clk_ahb cycle every third
-  // round and the frame by one core cycle within those, which puts the entry read in each core cycle around
-  // the one in which the core takes the CONFIG.
-  task automatic threshold_config_against_frame(byte unsigned sa);
-    int old_count = 0;
-    int new_count = 0;
+  // exactly when it is compared with the new threshold. Even rounds turn the compare on, from threshold 0 to 1,
+  // and odd rounds off, each pair at the same timing. The CMD write moves by one clk_ahb cycle every sixth round
+  // and the frame by one core cycle every second round within those, which puts the entry read in each core
+  // cycle around the one in which the core takes the CONFIG.
+  task automatic threshold_config_against_frame(byte unsigned sa, int rounds);
+    int old_count[2] = '{0, 0};
+    int new_count[2] = '{0, 0};
     load_key(sa, random_key(), 32'h0000_1000);
-    for (int round = 0; round < 48; round++) begin
+    for (int round = 0; round < rounds; round++) begin
       logic [47:0] sci_old = 48'h0200_5C20_0000 + 48'(2 * round);
       logic [47:0] sci_new = sci_old + 1;
+      int turn_on = round % 2 == 0;
       logic [31:0] data;
       int records_before;
       bit carried_new;
-      ahb_write(REG_PN_THRESHOLD, 32'hFFFF_FFFF);
+      bit expected;
+      sci_threshold[sci_old] = turn_on ? 32'h0 : 32'h1;
+      sci_threshold[sci_new] = turn_on ? 32'h1 : 32'h0;
+      ahb_write(REG_PN_THRESHOLD, sci_threshold[sci_old]);
       configure(sci_old, 1);
       clear_event(EV_PN_THRESHOLD);
       ahb_write(REG_SCI_HI, sci_new[47:16]);
       ahb_write(REG_SCI_LO, {16'h0, sci_new[15:0]});
-      ahb_write(REG_PN_THRESHOLD, 32'h0);
+      ahb_write(REG_PN_THRESHOLD, sci_threshold[sci_new]);
       records_before = sb.records.size();
       sb.sci_next = sci_new;
       sb.sci_changing = 1;
       align_ahb(0);
       fork
         begin
-          repeat (round / 3) @(negedge clk_ahb);
+          repeat (round / 6) @(negedge clk_ahb);
           #0.1;
           command(OP_CONFIG);
         end
         begin
-          repeat (round % 3) @(negedge clk_core);
+          repeat (round / 2 % 3) @(negedge clk_core);
           void'(send(sa, 16'h0100 + 16'(sa), 60));
         end
       join
       wait_bit(REG_STATUS, ST_PENDING, 0, 2000, "CONFIG against one frame");
       wait_frames();
-      #300;
+      repeat (PN_EVENT_CYCLES) @(posedge clk_ahb);
       if (sb.records.size() != records_before + 1) begin
         fail($sformatf("round %0d: %0d frames on the line, not 1", round, sb.records.size() - records_before));
       end else begin
         carried_new = sb.records[records_before].sci_mac == sci_new;
-        old_count += !carried_new;
-        new_count += carried_new;
+        expected = pn_crosses(sb.records[records_before].pn, sci_threshold[sb.records[records_before].sci_mac]);
+        old_count[turn_on] += !carried_new;
+        new_count[turn_on] += carried_new;
         ahb_read(REG_EVENTS, data);
-        if (data[EV_PN_THRESHOLD] !== carried_new)
-          fail($sformatf("round %0d: a frame with the %s SCI left EVENTS bit 8 at %b", round, carried_new ? "new" : "old",
+        if (data[EV_PN_THRESHOLD] !== expected)
+          fail($sformatf("round %0d: a frame with the %s SCI, threshold %h, left EVENTS bit 8 at %b", round,
+                         carried_new ? "new" : "old", sci_threshold[sb.records[records_before].sci_mac],
                          data[EV_PN_THRESHOLD]));
       end
       sb.sci_mac = sci_new;
       sb.sci_changing = 0;
     end
-    $display("CONFIG against one frame: %0d frames with the old SCI, %0d with the new", old_count, new_count);
-    if (old_count == 0 || new_count == 0) fail("the CONFIG never crossed the entry read of the frame");
+    $display("CONFIG against one frame: turning on %0d old SCI, %0d new; turning off %0d old, %0d new",
+             old_count[1], new_count[1], old_count[0], new_count[0]);
+    if (old_count[0] == 0 || new_count[0] == 0 || old_count[1] == 0 || new_count[1] == 0)
+      fail("the CONFIG never crossed the entry read of the frame in one direction");
     clear_event(EV_PN_THRESHOLD);
   endtask
 
+  // CONFIG TO THRESHOLD 0 WITH EVENTS IN FLIGHT
+  // HCLK runs 10 to 24 times slower, so the event of the first of two frames back to back can still be in the
+  // crossing, and the second held behind it, when the core takes a CONFIG to threshold 0 with a new SCI. The
+  // CMD write goes ahead of the clear in one of the first three jobs of the watch, and HCLK slows down every
+  // third round. Every frame with the old SCI must still give its event.
+  task automatic threshold_off_in_flight(byte unsigned first, byte unsigned second, int rounds);
+    realtime period = ahb_period;
+    int in_flight = 0;
+    int both = 0;
+    load_key(first, random_key(), 32'h0000_0100);
+    load_key(second, random_key(), 32'h0000_0100);
+    for (int round = 0; round < rounds; round++) begin
+      logic [47:0] sci_old = 48'h0200_5C30_0000 + 48'(2 * round);
+      logic [47:0] sci_new = sci_old + 1;
+      int records_before;
+      int jobs;
+      int seen_at_command;
+      int due = 0;
+      sci_threshold[sci_old] = 32'h0000_0100;
+      sci_threshold[sci_new] = 32'h0;
+      ahb_write(REG_PN_THRESHOLD, 32'h0000_0100);
+      configure(sci_old, 1);
+      clear_event(EV_PN_THRESHOLD);
+      ahb_write(REG_SCI_HI, sci_new[47:16]);
+      ahb_write(REG_SCI_LO, {16'h0, sci_new[15:0]});
+      ahb_write(REG_PN_THRESHOLD, 32'h0);
+      records_before = sb.records.size();
+      sb.sci_next = sci_new;
+      sb.sci_changing = 1;
+      ahb_period = period * (10 + 2 * (round / 3));
+      pn_watch_start();
+      void'(send(first, 16'h0100 + 16'(first), 60));
+      void'(send(second, 16'h0100 + 16'(second), 60));
+      jobs = pn_watch_jobs;
+      wait (pn_watch_jobs >= jobs + round % 3);
+      pn_watch_ahead.push_back(ahb_op(1, REG_CMD, {21'h0, 3'(OP_CONFIG), 8'h00}));
+      while (pn_watch_ahead.size() > 0) #1;
+      seen_at_command = pn_seen.size();
+      wait_frames();
+      repeat (PN_EVENT_CYCLES + 8) @(posedge clk_ahb);
+      pn_watch_stop();
+      ahb_period = period;
+      wait_bit(REG_STATUS, ST_PENDING, 0, 2000, "CONFIG with events in flight");
+      for (int r = records_before; r < sb.records.size(); r++) due += sb.records[r].sci_mac == sci_old;
+      in_flight += seen_at_command < due;
+      both += seen_at_command == 0 && due == 2;
+      expect_pn_events(records_before, $sformatf("round %0d, CONFIG to threshold 0 after %0d of %0d events",
+                                                 round, seen_at_command, due));
+      sb.sci_mac = sci_new;
+      sb.sci_changing = 0;
+    end
+    $display("CONFIG to threshold 0: %0d of %0d rounds with an event still to come at the CMD write, %0d with both",
+             in_flight, rounds, both);
+    if (both == 0) fail("no CONFIG to threshold 0 met two events in flight");
+    clear_event(EV_PN_THRESHOLD);
+  endtask
+
+  // AHB-LITE
   task automatic test_ahb();
     ahb_op_t ops[$];
     ahb_op_t op;
@@ -1887,16 +2064,18 @@
 
     // packet number threshold
     threshold_compare();
+    threshold_walking_one(8'h28);
     threshold_index();
-    set_threshold(32'h0);
+    set_threshold(32'h1);
     threshold_irq(8'h34);
     threshold_back_to_back(8'h35, 8'h36);
     threshold_against_clear(8'h37, 8'h38, 16);
     threshold_clear_sweep(8'h3A, 8'h3B);
     threshold_held_event(8'h3C, 8'h3D);
     threshold_config_order(8'h39);
-    threshold_config_in_frame(112);
-    threshold_config_against_frame(8'h3E);
+    threshold_config_in_frame(224);
+    threshold_config_against_frame(8'h3E, 48);
+    threshold_off_in_flight(8'h3F, 8'h40, 24);
 
     // PN_THRESHOLD and PN_INDEX in the first cycle after the AHB reset
     ahb_write(REG_PN_THRESHOLD, 32'h0000_5A5A);
@@ -1916,7 +2095,7 @@
     // A CONFIG in the second cycle after the AHB reset waits for the settle count before its request goes
     // up, and must still take PN_THRESHOLD as it was when CMD was written. The SCI registers read 0 now.
     ops = {};
-    ops.push_back(ahb_op(1, REG_PN_THRESHOLD, 32'h0));
+    ops.push_back(ahb_op(1, REG_PN_THRESHOLD, 32'h1));
     ops.push_back(ahb_op(1, REG_CMD, {21'h0, 3'(OP_CONFIG), 8'h00}));
     ops.push_back(ahb_op(1, REG_PN_THRESHOLD, 32'hFFFF_FFFF));
     ops.push_back(ahb_op(0, REG_STATUS));
@@ -1925,7 +2104,7 @@
     wait_bit(REG_STATUS, ST_PENDING, 0, 2000, "CONFIG written after the AHB reset");
     repeat (40) @(negedge clk_core);
     sb.sci_mac = 0;
-    pn_frame(8'h39, 1, 8'h39, "threshold 0 written before a CONFIG held by the settle count");
+    pn_frame(8'h39, 1, 8'h39, "threshold 1 written before a CONFIG held by the settle count");
 
     // a transfer presented while rst_ahb_n is low is not taken
     @(negedge clk_ahb);
@@ -1972,6 +2151,19 @@
     wait_bit(REG_EVENTS, EV_PN_THRESHOLD, 1, 100, "PN_THRESHOLD before the core reset");
     ahb_read(REG_PN_INDEX, index_before);
 
+    // threshold 0 with a new SCI in mid-traffic, in force once a frame carries that SCI
+    ahb_write(REG_SCI_LO, 32'h0000_0003);
+    ahb_write(REG_PN_THRESHOLD, 32'h0);
+    sb.sci_next = 48'h0200_C0DE_0003;
+    sb.sci_changing = 1;
+    command(OP_CONFIG);
+    random_traffic(6);
+    begin
+      realtime since = $realtime;
+      while (sb.sci_changing && $realtime - since < 20000) #50;
+      if (sb.sci_changing) fail("no frame carried the SCI of the CONFIG with threshold 0");
+    end
+
     // reset in mid-traffic; a load written during the reset waits for the sweep
     @(posedge clk_core);
     #(core_period * 0.25);
@@ -1991,7 +2183,7 @@
     void'(send(lanes[1], lane_llid[lanes[1]], 60));
     ahb_read(REG_STATUS, data);
     if (data[ST_CORE_READY] !== 0 || data[ST_PENDING] !== 1) fail($sformatf("STATUS %h during the sweep", data));
-    expect_read(REG_PN_THRESHOLD, 32'h0000_0010, "PN_THRESHOLD after a core reset");
+    expect_read(REG_PN_THRESHOLD, 32'h0, "PN_THRESHOLD after a core reset");
     expect_read(REG_PN_INDEX, index_before, "PN_INDEX after a core reset");
     ahb_read(REG_EVENTS, data);
     if (data[EV_PN_THRESHOLD] !== 1) fail("EVENTS bit 8 lost in a core reset");
@@ -2008,15 +2200,21 @@
     clear_event(EV_PN_THRESHOLD);
     void'(send(lanes[0], lane_llid[lanes[0]], 150));
     wait_quiet();
-    expect_pn_clear("P = 0x42 after a core reset, with PN_THRESHOLD at 0x10 but no CONFIG");
+    expect_pn_clear("P = 0x42 after a core reset, with PN_THRESHOLD at 0 but no CONFIG");
     threshold_reset_value(8'h90);
     clear_event(EV_PN_THRESHOLD);
     configure(48'h0200_C0DE_0002, 1);
-    pn_frame(lanes[0], 1, lanes[0], "P = 0x43 against the threshold 0x10 of the CONFIG after the core reset");
+    pn_frame(lanes[0], 0, 0, "P = 0x43 against the threshold 0 of the CONFIG after the core reset");
     for (int i = 1; i < lanes.size(); i++) load_key(lanes[i], random_key(), random_range(1, 1000));
     random_traffic(12);
     wait_quiet();
     check_counters();
+
+    // a core reset of minimum length with threshold 0 in force
+    core_reset(CORE_RESET_MIN);
+    wait_bit(REG_STATUS, ST_CORE_READY, 1, 2000, "core ready after a reset of minimum length");
+    wait_lock();
+    threshold_reset_value(8'h91);
   endtask
 
   // With the line held in reset no frame leaves. The buffer takes four frames of the largest length and
