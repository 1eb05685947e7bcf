// Flow record bank

module bank
  import fex_pkg::*;
#(
  parameter int BANK_INDEX = 0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    init_active,
  input  logic [ROW_WIDTH-1:0]    init_row,

  input  logic                    head_valid,
  input  logic [ENTRY_WIDTH-1:0]  head_entry,
  output logic                    head_issue,

  input  logic                    sp_valid,
  output logic                    sp_ready,
  input  logic                    sp_link_write,
  input  logic [ROW_WIDTH-1:0]    sp_row,
  input  logic [HANDLE_WIDTH-1:0] sp_link,
  output logic                    sr_valid,
  output logic [31:0]             sr_first_seen,
  output logic [31:0]             sr_last_seen,
  output logic [STATE_WIDTH-1:0]  sr_state,

  output logic                    ins_valid,
  input  logic                    ins_ready,
  output logic [HANDLE_WIDTH-1:0] ins_handle,
  output logic [2:0]              ins_profile,
  output logic [7:0]              ins_flags,
  output logic [31:0]             ins_time,

  output logic                    cl_valid,
  input  logic                    cl_ready,
  output logic [RECORD_WIDTH-1:0] cl_record,
  output logic [STATE_WIDTH-1:0]  cl_state,
  output logic [HANDLE_WIDTH-1:0] cl_handle,
  output logic [1:0]              cl_reason,

  output logic [PACKETS_WIDTH-1:0] ev_update_stale_count,
  output logic                    ev_new_flow,
  output logic                    ev_new_flow_duplicate
);

  localparam logic [BANK_WIDTH-1:0] BANK_BITS = BANK_WIDTH'(BANK_INDEX);
  localparam int PAYLOAD_LSB = ENTRY_TIME_LSB;
  localparam int PAYLOAD_WIDTH = ENTRY_WIDTH - PAYLOAD_LSB;
  localparam int WRITE_WIDTH = 1 + ROW_WIDTH + RECORD_WIDTH + STATE_WIDTH;

  // queue head
  logic [1:0]               head_kind;
  logic [ROW_WIDTH-1:0]     head_row;
  logic                     head_needs_record;
  logic                     queue_ready;

  // port schedule
  logic                     writes_pending;
  logic                     buffer_full;
  logic                     force_write;
  logic                     sweep_grant;
  logic                     queue_read;
  logic                     port_read;
  logic                     write_grant;
  logic                     write_from_buffer;
  logic [WRITE_WIDTH-1:0]   write_source;
  logic                     source_has_record;
  logic [ROW_WIDTH-1:0]     source_row;
  logic [RECORD_WIDTH-1:0]  source_record;
  logic [STATE_WIDTH-1:0]   source_state;

  // starvation guard
  logic [2:0]               wait_count;
  logic                     due_read;
  logic                     due_write_armed;
  logic                     due_write;

  // macro pins
  logic                     record_enable;
  logic                     state_enable;
  logic                     state_write;
  logic [ROW_WIDTH-1:0]     port_row;
  logic [STATE_WIDTH-1:0]   state_write_data;
  logic [RECORD_WIDTH-1:0]  record_read_data;
  logic [STATE_WIDTH-1:0]   state_read_data;

  // read stage
  logic                     rs_update;
  logic                     rs_new_flow;
  logic                     rs_close;
  logic                     rs_sweep;
  logic                     rs_link;
  logic [ROW_WIDTH-1:0]     rs_row;
  logic [HANDLE_WIDTH-1:0]  rs_link_value;
  logic [PAYLOAD_WIDTH-1:0] rs_payload;
  logic                     read_stage_clk;

  // merge
  logic [RECORD_WIDTH-1:0]  forward_record;
  logic [STATE_WIDTH-1:0]   forward_state;
  logic [31:0]              op_time;
  logic [7:0]               op_flags;
  logic [2:0]               op_extra;
  logic [BYTES_WIDTH-1:0]   op_bytes;
  logic [PACKETS_WIDTH-1:0] op_packets;
  logic [127:0]             op_key;
  logic                     flow_active;
  logic [BYTES_WIDTH:0]     byte_sum;
  logic [PACKETS_WIDTH:0]   packet_sum;
  logic                     limit_reached;
  logic                     update_write;
  logic                     new_flow_write;
  logic                     result_write;
  logic                     result_has_record;
  logic [RECORD_WIDTH-1:0]  update_record;
  logic [RECORD_WIDTH-1:0]  new_record;
  logic [RECORD_WIDTH-1:0]  result_record;
  logic [STATE_WIDTH-1:0]   result_state;

  // write register and write buffer
  logic                     wr_valid;
  logic [WRITE_WIDTH-1:0]   wr_entry;
  logic                     wr_clk;
  logic                     wr_written;
  logic [1:0]               buffer_count;
  logic [WRITE_WIDTH-1:0]   buffer_older;
  logic [WRITE_WIDTH-1:0]   buffer_younger;
  logic [WRITE_WIDTH-1:0]   buffer_entry [2];
  logic [1:0]               buffer_has_record;
  logic [ROW_WIDTH-1:0]     buffer_row [2];
  logic [RECORD_WIDTH-1:0]  buffer_record [2];
  logic [STATE_WIDTH-1:0]   buffer_state [2];
  logic                     buffer_push;
  logic                     buffer_drain;
  logic                     buffer0_load;
  logic                     buffer1_load;
  logic                     buffer0_clk;
  logic                     buffer1_clk;

  // insertion and close registers
  logic [ROW_WIDTH-1:0]     ins_row;
  logic                     ins_free;
  logic                     ins_clk;
  logic [ROW_WIDTH-1:0]     cl_row;
  logic                     close_free;
  logic                     cl_clk;

  // decode the queue head
  assign head_kind = head_entry[ENTRY_KIND_LSB +: 2];
  assign head_row = head_entry[ENTRY_ROW_LSB +: ROW_WIDTH];
  assign head_needs_record = (head_kind != OP_NEW_FLOW);

  // A new flow or close leaves the queue only when its result register is free,
  // counting one that is already in the read stage.
  assign ins_free = !ins_valid && !rs_new_flow;
  assign close_free = !cl_valid && !rs_close;
  assign queue_ready = head_valid
                    && ((head_kind != OP_NEW_FLOW) || ins_free)
                    && ((head_kind != OP_CLOSE) || close_free);

  // Schedule the port. A full write buffer goes first, then a write or read owed
  // to the queue, then the sweeper, then the queue, then any pending write.
  assign writes_pending = wr_valid || (buffer_count != 2'd0);
  assign buffer_full = (buffer_count == 2'd2);
  assign force_write = buffer_full || (due_write && writes_pending);
  assign sp_ready = !init_active && !force_write && !(due_read && queue_ready);
  assign sweep_grant = sp_valid && sp_ready;
  assign queue_read = !init_active && !force_write && !sweep_grant && queue_ready;
  assign port_read = sweep_grant || queue_read;
  assign write_grant = !init_active && (force_write || (!port_read && writes_pending));
  assign head_issue = queue_read;

  // pick the oldest pending write
  assign write_from_buffer = (buffer_count != 2'd0);
  assign write_source = write_from_buffer ? buffer_entry[0] : wr_entry;
  assign {source_has_record, source_row, source_record, source_state} = write_source;

  // drive the macros
  assign port_row = init_active ? init_row
                  : write_grant ? source_row
                  : sweep_grant ? sp_row
                  : head_row;
  assign record_enable = (queue_read && head_needs_record)
                      || (sweep_grant && !sp_link_write)
                      || (write_grant && source_has_record);
  assign state_enable = init_active || port_read || write_grant;
  assign state_write = init_active || write_grant;
  assign state_write_data = init_active ? '0 : source_state;

  sram_record u_record (
    .clk        (clk),
    .enable     (record_enable),
    .write      (write_grant),
    .address    (port_row),
    .write_data (source_record),
    .read_data  (record_read_data)
  );

  sram_state u_state (
    .clk        (clk),
    .enable     (state_enable),
    .write      (state_write),
    .address    (port_row),
    .write_data (state_write_data),
    .read_data  (state_read_data)
  );

  // count cycles the queue waits behind the sweeper
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
      due_write_armed <= 1'b0;
      due_write <= 1'b0;
    end else begin
      if (queue_ready && !queue_read) begin
        if (!due_read) begin
          wait_count <= wait_count + 1'b1;
        end
      end else begin
        wait_count <= '0;
      end
      due_write_armed <= queue_read && due_read;
      due_write <= due_write_armed;
    end
  end

  assign due_read = &wait_count;

  // read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      rs_update <= 1'b0;
      rs_new_flow <= 1'b0;
      rs_close <= 1'b0;
      rs_sweep <= 1'b0;
      rs_link <= 1'b0;
    end else begin
      rs_update <= queue_read && (head_kind == OP_UPDATE);
      rs_new_flow <= queue_read && (head_kind == OP_NEW_FLOW);
      rs_close <= queue_read && (head_kind == OP_CLOSE);
      rs_sweep <= sweep_grant && !sp_link_write;
      rs_link <= sweep_grant && sp_link_write;
    end
  end

  clock_gate u_read_stage_gate (
    .clk         (clk),
    .enable      (port_read),
    .test_enable (scan_en),
    .gated_clk   (read_stage_clk)
  );

  always_ff @(posedge read_stage_clk) begin
    rs_row <= sweep_grant ? sp_row : head_row;
    rs_link_value <= sp_link;
    rs_payload <= head_entry[PAYLOAD_LSB +: PAYLOAD_WIDTH];
  end

  // forward the newest row contents
  bank_hazard u_hazard (
    .clk               (clk),
    .read_row          (port_row),
    .stage_row         (rs_row),
    .stage_write       (result_write),
    .buffer_count      (buffer_count),
    .memory_record     (record_read_data),
    .memory_state      (state_read_data),
    .write_valid       (wr_valid),
    .write_has_record  (wr_entry[WRITE_WIDTH-1]),
    .write_row         (wr_entry[RECORD_WIDTH + STATE_WIDTH +: ROW_WIDTH]),
    .write_record      (wr_entry[STATE_WIDTH +: RECORD_WIDTH]),
    .write_state       (wr_entry[0 +: STATE_WIDTH]),
    .buffer_has_record (buffer_has_record),
    .buffer_row        (buffer_row),
    .buffer_record     (buffer_record),
    .buffer_state      (buffer_state),
    .forward_record    (forward_record),
    .forward_state     (forward_state)
  );

  // unpack the operation
  assign op_time = rs_payload[ENTRY_TIME_LSB - PAYLOAD_LSB +: 32];
  assign op_flags = rs_payload[ENTRY_FLAGS_LSB - PAYLOAD_LSB +: 8];
  assign op_extra = rs_payload[ENTRY_EXTRA_LSB - PAYLOAD_LSB +: 3];
  assign op_bytes = rs_payload[ENTRY_BYTES_LSB - PAYLOAD_LSB +: BYTES_WIDTH];
  assign op_packets = rs_payload[ENTRY_PACKETS_LSB - PAYLOAD_LSB +: PACKETS_WIDTH];
  assign op_key = rs_payload[ENTRY_KEY_LSB - PAYLOAD_LSB +: 128];

  // Treat state values 2 and 3 as free.
  assign flow_active = (forward_state[ST_STATE_LSB +: 2] == FLOW_ACTIVE);

  // add the counts
  assign byte_sum = {1'b0, forward_record[REC_BYTES_LSB +: BYTES_WIDTH]} + {1'b0, op_bytes};
  assign packet_sum = {1'b0, forward_record[REC_PACKETS_LSB +: PACKETS_WIDTH]} + {1'b0, op_packets};
  assign limit_reached = byte_sum[BYTES_WIDTH] || byte_sum[BYTE_LIMIT_BIT]
                      || packet_sum[PACKETS_WIDTH] || packet_sum[PACKET_LIMIT_BIT];

  // build the new record words
  assign update_record = {op_time,
                          forward_record[REC_FIRST_LSB +: 32],
                          packet_sum[PACKETS_WIDTH-1:0],
                          byte_sum[BYTES_WIDTH-1:0],
                          forward_record[REC_KEY_LSB +: 128]};
  assign new_record = {op_time,
                       op_time,
                       PACKETS_WIDTH'(1),
                       BYTES_WIDTH'(op_bytes[15:0]),
                       op_key};

  // decide what the operation writes
  assign update_write = rs_update && flow_active;
  assign new_flow_write = rs_new_flow && !flow_active;
  assign result_write = update_write || new_flow_write || rs_close || rs_link;
  assign result_has_record = update_write || new_flow_write;
  assign result_record = rs_new_flow ? new_record : update_record;

  // build the new state word, spare bits written 0
  always_comb begin
    result_state = forward_state;
    result_state[STATE_WIDTH-1:ST_COUNT_LIMIT_BIT+1] = '0;
    if (rs_update) begin
      result_state[ST_FLAGS_LSB +: 8] = forward_state[ST_FLAGS_LSB +: 8] | op_flags;
      result_state[ST_COUNT_LIMIT_BIT] = forward_state[ST_COUNT_LIMIT_BIT] || limit_reached;
    end else if (rs_new_flow) begin
      result_state[ST_PROFILE_LSB +: 3] = op_extra;
      result_state[ST_FLAGS_LSB +: 8] = op_flags;
      result_state[ST_STATE_LSB +: 2] = FLOW_ACTIVE;
      result_state[ST_COUNT_LIMIT_BIT] = 1'b0;
    end else if (rs_close) begin
      result_state[ST_STATE_LSB +: 2] = FLOW_FREE;
    end else begin
      result_state[ST_LINK_LSB +: HANDLE_WIDTH] = rs_link_value;
    end
  end

  // return sweep reads
  assign sr_valid = rs_sweep;
  assign sr_first_seen = forward_record[REC_FIRST_LSB +: 32];
  assign sr_last_seen = forward_record[REC_LAST_LSB +: 32];
  assign sr_state = forward_state;

  // Report a dropped update entry with its packet delta, because an entry
  // holds one packet for each update merged into it.
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_update_stale_count <= '0;
      ev_new_flow <= 1'b0;
      ev_new_flow_duplicate <= 1'b0;
    end else begin
      ev_update_stale_count <= (rs_update && !flow_active) ? op_packets : '0;
      ev_new_flow <= new_flow_write;
      ev_new_flow_duplicate <= rs_new_flow && flow_active;
    end
  end

  // move the write register
  assign wr_written = write_grant && !write_from_buffer;
  assign buffer_drain = write_grant && write_from_buffer;
  assign buffer_push = result_write && wr_valid && !wr_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= result_write || (wr_valid && !wr_written);
    end
  end

  clock_gate u_wr_gate (
    .clk         (clk),
    .enable      (result_write),
    .test_enable (scan_en),
    .gated_clk   (wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    wr_entry <= {result_has_record, rs_row, result_record, result_state};
  end

  // Keep the write buffer in age order with entry 0 the oldest. A push into a
  // full buffer cannot happen, because a full buffer always drains that cycle.
  assign buffer0_load = ((buffer_count == 2'd0) && buffer_push)
                     || ((buffer_count == 2'd1) && buffer_push && buffer_drain)
                     || ((buffer_count == 2'd2) && buffer_drain);
  assign buffer1_load = ((buffer_count == 2'd1) && buffer_push && !buffer_drain)
                     || ((buffer_count == 2'd2) && buffer_push);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count + {1'b0, buffer_push} - {1'b0, buffer_drain};
    end
  end

  clock_gate u_buffer0_gate (
    .clk         (clk),
    .enable      (buffer0_load),
    .test_enable (scan_en),
    .gated_clk   (buffer0_clk)
  );

  always_ff @(posedge buffer0_clk) begin
    buffer_older <= buffer_full ? buffer_younger : wr_entry;
  end

  clock_gate u_buffer1_gate (
    .clk         (clk),
    .enable      (buffer1_load),
    .test_enable (scan_en),
    .gated_clk   (buffer1_clk)
  );

  always_ff @(posedge buffer1_clk) begin
    buffer_younger <= wr_entry;
  end

  assign buffer_entry[0] = buffer_older;
  assign buffer_entry[1] = buffer_younger;

  // unpack buffer entries for the hazard unit
  for (genvar i = 0; i < 2; i++) begin : g_buffer
    assign {buffer_has_record[i], buffer_row[i], buffer_record[i], buffer_state[i]} = buffer_entry[i];
  end

  // insertion register
  always_ff @(posedge clk) begin
    if (rst) begin
      ins_valid <= 1'b0;
    end else begin
      ins_valid <= new_flow_write || (ins_valid && !ins_ready);
    end
  end

  clock_gate u_ins_gate (
    .clk         (clk),
    .enable      (new_flow_write),
    .test_enable (scan_en),
    .gated_clk   (ins_clk)
  );

  always_ff @(posedge ins_clk) begin
    ins_row <= rs_row;
    ins_profile <= op_extra;
    ins_flags <= op_flags;
    ins_time <= op_time;
  end

  assign ins_handle = {ins_row, BANK_BITS};

  // close register
  always_ff @(posedge clk) begin
    if (rst) begin
      cl_valid <= 1'b0;
    end else begin
      cl_valid <= rs_close || (cl_valid && !cl_ready);
    end
  end

  clock_gate u_cl_gate (
    .clk         (clk),
    .enable      (rs_close),
    .test_enable (scan_en),
    .gated_clk   (cl_clk)
  );

  always_ff @(posedge cl_clk) begin
    cl_record <= forward_record;
    cl_state <= forward_state;
    cl_row <= rs_row;
    cl_reason <= op_extra[1:0];
  end

  assign cl_handle = {cl_row, BANK_BITS};

endmodule
