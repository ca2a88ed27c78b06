--- a/tb/quilotoa_rtx_tb.sv	2026-12-21 16:06:27.958635309 +0000
+++ b/tb/quilotoa_rtx_tb.sv	2026-12-21 16:38:11.422904030 +0000
@@ -12,11 +12,13 @@
 
   localparam logic [7:0] REG_ID = 8'h00;
   localparam logic [7:0] REG_STATUS = 8'h01;
+  localparam logic [7:0] REG_REV = 8'h02;
   localparam logic [7:0] REG_CMD_BASE = 8'h04;
   localparam logic [7:0] REG_CMD_NEXT = 8'h05;
   localparam logic [7:0] REG_CMD_EXEC = 8'h06;
   localparam logic [7:0] REG_SNAP = 8'h08;
   localparam logic [7:0] REG_COUNT0 = 8'h10;
+  localparam logic [31:0] REVISION = 32'd1;
 
   localparam logic [1:0] RING_EMPTY = 2'd0;
   localparam logic [1:0] RING_READ = 2'd1;
@@ -360,6 +362,11 @@
   logic [31:0] ring_value[int];
   longint ring_frames_done;
 
+  // STATUS bit 2 as the bench expects it. Cases that place a core reset
+  // against a STATUS read clear dropped_known and check that read themselves.
+  bit dropped_expect;
+  bit dropped_known;
+
   function automatic logic [7:0] frame_byte(frame_t frame, int index);
     case (index)
       0: return {frame.op, frame.hop};
@@ -526,6 +533,20 @@
       if (op != sent.op || hop != sent.hop || bytes[2] != 0 || data != sent.data)
         board.fail($sformatf("ring frame with op %0d changed in passing", sent.op));
     end
+    if (sent.op == RING_READ && sent.hop == 0 && sent.addr == REG_STATUS && bytes[2] == 0) begin
+      if (data[31:3] != 0)
+        board.fail($sformatf("STATUS reads %08x, bits 31:3 set", data));
+      if (dropped_known && data[2] != dropped_expect)
+        board.fail($sformatf("STATUS reads %08x, bit 2 expected %0d", data, dropped_expect));
+      dropped_expect = 0;
+    end
+    if (sent.hop == 0 && sent.addr == REG_REV) begin
+      if (sent.op == RING_READ && (bytes[2] != 0 || data != REVISION))
+        board.fail($sformatf("REV read: status %0d data %08x, expected status 0 data %08x", bytes[2],
+                             data, REVISION));
+      if (sent.op == RING_WRITE && bytes[2] != 3)
+        board.fail($sformatf("REV write: status %0d, expected 3", bytes[2]));
+    end
     if (sent.tag == VIRUS_TAG)
       virus_status(sent, bytes[2]);
     if (sent.tag >= 0) begin
@@ -617,18 +638,18 @@
     board.settled(where);
   endtask
 
-  task automatic ring_access(logic [1:0] op, logic [7:0] addr, logic [31:0] data,
-                             output logic [7:0] status, output logic [31:0] value,
-                             input logic [5:0] hop = 0);
+  function automatic frame_t make_frame(logic [1:0] op, logic [7:0] addr, logic [31:0] data,
+                                       logic [5:0] hop = 0);
     frame_t frame;
-    int tag;
-    tag = ring_tag++;
     frame.op = op;
     frame.hop = hop;
     frame.addr = addr;
     frame.data = data;
-    frame.tag = tag;
-    ring_queue.push_back(frame);
+    frame.tag = ring_tag++;
+    return frame;
+  endfunction
+
+  task automatic wait_frame(int tag, output logic [7:0] status, output logic [31:0] value);
     while (!ring_status.exists(tag))
       @(posedge ring_clk);
     status = ring_status[tag];
@@ -637,6 +658,15 @@
     ring_value.delete(tag);
   endtask
 
