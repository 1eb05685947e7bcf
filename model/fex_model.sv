// Flow export reference model

package fex_model_pkg;

  import fex_pkg::*;

  localparam int HANDLES = BANKS * ROWS;
  localparam longint unsigned PACKET_MASK = (64'd1 << PACKETS_WIDTH) - 1;
  localparam longint unsigned BYTE_MASK = (64'd1 << BYTES_WIDTH) - 1;

  // Counts are kept wider than their record fields, which hold the low bits.
  typedef struct {
    bit [127:0] key;
    longint unsigned bytes;
    longint unsigned packets;
    bit [31:0] first_seen;
    bit [31:0] last_seen;
    bit [2:0] profile;
    bit [7:0] flags;
    bit count_limit;
  } flow_record_t;

  typedef struct {
    bit active;
    flow_record_t record;
    bit [3:0] reasons_seen;
    int unsigned generation;
    longint unsigned limit_time;
  } flow_t;

  typedef struct {
    int handle;
    int unsigned generation;
    flow_record_t record;
    longint unsigned due_cycle;
  } evaluation_t;

  typedef struct {
    int handle;
    flow_record_t record;
    bit [3:0] reasons;
    longint unsigned release_cycle;
    longint unsigned time_low;
  } export_t;

  typedef enum int {ENTRY_NONE, ENTRY_UPDATE, ENTRY_NEW_FLOW, ENTRY_CLOSE} entry_kind_t;

  class fex_model;

    // configuration registers
    bit sweep_enable;
    bit [4:0] tick_shift;
    bit [7:0] revisit_limit;
    bit [31:0] idle_timeout[PROFILES];
    bit [31:0] fin_idle_timeout[PROFILES];
    bit [31:0] active_timeout[PROFILES];
    bit core_reset_seen;

    // flows and exports in flight
    flow_t flows[HANDLES];
    export_t pending[$];
    evaluation_t evaluations[$];
    bit beat0_seen;
    bit [255:0] beat0_data;
    longint unsigned beat0_time;

    // counters as the block should count them
    int unsigned updates_accepted;
    int unsigned updates_stale;
    int unsigned stale_behind_stale;
    int unsigned merge_bound;
    int unsigned new_flows;
    int unsigned new_flows_duplicate;
    int unsigned flows_released;
    int unsigned records_exported;
    int unsigned count_limit_exports;

    // last entry of each bank queue in acceptance order
    entry_kind_t last_kind[BANKS];
    int last_handle[BANKS];

    // A sweep can still read a record version this many cycles after a newer update was accepted,
    // because the update may wait in the ingress and bank queue, so superseded versions are judged that late.
    int unsigned evaluation_delay;

    // results
    int unsigned errors;
    int unsigned exports_by_reason[4];

    function new();
      evaluation_delay = 64;
      errors = 0;
      core_reset();
    endfunction

    function void fail(string message);
      errors++;
      $display("CHECK FAILED: %s", message);
    endfunction

    // Reset the core domain view
    function void core_reset();
      sweep_enable = 0;
      tick_shift = TICK_SHIFT_RESET;
      revisit_limit = REVISIT_LIMIT_RESET;
      for (int p = 0; p < PROFILES; p++) begin
        idle_timeout[p] = 0;
        fin_idle_timeout[p] = 0;
        active_timeout[p] = 0;
      end
      core_reset_seen = 1;
      for (int h = 0; h < HANDLES; h++) begin
        flows[h].active = 0;
        flows[h].reasons_seen = 0;
        flows[h].generation++;
      end
      pending.delete();
      evaluations.delete();
      beat0_seen = 0;
      updates_accepted = 0;
      updates_stale = 0;
      stale_behind_stale = 0;
      merge_bound = 0;
      new_flows = 0;
      new_flows_duplicate = 0;
      flows_released = 0;
      records_exported = 0;
      count_limit_exports = 0;
      for (int b = 0; b < BANKS; b++) begin
        last_kind[b] = ENTRY_NONE;
        last_handle[b] = -1;
      end
      for (int r = 0; r < 4; r++) begin
        exports_by_reason[r] = 0;
      end
    endfunction

    // Reasons that a sweep at time now could report for a record
    function bit [3:0] reasons_at(flow_record_t record, bit [31:0] now);
      bit [31:0] since_first;
      bit [31:0] since_last;
      bit [31:0] idle_limit;
      bit fin_or_rst;
      bit [3:0] reasons;
      reasons = 0;

      // Count limit outranks the timeouts.
      if (record.count_limit) begin
        reasons[REASON_COUNT_LIMIT] = 1;
        return reasons;
      end

      // An age with bit 31 set counts as zero.
      since_first = now - record.first_seen;
      if (since_first[31]) begin
        since_first = 0;
      end
      since_last = now - record.last_seen;
      if (since_last[31]) begin
        since_last = 0;
      end

      // Idle outranks active, but an earlier sweep may have seen active alone.
      if (since_first >= active_timeout[record.profile]) begin
        reasons[REASON_ACTIVE] = 1;
      end
      fin_or_rst = record.flags[TCP_FIN] | record.flags[TCP_RST];
      idle_limit = fin_or_rst ? fin_idle_timeout[record.profile] : idle_timeout[record.profile];
      if (since_last >= idle_limit) begin
        reasons[fin_or_rst ? REASON_FIN_IDLE : REASON_IDLE] = 1;
      end
      return reasons;
    endfunction

    // Evaluate superseded record versions once their delay has passed
    function void step(longint unsigned cycle, bit [31:0] now);
      while (evaluations.size() > 0 && evaluations[0].due_cycle <= cycle) begin
        evaluate(evaluations[0], now);
        void'(evaluations.pop_front());
      end
    endfunction

    function void evaluate(evaluation_t item, bit [31:0] now);
      if (flows[item.handle].active && flows[item.handle].generation == item.generation) begin
        flows[item.handle].reasons_seen |= reasons_at(item.record, now);
      end
    endfunction

    // Accept one update word
    function void accept_update(bit [UPD_WIDTH-1:0] word, longint unsigned cycle, longint unsigned now);
      int handle;
      int bank;
      bit [15:0] length;
      bit [31:0] timestamp;
      bit [7:0] flags;
      evaluation_t item;
      handle = int'(word[UPD_HANDLE_LSB +: HANDLE_WIDTH]);
      bank = handle % BANKS;
      length = word[UPD_LENGTH_LSB +: 16];
      timestamp = word[UPD_TIMESTAMP_LSB +: 32];
      flags = word[UPD_FLAGS_LSB +: 8];
      updates_accepted++;

      // new flow
      if (word[UPD_NEW_FLOW_BIT]) begin
        if (flows[handle].active) begin
          new_flows_duplicate++;
        end else begin
          new_flows++;
          flows[handle].active = 1;
          flows[handle].generation++;
          flows[handle].reasons_seen = 0;
          flows[handle].record.key = word[UPD_KEY_LSB +: 128];
          flows[handle].record.bytes = length;
          flows[handle].record.packets = 1;
          flows[handle].record.first_seen = timestamp;
          flows[handle].record.last_seen = timestamp;
          flows[handle].record.profile = word[UPD_PROFILE_LSB +: 3];
          flows[handle].record.flags = flags;
          flows[handle].record.count_limit = 0;
        end
        last_kind[bank] = ENTRY_NEW_FLOW;
        last_handle[bank] = handle;
        return;
      end

      // ordinary update
      if (last_kind[bank] == ENTRY_UPDATE && last_handle[bank] == handle) begin
        merge_bound++;
      end
      if (!flows[handle].active) begin
        updates_stale++;
        if (last_kind[bank] == ENTRY_UPDATE && last_handle[bank] == handle) begin
          stale_behind_stale++;
        end
        last_kind[bank] = ENTRY_UPDATE;
        last_handle[bank] = handle;
        return;
      end
      item.handle = handle;
      item.generation = flows[handle].generation;
      item.record = flows[handle].record;
      item.due_cycle = cycle + evaluation_delay;
      evaluations.push_back(item);
      flows[handle].record.bytes += length;
      flows[handle].record.packets += 1;
      flows[handle].record.last_seen = timestamp;
      flows[handle].record.flags |= flags;
      if (!flows[handle].record.count_limit &&
          (flows[handle].record.packets >= (64'd1 << PACKET_LIMIT_BIT) ||
           flows[handle].record.bytes >= (64'd1 << BYTE_LIMIT_BIT))) begin
        flows[handle].record.count_limit = 1;
        flows[handle].limit_time = now;
      end
      last_kind[bank] = ENTRY_UPDATE;
      last_handle[bank] = handle;
    endfunction

    // Release handshake in cycle T
    function void release_handle(int handle, longint unsigned cycle, bit [31:0] now,
                                 longint unsigned time_low);
      export_t item;
      flows_released++;
      if (!flows[handle].active) begin
        fail($sformatf("handle %0d released at cycle %0d but it holds no active flow", handle, cycle));
        return;
      end

      // flush evaluations of this flow
      foreach (evaluations[i]) begin
        if (evaluations[i].handle == handle) begin
          evaluate(evaluations[i], now);
        end
      end
      item.handle = handle;
      item.record = flows[handle].record;
      item.reasons = flows[handle].reasons_seen | reasons_at(flows[handle].record, now);
      item.release_cycle = cycle;
      item.time_low = time_low;
      if (item.reasons == 0) begin
        fail($sformatf("handle %0d released at cycle %0d before it expired (last seen %0d, first seen %0d, time %0d, profile %0d)",
                       handle, cycle, item.record.last_seen, item.record.first_seen, now, item.record.profile));
      end
      pending.push_back(item);
      flows[handle].active = 0;
      flows[handle].generation++;
      last_kind[handle % BANKS] = ENTRY_CLOSE;
      last_handle[handle % BANKS] = handle;
    endfunction

    // Expected beat 0 of a record
    function bit [255:0] record_word(flow_record_t record);
      bit [255:0] word;
      word = 0;
      word[REC_KEY_LSB +: 128] = record.key;
      word[REC_BYTES_LSB +: BYTES_WIDTH] = record.bytes[BYTES_WIDTH-1:0];
      word[REC_PACKETS_LSB +: PACKETS_WIDTH] = record.packets[PACKETS_WIDTH-1:0];
      word[REC_FIRST_LSB +: 32] = record.first_seen;
      word[REC_LAST_LSB +: 32] = record.last_seen;
      return word;
    endfunction

    // One beat on the export stream, with time_now as the block saw it
    function void export_beat(bit [255:0] data, bit last, longint unsigned cycle, longint unsigned now);
      int handle;
      int index;
      export_t item;
      bit [1:0] reason;
      bit [31:0] stamp;
      bit [31:0] offset;
      if (!beat0_seen) begin
        if (last) begin
          fail($sformatf("export beat with tlast at cycle %0d where beat 0 was due", cycle));
        end
        beat0_seen = 1;
        beat0_data = data;
        beat0_time = now;
        return;
      end
      beat0_seen = 0;
      if (!last) begin
        fail($sformatf("export beat 1 without tlast at cycle %0d", cycle));
      end
      records_exported++;
      handle = int'(data[BEAT1_HANDLE_LSB +: HANDLE_WIDTH]);
      index = -1;
      foreach (pending[i]) begin
        if (index < 0 && pending[i].handle == handle) begin
          index = i;
        end
      end
      if (index < 0) begin
        fail($sformatf("record of handle %0d exported at cycle %0d without a release", handle, cycle));
        return;
      end
      item = pending[index];
      pending.delete(index);
      if (beat0_data !== record_word(item.record)) begin
        fail($sformatf("handle %0d beat 0 is %h, expected %h", handle, beat0_data, record_word(item.record)));
      end
      if (data[BEAT1_PROFILE_LSB +: 3] != item.record.profile) begin
        fail($sformatf("handle %0d exported profile %0d, expected %0d", handle,
                       data[BEAT1_PROFILE_LSB +: 3], item.record.profile));
      end
      if (data[BEAT1_FLAGS_LSB +: 8] != item.record.flags) begin
        fail($sformatf("handle %0d exported flags %h, expected %h", handle,
                       data[BEAT1_FLAGS_LSB +: 8], item.record.flags));
      end
      reason = data[BEAT1_REASON_LSB +: 2];
      exports_by_reason[reason]++;
      if (reason == REASON_COUNT_LIMIT) begin
        count_limit_exports++;
      end
      if (!item.reasons[reason]) begin
        fail($sformatf("handle %0d exported with reason %0d, allowed reasons %b", handle, reason, item.reasons));
      end
      if (data[BEAT1_COUNT_LIMIT_BIT] != item.record.count_limit) begin
        fail($sformatf("handle %0d exported count-limit bit %0d, expected %0d", handle,
                       data[BEAT1_COUNT_LIMIT_BIT], item.record.count_limit));
      end
      if (data[31:25] != 0 || data[255:64] != 0) begin
        fail($sformatf("handle %0d beat 1 has nonzero unused bits: %h", handle, data));
      end
      stamp = data[BEAT1_TIME_LSB +: 32];
      offset = stamp - item.time_low[31:0];
      if (longint'(offset) > longint'(beat0_time - item.time_low)) begin
        fail($sformatf("handle %0d export time %0d outside %0d to %0d", handle, stamp,
                       item.time_low[31:0], beat0_time[31:0]));
      end
    endfunction

    // Flows that have stayed expired for more than grace units
    function int overdue_flows(longint unsigned now, longint unsigned grace, bit report);
      int count;
      bit [31:0] then_time;
      count = 0;
      then_time = now[31:0] - grace[31:0];
      for (int h = 0; h < HANDLES; h++) begin
        if (flows[h].active) begin
          if (reasons_at(flows[h].record, then_time) != 0 ||
              (flows[h].record.count_limit && now - flows[h].limit_time > grace)) begin
            count++;
            if (report) begin
              fail($sformatf("handle %0d is still active %0d units after it expired (first %0d, last %0d, flags %h, time %0d)",
                             h, grace, flows[h].record.first_seen, flows[h].record.last_seen,
                             flows[h].record.flags, now[31:0]));
            end
          end
        end
      end
      return count;
    endfunction

    // Counters read while no traffic is in flight
    function void check_counters(bit [31:0] value[11]);
      if (value[0] != updates_accepted) begin
        fail($sformatf("UPDATES_ACCEPTED %0d, expected %0d", value[0], updates_accepted));
      end
      if (value[1] > merge_bound) begin
        fail($sformatf("UPDATES_MERGED %0d, but only %0d updates followed their own handle in a bank queue",
                       value[1], merge_bound));
      end
      if (value[2] != updates_stale) begin
        fail($sformatf("UPDATES_STALE %0d, expected %0d (%0d of them right behind a stale update of the same handle)",
                       value[2], updates_stale, stale_behind_stale));
      end
      if (value[3] != new_flows) begin
        fail($sformatf("NEW_FLOWS %0d, expected %0d", value[3], new_flows));
      end
      if (value[4] != new_flows_duplicate) begin
        fail($sformatf("NEW_FLOWS_DUPLICATE %0d, expected %0d", value[4], new_flows_duplicate));
      end
      if (value[5] != flows_released) begin
        fail($sformatf("FLOWS_RELEASED %0d, expected %0d", value[5], flows_released));
      end
      if (value[6] != records_exported) begin
        fail($sformatf("RECORDS_EXPORTED %0d, expected %0d", value[6], records_exported));
      end
      if (value[7] < flows_released) begin
        fail($sformatf("FLOWS_SWEPT %0d is below FLOWS_RELEASED %0d", value[7], flows_released));
      end
      if (value[8] < value[7]) begin
        fail($sformatf("WALK_CYCLES %0d is below FLOWS_SWEPT %0d", value[8], value[7]));
      end
      if (value[10] != count_limit_exports) begin
        fail($sformatf("COUNT_LIMIT_EXPORTS %0d, expected %0d", value[10], count_limit_exports));
      end
      $display("counters: accepted %0d merged %0d stale %0d new %0d duplicate %0d released %0d exported %0d swept %0d walk %0d slots %0d limit %0d",
               value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8],
               value[9], value[10]);
    endfunction

    // List what a drain left behind
    function void report_stuck(longint unsigned cycles, bit [31:0] now);
      int shown;
      fail($sformatf("drain: %0d flows still active and %0d records not exported after %0d cycles",
                     active_flows(), pending.size(), cycles));
      shown = 0;
      for (int h = 0; h < HANDLES && shown < 8; h++) begin
        if (flows[h].active) begin
          shown++;
          $display("  active handle %0d: first %0d last %0d flags %h profile %0d time %0d", h,
                   flows[h].record.first_seen, flows[h].record.last_seen, flows[h].record.flags,
                   flows[h].record.profile, now);
        end
      end
      foreach (pending[i]) begin
        if (i < 8) begin
          $display("  pending export of handle %0d released at cycle %0d", pending[i].handle,
                   pending[i].release_cycle);
        end
      end
    endfunction

    function int active_flows();
      int count;
      count = 0;
      for (int h = 0; h < HANDLES; h++) begin
        count += flows[h].active;
      end
      return count;
    endfunction

    // Register map
    function bit register_mapped(bit [11:0] address);
      if (address[1:0] != 0) begin
        return 0;
      end
      if (address <= REG_STATUS) begin
        return 1;
      end
      if (address >= REG_UPDATES_ACCEPTED && address <= REG_COUNT_LIMIT_EXPORTS) begin
        return 1;
      end
      if (address >= REG_PROFILE_BASE && address < REG_PROFILE_BASE + 16 * PROFILES) begin
        return 1;
      end
      return 0;
    endfunction

    function bit register_is_counter(bit [11:0] address);
      return address >= REG_UPDATES_ACCEPTED && address <= REG_COUNT_LIMIT_EXPORTS;
    endfunction

    function bit [31:0] register_value(bit [11:0] address);
      int profile;
      profile = (int'(address) - int'(REG_PROFILE_BASE)) / 16;
      case (address)
        REG_ID: return ID_VALUE;
        REG_CONTROL: return {31'd0, sweep_enable};
        REG_TICK_SHIFT: return {27'd0, tick_shift};
        REG_REVISIT_LIMIT: return {24'd0, revisit_limit};
        REG_STATUS: return {30'd0, core_reset_seen, 1'b1};
        default: ;
      endcase
      if (address >= REG_PROFILE_BASE && address < REG_PROFILE_BASE + 16 * PROFILES) begin
        case (address[3:2])
          2'd0: return idle_timeout[profile];
          2'd1: return fin_idle_timeout[profile];
          2'd2: return active_timeout[profile];
          default: return 0;
        endcase
      end
      return 0;
    endfunction

    function void register_write(bit [11:0] address, bit [31:0] data);
      int profile;
      profile = (int'(address) - int'(REG_PROFILE_BASE)) / 16;
      case (address)
        REG_CONTROL: sweep_enable = data[0];
        REG_TICK_SHIFT: tick_shift = data[4:0];
        REG_REVISIT_LIMIT: revisit_limit = data[7:0];
        REG_STATUS: if (data[1]) core_reset_seen = 0;
        default: ;
      endcase
      if (address >= REG_PROFILE_BASE && address < REG_PROFILE_BASE + 16 * PROFILES) begin
        case (address[3:2])
          2'd0: idle_timeout[profile] = data;
          2'd1: fin_idle_timeout[profile] = data;
          2'd2: active_timeout[profile] = data;
          default: ;
        endcase
      end
    endfunction

  endclass

endpackage
