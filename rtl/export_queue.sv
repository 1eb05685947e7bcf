// Export record queue

module export_queue
  import fex_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [31:0]             time_now,

  input  logic                    cl_valid [BANKS],
  output logic                    cl_ready [BANKS],
  input  logic [RECORD_WIDTH-1:0] cl_record [BANKS],
  input  logic [STATE_WIDTH-1:0]  cl_state [BANKS],
  input  logic [HANDLE_WIDTH-1:0] cl_handle [BANKS],
  input  logic [1:0]              cl_reason [BANKS],

  input  logic                    reserve,
  output logic                    reserve_available,
  input  logic                    record_sent,

  output logic                    beat_valid,
  input  logic                    beat_ready,
  output logic [255:0]            beat_data,
  output logic                    beat_last
);

  localparam int SUMMARY_WIDTH = 64;

  // export slots
  logic [6:0] free_q;
  logic [6:0] free_next;
  logic       available_q;

  assign free_next = free_q - 7'(reserve) + 7'(record_sent);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= 7'(EXPORT_ENTRIES);
      available_q <= 1'b0;
    end else begin
      free_q <= free_next;
      available_q <= free_next != '0;
    end
  end

  assign reserve_available = available_q;

  // gather, one bank per cycle in turn
  logic                     ready_q [BANKS];
  logic                     ready_next [BANKS];
  logic [2:0]               pointer_q;
  logic                     take;
  logic [2:0]               take_bank;
  logic                     pick_found;
  logic [2:0]               pick_bank;
  logic [RECORD_WIDTH-1:0]  taken_record;
  logic [SUMMARY_WIDTH-1:0] taken_summary;
  logic [STATE_WIDTH-1:0]   taken_state;
  logic                     queue_busy;

  always_comb begin
    take = 1'b0;
    take_bank = '0;
    pick_found = 1'b0;
    pick_bank = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (cl_valid[bank] && ready_q[bank]) begin
        take = 1'b1;
        take_bank = 3'(bank);
      end
    end
    for (int offset = BANKS - 1; offset >= 0; offset--) begin
      if (cl_valid[3'(pointer_q + 3'(offset))] && !ready_q[3'(pointer_q + 3'(offset))]) begin
        pick_found = 1'b1;
        pick_bank = 3'(pointer_q + 3'(offset));
      end
    end
  end

  // The record taken in a cycle always leaves the gather register in the
  // next one. While records pass through the macros, take one every other
  // cycle at most, so each read finds a free macro cycle.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      ready_next[bank] = pick_found && pick_bank == 3'(bank) && !(take && queue_busy);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        ready_q[bank] <= 1'b0;
      end
      pointer_q <= '0;
    end else begin
      ready_q <= ready_next;
      if (take) begin
        pointer_q <= take_bank + 3'd1;
      end
    end
  end

  assign cl_ready = ready_q;

  // select with the one-hot ready
  always_comb begin
    taken_record = '0;
    taken_state = '0;
    taken_summary = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (ready_q[bank]) begin
        taken_record = taken_record | cl_record[bank];
        taken_state = taken_state | cl_state[bank];
        taken_summary[BEAT1_HANDLE_LSB +: HANDLE_WIDTH] = taken_summary[BEAT1_HANDLE_LSB +: HANDLE_WIDTH] | cl_handle[bank];
        taken_summary[BEAT1_REASON_LSB +: 2] = taken_summary[BEAT1_REASON_LSB +: 2] | cl_reason[bank];
      end
    end
    taken_summary[BEAT1_PROFILE_LSB +: 3] = taken_state[ST_PROFILE_LSB +: 3];
    taken_summary[BEAT1_FLAGS_LSB +: 8] = taken_state[ST_FLAGS_LSB +: 8];
    taken_summary[BEAT1_COUNT_LIMIT_BIT] = taken_state[ST_COUNT_LIMIT_BIT];
    taken_summary[BEAT1_TIME_LSB +: 32] = time_now;
  end

  // gather register
  logic                     gather_valid_q;
  logic [RECORD_WIDTH-1:0]  gather_record_q;
  logic [SUMMARY_WIDTH-1:0] gather_summary_q;
  logic                     gather_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_valid_q <= 1'b0;
    end else begin
      gather_valid_q <= take;
    end
  end

  clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_record_q <= taken_record;
    gather_summary_q <= taken_summary;
  end

  // queue state
  logic [5:0]               write_pointer_q;
  logic [5:0]               read_pointer_q;
  logic [6:0]               stored_q;
  logic                     read_ready_q;
  logic                     summary_valid_q;
  logic [SUMMARY_WIDTH-1:0] summary_q;
  logic                     summary_clk;
  logic [255:0]             beat0_read_data;
  logic [255:0]             beat1_read_data;
  logic                     gather_bypass;
  logic                     read_out;
  logic                     summary_load;
  logic                     gather_write;
  logic                     macro_read;

  // choose the oldest beat
  always_comb begin
    beat_valid = 1'b0;
    beat_last = 1'b0;
    beat_data = '0;
    if (summary_valid_q) begin
      beat_valid = 1'b1;
      beat_last = 1'b1;
      beat_data[SUMMARY_WIDTH-1:0] = summary_q;
    end else if (read_ready_q) begin
      beat_valid = 1'b1;
      beat_data = beat0_read_data;
    end else if (gather_valid_q && stored_q == '0) begin
      beat_valid = 1'b1;
      beat_data = gather_record_q;
    end
    beat_valid = beat_valid && beat_ready;
  end

  assign queue_busy = stored_q != '0 || read_ready_q || gather_write;
  assign read_out = beat_valid && !summary_valid_q && read_ready_q;
  assign gather_bypass = beat_valid && !summary_valid_q && !read_ready_q;
  assign summary_load = read_out || gather_bypass;

  // Beat 1 is copied into the summary register when beat 0 leaves, which
  // frees both macros one cycle before the stream needs the next record.
  // Macro writes go ahead of reads.
  assign gather_write = gather_valid_q && !gather_bypass;
  assign macro_read = !gather_write && stored_q != '0 && (!read_ready_q || read_out);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      stored_q <= '0;
      read_ready_q <= 1'b0;
      summary_valid_q <= 1'b0;
    end else begin
      if (gather_write) begin
        write_pointer_q <= write_pointer_q + 6'd1;
      end
      if (macro_read) begin
        read_pointer_q <= read_pointer_q + 6'd1;
      end
      stored_q <= stored_q + 7'(gather_write) - 7'(macro_read);
      read_ready_q <= macro_read || (read_ready_q && !read_out);
      summary_valid_q <= summary_load || (summary_valid_q && !beat_valid);
    end
  end

  clock_gate u_summary_gate (
    .clk         (clk),
    .enable      (summary_load),
    .test_enable (scan_en),
    .gated_clk   (summary_clk)
  );

  always_ff @(posedge summary_clk) begin
    summary_q <= read_ready_q ? beat1_read_data[SUMMARY_WIDTH-1:0] : gather_summary_q;
  end

  // queue macros, beat 0 and beat 1 of a record at one address
  logic [5:0] address;

  assign address = gather_write ? write_pointer_q : read_pointer_q;

  sram_export u_beat0 (
    .clk        (clk),
    .enable     (gather_write || macro_read),
    .write      (gather_write),
    .address    (address),
    .write_data (gather_record_q),
    .read_data  (beat0_read_data)
  );

  sram_export u_beat1 (
    .clk        (clk),
    .enable     (gather_write || macro_read),
    .write      (gather_write),
    .address    (address),
    .write_data ({192'd0, gather_summary_q}),
    .read_data  (beat1_read_data)
  );

endmodule
