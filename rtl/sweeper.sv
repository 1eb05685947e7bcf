// Wheel sweeper

module sweeper
  import fex_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [31:0]             time_now,
  input  logic                    cfg_sweep_enable,
  input  logic [31:0]             cfg_idle [PROFILES],
  input  logic [31:0]             cfg_fin_idle [PROFILES],
  input  logic [31:0]             cfg_active [PROFILES],

  output logic                    sp_valid [BANKS],
  input  logic                    sp_ready [BANKS],
  output logic                    sp_link_write [BANKS],
  output logic [ROW_WIDTH-1:0]    sp_row [BANKS],
  output logic [HANDLE_WIDTH-1:0] sp_link [BANKS],
  input  logic                    sr_valid [BANKS],
  input  logic [31:0]             sr_first_seen [BANKS],
  input  logic [31:0]             sr_last_seen [BANKS],
  input  logic [31:0]             sr_state [BANKS],

  output logic                    rq_valid,
  input  logic                    rq_ready,
  output logic [HANDLE_WIDTH-1:0] rq_handle,
  output logic [1:0]              rq_reason,
  output logic                    reserve,
  input  logic                    reserve_available,

  output logic                    ev_flow_swept,
  output logic                    ev_walk_cycle,
  output logic                    ev_slot_started,
  output logic                    ev_count_limit_export,

  input  logic [7:0]              now_slot,
  output logic                    command_valid,
  input  logic                    command_ready,
  output logic                    command_start,
  output logic [HANDLE_WIDTH-1:0] command_handle,
  output logic [31:0]             command_value,
  input  logic                    start_valid,
  input  logic                    start_empty,
  input  logic [HANDLE_WIDTH-1:0] start_head,
  input  logic [HANDLE_WIDTH-1:0] start_tail,
  input  logic                    link_valid,
  input  logic [HANDLE_WIDTH-1:0] link_handle,
  input  logic [HANDLE_WIDTH-1:0] link_value,
  output logic [1:0]              link_count [BANKS]
);

  localparam int SEEN_WIDTH = HANDLE_WIDTH + 32 + 32 + 3 + 3;

  // returned sweep read
  logic [2:0]              read_bank_q;
  logic                    waiting_q;
  logic                    data_valid;
  logic [31:0]             data_first;
  logic [31:0]             data_last;
  logic [31:0]             data_state;
  logic [HANDLE_WIDTH-1:0] data_link;

  assign data_valid = waiting_q && sr_valid[read_bank_q];
  assign data_first = sr_first_seen[read_bank_q];
  assign data_last = sr_last_seen[read_bank_q];
  assign data_state = sr_state[read_bank_q];
  assign data_link = data_state[ST_LINK_LSB +: HANDLE_WIDTH];

  // slot starts
  logic [7:0] slot_q;
  logic       start_wait_q;
  logic       walk_q;
  logic       want_start;
  logic       start_sent;
  logic       reinsert_valid;

  assign want_start = cfg_sweep_enable && !start_wait_q && !walk_q && slot_q != now_slot;
  assign start_sent = want_start && !reinsert_valid && command_ready;

  // chain walk
  logic [HANDLE_WIDTH-1:0] handle_q;
  logic [HANDLE_WIDTH-1:0] tail_q;
  logic                    paused_q;
  logic                    presented_q;
  logic [1:0]              seen_count_q;
  logic                    room_busy;
  logic                    room_idle;
  logic                    chain_start;
  logic                    at_tail;
  logic                    continue_walk;
  logic                    start_load;
  logic                    link_load;
  logic                    resume_load;
  logic                    walk_load;
  logic [HANDLE_WIDTH-1:0] walk_handle;
  logic                    walk_granted;
  logic                    handle_clk;

  // Issue the next read only while the input buffer has room for its data,
  // because a returning read cannot be refused.
  assign room_busy = seen_count_q == 2'd0;
  assign room_idle = seen_count_q != 2'd2;

  assign chain_start = start_valid && !start_empty;
  assign at_tail = handle_q == tail_q;
  assign continue_walk = data_valid && !at_tail;
  assign start_load = chain_start && room_idle;
  assign link_load = continue_walk && room_busy;
  assign resume_load = paused_q && room_idle;
  assign walk_load = start_load || link_load || resume_load;

  always_comb begin
    if (start_load) begin
      walk_handle = start_head;
    end else if (resume_load) begin
      walk_handle = handle_q;
    end else begin
      walk_handle = data_link;
    end
  end

  assign walk_granted = presented_q && sp_ready[read_bank_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q <= '0;
      start_wait_q <= 1'b0;
      walk_q <= 1'b0;
      paused_q <= 1'b0;
      presented_q <= 1'b0;
      waiting_q <= 1'b0;
      read_bank_q <= '0;
    end else begin
      if (start_sent) begin
        slot_q <= slot_q + 8'd1;
      end
      start_wait_q <= start_sent || (start_wait_q && !start_valid);
      walk_q <= chain_start || (walk_q && !(data_valid && at_tail));
      paused_q <= (chain_start && !room_idle) || (continue_walk && !room_busy) || (paused_q && !resume_load);
      presented_q <= walk_load || (presented_q && !walk_granted);
      waiting_q <= walk_granted;
      if (walk_load) begin
        read_bank_q <= walk_handle[2:0];
      end
    end
  end

  clock_gate u_handle_gate (
    .clk         (clk),
    .enable      (start_valid || continue_walk),
    .test_enable (scan_en),
    .gated_clk   (handle_clk)
  );

  always_ff @(posedge handle_clk) begin
    handle_q <= start_valid ? start_head : data_link;
    if (start_valid) begin
      tail_q <= start_tail;
    end
  end

  // sweeper port, one register set per bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_port
    logic                    valid_q;
    logic                    link_write_q;
    logic [ROW_WIDTH-1:0]    row_q;
    logic [HANDLE_WIDTH-1:0] link_q;
    logic [1:0]              count_q;
    logic [ROW_WIDTH-1:0]    first_row_q;
    logic [HANDLE_WIDTH-1:0] first_link_q;
    logic [ROW_WIDTH-1:0]    second_row_q;
    logic [HANDLE_WIDTH-1:0] second_link_q;
    logic                    walk_here;
    logic                    hold;
    logic                    pop;
    logic                    push;
    logic                    queued_after_pop;
    logic [ROW_WIDTH-1:0]    next_row;
    logic [HANDLE_WIDTH-1:0] next_link;
    logic                    port_clk;
    logic                    first_clk;
    logic                    second_clk;
    logic                    first_load;
    logic                    second_load;

    assign walk_here = walk_load && walk_handle[2:0] == 3'(bank);
    assign hold = valid_q && !sp_ready[bank];
    assign pop = valid_q && link_write_q && sp_ready[bank];
    assign push = link_valid && link_handle[2:0] == 3'(bank);
    assign queued_after_pop = pop ? count_q == 2'd2 : count_q != 2'd0;
    assign next_row = pop ? second_row_q : first_row_q;
    assign next_link = pop ? second_link_q : first_link_q;

    // A sweep read takes the port ahead of a queued link write. The link
    // write leaves its queue only when granted, so it is offered again.
    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
        link_write_q <= 1'b0;
        count_q <= '0;
      end else begin
        if (walk_here) begin
          valid_q <= 1'b1;
          link_write_q <= 1'b0;
        end else if (!hold) begin
          valid_q <= queued_after_pop;
          link_write_q <= 1'b1;
        end
        count_q <= count_q + 2'(push) - 2'(pop);
      end
    end

    clock_gate u_port_gate (
      .clk         (clk),
      .enable      (walk_here || (!hold && queued_after_pop)),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      row_q <= walk_here ? walk_handle[HANDLE_WIDTH-1:BANK_WIDTH] : next_row;
      link_q <= next_link;
    end

    // link write queue, two entries
    assign first_load = pop ? count_q == 2'd2 || (count_q == 2'd1 && push) : count_q == 2'd0 && push;
    assign second_load = push && (count_q - 2'(pop)) == 2'd1;

    clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_load),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      if (pop && count_q == 2'd2) begin
        first_row_q <= second_row_q;
        first_link_q <= second_link_q;
      end else begin
        first_row_q <= link_handle[HANDLE_WIDTH-1:BANK_WIDTH];
        first_link_q <= link_value;
      end
    end

    clock_gate u_second_gate (
      .clk         (clk),
      .enable      (second_load),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk) begin
      second_row_q <= link_handle[HANDLE_WIDTH-1:BANK_WIDTH];
      second_link_q <= link_value;
    end

    assign sp_valid[bank] = valid_q;
    assign sp_link_write[bank] = link_write_q;
    assign sp_row[bank] = row_q;
    assign sp_link[bank] = link_q;
    assign link_count[bank] = count_q;
  end

  // input buffer of swept flows
  logic [SEEN_WIDTH-1:0] seen_q [2];
  logic [SEEN_WIDTH-1:0] seen_entry;
  logic [SEEN_WIDTH-1:0] seen_head;
  logic                  seen_write_q;
  logic                  seen_read_q;
  logic                  seen_pop;
  logic                  data_closing;
  logic                  data_active;

  assign data_closing = data_state[ST_FLAGS_LSB + TCP_FIN] || data_state[ST_FLAGS_LSB + TCP_RST];
  assign data_active = data_state[ST_STATE_LSB +: 2] == FLOW_ACTIVE;
  assign seen_entry = {handle_q, data_first, data_last, data_state[ST_PROFILE_LSB +: 3],
                       data_closing, data_active, data_state[ST_COUNT_LIMIT_BIT]};
  assign seen_head = seen_q[seen_read_q];

  for (genvar entry = 0; entry < 2; entry++) begin : g_seen
    logic                  entry_clk;
    logic [SEEN_WIDTH-1:0] entry_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (data_valid && seen_write_q == 1'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= seen_entry;
    end

    assign seen_q[entry] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_write_q <= 1'b0;
      seen_read_q <= 1'b0;
      seen_count_q <= '0;
    end else begin
      if (data_valid) begin
        seen_write_q <= !seen_write_q;
      end
      if (seen_pop) begin
        seen_read_q <= !seen_read_q;
      end
      seen_count_q <= seen_count_q + 2'(data_valid) - 2'(seen_pop);
    end
  end

  // stage 1: clamped ages
  logic                    age_valid_q;
  logic [HANDLE_WIDTH-1:0] age_handle_q;
  logic [31:0]             age_idle_q;
  logic [31:0]             age_active_q;
  logic [2:0]              age_profile_q;
  logic                    age_closing_q;
  logic                    age_flow_q;
  logic                    age_limit_q;
  logic                    age_clk;
  logic                    age_free;
  logic [31:0]             idle_age;
  logic [31:0]             active_age;

  // A timestamp slightly ahead of time_now gives an age with bit 31 set,
  // which counts as zero.
  assign idle_age = time_now - seen_head[SEEN_WIDTH-HANDLE_WIDTH-33 -: 32];
  assign active_age = time_now - seen_head[SEEN_WIDTH-HANDLE_WIDTH-1 -: 32];
  assign seen_pop = seen_count_q != '0 && age_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      age_valid_q <= 1'b0;
    end else if (age_free) begin
      age_valid_q <= seen_pop;
    end
  end

  clock_gate u_age_gate (
    .clk         (clk),
    .enable      (seen_pop),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk) begin
    age_handle_q <= seen_head[SEEN_WIDTH-1 -: HANDLE_WIDTH];
    age_idle_q <= idle_age[31] ? '0 : idle_age;
    age_active_q <= active_age[31] ? '0 : active_age;
    age_profile_q <= seen_head[5:3];
    age_closing_q <= seen_head[2];
    age_flow_q <= seen_head[1];
    age_limit_q <= seen_head[0];
  end

  // stage 2: expiry tests and time left
  logic                    check_valid_q;
  logic [HANDLE_WIDTH-1:0] check_handle_q;
  logic [2:0]              check_profile_q;
  logic                    check_closing_q;
  logic                    check_expire_q;
  logic                    check_drop_q;
  logic [1:0]              check_reason_q;
  logic [31:0]             check_idle_left_q;
  logic [31:0]             check_active_left_q;
  logic                    check_clk;
  logic                    check_free;
  logic                    check_load;
  logic [31:0]             idle_limit;
  logic [31:0]             idle_left;
  logic [31:0]             active_left;
  logic                    idle_expired;
  logic                    active_expired;
  logic [1:0]              reason;

  assign idle_limit = age_closing_q ? cfg_fin_idle[age_profile_q] : cfg_idle[age_profile_q];
  assign idle_left = idle_limit - age_idle_q;
  assign active_left = cfg_active[age_profile_q] - age_active_q;
  assign idle_expired = age_idle_q >= idle_limit;
  assign active_expired = age_active_q >= cfg_active[age_profile_q];

  always_comb begin
    if (age_limit_q) begin
      reason = REASON_COUNT_LIMIT;
    end else if (idle_expired) begin
      reason = age_closing_q ? REASON_FIN_IDLE : REASON_IDLE;
    end else begin
      reason = REASON_ACTIVE;
    end
  end

  assign age_free = !age_valid_q || check_free;
  assign check_load = age_valid_q && check_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid_q <= 1'b0;
    end else if (check_free) begin
      check_valid_q <= age_valid_q;
    end
  end

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_load),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_handle_q <= age_handle_q;
    check_profile_q <= age_profile_q;
    check_closing_q <= age_closing_q;
    check_expire_q <= age_flow_q && (age_limit_q || idle_expired || active_expired);
    check_drop_q <= !age_flow_q;
    check_reason_q <= reason;
    check_idle_left_q <= idle_left;
    check_active_left_q <= active_left;
  end

  // stage 3: time to the earliest deadline, capped by the FIN idle timeout
  logic                    decide_valid_q;
  logic [HANDLE_WIDTH-1:0] decide_handle_q;
  logic                    decide_expire_q;
  logic                    decide_drop_q;
  logic [1:0]              decide_reason_q;
  logic [31:0]             decide_span_q;
  logic                    decide_clk;
  logic                    decide_free;
  logic                    decide_load;
  logic                    expire_go;
  logic [31:0]             fin_limit;
  logic [31:0]             span;

  assign fin_limit = cfg_fin_idle[check_profile_q];

  always_comb begin
    span = (check_idle_left_q < check_active_left_q) ? check_idle_left_q : check_active_left_q;
    if (!check_closing_q && fin_limit < span) begin
      span = fin_limit;
    end
  end

  assign check_free = !check_valid_q || decide_free;
  assign decide_load = check_valid_q && decide_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_valid_q <= 1'b0;
    end else if (decide_free) begin
      decide_valid_q <= check_valid_q;
    end
  end

  clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (decide_load),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decide_handle_q <= check_handle_q;
    decide_expire_q <= check_expire_q;
    decide_drop_q <= check_drop_q;
    decide_reason_q <= check_reason_q;
    decide_span_q <= span;
  end

  // output stage, deadline of a reinsertion
  logic                    out_valid_q;
  logic [HANDLE_WIDTH-1:0] out_handle_q;
  logic                    out_expire_q;
  logic                    out_drop_q;
  logic [1:0]              out_reason_q;
  logic [31:0]             out_deadline_q;
  logic                    out_clk;
  logic                    out_free;
  logic                    out_load;
  logic                    out_leave;

  assign decide_free = !decide_valid_q || out_free;
  assign out_load = decide_valid_q && out_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= decide_valid_q;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_handle_q <= decide_handle_q;
    out_expire_q <= decide_expire_q;
    out_drop_q <= decide_drop_q;
    out_reason_q <= decide_reason_q;
    out_deadline_q <= time_now + decide_span_q;
  end

  // reinsert, or reserve an export slot and release
  logic rq_valid_q;
  logic rq_clk;

  assign reinsert_valid = out_valid_q && !out_expire_q && !out_drop_q;
  assign expire_go = out_valid_q && out_expire_q && reserve_available && !rq_valid_q;

  always_comb begin
    if (!out_valid_q || out_drop_q) begin
      out_leave = 1'b1;
    end else if (out_expire_q) begin
      out_leave = expire_go;
    end else begin
      out_leave = command_ready;
    end
  end

  assign out_free = !out_valid_q || out_leave;

  assign command_valid = reinsert_valid || want_start;
  assign command_start = !reinsert_valid;
  assign command_handle = out_handle_q;
  assign command_value = reinsert_valid ? out_deadline_q : {24'd0, slot_q + 8'd1};

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_valid_q <= 1'b0;
    end else begin
      rq_valid_q <= expire_go || (rq_valid_q && !rq_ready);
    end
  end

  clock_gate u_rq_gate (
    .clk         (clk),
    .enable      (expire_go),
    .test_enable (scan_en),
    .gated_clk   (rq_clk)
  );

  always_ff @(posedge rq_clk) begin
    rq_handle <= out_handle_q;
    rq_reason <= out_reason_q;
  end

  assign rq_valid = rq_valid_q;
  assign reserve = expire_go;

  // events
  assign ev_flow_swept = data_valid;
  assign ev_walk_cycle = walk_q;
  assign ev_slot_started = start_sent;
  assign ev_count_limit_export = expire_go && out_reason_q == REASON_COUNT_LIMIT;

endmodule
