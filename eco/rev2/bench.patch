--- a/tb/quilotoa_rtx_tb.sv
+++ b/tb/quilotoa_rtx_tb.sv
@@ -18,7 +18,7 @@
   localparam logic [7:0] REG_CMD_EXEC = 8'h06;
   localparam logic [7:0] REG_SNAP = 8'h08;
   localparam logic [7:0] REG_COUNT0 = 8'h10;
-  localparam logic [31:0] REVISION = 32'd1;
+  localparam logic [31:0] REVISION = 32'd2;
 
   localparam logic [1:0] RING_EMPTY = 2'd0;
   localparam logic [1:0] RING_READ = 2'd1;
@@ -48,9 +48,39 @@
     end
   end
 
+  // Ring clock. It is asynchronous to the core clock, so in the part every
+  // phase of one against the other occurs. A run given +seed draws the ring
+  // period (9.900 to 10.100 ns in steps of 2 ps) and the offset of its first
+  // edge (0 up to one period, in steps of 1 ps) from the seed, with a
+  // generator of its own so that the traffic of a seed stays as it was.
+  // +ring_period_ns and +ring_offset_ns set them, within the same bounds. A
+  // run without +seed keeps 10 ns from time 0.
+  real ring_period_ns;
+  real ring_offset_ns;
+  bit ring_bounds_bad;
+
   initial begin
+    int ring_seed;
+    bench_random ring_rng;
+    ring_period_ns = 10.0;
+    ring_offset_ns = 0.0;
+    ring_bounds_bad = 0;
+    if ($value$plusargs("seed=%d", ring_seed)) begin
+      int period_ps;
+      ring_rng = new(longint'(ring_seed) ^ 64'h52494E47);
+      period_ps = 9900 + 2 * ring_rng.below(101);
+      ring_period_ns = real'(period_ps) / 1000.0;
+      ring_offset_ns = real'(ring_rng.below(period_ps)) / 1000.0;
+    end
+    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
+    void'($value$plusargs("ring_offset_ns=%f", ring_offset_ns));
+    $display("ring clock period %0.3f ns, offset %0.3f ns", ring_period_ns, ring_offset_ns);
+    if (ring_period_ns < 9.9 || ring_period_ns > 10.1 || ring_offset_ns < 0.0 ||
+        ring_offset_ns >= ring_period_ns)
+      ring_bounds_bad = 1;
     ring_clk = 0;
-    forever #5.0 ring_clk = ~ring_clk;
+    #(ring_offset_ns);
+    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
   end
 
   // Design under test
@@ -202,6 +232,15 @@
   bit collecting;
   bit windows_loose;
   bit loose_slot[SLOTS];
+
+  // Order cases: stop the burst stream after a named burst, and the outputs of
+  // the slot of a command race
+  bit burst_stop_armed;
+  int burst_stop_slot;
+  logic [23:0] burst_stop_last;
+  int race_slot;
+  logic [63:0] race_bursts[$];
+  logic [47:0] race_windows[$];
   logic [63:0] case_bursts[$];
   logic [47:0] case_windows[$];
 
