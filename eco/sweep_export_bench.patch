--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=core_reset",
       "+test=fabric_reset",
       "+test=registers",
-      "+test=fabric_release"
+      "+test=fabric_release",
+      "+test=stalls"
     ],
     "timescale": "1ns/1ps"
   },
--- a/tb/fex_tb.sv
+++ b/tb/fex_tb.sv
@@ -239,6 +239,18 @@
   longint unsigned overdue_walk_cycles;
   int core_reset_edges;
 
+  // release offer check
+  typedef struct {
+    longint unsigned cycle;
+    flow_record_t record;
+  } flow_version_t;
+
+  bit offer_check;
+  flow_version_t flow_versions[HANDLES][$];
+  bit [3:0] offer_reasons[HANDLES][$];
+  longint unsigned offers_checked;
+  bit busy_feed_stop;
+
   // register bus monitor
   int fabric_edges_low;
   int fabric_edges_high;
@@ -2107,6 +2119,187 @@
     endtask
 
     // ---------------------------------------------------------------------------
+    // test: expiry after a stalled release port or export stream
+
+    // Send the busy flows an update each in turn until told to stop
+    static task feed_busy(int handles[$], int gap);
+      int index;
+      index = 0;
+      while (!busy_feed_stop) begin
+        send_update(handles[index], 1, FLAG_ACK);
+        index = (index + 1) % handles.size();
+        wait_cycles(gap);
+      end
+    endtask
+
+    // Hold one port past the idle timeout while a chain of idle and busy flows is walked. Port 0
+    // is held from the first release offer on. Port 1 is held from the start, and the fillers expire
+    // two ticks ahead of the chain and take all export slots but one.
+    static task stall_round(int port, int fillers, int stall);
+      int quiet[$];
+      int busy[$];
+      int waiting;
+      longint unsigned start;
+
+      // start the fillers
+      if (port == 1) begin
+        ready_mode[1] = READY_LOW;
+      end
+      time_step = 0;
+      for (int i = 0; i < fillers; i++) begin
+        quiet.push_back(handle_of(i % BANKS, 200 + i / BANKS));
+        send_new_flow(quiet[$], 0, 1, FLAG_SYN);
+      end
+      wait_updates_sent();
+      time_abs += 2 * tick_units();
+
+      // start the chain at one time, so that all its flows share one slot
+      for (int i = 0; i < 26; i++) begin
+        if (i % 2 == 0 && i <= 10) begin
+          quiet.push_back(13 * i);
+        end else begin
+          busy.push_back(13 * i);
+        end
+        send_new_flow(13 * i, 0, 1, FLAG_SYN);
+      end
+      wait_updates_sent();
+      time_step = 1;
+      progress($sformatf("%0d idle and %0d busy flows started", quiet.size(), busy.size()));
+
+      busy_feed_stop = 0;
+      fork
+        feed_busy(busy, 4);
+        begin
+
+          // wait for the first offer or for the last free export slot to go
+          start = cycle;
+          while ((port == 0 ? !sampled_rel_valid : model.pending.size() < EXPORT_ENTRIES) && cycle - start < 4000) begin
+            wait_cycles(1);
+          end
+          if (port == 0) begin
+            ready_mode[0] = READY_LOW;
+            progress($sformatf("first release offered, rel_ready held low for %0d cycles", stall));
+          end else begin
+            progress($sformatf("%0d records wait, exp_tready held low for %0d more cycles", model.pending.size(), stall));
+          end
+          if (cycle - start >= 4000) begin
+            fail($sformatf("no %s within 4000 cycles", port == 0 ? string'("release offer") : string'("full export queue")));
+          end
+          wait_cycles(stall);
+          waiting = 0;
+          foreach (quiet[i]) begin
+            waiting += model.flows[quiet[i]].active;
+          end
+          progress($sformatf("%0d idle flows still wait for release", waiting));
+          ready_mode[port] = READY_HIGH;
+          wait_cycles(2000);
+
+          // check while the busy flows still take updates
+          foreach (busy[i]) begin
+            if (!model.flows[busy[i]].active) begin
+              fail($sformatf("busy flow %0d released while it took an update every %0d cycles", busy[i],
+                             4 * busy.size()));
+            end
+          end
+          foreach (quiet[i]) begin
+            if (model.flows[quiet[i]].active) begin
+              fail($sformatf("idle flow %0d not released 2000 cycles after the stall", quiet[i]));
+            end
+          end
+          busy_feed_stop = 1;
+        end
+      join
+      drain(8000);
+      check_counters();
+    endtask
+
+    // Keep the ratios of the product settings with time_now stepping every cycle. The tick is 64
+    // cycles, the idle timeout 15 ticks and the revisit limit 8 ticks, each busy flow takes an update
+    // every 1.25 ticks, and the stall lasts about 19 ticks.
+    static task test_stall_expiry();
+      configure(6, 8);
+      set_profile(0, 15 << 6, 15 << 6, NEVER);
+      sweep_on();
+      offer_check = 1;
+
+      begin_phase("release stall");
+      stall_round(0, 0, 1200);
+
+      begin_phase("export stall");
+      stall_round(1, EXPORT_ENTRIES - 1, 1200);
+      progress($sformatf("%0d release offers checked", offers_checked));
+    endtask
+
+    // ---------------------------------------------------------------------------
+    // test: export stream held and released
+
+    static task test_export_hold();
+      int busy[$];
+      longint unsigned start;
+
+      configure(4, 8);
+      set_profile(0, 200, 200, NEVER);
+      set_profile(1, 20000, 20000, NEVER);
+      sweep_on();
+      offer_check = 1;
+
+      // other flows take updates at one per cycle
+      begin_phase("busy flows");
+      for (int i = 0; i < 320; i++) begin
+        busy.push_back(handle_of(i % BANKS, 100 + i / BANKS));
+        send_new_flow(busy[i], 1, random_length(), FLAG_SYN);
+      end
+      wait_updates_sent();
+      generator_handles = busy;
+      generator_length_min = 40;
+      generator_length_max = 1500;
+      generator_flags.delete();
+      generator_flags.push_back(FLAG_ACK);
+      generator_flags.push_back(FLAG_ACK | FLAG_PSH);
+      generator_remaining = -1;
+
+      // expire 100 flows with the stream held
+      begin_phase("stream held");
+      ready_mode[1] = READY_LOW;
+      for (int i = 0; i < 100; i++) begin
+        send_new_flow(handle_of(i % BANKS, i / BANKS), 0, random_length(), FLAG_SYN);
+      end
+      start = cycle;
+      while (model.pending.size() < EXPORT_ENTRIES && cycle - start < 4000) begin
+        wait_cycles(8);
+      end
+      wait_cycles(800);
+      progress($sformatf("stream held: %0d released, %0d records wait", model.flows_released, model.pending.size()));
+      $display("FIGURE held_records %0d", model.pending.size());
+      if (model.pending.size() != EXPORT_ENTRIES) begin
+        fail($sformatf("with the stream held, %0d records wait for export, expected %0d", model.pending.size(),
+                       EXPORT_ENTRIES));
+      end
+
+      // open the stream, then toggle it
+      begin_phase("stream open");
+      ready_mode[1] = READY_HIGH;
+      wait_cycles(40);
+      progress($sformatf("%0d records exported", model.records_exported));
+      begin_phase("stream toggled");
+      ready_mode[1] = READY_TOGGLE;
+      wait_cycles(400);
+      ready_mode[1] = READY_RANDOM;
+      wait_cycles(400);
+      ready_mode[1] = READY_HIGH;
+      progress($sformatf("%0d records exported", model.records_exported));
+
+      // let the busy flows expire
+      begin_phase("drain");
+      stop_generator();
+      wait_updates_sent();
+      time_abs += 20000;
+      drain(20000);
+      check_counters();
+      progress($sformatf("%0d release offers checked", offers_checked));
+    endtask
+
+    // ---------------------------------------------------------------------------
     // test: register map and errors
 
     static task test_registers();
