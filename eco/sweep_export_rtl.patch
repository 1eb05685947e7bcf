--- a/rtl/export_queue.sv
+++ b/rtl/export_queue.sv
@@ -151,6 +151,7 @@
   // queue state
   logic [5:0]               write_pointer_q;
   logic [5:0]               read_pointer_q;
+  logic [5:0]               read_address;
   logic [6:0]               stored_q;
   logic                     read_ready_q;
   logic                     summary_valid_q;
@@ -183,16 +184,19 @@
     beat_valid = beat_valid && beat_ready;
   end
 
-  assign queue_busy = stored_q != '0 || read_ready_q || gather_write;
+  assign queue_busy = stored_q != '0 || gather_write;
   assign read_out = beat_valid && !summary_valid_q && read_ready_q;
   assign gather_bypass = beat_valid && !summary_valid_q && !read_ready_q;
   assign summary_load = read_out || gather_bypass;
 
-  // Beat 1 is copied into the summary register when beat 0 leaves, which
-  // frees both macros one cycle before the stream needs the next record.
-  // Macro writes go ahead of reads.
+  // The macros hold read data for one cycle only, since every enabled cycle
+  // loads it and an idle one leaves it unknown. The head record is read again
+  // in every free cycle until beat 0 leaves, and read_ready_q marks a cycle
+  // that follows a read of the head. Beat 1 is copied into the summary
+  // register in the cycle that beat 0 leaves. Macro writes go ahead of reads.
   assign gather_write = gather_valid_q && !gather_bypass;
-  assign macro_read = !gather_write && stored_q != '0 && (!read_ready_q || read_out);
+  assign macro_read = !gather_write && (stored_q > 7'd1 || (stored_q == 7'd1 && !read_out));
+  assign read_address = read_out ? read_pointer_q + 6'd1 : read_pointer_q;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -205,11 +209,11 @@
       if (gather_write) begin
         write_pointer_q <= write_pointer_q + 6'd1;
       end
-      if (macro_read) begin
+      if (read_out) begin
         read_pointer_q <= read_pointer_q + 6'd1;
       end
-      stored_q <= stored_q + 7'(gather_write) - 7'(macro_read);
-      read_ready_q <= macro_read || (read_ready_q && !read_out);
+      stored_q <= stored_q + 7'(gather_write) - 7'(read_out);
+      read_ready_q <= macro_read;
       summary_valid_q <= summary_load || (summary_valid_q && !beat_valid);
     end
   end
@@ -228,7 +232,7 @@
   // queue macros, beat 0 and beat 1 of a record at one address
   logic [5:0] address;
 