+  task automatic ring_access(logic [1:0] op, logic [7:0] addr, logic [31:0] data,
+                             output logic [7:0] status, output logic [31:0] value,
+                             input logic [5:0] hop = 0);
+    frame_t frame;
+    frame = make_frame(op, addr, data, hop);
+    ring_queue.push_back(frame);
+    wait_frame(frame.tag, status, value);
+  endtask
+
   // Start a frame and return at the edge where the node takes its last byte
   task automatic ring_send_until_last_byte(logic [1:0] op, logic [7:0] addr, logic [31:0] data);
     frame_t frame;
@@ -721,6 +751,9 @@
     $display("counters checked (%s)", where);
   endtask
 
+  // Frames that core_reset sends first after rst_n rises
+  frame_t release_frames[$];
+
   // Pulse the core reset in mid-cycle and wait for the clearing sweep
   task automatic core_reset(int low_cycles, bit wait_ready = 1, bit aligned = 1);
     if (aligned) begin
@@ -741,7 +774,21 @@
     core_ignore = 0;
     core_watch = 1;
     cycles(low_cycles);
-    #(period_ns * 0.4);
+    if (release_frames.size() != 0) begin
+      // Queue the frames one ring edge before the release, so that the node
+      // takes the first header at the first ring_clk edge after rst_n rises
+      @(posedge ring_clk);
+      #1.0;
+      foreach (release_frames[i])
+        ring_queue.push_back(release_frames[i]);
+      @(posedge ring_clk);
+      #3.0;
+      if (ring_frame.tag != release_frames[0].tag || ring_index != 1)
+        board.fail("first frame after the core reset not started before the release");
+      release_frames.delete();
+    end else begin
+      #(period_ns * 0.4);
+    end
     rst_n = 1;
     core_release_at = cycle;
     if (wait_ready)
@@ -771,6 +818,7 @@
     ring_garbage = 1;
     ring_ignore = 1;
     ring_sent.delete();
+    dropped_expect = 0;
     ring_count = 0;
     @(posedge ring_clk);
     #1.0;
@@ -780,6 +828,23 @@
     release_ring();
   endtask
 
