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
@@ -1928,7 +1928,8 @@
 
     // Check the read that meets the drop
     wait_frame(frame.tag, status, value);
-    expect_value = offset < 0 ? 32'h4 : offset == 0 ? 32'h2 : 32'h3;
+    // Bit 0 reads the registered ready, so at offset 0 it still shows ready
+    expect_value = offset < 0 ? 32'h4 : 32'h3;
     if (status != 0 || value != expect_value)
       board.fail($sformatf("STATUS read with the drop %0d edges from data byte 0: status %0d, reads %08x, expected %08x",
                            offset, status, value, expect_value));
@@ -1963,9 +1964,11 @@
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
 
@@ -1982,7 +1985,7 @@
     repeat (clear_byte) @(posedge ring_clk);
     #3.0;
     clk_paused = 0;
-    core_reset(12, 0, 0);
+    core_reset(low_cycles, 0, aligned);
     foreach (sender[i])
       sender[i].opened = 0;
     wait_frame(frame.tag, status, value);
@@ -2039,14 +2042,43 @@
 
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
@@ -2061,6 +2093,330 @@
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
@@ -2162,6 +2518,25 @@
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
@@ -2169,6 +2544,48 @@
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
@@ -2279,6 +2696,10 @@
     wait_core_ready();
     check_counters("after the drops and ring resets");
 
+    $display("snapshot withheld after a ring reset, then a command");
+    withheld_snap_after_ring_reset();
+    check_counters("after the withheld snapshot");
+
     ring_filler = 1;
     traffic_on = 1;
     cycles(800);
@@ -2298,6 +2719,7 @@
       trace_slot = -1;
     board = new();
     board.trace_slot = trace_slot;
+    void'($value$plusargs("error_limit=%d", board.error_limit));
     rng = new(longint'(seed));
 
     rst_n = 1;
--- a/tb/qrtx_tb_pkg.sv
+++ b/tb/qrtx_tb_pkg.sv
@@ -144,6 +144,12 @@ package qrtx_tb_pkg;
     logic [23:0] next_psn;
   } window_state_t;
 
+  typedef struct {
+    longint at;
+    logic [23:0] low;
+    logic [23:0] high;
+  } loss_record_t;
+
   // Slot rules at transaction level
 
   class slot_scoreboard;
@@ -160,6 +166,10 @@ package qrtx_tb_pkg;
     psn_range_t owed[SLOTS][$];
     psn_range_t live[SLOTS][$];
     psn_range_t gaps[SLOTS][$];
+    // Losses of records that may take effect after a drain whose burst was already matched to
+    // them. The design then stores these PSNs again, and they can be sent or bound a gap once more.
+    loss_record_t recent[SLOTS][$];
+    psn_range_t again[SLOTS][$];
     int unsigned credit[longint];
     base_move_t moves[SLOTS][$];
 
@@ -205,6 +215,8 @@ package qrtx_tb_pkg;
         owed[slot].delete();
         live[slot].delete();
         gaps[slot].delete();
+        recent[slot].delete();
+        again[slot].delete();
         moves[slot].delete();
         window_history[slot].delete();
         window_history[slot].push_back('{base: 24'd0, next_psn: 24'd0});
@@ -273,6 +285,7 @@ package qrtx_tb_pkg;
     function void trim_owed(int slot);
       owed[slot] = trim_ranges(owed[slot], slot);
       live[slot] = trim_ranges(live[slot], slot);
+      again[slot] = trim_ranges(again[slot], slot);
     endfunction
 
     function void give_credit(int slot, logic [23:0] low, logic [23:0] high);
@@ -282,14 +295,21 @@ package qrtx_tb_pkg;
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
@@ -303,6 +323,32 @@ package qrtx_tb_pkg;
       return 0;
     endfunction
 
+    function bit stored_again(int slot, logic [23:0] psn);
+      foreach (again[slot][i])
+        if (!ahead(again[slot][i].low, psn) && !ahead(psn, again[slot][i].high))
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
@@ -319,7 +365,7 @@ package qrtx_tb_pkg;
     endfunction
 
     // Insert a loss range as step 4 of a NACK
-    function void insert(int slot, logic [23:0] first, int count);
+    function void insert(int slot, logic [23:0] first, int count, longint now);
       int low;
       int high;
       logic [23:0] start;
@@ -343,6 +389,7 @@ package qrtx_tb_pkg;
         high = MAX_OFFSET;
       add_owed(slot, start, base[slot] + 24'(high));
       give_credit(slot, start, base[slot] + 24'(high));
+      recent[slot].push_back('{at: now, low: start, high: base[slot] + 24'(high)});
       allow_gaps(slot);
       if (slot == trace_slot) begin
         string text;
@@ -397,7 +444,7 @@ package qrtx_tb_pkg;
 
       note_base(slot, old_base, now);
       if (count != 0)
-        insert(slot, first, count);
+        insert(slot, first, count, now);
       if (loaded || base[slot] != old_base) begin
         base_moves[slot]++;
         window_due[slot] = 1;
@@ -429,7 +476,7 @@ package qrtx_tb_pkg;
       end
 
       note_base(slot, old_base, now);
-      insert(slot, first, count);
+      insert(slot, first, count, now);
       note_state(slot);
       counts[slot % LANES][CNT_TRIMS]++;
     endfunction
@@ -449,6 +496,8 @@ package qrtx_tb_pkg;
       // Keep the gap allowances for bursts drained before the command
       owed[slot].delete();
       live[slot].delete();
+      recent[slot].delete();
+      again[slot].delete();
       if (slot == trace_slot)
         $display("%0d: command %0d base %06x next %06x goback %0d", now, op, new_base, new_next,
                  new_goback);
@@ -525,7 +574,7 @@ package qrtx_tb_pkg;
             credit[key]--;
             if (credit[key] == 0)
               live[slot] = cut_range(live[slot], psn, psn);
-          end else if (!in_gap(slot, psn)) begin
+          end else if (!in_gap(slot, psn) && !stored_again(slot, psn)) begin
             unknown++;
           end
           if (ahead(base[slot], psn)) begin
@@ -535,8 +584,11 @@ package qrtx_tb_pkg;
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
