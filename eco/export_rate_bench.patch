--- a/tb/fex_tb.sv
+++ b/tb/fex_tb.sv
@@ -169,6 +169,7 @@
   longint unsigned cycle_limit;
   longint unsigned time_abs;
   longint unsigned time_step;
+  longint unsigned time_step_cycles;
   longint unsigned time_history[16];
 
   // update source
@@ -501,7 +502,7 @@
         if (time_step == 0) begin
           wait_cycles(1);
         end else begin
-          wait_cycles((deadline - time_abs + time_step - 1) / time_step);
+          wait_cycles(time_step_cycles * ((deadline - time_abs + time_step - 1) / time_step));
         end
       end
     endtask
@@ -2300,6 +2301,136 @@
     endtask
 
     // ---------------------------------------------------------------------------
+    // test: export rate after a held stream
+
+    // Step time_now once every four cycles, so that a tick of 4,096 us lasts 16,384 cycles and the
+    // walk of the whole chain stays inside one tick.
+    static task test_export_rate();
+      int flows;
+      longint unsigned window;
+      longint unsigned startup;
+      longint unsigned bound;
+      longint unsigned tick;
+      longint unsigned start;
+      longint unsigned records_before;
+      longint unsigned releases_before;
+      longint unsigned records;
+      longint unsigned releases;
+      int active[$];
+
+      flows = 1900;
+      window = 1600;
+      time_step = 1;
+      time_step_cycles = 4;
+      configure(12, 2);
+      set_profile(0, 1 << 26, 1 << 26, 1 << 26);
+      sweep_on();
+      offer_check = 1;
+
+      // start the flows early in a tick, so that all are filed two slots ahead
+      begin_phase("rate flows");
+      tick = (time_abs >> 12) + 1;
+      time_abs = (tick << 12) + 16;
+      wait_cycles(256);
+      for (int h = 0; h < flows; h++) begin
+        send_new_flow(h, 0, random_length(), FLAG_SYN);
+      end
+      start = cycle;
+      wait_updates_sent();
+      progress($sformatf("%0d new flows taken in %0d cycles", flows, cycle - start));
+      if ((time_abs >> 12) != tick) begin
+        fail($sformatf("the %0d new flows were not all taken in one tick", flows));
+      end
+      wait_cycles(2000);
+
+      // expire every flow at the next visit of its slot, with the stream held
+      begin_phase("rate held");
+      set_profile(0, 0, 0, 0);
+      ready_mode[1] = READY_LOW;
+
+      // Jump to just before that visit to keep the run short.
+      time_abs = ((tick + 2) << 12) - 16;
+      start = cycle;
+      while (model.pending.size() < EXPORT_ENTRIES && cycle - start < 4000) begin
+        wait_cycles(8);
+      end
+      wait_cycles(256);
+      progress($sformatf("stream held: %0d released, %0d records wait", model.flows_released, model.pending.size()));
+      if (model.pending.size() != EXPORT_ENTRIES) begin
+        fail($sformatf("with the stream held, %0d records wait for export, expected %0d", model.pending.size(),
+                       EXPORT_ENTRIES));
+      end
+
+      // open the stream and count what leaves
+      begin_phase("rate window");
+      records_before = exports_total;
+      releases_before = releases_total;
+      ready_mode[1] = READY_HIGH;
+      wait_cycles(window);
+      records = exports_total - records_before;
+      releases = releases_total - releases_before;
+      progress($sformatf("%0d records in %0d cycles after exp_tready rose, %0.3f a cycle", records, window,
+                         real'(records) / real'(window)));
+      progress($sformatf("%0d releases in the same cycles, %0.3f a cycle", releases, real'(releases) / real'(window)));
+
+      // The held record's beat 0 is already on the stream, so no record may be lost. Releases get
+      // eight cycles for the first freed slot to reach the release port.
+      bound = window / 2;
+      if (records < bound) begin
+        $display("BENCH FAIL export rate: %0d records left in %0d cycles, at least %0d required", records, window,
+                 bound);
+        model.errors++;
+      end
+      startup = 8;
+      bound = (window - startup) / 2;
+      if (releases < bound) begin
+        $display("BENCH FAIL export rate: %0d releases in %0d cycles, at least %0d required", releases, window,
+                 bound);
+        model.errors++;
+      end
+
+      // Hold the stream on beat 1 while the latest closes are still on their way to the export queue,
+      // with updates spread over the banks. The closes must enter the queue, and the updates must
+      // still be taken at full rate.
+      begin_phase("rate beat 1 held");
+      for (int h = 0; h < HANDLES; h++) begin
+        if (model.flows[h].active) begin
+          active.push_back(h);
+        end
+      end
+      generator_handles = active;
+      generator_index = 0;
+      generator_remaining = -1;
+      start = cycle;
+      while (!(last_exp_xfer && sampled_beat0_done) && cycle - start < 64) begin
+        wait_cycles(1);
+      end
+      ready_mode[1] = READY_LOW;
+      start_measure();
+      wait_cycles(400);
+      measure_updates = 0;
+      stop_generator();
+      progress($sformatf("beat 1 held: %0d of %0d cycles accepted, longest stall %0d, %0d records wait",
+                         measure_accepted, measure_valid_cycles, low_run_longest, model.pending.size()));
+      if (!sampled_beat0_done) begin
+        fail("the stream was not held on beat 1");
+      end
+      if (measure_accepted != measure_valid_cycles) begin
+        fail($sformatf("with beat 1 held, spread updates not taken at full rate (%0d of %0d cycles)",
+                       measure_accepted, measure_valid_cycles));
+      end
+      wait_updates_sent();
+      ready_mode[1] = READY_HIGH;
+
+      // let the rest of the chain leave
+      begin_phase("rate drain");
+      drain(20000);
+      check_counters();
+      time_step_cycles = 1;
+      progress($sformatf("%0d release offers checked", offers_checked));
+    endtask
+
+    // ---------------------------------------------------------------------------
     // test: register map and errors
 
     static task test_registers();
@@ -2697,7 +2828,9 @@
     end
 
     // advance time
-    time_abs += time_step;
+    if (cycle % time_step_cycles == 0) begin
+      time_abs += time_step;
+    end
     time_history[cycle % 16] = time_abs;
 
     // check reset behaviour and stability
@@ -3199,6 +3332,7 @@
     overdue_walk_cycles = 400;
     cycle_limit = 400000;
     time_step = 1;
+    time_step_cycles = 1;
     valid_percent = 100;
     generator_remaining = -1;
     ready_mode[0] = READY_HIGH;
@@ -3240,9 +3374,11 @@
       "fabric_release": bench::test_fabric_release();
       "stall_expiry": bench::test_stall_expiry();
       "export_hold": bench::test_export_hold();
+      "export_rate": bench::test_export_rate();
       "stalls": begin
         bench::test_stall_expiry();
         bench::test_export_hold();
+        bench::test_export_rate();
       end
       "registers": bench::test_registers();
       default: begin
