--- a/rtl/hnr_ahb_bridge.sv
+++ b/rtl/hnr_ahb_bridge.sv
@@ -7,6 +7,8 @@
 // The crossing reset asserts asynchronously, so the bus side decides and resets
 // only from a copy of it that is registered in hclk: every flip-flop and the
 // response to the master then see the reset from the same hclk edge.
+// Release 1.3: a sticky flag, LOAD[2], records that a crossing reset dropped
+// writes that were still waiting in the FIFO.
 module hnr_ahb_bridge #(
   parameter int COLUMNS = 8
 ) (
@@ -265,7 +267,50 @@
     .q   (ack_sync)
   );
 
-  assign ahb_hrdata = ({32{cap_id}} & ID_VALUE) | ({32{cap_load}} & {30'd0, trust, req_copy}) | ({32{cap_fetch}} & read_result);
+  // Lost-write flag. pending is high from a push until the write side has
+  // seen the FIFO empty, and pending_late is its copy one hclk cycle older.
+  // Both are judged in the first hclk cycle with cross_rst_hclk high, before
+  // the write pointer is cleared; write_empty itself is not, since the read
+  // side may already be in reset and the synchronized release pointer can
+  // then show its reset value. That value can reach pending one edge early
+  // where the bus side's synchronizer saw the reset an edge late, and
+  // pending_late still holds the judgement from before it. The flag is
+  // cleared by hresetn and by a word read of LOAD, which returns it; setting
+  // wins over clearing.
+  logic pending;
+  logic pending_late;
+  logic lost;
+  logic load_read;
+
+  assign load_read = cap_valid && cap_load && !cap_bad;
+
+  always_ff @(posedge hclk) begin
+    if (cross_rst_hclk) begin
+      pending <= 1'b0;
+    end else begin
+      pending <= push || (pending && !write_empty);
+    end
+  end
+
+  always_ff @(posedge hclk) begin
+    if (cross_rst_hclk) begin
+      pending_late <= 1'b0;
+    end else begin
+      pending_late <= pending;
+    end
+  end
+
+  always_ff @(posedge hclk) begin
+    if (bus_rst) begin
+      lost <= 1'b0;
+    end else if (cross_rst_hclk && (pending || pending_late)) begin
+      lost <= 1'b1;
+    end else if (load_read) begin
+      lost <= 1'b0;
+    end
+  end
+
+  assign ahb_hrdata = ({32{cap_id}} & ID_VALUE) | ({32{cap_load}} & {29'd0, lost, trust, req_copy}) | ({32{cap_fetch}} & read_result);
 
   // register read, engine side
   hnr_sync u_req_sync (
