# deliberate test bug: the lost-write flag loses its set term, so a crossing reset that drops
# writes still waiting in the FIFO leaves LOAD.LOST at 0.

--- a/rtl/hnr_ahb_bridge.sv
+++ b/rtl/hnr_ahb_bridge.sv
@@ -303,8 +303,6 @@
   always_ff @(posedge hclk) begin
     if (bus_rst) begin
       lost <= 1'b0;
-    end else if (cross_rst_hclk && (pending || pending_late)) begin
-      lost <= 1'b1;
     end else if (load_read) begin
       lost <= 1'b0;
     end
