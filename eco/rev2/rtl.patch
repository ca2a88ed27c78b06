diff -ru a/rtl/qrtx_ring_core.sv b/rtl/qrtx_ring_core.sv
--- a/rtl/qrtx_ring_core.sv	2026-12-21 22:12:19.437440015 +0000
+++ b/rtl/qrtx_ring_core.sv	2026-12-21 22:12:22.869550899 +0000
@@ -72,11 +72,13 @@
   end
 
   // Snapshot register, loaded once per request
+  // Keep the gate shut in reset: the register has no reset, and a snapshot
+  // taken before the reset must survive it until the ring copies it.
   qrtx_clock_gate u_snap_gate (
     .clk(clk),
     .enable(snap_take),
     .test_enable(scan_en),
-    .rst_n(rst_n),
+    .rst_n(1'b1),
     .gclk(snap_clk)
   );
 
diff -ru a/rtl/qrtx_ring_node.sv b/rtl/qrtx_ring_node.sv
--- a/rtl/qrtx_ring_node.sv	2026-12-21 22:12:19.441933860 +0000
+++ b/rtl/qrtx_ring_node.sv	2026-12-21 22:49:10.527598216 +0000
@@ -26,7 +26,7 @@
 
   localparam int LANE_W = $clog2(LANES);
   localparam logic [31:0] ID_VALUE = 32'h5152_5458;
-  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [7:0] REVISION = 8'd2;
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_STATUS = 8'h01;
@@ -76,6 +76,7 @@
   logic acknowledge_event;
   logic core_ready_sync;
   logic core_ready_ring;
+  logic core_ready_last;
   logic pending;
   logic access_expected;
   logic access_expected_last;
@@ -135,6 +136,16 @@
   );
 
   assign core_ready_ring = core_ready_sync & ring_handshake_rst_n;
+
+  // Register the core's ready as the ring sees it
+  // The synchronized core reset asserts at once, so a decision that reads
+  // it directly can reach the status byte and the status register on
+  // different edges. Every status decision and STATUS bit 0 read this one
+  // register instead.
+  always_ff @(posedge ring_clk) begin
+    core_ready_last <= core_ready_ring;
+  end
+
   assign pending = request_toggle ^ acknowledge_seen;
   assign acknowledge_event = acknowledge_sync ^ acknowledge_seen;
 
@@ -147,7 +158,7 @@
   assign count_address = address[7:3] == ADDR_COUNT;
 
   always_comb begin
-    if (!core_ready_ring) begin
+    if (!core_ready_last) begin
       core_status = STATUS_NOT_READY;
     end else if (pending) begin
       core_status = STATUS_BUSY;
@@ -180,7 +191,7 @@
     end else begin
       case (address)
         ADDR_ID: read_value = ID_VALUE;
-        ADDR_STATUS: read_value = {29'd0, dropped | access_dropped, pending, core_ready_ring};
+        ADDR_STATUS: read_value = {29'd0, dropped | access_dropped, pending, core_ready_last};
         ADDR_REV: read_value = {24'd0, REVISION};
         ADDR_CMD_BASE: read_value = {8'd0, cmd_base};
         ADDR_CMD_NEXT: read_value = {8'd0, cmd_next};
@@ -289,8 +300,11 @@
   // edge can reach the handshake's registers on different edges, and a
   // launch that meets the reset never sets bit 1, so the reset itself is not
   // read here. A STATUS read returns a drop found in its own cycle, so its
-  // clear wins.
-  assign access_expected = (pending && !acknowledge_event) || launch_command || launch_snap;
+  // clear wins. An access stays expected only from its launch on, so a reset
+  // that clears the two toggles on different edges with nothing in flight
+  // flags nothing.
+  assign access_expected = (pending && !acknowledge_event && access_expected_last)
+                           || launch_command || launch_snap;
   assign access_dropped = access_expected_last && !pending;
   assign status_read = ring_in_valid && position == 3'd3 && target && !target_write
                        && status == STATUS_DONE && address == ADDR_STATUS;
@@ -316,10 +330,14 @@
       snap_outstanding <= 1'b0;
       acknowledge_seen <= 1'b0;
     end else begin
-      if (launch_command || launch_snap) begin
+      // Withhold a launch from a core that is not ready since its status
+      // byte. A short core reset can end before the last byte, and the
+      // core then clears its state. The launch stays expected, so the
+      // withheld access is flagged as dropped.
+      if ((launch_command || launch_snap) && core_ready_last) begin
         request_toggle <= ~request_toggle;
       end
-      if (launch_snap) begin
+      if (launch_snap && core_ready_last) begin
         snap_outstanding <= 1'b1;
       end else if (acknowledge_event) begin
         snap_outstanding <= 1'b0;
