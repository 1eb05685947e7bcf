--- a/rtl/export_queue.sv
+++ b/rtl/export_queue.sv
@@ -58,6 +58,7 @@
   logic [SUMMARY_WIDTH-1:0] taken_summary;
   logic [STATE_WIDTH-1:0]   taken_state;
   logic                     queue_busy;
+  logic                     head_first;
 
   always_comb begin
     take = 1'b0;
@@ -78,9 +79,10 @@
     end
   end
 
-  // The record taken in a cycle always leaves the gather register in the
-  // next one. While records pass through the macros, take one every other
-  // cycle at most, so each read finds a free macro cycle.
+  // The record taken in a cycle leaves the gather register in the next one,
+  // or in the one after if a head read goes first. While records pass
+  // through the macros, take one every other cycle at most, so each read
+  // finds a free macro cycle.
   always_comb begin
     for (int bank = 0; bank < BANKS; bank++) begin
       ready_next[bank] = pick_found && pick_bank == 3'(bank) && !(take && queue_busy);
@@ -132,7 +134,7 @@
     if (rst) begin
       gather_valid_q <= 1'b0;
     end else begin
-      gather_valid_q <= take;
+      gather_valid_q <= take || (gather_valid_q && head_first);
     end
   end
 
@@ -193,8 +195,13 @@
   // loads it and an idle one leaves it unknown. The head record is read again
   // in every free cycle until beat 0 leaves, and read_ready_q marks a cycle
   // that follows a read of the head. Beat 1 is copied into the summary
-  // register in the cycle that beat 0 leaves. Macro writes go ahead of reads.
-  assign gather_write = gather_valid_q && !gather_bypass;
+  // register in the cycle that beat 0 leaves. Macro writes go ahead of reads
+  // but in a cycle in which beat 1 leaves with a record in the macros, whose
+  // beat 0 can leave next only if the head is read now. The gather register
+  // then keeps its record one cycle longer. No record is taken in that cycle,
+  // because the queue was busy when the gather register was loaded.
+  assign head_first = summary_valid_q && beat_ready && stored_q != '0;
+  assign gather_write = gather_valid_q && !gather_bypass && !head_first;
   assign macro_read = !gather_write && (stored_q > 7'd1 || (stored_q == 7'd1 && !read_out));
   assign read_address = read_out ? read_pointer_q + 6'd1 : read_pointer_q;
 
