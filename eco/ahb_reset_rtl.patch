--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -167,10 +167,17 @@
     end
   end
 
-  // Reset enters the error response, so a data phase cut by the reset ends with ERROR.
+  // A master can leave reset up to three edges before the synchronizer releases, so an address
+  // phase taken in reset gets a two-cycle ERROR and has no effect. Otherwise reset idles the slave.
   always_ff @(posedge clk) begin
     if (rst) begin
-      state <= STATE_ERROR_FIRST;
+      if (transfer && ahb_hreadyout) begin
+        state <= STATE_ERROR_FIRST;
+      end else if (state == STATE_ERROR_FIRST) begin
+        state <= STATE_ERROR_SECOND;
+      end else begin
+        state <= STATE_IDLE;
+      end
     end else begin
       state <= state_next;
     end
@@ -234,7 +241,8 @@
   end
 
   // drive the response
-  assign ahb_hreadyout = completing && !rst;
-  assign ahb_hresp = (state == STATE_ERROR_FIRST || state == STATE_ERROR_SECOND) && !rst;
+  // Reset holds ahb_hreadyout high except in the first cycle of an ERROR.
+  assign ahb_hreadyout = completing || (rst && state != STATE_ERROR_FIRST);
+  assign ahb_hresp = state == STATE_ERROR_FIRST || state == STATE_ERROR_SECOND;
 
 endmodule
