diff -ruN a/tb/alcor_dstx_tb.sv b/tb/alcor_dstx_tb.sv
--- a/tb/alcor_dstx_tb.sv
+++ b/tb/alcor_dstx_tb.sv
@@ -299,8 +299,17 @@
   bit kat_compare = 0;
   byte_q kat_lines[int];
 
+  // clk_ahb edges counted when each start block's last word went out on tx_data
+  longint ahb_edges = 0;
+  longint line_word_edge = 0;
+  longint start_edge[int];
+  int starts_timed = 0;
+
+  always @(posedge clk_line) line_word_edge = ahb_edges;
+
   always @(negedge clk_line) begin
     rx.word(tx_data, $realtime);
+    while (starts_timed < rx.starts) start_edge[++starts_timed] = line_word_edge;
     while (rx.frames.size() > 0) begin
       automatic rx_frame frame = rx.frames.pop_front();
       last_line_frame = $realtime;
@@ -397,7 +406,6 @@
 
   // AHB MASTER
   bit ahb_release_with_next = 0;
-  longint ahb_edges = 0;
 
   always @(posedge clk_ahb) ahb_edges++;
 
@@ -1003,11 +1011,15 @@
     ahb_write(REG_IRQ_EN, 32'hFF);
     expect_irq(0, "after IRQ_EN");
 
+    // With threshold 0 every frame sent sets EVENTS bit 8, so a dropped frame that reached the compare would.
+    set_threshold(32'h0);
+
     // never loaded after reset
     for (int i = 0; i < 3; i++) void'(send(8'd77, 16'h0077, 64 + i));
     wait_quiet();
     unusable += 3;
     expect_counters(sent, unusable, parity, length, "never-loaded entry");
+    expect_pn_clear("frames on a never-loaded entry");
     expect_irq(1, "DROP_UNUSABLE");
     ahb_read(REG_EVENTS, data);
     if (data[EV_DROP_UNUSABLE] !== 1) fail("DROP_UNUSABLE not set");
@@ -1028,32 +1040,53 @@
     sent += 2;
     unusable += 3;
     expect_counters(sent, unusable, parity, length, "PN exhaustion");
+    wait_bit(REG_EVENTS, EV_PN_THRESHOLD, 1, 100, "PN_THRESHOLD for frames sent");
+    expect_read(REG_PN_INDEX, 32'd10, "PN_INDEX for frames sent");
+    clear_event(EV_PN_THRESHOLD);
     for (int i = 0; i < 2; i++) void'(send(8'd10, 16'h0A0A, 61));
     wait_quiet();
     unusable += 2;
+    expect_pn_clear("frames on an exhausted entry");
     load_key(8'd10, random_key(), 32'h00000005);
     for (int i = 0; i < 2; i++) void'(send(8'd10, 16'h0A0A, 90));
     wait_quiet();
     sent += 2;
     expect_counters(sent, unusable, parity, length, "reload after exhaustion");
+    wait_bit(REG_EVENTS, EV_PN_THRESHOLD, 1, 100, "PN_THRESHOLD after the reload");
 
     // parity errors from PARITY_INVERT
     clear_event(EV_DROP_PARITY);
+    clear_event(EV_PN_THRESHOLD);
     load_key(8'd11, random_key(), 32'h00000100, 1);
     for (int i = 0; i < 4; i++) void'(send(8'd11, 16'h0B0B, 100 + i));
     wait_quiet();
     parity += 4;
     expect_counters(sent, unusable, parity, length, "parity");
     wait_bit(REG_EVENTS, EV_DROP_PARITY, 1, 100, "DROP_PARITY");
+    expect_pn_clear("frames dropped on a parity error");
     load_key(8'd11, random_key(), 32'h00000200);
     for (int i = 0; i < 2; i++) void'(send(8'd11, 16'h0B0B, 70));
     wait_quiet();
     sent += 2;
     expect_counters(sent, unusable, parity, length, "reload after parity errors");
+    wait_bit(REG_EVENTS, EV_PN_THRESHOLD, 1, 100, "PN_THRESHOLD after the parity reload");
+    expect_read(REG_PN_INDEX, 32'd11, "PN_INDEX after the parity reload");
 
-    // lengths: only the good frames come out, in order
+    // lengths alone, on a usable entry
     clear_event(EV_DROP_LENGTH);
+    clear_event(EV_PN_THRESHOLD);
     load_key(8'd13, random_key(), 32'h00001000);
+    void'(send(8'd13, 16'h0D0D, 1997));
+    void'(send(8'd13, 16'h0D0D, 59));
+    void'(send(8'd13, 16'h0D0D, 2100));
+    void'(send(8'd13, 16'h0D0D, 8));
+    wait_quiet();
+    length += 4;
+    expect_counters(sent, unusable, parity, length, "lengths alone");
+    expect_pn_clear("frames dropped for their length");
+
+    // lengths: only the good frames come out, in order
+    clear_event(EV_DROP_LENGTH);
     void'(send(8'd13, 16'h0D0D, 60));
     void'(send(8'd13, 16'h0D0D, 1997));
     void'(send(8'd13, 16'h0D0D, 1996));
@@ -1076,7 +1109,7 @@
     load_key(8'd14, random_key(), 32'h00000300, 1);
     for (int round = 0; round < 12; round++) begin
       int given_before;
-      ahb_write(REG_EVENTS, 32'hFF);
+      ahb_write(REG_EVENTS, 32'h1FF);
       given_before = frames_given;
       if (round % 2 == 1) begin
         @(posedge clk_ahb);
@@ -1120,6 +1153,7 @@
     wait_quiet();
     unusable += 12;
     expect_counters(sent, unusable, parity, length, "after zeroize");
+    expect_pn_clear("frames after a zeroize");
 
     // invalid operations
     clear_event(EV_CMD_ERROR);
@@ -1132,12 +1166,536 @@
     check_counters();
   endtask
 
+  // PACKET NUMBER THRESHOLD
+  // Bit 8 and PN_INDEX are set at the latest 12 clk_ahb cycles after the frame's start block leaves.
+  localparam int PN_EVENT_CYCLES = 12;
+  localparam logic [31:0] PN_EVENT = 32'h1 << EV_PN_THRESHOLD;
+
+  // ahb_irq at the falling edge of clk_ahb after each rising edge, by edge count
+  bit irq_ring[1024];
+  int irq_rises = 0;
+
+  always @(negedge clk_ahb) irq_ring[ahb_edges % 1024] = ahb_irq;
+
+  always @(posedge ahb_irq) irq_rises++;
+
+  function automatic bit irq_at(longint at);
+    return irq_ring[at % 1024];
+  endfunction
+
+  task automatic wait_starts(int count, string what);
+    realtime since = $realtime;
+    while (rx.starts < count) begin
+      if ($realtime - since > 20000) begin
+        fail($sformatf("%s: no start block on the line", what));
+        return;
+      end
+      @(posedge clk_line);
+    end
+  endtask
+
+  // Returns just after the twelfth rising edge of clk_ahb that follows the start block.
+  task automatic wait_event_due(int start);
+    longint due = start_edge[start] + PN_EVENT_CYCLES;
+    while (ahb_edges < due) begin
+      @(posedge clk_ahb);
+      #0.01;
+    end
+  endtask
+
+  // The EVENTS read shows the register after the twelfth clk_ahb edge that follows the start block.
+  task automatic expect_pn_event(int start, bit expected, byte unsigned index, string what);
+    ahb_op_t ops[$];
+    wait_starts(start, what);
+    if (rx.starts < start) return;
+    wait_event_due(start);
+    ops.push_back(ahb_op(0, REG_EVENTS));
+    ops.push_back(ahb_op(0, REG_PN_INDEX));
+    ahb_run(ops);
+    if (ops[0].address_edge != start_edge[start] + PN_EVENT_CYCLES + 1)
+      fail($sformatf("%s: EVENTS read at clk_ahb edge %0d after the start block, not %0d", what,
+                     ops[0].address_edge - start_edge[start], PN_EVENT_CYCLES + 1));
+    if (ops[0].read_data[EV_PN_THRESHOLD] !== expected)
+      fail($sformatf("%s: EVENTS bit 8 is %b %0d clk_ahb cycles after the start block, expected %b", what,
+                     ops[0].read_data[EV_PN_THRESHOLD], PN_EVENT_CYCLES, expected));
+    else if (expected && ops[1].read_data !== 32'(index))
+      fail($sformatf("%s: PN_INDEX %h, expected %h", what, ops[1].read_data, index));
+  endtask
+
+  // One frame on a quiet line; where no event is due, bit 8 must still be 0 once the frame is out.
+  task automatic pn_frame(byte unsigned sa, bit expected, byte unsigned index, string what, int length = 60);
+    int start = rx.starts;
+    logic [31:0] data;
+    void'(send(sa, 16'h0100 + 16'(sa), length));
+    expect_pn_event(start + 1, expected, index, what);
+    wait_frames();
+    if (!expected) begin
+      #200;
+      ahb_read(REG_EVENTS, data);
+      if (data[EV_PN_THRESHOLD] !== 0) fail($sformatf("%s: EVENTS bit 8 set after the frame", what));
+    end
+  endtask
+
+  task automatic expect_pn_clear(string what);
+    logic [31:0] data;
+    ahb_read(REG_EVENTS, data);
+    if (data[EV_PN_THRESHOLD] !== 0) fail($sformatf("%s: EVENTS bit 8 is %b, expected 0", what, data[EV_PN_THRESHOLD]));
+  endtask
+
+  // CONFIG on a quiet line with the SCI and FEC mode that the registers hold
+  task automatic set_threshold(logic [31:0] threshold);
+    logic [31:0] high, low, ctrl;
+    ahb_read(REG_SCI_HI, high);
+    ahb_read(REG_SCI_LO, low);
+    ahb_read(REG_CTRL, ctrl);
+    ahb_write(REG_PN_THRESHOLD, threshold);
+    configure({high, low[15:0]}, ctrl[0]);
+  endtask
+
+  task automatic threshold_reset_value(byte unsigned sa);
+    load_key(sa, random_key(), PN_THRESHOLD_RESET - 1);
+    pn_frame(sa, 0, 0, "P = 0xBFFFFFFF against the reset value");
+    pn_frame(sa, 1, sa, "P = 0xC0000000 against the reset value");
+  endtask
+
+  // A signed compare would differ where P and T lie on either side of 0x80000000.
+  task automatic threshold_compare();
+    logic [31:0] threshold = 32'h6A09_E667;
+
+    // a write of PN_THRESHOLD alone leaves the core's threshold as it was
+    clear_event(EV_PN_THRESHOLD);
+    load_key(8'h24, random_key(), 32'h0000_0010);
+    ahb_write(REG_PN_THRESHOLD, 32'h0);
+    expect_read(REG_PN_THRESHOLD, 32'h0, "PN_THRESHOLD written alone");
+    pn_frame(8'h24, 0, 0, "PN_THRESHOLD written without CONFIG");
+
+    // threshold 0: every frame sent
+    set_threshold(32'h0);
+    pn_frame(8'h24, 1, 8'h24, "threshold 0");
+    clear_event(EV_PN_THRESHOLD);
+    load_key(8'h26, random_key(), 32'h1);
+    pn_frame(8'h26, 1, 8'h26, "P = 1 against threshold 0");
+    clear_event(EV_PN_THRESHOLD);
+
+    // P = T - 1, T and 0xFFFFFFFF
+    set_threshold(threshold);
+    load_key(8'h22, random_key(), threshold - 1);
+    pn_frame(8'h22, 0, 0, "P = T - 1");
+    pn_frame(8'h22, 1, 8'h22, "P = T");
+    clear_event(EV_PN_THRESHOLD);
+    pn_frame(8'h22, 1, 8'h22, "P = T + 1");
+    clear_event(EV_PN_THRESHOLD);
+    load_key(8'h23, random_key(), 32'hFFFF_FFFF);
+    pn_frame(8'h23, 1, 8'h23, "P = 0xFFFFFFFF against T");
+    clear_event(EV_PN_THRESHOLD);
+
+    // threshold 0xFFFFFFFF: only the last number of a key
+    set_threshold(32'hFFFF_FFFF);
+    pn_frame(8'h24, 0, 0, "P = 0x12 against threshold 0xFFFFFFFF");
+    load_key(8'h25, random_key(), 32'hFFFF_FFFE);
+    pn_frame(8'h25, 0, 0, "P = 0xFFFFFFFE against threshold 0xFFFFFFFF");
+    pn_frame(8'h25, 1, 8'h25, "P = 0xFFFFFFFF against threshold 0xFFFFFFFF");
+    clear_event(EV_PN_THRESHOLD);
+  endtask
+
+  // PN_INDEX keeps the first frame while bit 8 stays set, and ignores writes.
+  task automatic threshold_index();
+    set_threshold(32'h0000_0100);
+    clear_event(EV_PN_THRESHOLD);
+    for (int i = 0; i < 3; i++) load_key(8'h31 + 8'(i), random_key(), 32'h0000_0100);
+    pn_frame(8'h31, 1, 8'h31, "first event since the clear");
+    pn_frame(8'h32, 1, 8'h31, "second event with bit 8 set");
+    ahb_write(REG_PN_INDEX, 32'hFFFF_FF32);
+    expect_read(REG_PN_INDEX, 32'h31, "PN_INDEX after a write");
+    clear_event(EV_PN_THRESHOLD);
+    expect_pn_clear("bit 8 written with 1");
+    expect_read(REG_PN_INDEX, 32'h31, "PN_INDEX after bit 8 was cleared");
+    pn_frame(8'h33, 1, 8'h33, "first event after the clear");
+    ahb_write(REG_PN_INDEX, 32'h0);
+    expect_read(REG_PN_INDEX, 32'h33, "PN_INDEX after a write of 0");
+    clear_event(EV_PN_THRESHOLD);
+  endtask
+
+  // ahb_irq follows bit 8 one cycle after each change, and IRQ_EN bit 8 gates it.
+  task automatic threshold_irq(byte unsigned sa);
+    ahb_op_t ops[$];
+    longint seen;
+    load_key(sa, random_key(), 32'h0000_0100);
+    ahb_write(REG_EVENTS, 32'h1FF);
+    expect_read(REG_EVENTS, 32'h0, "EVENTS before the interrupt checks");
+    ahb_write(REG_IRQ_EN, 32'hFF);
+    ops.push_back(ahb_poll(REG_EVENTS, EV_PN_THRESHOLD, 1));
+    fork
+      ahb_run(ops);
+      void'(send(sa, 16'h0100 + 16'(sa), 60));
+    join
+    // the first read that shows bit 8 gives the state after the edge before its own
+    seen = ops[0].address_edge;
+    if (irq_at(seen - 1) !== 0 || irq_at(seen) !== 0) fail("ahb_irq set by bit 8 with IRQ_EN bit 8 at 0");
+    ahb_write(REG_IRQ_EN, PN_EVENT);
+    expect_irq(1, "IRQ_EN bit 8 set with EVENTS bit 8");
+    ahb_write(REG_IRQ_EN, 32'hFF);
+    expect_irq(0, "IRQ_EN bit 8 cleared");
+    ahb_write(REG_IRQ_EN, PN_EVENT);
+    expect_irq(1, "IRQ_EN bit 8 set again");
+
+    ops = {};
+    ops.push_back(ahb_op(1, REG_EVENTS, PN_EVENT));
+    ops.push_back(ahb_op(0, REG_ID));
+    ops.push_back(ahb_op(0, REG_ID));
+    ahb_run(ops);
+    seen = ops[0].address_edge;
+    if (irq_at(seen + 1) !== 1 || irq_at(seen + 2) !== 0)
+      fail($sformatf("ahb_irq %b%b in the two cycles after bit 8 was cleared, expected 10", irq_at(seen + 1),
+                     irq_at(seen + 2)));
+    wait_frames();
+
+    ops = {};
+    ops.push_back(ahb_poll(REG_EVENTS, EV_PN_THRESHOLD, 1));
+    fork
+      ahb_run(ops);
+      void'(send(sa, 16'h0100 + 16'(sa), 60));
+    join
+    seen = ops[0].address_edge;
+    if (irq_at(seen - 1) !== 0 || irq_at(seen) !== 1)
+      fail($sformatf("ahb_irq %b%b in the two cycles after bit 8 was set, expected 01", irq_at(seen - 1), irq_at(seen)));
+    wait_frames();
+    clear_event(EV_PN_THRESHOLD);
+    expect_irq(0, "bit 8 cleared");
+    ahb_write(REG_IRQ_EN, 32'h0);
+  endtask
+
+  // Two entries over the threshold back to back: PN_INDEX stays at the first and ahb_irq rises once. In the
+  // second round HCLK stops until both frames are out, so the two events meet in the crossing.
+  task automatic threshold_back_to_back(byte unsigned first, byte unsigned second);
+    load_key(first, random_key(), 32'h0000_0100);
+    load_key(second, random_key(), 32'h0000_0100);
+    for (int round = 0; round < 2; round++) begin
+      int start;
+      int rises;
+      clear_event(EV_PN_THRESHOLD);
+      ahb_write(REG_IRQ_EN, PN_EVENT);
+      expect_irq(0, "IRQ_EN bit 8 with EVENTS bit 8 clear");
+      rises = irq_rises;
+      start = rx.starts;
+      if (round == 1) begin
+        @(posedge clk_ahb);
+        stop_ahb_clock();
+      end
+      void'(send(first, 16'h0100 + 16'(first), 60));
+      void'(send(second, 16'h0100 + 16'(second), 60));
+      if (round == 0) begin
+        expect_pn_event(start + 1, 1, first, "first of two frames back to back");
+        expect_pn_event(start + 2, 1, first, "second of two frames back to back");
+      end else begin
+        wait_starts(start + 2, "two frames back to back with HCLK stopped");
+        #300;
+        ahb_clock_hold = 0;
+        wait_bit(REG_EVENTS, EV_PN_THRESHOLD, 1, 100, "two events held while HCLK stopped");
+        expect_read(REG_PN_INDEX, 32'(first), "PN_INDEX after two events merged in the crossing");
+      end
+      wait_frames();
+      expect_irq(1, "two frames back to back");
+      if (irq_rises - rises != 1)
+        fail($sformatf("ahb_irq rose %0d times for two frames back to back, round %0d", irq_rises - rises, round));
+      expect_read(REG_PN_INDEX, 32'(first), "PN_INDEX once both frames are out");
+      clear_event(EV_PN_THRESHOLD);
+      expect_irq(0, "bit 8 cleared after two frames back to back");
+      pn_frame(second, 1, second, "the second entry alone after the clear");
+      ahb_write(REG_IRQ_EN, 32'h0);
+    end
+    clear_event(EV_PN_THRESHOLD);
+  endtask
+
+  // An event and a clear of bit 8 in one cycle. Writes of bit 8 alternate with reads of EVENTS, and a read
+  // returns the register before the write ahead of it, so a correct design shows every event in exactly one
+  // read, whether the event meets a write or falls between two. The phase moves by a core cycle each round.
+  task automatic threshold_against_clear(byte unsigned first, byte unsigned second, int rounds);
+    load_key(first, random_key(), 32'h0000_0100);
+    load_key(second, random_key(), 32'h0000_0100);
+    for (int round = 0; round < rounds; round++) begin
+      ahb_op_t ops[$];
+      int start;
+      int hits = 0;
+      pn_frame(first, 1, first, "event ahead of the clear");
+      for (int i = 0; i < 320; i++) begin
+        ops.push_back(ahb_op(1, REG_EVENTS, PN_EVENT));
+        ops.push_back(ahb_op(0, REG_EVENTS));
+      end
+      start = rx.starts;
+      fork
+        ahb_run(ops);
+        begin
+          repeat (4 + round) @(negedge clk_core);
+          void'(send(second, 16'h0100 + 16'(second), 60 + round));
+        end
+      join
+      if (rx.starts <= start || ops[$].address_edge < start_edge[start + 1] + PN_EVENT_CYCLES)
+        fail($sformatf("round %0d: the writes of bit 8 ended before the event was due", round));
+      if (ops[1].read_data[EV_PN_THRESHOLD] !== 1) fail("bit 8 of the first event is not set");
+      for (int i = 3; i < ops.size(); i += 2) hits += ops[i].read_data[EV_PN_THRESHOLD] === 1;
+      if (hits != 1)
+        fail($sformatf("round %0d: an event met by writes of bit 8 shows in %0d reads, not 1", round, hits));
+      expect_pn_clear("after the writes of bit 8");
+      expect_read(REG_PN_INDEX, 32'(second), $sformatf("PN_INDEX after an event among writes of bit 8, round %0d", round));
+      wait_frames();
+    end
+  endtask
+
+  // The core and AHB clocks run 3 to 2, so the falling edge of clk_ahb after an even or an odd count of
+  // rising edges fixes the phase of the core clock to the bus.
+  task automatic align_ahb(int parity);
+    @(negedge clk_ahb);
+    while (ahb_edges % 2 != parity) @(negedge clk_ahb);
+    #0.1;
+  endtask
+
+  // A single write that clears bit 8, swept over the cycle in which the event of the second entry arrives
+  // while bit 8 is still set by the first. A read every cycle shows the bit. Where it never falls, the event
+  // met the write and PN_INDEX must hold the second entry. Where it falls for good, the event came first and
+  // PN_INDEX keeps the first entry. Where it falls and rises again, the event came after the clear. For each
+  // phase of the core clock a first round with no write finds the read that shows the event, and the write
+  // then moves around it.
+  task automatic threshold_clear_sweep(byte unsigned first, byte unsigned second);
+    int event_read = -1;
+    int met = 0;
+    load_key(first, random_key(), 32'h0000_0100);
+    load_key(second, random_key(), 32'h0000_0100);
+    clear_event(EV_PN_THRESHOLD);
+    for (int round = 0; round < 12; round++) begin
+      ahb_op_t ops[$];
+      int start = rx.starts;
+      int parity = round / 6;
+      int write_at = -1;
+      int after = -1;
+      int rise = -1;
+      logic [31:0] index;
+      if (round % 6 == 0) begin
+        event_read = -1;
+      end else begin
+        pn_frame(first, 1, first, "event ahead of a single clear");
+        write_at = event_read - 2 + round % 6 - 3;
+      end
+      for (int i = 0; i < 240; i++) ops.push_back(i == write_at ? ahb_op(1, REG_EVENTS, PN_EVENT) : ahb_op(0, REG_EVENTS));
+      align_ahb(parity);
+      fork
+        ahb_run(ops);
+        begin
+          @(negedge clk_ahb);
+          #0.1;
+          void'(send(second, 16'h0100 + 16'(second), 60));
+        end
+      join
+      ahb_read(REG_PN_INDEX, index);
+      wait_frames();
+
+      if (write_at < 0) begin
+        foreach (ops[i])
+          if (event_read < 0 && ops[i].read_data[EV_PN_THRESHOLD] === 1) event_read = i;
+        if (event_read < 8 || event_read > 200) begin
+          fail($sformatf("the event came at read %0d of the stream, outside the sweep", event_read));
+          return;
+        end
+        wait_starts(start + 1, "frame of the single clear");
+        $display("threshold event set %0d clk_ahb cycles before its start block left, phase %0d",
+                 start_edge[start + 1] - (ops[event_read].address_edge - 1), parity);
+        if (index !== 32'(second)) fail("PN_INDEX of the event found with no write");
+        clear_event(EV_PN_THRESHOLD);
+        continue;
+      end
+
+      for (int i = 0; i <= write_at + 1; i++)
+        if (i != write_at && ops[i].read_data[EV_PN_THRESHOLD] !== 1)
+          fail($sformatf("round %0d: bit 8 of the first event is 0 before the clear, at read %0d", round, i));
+      for (int i = write_at + 2; i < ops.size(); i++) begin
+        if (after < 0 && ops[i].read_data[EV_PN_THRESHOLD] === 0) after = i;
+        if (after >= 0 && rise < 0 && ops[i].read_data[EV_PN_THRESHOLD] === 1) rise = i;
+        if (rise >= 0 && ops[i].read_data[EV_PN_THRESHOLD] !== 1)
+          fail($sformatf("round %0d: bit 8 fell again at read %0d with no write", round, i));
+      end
+      if (after < 0) begin
+        met++;
+        if (index !== 32'(second))
+          fail($sformatf("round %0d: PN_INDEX %h after an event in the cycle of the clear, expected %h", round, index,
+                         second));
+      end else if (after != write_at + 2) begin
+        fail($sformatf("round %0d: bit 8 fell at read %0d, not with the clear written at %0d", round, after, write_at));
+      end else if (rise >= 0) begin
+        if (index !== 32'(second)) fail($sformatf("round %0d: PN_INDEX %h after an event that followed the clear", round, index));
+      end else if (index !== 32'(first)) begin
+        fail($sformatf("round %0d: PN_INDEX %h after an event that came while bit 8 was set", round, index));
+      end
+      clear_event(EV_PN_THRESHOLD);
+    end
+    if (met == 0) fail("no round put the event in the cycle of the write that clears bit 8");
+    $display("single clear against the threshold event: %0d of 10 rounds met it in one cycle", met);
+  endtask
+
+  // An event that comes while the crossing returns to rest after an earlier one is held and sent later, so a
+  // clear of bit 8 as soon as the first event shows cannot lose the second. HCLK runs slower each round, which
+  // stretches the return to rest over the entry read of the second frame.
+  task automatic threshold_held_event(byte unsigned first, byte unsigned second);
+    realtime period = ahb_period;
+    load_key(first, random_key(), 32'h0000_0100);
+    load_key(second, random_key(), 32'h0000_0100);
+    for (int round = 0; round < 12; round++) begin
+      ahb_op_t ops[$];
+      int start = rx.starts;
+      clear_event(EV_PN_THRESHOLD);
+      ahb_period = period * (1 + round);
+      ops.push_back(ahb_poll(REG_EVENTS, EV_PN_THRESHOLD, 1));
+      ops.push_back(ahb_op(1, REG_EVENTS, PN_EVENT));
+      fork
+        ahb_run(ops);
+        begin
+          void'(send(first, 16'h0100 + 16'(first), 60));
+          void'(send(second, 16'h0100 + 16'(second), 60));
+        end
+      join
+      expect_pn_event(start + 2, 1, second, $sformatf("second event after a clear, HCLK period %0.2f ns", ahb_period));
+      wait_frames();
+      ahb_period = period;
+      clear_event(EV_PN_THRESHOLD);
+    end
+  endtask
+
+  // A write of PN_THRESHOLD in the transfer before CMD is taken by the CONFIG, and one after it is not.
+  task automatic threshold_config_order(byte unsigned sa);
+    logic [31:0] values[2] = '{32'h0, 32'hFFFF_FFFF};
+    load_key(sa, random_key(), 32'h0000_0010);
+    for (int round = 0; round < 2; round++) begin
+      ahb_op_t ops[$];
+      ops.push_back(ahb_op(1, REG_PN_THRESHOLD, values[round]));
+      ops.push_back(ahb_op(1, REG_CMD, {21'h0, 3'(OP_CONFIG), 8'h00}));
+      ops.push_back(ahb_op(1, REG_PN_THRESHOLD, values[1 - round]));
+      ops.push_back(ahb_op(0, REG_EVENTS));
+      ops.push_back(ahb_op(0, REG_EVENTS));
+      ahb_run(ops);
+      if (ops[4].read_data[EV_CMD_ERROR] !== 0) fail("CMD_ERROR for a write of PN_THRESHOLD after CMD");
+      wait_bit(REG_STATUS, ST_PENDING, 0, 2000, "CONFIG between two writes of PN_THRESHOLD");
+      repeat (40) @(negedge clk_core);
+      expect_read(REG_PN_THRESHOLD, values[1 - round], "PN_THRESHOLD written after CMD");
+      clear_event(EV_PN_THRESHOLD);
+      pn_frame(sa, round == 0, sa, $sformatf("threshold %h written before CMD", values[round]));
+      clear_event(EV_PN_THRESHOLD);
+    end
+  endtask
+
+  // CONFIG IN MID-FRAME
+  // The old threshold is 0xFFFFFFFF and the new one 0, with a new SCI. The CMD write moves by one core cycle
+  // a round, over the time of one short frame: the first frame on the line with the new SCI sets bit 8 and
+  // gives PN_INDEX, and no frame with the old SCI sets it.
+  task automatic threshold_config_in_frame(int rounds);
+    byte unsigned entries[5];
+    foreach (entries[i]) begin
+      entries[i] = 8'h50 + 8'(i);
+      load_key(entries[i], random_key(), 32'h0000_1000);
+    end
+    for (int round = 0; round < rounds; round++) begin
+      logic [47:0] sci_old = 48'h0200_5C10_0000 + 48'(2 * round);
+      logic [47:0] sci_new = sci_old + 1;
+      logic [31:0] data;
+      int first = -1;
+      int records_before;
+      int start;
+      ahb_write(REG_PN_THRESHOLD, 32'hFFFF_FFFF);
+      configure(sci_old, 1);
+      clear_event(EV_PN_THRESHOLD);
+      ahb_write(REG_SCI_HI, sci_new[47:16]);
+      ahb_write(REG_SCI_LO, {16'h0, sci_new[15:0]});
+      ahb_write(REG_PN_THRESHOLD, 32'h0);
+      records_before = sb.records.size();
+      start = rx.starts;
+      foreach (entries[i]) void'(send(entries[i], 16'h0100 + 16'(entries[i]), 60));
+      wait_starts(start + 2, "frames around a CONFIG");
+      repeat (round) @(negedge clk_core);
+      sb.sci_next = sci_new;
+      sb.sci_changing = 1;
+      command(OP_CONFIG);
+      wait_bit(REG_STATUS, ST_PENDING, 0, 2000, "CONFIG in mid-frame accepted");
+      wait_frames();
+      #300;
+      for (int r = records_before; r < sb.records.size() && first < 0; r++)
+        if (sb.records[r].sci_mac == sci_new) first = r;
+      if (first < 0) begin
+        fail($sformatf("round %0d: no frame carried the SCI of a CONFIG written in mid-traffic", round));
+        sb.sci_mac = sci_new;
+        sb.sci_changing = 0;
+        continue;
+      end
+      ahb_read(REG_EVENTS, data);
+      if (data[EV_PN_THRESHOLD] !== 1) fail($sformatf("round %0d: bit 8 not set by frames with the new SCI", round));
+      expect_read(REG_PN_INDEX, 32'(sb.records[first].sa),
+                  $sformatf("round %0d: PN_INDEX against the first frame with the new SCI (%0d of 5)", round,
+                            first - records_before + 1));
+    end
+    clear_event(EV_PN_THRESHOLD);
+  endtask
+
   // AHB-LITE
+  // CONFIG AGAINST ONE FRAME
+  // The core takes the SCI and the threshold of a CONFIG in one cycle, so a lone frame carries the new SCI
+  // exactly when it is compared with the new threshold. The CMD write moves by one clk_ahb cycle every third
+  // round and the frame by one core cycle within those, which puts the entry read in each core cycle around
+  // the one in which the core takes the CONFIG.
+  task automatic threshold_config_against_frame(byte unsigned sa);
+    int old_count = 0;
+    int new_count = 0;
+    load_key(sa, random_key(), 32'h0000_1000);
+    for (int round = 0; round < 48; round++) begin
+      logic [47:0] sci_old = 48'h0200_5C20_0000 + 48'(2 * round);
+      logic [47:0] sci_new = sci_old + 1;
+      logic [31:0] data;
+      int records_before;
+      bit carried_new;
+      ahb_write(REG_PN_THRESHOLD, 32'hFFFF_FFFF);
+      configure(sci_old, 1);
+      clear_event(EV_PN_THRESHOLD);
+      ahb_write(REG_SCI_HI, sci_new[47:16]);
+      ahb_write(REG_SCI_LO, {16'h0, sci_new[15:0]});
+      ahb_write(REG_PN_THRESHOLD, 32'h0);
+      records_before = sb.records.size();
+      sb.sci_next = sci_new;
+      sb.sci_changing = 1;
+      align_ahb(0);
+      fork
+        begin
+          repeat (round / 3) @(negedge clk_ahb);
+          #0.1;
+          command(OP_CONFIG);
+        end
+        begin
+          repeat (round % 3) @(negedge clk_core);
+          void'(send(sa, 16'h0100 + 16'(sa), 60));
+        end
+      join
+      wait_bit(REG_STATUS, ST_PENDING, 0, 2000, "CONFIG against one frame");
+      wait_frames();
+      #300;
+      if (sb.records.size() != records_before + 1) begin
+        fail($sformatf("round %0d: %0d frames on the line, not 1", round, sb.records.size() - records_before));
+      end else begin
+        carried_new = sb.records[records_before].sci_mac == sci_new;
+        old_count += !carried_new;
+        new_count += carried_new;
+        ahb_read(REG_EVENTS, data);
+        if (data[EV_PN_THRESHOLD] !== carried_new)
+          fail($sformatf("round %0d: a frame with the %s SCI left EVENTS bit 8 at %b", round, carried_new ? "new" : "old",
+                         data[EV_PN_THRESHOLD]));
+      end
+      sb.sci_mac = sci_new;
+      sb.sci_changing = 0;
+    end
+    $display("CONFIG against one frame: %0d frames with the old SCI, %0d with the new", old_count, new_count);
+    if (old_count == 0 || new_count == 0) fail("the CONFIG never crossed the entry read of the frame");
+    clear_event(EV_PN_THRESHOLD);
+  endtask
+
   task automatic test_ahb();
     ahb_op_t ops[$];
     ahb_op_t op;
     logic [31:0] data;
-    logic [11:0] unmapped[6] = '{12'h034, 12'h038, 12'h03C, 12'h054, 12'h100, 12'hFFC};
+    logic [11:0] unmapped[6] = '{12'h03C, 12'h054, 12'h058, 12'h07C, 12'h100, 12'hFFC};
     int sizes[3] = '{0, 1, 3};
     logic [127:0] key_good;
     power_up();
@@ -1152,9 +1710,14 @@
     expect_read(REG_STATUS, 32'hC, "STATUS after power-up");
     expect_read(REG_EVENTS, 32'h0, "EVENTS reset");
     expect_read(REG_IRQ_EN, 32'h0, "IRQ_EN reset");
+    expect_read(REG_PN_THRESHOLD, PN_THRESHOLD_RESET, "PN_THRESHOLD reset");
+    expect_read(REG_PN_INDEX, 32'h0, "PN_INDEX reset");
     for (int i = 0; i < 5; i++) expect_read(REG_CNT_SENT + 12'(4 * i), 32'h0, "counter reset");
     foreach (unmapped[i]) expect_read(unmapped[i], 32'h0, "unmapped");
 
+    // the core's threshold after the power-up reset, before any CONFIG
+    threshold_reset_value(8'h21);
+
     // read and write, unused bits read 0
     ahb_write(REG_SCI_HI, 32'hA5C3_0F96);
     ahb_write(REG_SCI_LO, 32'hFFFF_1234);
@@ -1162,15 +1725,30 @@
     ahb_write(REG_CTRL, 32'hFFFF_FFFE);
     expect_read(REG_SCI_HI, 32'hA5C3_0F96, "SCI_HI");
     expect_read(REG_SCI_LO, 32'h0000_1234, "SCI_LO");
-    expect_read(REG_IRQ_EN, 32'h0000_00FF, "IRQ_EN");
+    expect_read(REG_IRQ_EN, 32'h0000_01FF, "IRQ_EN");
     expect_read(REG_CTRL, 32'h0, "CTRL");
     ahb_write(REG_CTRL, 32'h1);
+    foreach (unmapped[i]) begin
+      logic [31:0] value = {random32()};
+      ahb_write(REG_PN_THRESHOLD, value);
+      expect_read(REG_PN_THRESHOLD, value, "PN_THRESHOLD");
+    end
+    ahb_write(REG_PN_THRESHOLD, 32'hFFFF_FFFF);
+    expect_read(REG_PN_THRESHOLD, 32'hFFFF_FFFF, "PN_THRESHOLD all ones");
+    ahb_write(REG_PN_THRESHOLD, 32'h0);
+    expect_read(REG_PN_THRESHOLD, 32'h0, "PN_THRESHOLD all zeros");
+    ahb_write(REG_PN_THRESHOLD, PN_THRESHOLD_RESET);
+    ahb_write(REG_PN_INDEX, 32'hFFFF_FFFF);
+    expect_read(REG_PN_INDEX, 32'h21, "PN_INDEX is read-only");
+    clear_event(EV_PN_THRESHOLD);
+    expect_read(REG_EVENTS, 32'h0, "EVENTS after bit 8 was cleared");
     for (int i = 0; i < 5; i++) ahb_write(REG_KEY0 + 12'(4 * i), random32());
     for (int i = 0; i < 5; i++) expect_read(REG_KEY0 + 12'(4 * i), 32'h0, "write-only register after a write");
     foreach (unmapped[i]) ahb_write(unmapped[i], 32'hFFFF_FFFF);
     foreach (unmapped[i]) expect_read(unmapped[i], 32'h0, "unmapped after a write");
     expect_read(REG_SCI_HI, 32'hA5C3_0F96, "SCI_HI after unmapped writes");
-    expect_read(REG_IRQ_EN, 32'h0000_00FF, "IRQ_EN after unmapped writes");
+    expect_read(REG_IRQ_EN, 32'h0000_01FF, "IRQ_EN after unmapped writes");
+    expect_read(REG_PN_THRESHOLD, PN_THRESHOLD_RESET, "PN_THRESHOLD after unmapped writes");
     expect_read(REG_CNT_SENT, 32'h0, "CNT_SENT is read-only");
     ahb_write(REG_CNT_SENT, 32'h1234);
     ahb_write(REG_ID, 32'h0);
@@ -1301,10 +1879,53 @@
     command(OP_SNAPSHOT);
     wait_bit(REG_EVENTS, EV_SNAPSHOT_DONE, 1, 2000, "SNAPSHOT_DONE");
     expect_irq(1, "SNAPSHOT_DONE enabled");
-    expect_read(REG_CNT_SENT, 32'h1, "CNT_SENT after one frame");
+    expect_read(REG_CNT_SENT, 32'h3, "CNT_SENT after three frames");
     expect_read(REG_CNT_SENT + 4, 32'h1, "CNT_UNUSABLE after one drop");
     clear_event(EV_SNAPSHOT_DONE);
     expect_irq(0, "SNAPSHOT_DONE cleared");
+    ahb_write(REG_IRQ_EN, 32'h0);
+
+    // packet number threshold
+    threshold_compare();
+    threshold_index();
+    set_threshold(32'h0);
+    threshold_irq(8'h34);
+    threshold_back_to_back(8'h35, 8'h36);
+    threshold_against_clear(8'h37, 8'h38, 16);
+    threshold_clear_sweep(8'h3A, 8'h3B);
+    threshold_held_event(8'h3C, 8'h3D);
+    threshold_config_order(8'h39);
+    threshold_config_in_frame(112);
+    threshold_config_against_frame(8'h3E);
+
+    // PN_THRESHOLD and PN_INDEX in the first cycle after the AHB reset
+    ahb_write(REG_PN_THRESHOLD, 32'h0000_5A5A);
+    ahb_read(REG_PN_INDEX, data);
+    if (data == 0) fail("PN_INDEX is 0 before the AHB reset, so its reset is not seen");
+    ops = {};
+    ops.push_back(ahb_op(0, REG_PN_THRESHOLD));
+    ops.push_back(ahb_op(0, REG_PN_INDEX));
+    ops.push_back(ahb_op(1, REG_PN_THRESHOLD, 32'h0000_0777));
+    ahb_reset(AHB_RESET_MIN, ops);
+    if (ops[0].read_data !== PN_THRESHOLD_RESET)
+      fail($sformatf("PN_THRESHOLD read in the first cycle after the AHB reset: %h", ops[0].read_data));
+    if (ops[1].read_data !== 0) fail($sformatf("PN_INDEX read in the second cycle after the AHB reset: %h", ops[1].read_data));
+    expect_read(REG_PN_THRESHOLD, 32'h0000_0777, "PN_THRESHOLD written in the third cycle after the AHB reset");
+    expect_read(REG_EVENTS, 32'h0, "EVENTS after the AHB reset");
+
+    // A CONFIG in the second cycle after the AHB reset waits for the settle count before its request goes
+    // up, and must still take PN_THRESHOLD as it was when CMD was written. The SCI registers read 0 now.
+    ops = {};
+    ops.push_back(ahb_op(1, REG_PN_THRESHOLD, 32'h0));
+    ops.push_back(ahb_op(1, REG_CMD, {21'h0, 3'(OP_CONFIG), 8'h00}));
+    ops.push_back(ahb_op(1, REG_PN_THRESHOLD, 32'hFFFF_FFFF));
+    ops.push_back(ahb_op(0, REG_STATUS));
+    ahb_reset(AHB_RESET_MIN, ops);
+    if (ops[3].read_data[ST_PENDING] !== 1) fail("no CONFIG pending after the AHB reset");
+    wait_bit(REG_STATUS, ST_PENDING, 0, 2000, "CONFIG written after the AHB reset");
+    repeat (40) @(negedge clk_core);
+    sb.sci_mac = 0;
+    pn_frame(8'h39, 1, 8'h39, "threshold 0 written before a CONFIG held by the settle count");
 
     // a transfer presented while rst_ahb_n is low is not taken
     @(negedge clk_ahb);
@@ -1339,13 +1960,17 @@
   // RESETS ONE AT A TIME
   task automatic test_reset_core();
     logic [31:0] data;
+    logic [31:0] index_before;
     logic [127:0] key;
     power_up();
     wait_lock();
     configure(48'h0200_C0DE_0001, 1);
+    set_threshold(32'h0000_0010);
     load_lanes(3);
     random_traffic(14);
     #6000;
+    wait_bit(REG_EVENTS, EV_PN_THRESHOLD, 1, 100, "PN_THRESHOLD before the core reset");
+    ahb_read(REG_PN_INDEX, index_before);
 
     // reset in mid-traffic; a load written during the reset waits for the sweep
     @(posedge clk_core);
@@ -1366,6 +1991,10 @@
     void'(send(lanes[1], lane_llid[lanes[1]], 60));
     ahb_read(REG_STATUS, data);
     if (data[ST_CORE_READY] !== 0 || data[ST_PENDING] !== 1) fail($sformatf("STATUS %h during the sweep", data));
+    expect_read(REG_PN_THRESHOLD, 32'h0000_0010, "PN_THRESHOLD after a core reset");
+    expect_read(REG_PN_INDEX, index_before, "PN_INDEX after a core reset");
+    ahb_read(REG_EVENTS, data);
+    if (data[EV_PN_THRESHOLD] !== 1) fail("EVENTS bit 8 lost in a core reset");
     expect_read(REG_SCI_HI, 32'h0200_C0DE, "SCI_HI after a core reset");
     wait_bit(REG_STATUS, ST_CORE_READY, 1, 2000, "core ready after the reset");
     wait_bit(REG_STATUS, ST_PENDING, 0, 2000, "load held over the reset");
@@ -1375,10 +2004,15 @@
     wait_lock();
     wait_quiet();
 
-    // SCI_MAC is 0 until a CONFIG
+    // SCI_MAC is 0 and the threshold 0xC0000000 until a CONFIG, which then takes PN_THRESHOLD
+    clear_event(EV_PN_THRESHOLD);
     void'(send(lanes[0], lane_llid[lanes[0]], 150));
     wait_quiet();
+    expect_pn_clear("P = 0x42 after a core reset, with PN_THRESHOLD at 0x10 but no CONFIG");
+    threshold_reset_value(8'h90);
+    clear_event(EV_PN_THRESHOLD);
     configure(48'h0200_C0DE_0002, 1);
+    pn_frame(lanes[0], 1, lanes[0], "P = 0x43 against the threshold 0x10 of the CONFIG after the core reset");
     for (int i = 1; i < lanes.size(); i++) load_key(lanes[i], random_key(), random_range(1, 1000));
     random_traffic(12);
     wait_quiet();
@@ -1462,6 +2096,31 @@
     end
     wait_bit(REG_EVENTS, EV_DROP_LINE, 1, 200, "DROP_LINE");
 
+    // a frame that the line reset cuts had its number taken, so it was compared and counts in CNT_LINE
+    begin
+      int unsigned counts_before[5];
+      int unsigned counts_after[5];
+      int start = rx.starts;
+      set_threshold(32'h8000_0000);
+      load_key(8'hC1, random_key(), 32'h8000_0000);
+      clear_event(EV_PN_THRESHOLD);
+      snapshot(counts_before);
+      void'(send(8'hC1, 16'h01C1, 1996));
+      expect_pn_event(start + 1, 1, 8'hC1, "frame that a line reset will cut");
+      #800;
+      line_reset(LINE_RESET_MIN);
+      cuts++;
+      wait_lock();
+      wait_quiet();
+      snapshot(counts_after);
+      if (counts_after[CNT_LINE] != counts_before[CNT_LINE] + 1 || counts_after[CNT_SENT] != counts_before[CNT_SENT])
+        fail($sformatf("a frame cut by a line reset: CNT_SENT %0d to %0d, CNT_LINE %0d to %0d", counts_before[CNT_SENT],
+                       counts_after[CNT_SENT], counts_before[CNT_LINE], counts_after[CNT_LINE]));
+      wait_bit(REG_EVENTS, EV_PN_THRESHOLD, 1, 100, "PN_THRESHOLD of a frame cut by a line reset");
+      expect_read(REG_PN_INDEX, 32'hC1, "PN_INDEX of a frame cut by a line reset");
+      clear_event(EV_PN_THRESHOLD);
+    end
+
     hold_line(0);
     hold_line(1);
     hold_line_after_drops();
@@ -1483,8 +2142,13 @@
     power_up();
     wait_lock();
     configure(48'h0200_A4B0_0001, 1);
+    set_threshold(32'hF000_0000);
+    load_key(8'hA0, random_key(), 32'hF000_0000);
+    load_key(8'hA1, random_key(), PN_THRESHOLD_RESET);
+    pn_frame(8'hA0, 1, 8'hA0, "P = 0xF0000000 before the AHB reset");
     load_lanes(3);
-    ahb_write(REG_IRQ_EN, 32'h0F);
+    ahb_write(REG_IRQ_EN, 32'h10F);
+    expect_irq(1, "PN_THRESHOLD enabled");
     random_traffic(16);
     #5000;
 
@@ -1497,10 +2161,30 @@
     expect_read(REG_IRQ_EN, 32'h0, "IRQ_EN after the AHB reset");
     expect_read(REG_CTRL, 32'h1, "CTRL after the AHB reset");
     expect_read(REG_CNT_SENT, 32'h0, "snapshot after the AHB reset");
+    expect_read(REG_PN_THRESHOLD, PN_THRESHOLD_RESET, "PN_THRESHOLD after the AHB reset");
+    expect_read(REG_PN_INDEX, 32'h0, "PN_INDEX after the AHB reset");
+    expect_pn_clear("after the AHB reset");
     if (ahb_irq !== 0) fail("ahb_irq after the AHB reset");
     random_traffic(8);
     wait_quiet();
 
+    // the core keeps the threshold of its last CONFIG
+    pn_frame(8'hA1, 0, 0, "P = 0xC0000000 after the AHB reset, with the core's threshold at 0xF0000000");
+    pn_frame(8'hA0, 1, 8'hA0, "P = 0xF0000001 after the AHB reset");
+
+    // PN_INDEX in the first cycle after an AHB reset in mid-traffic
+    ahb_write(REG_PN_THRESHOLD, 32'h0000_1234);
+    random_traffic(8);
+    #3000;
+    ops = {};
+    ops.push_back(ahb_op(0, REG_PN_INDEX));
+    ops.push_back(ahb_op(0, REG_PN_THRESHOLD));
+    ahb_reset(AHB_RESET_MIN, ops);
+    if (ops[0].read_data !== 0) fail($sformatf("PN_INDEX read in the first cycle after the AHB reset: %h", ops[0].read_data));
+    if (ops[1].read_data !== PN_THRESHOLD_RESET)
+      fail($sformatf("PN_THRESHOLD read in the second cycle after the AHB reset: %h", ops[1].read_data));
+    wait_quiet();
+
     // a command still pending at the AHB reset is withdrawn, whatever the phase of the reset
     for (int delay = 0; delay < 12; delay += 4) begin
       sb.zeroize_issued();
@@ -1521,9 +2205,60 @@
     foreach (lanes[i]) load_key(lanes[i], random_key(), random_range(1, 1000));
     random_traffic(6);
     wait_quiet();
+    threshold_across_ahb_reset(8'hA0);
     check_counters();
   endtask
 
+  // THRESHOLD EVENT ACROSS AN AHB RESET
+  // An event that has not reached EVENTS when HRESETn is first sampled low is set after the reset, with its
+  // index. One that has is cleared and may be set once more. In the first two rounds HRESETn is sampled low
+  // before the frame's last word is taken, and released right after it or once the event is due. In the
+  // others it falls 3.1 ns later each round, over the time from the last word to the event.
+  task automatic threshold_across_ahb_reset(byte unsigned sa);
+    load_key(sa, random_key(), 32'hF000_0000);
+    clear_event(EV_PN_THRESHOLD);
+    for (int offset = -2; offset < 48; offset++) begin
+      int given_before = frames_given;
+      int start = rx.starts;
+      logic [31:0] events;
+      logic [31:0] index;
+      ahb_op_t first[$];
+      if (offset < 0) begin
+        @(negedge clk_ahb);
+        rst_ahb_n = 0;
+        ahb_hsel = 0;
+        ahb_htrans = 2'b00;
+        void'(send(sa, 16'h0100 + 16'(sa), 60));
+        wait (frames_given > given_before);
+        if (offset == -2) begin
+          wait_starts(start + 1, "frame under an AHB reset");
+          wait_event_due(start + 1);
+        end
+        first.push_back(ahb_op(0, REG_PN_INDEX));
+        ahb_reset_release(AHB_RESET_MIN, first);
+        if (first[0].read_data !== 0)
+          fail($sformatf("PN_INDEX %h in the first cycle after the AHB reset", first[0].read_data));
+      end else begin
+        void'(send(sa, 16'h0100 + 16'(sa), 60));
+        wait (frames_given > given_before);
+        #(3.1 * offset);
+        ahb_reset(AHB_RESET_MIN, first);
+      end
+      wait_starts(start + 1, "frame across an AHB reset");
+      wait_event_due(start + 1);
+      wait_frames();
+      ahb_read(REG_EVENTS, events);
+      ahb_read(REG_PN_INDEX, index);
+      if (offset < 0 && events[EV_PN_THRESHOLD] !== 1)
+        fail($sformatf("round %0d: an event raised during the AHB reset was lost", offset));
+      if (events[EV_PN_THRESHOLD] === 1 && index !== 32'(sa))
+        fail($sformatf("round %0d: PN_INDEX %h with bit 8 set after the AHB reset", offset, index));
+      if (events[EV_PN_THRESHOLD] === 0 && index !== 0)
+        fail($sformatf("round %0d: PN_INDEX %h with bit 8 clear after the AHB reset", offset, index));
+      clear_event(EV_PN_THRESHOLD);
+    end
+  endtask
+
   // RESETS AT MINIMUM LENGTH
   // Waits until no command runs, then clears every event, so that a late event cannot pass for a new one.
   task automatic settle();
diff -ruN a/tb/dstx_tb_sb_pkg.sv b/tb/dstx_tb_sb_pkg.sv
--- a/tb/dstx_tb_sb_pkg.sv
+++ b/tb/dstx_tb_sb_pkg.sv
@@ -74,6 +74,9 @@
     realtime t_previous_end;
     bit has_previous;
     int extra_idles;
+    byte unsigned sa;
+    logic [31:0] pn;
+    logic [47:0] sci_mac;
   endclass
 
   class scoreboard;
@@ -84,6 +87,8 @@
     int id_by_da[logic [47:0]];
     frame_record records[$];
     logic [47:0] sci_mac = 0;
+    logic [47:0] sci_next = 0;
+    bit sci_changing = 0;         // a CONFIG in flight: frames carry sci_mac until the first with sci_next
     int epoch = 0;
 
     // counts in the current core reset epoch
@@ -160,6 +165,7 @@
       hazard();
       foreach (entries[i]) set_unusable(i);
       sci_mac = 0;
+      sci_changing = 0;
       epoch++;
       given = 0;
       received = 0;
@@ -229,6 +235,10 @@
       if (b[12] != 8'h88 || b[13] != 8'hE5) error($sformatf("%s: EtherType %02h%02h", where, b[12], b[13]));
       if ((b[14] & 8'hFE) != 8'h2C || b[15] != 0) error($sformatf("%s: TCI %02h SL %02h", where, b[14], b[15]));
       pn = {b[16], b[17], b[18], b[19]};
+      if (sci_changing && {b[20], b[21], b[22], b[23], b[24], b[25]} == sci_next) begin
+        sci_mac = sci_next;
+        sci_changing = 0;
+      end
       if ({b[20], b[21], b[22], b[23], b[24], b[25]} != sci_mac)
         error($sformatf("%s: SCI_MAC %02h%02h%02h%02h%02h%02h, expected %012h", where,
                         b[20], b[21], b[22], b[23], b[24], b[25], sci_mac));
@@ -314,6 +324,9 @@
         record.t_previous_end = r.t_previous_end;
         record.has_previous = r.has_previous;
         record.extra_idles = r.idles_before - r.idles_required;
+        record.sa = f.sa;
+        record.pn = pn;
+        record.sci_mac = sci_mac;
         records.push_back(record);
       end
     endfunction
@@ -467,6 +480,8 @@
   localparam logic [11:0] REG_STATUS = 12'h028;
   localparam logic [11:0] REG_EVENTS = 12'h02C;
   localparam logic [11:0] REG_IRQ_EN = 12'h030;
+  localparam logic [11:0] REG_PN_THRESHOLD = 12'h034;
+  localparam logic [11:0] REG_PN_INDEX = 12'h038;
   localparam logic [11:0] REG_CNT_SENT = 12'h040;
 
   localparam int OP_LOAD = 1;
@@ -482,12 +497,15 @@
   localparam int EV_DROP_LINE = 5;
   localparam int EV_CMD_ERROR = 6;
   localparam int EV_SNAPSHOT_DONE = 7;
+  localparam int EV_PN_THRESHOLD = 8;
 
   localparam int ST_PENDING = 0;
   localparam int ST_BUSY = 1;
   localparam int ST_CORE_READY = 2;
   localparam int ST_LINE_READY = 3;
 
+  localparam logic [31:0] PN_THRESHOLD_RESET = 32'hC000_0000;
+
   function automatic ahb_op_t ahb_op(bit write, logic [11:0] address, logic [31:0] data = 0);
     ahb_op_t op;
     op.write = write;