-  assign address = gather_write ? write_pointer_q : read_pointer_q;
+  assign address = gather_write ? write_pointer_q : read_address;
 
   sram_export u_beat0 (
     .clk        (clk),
--- a/rtl/sweeper.sv
+++ b/rtl/sweeper.sv
@@ -267,6 +267,8 @@
   logic [SEEN_WIDTH-1:0] seen_q [2];
   logic [SEEN_WIDTH-1:0] seen_entry;
   logic [SEEN_WIDTH-1:0] seen_head;
+  logic [31:0]           seen_time [2];
+  logic [31:0]           seen_time_head;
   logic                  seen_write_q;
   logic                  seen_read_q;
   logic                  seen_pop;
@@ -278,10 +280,15 @@
   assign seen_entry = {handle_q, data_first, data_last, data_state[ST_PROFILE_LSB +: 3],
                        data_closing, data_active, data_state[ST_COUNT_LIMIT_BIT]};
   assign seen_head = seen_q[seen_read_q];
+  assign seen_time_head = seen_time[seen_read_q];
 
+  // Each entry keeps the time of its read. Its ages and deadline count from that time, because the
+  // entry can wait here while the output stage waits for the release port or an export slot, and
+  // updates accepted meanwhile are not in it.
   for (genvar entry = 0; entry < 2; entry++) begin : g_seen
     logic                  entry_clk;
     logic [SEEN_WIDTH-1:0] entry_q;
+    logic [31:0]           time_q;
 
     clock_gate u_entry_gate (
       .clk         (clk),
@@ -292,9 +299,11 @@
 
     always_ff @(posedge entry_clk) begin
       entry_q <= seen_entry;
+      time_q <= time_now;
     end
 
     assign seen_q[entry] = entry_q;
+    assign seen_time[entry] = time_q;
   end
 
   always_ff @(posedge clk) begin
@@ -316,6 +325,7 @@
   // stage 1: clamped ages
   logic                    age_valid_q;
   logic [HANDLE_WIDTH-1:0] age_handle_q;
+  logic [31:0]             age_time_q;
   logic [31:0]             age_idle_q;
   logic [31:0]             age_active_q;
   logic [2:0]              age_profile_q;
@@ -327,10 +337,10 @@
   logic [31:0]             idle_age;
   logic [31:0]             active_age;
 
-  // A timestamp slightly ahead of time_now gives an age with bit 31 set,
-  // which counts as zero.
-  assign idle_age = time_now - seen_head[SEEN_WIDTH-HANDLE_WIDTH-33 -: 32];
-  assign active_age = time_now - seen_head[SEEN_WIDTH-HANDLE_WIDTH-1 -: 32];
+  // A timestamp slightly ahead of the read time gives an age with bit 31
+  // set, which counts as zero.
+  assign idle_age = seen_time_head - seen_head[SEEN_WIDTH-HANDLE_WIDTH-33 -: 32];
+  assign active_age = seen_time_head - seen_head[SEEN_WIDTH-HANDLE_WIDTH-1 -: 32];
   assign seen_pop = seen_count_q != '0 && age_free;
 
   always_ff @(posedge clk) begin
@@ -350,6 +360,7 @@
 
   always_ff @(posedge age_clk) begin
     age_handle_q <= seen_head[SEEN_WIDTH-1 -: HANDLE_WIDTH];
+    age_time_q <= seen_time_head;
     age_idle_q <= idle_age[31] ? '0 : idle_age;
     age_active_q <= active_age[31] ? '0 : active_age;
     age_profile_q <= seen_head[5:3];
@@ -361,6 +372,7 @@
   // stage 2: expiry tests and time left
   logic                    check_valid_q;
   logic [HANDLE_WIDTH-1:0] check_handle_q;
+  logic [31:0]             check_time_q;
   logic [2:0]              check_profile_q;
   logic                    check_closing_q;
   logic                    check_expire_q;
@@ -414,6 +426,7 @@
 
   always_ff @(posedge check_clk) begin
     check_handle_q <= age_handle_q;
+    check_time_q <= age_time_q;
     check_profile_q <= age_profile_q;
     check_closing_q <= age_closing_q;
     check_expire_q <= age_flow_q && (age_limit_q || idle_expired || active_expired);
@@ -426,6 +439,7 @@
   // stage 3: time to the earliest deadline, capped by the FIN idle timeout
   logic                    decide_valid_q;
   logic [HANDLE_WIDTH-1:0] decide_handle_q;
+  logic [31:0]             decide_time_q;
   logic                    decide_expire_q;
   logic                    decide_drop_q;
   logic [1:0]              decide_reason_q;
@@ -466,6 +480,7 @@
 
   always_ff @(posedge decide_clk) begin
     decide_handle_q <= check_handle_q;
+    decide_time_q <= check_time_q;
     decide_expire_q <= check_expire_q;
     decide_drop_q <= check_drop_q;
     decide_reason_q <= check_reason_q;
@@ -507,7 +522,7 @@
     out_expire_q <= decide_expire_q;
     out_drop_q <= decide_drop_q;
     out_reason_q <= decide_reason_q;
-    out_deadline_q <= time_now + decide_span_q;
+    out_deadline_q <= decide_time_q + decide_span_q;
   end
 
   // reinsert, or reserve an export slot and release