@@ -2357,6 +2550,7 @@
       end
       if (!core_in_reset) begin
         model.core_reset();
+        clear_offer_state();
         if (first_reset_seen) begin
           bench::progress("core reset asserted");
         end
@@ -2416,6 +2610,77 @@
     end
   endfunction
 
+  // Keep the record versions of a flow that a sweep may still see, and the last one that it must see
+  function automatic void note_version(int handle, bit was_active);
+    flow_version_t version;
+    if (!model.flows[handle].active) begin
+      return;
+    end
+    if (!was_active) begin
+      flow_versions[handle].delete();
+    end
+    version.cycle = cycle;
+    version.record = model.flows[handle].record;
+    flow_versions[handle].push_back(version);
+    while (flow_versions[handle].size() > 1 && flow_versions[handle][1].cycle + 65 <= cycle) begin
+      void'(flow_versions[handle].pop_front());
+    end
+  endfunction
+
+  // Judge an offer that rises at edge O at the time that the block sees then, which the bench drove
+  // three cycles earlier. The flow must be due on a record that holds every update taken by edge
+  // O - 64 and none from edge O on. The update of bench cycle c is taken at edge c + 1.
+  function automatic void check_offer(int handle);
+    bit [31:0] now;
+    bit [3:0] reasons;
+    int first;
+    flow_record_t record;
+    if (!model.flows[handle].active || flow_versions[handle].size() == 0) begin
+      return;
+    end
+    now = time_history[(cycle - 3) % 16][31:0];
+    first = 0;
+    for (int i = 1; i < flow_versions[handle].size(); i++) begin
+      if (flow_versions[handle][i].cycle + 65 <= cycle) begin
+        first = i;
+      end
+    end
+    reasons = 0;
+    for (int i = first; i < flow_versions[handle].size(); i++) begin
+      if (flow_versions[handle][i].cycle + 2 <= cycle) begin
+        reasons |= model.reasons_at(flow_versions[handle][i].record, now);
+      end
+    end
+    offer_reasons[handle].push_back(reasons);
+    offers_checked++;
+    if (reasons == 0) begin
+      record = flow_versions[handle][first].record;
+      bench::fail($sformatf("handle %0d offered for release at cycle %0d before its deadline: last seen %0d, first seen %0d, time %0d as the block sees it, idle timeout %0d, with the updates up to cycle %0d counted",
+                            handle, cycle, record.last_seen, record.first_seen, now,
+                            (record.flags & (FLAG_FIN | FLAG_RST)) != 0 ? model.fin_idle_timeout[record.profile] :
+                            model.idle_timeout[record.profile], cycle - 65));
+    end
+  endfunction
+
+  function automatic void check_export_reason(int handle, int reason);
+    bit [3:0] reasons;
+    if (offer_reasons[handle].size() == 0) begin
+      return;
+    end
+    reasons = offer_reasons[handle].pop_front();
+    if (reasons != 0 && !reasons[reason]) begin
+      bench::fail($sformatf("handle %0d exported with reason %0d, but only reasons %b held at its release offer", handle,
+                            reason, reasons));
+    end
+  endfunction
+
+  function automatic void clear_offer_state();
+    for (int h = 0; h < HANDLES; h++) begin
+      flow_versions[h].delete();
+      offer_reasons[h].delete();
+    end
+  endfunction
+
   function automatic void core_step();
     bit upd_xfer;
     bit rel_xfer;
