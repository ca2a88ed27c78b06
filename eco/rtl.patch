--- a/rtl/qrtx_ring_node.sv
+++ b/rtl/qrtx_ring_node.sv
@@ -26,9 +26,11 @@
 
   localparam int LANE_W = $clog2(LANES);
   localparam logic [31:0] ID_VALUE = 32'h5152_5458;
+  localparam logic [7:0] REVISION = 8'd1;
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_STATUS = 8'h01;
+  localparam logic [7:0] ADDR_REV = 8'h02;
   localparam logic [7:0] ADDR_CMD_BASE = 8'h04;
   localparam logic [7:0] ADDR_CMD_NEXT = 8'h05;
   localparam logic [7:0] ADDR_CMD_EXEC = 8'h06;
@@ -56,6 +58,7 @@
   logic target_write;
   logic [7:0] address;
   logic [1:0] status;
+  logic dropped;
   logic [23:0] write_data;
   logic [23:0] cmd_base;
   logic [23:0] cmd_next;
@@ -74,6 +77,9 @@
   logic core_ready_sync;
   logic core_ready_ring;
   logic pending;
+  logic access_expected;
+  logic access_expected_last;
+  logic access_dropped;
   logic [COUNTERS*COUNTER_W-1:0] snapshot;
   logic copy_clk;
 
@@ -92,6 +98,7 @@
   logic write_now;
   logic launch_command;
   logic launch_snap;
+  logic status_read;
 
   // Clear both ends of the handshake on a reset of either domain. The core
   // end follows the ring end's reset, so it leaves reset only after the ring
@@ -156,6 +163,7 @@
       case (address)
         ADDR_ID: status_now = target_write ? STATUS_BAD : STATUS_DONE;
         ADDR_STATUS: status_now = target_write ? STATUS_BAD : STATUS_DONE;
+        ADDR_REV: status_now = target_write ? STATUS_BAD : STATUS_DONE;
         ADDR_CMD_BASE: status_now = STATUS_DONE;
         ADDR_CMD_NEXT: status_now = STATUS_DONE;
         ADDR_CMD_EXEC: status_now = target_write ? core_status : STATUS_DONE;
@@ -172,7 +180,8 @@
     end else begin
       case (address)
         ADDR_ID: read_value = ID_VALUE;
-        ADDR_STATUS: read_value = {30'd0, pending, core_ready_ring};
+        ADDR_STATUS: read_value = {29'd0, dropped | access_dropped, pending, core_ready_ring};
+        ADDR_REV: read_value = {24'd0, REVISION};
         ADDR_CMD_BASE: read_value = {8'd0, cmd_base};
         ADDR_CMD_NEXT: read_value = {8'd0, cmd_next};
         default: read_value = 32'd0;
@@ -274,6 +283,32 @@
     end
   end
 
+  // Flag a core access that a reset clears in flight
+  // The flag is decided from registers alone: STATUS bit 1 was due to stay
+  // set after the last edge but is found clear. A reset that asserts near an
+  // edge can reach the handshake's registers on different edges, and a
+  // launch that meets the reset never sets bit 1, so the reset itself is not
+  // read here. A STATUS read returns a drop found in its own cycle, so its
+  // clear wins.
+  assign access_expected = (pending && !acknowledge_event) || launch_command || launch_snap;
+  assign access_dropped = access_expected_last && !pending;
+  assign status_read = ring_in_valid && position == 3'd3 && target && !target_write
+                       && status == STATUS_DONE && address == ADDR_STATUS;
+
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      access_expected_last <= 1'b0;
+      dropped <= 1'b0;
+    end else begin
+      access_expected_last <= access_expected;
+      if (status_read) begin
+        dropped <= 1'b0;
+      end else if (access_dropped) begin
+        dropped <= 1'b1;
+      end
+    end
+  end
+
   // Launch a core access
   always_ff @(posedge ring_clk) begin
     if (!ring_handshake_rst_n) begin
