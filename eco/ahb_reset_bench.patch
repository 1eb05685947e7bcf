--- a/design.json
+++ b/design.json
@@ -66,7 +66,8 @@
       "+test=profiles",
       "+test=core_reset",
       "+test=fabric_reset",
-      "+test=registers"
+      "+test=registers",
+      "+test=fabric_release"
     ],
     "timescale": "1ns/1ps"
   },
--- a/tb/fex_tb.sv
+++ b/tb/fex_tb.sv
@@ -52,6 +52,7 @@
   logic ahb_hsel;
   logic [11:0] ahb_haddr;
   logic [1:0] ahb_htrans;
+  logic [1:0] master_htrans;
   logic ahb_hwrite;
   logic [2:0] ahb_hsize;
   logic [31:0] ahb_hwdata;
@@ -94,8 +95,22 @@
     .scan_out      ()
   );
 
-  // The bench is the only master on the register bus.
-  assign ahb_hready = ahb_hreadyout;
+  // Play the only master and the interconnect of the register bus. The master is in reset with the
+  // block, so its transfer type is IDLE as soon as the pin falls. The slave that owns the data phase
+  // drives ahb_hready, and every other slave answers without wait states.
+  logic block_data_phase;
+
+  assign ahb_htrans = (rst_fabric_n === 1'b1) ? master_htrans : 2'b00;
+
+  always @(posedge clk_fabric or negedge rst_fabric_n) begin
+    if (!rst_fabric_n) begin
+      block_data_phase <= 1'b0;
+    end else if (ahb_hready) begin
+      block_data_phase <= ahb_hsel;
+    end
+  end
+
+  assign ahb_hready = block_data_phase ? ahb_hreadyout : 1'b1;
 
   // core clock from +period_ns
   initial begin
@@ -119,6 +134,32 @@
     end
   end
 
+  // register bus results and script
+  localparam int RESPONSE_OKAY = 0;
+  localparam int RESPONSE_ERROR = 1;
+  localparam int RESPONSE_CUT = 2;
+
+  localparam int TARGET_IDLE = 0;
+  localparam int TARGET_BLOCK = 1;
+  localparam int TARGET_OTHER = 2;
+
+  typedef struct {
+    bit [11:0] address;
+    bit write;
+    int kind;
+    bit [31:0] data;
+    int waits;
+    bit in_reset;
+    int taken_edge;
+  } ahb_result_t;
+
+  typedef struct {
+    int target;
+    bit [11:0] address;
+    bit write;
+    bit [31:0] data;
+  } bus_item_t;
+
   // bench state
   fex_model model;
   string test_name;
@@ -197,7 +238,27 @@
   longint unsigned overdue_grace;
   longint unsigned overdue_walk_cycles;
   int core_reset_edges;
-  int fabric_reset_edges;
+
+  // register bus monitor
+  int fabric_edges_low;
+  int fabric_edges_high;
+  bit fabric_judged;
+  bit fabric_last_hready;
+  longint unsigned bus_taken_count;
+  bit bus_owed;
+  bit bus_error_first;
+  bit bus_error_cut;
+  bit bus_in_reset;
+  bit [11:0] bus_address;
+  bit bus_write;
+  int bus_waits;
+  int bus_taken_edge;
+  ahb_result_t ahb_results[$];
+
+  // scripted master
+  bit bus_script_active;
+  bus_item_t bus_script[$];
+  bit [31:0] script_write_data;
 
   // register access request, served by one process
   bit access_pending;
@@ -209,6 +270,7 @@
   bit [31:0] access_read_data;
   bit access_error;
   bit access_aborted;
+  bit access_in_reset;
   bit access_checked;
   bit access_expected;
 
@@ -1581,7 +1643,9 @@
         fork
           begin
             ahb_transfer(REG_PROFILE_BASE + 12'h70, k % 2, 3'd2, 32'h0BAD_0000 + k, data, error_response, aborted);
-            response_time = $realtime + 1.25;
+
+            // Step back to the response edge, which was half a fabric cycle before the return.
+            response_time = $realtime - 1.25;
           end
           begin
             repeat (2 + 2 * k) @(posedge clk_core);
@@ -1674,9 +1738,12 @@
             rst_fabric_n_drive = 1;
           end
         join
+        if (error_response) begin
+          fail($sformatf("write of %h in flight when the fabric reset fell answered ERROR", written));
+        end
         wait_cycles(20);
         ahb_transfer(REG_PROFILE_BASE + 12'h70, 0, 3'd2, 0, data, error_response, aborted);
-        if (error_response) begin
+        if (error_response || aborted) begin
           fail("read after a fabric reset answered ERROR");
         end
         if (data !== previous && data !== written) begin
@@ -1700,25 +1767,29 @@
             rst_fabric_n_drive = 1;
           end
         join
-        if (!aborted && !error_response && data != model.revisit_limit) begin
-          fail($sformatf("read cut by a fabric reset answered OKAY with %h", data));
+        if (!aborted && (error_response || data != model.revisit_limit)) begin
+          fail($sformatf("read in flight when the fabric reset fell answered %s with %h",
+                         error_response ? string'("ERROR") : string'("OKAY"), data));
         end
         wait_cycles(20);
         reg_check(REG_REVISIT_LIMIT);
       end
 
-      // a write waiting at the port as the reset ends
+      // a write completing at R1 to R4, with the release at R2
       begin_phase("access right after reset");
-      for (int k = 0; k < 3; k++) begin
+      for (int k = 0; k < 4; k++) begin
         written = 100 + k;
         fork
-          fabric_reset_pulse(0.3 + 0.4 * k, 4);
+          fabric_reset_pulse(0.3 + 0.25 * k, 4);
           begin
             @(posedge rst_fabric_n_drive);
+            repeat (k) @(negedge clk_fabric);
             ahb_transfer(REG_REVISIT_LIMIT, 1, 3'd2, written, data, error_response, aborted);
-            if (aborted || error_response) begin
-              fail("write in the first cycle after the fabric reset was not completed with OKAY");
-            end else begin
+            if (aborted || error_response != (k < 2)) begin
+              fail($sformatf("write completing at R%0d answered %s", k + 1,
+                             aborted ? string'("nothing") : error_response ? string'("ERROR") : string'("OKAY")));
+            end
+            if (!aborted && !error_response) begin
               model.register_write(REG_REVISIT_LIMIT, written);
             end
           end
@@ -1733,6 +1804,309 @@
     endtask
 
     // ---------------------------------------------------------------------------
+    // test: register port at the fabric reset release
+
+    static function bus_item_t bus_block(bit [11:0] address, bit write, bit [31:0] data);
+      bus_item_t item;
+      item.target = TARGET_BLOCK;
+      item.address = address;
+      item.write = write;
+      item.data = data;
+      return item;
+    endfunction
+
+    static function bus_item_t bus_other();
+      bus_item_t item;
+      item.target = TARGET_OTHER;
+      item.address = $urandom;
+      item.write = $urandom;
+      item.data = $urandom;
+      return item;
+    endfunction
+
+    static function bus_item_t bus_idle();
+      bus_item_t item;
+      item.target = TARGET_IDLE;
+      item.address = 0;
+      item.write = 0;
+      item.data = 0;
+      return item;
+    endfunction
+
+    // Collect one result for each transfer to the block in the script
+    static task bus_collect(int count, output ahb_result_t results[$]);
+      int cycles;
+      results.delete();
+      cycles = 0;
+      while (results.size() < count || bus_script.size() > 0 || bus_owed) begin
+        @(negedge clk_fabric);
+        while (ahb_results.size() > 0) begin
+          results.push_back(ahb_results.pop_front());
+        end
+        cycles++;
+        if (cycles > 2000) begin
+          fail($sformatf("bus script stuck with %0d of %0d results", results.size(), count));
+          return;
+        end
+      end
+    endtask
+
+    static function int block_count(bus_item_t items[$]);
+      int count;
+      count = 0;
+      foreach (items[i]) begin
+        if (items[i].target == TARGET_BLOCK) begin
+          count++;
+        end
+      end
+      return count;
+    endfunction
+
+    static task bus_run(bus_item_t items[$], output ahb_result_t results[$]);
+      foreach (items[i]) begin
+        bus_script.push_back(items[i]);
+      end
+      bus_collect(block_count(items), results);
+    endtask
+
+    // Queue the script while the pin is low, so that the master presents its first transfer right
+    // after the rise and it completes at R1.
+    static task release_with_script(real rise_offset, bus_item_t items[$], output ahb_result_t results[$]);
+      foreach (items[i]) begin
+        bus_script.push_back(items[i]);
+      end
+      @(posedge clk_fabric);
+      #(rise_offset);
+      rst_fabric_n_drive = 1;
+      bus_collect(block_count(items), results);
+    endtask
+
+    static task fabric_fall(real offset_ns);
+      @(posedge clk_fabric);
+      #(offset_ns);
+      rst_fabric_n_drive = 0;
+    endtask
+
+    // Compare a result with the expected outcome and register model
+    static function void expect_result(string name, ahb_result_t result, int kind);
+      string seen;
+      seen = result.kind == RESPONSE_OKAY ? string'("OKAY") :
+             result.kind == RESPONSE_ERROR ? string'("ERROR") : string'("no response");
+      if (result.kind != kind) begin
+        fail($sformatf("%s: %s of %0h taken %s answered %s", name,
+                       result.write ? string'("write") : string'("read"), result.address,
+                       edge_name(result.taken_edge), seen));
+        return;
+      end
+      if (kind != RESPONSE_OKAY) begin
+        return;
+      end
+      if (result.address == REG_ID && result.waits != 0) begin
+        fail($sformatf("%s: ID access took %0d wait states", name, result.waits));
+      end
+      if (!result.write && !model.register_is_counter(result.address) &&
+          result.data !== model.register_value(result.address)) begin
+        fail($sformatf("%s: read of %0h taken %s returned %h, expected %h", name, result.address,
+                       edge_name(result.taken_edge), result.data, model.register_value(result.address)));
+      end
+    endfunction
+
+    static function bus_item_t access_of_kind(int kind, bit [31:0] value);
+      case (kind)
+        0: return bus_block(REG_ID, 0, 0);
+        1: return bus_block(REG_ID, 1, value);
+        2: return bus_block(REG_TICK_SHIFT, 0, 0);
+        3: return bus_block(REG_PROFILE_BASE + 12'h70, 1, value);
+        4: return bus_block(12'h014, 0, 0);
+        default: return bus_block(12'h04C, 1, value);
+      endcase
+    endfunction
+
+    static function string kind_name(int kind);
+      string names[6];
+      names = '{"ID read", "ID write", "core read", "core write", "unmapped read", "unmapped write"};
+      return names[kind];
+    endfunction
+
+    static task test_fabric_release();
+      bus_item_t items[$];
+      ahb_result_t results[$];
+      bit [31:0] value;
+      bit [31:0] previous;
+      bit [31:0] fresh;
+      bit write;
+      string name;
+
+      reg_write(REG_TICK_SHIFT, 7);
+      reg_write(REG_PROFILE_BASE + 12'h70, 32'h1234_5678);
+      bus_script_active = 1;
+
+      // Other slaves own the data phases up to the access, so ahb_hready is high whatever the block drives.
+      begin_phase("first cycles after release");
+      for (int slot = 1; slot <= 3; slot++) begin
+        for (int kind = 0; kind < 6; kind++) begin
+          name = $sformatf("%s in cycle %0d after release", kind_name(kind), slot);
+          value = 32'h5A00_0000 + 32'(slot * 16 + kind);
+          items.delete();
+          for (int i = 0; i <= slot; i++) begin
+            items.push_back(bus_other());
+          end
+          items.push_back(access_of_kind(kind, value));
+          items.push_back(bus_block(REG_ID, 0, 0));
+          items.push_back(bus_block(REG_PROFILE_BASE + 12'h70, 0, 0));
+          items.push_back(bus_block(12'h014, 1, value));
+          fabric_fall(0.2 + 0.35 * kind);
+          repeat (2 + kind % 3) @(posedge clk_fabric);
+          release_with_script(0.1 + 0.18 * kind, items, results);
+          if (results.size() != 4) begin
+            fail($sformatf("%s: %0d responses for 4 transfers", name, results.size()));
+            continue;
+          end
+          if (results[0].taken_edge != slot + 2) begin
+            fail($sformatf("%s: access taken %s, expected R%0d", name, edge_name(results[0].taken_edge), slot + 2));
+          end
+          expect_result(name, results[0], kind >= 4 ? RESPONSE_ERROR : RESPONSE_OKAY);
+          if (kind == 3 && results[0].kind == RESPONSE_OKAY) begin
+            model.register_write(REG_PROFILE_BASE + 12'h70, value);
+          end
+          expect_result({name, ", ID read behind it"}, results[1], RESPONSE_OKAY);
+          expect_result({name, ", core read behind it"}, results[2], RESPONSE_OKAY);
+          expect_result({name, ", unmapped write behind it"}, results[3], RESPONSE_ERROR);
+        end
+        progress($sformatf("accesses in cycle %0d after release checked", slot));
+      end
+
+      // An address phase at R1 or R2 is before the release, and the next one waits for its ERROR.
+      begin_phase("last cycles of reset");
+      for (int edge_index = 1; edge_index <= 2; edge_index++) begin
+        for (int kind = 0; kind < 6; kind++) begin
+          name = $sformatf("%s at R%0d", kind_name(kind), edge_index);
+          value = 32'h7E00_0000 + 32'(edge_index * 16 + kind);
+          items.delete();
+          for (int i = 1; i < edge_index; i++) begin
+            items.push_back(bus_other());
+          end
+          items.push_back(access_of_kind(kind, value));
+          items.push_back(bus_block(REG_PROFILE_BASE + 12'h70, 0, 0));
+          items.push_back(bus_block(REG_TICK_SHIFT, 0, 0));
+          items.push_back(bus_block(REG_ID, 0, 0));
+          fabric_fall(2.3 - 0.3 * kind);
+          repeat (3) @(posedge clk_fabric);
+          release_with_script(1.0 - 0.15 * kind, items, results);
+          if (results.size() != 4) begin
+            fail($sformatf("%s: %0d responses for 4 transfers", name, results.size()));
+            continue;
+          end
+          if (results[0].taken_edge != edge_index) begin
+            fail($sformatf("%s: access taken %s", name, edge_name(results[0].taken_edge)));
+          end
+          expect_result(name, results[0], RESPONSE_ERROR);
+          expect_result({name, ", core read behind it"}, results[1], RESPONSE_OKAY);
+          expect_result({name, ", core read after that"}, results[2], RESPONSE_OKAY);
+          expect_result({name, ", ID read after that"}, results[3], RESPONSE_OKAY);
+        end
+        progress($sformatf("accesses at R%0d checked", edge_index));
+      end
+
+      // reset in a core register data phase, with an address phase waiting at the rise
+      begin_phase("reset during core access");
+      for (int k = 0; k < 10; k++) begin
+        write = k % 2 == 0;
+        value = 32'hC0DE_0000 + 32'(k);
+        previous = model.register_value(REG_PROFILE_BASE + 12'h70);
+        name = $sformatf("%s cut after %0d wait states", write ? string'("write") : string'("read"), k / 2);
+        bus_script.push_back(bus_block(REG_PROFILE_BASE + 12'h70, write, value));
+        do begin
+          @(negedge clk_fabric);
+        end while (!(bus_owed && bus_waits >= k / 2) && ahb_results.size() == 0);
+        #(0.1 + 0.11 * k);
+        rst_fabric_n_drive = 0;
+        bus_collect(1, results);
+        if (results.size() != 1 || results[0].kind != RESPONSE_CUT) begin
+          fail($sformatf("%s: the data phase was not in flight when the pin fell", name));
+        end
+        repeat (3 + k % 3) @(posedge clk_fabric);
+
+        // the waiting read is before the release and retried in the last ERROR cycle
+        fresh = 32'hF00D_0000 + 32'(k);
+        items.delete();
+        items.push_back(bus_block(REG_PROFILE_BASE + 12'h70, 0, 0));
+        items.push_back(bus_block(REG_PROFILE_BASE + 12'h70, 0, 0));
+        items.push_back(bus_block(REG_PROFILE_BASE + 12'h70, 1, fresh));
+        items.push_back(bus_block(REG_PROFILE_BASE + 12'h70, 0, 0));
+        release_with_script(0.2 + 0.1 * k, items, results);
+        if (results.size() != 4) begin
+          fail($sformatf("%s: %0d responses for 4 transfers", name, results.size()));
+          continue;
+        end
+        expect_result({name, ", waiting read"}, results[0], RESPONSE_ERROR);
+        if (results[1].kind != RESPONSE_OKAY) begin
+          fail($sformatf("%s: read after the release answered ERROR", name));
+        end else if (results[1].data !== previous && !(write && results[1].data === value)) begin
+          fail($sformatf("%s: read after the release returned %h, expected %h%s", name, results[1].data, previous,
+                         write ? $sformatf(" or %h", value) : ""));
+        end
+        expect_result({name, ", write after it"}, results[2], RESPONSE_OKAY);
+        if (results[2].kind == RESPONSE_OKAY) begin
+          model.register_write(REG_PROFILE_BASE + 12'h70, fresh);
+        end
+        expect_result({name, ", read back"}, results[3], RESPONSE_OKAY);
+
+        // A cut write that reached the core late would overwrite the fresh value.
+        items.delete();
+        for (int i = 0; i < 40; i++) begin
+          items.push_back(bus_idle());
+        end
+        items.push_back(bus_block(REG_PROFILE_BASE + 12'h70, 0, 0));
+        bus_run(items, results);
+        expect_result({name, ", read 40 cycles later"}, results[0], RESPONSE_OKAY);
+      end
+      progress("cut core accesses checked");
+
+      // reset in either cycle of an ERROR response
+      begin_phase("reset during ERROR");
+      for (int k = 0; k < 4; k++) begin
+        name = $sformatf("ERROR cut in its cycle %0d", 1 + k % 2);
+        bus_script.push_back(bus_block(12'h018, k / 2, 32'hFFFF_FFFF));
+        do begin
+          @(negedge clk_fabric);
+        end while (!bus_owed);
+        repeat (k % 2) @(negedge clk_fabric);
+        #(0.2 + 0.3 * k);
+        rst_fabric_n_drive = 0;
+        bus_collect(1, results);
+        if (results.size() != 1 || results[0].kind != RESPONSE_CUT) begin
+          fail($sformatf("%s: the ERROR response was not in flight when the pin fell", name));
+        end
+        repeat (3) @(posedge clk_fabric);
+        items.delete();
+        items.push_back(bus_other());
+        items.push_back(bus_other());
+        items.push_back(bus_block(REG_ID, 0, 0));
+        items.push_back(bus_block(REG_TICK_SHIFT, 0, 0));
+        release_with_script(0.6, items, results);
+        if (results.size() == 2) begin
+          expect_result({name, ", ID read at R3"}, results[0], RESPONSE_OKAY);
+          expect_result({name, ", core read at R4"}, results[1], RESPONSE_OKAY);
+        end
+      end
+
+      // every register as the model has it
+      begin_phase("final reads");
+      items.delete();
+      items.push_back(bus_block(REG_ID, 0, 0));
+      items.push_back(bus_block(REG_TICK_SHIFT, 0, 0));
+      items.push_back(bus_block(REG_REVISIT_LIMIT, 0, 0));
+      items.push_back(bus_block(REG_CONTROL, 0, 0));
+      items.push_back(bus_block(REG_PROFILE_BASE + 12'h70, 0, 0));
+      bus_run(items, results);
+      foreach (results[i]) begin
+        expect_result("final read", results[i], RESPONSE_OKAY);
+      end
+      bus_script_active = 0;
+    endtask
+
+    // ---------------------------------------------------------------------------
     // test: register map and errors
 
     static task test_registers();
@@ -2178,18 +2552,166 @@
     end
   end
 
-  always @(posedge clk_fabric) begin
-    if (rst_fabric_n === 1'b0) begin
-      fabric_reset_edges++;
+  // ---------------------------------------------------------------------------
+  // register bus monitor
+
+  function automatic string edge_name(int edges_high);
+    if (edges_high == 0) begin
+      return "in reset";
+    end
+    if (edges_high <= 8) begin
+      return $sformatf("at R%0d", edges_high);
+    end
+    return $sformatf("%0d edges after the pin rose", edges_high);
+  endfunction
+
+  function automatic void push_result(int kind);
+    ahb_result_t result;
+    result.address = bus_address;
+    result.write = bus_write;
+    result.kind = kind;
+    result.data = ahb_hrdata;
+    result.waits = bus_waits;
+    result.in_reset = bus_in_reset;
+    result.taken_edge = bus_taken_edge;
+    ahb_results.push_back(result);
+    bus_owed = 0;
+    bus_error_first = 0;
+  endfunction
+
+  // Judge each cycle at the edge that ends it. Every data phase that the block owns gets exactly one
+  // response, OKAY or a two-cycle ERROR, unless the pin falls in it. Outside them the block answers
+  // nothing, and from the first edge after the pin falls it holds ahb_hreadyout high and ahb_hresp low.
+  // An ERROR whose first cycle the pin cuts still ends with its second cycle, and nothing else follows.
+  // Edges are counted from the pin rise (R1 is the first), so address phases at R1 and R2 come before
+  // the synchronized reset is released.
+  function automatic void fabric_step();
+    bit pin_high;
+    bit fell;
+
+    // count edges around the reset
+    pin_high = rst_fabric_n === 1'b1;
+    fell = !pin_high && fabric_edges_low == 0;
+    if (pin_high) begin
+      fabric_edges_low = 0;
+      if (fabric_edges_high < 1000000) begin
+        fabric_edges_high++;
+      end
     end else begin
-      fabric_reset_edges = 0;
+      fabric_edges_low++;
+      fabric_edges_high = 0;
     end
+
+    // judge the response
+    if (fabric_judged) begin
+      if (fell) begin
+        if (bus_owed) begin
+          bench::progress($sformatf("fabric reset cut the data phase of %0h after %0d wait states",
+                                    bus_address, bus_waits));
+          push_result(RESPONSE_CUT);
+        end
+        bus_owed = 0;
+        bus_error_first = 0;
+        bus_error_cut = ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1;
+      end else if (!bus_owed && bus_error_cut) begin
+        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1) begin
+          bench::fail($sformatf("ERROR cut by the reset has a second cycle with ahb_hreadyout %b ahb_hresp %b",
+                                ahb_hreadyout, ahb_hresp));
+        end
+        bus_error_cut = 0;
+      end else if (!bus_owed) begin
+        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
+          bench::fail($sformatf("ahb_hreadyout %b ahb_hresp %b %s with no data phase owed (pin %s)",
+                                ahb_hreadyout, ahb_hresp, edge_name(fabric_edges_high),
+                                pin_high ? string'("high") : string'("low")));
+        end
+      end else if (bus_error_first) begin
+        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1) begin
+          bench::fail($sformatf("ERROR response to %0h has a second cycle with ahb_hreadyout %b ahb_hresp %b",
+                                bus_address, ahb_hreadyout, ahb_hresp));
+        end
+        push_result(RESPONSE_ERROR);
+      end else if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0) begin
+        bus_error_first = 1;
+      end else if (ahb_hresp === 1'b0 && ahb_hreadyout === 1'b1) begin
+        if (bus_in_reset) begin
+          bench::fail($sformatf("address phase of %0h taken %s, before the reset release, answered OKAY",
+                                bus_address, edge_name(bus_taken_edge)));
+        end
+        if (!bus_write && $isunknown(ahb_hrdata)) begin
+          bench::fail($sformatf("read data of %0h unknown", bus_address));
+        end
+        push_result(RESPONSE_OKAY);
+      end else if (ahb_hresp === 1'b0 && ahb_hreadyout === 1'b0) begin
+        bus_waits++;
+        if (bus_waits > 4000) begin
+          $display("BENCH FAIL register port stuck in data phase at %0h", bus_address);
+          $finish;
+        end
+      end else begin
+        bench::fail($sformatf("response to %0h with ahb_hreadyout %b ahb_hresp %b, not OKAY, a wait or an ERROR",
+                              bus_address, ahb_hreadyout, ahb_hresp));
+        push_result(RESPONSE_ERROR);
+      end
+    end
+
+    // take the next address phase
+    if (fabric_judged && ahb_hready === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1) begin
+      if (bus_owed) begin
+        bench::fail($sformatf("address phase completed while the data phase of %0h waits", bus_address));
+      end
+      bus_owed = 1;
+      bus_error_first = 0;
+      bus_address = ahb_haddr;
+      bus_write = ahb_hwrite;
+      bus_waits = 0;
+      bus_in_reset = fabric_edges_high <= 2;
+      bus_taken_edge = fabric_edges_high;
+      bus_taken_count++;
+    end
+
+    // Judge outputs only once the power-up reset has reached the slave.
+    if (!fabric_judged && fabric_edges_low >= 2) begin
+      fabric_judged = 1;
+    end
+    fabric_last_hready = ahb_hready === 1'b1;
+  endfunction
+
+  always @(posedge clk_fabric) begin
+    fabric_step();
   end
 
+  // Present the scripted transfers, each held until ahb_hready, and drive the write data of the
+  // transfer whose address phase completed at the last edge.
+  function automatic void script_master_step();
+    bus_item_t item;
+    if (rst_fabric_n !== 1'b1) begin
+      ahb_hsel = 0;
+      master_htrans = 2'b00;
+      return;
+    end
+    if (!fabric_last_hready) begin
+      return;
+    end
+    ahb_hwdata = script_write_data;
+    if (bus_script.size() == 0) begin
+      ahb_hsel = 0;
+      master_htrans = 2'b00;
+      script_write_data = 0;
+      return;
+    end
+    item = bus_script.pop_front();
+    ahb_hsel = item.target == TARGET_BLOCK;
+    master_htrans = item.target == TARGET_IDLE ? 2'b00 : 2'b10;
+    ahb_haddr = item.address;
+    ahb_hwrite = item.write;
+    ahb_hsize = 3'd2;
+    script_write_data = item.data;
+  endfunction
+
   always @(negedge clk_fabric) begin
-    if (fabric_reset_edges >= 2 && (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0)) begin
-      bench::fail($sformatf("ahb_hreadyout %b and ahb_hresp %b while the fabric domain is in reset",
-                            ahb_hreadyout, ahb_hresp));
+    if (bus_script_active) begin
+      script_master_step();
     end
   end
 
@@ -2213,7 +2735,10 @@
       wait (access_pending);
       access_expected = bench::expect_error(access_address, access_size);
       ahb_bus_cycle(access_transfer, access_address, access_write, access_size, access_write_data,
-                    access_read_data, access_error, access_aborted);
+                    access_read_data, access_error, access_aborted, access_in_reset);
+      if (access_in_reset) begin
+        access_expected = 1;
+      end
       if (access_checked) begin
         bench::check_access();
       end
@@ -2223,22 +2748,32 @@
 
   task automatic ahb_bus_cycle(input bit [1:0] transfer, input bit [11:0] address, input bit write,
                                input bit [2:0] size, input bit [31:0] write_data, output bit [31:0] read_data,
-                               output bit error_response, output bit aborted);
+                               output bit error_response, output bit aborted, output bit in_reset);
     int waits;
-    bit error_first;
+    longint unsigned taken_before;
+    ahb_result_t result;
     aborted = 0;
     error_response = 0;
     read_data = 0;
+    in_reset = 0;
 
-    // address phase, held until hready
+    // address phase, held until hready and withdrawn while the pin is low
     @(negedge clk_fabric);
-    ahb_hsel = 1;
-    ahb_htrans = transfer;
-    ahb_haddr = address;
-    ahb_hwrite = write;
-    ahb_hsize = size;
     waits = 0;
-    while (transfer == 2'b10 && (ahb_hreadyout !== 1'b1 || rst_fabric_n !== 1'b1)) begin
+    forever begin
+      if (rst_fabric_n === 1'b1) begin
+        ahb_hsel = 1;
+        master_htrans = transfer;
+        ahb_haddr = address;
+        ahb_hwrite = write;
+        ahb_hsize = size;
+        if (transfer != 2'b10 || ahb_hready === 1'b1) begin
+          break;
+        end
+      end else begin
+        ahb_hsel = 0;
+        master_htrans = 2'b00;
+      end
       @(negedge clk_fabric);
       waits++;
       if (waits > 4000) begin
@@ -2246,11 +2781,12 @@
         $finish;
       end
     end
+    taken_before = bus_taken_count;
 
     // data phase
     @(negedge clk_fabric);
     ahb_hsel = 0;
-    ahb_htrans = 2'b00;
+    master_htrans = 2'b00;
     ahb_hwdata = write_data;
 
     // IDLE and BUSY get a zero wait state OKAY
@@ -2261,38 +2797,22 @@
       end
       return;
     end
-    error_first = 0;
-    waits = 0;
-    while (ahb_hreadyout !== 1'b1) begin
-      if (rst_fabric_n !== 1'b1) begin
-        aborted = 1;
-        return;
-      end
-      error_first = (ahb_hresp === 1'b1);
-      @(negedge clk_fabric);
-      waits++;
-      if (waits > 4000) begin
-        $display("BENCH FAIL register port stuck in data phase at %0h", address);
-        $finish;
-      end
-    end
-    if (rst_fabric_n !== 1'b1) begin
+
+    // A pin that falls before the edge withdraws the address phase.
+    if (bus_taken_count == taken_before) begin
       aborted = 1;
       return;
     end
-    read_data = ahb_hrdata;
-    error_response = (ahb_hresp === 1'b1);
-    if (address == REG_ID && size == 3'd2 && waits != 0) begin
-      bench::fail($sformatf("ID access took %0d wait states", waits));
-    end
-    if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) begin
-      bench::fail($sformatf("ahb_hresp unknown at the end of the access to %0h", address));
-    end
-    if (error_response && !error_first) begin
-      bench::fail($sformatf("ERROR response to %0h without the first cycle with ahb_hreadyout low", address));
+    while (ahb_results.size() == 0) begin
+      @(negedge clk_fabric);
     end
-    if (!write && !error_response && $isunknown(ahb_hrdata)) begin
-      bench::fail($sformatf("read data of %0h unknown", address));
+    result = ahb_results.pop_front();
+    aborted = result.kind == RESPONSE_CUT;
+    error_response = result.kind == RESPONSE_ERROR;
+    in_reset = result.in_reset;
+    read_data = result.data;
+    if (address == REG_ID && size == 3'd2 && !in_reset && result.kind == RESPONSE_OKAY && result.waits != 0) begin
+      bench::fail($sformatf("ID access took %0d wait states", result.waits));
     end
   endtask
 
@@ -2309,7 +2829,7 @@
     exp_tready = 0;
     ahb_hsel = 0;
     ahb_haddr = 0;
-    ahb_htrans = 0;
+    master_htrans = 0;
     ahb_hwrite = 0;
     ahb_hsize = 0;
     ahb_hwdata = 0;
@@ -2371,7 +2891,24 @@
     exports_total = 0;
     overdue_grace = 0;
     core_reset_edges = 0;
-    fabric_reset_edges = 0;
+    fabric_edges_low = 0;
+    fabric_edges_high = 0;
+    bus_error_cut = 0;
+    fabric_judged = 0;
+    fabric_last_hready = 0;
+    bus_taken_count = 0;
+    bus_owed = 0;
+    bus_error_first = 0;
+    bus_in_reset = 0;
+    bus_address = 0;
+    bus_write = 0;
+    bus_waits = 0;
+    bus_taken_edge = 0;
+    ahb_results.delete();
+    bus_script_active = 0;
+    bus_script.delete();
+    script_write_data = 0;
+    access_in_reset = 0;
     for (int i = 0; i < 16; i++) begin
       time_history[i] = 0;
     end
@@ -2418,6 +2955,7 @@
       "count_limit": bench::test_count_limit();
       "core_reset": bench::test_core_reset();
       "fabric_reset": bench::test_fabric_reset();
+      "fabric_release": bench::test_fabric_release();
       "registers": bench::test_registers();
       default: begin
         $display("BENCH FAIL unknown test '%s'", test_name);
