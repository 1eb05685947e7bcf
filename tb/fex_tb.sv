`timescale 1ns / 1ps

// Bowfin-FEX top-level testbench

module fex_tb;

  import fex_pkg::*;
  import fex_model_pkg::*;

  localparam int INIT_CYCLES = 256;
  localparam int ERROR_LIMIT = 20;

  // Allow for the entries of the deepest bank queue and the writes in flight.
  localparam int MERGE_MARGIN = 12;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_MIXED = 4;

  localparam bit [7:0] FLAG_FIN = 8'h01;
  localparam bit [7:0] FLAG_SYN = 8'h02;
  localparam bit [7:0] FLAG_RST = 8'h04;
  localparam bit [7:0] FLAG_PSH = 8'h08;
  localparam bit [7:0] FLAG_ACK = 8'h10;

  localparam bit [31:0] NEVER = 32'h4000_0000;

  // clocks and resets
  real core_period_ns;
  logic clk_core;
  logic clk_fabric;
  logic rst_core_n;
  logic rst_fabric_n;

  // update and release ports
  logic upd_valid;
  logic upd_ready;
  logic [UPD_WIDTH-1:0] upd_data;
  logic rel_valid;
  logic rel_ready;
  logic [HANDLE_WIDTH-1:0] rel_handle;

  // export stream
  logic exp_tvalid;
  logic exp_tready;
  logic [255:0] exp_tdata;
  logic exp_tlast;

  // register port
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic [31:0] time_now;

  fex dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_data      (upd_data),
    .rel_valid     (rel_valid),
    .rel_ready     (rel_ready),
    .rel_handle    (rel_handle),
    .exp_tvalid    (exp_tvalid),
    .exp_tready    (exp_tready),
    .exp_tdata     (exp_tdata),
    .exp_tlast     (exp_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .time_now      (time_now),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // The bench is the only master on the register bus.
  assign ahb_hready = ahb_hreadyout;

  // core clock from +period_ns
  initial begin
    clk_core = 0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.111;
    end
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Start the fabric clock at an odd offset so that its edges walk across the core cycle.
  initial begin
    clk_fabric = 0;
    #0.713;
    forever begin
      #1.25;
      clk_fabric = ~clk_fabric;
    end
  end

  // bench state
  fex_model model;
  string test_name;
  string phase;
  int unsigned seed;
  longint unsigned cycle;
  longint unsigned cycle_limit;
  longint unsigned time_abs;
  longint unsigned time_step;
  longint unsigned time_history[16];

  // update source
  bit [UPD_WIDTH-1:0] update_queue[$];
  bit update_stamp[$];
  bit [UPD_WIDTH-1:0] inject_queue[$];
  bit holding_update;
  bit [UPD_WIDTH-1:0] held_word;
  int valid_percent;
  int generator_handles[$];
  int generator_index;
  longint generator_remaining;
  bit generator_fixed;
  bit [UPD_WIDTH-1:0] generator_word;
  int generator_length_min;
  int generator_length_max;
  bit [7:0] generator_flags[$];

  // ready patterns, index 0 release and 1 export
  int ready_mode[2];
  int segment_mode[2];
  int segment_left[2];
  bit ready_value[2];

  // hazard injection around releases
  int hazard_before_percent;
  bit hazard_same_cycle;
  int hazard_new_flow_percent;
  int hazard_after;
  int reuse_remaining;
  int reuse_done;
  bit reuse_same_cycle;
  bit [2:0] reuse_profile;

  // sequence wake-up
  event wake_event;
  longint unsigned next_wake;

  // sampled outputs
  bit core_in_reset;
  bit core_up;
  bit first_reset_seen;
  bit init_reported;
  longint unsigned core_release_cycle;
  longint unsigned core_up_cycle;
  bit last_rel_valid;
  bit last_rel_xfer;
  bit [HANDLE_WIDTH-1:0] last_rel_handle;
  bit last_exp_valid;
  bit last_exp_xfer;
  bit [255:0] last_exp_data;
  bit last_exp_last;
  bit sampled_rel_valid;
  bit sampled_exp_tvalid;
  bit sampled_beat0_done;

  // measurements
  bit measure_updates;
  longint unsigned measure_valid_cycles;
  longint unsigned measure_accepted;
  longint unsigned low_run;
  longint unsigned low_run_longest;
  longint unsigned releases_total;
  longint unsigned exports_total;
  longint unsigned release_time[HANDLES];
  int release_reason_seen[HANDLES];
  longint unsigned overdue_grace;
  longint unsigned overdue_walk_cycles;
  int core_reset_edges;
  int fabric_reset_edges;

  // register access request, served by one process
  bit access_pending;
  bit [1:0] access_transfer;
  bit [11:0] access_address;
  bit access_write;
  bit [2:0] access_size;
  bit [31:0] access_write_data;
  bit [31:0] access_read_data;
  bit access_error;
  bit access_aborted;
  bit access_checked;
  bit access_expected;

  // reset levels set by the sequences
  logic rst_core_n_drive;
  logic rst_fabric_n_drive;

  // Keep the utility routines and tests as static methods of a class, because Verilator inlines module tasks
  // into their caller and the main process then grows too large to compile. Leave every DUT input to
  // module code, because Verilator does not schedule the logic behind a signal that only a class writes.
  class bench;

    // ---------------------------------------------------------------------------
    // reporting

    static function void fail(string message);
      model.fail(message);
    endfunction

    static function void begin_phase(string name);
      phase = name;
      $display("[%0.1f ns, cycle %0d] phase: %s", $realtime, cycle, name);
    endfunction

    static function void progress(string message);
      $display("[%0.1f ns, cycle %0d] %s", $realtime, cycle, message);
    endfunction

    // ---------------------------------------------------------------------------
    // update words

    static function int handle_of(int bank, int row);
      return row * BANKS + bank;
    endfunction

    static function bit [UPD_WIDTH-1:0] update_word(int handle, int length, bit [31:0] timestamp,
                                                   bit [7:0] flags);
      bit [UPD_WIDTH-1:0] word;

      // Fill the fields that an update must ignore with noise.
      word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      word[UPD_HANDLE_LSB +: HANDLE_WIDTH] = handle[HANDLE_WIDTH-1:0];
      word[UPD_LENGTH_LSB +: 16] = length[15:0];
      word[UPD_TIMESTAMP_LSB +: 32] = timestamp;
      word[UPD_FLAGS_LSB +: 8] = flags;
      word[UPD_NEW_FLOW_BIT] = 0;
      return word;
    endfunction

    static function bit [UPD_WIDTH-1:0] new_flow_word(int handle, int profile, int length,
                                                     bit [31:0] timestamp, bit [7:0] flags);
      bit [UPD_WIDTH-1:0] word;
      word = update_word(handle, length, timestamp, flags);
      word[UPD_NEW_FLOW_BIT] = 1;
      word[UPD_PROFILE_LSB +: 3] = profile[2:0];
      return word;
    endfunction

    static function void push_update(bit [UPD_WIDTH-1:0] word, bit stamp);
      update_queue.push_back(word);
      update_stamp.push_back(stamp);
    endfunction

    static function void send_update(int handle, int length, bit [7:0] flags);
      push_update(update_word(handle, length, 0, flags), 1);
    endfunction

    static function void send_new_flow(int handle, int profile, int length, bit [7:0] flags);
      push_update(new_flow_word(handle, profile, length, 0, flags), 1);
    endfunction

    static function int random_length();
      return 40 + $urandom_range(1460);
    endfunction

    static function bit [7:0] random_plain_flags();
      bit [7:0] pool[4];
      pool[0] = FLAG_ACK;
      pool[1] = FLAG_ACK | FLAG_PSH;
      pool[2] = FLAG_SYN;
      pool[3] = 8'h00;
      return pool[$urandom_range(3)];
    endfunction

    // ---------------------------------------------------------------------------
    // register port

    // Compare a response with the register model
    static function void check_access();
      string kind;
      kind = access_write ? "write to" : "read of";
      if (access_aborted) begin
        fail($sformatf("%s %0h cut by a fabric reset that the test did not expect", kind, access_address));
        return;
      end
      if (access_error != access_expected) begin
        fail($sformatf("%s %0h (size %0d) answered %s, expected %s", kind, access_address, access_size,
                       access_error ? "ERROR" : "OKAY", access_expected ? "ERROR" : "OKAY"));
      end
      if (access_error || access_expected) begin
        return;
      end
      if (access_write) begin
        model.register_write(access_address, access_write_data);
      end else if (!model.register_is_counter(access_address) &&
                   access_read_data !== model.register_value(access_address)) begin
        fail($sformatf("read of %0h returned %h, expected %h", access_address, access_read_data,
                       model.register_value(access_address)));
      end
    endfunction

    static task ahb_request(input bit checked, input bit [11:0] address, input bit write, input bit [2:0] size,
                            input bit [31:0] write_data, output bit [31:0] read_data,
                            output bit error_response, output bit aborted);
      access_checked = checked;
      access_transfer = 2'b10;
      access_address = address;
      access_write = write;
      access_size = size;
      access_write_data = write_data;
      access_pending = 1;
      wait (!access_pending);
      read_data = access_read_data;
      error_response = access_error;
      aborted = access_aborted;
    endtask

    static task ahb_transfer(input bit [11:0] address, input bit write, input bit [2:0] size,
                             input bit [31:0] write_data, output bit [31:0] read_data,
                             output bit error_response, output bit aborted);
      ahb_request(0, address, write, size, write_data, read_data, error_response, aborted);
    endtask

    // Offer an IDLE or BUSY transfer, which must be answered OKAY at once
    static task ahb_no_transfer(bit [1:0] transfer, bit [11:0] address, bit [31:0] write_data);
      access_checked = 0;
      access_transfer = transfer;
      access_address = address;
      access_write = 1;
      access_size = 3'd2;
      access_write_data = write_data;
      access_pending = 1;
      wait (!access_pending);
    endtask

    static function bit core_stable();
      return core_up && rst_core_n === 1'b1 && cycle - core_up_cycle > 32;
    endfunction

    static function bit expect_error(bit [11:0] address, bit [2:0] size);
      if (size != 3'd2 || !model.register_mapped(address)) begin
        return 1;
      end
      return address != REG_ID && !core_stable();
    endfunction

    static task reg_write_sized(bit [11:0] address, bit [2:0] size, bit [31:0] data);
      bit [31:0] read_data;
      bit error_response;
      bit aborted;
      ahb_request(1, address, 1, size, data, read_data, error_response, aborted);
    endtask

    static task reg_write(bit [11:0] address, bit [31:0] data);
      reg_write_sized(address, 3'd2, data);
    endtask

    static task reg_read_sized(bit [11:0] address, bit [2:0] size, output bit [31:0] data);
      bit error_response;
      bit aborted;
      ahb_request(1, address, 0, size, 0, data, error_response, aborted);
    endtask

    static task reg_read(bit [11:0] address, output bit [31:0] data);
      reg_read_sized(address, 3'd2, data);
    endtask

    static task reg_check(bit [11:0] address);
      bit [31:0] data;
      reg_read_sized(address, 3'd2, data);
    endtask

    // Compare the counters with the model while no traffic is in flight
    static task check_counters();
      bit [31:0] value[11];
      for (int i = 0; i <= 10; i++) begin
        reg_read(REG_UPDATES_ACCEPTED + 12'(4 * i), value[i]);
      end
      model.check_counters(value);
    endtask

    // ---------------------------------------------------------------------------
    // sequencing routines

    // Wake the waiting sequences from the cycle step instead of on every edge, which keeps long runs fast.
    static task wait_cycles(longint unsigned count);
      longint unsigned target;
      target = cycle + count;
      while (cycle < target) begin
        if (target < next_wake) begin
          next_wake = target;
        end
        @(wake_event);
      end
    endtask

    static task wait_updates_sent();
      while (holding_update || update_queue.size() > 0 || inject_queue.size() > 0) begin
        wait_cycles(2);
      end
      wait_cycles(2);
    endtask

    static task wait_time(longint unsigned deadline);
      while (time_abs < deadline) begin
        if (time_step == 0) begin
          wait_cycles(1);
        end else begin
          wait_cycles((deadline - time_abs + time_step - 1) / time_step);
        end
      end
    endtask

    static task wait_core_up();
      while (!core_stable()) begin
        wait_cycles(4);
      end
    endtask

    // Wait until every flow has expired and its record has left
    static task drain(longint unsigned max_cycles);
      longint unsigned start;
      start = cycle;
      wait_updates_sent();
      while (model.active_flows() > 0 || model.pending.size() > 0 || model.beat0_seen) begin
        wait_cycles(64);
        if (cycle - start > max_cycles) begin
          model.report_stuck(max_cycles, time_abs[31:0]);
          return;
        end
      end
      wait_cycles(32);
    endtask

    static task set_profile(int profile, bit [31:0] idle, bit [31:0] fin_idle, bit [31:0] active);
      reg_write(REG_PROFILE_BASE + 12'(16 * profile), idle);
      reg_write(REG_PROFILE_BASE + 12'(16 * profile + 4), fin_idle);
      reg_write(REG_PROFILE_BASE + 12'(16 * profile + 8), active);
    endtask

    static task configure(int shift, int revisit);
      reg_write(REG_TICK_SHIFT, shift);
      reg_write(REG_REVISIT_LIMIT, revisit);
    endtask

    // Enable the sweep and wait until the sweeper has caught up with time_now
    static task sweep_on();
      reg_write(REG_CONTROL, 1);
      settle_sweeper();
    endtask

    static task settle_sweeper();
      bit [31:0] slots_before;
      bit [31:0] slots_after;
      longint unsigned time_before;
      longint unsigned ticks;
      for (int i = 0; i < 64; i++) begin
        time_before = time_abs;
        reg_read(REG_SLOTS_STARTED, slots_before);
        wait_cycles(256);
        reg_read(REG_SLOTS_STARTED, slots_after);
        ticks = (time_abs >> model.tick_shift) - (time_before >> model.tick_shift);
        if (slots_after - slots_before <= ticks + 1) begin
          return;
        end
      end
      fail("sweeper did not catch up with time_now");
    endtask

    static function longint unsigned tick_units();
      return 64'd1 << model.tick_shift;
    endfunction

    static function void stop_generator();
      generator_handles.delete();
      generator_index = 0;
      generator_remaining = -1;
      generator_fixed = 0;
    endfunction

    static function void start_measure();
      measure_updates = 1;
      measure_valid_cycles = 0;
      measure_accepted = 0;
      low_run = 0;
      low_run_longest = 0;
    endfunction

    static function real rate_pct(longint unsigned part, longint unsigned whole);
      real value;
      if (whole == 0) begin
        return 0.0;
      end
      value = 100.0 * real'(part) / real'(whole);
      return $floor(value * 100.0) / 100.0;
    endfunction

    static function void shuffle_handles(ref int handles[$]);
      int j;
      int t;
      for (int i = handles.size() - 1; i > 0; i--) begin
        j = $urandom_range(i);
        t = handles[i];
        handles[i] = handles[j];
        handles[j] = t;
      end
    endfunction

    // Power-up reset of both domains
    static task power_up();
      rst_core_n_drive = 0;
      rst_fabric_n_drive = 0;
      wait_cycles(8);
      #0.21;
      rst_fabric_n_drive = 1;
      wait_cycles(3);
      #0.17;
      rst_core_n_drive = 1;
      wait_core_up();
      progress("out of reset");
    endtask

    // Assert the core reset alone, offset into a cycle
    static task core_reset_pulse(real offset_ns, int low_cycles);
      @(posedge clk_core);
      #(offset_ns);
      rst_core_n_drive = 0;
      wait_cycles(low_cycles);
      #(offset_ns);
      rst_core_n_drive = 1;
    endtask

    // ---------------------------------------------------------------------------
    // test: workload

    static task test_workload();
      int bank_lists[BANKS][$];
      bit [31:0] swept_start;
      bit [31:0] walk_start;
      bit [31:0] swept_end;
      bit [31:0] walk_end;
      real window_start_ns;
      real window_end_ns;
      longint unsigned window_start_time;
      int flows;

      flows = 1280;
      configure(10, 4);
      set_profile(0, 64 << 10, 64 << 10, NEVER);
      sweep_on();

      // create the chain in one slot
      begin_phase("chain");
      progress($sformatf("creating %0d flows in one slot", flows));
      time_step = 0;
      for (int h = 0; h < flows; h++) begin
        send_new_flow(h, 0, random_length(), FLAG_SYN);
      end
      wait_updates_sent();
      wait_cycles(64);
      time_step = 1;

      // updates spread evenly over the banks
      for (int h = 0; h < flows; h++) begin
        bank_lists[h % BANKS].push_back(h);
      end
      for (int b = 0; b < BANKS; b++) begin
        shuffle_handles(bank_lists[b]);
      end
      for (int i = 0; i < flows; i++) begin
        generator_handles.push_back(bank_lists[i % BANKS][i / BANKS]);
      end
      generator_length_min = 40;
      generator_length_max = 1500;
      generator_flags.delete();
      generator_flags.push_back(FLAG_ACK);
      generator_flags.push_back(FLAG_ACK | FLAG_PSH);
      generator_flags.push_back(FLAG_ACK | FLAG_PSH | 8'h20);
      generator_remaining = -1;

      // measure over twelve ticks
      begin_phase("window");
      start_measure();
      window_start_ns = $realtime;
      window_start_time = time_abs;
      reg_read(REG_FLOWS_SWEPT, swept_start);
      reg_read(REG_WALK_CYCLES, walk_start);
      progress("workload window open");
      wait_time(window_start_time + 12 * 1024);
      reg_read(REG_FLOWS_SWEPT, swept_end);
      reg_read(REG_WALK_CYCLES, walk_end);
      measure_updates = 0;
      window_end_ns = $realtime;
      stop_generator();
      progress($sformatf("window closed: %0d of %0d cycles accepted, %0d flows swept in %0d walk cycles",
                         measure_accepted, measure_valid_cycles, swept_end - swept_start, walk_end - walk_start));
      if (swept_end - swept_start < flows) begin
        fail($sformatf("only %0d flows swept in the window, the chain holds %0d", swept_end - swept_start, flows));
      end
      $display("FIGURE update_rate_pct %0.2f", rate_pct(measure_accepted, measure_valid_cycles));
      $display("FIGURE sweep_rate_pct %0.2f", rate_pct(2 * (swept_end - swept_start), walk_end - walk_start));
      $display("FIGURE window_start_ns %0.1f", window_start_ns);
      $display("FIGURE window_end_ns %0.1f", window_end_ns);
      wait_updates_sent();
      wait_cycles(64);
      check_counters();

      // let every flow idle out
      begin_phase("drain");
      time_abs += 66 << 10;
      drain(40000);
      check_counters();
    endtask

    // ---------------------------------------------------------------------------
    // test: merges

    static task test_merges();
      int handle;
      int chain[$];
      longint unsigned visit_time;
      bit [31:0] merged_before;
      bit [31:0] merged_after;
      int burst;

      configure(8, 8);
      set_profile(0, 40 << 8, 40 << 8, NEVER);
      set_profile(1, 2 << 8, 1 << 8, NEVER);
      sweep_on();
      overdue_grace = 3 << 8;

      // back-to-back updates to one flow
      begin_phase("one flow");
      handle = handle_of(3, 17);
      send_new_flow(handle, 1, random_length(), FLAG_SYN);
      for (int i = 0; i < 300; i++) begin
        send_update(handle, random_length(), random_plain_flags());
      end
      start_measure();
      wait_updates_sent();
      measure_updates = 0;
      progress($sformatf("300 updates to one flow: %0d of %0d cycles accepted, longest stall %0d",
                         measure_accepted, measure_valid_cycles, low_run_longest));
      if (measure_accepted != measure_valid_cycles) begin
        fail($sformatf("back-to-back updates to one flow not taken at full rate (%0d of %0d cycles)",
                       measure_accepted, measure_valid_cycles));
      end

      // bursts to one flow mixed with other handles
      begin_phase("mixed bursts");
      for (int f = 0; f < 24; f++) begin
        send_new_flow(handle_of(f % BANKS, 40 + f), 1, random_length(), FLAG_SYN);
      end
      for (int burst = 0; burst < 60; burst++) begin
        handle = handle_of($urandom_range(7), 40 + $urandom_range(23));
        for (int i = 0; i < 1 + $urandom_range(12); i++) begin
          send_update(handle, random_length(), random_plain_flags());
        end
        if ($urandom_range(3) == 0) begin
          send_update(handle, random_length(), FLAG_FIN | FLAG_ACK);
        end
      end
      wait_updates_sent();

      // updates to one flow spaced to meet it in the bank pipeline
      begin_phase("spaced updates");
      handle = handle_of(6, 60);
      send_new_flow(handle, 1, random_length(), FLAG_SYN);
      for (int gap = 0; gap <= 8; gap++) begin
        for (int i = 0; i < 12; i++) begin
          send_update(handle, random_length(), random_plain_flags());
          for (int k = 0; k < gap; k++) begin
            send_update(handle_of(k % 6, 40 + k), random_length(), FLAG_ACK);
          end
        end
      end
      wait_updates_sent();
      drain(20000);
      check_counters();

      // back-to-back updates to a handle that is free again
      begin_phase("stale merges");
      for (int i = 0; i < 100; i++) begin
        send_update(handle_of(3, 17), random_length(), FLAG_ACK);
      end
      wait_updates_sent();
      wait_cycles(32);
      check_counters();

      // back-to-back updates while the flow's chain is walked
      begin_phase("during sweep");
      time_step = 0;
      for (int i = 0; i < 160; i++) begin
        chain.push_back(handle_of(i % BANKS, 100 + i / BANKS));
      end
      foreach (chain[i]) begin
        send_new_flow(chain[i], 0, random_length(), FLAG_SYN);
      end
      wait_updates_sent();
      visit_time = ((time_abs >> 8) + 8) << 8;
      time_step = 1;
      handle = chain[80];
      wait_time(visit_time - 16);
      progress("updates to one flow while its chain is walked");
      for (int i = 0; i < 600; i++) begin
        send_update(handle, random_length(), FLAG_ACK);
      end
      start_measure();
      wait_updates_sent();
      measure_updates = 0;
      progress($sformatf("600 updates during the walk: %0d of %0d cycles accepted, longest stall %0d",
                         measure_accepted, measure_valid_cycles, low_run_longest));
      if (measure_accepted != measure_valid_cycles) begin
        fail($sformatf("back-to-back updates to one flow during a sweep not taken at one per cycle (%0d of %0d)",
                       measure_accepted, measure_valid_cycles));
      end

      // merged updates meet a sweep again on the second walk
      wait_time(visit_time + (8 << 8) - 16);
      for (int i = 0; i < 400; i++) begin
        send_update(chain[(i / 50) * 20 + 3], random_length(), FLAG_ACK);
      end
      wait_updates_sent();
      time_step = 4;
      drain(60000);
      check_counters();

      // back-to-back updates to one flow in every bank
      begin_phase("one flow per bank");
      time_step = 1;
      burst = 160;
      for (int bank = 0; bank < BANKS; bank++) begin
        handle = handle_of(bank, 220);
        send_new_flow(handle, 0, random_length(), FLAG_SYN);
        wait_updates_sent();
        reg_read(REG_UPDATES_MERGED, merged_before);
        for (int i = 0; i < burst; i++) begin
          send_update(handle, random_length(), random_plain_flags());
        end
        start_measure();
        wait_updates_sent();
        measure_updates = 0;
        wait_cycles(16);
        reg_read(REG_UPDATES_MERGED, merged_after);
        progress($sformatf("bank %0d: %0d of %0d cycles accepted, %0d of %0d updates merged", bank,
                           measure_accepted, measure_valid_cycles, merged_after - merged_before, burst));
        if (measure_accepted != measure_valid_cycles) begin
          fail($sformatf("back-to-back updates to one flow in bank %0d not taken at full rate (%0d of %0d cycles)",
                         bank, measure_accepted, measure_valid_cycles));
        end

        // At most one read-modify-write per two cycles leaves at least half of the burst to merge.
        if (merged_after - merged_before < burst / 2 - MERGE_MARGIN) begin
          fail($sformatf("only %0d of %0d back-to-back updates to one flow in bank %0d merged", merged_after - merged_before,
                         burst, bank));
        end
      end
      time_step = 4;
      drain(20000);
      check_counters();
    endtask

    // ---------------------------------------------------------------------------
    // test: release hazards and back-pressure

    static task create_random_flows(int count, int first_row, int profiles, int gap);
      int handle;
      for (int i = 0; i < count; i++) begin
        handle = handle_of(i % BANKS, first_row + i / BANKS);
        send_new_flow(handle, $urandom_range(profiles - 1), random_length(), FLAG_SYN);
        for (int k = 0; k < gap; k++) begin
          if ($urandom_range(1) == 1 && i > 0) begin
            send_update(handle_of((i - 1) % BANKS, first_row + (i - 1) / BANKS), random_length(),
                        $urandom_range(9) == 0 ? (FLAG_FIN | FLAG_ACK) : random_plain_flags());
          end
        end
      end
    endtask

    static task test_release();
      longint unsigned count;

      configure(6, 255);
      set_profile(0, 2 << 6, 1 << 6, NEVER);
      set_profile(1, 3 << 6, 1 << 6, NEVER);
      set_profile(2, 10 << 6, 2 << 6, 4 << 6);
      sweep_on();

      // releases under mixed ready patterns with updates at, before and after T
      begin_phase("hazards");
      ready_mode[0] = READY_MIXED;
      ready_mode[1] = READY_MIXED;
      hazard_same_cycle = 1;
      hazard_before_percent = 30;
      hazard_after = 2;
      overdue_grace = 16 << 6;
      for (int round = 0; round < 3; round++) begin
        create_random_flows(120, round * 16, 3, 6);
        wait_updates_sent();
      end
      drain(40000);
      progress($sformatf("%0d releases and %0d records so far", releases_total, exports_total));

      // every-cycle toggling on both ports
      begin_phase("toggle");
      ready_mode[0] = READY_TOGGLE;
      ready_mode[1] = READY_TOGGLE;
      create_random_flows(120, 100, 3, 2);
      drain(40000);
      ready_mode[0] = READY_HIGH;
      ready_mode[1] = READY_HIGH;
      create_random_flows(120, 140, 3, 2);
      drain(40000);
      check_counters();

      // export back-pressure, at most a queue of releases
      begin_phase("export back-pressure");
      overdue_grace = 0;
      hazard_same_cycle = 0;
      hazard_before_percent = 0;
      hazard_after = 0;
      ready_mode[1] = READY_LOW;
      create_random_flows(150, 180, 2, 1);
      wait_updates_sent();
      wait_cycles(4000);
      progress($sformatf("export held: %0d released, %0d exported", model.flows_released, model.records_exported));
      if (model.pending.size() != EXPORT_ENTRIES) begin
        fail($sformatf("with the stream held, %0d records wait for export, expected the queue to fill to %0d",
                       model.pending.size(), EXPORT_ENTRIES));
      end
      ready_mode[1] = READY_HIGH;
      drain(20000);

      // release back-pressure
      begin_phase("release back-pressure");
      ready_mode[0] = READY_LOW;
      create_random_flows(100, 0, 2, 1);
      wait_updates_sent();
      wait_cycles(3000);
      if (model.flows_released != releases_total) begin
        fail("release counter out of step");
      end
      ready_mode[0] = READY_MIXED;
      ready_mode[1] = READY_MIXED;
      hazard_same_cycle = 1;
      hazard_after = 1;
      drain(30000);
      ready_mode[0] = READY_HIGH;
      ready_mode[1] = READY_HIGH;
      hazard_same_cycle = 0;
      hazard_after = 0;
      check_counters();

      // no releases while the sweep is disabled
      begin_phase("sweep disabled");
      create_random_flows(64, 20, 2, 0);
      wait_updates_sent();
      reg_write(REG_CONTROL, 0);
      wait_cycles(2 * 64 + 300);
      count = releases_total;
      wait_cycles(20 * 64);
      if (releases_total != count) begin
        fail($sformatf("%0d flows released while the sweep was disabled", releases_total - count));
      end
      if (model.active_flows() == 0) begin
        fail("no flow left to release when the sweep was enabled again");
      end
      progress($sformatf("%0d flows wait with the sweep disabled", model.active_flows()));
      sweep_on();
      drain(10000);
      check_counters();
    endtask

    // ---------------------------------------------------------------------------
    // test: stale, duplicate and reused handles

    static task test_reuse();
      int handle;
      int busy[$];
      bit [31:0] value;

      configure(6, 255);
      set_profile(0, 3 << 6, 1 << 6, NEVER);
      set_profile(1, 250 << 6, 250 << 6, NEVER);
      sweep_on();
      overdue_grace = 16 << 6;

      // stale updates to handles never used
      begin_phase("stale");
      for (int i = 0; i < 20; i++) begin
        send_update(1000 + i, random_length(), FLAG_ACK);
      end
      send_update(1500, 100, FLAG_ACK);
      send_update(1500, 100, FLAG_ACK);
      wait_updates_sent();
      wait_cycles(32);
      check_counters();

      // a run of stale updates to one handle behind a busy bank, so that they merge
      for (int i = 0; i < 16; i++) begin
        send_new_flow(handle_of(5, 180 + i), 1, 100, FLAG_SYN);
      end
      wait_updates_sent();
      for (int i = 0; i < 48; i++) begin
        send_update(handle_of(5, 180 + i % 16), 100, FLAG_ACK);
      end
      for (int i = 0; i < 30; i++) begin
        send_update(handle_of(5, 200), 100, FLAG_ACK);
      end
      wait_updates_sent();
      wait_cycles(32);
      check_counters();

      // duplicate new flows on active handles
      begin_phase("duplicate");
      for (int i = 0; i < 32; i++) begin
        send_new_flow(handle_of(0, i), 1, random_length(), FLAG_SYN);
      end
      for (int i = 0; i < 8; i++) begin
        send_new_flow(handle_of(0, 4 * i), 0, random_length(), FLAG_FIN);
        send_update(handle_of(0, 4 * i + 1), random_length(), FLAG_ACK);
      end
      wait_updates_sent();

      // duplicate then update on one handle while bank 0 is busy
      begin_phase("duplicate then update");
      for (int i = 0; i < 40; i++) begin
        send_update(handle_of(0, 1 + i % 31), random_length(), FLAG_ACK);
        if (i == 20) begin
          send_new_flow(handle_of(0, 0), 0, 999, FLAG_RST);
          send_update(handle_of(0, 0), 777, FLAG_PSH);
        end
      end
      wait_updates_sent();
      wait_cycles(32);
      check_counters();
      time_step = 8;
      drain(40000);
      time_step = 1;
      check_counters();

      // release, stale update and new flow back to back on one handle, bank kept busy
      begin_phase("reuse");
      reuse_profile = 0;
      for (int i = 0; i < 32; i++) begin
        handle = handle_of(2, 100 + i);
        busy.push_back(handle);
        send_new_flow(handle, 1, random_length(), FLAG_SYN);
      end
      wait_updates_sent();
      generator_handles = busy;
      generator_length_min = 64;
      generator_length_max = 1500;
      generator_flags.delete();
      generator_flags.push_back(FLAG_ACK);
      valid_percent = 40;
      generator_remaining = -1;
      for (int i = 0; i < 48; i++) begin
        send_new_flow(handle_of(2, i), 0, random_length(), FLAG_SYN);
      end
      reuse_remaining = 100;
      wait_cycles(5000);

      // the same with the update in the release cycle
      begin_phase("reuse same cycle");
      for (int i = 0; i < 48; i++) begin
        send_new_flow(handle_of(2, 48 + i), 0, random_length(), FLAG_SYN);
      end
      reuse_remaining = 100;
      reuse_same_cycle = 1;
      hazard_same_cycle = 1;
      hazard_new_flow_percent = 30;
      wait_cycles(6000);
      stop_generator();
      valid_percent = 100;
      reuse_remaining = 0;
      hazard_same_cycle = 0;
      wait_updates_sent();
      time_step = 8;
      drain(40000);
      time_step = 1;
      check_counters();
      reg_read(REG_FLOWS_RELEASED, value);
      progress($sformatf("%0d handles released, %0d of them reused at once, %0d updates stale",
                         value, reuse_done, model.updates_stale));
    endtask

    // ---------------------------------------------------------------------------
    // test: skewed spread

    static task test_skewed();
      int handles[$];
      int chain_handles[$];
      int bank_handles[BANKS][$];
      longint unsigned visit_time;
      longint unsigned slot_time;
      bit [31:0] swept_before;
      bit [31:0] swept_after;
      bit [31:0] slots_before;
      bit [31:0] slots_after;
      bit [31:0] walk_before;
      bit [31:0] walk_after;
      real skewed;

      configure(10, 8);
      set_profile(0, 100 << 10, 100 << 10, NEVER);
      sweep_on();
      model.evaluation_delay = 2048;

      // all updates to bank 5
      begin_phase("one bank");
      for (int row = 0; row < 160; row++) begin
        handles.push_back(handle_of(5, row));
        send_new_flow(handle_of(5, row), 0, random_length(), FLAG_SYN);
      end
      wait_updates_sent();
      generator_handles = handles;
      generator_length_min = 40;
      generator_length_max = 1500;
      generator_flags.delete();
      generator_flags.push_back(FLAG_ACK);
      generator_remaining = -1;
      start_measure();
      wait_cycles(4000);
      measure_updates = 0;
      stop_generator();
      skewed = rate_pct(measure_accepted, measure_valid_cycles);
      progress($sformatf("one bank: %0d of %0d cycles accepted, longest stall %0d", measure_accepted,
                         measure_valid_cycles, low_run_longest));
      $display("FIGURE skewed_update_rate_pct %0.2f", skewed);
      wait_updates_sent();
      wait_cycles(200);
      check_counters();

      // a 256-flow chain in bank 0 walked under spread updates
      begin_phase("bank 0 chain");
      time_step = 0;
      for (int row = 0; row < ROWS; row++) begin
        chain_handles.push_back(handle_of(0, row));
        send_new_flow(handle_of(0, row), 0, random_length(), FLAG_SYN);
      end
      wait_updates_sent();
      visit_time = ((time_abs >> 10) + 8) << 10;
      time_abs += 2 << 10;
      wait_cycles(8);
      for (int b = 1; b < BANKS; b++) begin
        for (int row = 200; row < 232; row++) begin
          send_new_flow(handle_of(b, row), 0, random_length(), FLAG_SYN);
        end
      end
      wait_updates_sent();
      time_step = 1;
      handles.delete();
      for (int i = 0; i < 32 * BANKS; i++) begin
        if (i % BANKS == 0) begin
          handles.push_back(chain_handles[(i * 37) % ROWS]);
        end else begin
          handles.push_back(handle_of(i % BANKS, 200 + i / BANKS));
        end
      end
      wait_time(visit_time - 200);
      generator_handles = handles;
      generator_remaining = -1;
      start_measure();
      wait_time(visit_time + 1500);
      measure_updates = 0;
      stop_generator();
      progress($sformatf("bank 0 chain walk: %0d of %0d cycles accepted, longest stall %0d",
                         measure_accepted, measure_valid_cycles, low_run_longest));
      $display("FIGURE chain_update_rate_pct %0.2f", rate_pct(measure_accepted, measure_valid_cycles));
      $display("FIGURE chain_longest_stall_cycles %0d", low_run_longest);
      if (low_run_longest >= 100) begin
        fail($sformatf("upd_ready held low for %0d cycles while a bank 0 chain was walked", low_run_longest));
      end
      wait_updates_sent();
      time_abs += 101 << 10;
      drain(30000);
      check_counters();

      // chain walks with one bank saturated
      begin_phase("busy bank");
      configure(9, 1);
      set_profile(1, 200 << 9, 200 << 9, NEVER);
      settle_sweeper();
      time_step = 0;
      for (int i = 0; i < 16 * BANKS; i++) begin
        bank_handles[i % BANKS].push_back(handle_of(i % BANKS, 100 + i / BANKS));
        send_new_flow(handle_of(i % BANKS, 100 + i / BANKS), 1, random_length(), FLAG_SYN);
      end
      wait_updates_sent();
      time_step = 1;
      visit_time = ((time_abs >> 9) + 1) << 9;
      wait_time(visit_time + 380);
      reg_read(REG_SLOTS_STARTED, slots_before);
      reg_read(REG_FLOWS_SWEPT, swept_before);
      reg_read(REG_WALK_CYCLES, walk_before);
      for (int bank = 0; bank < BANKS; bank++) begin
        slot_time = visit_time + ((bank + 1) << 9);
        wait_time(slot_time - 40);
        generator_handles = bank_handles[bank];
        generator_remaining = -1;
        wait_time(slot_time + 360);
        reg_read(REG_SLOTS_STARTED, slots_after);
        reg_read(REG_FLOWS_SWEPT, swept_after);
        reg_read(REG_WALK_CYCLES, walk_after);
        stop_generator();
        progress($sformatf("bank %0d saturated: %0d slot started, %0d flows swept in %0d walk cycles", bank,
                           slots_after - slots_before, swept_after - swept_before, walk_after - walk_before));

        // The sweeper port goes ahead of the bank queue, and the walk must end inside the tick.
        if (slots_after - slots_before != 1 || swept_after - swept_before != 16 * BANKS) begin
          fail($sformatf("with bank %0d saturated, %0d slots started and %0d flows swept in a tick, expected 1 and %0d",
                         bank, slots_after - slots_before, swept_after - swept_before, 16 * BANKS));
        end
        slots_before = slots_after;
        swept_before = swept_after;
        walk_before = walk_after;
      end
      wait_updates_sent();
      time_abs += 201 << 9;
      drain(30000);
      check_counters();
    endtask

    // ---------------------------------------------------------------------------
    // test: wheel wrap, late sweeper, bank 0 chain and handle reuse into one slot

    static task test_wheel();
      int chain[$];
      bit [31:0] swept_a;
      bit [31:0] swept_b;
      bit [31:0] slots_a;
      bit [31:0] slots_b;
      bit [31:0] walk_a;
      bit [31:0] walk_b;
      longint unsigned base;
      int handle;

      // late sweeper across the 32-bit time wrap
      begin_phase("late sweeper");
      configure(4, 255);
      set_profile(1, 24 << 4, 24 << 4, NEVER);
      set_profile(2, 3 << 4, 3 << 4, NEVER);
      sweep_on();
      progress($sformatf("time starts at %h", time_abs[31:0]));
      time_step = 0;
      for (int i = 0; i < 96; i++) begin
        chain.push_back(handle_of(i % BANKS, i / BANKS));
        send_new_flow(chain[i], 1, random_length(), FLAG_SYN);
      end
      wait_updates_sent();
      time_step = 1;
      wait_cycles(100);
      foreach (chain[i]) begin
        send_update(chain[i], random_length(), FLAG_ACK);
      end
      overdue_grace = 40 << 4;
      for (int i = 0; i < 700; i++) begin
        handle = handle_of(i % BANKS, 40 + (i % 180));
        if (!model.flows[handle].active) begin
          send_new_flow(handle, 2, random_length(), FLAG_SYN);
        end else begin
          send_update(handle, random_length(), random_plain_flags());
        end
        wait_cycles(6);
      end
      drain(20000);
      progress($sformatf("time now %h after the wrap", time_abs[31:0]));
      check_counters();

      // a 64-flow chain in bank 0, every flow reinserted in the next slot
      begin_phase("bank 0 chain");
      overdue_grace = 0;
      configure(9, 1);
      set_profile(0, 200 << 9, 200 << 9, NEVER);
      settle_sweeper();
      chain.delete();
      time_step = 0;
      for (int row = 0; row < 64; row++) begin
        chain.push_back(handle_of(0, row));
        send_new_flow(handle_of(0, row), 0, random_length(), FLAG_SYN);
      end
      wait_updates_sent();
      time_step = 1;
      base = ((time_abs >> 9) + 3) << 9;
      wait_time(base + 330);
      reg_read(REG_SLOTS_STARTED, slots_a);
      reg_read(REG_FLOWS_SWEPT, swept_a);
      reg_read(REG_WALK_CYCLES, walk_a);
      wait_time(base + (8 << 9) + 330);
      reg_read(REG_SLOTS_STARTED, slots_b);
      reg_read(REG_FLOWS_SWEPT, swept_b);
      reg_read(REG_WALK_CYCLES, walk_b);
      progress($sformatf("bank 0 chain: %0d slots, %0d flows swept, %0d walk cycles", slots_b - slots_a,
                         swept_b - swept_a, walk_b - walk_a));
      if (slots_b - slots_a != 8) begin
        fail($sformatf("%0d slot starts in eight ticks", slots_b - slots_a));
      end
      if (swept_b - swept_a != 64 * (slots_b - slots_a)) begin
        fail($sformatf("%0d flows swept over %0d slots, expected the whole 64-flow chain in every slot",
                       swept_b - swept_a, slots_b - slots_a));
      end
      $display("FIGURE bank0_sweep_rate_pct %0.2f", rate_pct(2 * (swept_b - swept_a), walk_b - walk_a));
      time_abs += 201 << 9;
      drain(20000);
      check_counters();

      // one handle reused into the same slot a wheel turn later
      begin_phase("same slot");
      configure(4, 255);
      set_profile(3, 3 << 4, 3 << 4, NEVER);
      settle_sweeper();
      for (int turn = 0; turn < 2; turn++) begin
        handle = 1234 + turn;
        base = ((time_abs >> 4) + 2) << 4;
        wait_time(base);
        time_step = 0;
        push_update(new_flow_word(handle, 3, 500, base[31:0], FLAG_SYN), 0);
        wait_updates_sent();
        time_step = 1;
        while (model.flows[handle].active || model.pending.size() > 0) begin
          wait_cycles(4);
        end
        wait_time(base + (256 << 4));
        time_step = 0;
        push_update(new_flow_word(handle, 3, 600, time_abs[31:0], FLAG_SYN), 0);
        wait_updates_sent();
        time_step = 1;
        drain(4000);
        progress($sformatf("handle %0d reused into its old slot and exported once", handle));
      end
      check_counters();

      // new flows each cycle after a core reset, two profiles an even number of slots apart
      begin_phase("after reset");
      core_reset_pulse(0.4, 6);
      wait_core_up();
      configure(4, 255);
      set_profile(1, 2 << 4, 2 << 4, NEVER);
      set_profile(2, 4 << 4, 4 << 4, NEVER);
      sweep_on();
      for (int i = 0; i < 128; i++) begin
        send_new_flow(handle_of(i % BANKS, i / BANKS), 1 + i % 2, random_length(), FLAG_SYN);
      end
      overdue_grace = 24 << 4;
      drain(6000);
      check_counters();

      // a burst of new flows in one bank while insertions back up
      begin_phase("one-bank burst");
      for (int row = 0; row < 96; row++) begin
        send_new_flow(handle_of(3, row), 1 + row % 2, random_length(), FLAG_SYN);
        if (row % 4 == 0) begin
          send_new_flow(handle_of(row % BANKS, 200 + row / 4), 2, random_length(), FLAG_SYN);
        end
      end
      drain(6000);
      check_counters();
    endtask

    // ---------------------------------------------------------------------------
    // test: profiles, FIN and RST

    static task expect_release_window(int handle, longint unsigned start, int first_tick, int last_tick,
                                      int reason);
      longint unsigned tick;
      tick = tick_units();
      if (model.flows[handle].active) begin
        fail($sformatf("handle %0d not released", handle));
        return;
      end
      if (release_time[handle] < start + first_tick * tick ||
          release_time[handle] >= start + (last_tick + 1) * tick) begin
        fail($sformatf("handle %0d released at tick %0.2f, expected within ticks %0d to %0d", handle,
                       real'(release_time[handle] - start) / real'(tick), first_tick, last_tick));
      end else begin
        progress($sformatf("handle %0d released at tick %0.2f", handle,
                           real'(release_time[handle] - start) / real'(tick)));
      end
      if (reason >= 0 && release_reason_seen[handle] != reason) begin
        fail($sformatf("handle %0d exported with reason %0d, expected %0d", handle, release_reason_seen[handle],
                       reason));
      end
    endtask

    static task test_profiles();
      longint unsigned start;
      longint unsigned tick;
      int fin_flow;
      int rst_flow;
      int idle_flow;
      int active_flow;
      int ahead_flow;
      int ahead_update_flow;
      int fin_new_flow;

      configure(6, 255);
      tick = 64;
      set_profile(0, 4 << 6, 2 << 6, 6 << 6);
      set_profile(1, 9 << 6, 3 << 6, 12 << 6);
      set_profile(7, 2 << 6, 1 << 6, 3 << 6);
      set_profile(2, 60 << 6, 1 << 6, 1000 << 6);
      set_profile(3, 5 << 6, 5 << 6, 1000 << 6);
      set_profile(4, 60 << 6, 60 << 6, 10 << 6);
      set_profile(5, 3 << 6, 2 << 6, 8 << 6);
      set_profile(6, 7 << 6, 1 << 6, 20 << 6);
      sweep_on();
      overdue_grace = 3 << 6;

      // flows started together at a tick boundary
      begin_phase("timeouts");
      fin_flow = handle_of(1, 10);
      rst_flow = handle_of(2, 10);
      idle_flow = handle_of(3, 10);
      active_flow = handle_of(4, 10);
      ahead_flow = handle_of(5, 10);
      ahead_update_flow = handle_of(6, 10);
      fin_new_flow = handle_of(7, 10);
      start = ((time_abs >> 6) + 2) << 6;
      wait_time(start - 1);
      send_new_flow(fin_flow, 2, 100, FLAG_SYN);
      send_new_flow(rst_flow, 2, 100, FLAG_SYN);
      send_new_flow(idle_flow, 3, 100, FLAG_SYN);
      send_new_flow(active_flow, 4, 100, FLAG_SYN);
      send_new_flow(fin_new_flow, 2, 100, FLAG_SYN | FLAG_FIN);
      push_update(new_flow_word(ahead_flow, 3, 100, time_abs[31:0] + 32'd1 + 32'd8, FLAG_SYN), 0);
      send_new_flow(ahead_update_flow, 6, 100, FLAG_SYN);
      wait_updates_sent();

      // one update a tick, FIN and RST at tick 5
      for (int t = 1; t <= 12; t++) begin

        // Stamp this one ahead of time so that it is swept while its last seen is in the future.
        if (t <= 4 && model.flows[ahead_update_flow].active) begin
          wait_time(start + t * tick - 6);
          push_update(update_word(ahead_update_flow, 50, start[31:0] + 32'(t * tick + 12), FLAG_ACK), 0);
        end
        wait_time(start + t * tick + 8);
        if (t <= 5 && model.flows[fin_flow].active) begin
          send_update(fin_flow, 200, t == 5 ? (FLAG_FIN | FLAG_ACK) : FLAG_ACK);
        end
        if (t <= 5 && model.flows[rst_flow].active) begin
          send_update(rst_flow, 200, t == 5 ? FLAG_RST : FLAG_ACK);
        end
        if (model.flows[active_flow].active) begin
          send_update(active_flow, 300, FLAG_ACK);
        end
      end
      wait_time(start + 16 * tick);
      drain(3000);

      // expected windows
      expect_release_window(fin_flow, start, 6, 7, REASON_FIN_IDLE);
      expect_release_window(rst_flow, start, 6, 7, REASON_FIN_IDLE);
      expect_release_window(fin_new_flow, start, 1, 2, REASON_FIN_IDLE);
      expect_release_window(idle_flow, start, 5, 6, REASON_IDLE);
      expect_release_window(active_flow, start, 10, 11, REASON_ACTIVE);
      expect_release_window(ahead_flow, start, 5, 6, REASON_IDLE);
      expect_release_window(ahead_update_flow, start, 11, 12, REASON_IDLE);

      // random traffic over all profiles
      begin_phase("random");
      for (int i = 0; i < 400; i++) begin
        int handle;
        handle = handle_of($urandom_range(7), 20 + $urandom_range(40));
        if (!model.flows[handle].active) begin
          send_new_flow(handle, $urandom_range(7), random_length(),
                        $urandom_range(7) == 0 ? (FLAG_SYN | FLAG_FIN) : FLAG_SYN);
        end else begin
          case ($urandom_range(9))
            0: send_update(handle, random_length(), FLAG_FIN | FLAG_ACK);
            1: send_update(handle, random_length(), FLAG_RST);
            default: send_update(handle, random_length(), random_plain_flags());
          endcase
        end
        wait_cycles($urandom_range(12));
      end
      time_step = 2;
      drain(30000);
      check_counters();
    endtask

    // ---------------------------------------------------------------------------
    // test: count limit

    static task test_count_limit();
      int handle;
      longint unsigned updates;
      longint unsigned start_cycle;

      configure(10, 2);
      set_profile(5, NEVER, NEVER, NEVER);
      sweep_on();

      // one flow merged up to the packet mark
      begin_phase("merge to the limit");
      handle = handle_of(6, 77);
      updates = (64'd1 << PACKET_LIMIT_BIT) - 1;
      progress($sformatf("sending %0d back-to-back updates of 65535 bytes to handle %0d", updates, handle));
      send_new_flow(handle, 5, 65535, FLAG_SYN);
      wait_updates_sent();
      generator_word = update_word(handle, 65535, time_abs[31:0], FLAG_ACK);
      generator_fixed = 1;
      generator_handles.push_back(handle);
      generator_remaining = updates;
      start_cycle = cycle;
      start_measure();
      while (generator_remaining > 0 || holding_update) begin
        wait_cycles(1000);
        if (cycle % 1000000 < 1000) begin
          progress($sformatf("%0d packets", model.flows[handle].record.packets));
        end
      end
      measure_updates = 0;
      stop_generator();
      progress($sformatf("limit reached after %0d cycles, %0d of %0d cycles accepted", cycle - start_cycle,
                         measure_accepted, measure_valid_cycles));
      if (!model.flows[handle].record.count_limit) begin
        fail("model did not reach the count limit");
      end

      // export at the next visit
      begin_phase("export");
      drain(5 * 1024);
      if (release_reason_seen[handle] != REASON_COUNT_LIMIT) begin
        fail($sformatf("handle %0d exported with reason %0d, expected the count limit", handle,
                       release_reason_seen[handle]));
      end
      check_counters();
    endtask

    // ---------------------------------------------------------------------------
    // test: core reset alone

    static task core_traffic_setup();
      configure(5, 255);
      set_profile(0, 3 << 5, 1 << 5, NEVER);
      set_profile(1, 6 << 5, 2 << 5, 9 << 5);
      set_profile(7, 32'h1234_5678, NEVER, NEVER);
      sweep_on();
      ready_mode[0] = READY_MIXED;
      ready_mode[1] = READY_MIXED;
    endtask

    static task feed_random_traffic(int count);
      int handle;
      for (int i = 0; i < count; i++) begin
        handle = handle_of($urandom_range(7), $urandom_range(63));
        if (!model.flows[handle].active) begin
          send_new_flow(handle, $urandom_range(1), random_length(), FLAG_SYN);
        end else begin
          send_update(handle, random_length(), $urandom_range(7) == 0 ? FLAG_FIN : random_plain_flags());
        end
      end
    endtask

    // Check what follows a core reset, with an update and a register access in its first cycle
    static task after_core_reset(int first_handle, bit [31:0] profile7_written);
      bit [31:0] data;
      bit error_response;
      bit aborted;

      // Follow the reset level that the sequence sets, never the pin itself, because Verilator
      // loses a pin edge for the DUT when a process starts waiting on that pin in the same step.
      wait (rst_core_n_drive === 1'b0);
      holding_update = 1;
      held_word = new_flow_word(first_handle, 0, 321, time_abs[31:0], FLAG_SYN);
      update_queue.delete();
      update_stamp.delete();
      inject_queue.delete();
      @(posedge rst_core_n_drive);
      ahb_transfer(REG_PROFILE_BASE + 12'h70, 0, 3'd2, 0, data, error_response, aborted);
      if (!error_response) begin
        fail("core register read right after the core reset answered OKAY during initialization");
      end
      ahb_transfer(REG_ID, 0, 3'd2, 0, data, error_response, aborted);
      if (error_response || data != ID_VALUE) begin
        fail($sformatf("ID read during core initialization answered %0d with %h", error_response, data));
      end
      wait_core_up();
      if (!model.flows[first_handle].active) begin
        fail("update offered through the core reset was not taken in the first ready cycle");
      end
      reg_check(REG_STATUS);
      reg_write(REG_STATUS, 2);
      reg_check(REG_STATUS);
      reg_check(REG_CONTROL);
      reg_check(REG_TICK_SHIFT);
      reg_check(REG_REVISIT_LIMIT);
      reg_read_sized(REG_PROFILE_BASE + 12'h70, 3'd2, data);
      if (data != 0 && data != profile7_written) begin
        fail($sformatf("PROFILE_7_IDLE reads %h after a core reset, expected 0 or %h", data, profile7_written));
      end
      model.register_write(REG_PROFILE_BASE + 12'h70, data);
      check_counters();
      core_traffic_setup();
    endtask

    static task test_core_reset();
      bit [31:0] data;
      bit error_response;
      bit aborted;
      realtime response_time;
      realtime reset_time;

      core_traffic_setup();
      overdue_grace = 0;

      // reset offset into a cycle while updates stream
      begin_phase("reset during updates");
      feed_random_traffic(600);
      wait_cycles(300);
      fork
        core_reset_pulse(0.37, 5);
        after_core_reset(handle_of(3, 3), 0);
      join

      // reset between the two beats of a record
      begin_phase("reset between beats");
      feed_random_traffic(400);
      ready_mode[1] = READY_RANDOM;
      while (!(sampled_exp_tvalid && sampled_beat0_done)) begin
        @(posedge clk_core);
      end
      ready_mode[1] = READY_LOW;
      progress("record cut after beat 0");
      fork
        core_reset_pulse(0.05, 3);
        after_core_reset(handle_of(4, 4), 0);
      join

      // reset while a release is offered
      begin_phase("reset during release");
      feed_random_traffic(400);
      ready_mode[0] = READY_LOW;
      while (!sampled_rel_valid) begin
        @(posedge clk_core);
      end
      wait_cycles(5);
      fork
        core_reset_pulse(0.9, 12);
        after_core_reset(handle_of(5, 5), 0);
      join

      // reset again during initialization
      begin_phase("reset during initialization");
      feed_random_traffic(200);
      wait_cycles(300);
      core_reset_pulse(0.2, 4);
      wait_cycles(100);
      fork
        core_reset_pulse(0.6, 4);
        after_core_reset(handle_of(6, 6), 0);
      join

      // reset during register writes and reads
      begin_phase("reset during register access");
      feed_random_traffic(300);
      for (int k = 0; k < 10; k++) begin
        fork
          begin
            ahb_transfer(REG_PROFILE_BASE + 12'h70, k % 2, 3'd2, 32'h0BAD_0000 + k, data, error_response, aborted);
            response_time = $realtime + 1.25;
          end
          begin
            repeat (2 + 2 * k) @(posedge clk_core);
            #0.3;
            rst_core_n_drive = 0;
            reset_time = $realtime;
          end
        join

        // Allow three fabric cycles for the reset status to reach the slave.
        if (reset_time < response_time - 7.5 && !error_response) begin
          fail($sformatf("%s in flight when the core reset fell answered OKAY", k % 2 ? "write" : "read"));
        end
        if (k % 2 == 0 && !error_response && data != 32'h1234_5678) begin
          fail($sformatf("read cut by a core reset answered OKAY with %h", data));
        end
        wait_cycles(4);
        fork
          begin
            #0.3;
            rst_core_n_drive = 1;
          end
          after_core_reset(handle_of(k % BANKS, 7 + k), 0);
        join
      end

      // final traffic and drain
      begin_phase("drain");
      feed_random_traffic(400);
      ready_mode[0] = READY_HIGH;
      ready_mode[1] = READY_HIGH;
      drain(30000);
      check_counters();
    endtask

    // ---------------------------------------------------------------------------
    // test: fabric reset alone

    static task fabric_reset_pulse(real offset_ns, int low_cycles);
      @(posedge clk_fabric);
      #(offset_ns);
      rst_fabric_n_drive = 0;
      repeat (low_cycles) @(posedge clk_fabric);
      #(offset_ns);
      rst_fabric_n_drive = 1;
    endtask

    static task test_fabric_reset();
      bit [31:0] data;
      bit [31:0] previous;
      bit [31:0] written;
      bit error_response;
      bit aborted;
      longint unsigned exports_before;

      core_traffic_setup();
      overdue_grace = 24 << 5;
      ready_mode[0] = READY_HIGH;
      ready_mode[1] = READY_HIGH;

      // reset alone while the core keeps working
      begin_phase("idle bus");
      feed_random_traffic(800);
      wait_cycles(300);
      exports_before = exports_total;
      fabric_reset_pulse(0.4, 6);
      reg_check(REG_ID);
      reg_check(REG_PROFILE_BASE + 12'h70);
      wait_cycles(400);
      if (exports_total == exports_before) begin
        fail("no records exported around a fabric reset");
      end

      // reset at several points of a write to a core register
      begin_phase("reset during write");
      previous = 32'h1234_5678;
      for (int k = 0; k < 12; k++) begin
        written = 32'hA000_0000 + k;
        fork
          ahb_transfer(REG_PROFILE_BASE + 12'h70, 1, 3'd2, written, data, error_response, aborted);
          begin
            repeat (1 + k / 2) @(negedge clk_fabric);
            if (k % 2 == 1) begin
              @(posedge clk_fabric);
            end
            #0.2;
            rst_fabric_n_drive = 0;
            repeat (3) @(posedge clk_fabric);
            #0.3;
            rst_fabric_n_drive = 1;
          end
        join
        wait_cycles(20);
        ahb_transfer(REG_PROFILE_BASE + 12'h70, 0, 3'd2, 0, data, error_response, aborted);
        if (error_response) begin
          fail("read after a fabric reset answered ERROR");
        end
        if (data !== previous && data !== written) begin
          fail($sformatf("write of %h cut by a fabric reset left %h (previous %h)", written, data, previous));
        end
        model.register_write(REG_PROFILE_BASE + 12'h70, data);
        previous = data;
      end

      // reset at several points of a read
      begin_phase("reset during read");
      for (int k = 0; k < 8; k++) begin
        fork
          ahb_transfer(REG_REVISIT_LIMIT, 0, 3'd2, 0, data, error_response, aborted);
          begin
            repeat (1 + k) @(negedge clk_fabric);
            #0.4;
            rst_fabric_n_drive = 0;
            repeat (2) @(posedge clk_fabric);
            #0.1;
            rst_fabric_n_drive = 1;
          end
        join
        if (!aborted && !error_response && data != model.revisit_limit) begin
          fail($sformatf("read cut by a fabric reset answered OKAY with %h", data));
        end
        wait_cycles(20);
        reg_check(REG_REVISIT_LIMIT);
      end

      // a write waiting at the port as the reset ends
      begin_phase("access right after reset");
      for (int k = 0; k < 3; k++) begin
        written = 100 + k;
        fork
          fabric_reset_pulse(0.3 + 0.4 * k, 4);
          begin
            @(posedge rst_fabric_n_drive);
            ahb_transfer(REG_REVISIT_LIMIT, 1, 3'd2, written, data, error_response, aborted);
            if (aborted || error_response) begin
              fail("write in the first cycle after the fabric reset was not completed with OKAY");
            end else begin
              model.register_write(REG_REVISIT_LIMIT, written);
            end
          end
        join
        reg_check(REG_REVISIT_LIMIT);
      end

      // the core traffic saw none of it
      begin_phase("drain");
      drain(30000);
      check_counters();
    endtask

    // ---------------------------------------------------------------------------
    // test: register map and errors

    static task test_registers();
      bit [31:0] data;
      bit [11:0] unmapped[$];
      bit error_response;
      bit aborted;

      // reset values
      begin_phase("reset values");
      reg_check(REG_ID);
      reg_check(REG_CONTROL);
      reg_check(REG_TICK_SHIFT);
      reg_check(REG_REVISIT_LIMIT);
      reg_check(REG_STATUS);
      for (int p = 0; p < PROFILES; p++) begin
        for (int w = 0; w < 4; w++) begin
          reg_check(REG_PROFILE_BASE + 12'(16 * p + 4 * w));
        end
      end
      check_counters();

      // read and write with field masks
      begin_phase("read and write");
      for (int i = 0; i < 4; i++) begin
        data = (i == 0) ? 32'hFFFF_FFFF : $urandom;
        reg_write(REG_TICK_SHIFT, data);
        reg_check(REG_TICK_SHIFT);
        reg_write(REG_REVISIT_LIMIT, data);
        reg_check(REG_REVISIT_LIMIT);
        reg_write(REG_CONTROL, data & 32'hFFFF_FFFE);
        reg_check(REG_CONTROL);
        for (int p = 0; p < PROFILES; p++) begin
          for (int w = 0; w < 4; w++) begin
            reg_write(REG_PROFILE_BASE + 12'(16 * p + 4 * w), $urandom);
          end
        end
        for (int p = 0; p < PROFILES; p++) begin
          for (int w = 0; w < 4; w++) begin
            reg_check(REG_PROFILE_BASE + 12'(16 * p + 4 * w));
          end
        end
      end

      // read-only registers ignore writes
      begin_phase("read-only");
      reg_write(REG_ID, 32'h0);
      reg_check(REG_ID);
      for (int i = 0; i <= 10; i++) begin
        reg_write(REG_UPDATES_ACCEPTED + 12'(4 * i), 32'hFFFF_FFFF);
      end
      check_counters();

      // sticky status bit
      begin_phase("status");
      reg_write(REG_STATUS, 32'hFFFF_FFFD);
      reg_check(REG_STATUS);
      reg_write(REG_STATUS, 2);
      reg_check(REG_STATUS);
      reg_write(REG_STATUS, 2);
      reg_check(REG_STATUS);

      // unmapped addresses and wrong sizes answer ERROR and change nothing
      begin_phase("errors");
      unmapped = '{12'h014, 12'h018, 12'h01C, 12'h04C, 12'h050, 12'h0FC, 12'h180, 12'h184, 12'h400, 12'h7FC,
                   12'h800, 12'hFFC, 12'h001, 12'h00A, 12'h103, 12'h03F};
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hFFFF_FFFF);
        reg_check(unmapped[i]);
      end
      for (int size = 0; size < 8; size++) begin
        if (size != 2) begin
          reg_write_sized(REG_TICK_SHIFT, size[2:0], 32'h0000_0003);
          reg_read_sized(REG_TICK_SHIFT, size[2:0], data);
          reg_write_sized(REG_ID, size[2:0], 32'h0000_0003);
          reg_write_sized(REG_PROFILE_BASE, size[2:0], 32'h0000_0003);
        end
      end
      reg_check(REG_TICK_SHIFT);
      reg_check(REG_PROFILE_BASE);

      // IDLE and BUSY transfers have no effect
      begin_phase("idle and busy");
      for (int kind = 0; kind < 2; kind++) begin
        ahb_no_transfer(kind[1:0], REG_TICK_SHIFT, 32'h1F);
      end
      reg_check(REG_TICK_SHIFT);

      // core registers during core reset and initialization
      begin_phase("core reset");
      reg_write(REG_TICK_SHIFT, 7);
      rst_core_n_drive = 0;
      wait_cycles(6);
      ahb_transfer(REG_TICK_SHIFT, 0, 3'd2, 0, data, error_response, aborted);
      if (!error_response) begin
        fail("core register read during core reset answered OKAY");
      end
      ahb_transfer(REG_TICK_SHIFT, 1, 3'd2, 9, data, error_response, aborted);
      if (!error_response) begin
        fail("core register write during core reset answered OKAY");
      end
      ahb_transfer(REG_ID, 0, 3'd2, 0, data, error_response, aborted);
      if (error_response || data != ID_VALUE) begin
        fail("ID read during core reset failed");
      end
      ahb_transfer(REG_STATUS, 0, 3'd2, 0, data, error_response, aborted);
      if (!error_response) begin
        fail("STATUS read during core reset answered OKAY");
      end
      ahb_transfer(REG_STATUS, 1, 3'd2, 2, data, error_response, aborted);
      if (!error_response) begin
        fail("STATUS write during core reset answered OKAY");
      end
      #0.45;
      rst_core_n_drive = 1;
      wait_cycles(40);
      ahb_transfer(REG_PROFILE_BASE + 12'h08, 1, 3'd2, 5, data, error_response, aborted);
      if (!error_response) begin
        fail("core register write during initialization answered OKAY");
      end
      ahb_transfer(REG_COUNT_LIMIT_EXPORTS, 0, 3'd2, 0, data, error_response, aborted);
      if (!error_response) begin
        fail("counter read during initialization answered OKAY");
      end
      wait_core_up();
      reg_check(REG_TICK_SHIFT);
      reg_check(REG_PROFILE_BASE + 12'h08);
      reg_check(REG_STATUS);

      // counters with a little traffic
      begin_phase("counters");
      configure(5, 255);
      set_profile(0, 2 << 5, 1 << 5, NEVER);
      for (int i = 0; i < 16; i++) begin
        send_new_flow(handle_of(i % BANKS, i), 0, random_length(), FLAG_SYN);
        send_update(handle_of(i % BANKS, i), random_length(), FLAG_ACK);
        send_update(handle_of(i % BANKS, 100 + i), random_length(), FLAG_ACK);
        send_new_flow(handle_of(i % BANKS, i), 0, random_length(), FLAG_SYN);
      end
      wait_updates_sent();
      wait_cycles(20);
      check_counters();
      sweep_on();
      drain(5000);
      check_counters();
    endtask

  endclass

  // ---------------------------------------------------------------------------
  // per-cycle driver and monitor of the core-side ports

  function automatic bit next_ready(int port);
    if (ready_mode[port] == READY_MIXED) begin
      if (segment_left[port] == 0) begin
        segment_mode[port] = $urandom_range(3);
        case (segment_mode[port])
          READY_HIGH: segment_left[port] = 50 + $urandom_range(250);
          READY_LOW: segment_left[port] = 5 + $urandom_range(60);
          default: segment_left[port] = 20 + $urandom_range(180);
        endcase
      end
      segment_left[port]--;
    end else begin
      segment_mode[port] = ready_mode[port];
    end
    case (segment_mode[port])
      READY_HIGH: ready_value[port] = 1;
      READY_LOW: ready_value[port] = 0;
      READY_TOGGLE: ready_value[port] = ~ready_value[port];
      default: ready_value[port] = $urandom_range(1);
    endcase
    return ready_value[port];
  endfunction

  function automatic bit generate_update(output bit [UPD_WIDTH-1:0] word);
    int handle;
    int length;
    if (generator_handles.size() == 0 || generator_remaining == 0) begin
      return 0;
    end
    if (generator_remaining > 0) begin
      generator_remaining--;
    end
    if (generator_fixed) begin
      word = generator_word;
      return 1;
    end
    handle = generator_handles[generator_index];
    generator_index = (generator_index + 1) % generator_handles.size();
    length = generator_length_min + $urandom_range(generator_length_max - generator_length_min);
    word = bench::update_word(handle, length, time_abs[31:0],
                              generator_flags[$urandom_range(generator_flags.size() - 1)]);
    return 1;
  endfunction

  function automatic void pick_update(bit releasing);
    bit [UPD_WIDTH-1:0] word;
    bit stamp;

    // same-cycle and pre-release updates on the offered handle
    if (sampled_rel_valid && core_up) begin
      if ((releasing && hazard_same_cycle) ||
          (!releasing && hazard_before_percent > 0 && $urandom_range(99) < hazard_before_percent)) begin
        held_word = bench::update_word(rel_handle, bench::random_length(), time_abs[31:0],
                                       bench::random_plain_flags());
        if (releasing && $urandom_range(99) < hazard_new_flow_percent) begin
          held_word = bench::new_flow_word(rel_handle, reuse_profile, bench::random_length(), time_abs[31:0],
                                           FLAG_SYN);
        end
        holding_update = 1;
        return;
      end
    end
    if (inject_queue.size() > 0) begin
      held_word = inject_queue.pop_front();
      held_word[UPD_TIMESTAMP_LSB +: 32] = time_abs[31:0];
      holding_update = 1;
      return;
    end
    if (valid_percent < 100 && $urandom_range(99) >= valid_percent) begin
      return;
    end
    if (update_queue.size() > 0) begin
      word = update_queue.pop_front();
      stamp = update_stamp.pop_front();
      if (stamp) begin
        word[UPD_TIMESTAMP_LSB +: 32] = time_abs[31:0];
      end
      held_word = word;
      holding_update = 1;
      return;
    end
    if (generate_update(word)) begin
      held_word = word;
      holding_update = 1;
    end
  endfunction

  function automatic void check_reset_outputs();
    if (rst_core_n !== 1'b1) begin

      // Judge the outputs at power-up only once the reset has had a few edges to act.
      if ((first_reset_seen || core_reset_edges >= 3) &&
          (upd_ready !== 1'b0 || rel_valid !== 1'b0 || exp_tvalid !== 1'b0)) begin
        bench::fail($sformatf("handshake output high during core reset at cycle %0d (upd_ready %b, rel_valid %b, exp_tvalid %b)",
                              cycle, upd_ready, rel_valid, exp_tvalid));
      end
      if (!core_in_reset) begin
        model.core_reset();
        if (first_reset_seen) begin
          bench::progress("core reset asserted");
        end
      end
      if (core_reset_edges >= 3) begin
        first_reset_seen = 1;
      end
      core_in_reset = 1;
      core_up = 0;
      init_reported = 0;
      last_rel_valid = 0;
      last_exp_valid = 0;
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 0;
      core_release_cycle = cycle;
    end
    if (!core_up && first_reset_seen) begin
      if (cycle - core_release_cycle < INIT_CYCLES &&
          (upd_ready !== 1'b0 || rel_valid !== 1'b0 || exp_tvalid !== 1'b0)) begin
        bench::fail($sformatf("handshake output high %0d cycles after core reset ended, during initialization",
                              cycle - core_release_cycle));
      end
      if (upd_ready === 1'b1) begin
        core_up = 1;
        core_up_cycle = cycle;
        bench::progress($sformatf("core ready %0d cycles after reset", cycle - core_release_cycle));
      end else if (cycle - core_release_cycle > INIT_CYCLES + 200 && !init_reported) begin
        init_reported = 1;
        bench::fail("upd_ready still low 456 cycles after core reset ended");
      end
    end
  endfunction

  function automatic void check_stability();
    if (!first_reset_seen || rst_core_n !== 1'b1) begin
      return;
    end
    if ($isunknown({upd_ready, rel_valid, exp_tvalid})) begin
      bench::fail($sformatf("handshake output unknown at cycle %0d (upd_ready %b, rel_valid %b, exp_tvalid %b)",
                            cycle, upd_ready, rel_valid, exp_tvalid));
    end
    if (rel_valid === 1'b1 && $isunknown(rel_handle)) begin
      bench::fail($sformatf("rel_handle unknown while rel_valid at cycle %0d", cycle));
    end
    if (exp_tvalid === 1'b1 && $isunknown({exp_tdata, exp_tlast})) begin
      bench::fail($sformatf("export beat unknown while exp_tvalid at cycle %0d", cycle));
    end
    if (last_rel_valid && !last_rel_xfer && (rel_valid !== 1'b1 || rel_handle !== last_rel_handle)) begin
      bench::fail($sformatf("release of handle %0d withdrawn or changed without a handshake at cycle %0d",
                            last_rel_handle, cycle));
    end
    if (last_exp_valid && !last_exp_xfer &&
        (exp_tvalid !== 1'b1 || exp_tdata !== last_exp_data || exp_tlast !== last_exp_last)) begin
      bench::fail($sformatf("export beat withdrawn or changed without a handshake at cycle %0d", cycle));
    end
  endfunction

  function automatic void core_step();
    bit upd_xfer;
    bit rel_xfer;
    bit exp_xfer;
    bit next_rel_ready;
    bit next_exp_tready;
    int handle;

    cycle++;
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL watchdog: cycle %0d reached in phase '%s' of test %s", cycle, phase, test_name);
      $finish;
    end

    // advance time
    time_abs += time_step;
    time_history[cycle % 16] = time_abs;

    // check reset behaviour and stability
    check_reset_outputs();
    check_stability();
    sampled_rel_valid = (rel_valid === 1'b1) && core_up;
    sampled_exp_tvalid = (exp_tvalid === 1'b1) && core_up;

    // choose the inputs for the next edge
    next_rel_ready = next_ready(0);
    next_exp_tready = next_ready(1);
    if (!holding_update) begin
      pick_update(sampled_rel_valid && next_rel_ready);
    end

    // handshakes at the next edge
    upd_xfer = holding_update && (upd_ready === 1'b1) && (rst_core_n === 1'b1);
    rel_xfer = sampled_rel_valid && next_rel_ready && (rst_core_n === 1'b1);
    exp_xfer = sampled_exp_tvalid && next_exp_tready && (rst_core_n === 1'b1);

    // rate figures
    if (measure_updates) begin
      if (holding_update) begin
        measure_valid_cycles++;
      end
      if (upd_xfer) begin
        measure_accepted++;
      end
      if (holding_update && !upd_xfer) begin
        low_run++;
        if (low_run > low_run_longest) begin
          low_run_longest = low_run;
        end
      end else begin
        low_run = 0;
      end
    end

    // feed the model in port order
    if (upd_xfer) begin
      model.accept_update(held_word, cycle, time_abs);
    end
    if (exp_xfer) begin
      sampled_beat0_done = !exp_tlast;
      if (exp_tlast === 1'b1) begin
        exports_total++;
        release_reason_seen[exp_tdata[HANDLE_WIDTH-1:0]] = int'(exp_tdata[BEAT1_REASON_LSB +: 2]);
      end
      model.export_beat(exp_tdata, exp_tlast, cycle, time_history[(cycle - 2) % 16]);
    end
    if (rel_xfer) begin
      handle = int'(rel_handle);
      releases_total++;
      release_time[handle] = time_abs;
      model.release_handle(handle, cycle, time_abs[31:0], time_history[(cycle - 2) % 16]);
      if (model.pending.size() > EXPORT_ENTRIES) begin
        bench::fail($sformatf("%0d records released but not exported, more than the export queue holds",
                              model.pending.size()));
      end
      for (int i = 0; i < hazard_after; i++) begin
        inject_queue.push_back(bench::update_word(handle, bench::random_length(), 0, bench::random_plain_flags()));
      end
      if (reuse_remaining > 0) begin
        reuse_remaining--;
        reuse_done++;
        if (!reuse_same_cycle) begin
          inject_queue.push_back(bench::update_word(handle, bench::random_length(), 0, FLAG_ACK));
        end
        inject_queue.push_back(bench::new_flow_word(handle, reuse_profile, bench::random_length(), 0, FLAG_SYN));
        inject_queue.push_back(bench::update_word(handle, bench::random_length(), 0, FLAG_ACK));
      end
    end
    model.step(cycle, time_abs[31:0]);
    if (overdue_grace != 0 && core_up && cycle % 128 == 0) begin
      void'(model.overdue_flows(time_abs, overdue_grace + overdue_walk_cycles * time_step, 1));
    end
    if (model.errors > ERROR_LIMIT) begin
      $display("BENCH FAIL too many check failures (test %s, cycle %0d)", test_name, cycle);
      $finish;
    end

    // remember this cycle for the stability checks
    last_rel_valid = sampled_rel_valid;
    last_rel_xfer = rel_xfer;
    last_rel_handle = rel_handle;
    last_exp_valid = sampled_exp_tvalid;
    last_exp_xfer = exp_xfer;
    last_exp_data = exp_tdata;
    last_exp_last = exp_tlast;

    // drive
    upd_valid = holding_update;
    upd_data = held_word;
    rel_ready = next_rel_ready;
    exp_tready = next_exp_tready;
    time_now = time_abs[31:0];
    if (upd_xfer) begin
      holding_update = 0;
    end

    // wake the sequences
    if (cycle >= next_wake) begin
      next_wake = '1;
      -> wake_event;
    end
  endfunction

  always @(negedge clk_core) begin
    core_step();
  end

  // reset edge counts
  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
  end

  always @(posedge clk_fabric) begin
    if (rst_fabric_n === 1'b0) begin
      fabric_reset_edges++;
    end else begin
      fabric_reset_edges = 0;
    end
  end

  always @(negedge clk_fabric) begin
    if (fabric_reset_edges >= 2 && (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0)) begin
      bench::fail($sformatf("ahb_hreadyout %b and ahb_hresp %b while the fabric domain is in reset",
                            ahb_hreadyout, ahb_hresp));
    end
  end

  // Copy the reset levels onto the pins in a process of its own. A plain always block would be
  // taken as combinational logic and settled only once.
  initial begin
    forever begin
      @(rst_core_n_drive or rst_fabric_n_drive);
      rst_core_n = rst_core_n_drive;
      rst_fabric_n = rst_fabric_n_drive;
    end
  end

  // ---------------------------------------------------------------------------
  // register port

  // run every access from one process
  initial begin
    access_pending = 0;
    forever begin
      wait (access_pending);
      access_expected = bench::expect_error(access_address, access_size);
      ahb_bus_cycle(access_transfer, access_address, access_write, access_size, access_write_data,
                    access_read_data, access_error, access_aborted);
      if (access_checked) begin
        bench::check_access();
      end
      access_pending = 0;
    end
  end

  task automatic ahb_bus_cycle(input bit [1:0] transfer, input bit [11:0] address, input bit write,
                               input bit [2:0] size, input bit [31:0] write_data, output bit [31:0] read_data,
                               output bit error_response, output bit aborted);
    int waits;
    bit error_first;
    aborted = 0;
    error_response = 0;
    read_data = 0;

    // address phase, held until hready
    @(negedge clk_fabric);
    ahb_hsel = 1;
    ahb_htrans = transfer;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    waits = 0;
    while (transfer == 2'b10 && (ahb_hreadyout !== 1'b1 || rst_fabric_n !== 1'b1)) begin
      @(negedge clk_fabric);
      waits++;
      if (waits > 4000) begin
        $display("BENCH FAIL register port stuck in address phase at %0h", address);
        $finish;
      end
    end

    // data phase
    @(negedge clk_fabric);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;

    // IDLE and BUSY get a zero wait state OKAY
    if (transfer != 2'b10) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        bench::fail($sformatf("htrans %0d answered with hreadyout %b hresp %b", transfer, ahb_hreadyout,
                              ahb_hresp));
      end
      return;
    end
    error_first = 0;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      if (rst_fabric_n !== 1'b1) begin
        aborted = 1;
        return;
      end
      error_first = (ahb_hresp === 1'b1);
      @(negedge clk_fabric);
      waits++;
      if (waits > 4000) begin
        $display("BENCH FAIL register port stuck in data phase at %0h", address);
        $finish;
      end
    end
    if (rst_fabric_n !== 1'b1) begin
      aborted = 1;
      return;
    end
    read_data = ahb_hrdata;
    error_response = (ahb_hresp === 1'b1);
    if (address == REG_ID && size == 3'd2 && waits != 0) begin
      bench::fail($sformatf("ID access took %0d wait states", waits));
    end
    if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) begin
      bench::fail($sformatf("ahb_hresp unknown at the end of the access to %0h", address));
    end
    if (error_response && !error_first) begin
      bench::fail($sformatf("ERROR response to %0h without the first cycle with ahb_hreadyout low", address));
    end
    if (!write && !error_response && $isunknown(ahb_hrdata)) begin
      bench::fail($sformatf("read data of %0h unknown", address));
    end
  endtask

  // ---------------------------------------------------------------------------
  // main

  initial begin
    longint unsigned start_time;

    // idle inputs
    upd_valid = 0;
    upd_data = 0;
    rel_ready = 0;
    exp_tready = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 0;
    ahb_hwdata = 0;
    rst_core_n = 0;
    rst_fabric_n = 0;
    rst_core_n_drive = 0;
    rst_fabric_n_drive = 0;

    // bench defaults, all set here because gate-level runs start them random
    model = new();
    update_queue.delete();
    update_stamp.delete();
    inject_queue.delete();
    holding_update = 0;
    held_word = 0;
    generator_handles.delete();
    generator_index = 0;
    generator_fixed = 0;
    generator_word = 0;
    generator_length_min = 40;
    generator_length_max = 1500;
    generator_flags.delete();
    generator_flags.push_back(FLAG_ACK);
    for (int port = 0; port < 2; port++) begin
      segment_mode[port] = READY_HIGH;
      segment_left[port] = 0;
      ready_value[port] = 0;
    end
    hazard_before_percent = 0;
    hazard_same_cycle = 0;
    hazard_new_flow_percent = 0;
    hazard_after = 0;
    reuse_remaining = 0;
    reuse_done = 0;
    reuse_same_cycle = 0;
    reuse_profile = 0;
    core_in_reset = 0;
    core_up = 0;
    first_reset_seen = 0;
    init_reported = 0;
    core_release_cycle = 0;
    core_up_cycle = 0;
    last_rel_valid = 0;
    last_rel_xfer = 0;
    last_rel_handle = 0;
    last_exp_valid = 0;
    last_exp_xfer = 0;
    last_exp_data = 0;
    last_exp_last = 0;
    sampled_rel_valid = 0;
    sampled_exp_tvalid = 0;
    sampled_beat0_done = 0;
    measure_updates = 0;
    measure_valid_cycles = 0;
    measure_accepted = 0;
    low_run = 0;
    low_run_longest = 0;
    releases_total = 0;
    exports_total = 0;
    overdue_grace = 0;
    core_reset_edges = 0;
    fabric_reset_edges = 0;
    for (int i = 0; i < 16; i++) begin
      time_history[i] = 0;
    end
    cycle = 0;
    next_wake = '1;
    overdue_walk_cycles = 400;
    cycle_limit = 400000;
    time_step = 1;
    valid_percent = 100;
    generator_remaining = -1;
    ready_mode[0] = READY_HIGH;
    ready_mode[1] = READY_HIGH;
    bench::begin_phase("reset");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    start_time = 64'h0000_0000_1000_0000 + 64'(seed) * 64'h3_1337;
    if (test_name == "wheel") begin
      start_time = 64'h0000_0000_FFFF_F000;
    end
    time_abs = start_time;
    time_now = time_abs[31:0];
    $display("fex_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period_ns);

    if (test_name == "count_limit") begin
      cycle_limit = 20000000;
    end
    bench::power_up();
    bench::reg_check(REG_ID);
    bench::reg_check(REG_STATUS);

    case (test_name)
      "workload": bench::test_workload();
      "merges": bench::test_merges();
      "release": bench::test_release();
      "reuse": bench::test_reuse();
      "skewed": bench::test_skewed();
      "wheel": bench::test_wheel();
      "profiles": bench::test_profiles();
      "count_limit": bench::test_count_limit();
      "core_reset": bench::test_core_reset();
      "fabric_reset": bench::test_fabric_reset();
      "registers": bench::test_registers();
      default: begin
        $display("BENCH FAIL unknown test '%s'", test_name);
        $finish;
      end
    endcase

    // final state
    if (model.pending.size() != 0 || model.beat0_seen) begin
      bench::fail($sformatf("%0d records still expected on the stream at the end", model.pending.size()));
    end
    if (holding_update || update_queue.size() != 0) begin
      bench::fail("updates still queued at the end");
    end
    $display("FIGURE cycles %0d", cycle);
    $display("fex_tb: %0d releases, %0d records, reasons idle %0d fin %0d active %0d limit %0d",
             releases_total, exports_total, model.exports_by_reason[0], model.exports_by_reason[1],
             model.exports_by_reason[2], model.exports_by_reason[3]);
    if (model.errors != 0) begin
      $display("BENCH FAIL %0d check failures", model.errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