@@ -290,6 +329,13 @@
         if (order_lane == int'(burst_data[1:0]))
           check_drain_step(int'(burst_data[9:2]));
         board.burst(burst_data, cycle, burst_ready_since);
+        if (burst_stop_armed && int'(burst_data[9:0]) == burst_stop_slot &&
+            burst_data[57:34] == burst_stop_last) begin
+          burst_stop_armed = 0;
+          burst_mode = READY_LOW;
+        end
+        if (int'(burst_data[9:0]) == race_slot)
+          race_bursts.push_back(burst_data);
         slot_bursts[burst_data[9:0]]++;
         slot_burst_at[burst_data[9:0]] = cycle;
         if (logging)
@@ -309,6 +355,8 @@
         if (window_data[9:0] == trace_slot)
           $display("%0d: %s", cycle, window_text(window_data));
         board.window(window_data, cycle);
+        if (int'(window_data[9:0]) == race_slot)
+          race_windows.push_back(window_data);
         if (logging)
           window_lanes.push_back(int'(window_data[1:0]));
         windows_seen++;
@@ -1753,6 +1801,79 @@
     case_windows.delete();
   endtask
 
+  // An open command on a closed slot with a NACK pushed DELAY core cycles
+  // after the ring edge at which the bench drives the command's last byte,
+  // for each delay from FIRST on. The interface (Where requests meet) applies a ring command after
+  // every record accepted by the edge at which the core side first sees it
+  // and before every record accepted later. The NACK's ACK lies behind the
+  // open's base, so if it goes first it loads the closed slot and sends a
+  // window update of its own, and the open wipes its loss. If the open goes
+  // first, the NACK moves nothing and its loss of 3 PSNs is sent once. Every
+  // delay must give one of these two outcomes, and once the open goes first it
+  // must do so at every later delay.
+  task automatic command_race(int case_number, int slot, logic [23:0] base, logic [23:0] next_psn,
+                              int first, int count);
+    bit open_first_seen;
+    open_first_seen = 0;
+    for (int delay = first; delay < first + count; delay++) begin
+      logic [7:0] status;
+      logic [31:0] value;
+      int tag;
+      frame_t frame;
+      bit nack_first;
+      command(2, slot);
+      settle($sformatf("case %0d, close before delay %0d", case_number, delay));
+      race_bursts.delete();
+      race_windows.delete();
+      race_slot = slot;
+      ring_write(REG_CMD_BASE, {8'd0, base});
+      ring_write(REG_CMD_NEXT, {8'd0, next_psn});
+      board.expect_open(slot, base, next_psn);
+      frame = make_frame(RING_WRITE, REG_CMD_EXEC, {6'd0, 2'd1, 7'd0, 1'b0, 6'd0, 10'(slot)});
+      tag = frame.tag;
+      ring_queue.push_back(frame);
+      // Count the delay from the edge at which the bench drives the last byte
+      while (ring_last_byte_tag != tag)
+        @(posedge ring_clk);
+      @(posedge clk);
+      repeat (delay) @(posedge clk);
+      nack_queue.push_back(nack_word(slot, base - 24'h100, base + 24'd4, 3, next_psn));
+      wait_frame(tag, status, value);
+      if (status != 0)
+        board.fail($sformatf("case %0d, delay %0d: CMD_EXEC status %0d", case_number, delay, status));
+      wait_core_access();
+      board.command(1, slot, base, next_psn, 0, cycle);
+      settle($sformatf("case %0d, delay %0d", case_number, delay));
+      race_slot = -1;
+
+      // Which went first, from the window updates
+      nack_first = race_windows.size() == 2 && race_windows[0][33:10] == base - 24'h100 &&
+                   race_windows[1][33:10] == base;
+      if (!nack_first && !(race_windows.size() == 1 && race_windows[0][33:10] == base))
+        board.fail($sformatf("case %0d, delay %0d: %0d window updates fit neither order", case_number,
+                             delay, race_windows.size()));
+      if (!nack_first) begin
+        // The open went first: the NACK's loss is sent once, after it
+        if (race_bursts.size() != 1 || race_bursts[0][33:10] != base + 24'd4 ||
+            race_bursts[0][57:34] != base + 24'd6)
+          board.fail($sformatf("case %0d, delay %0d: the open went first, but %0d bursts left instead of %06x..%06x",
+                               case_number, delay, race_bursts.size(), base + 24'd4, base + 24'd6));
+        open_first_seen = 1;
+      end else begin
+        // The NACK went first: at most one burst of its loss, drained before the open
+        if (race_bursts.size() > 1 || (race_bursts.size() == 1 && race_bursts[0][33:10] != base + 24'd4))
+          board.fail($sformatf("case %0d, delay %0d: the NACK went first, but %0d bursts left", case_number,
+                               delay, race_bursts.size()));
+        if (open_first_seen)
+          board.fail($sformatf("case %0d, delay %0d: the NACK went first after a shorter delay let the open go first",
+                               case_number, delay));
+      end
+      $display("case %0d, delay %0d: %s first", case_number, delay, nack_first ? "the NACK" : "the open");
+    end
+    if (!open_first_seen)
+      board.fail($sformatf("case %0d: the open never went first", case_number));
+  endtask
+
   task automatic run_cases(string stim_file, string expect_file);
     int pointer;
     int case_number;
@@ -1762,7 +1883,8 @@
       case_expect[i] = 0;
     end
     $readmemh(stim_file, case_stim);
-    $readmemh(expect_file, case_expect);
+    if (expect_file != "")
+      $readmemh(expect_file, case_expect);
     if (case_stim[0][127:120] == 8'h00)
       board.fail($sformatf("no cases read from %s", stim_file));
     pointer = 0;
@@ -1851,6 +1973,38 @@
           $display("case %0d", case_number);
         end
         8'h0C: latency_armed = 1;
+
+        // Order cases, judged by the scoreboard alone
+        8'h0D: begin
+          if (word[64]) begin
+            // Let bursts leave until the named one has, then stall the stream
+            burst_stop_slot = int'(word[9:0]);
+            burst_stop_last = word[33:10];
+            burst_stop_armed = 1;
+            burst_mode = READY_HIGH;
+            for (int wait_cycles = 0; burst_stop_armed && wait_cycles < 2000; wait_cycles++)
+              @(posedge clk);
+            if (burst_stop_armed) begin
+              board.fail($sformatf("case %0d: no burst of slot %0d ending at %06x", case_number,
+                                   burst_stop_slot, burst_stop_last));
+              burst_stop_armed = 0;
+              burst_mode = READY_LOW;
+            end
+          end else begin
+            burst_mode = word[65] ? READY_HIGH : READY_LOW;
+          end
+        end
+        8'h0E: begin
+          while (!inputs_idle())
+            @(posedge clk);
+          cycles(longint'(word[31:0]));
+        end
+        8'h0F: begin
+          settle($sformatf("case %0d", case_number));
+          $display("case %0d judged by the scoreboard", case_number);
+        end
+        8'h10: command_race(case_number, int'(word[9:0]), word[47:24], word[71:48], int'(word[79:72]),
+                            int'(word[87:80]));
         8'h00: done = 1;
         default: begin
           board.fail($sformatf("unknown case operation %02x at entry %0d", word[127:120], pointer - 1));
@@ -1892,9 +2046,18 @@
       board.fail($sformatf("first burst after %0d cycles, budget 16", worst));
   endtask
 
+  // Revision 2's directed run takes the order cases after the directed ones
   task automatic test_directed();
     run_cases("tests/cases/directed_stim.hex", "tests/cases/directed_expect.hex");
     check_counters("directed cases");
+    test_order_cases();
+  endtask
+
+  // Cases of the order in which records, drains and ring commands meet on a
+  // slot (interface, Where requests meet), judged by the scoreboard
+  task automatic test_order_cases();
+    run_cases("tests/cases/order_stim.hex", "");
+    check_counters("order cases");
   endtask
 
   // Hold a snapshot pending with the core clock stopped, then assert the core
@@ -1928,7 +2091,8 @@
 
     // Check the read that meets the drop
     wait_frame(frame.tag, status, value);
-    expect_value = offset < 0 ? 32'h4 : offset == 0 ? 32'h2 : 32'h3;
+    // Bit 0 reads the registered ready, so at offset 0 it still shows ready
+    expect_value = offset < 0 ? 32'h4 : 32'h3;
     if (status != 0 || value != expect_value)
       board.fail($sformatf("STATUS read with the drop %0d edges from data byte 0: status %0d, reads %08x, expected %08x",
                            offset, status, value, expect_value));
@@ -1963,9 +2127,11 @@
   // Send a core access and assert the core reset so that the ring's clearing
   // edge is the edge at which the node takes byte clear_byte. Indices 7 and up
   // fall after the last byte. Hold the core clock to keep the core from
-  // taking a launched access before the reset reaches it.
+  // taking a launched access before the reset reaches it. The reset is low
+  // for low_cycles plus two core cycles.
   task automatic core_reset_in_access(frame_t frame, int clear_byte, bit hold_clock,
-                                      output logic [7:0] status);
+                                      output logic [7:0] status, input int low_cycles = 12,
+                                      input bit aligned = 0);
     logic [31:0] value;
     clk_paused = hold_clock;
 
@@ -1982,7 +2148,7 @@
     repeat (clear_byte) @(posedge ring_clk);
     #3.0;
     clk_paused = 0;
-    core_reset(12, 0, 0);
+    core_reset(low_cycles, 0, aligned);
     foreach (sender[i])
       sender[i].opened = 0;
     wait_frame(frame.tag, status, value);
@@ -2039,14 +2205,43 @@
 
     // With the core clock running, the acknowledge of a snapshot reaches the
     // ring at R6+3. A reset clearing there is no drop, one edge earlier it is.
+    // A snapshot that completes must hold the counts taken before the reset.
     $display("core reset beside the acknowledge of a snapshot");
-    for (int clear_byte = 8; clear_byte <= 9; clear_byte++) begin
+    for (int clear_byte = 7; clear_byte <= 10; clear_byte++) begin
+      logic [31:0] held[8];
+      int indices[5] = '{CNT_NACKS, CNT_TRIMS, CNT_BURSTS, CNT_WINDOWS, CNT_COMMANDS};
+      bit dropped;
+
+      // Give lane 1 counts that the reset clears
+      command(1, 81 + 4 * clear_byte, 24'd9000, 24'd9010);
+      snapshot(1, held);
+      foreach (indices[i])
+        if (held[indices[i]] != board.counts[1][indices[i]])
+          board.fail($sformatf("lane 1 counter %0d reads %0d before the reset at %s, expected %0d",
+                               indices[i], held[indices[i]], byte_edge(clear_byte),
+                               board.counts[1][indices[i]]));
+
       where = $sformatf("SNAP write with the core clock running and the core reset clearing at %s",
                         byte_edge(clear_byte));
       core_reset_in_access(make_frame(RING_WRITE, REG_SNAP, 32'd1), clear_byte, 0, status);
       if (status != 0)
         board.fail($sformatf("%s: status %0d, expected 0", where, status));
-      check_dropped(clear_byte == 8, where);
+      dropped = clear_byte <= 8;
+      check_dropped(dropped, where);
+      if (!dropped) begin
+        int wrong;
+        wrong = 0;
+        for (int index = 0; index < 8; index++) begin
+          ring_read(REG_COUNT0 + 8'(index), value);
+          if (value != held[index]) begin
+            board.fail($sformatf("%s: COUNT%0d reads %0d, expected %0d from the snapshot before the reset",
+                                 where, index, value, held[index]));
+            wrong++;
+          end
+        end
+        if (wrong == 0)
+          $display("%s: COUNT0 to COUNT7 hold the snapshot before the reset", where);
+      end
     end
 
     // Drop one snapshot, then complete another before the next STATUS read
@@ -2061,6 +2256,330 @@
     check_dropped(1, "STATUS read after a dropped snapshot and a completed one");
   endtask
 
+  // Window updates of one watched slot
+  int window_watch_slot = -1;
+  int window_watch_count;
+
+  always @(posedge clk)
+    if (window_valid && window_ready && int'(window_data[9:0]) == window_watch_slot)
+      window_watch_count++;
+
+  // Core resets of 2 and 40 core cycles that the ring end first sees at R1 to
+  // R6 of a CMD_EXEC or SNAP write. The core clears its slots after the
+  // release, so it is not ready at R6, and a write answered done must launch
+  // nothing and be flagged as dropped.
+  task automatic short_reset_beside_launch();
+    frame_t frame;
+    logic [7:0] status;
+    logic [31:0] value;
+    logic [31:0] held[8];
+    int lengths[2] = '{2, 40};
+    int loads;
+    bit reload;
+    bit dropped_seen;
+    int slot;
+    string where;
+
+    reload = 1;
+    loads = 0;
+    foreach (lengths[length])
+      for (int clear_byte = 1; clear_byte <= 6; clear_byte++)
+        for (int snap = 0; snap <= 1; snap++) begin
+          // Load COUNT0 to COUNT7 with lane 1 counts that a reset clears
+          if (snap && reload) begin
+            command(1, 301 + 4 * loads, 24'd9100, 24'd9110);
+            snapshot(1, held);
+            if (held[CNT_COMMANDS] == 0)
+              board.fail("lane 1 COUNT of commands reads 0 after an open command");
+            loads++;
+            reload = 0;
+          end
+
+          // Send the write with the reset placed on its byte
+          slot = 200 + 10 * length + clear_byte;
+          if (snap)
+            frame = make_frame(RING_WRITE, REG_SNAP, 32'd1);
+          else
+            frame = make_frame(RING_WRITE, REG_CMD_EXEC,
+                               {6'd0, 2'd1, 7'd0, 1'b0, 6'd0, 10'(slot)});
+          where = $sformatf("write with a %0d-cycle core reset first seen at %s", lengths[length],
+                            byte_edge(clear_byte));
+          where = {snap ? "SNAP " : "CMD_EXEC ", where};
+          window_watch_slot = snap ? -1 : slot;
+          window_watch_count = 0;
+          core_reset_in_access(frame, clear_byte, 0, status, lengths[length] - 2, 1);
+          if (status > 1)
+            board.fail($sformatf("%s: status %0d, expected 0 or 1", where, status));
+
+          // Poll STATUS until the core reads ready, keeping bit 2 of every read
+          dropped_known = 0;
+          dropped_seen = 0;
+          value = 0;
+          for (int poll = 0; poll < 8 && !value[0]; poll++) begin
+            ring_read(REG_STATUS, value);
+            dropped_seen |= value[2];
+          end
+          dropped_known = 1;
+          if (!value[0])
+            board.fail($sformatf("%s: STATUS bit 0 still clear after 8 reads", where));
+          if (value[1])
+            board.fail($sformatf("%s: STATUS reads %08x once the core is ready, bit 1 set", where,
+                                 value));
+          if (dropped_seen != (status == 0))
+            board.fail($sformatf("%s: status %0d, but STATUS bit 2 reads %0d once the core is ready",
+                                 where, status, dropped_seen));
+          ring_read(REG_STATUS, value);
+          if (value != 32'h1)
+            board.fail($sformatf("%s: second STATUS read %08x, expected 00000001", where, value));
+
+          // Check that nothing reached the core
+          window_watch_slot = -1;
+          if (window_watch_count != 0)
+            board.fail($sformatf("%s: %0d window updates of slot %0d, expected none", where,
+                                 window_watch_count, slot));
+          if (snap) begin
+            int wrong;
+            wrong = 0;
+            for (int index = 0; index < 8; index++) begin
+              ring_read(REG_COUNT0 + 8'(index), value);
+              if (value != held[index]) begin
+                board.fail($sformatf("%s: COUNT%0d reads %0d, expected %0d from before the write",
+                                     where, index, value, held[index]));
+                wrong++;
+              end
+            end
+            reload = wrong != 0;
+          end
+          $display("%s: status %0d, STATUS bit 2 %0d", where, status, dropped_seen);
+        end
+  endtask
+
+`ifdef QRTX_STATUS_RACE
+  // Commands seen at the core end of the handshake
+  bit race_watch;
+  int race_commands;
+
+  always @(posedge clk)
+    if (race_watch && dut.u_ring_node.cmd_valid)
+      race_commands++;
+
+  // Let the core reset reach the status register's cone one ring edge before
+  // the status byte's. Zero-delay simulation gives both the same decision,
+  // so the status decision is evaluated with the synchronized reset forced
+  // low before R2 and deposited into the status register after R2, with
+  // rst_n asserted just after R2. The force is held for 1 ps with no clock
+  // edge, and the reset that follows covers its effect on the core end.
+  task automatic status_race(bit snap);
+    frame_t frame;
+    logic [7:0] status;
+    logic [31:0] value;
+    logic [1:0] decision;
+    longint cycle_before;
+    longint ring_cycle_before;
+    string where;
+
+    if (snap)
+      frame = make_frame(RING_WRITE, REG_SNAP, 32'd2);
+    else
+      frame = make_frame(RING_WRITE, REG_CMD_EXEC, {6'd0, 2'd1, 7'd0, 1'b0, 6'd0, 10'd70});
+    where = $sformatf("status race, %s write", snap ? "SNAP" : "CMD_EXEC");
+    race_commands = 0;
+    race_watch = 1;
+
+    // Queue the frame between edges, so that the next edge sends its header
+    @(posedge ring_clk);
+    #1.0;
+    ring_queue.push_back(frame);
+    @(posedge ring_clk);
+    #1.0;
+    if (ring_frame.tag != frame.tag)
+      board.fail($sformatf("%s: frame not sent at the first ring edge", where));
+
+    // Evaluate the decision with the reset forced, 5 ns before R2
+    repeat (2) @(posedge ring_clk);
+    #5.0;
+    cycle_before = cycle;
+    ring_cycle_before = ring_cycle;
+    force dut.u_ring_node.ring_handshake_rst_n = 1'b0;
+    #0.001;
+    decision = dut.u_ring_node.status_now;
+    release dut.u_ring_node.ring_handshake_rst_n;
+    if (cycle != cycle_before || ring_cycle != ring_cycle_before)
+      board.fail($sformatf("%s: a clock edge fell inside the forced reset", where));
+    $display("%s: status decision %0d with the core reset forced", where, decision);
+
+    // Deposit it after R2 and assert the core reset; hold it past R6
+    @(posedge ring_clk);
+    #1.0;
+    force dut.u_ring_node.status = decision;
+    #0.001;
+    release dut.u_ring_node.status;
+    if (dut.u_ring_node.status != decision)
+      board.fail($sformatf("%s: status register holds %0d after the deposit, expected %0d", where,
+                           dut.u_ring_node.status, decision));
+    core_reset(40, 0, 0);
+    foreach (sender[i])
+      sender[i].opened = 0;
+    wait_frame(frame.tag, status, value);
+    wait_sweep();
+    repeat (4) @(posedge ring_clk);
+    race_watch = 0;
+
+    // Check the status byte, the core's command output and STATUS
+    if (status != 0)
+      board.fail($sformatf("%s: node sent status byte %0d, expected 0", where, status));
+    if (race_commands != 0)
+      board.fail($sformatf("%s: command output valid for %0d core cycles, expected none", where,
+                           race_commands));
+    dropped_known = 0;
+    ring_read(REG_STATUS, value);
+    if (status == 0 && !value[2])
+      board.fail($sformatf("%s: answered done, but STATUS reads %08x once the core is ready, bit 2 clear",
+                           where, value));
+    else if (value != 32'h5)
+      board.fail($sformatf("%s: STATUS reads %08x once the core is ready, expected 00000005", where,
+                           value));
+    $display("%s: status byte %0d, STATUS reads %08x", where, status, value);
+    ring_read(REG_STATUS, value);
+    dropped_known = 1;
+    if (value != 32'h1)
+      board.fail($sformatf("%s: second STATUS read %08x, expected 00000001", where, value));
+  endtask
+
+  // Handshake registers of the ring end that a split reset can hold
+  localparam int HOLD_REQUEST = 0;
+  localparam int HOLD_ACKNOWLEDGE = 1;
+  localparam int HOLD_SNAP = 2;
+  string hold_names[3] = '{"request_toggle", "acknowledge_seen", "snap_outstanding"};
+
+  function automatic logic handshake_bit(int which);
+    case (which)
+      HOLD_REQUEST: return dut.u_ring_node.request_toggle;
+      HOLD_ACKNOWLEDGE: return dut.u_ring_node.acknowledge_seen;
+      default: return dut.u_ring_node.snap_outstanding;
+    endcase
+  endfunction
+
+  // Complete snapshots until both toggles read the given value
+  task automatic set_toggles(logic value, string where);
+    for (int access = 0; access < 2 && dut.u_ring_node.request_toggle !== value; access++) begin
+      ring_write(REG_SNAP, 32'd0);
+      wait_core_access();
+    end
+    if (dut.u_ring_node.request_toggle !== value || dut.u_ring_node.acknowledge_seen !== value)
+      board.fail($sformatf("%s: toggles read %b and %b, expected both %b", where,
+                           dut.u_ring_node.request_toggle, dut.u_ring_node.acknowledge_seen, value));
+  endtask
+
+  // Let a core reset reach one handshake register one ring edge after the
+  // others. The register reads 1 and is forced to 1 across the clearing edge,
+  // and the reset, still asserted at the next edge, clears it there. Return
+  // with the core ready.
+  task automatic split_core_reset(int held, string where);
+    @(posedge ring_clk);
+    #1.0;
+    if (handshake_bit(held) !== 1'b1)
+      board.fail($sformatf("%s: %s reads %b before the reset, expected 1", where,
+                           hold_names[held], handshake_bit(held)));
+    case (held)
+      HOLD_REQUEST: force dut.u_ring_node.request_toggle = 1'b1;
+      HOLD_ACKNOWLEDGE: force dut.u_ring_node.acknowledge_seen = 1'b1;
+      default: force dut.u_ring_node.snap_outstanding = 1'b1;
+    endcase
+    #2.0;
+    clk_paused = 0;
+    fork
+      core_reset(12, 0, 0);
+      begin
+        // Release after the clearing edge, once the others are clear
+        @(posedge ring_clk);
+        #1.0;
+        for (int which = 0; which < 3; which++)
+          if (which != held && handshake_bit(which) !== 1'b0)
+            board.fail($sformatf("%s: %s reads %b after the clearing edge, expected 0", where,
+                                 hold_names[which], handshake_bit(which)));
+        case (held)
+          HOLD_REQUEST: release dut.u_ring_node.request_toggle;
+          HOLD_ACKNOWLEDGE: release dut.u_ring_node.acknowledge_seen;
+          default: release dut.u_ring_node.snap_outstanding;
+        endcase
+        if (handshake_bit(held) !== 1'b1)
+          board.fail($sformatf("%s: %s reads %b after the release, expected 1 until the next edge",
+                               where, hold_names[held], handshake_bit(held)));
+        @(posedge ring_clk);
+        #1.0;
+        if (handshake_bit(held) !== 1'b0)
+          board.fail($sformatf("%s: %s reads %b one edge after the clearing edge, expected 0",
+                               where, hold_names[held], handshake_bit(held)));
+      end
+    join
+    foreach (sender[i])
+      sender[i].opened = 0;
+    wait_sweep();
+    repeat (4) @(posedge ring_clk);
+  endtask
+
+  // Split reset with the node idle and both toggles at 1. Request_toggle
+  // clears one edge before acknowledge_seen, which leaves the toggles apart
+  // for one edge with nothing in flight.
+  task automatic split_reset_idle();
+    logic [31:0] value;
+    string where;
+    where = "idle node, core reset clearing request_toggle one edge before acknowledge_seen";
+    set_toggles(1'b1, where);
+    if (dut.u_ring_node.access_expected_last !== 1'b0)
+      board.fail($sformatf("%s: an access is expected before the reset", where));
+    split_core_reset(HOLD_ACKNOWLEDGE, where);
+    dropped_known = 0;
+    ring_read(REG_STATUS, value);
+    dropped_known = 1;
+    if (value != 32'h1)
+      board.fail($sformatf("%s: STATUS reads %08x once the core is ready, expected 00000001", where,
+                           value));
+    $display("%s: STATUS reads %08x", where, value);
+  endtask
+
+  // Split reset with a snapshot in flight, held by a stopped core clock. The
+  // toggles start at 0 when request_toggle is held and at 1 when
+  // acknowledge_seen is held, so that the held register reads 1.
+  task automatic split_reset_in_flight(int held);
+    frame_t frame;
+    logic [7:0] status;
+    logic [31:0] value;
+    string where;
+    where = $sformatf("snapshot in flight, core reset clearing %s one edge after the others",
+                      hold_names[held]);
+    set_toggles(held == HOLD_ACKNOWLEDGE, where);
+
+    // Launch the snapshot with the core clock stopped
+    clk_paused = 1;
+    frame = make_frame(RING_WRITE, REG_SNAP, 32'd3);
+    ring_queue.push_back(frame);
+    while (ring_last_byte_tag != frame.tag)
+      @(posedge ring_clk);
+    @(posedge ring_clk);
+    #1.0;
+    if (!(dut.u_ring_node.request_toggle ^ dut.u_ring_node.acknowledge_seen)
+        || !dut.u_ring_node.snap_outstanding)
+      board.fail($sformatf("%s: snapshot not pending after its last byte", where));
+
+    split_core_reset(held, where);
+    wait_frame(frame.tag, status, value);
+    if (status != 0)
+      board.fail($sformatf("%s: status %0d, expected 0", where, status));
+    dropped_known = 0;
+    ring_read(REG_STATUS, value);
+    if (value != 32'h5)
+      board.fail($sformatf("%s: STATUS reads %08x once the core is ready, expected 00000005", where,
+                           value));
+    $display("%s: STATUS reads %08x", where, value);
+    ring_read(REG_STATUS, value);
+    dropped_known = 1;
+    if (value != 32'h1)
+      board.fail($sformatf("%s: second STATUS read %08x, expected 00000001", where, value));
+  endtask
+`endif
+
   // Core reset in mid-traffic with one command completed, so both toggles are 1
   task automatic test_core_reset();
     logic [31:0] value;
@@ -2162,6 +2681,25 @@
     settle("core resets beside the last byte");
     check_counters("after the core resets beside the last byte");
 
+    $display("short core resets before the last byte of a core access");
+    short_reset_beside_launch();
+    settle("short core resets");
+    check_counters("after the short core resets");
+
+`ifdef QRTX_STATUS_RACE
+    $display("core reset racing the status byte of a core access");
+    status_race(0);
+    status_race(1);
+
+    $display("core resets reaching the handshake registers on different edges");
+    split_reset_idle();
+    split_reset_in_flight(HOLD_REQUEST);
+    split_reset_in_flight(HOLD_ACKNOWLEDGE);
+    split_reset_in_flight(HOLD_SNAP);
+    settle("status races");
+    check_counters("after the status races");
+`endif
+
     traffic_on = 1;
     cycles(1000);
     traffic_on = 0;
@@ -2169,6 +2707,48 @@
     check_counters("traffic after the core resets");
   endtask
 
+  // Withhold a SNAP after a ring reset. The reset clears COUNT0 to COUNT7 but
+  // not the core's snapshot register, so a copy taken on a later acknowledge
+  // would show there. The SNAP launches nothing, so the command that follows
+  // must leave COUNT0 to COUNT7 at 0.
+  task automatic withheld_snap_after_ring_reset();
+    logic [31:0] held[8];
+    logic [31:0] value;
+    logic [7:0] status;
+    int wrong;
+    string where;
+    where = "SNAP withheld by a 2-cycle core reset first seen at R3 after a ring reset";
+
+    // Load the snapshot register with lane 1 counts
+    command(1, 33, 24'd6000, 24'd6010);
+    snapshot(1, held);
+    if (held[CNT_COMMANDS] == 0)
+      board.fail("lane 1 COUNT of commands reads 0 after an open command");
+
+    // Clear COUNT0 to COUNT7
+    ring_reset(4);
+
+    // Send the SNAP with a short core reset before its last byte
+    core_reset_in_access(make_frame(RING_WRITE, REG_SNAP, 32'd1), 3, 0, status, 0, 1);
+    if (status != 0)
+      board.fail($sformatf("%s: status %0d, expected 0", where, status));
+    check_dropped(1, where);
+
+    // Complete a command and check that its acknowledge copied nothing
+    command(1, 37, 24'd6100, 24'd6110);
+    wrong = 0;
+    for (int index = 0; index < 8; index++) begin
+      ring_read(REG_COUNT0 + 8'(index), value);
+      if (value != 0) begin
+        board.fail($sformatf("%s: COUNT%0d reads %0d after a command, expected 0", where, index,
+                             value));
+        wrong++;
+      end
+    end
+    if (wrong == 0)
+      $display("%s: COUNT0 to COUNT7 read 0 after a command", where);
+  endtask
+
   // Ring reset in mid-traffic with the core left running
   task automatic test_ring_reset();
     logic [31:0] value;
@@ -2279,6 +2859,10 @@
     wait_core_ready();
     check_counters("after the drops and ring resets");
 
+    $display("snapshot withheld after a ring reset, then a command");
+    withheld_snap_after_ring_reset();
+    check_counters("after the withheld snapshot");
+
     ring_filler = 1;
     traffic_on = 1;
     cycles(800);
@@ -2298,6 +2882,7 @@
       trace_slot = -1;
     board = new();
     board.trace_slot = trace_slot;
+    void'($value$plusargs("error_limit=%d", board.error_limit));
     rng = new(longint'(seed));
 
     rst_n = 1;
@@ -2329,6 +2914,8 @@
     first_burst_cycles = -1;
     burst_mode = READY_HIGH;
     window_mode = READY_HIGH;
+    burst_stop_armed = 0;
+    race_slot = -1;
     burst_low_left = 0;
     window_low_left = 0;
     burst_ready_since = 0;
@@ -2421,6 +3008,7 @@
 
     case (test_name)
       "directed": test_directed();
+      "order_cases": test_order_cases();
       "ring": test_ring();
       "random": test_random(30000);
       "first_burst": test_first_burst();
@@ -2435,6 +3023,9 @@
 
     $display("%0d cycles, %0d NACKs, %0d trims, %0d bursts, %0d window updates, %0d ring frames",
              cycle, nacks_accepted, trims_accepted, bursts_seen, windows_seen, ring_frames_done);
+    if (ring_bounds_bad)
+      board.fail($sformatf("ring clock period %0.3f ns or offset %0.3f ns outside 9.9 to 10.1 ns and 0 up to one period",
+                           ring_period_ns, ring_offset_ns));
     if (board.errors != 0) begin
       $display("%0d errors", board.errors);
       $display("BENCH FAIL");
--- a/tb/qrtx_tb_pkg.sv
+++ b/tb/qrtx_tb_pkg.sv
@@ -144,6 +144,14 @@
     logic [23:0] next_psn;
   } window_state_t;
 
+  typedef struct {
+    longint at;
+    logic [23:0] low;
+    logic [23:0] high;
+    // The stored losses just after the record's loss went in
+    range_queue_t stored;
+  } loss_record_t;
+
   // Slot rules at transaction level
 
   class slot_scoreboard;
@@ -160,7 +168,17 @@
     psn_range_t owed[SLOTS][$];
     psn_range_t live[SLOTS][$];
     psn_range_t gaps[SLOTS][$];
+    // Losses of records that may take effect after a drain whose burst was already matched to
+    // them. The design then stores these PSNs again, and they can be sent or bound a gap once more.
+    // A record also keeps the stored losses that it saw, because a burst drained before it may
+    // leave after it, and the join that the record made then spans that burst's PSNs.
+    loss_record_t recent[SLOTS][$];
+    psn_range_t again[SLOTS][$];
     int unsigned credit[longint];
+    // Gaps and stored-again PSNs of the connection before the last ring command. The lane may
+    // have drained bursts of them before the command that leave after it.
+    psn_range_t prior[SLOTS][$];
+    longint prior_at[SLOTS];
     base_move_t moves[SLOTS][$];
 
     window_state_t window_history[SLOTS][$];
@@ -205,6 +223,10 @@
         owed[slot].delete();
         live[slot].delete();
         gaps[slot].delete();
+        recent[slot].delete();
+        again[slot].delete();
+        prior[slot].delete();
+        prior_at[slot] = now;
         moves[slot].delete();
         window_history[slot].delete();
         window_history[slot].push_back('{base: 24'd0, next_psn: 24'd0});
@@ -273,6 +295,7 @@
     function void trim_owed(int slot);
       owed[slot] = trim_ranges(owed[slot], slot);
       live[slot] = trim_ranges(live[slot], slot);
+      again[slot] = trim_ranges(again[slot], slot);
     endfunction
 
     function void give_credit(int slot, logic [23:0] low, logic [23:0] high);
@@ -282,14 +305,21 @@
         credit[{22'(slot), 24'(low + 24'(i))}]++;
     endfunction
 
-    // Allow the gaps between owed intervals once coalescing is possible
+    // Allow the gaps between owed intervals once coalescing is possible. The design holds the
+    // live losses and possibly those stored again, so take the gaps of both sets.
     function void allow_gaps(int slot);
-      if (live[slot].size() < 4)
+      add_gaps(slot, live[slot]);
+      if (again[slot].size() > 0)
+        add_gaps(slot, merge_ranges({live[slot], again[slot]}, base[slot]));
+    endfunction
+
+    function void add_gaps(int slot, range_queue_t stored);
+      if (stored.size() < 4)
         return;
-      for (int i = 0; i + 1 < live[slot].size(); i++) begin
+      for (int i = 0; i + 1 < stored.size(); i++) begin
         psn_range_t gap;
-        gap.low = live[slot][i].high + 24'd1;
-        gap.high = live[slot][i + 1].low - 24'd1;
+        gap.low = stored[i].high + 24'd1;
+        gap.high = stored[i + 1].low - 24'd1;
         gaps[slot].push_back(gap);
       end
       // Gaps may lie below the base while bursts drained before it moved are out
@@ -303,6 +333,42 @@
       return 0;
     endfunction
 
+    function bit stored_again(int slot, logic [23:0] psn);
+      foreach (again[slot][i])
+        if (!ahead(again[slot][i].low, psn) && !ahead(psn, again[slot][i].high))
+          return 1;
+      return 0;
+    endfunction
+
+    function bit prior_command(int slot, logic [23:0] psn);
+      foreach (prior[slot][i])
+        if (!ahead(prior[slot][i].low, psn) && !ahead(psn, prior[slot][i].high))
+          return 1;
+      return 0;
+    endfunction
+
+    // Keep the sent part of every record that may still follow this burst's drain
+    function void note_overtaken(int slot, logic [23:0] first, logic [23:0] last, longint now,
+                                 longint ready_since);
+      loss_record_t kept[$];
+      foreach (recent[slot][i]) begin
+        loss_record_t record = recent[slot][i];
+        // Drop a record that took effect before this drain, and so before every later one
+        if (record.at >= ready_since && now - record.at > BASE_GRACE)
+          continue;
+        kept.push_back(record);
+        // If this burst's drain went before the record, the record found these PSNs gone, and a
+        // fifth interval that it formed may have been joined across them. Allow that join's gaps.
+        add_gaps(slot, cut_range(record.stored, first, last));
+        if (ahead(first, record.high) || ahead(record.low, last))
+          continue;
+        again[slot].push_back('{low: ahead(first, record.low) ? first : record.low,
+                                high: ahead(record.high, last) ? last : record.high});
+      end
+      recent[slot] = kept;
+      again[slot] = merge_ranges(again[slot], base[slot]);
+    endfunction
+
     function void note_base(int slot, logic [23:0] old_base, longint now);
       if (base[slot] == old_base)
         return;
@@ -319,7 +385,7 @@
     endfunction
 
     // Insert a loss range as step 4 of a NACK
-    function void insert(int slot, logic [23:0] first, int count);
+    function void insert(int slot, logic [23:0] first, int count, longint now);
       int low;
       int high;
       logic [23:0] start;
@@ -343,6 +409,14 @@
         high = MAX_OFFSET;
       add_owed(slot, start, base[slot] + 24'(high));
       give_credit(slot, start, base[slot] + 24'(high));
+      begin
+        loss_record_t record;
+        record.at = now;
+        record.low = start;
+        record.high = base[slot] + 24'(high);
+        record.stored = live[slot];
+        recent[slot].push_back(record);
+      end
       allow_gaps(slot);
       if (slot == trace_slot) begin
         string text;
@@ -397,7 +471,7 @@
 
       note_base(slot, old_base, now);
       if (count != 0)
-        insert(slot, first, count);
+        insert(slot, first, count, now);
       if (loaded || base[slot] != old_base) begin
         base_moves[slot]++;
         window_due[slot] = 1;
@@ -429,7 +503,7 @@
       end
 
       note_base(slot, old_base, now);
-      insert(slot, first, count);
+      insert(slot, first, count, now);
       note_state(slot);
       counts[slot % LANES][CNT_TRIMS]++;
     endfunction
@@ -446,9 +520,19 @@
                           bit new_goback, longint now);
       logic [23:0] old_base;
       old_base = base[slot];
-      // Keep the gap allowances for bursts drained before the command
+      // Bursts that the lane drained before the command can still leave after it (interface,
+      // Where requests meet). Keep the gaps and stored-again PSNs of the old connection for
+      // them, apart from the new connection's, until the burst stream has been ready for
+      // BASE_GRACE cycles after the command. A base move of the new connection no longer drops
+      // them, and they no longer let the new connection's bursts through.
+      allow_gaps(slot);
+      prior[slot] = merge_ranges({gaps[slot], again[slot]}, base[slot] - 24'h400000);
+      prior_at[slot] = now;
+      gaps[slot].delete();
       owed[slot].delete();
       live[slot].delete();
+      recent[slot].delete();
+      again[slot].delete();
       if (slot == trace_slot)
         $display("%0d: command %0d base %06x next %06x goback %0d", now, op, new_base, new_next,
                  new_goback);
@@ -514,6 +598,8 @@
 
       unknown = 0;
       stale = 0;
+      if (prior[slot].size() > 0 && prior_at[slot] >= ready_since && now - prior_at[slot] > BASE_GRACE)
+        prior[slot].delete();
       if (length <= 16) begin
         for (int i = 0; i < length; i++) begin
           logic [23:0] psn;
@@ -525,7 +611,7 @@
             credit[key]--;
             if (credit[key] == 0)
               live[slot] = cut_range(live[slot], psn, psn);
-          end else if (!in_gap(slot, psn)) begin
+          end else if (!in_gap(slot, psn) && !stored_again(slot, psn) && !prior_command(slot, psn)) begin
             unknown++;
           end
           if (ahead(base[slot], psn)) begin
@@ -535,8 +621,11 @@
           end
         end
         remove_owed(slot, first, last);
-        if (!goback[slot])
+        again[slot] = cut_range(again[slot], first, last);
+        if (!goback[slot]) begin
+          note_overtaken(slot, first, last, now, ready_since);
           allow_gaps(slot);
+        end
       end
       if (unknown != 0) begin
         string text;