+  // Queue a frame while the ring reset is asserted, so that the node takes its
+  // header at the first edge it listens
+  task automatic ring_reset_first_frame(int low_cycles, frame_t frame, output logic [7:0] status,
+                                        output logic [31:0] value, input bit aligned = 1);
+    fork
+      ring_reset(low_cycles, aligned);
+      begin
+        wait (ring_rst_n === 1'b0);
+        #0.1;
+        ring_queue.push_back(frame);
+      end
+    join
+    if (ring_frame.tag != frame.tag || ring_index != 2)
+      board.fail("first frame after the ring reset not taken at the first edge the node listens");
+    wait_frame(frame.tag, status, value);
+  endtask
+
   // The node takes its first byte at the third edge after ring_rst_n rises
   task automatic release_ring();
     ring_rst_n = 1;
@@ -1525,9 +1590,19 @@
     if (value != 32'h51525458)
       board.fail($sformatf("ID reads %08x", value));
     ring_read(REG_STATUS, value);
-    if (value[1:0] != 2'b01)
+    if (value != 32'h1)
       board.fail($sformatf("STATUS reads %08x when idle and ready", value));
 
+    $display("revision register");
+    ring_read(REG_REV, value);
+    if (value != REVISION)
+      board.fail($sformatf("REV reads %08x", value));
+    ring_write(REG_REV, 32'hFFFFFFFF, 3);
+    ring_write(REG_REV, 32'h0, 3);
+    ring_read(REG_REV, value);
+    if (value != REVISION)
+      board.fail($sformatf("REV reads %08x after writes", value));
+
     $display("ring registers and status 3");
     ring_write(REG_CMD_BASE, 32'h00ABCDEF);
     ring_write(REG_CMD_NEXT, 32'h00123456);
@@ -1540,7 +1615,7 @@
     ring_write(REG_ID, 32'h1, 3);
     ring_write(REG_STATUS, 32'h1, 3);
     ring_write(REG_COUNT0 + 8'd3, 32'h1, 3);
-    ring_read(8'h02, value, 3);
+    ring_read(8'h03, value, 3);
     ring_read(8'h18, value, 3);
     ring_read(8'hFF, value, 3);
 
@@ -1573,8 +1648,8 @@
     board.expect_open(42, 24'h000200, 24'h000280);
     ring_write(REG_CMD_EXEC, {6'd0, 2'd1, 7'd0, 1'b0, 6'd0, 10'd42});
     ring_read(REG_STATUS, value);
-    if (!value[1])
-      board.fail("STATUS bit 1 clear while a command waits for the core");
+    if (value != 32'h3)
+      board.fail($sformatf("STATUS reads %08x while a command waits for the core", value));
     ring_write(REG_CMD_EXEC, {6'd0, 2'd1, 7'd0, 1'b0, 6'd0, 10'd43}, 2);
     ring_write(REG_SNAP, 32'd0, 2);
     ring_read(REG_COUNT0, value, 2);
@@ -1822,6 +1897,170 @@
     check_counters("directed cases");
   endtask
 
+  // Hold a snapshot pending with the core clock stopped, then assert the core
+  // reset so that the drop falls offset ring edges after the edge at which the
+  // node takes data byte 0 of a STATUS read
+  task automatic drop_beside_status_read(int offset);
+    frame_t frame;
+    logic [7:0] status;
+    logic [31:0] value;
+    logic [31:0] expect_value;
+    bit left_set;
+    clk_paused = 1;
+    ring_write(REG_SNAP, 32'd2);
+    dropped_known = 0;
+    frame = make_frame(RING_READ, REG_STATUS, 0);
+
+    // Queue the read between edges, so that the next edge sends its header,
+    // four edges before the node takes data byte 0
+    #1.0;
+    ring_queue.push_back(frame);
+    @(posedge ring_clk);
+    #1.0;
+    if (ring_frame.tag != frame.tag)
+      board.fail("STATUS read not sent at the first ring edge");
+    repeat (3 + offset) @(posedge ring_clk);
+    #3.0;
+    clk_paused = 0;
+    core_reset(12, 0, 0);
+    foreach (sender[i])
+      sender[i].opened = 0;
+
+    // Check the read that meets the drop
+    wait_frame(frame.tag, status, value);
+    expect_value = offset < 0 ? 32'h4 : offset == 0 ? 32'h2 : 32'h3;
+    if (status != 0 || value != expect_value)
+      board.fail($sformatf("STATUS read with the drop %0d edges from data byte 0: status %0d, reads %08x, expected %08x",
+                           offset, status, value, expect_value));
+    left_set = offset >= 0;
+    dropped_expect = left_set;
+    dropped_known = 1;
+
+    // Frames for other nodes, completed frames and failed writes keep the flag
+    if (left_set) begin
+      ring_access(RING_READ, REG_STATUS, 32'h0, status, value, 6'd2);
+      ring_access(RING_DONE, REG_STATUS, 32'h0, status, value, 6'd0);
+      ring_access(RING_EMPTY, REG_STATUS, 32'h0, status, value, 6'd0);
+      ring_write(REG_STATUS, 32'h0, 3);
+      ring_read(REG_REV, value);
+    end
+    ring_read(REG_STATUS, value);
+    if (value[2:1] != {left_set, 1'b0})
+      board.fail($sformatf("STATUS after the drop %0d edges from data byte 0 reads %08x, expected bit 2 %0d",
+                           offset, value, left_set));
+    ring_read(REG_STATUS, value);
+    if (value[2])
+      board.fail($sformatf("STATUS bit 2 not cleared by a read (drop %0d edges from data byte 0)", offset));
+    wait_sweep();
+    wait_core_ready();
+  endtask
+
+  // Name the node's edge for byte index 0 to 6, or the edges after the last byte
+  function automatic string byte_edge(int index);
+    return index <= 6 ? $sformatf("R%0d", index) : $sformatf("R6+%0d", index - 6);
+  endfunction
+
+  // Send a core access and assert the core reset so that the ring's clearing
+  // edge is the edge at which the node takes byte clear_byte. Indices 7 and up
+  // fall after the last byte. Hold the core clock to keep the core from
+  // taking a launched access before the reset reaches it.
+  task automatic core_reset_in_access(frame_t frame, int clear_byte, bit hold_clock,
+                                      output logic [7:0] status);
+    logic [31:0] value;
+    clk_paused = hold_clock;
+
+    // Queue the frame between edges, so that the next edge sends its header
+    @(posedge ring_clk);
+    #1.0;
+    ring_queue.push_back(frame);
+    @(posedge ring_clk);
+    #1.0;
+    if (ring_frame.tag != frame.tag)
+      board.fail("core access not sent at the first ring edge");
+
+    // Lower rst_n a few ns after the edge before the clearing edge
+    repeat (clear_byte) @(posedge ring_clk);
+    #3.0;
+    clk_paused = 0;
+    core_reset(12, 0, 0);
+    foreach (sender[i])
+      sender[i].opened = 0;
+    wait_frame(frame.tag, status, value);
+
+    // Wait for the sweep at the ports and for ready to cross to the ring
+    wait_sweep();
+    repeat (4) @(posedge ring_clk);
+  endtask
+
+  // Read STATUS twice once the core is ready, the second read after the clear
+  task automatic check_dropped(bit dropped, string where);
+    logic [31:0] value;
+    logic [31:0] expect_value;
+    expect_value = dropped ? 32'h5 : 32'h1;
+    dropped_expect = dropped;
+    ring_read(REG_STATUS, value);
+    if (value != expect_value)
+      board.fail($sformatf("%s: STATUS reads %08x once the core is ready, expected %08x", where,
+                           value, expect_value));
+    ring_read(REG_STATUS, value);
+    if (value != 32'h1)
+      board.fail($sformatf("%s: second STATUS read %08x, expected 00000001", where, value));
+  endtask
+
+  // Core resets that clear the handshake from the status byte of a CMD_EXEC or
+  // SNAP write to two edges after its last byte
+  task automatic core_reset_beside_launch();
+    frame_t frame;
+    logic [7:0] status;
+    logic [31:0] value;
+    string where;
+    ring_write(REG_CMD_BASE, 32'd7000);
+    ring_write(REG_CMD_NEXT, 32'd7040);
+    for (int clear_byte = 2; clear_byte <= 8; clear_byte++) begin
+      for (int snap = 0; snap <= 1; snap++) begin
+        // Open a slot the scoreboard does not expect, so that a command
+        // applied after the reset shows as a stray window update
+        if (snap)
+          frame = make_frame(RING_WRITE, REG_SNAP, 32'(clear_byte % LANES));
+        else
+          frame = make_frame(RING_WRITE, REG_CMD_EXEC,
+                             {6'd0, 2'd1, 7'd0, 1'b0, 6'd0, 10'(60 + clear_byte)});
+        where = $sformatf("%s write with the core reset clearing at %s", snap ? "SNAP" : "CMD_EXEC",
+                          byte_edge(clear_byte));
+        core_reset_in_access(frame, clear_byte, clear_byte > 6, status);
+
+        // A reset seen at the status byte answers status 1 and launches nothing
+        if (status > 1 || (clear_byte > 2 && status != 0))
+          board.fail($sformatf("%s: status %0d, expected 0", where, status));
+        $display("%s: status %0d", where, status);
+        check_dropped(status == 0, where);
+      end
+    end
+
+    // With the core clock running, the acknowledge of a snapshot reaches the
+    // ring at R6+3. A reset clearing there is no drop, one edge earlier it is.
+    $display("core reset beside the acknowledge of a snapshot");
+    for (int clear_byte = 8; clear_byte <= 9; clear_byte++) begin
+      where = $sformatf("SNAP write with the core clock running and the core reset clearing at %s",
+                        byte_edge(clear_byte));
+      core_reset_in_access(make_frame(RING_WRITE, REG_SNAP, 32'd1), clear_byte, 0, status);
+      if (status != 0)
+        board.fail($sformatf("%s: status %0d, expected 0", where, status));
+      check_dropped(clear_byte == 8, where);
+    end
+
+    // Drop one snapshot, then complete another before the next STATUS read
+    $display("drop reported after a later access completes");
+    core_reset_in_access(make_frame(RING_WRITE, REG_SNAP, 32'd2), 4, 0, status);
+    if (status != 0)
+      board.fail($sformatf("SNAP write with the core reset clearing at R4: status %0d, expected 0",
+                           status));
+    ring_write(REG_SNAP, 32'd3);
+    repeat (SNAP_PENDING_RING_CYCLES) @(posedge ring_clk);
+    ring_read(REG_COUNT0, value);
+    check_dropped(1, "STATUS read after a dropped snapshot and a completed one");
+  endtask
+
   // Core reset in mid-traffic with one command completed, so both toggles are 1
   task automatic test_core_reset();
     logic [31:0] value;
@@ -1857,6 +2096,8 @@
     ring_read(REG_STATUS, value);
     if (value[0])
       board.fail("STATUS bit 0 set during the clearing sweep");
+    if (value[2])
+      board.fail("STATUS bit 2 set by a core reset with no access pending");
     wait_sweep();
     if (nack_last_at != core_ready_at || trim_last_at != core_ready_at)
       board.fail("records offered through the reset were not taken on the first ready cycle");
@@ -1868,12 +2109,40 @@
     settle("slots 9 and 801 after the core reset");
     check_counters("after the core reset");
 
-    $display("core reset with a command in flight");
+    $display("core reset in mid-traffic with a command in flight");
+    traffic_on = 1;
+    cycles(300);
     ring_send_until_last_byte(RING_WRITE, REG_CMD_EXEC, {6'd0, 2'd1, 7'd0, 1'b0, 6'd0, 10'd25});
     #1.0;
-    core_reset(12, 0, 0);
-    foreach (sender[i])
-      sender[i].opened = 0;
+    traffic_on = 0;
+    begin
+      frame_t first_read;
+      frame_t access;
+      frame_t second_read;
+      logic [7:0] status;
+
+      // Send three frames from the first edge after rst_n rises
+      first_read = make_frame(RING_READ, REG_STATUS, 0);
+      access = make_frame(RING_WRITE, REG_SNAP, 32'd1);
+      second_read = make_frame(RING_READ, REG_STATUS, 0);
+      release_frames = '{first_read, access, second_read};
+      dropped_expect = 1;
+      core_reset(12, 0, 0);
+      foreach (sender[i])
+        sender[i].opened = 0;
+
+      wait_frame(first_read.tag, status, value);
+      if (status != 0 || value != 32'h4)
+        board.fail($sformatf("first STATUS read after the dropped command: status %0d, reads %08x, expected 00000004",
+                             status, value));
+      wait_frame(access.tag, status, value);
+      if (status != 1)
+        board.fail($sformatf("snapshot after the core reset: status %0d, expected 1", status));
+      wait_frame(second_read.tag, status, value);
+      if (status != 0 || value != 32'h0)
+        board.fail($sformatf("second STATUS read after the dropped command reads %08x, expected 00000000",
+                             value));
+    end
     wait_sweep();
     wait_core_ready();
     ring_read(REG_STATUS, value);
@@ -1883,6 +2152,16 @@
     settle("slot 25 after the dropped command");
     check_counters("after the second core reset");
 
+    $display("core reset beside data byte 0 of a STATUS read");
+    for (int offset = -1; offset <= 1; offset++)
+      drop_beside_status_read(offset);
+    check_counters("after the drops beside STATUS reads");
+
+    $display("core reset beside the last byte of a core access");
+    core_reset_beside_launch();
+    settle("core resets beside the last byte");
+    check_counters("after the core resets beside the last byte");
+
     traffic_on = 1;
     cycles(1000);
     traffic_on = 0;
@@ -1894,6 +2173,7 @@
   task automatic test_ring_reset();
     logic [31:0] value;
     logic [31:0] values[8];
+    logic [7:0] status;
     longint nacks_before;
     int commands_before;
     setup_random_slots(40, 0);
@@ -1932,10 +2212,10 @@
     board.expect_open(29, 24'd5000, 24'd5100);
     ring_send_until_last_byte(RING_WRITE, REG_CMD_EXEC, {6'd0, 2'd1, 7'd0, 1'b0, 6'd0, 10'd29});
     #1.0;
-    ring_reset(3, 0);
-    ring_read(REG_STATUS, value);
-    if (value[1])
-      board.fail("STATUS bit 1 still set after the ring reset");
+    ring_reset_first_frame(3, make_frame(RING_READ, REG_STATUS, 0), status, value, 0);
+    if (status != 0 || value != 32'h1)
+      board.fail($sformatf("first STATUS read after the ring reset: status %0d, reads %08x, expected 00000001",
+                           status, value));
     snapshot(1, values);
     if (values[CNT_COMMANDS] == commands_before + 1) begin
       $display("the command in flight was applied before the reset");
@@ -1944,6 +2224,61 @@
       board.fail($sformatf("%0d commands applied for one in flight",
                            values[CNT_COMMANDS] - commands_before));
     end
+
+    $display("ring reset alone in mid-traffic after a dropped snapshot");
+    ring_send_until_last_byte(RING_WRITE, REG_SNAP, 32'd3);
+    #1.0;
+    traffic_on = 0;
+    dropped_expect = 1;
+    core_reset(12, 0, 0);
+    foreach (sender[i])
+      sender[i].opened = 0;
+    traffic_on = 1;
+    cycles(400);
+    ring_reset_first_frame(3, make_frame(RING_READ, REG_STATUS, 0), status, value);
+    if (status != 0 || value != 32'h1)
+      board.fail($sformatf("STATUS after the ring reset alone: status %0d, reads %08x, expected 00000001",
+                           status, value));
+    cycles(200);
+
+    $display("ring reset during a core reset with a snapshot dropped");
+    ring_send_until_last_byte(RING_WRITE, REG_SNAP, 32'd1);
+    #1.0;
+    traffic_on = 0;
+    fork
+      core_reset(150, 0, 0);
+      begin
+        repeat (3) @(posedge ring_clk);
+        ring_reset_first_frame(3, make_frame(RING_READ, REG_STATUS, 0), status, value);
+        if (status != 0 || value != 32'h0)
+          board.fail($sformatf("STATUS after a ring reset during a core reset: status %0d, reads %08x, expected 00000000",
+                               status, value));
+        ring_write(REG_SNAP, 32'd1, 1);
+      end
+    join
+    foreach (sender[i])
+      sender[i].opened = 0;
+    wait_sweep();
+    wait_core_ready();
+
+    $display("ring reset and core reset together with a snapshot in flight");
+    ring_send_until_last_byte(RING_WRITE, REG_SNAP, 32'd2);
+    #1.0;
+    fork
+      core_reset(12, 0, 0);
+      begin
+        ring_reset_first_frame(3, make_frame(RING_READ, REG_STATUS, 0), status, value, 0);
+        if (status != 0 || value != 32'h0)
+          board.fail($sformatf("STATUS after both resets together: status %0d, reads %08x, expected 00000000",
+                               status, value));
+      end
+    join
+    foreach (sender[i])
+      sender[i].opened = 0;
+    wait_sweep();
+    wait_core_ready();
+    check_counters("after the drops and ring resets");
+
     ring_filler = 1;
     traffic_on = 1;
     cycles(800);
@@ -2024,6 +2359,8 @@
     ring_ignore = 1;
     ring_watch = 0;
     ring_frames_done = 0;
+    dropped_expect = 0;
+    dropped_known = 1;
     logging = 0;
     order_lane = -1;
     order_seen = 0;