@@ -2423,6 +2688,7 @@
     bit next_rel_ready;
     bit next_exp_tready;
     int handle;
+    bit was_active;
 
     cycle++;
     if (cycle > cycle_limit) begin
@@ -2440,6 +2706,11 @@
     sampled_rel_valid = (rel_valid === 1'b1) && core_up;
     sampled_exp_tvalid = (exp_tvalid === 1'b1) && core_up;
 
+    // judge each new release offer
+    if (offer_check && sampled_rel_valid && (!last_rel_valid || last_rel_xfer)) begin
+      check_offer(int'(rel_handle));
+    end
+
     // choose the inputs for the next edge
     next_rel_ready = next_ready(0);
     next_exp_tready = next_ready(1);
@@ -2472,13 +2743,21 @@
 
     // feed the model in port order
     if (upd_xfer) begin
+      handle = int'(held_word[UPD_HANDLE_LSB +: HANDLE_WIDTH]);
+      was_active = model.flows[handle].active;
       model.accept_update(held_word, cycle, time_abs);
+      if (offer_check) begin
+        note_version(handle, was_active);
+      end
     end
     if (exp_xfer) begin
       sampled_beat0_done = !exp_tlast;
       if (exp_tlast === 1'b1) begin
         exports_total++;
         release_reason_seen[exp_tdata[HANDLE_WIDTH-1:0]] = int'(exp_tdata[BEAT1_REASON_LSB +: 2]);
+        if (offer_check) begin
+          check_export_reason(int'(exp_tdata[BEAT1_HANDLE_LSB +: HANDLE_WIDTH]), int'(exp_tdata[BEAT1_REASON_LSB +: 2]));
+        end
       end
       model.export_beat(exp_tdata, exp_tlast, cycle, time_history[(cycle - 2) % 16]);
     end
@@ -2909,6 +3188,9 @@
     bus_script.delete();
     script_write_data = 0;
     access_in_reset = 0;
+    offer_check = 0;
+    offers_checked = 0;
+    busy_feed_stop = 0;
     for (int i = 0; i < 16; i++) begin
       time_history[i] = 0;
     end
@@ -2956,6 +3238,12 @@
       "core_reset": bench::test_core_reset();
       "fabric_reset": bench::test_fabric_reset();
       "fabric_release": bench::test_fabric_release();
+      "stall_expiry": bench::test_stall_expiry();
+      "export_hold": bench::test_export_hold();
+      "stalls": begin
+        bench::test_stall_expiry();
+        bench::test_export_hold();
+      end
       "registers": bench::test_registers();
       default: begin
         $display("BENCH FAIL unknown test '%s'", test_name);
