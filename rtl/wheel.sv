// Timing wheel

module wheel
  import fex_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [31:0]             time_now,
  input  logic [4:0]              cfg_tick_shift,
  input  logic [7:0]              cfg_revisit_limit,
  input  logic [31:0]             cfg_idle [PROFILES],
  input  logic [31:0]             cfg_fin_idle [PROFILES],
  input  logic [31:0]             cfg_active [PROFILES],
  input  logic                    init_active,
  input  logic [7:0]              init_row,

  input  logic                    ins_valid [BANKS],
  output logic                    ins_ready [BANKS],
  input  logic [HANDLE_WIDTH-1:0] ins_handle [BANKS],
  input  logic [2:0]              ins_profile [BANKS],
  input  logic [7:0]              ins_flags [BANKS],
  input  logic [31:0]             ins_time [BANKS],

  input  logic                    command_valid,
  output logic                    command_ready,
  input  logic                    command_start,
  input  logic [HANDLE_WIDTH-1:0] command_handle,
  input  logic [31:0]             command_value,

  output logic [7:0]              now_slot,
  output logic                    start_valid,
  output logic                    start_empty,
  output logic [HANDLE_WIDTH-1:0] start_head,
  output logic [HANDLE_WIDTH-1:0] start_tail,

  output logic                    link_valid,
  output logic [HANDLE_WIDTH-1:0] link_handle,
  output logic [HANDLE_WIDTH-1:0] link_value,
  input  logic [1:0]              link_count [BANKS]
);

  localparam int QUEUE_DEPTH = 4;
  localparam int CACHE_ENTRIES = 4;
  localparam int COMMAND_WIDTH = 1 + HANDLE_WIDTH + 32;

  // time in slot units
  logic [31:0] slot_mask;
  logic [30:0] wide_mask;
  logic [31:0] now_base_q;
  logic [7:0]  now_slot_q;

  assign slot_mask = 32'hFFFF_FFFF << cfg_tick_shift;
  assign wide_mask = 31'h7FFF_FFFF << (6'(cfg_tick_shift) + 6'd8);

  always_ff @(posedge clk) begin
    now_base_q <= time_now & slot_mask;
    now_slot_q <= 8'(time_now >> cfg_tick_shift);
  end

  assign now_slot = now_slot_q;

  // new flow requests
  logic                    ready_q [BANKS];
  logic                    ready_next [BANKS];
  logic [2:0]              pointer_q;
  logic                    take;
  logic [2:0]              take_bank;
  logic                    pick_found;
  logic [2:0]              pick_bank;

  logic                    new_valid_q;
  logic [HANDLE_WIDTH-1:0] new_handle_q;
  logic [2:0]              new_profile_q;
  logic                    new_closing_q;
  logic [31:0]             new_time_q;
  logic                    new_clk;
  logic                    new_move;

  logic                    flow_valid_q;
  logic [HANDLE_WIDTH-1:0] flow_handle_q;
  logic [31:0]             flow_time_q;
  logic [31:0]             flow_span_q;
  logic                    flow_clk;
  logic                    flow_free;
  logic [31:0]             new_idle;
  logic [31:0]             new_fin;
  logic [31:0]             new_active;
  logic [31:0]             new_span;
  logic                    due_valid_q;
  logic [HANDLE_WIDTH-1:0] due_handle_q;
  logic [31:0]             due_deadline_q;
  logic                    due_clk;
  logic                    due_free;
  logic                    due_load;

  // find the granted bank and the next bank in turn
  always_comb begin
    take = 1'b0;
    take_bank = '0;
    pick_found = 1'b0;
    pick_bank = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (ins_valid[bank] && ready_q[bank]) begin
        take = 1'b1;
        take_bank = 3'(bank);
      end
    end
    for (int offset = BANKS - 1; offset >= 0; offset--) begin
      if (ins_valid[3'(pointer_q + 3'(offset))]) begin
        pick_found = 1'b1;
        pick_bank = 3'(pointer_q + 3'(offset));
      end
    end
  end

  // offer ready one cycle ahead, only when the first stage will be empty
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      ready_next[bank] = !take && !(new_valid_q && !new_move) && pick_found && pick_bank == 3'(bank);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        ready_q[bank] <= 1'b0;
      end
      pointer_q <= '0;
      new_valid_q <= 1'b0;
      flow_valid_q <= 1'b0;
      due_valid_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      if (take) begin
        pointer_q <= take_bank + 3'd1;
      end
      new_valid_q <= take || (new_valid_q && !new_move);
      if (flow_free) begin
        flow_valid_q <= new_valid_q;
      end
      if (due_free) begin
        due_valid_q <= flow_valid_q;
      end
    end
  end

  assign ins_ready = ready_q;

  // capture the request
  clock_gate u_new_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (new_clk)
  );

  always_ff @(posedge new_clk) begin
    new_handle_q <= ins_handle[take_bank];
    new_profile_q <= ins_profile[take_bank];
    new_closing_q <= ins_flags[take_bank][TCP_FIN] || ins_flags[take_bank][TCP_RST];
    new_time_q <= ins_time[take_bank];
  end

  // take the shortest of the profile limits
  assign new_idle = cfg_idle[new_profile_q];
  assign new_fin = cfg_fin_idle[new_profile_q];
  assign new_active = cfg_active[new_profile_q];

  always_comb begin
    new_span = (new_fin < new_active) ? new_fin : new_active;
    if (!new_closing_q && new_idle < new_span) begin
      new_span = new_idle;
    end
  end

  assign new_move = new_valid_q && flow_free;

  clock_gate u_flow_gate (
    .clk         (clk),
    .enable      (new_move),
    .test_enable (scan_en),
    .gated_clk   (flow_clk)
  );

  always_ff @(posedge flow_clk) begin
    flow_handle_q <= new_handle_q;
    flow_time_q <= new_time_q;
    flow_span_q <= new_span;
  end

  // deadline of the new flow
  assign flow_free = !flow_valid_q || due_free;
  assign due_load = flow_valid_q && due_free;

  clock_gate u_due_gate (
    .clk         (clk),
    .enable      (due_load),
    .test_enable (scan_en),
    .gated_clk   (due_clk)
  );

  always_ff @(posedge due_clk) begin
    due_handle_q <= flow_handle_q;
    due_deadline_q <= flow_time_q + flow_span_q;
  end

  // command queue
  logic [COMMAND_WIDTH-1:0] queue_q [QUEUE_DEPTH];
  logic [1:0]             queue_write_q;
  logic [1:0]             queue_read_q;
  logic [2:0]             queue_count_q;
  logic                   queue_free;
  logic                   sweeper_push;
  logic                   new_push;
  logic                   push;
  logic                   pop;
  logic [COMMAND_WIDTH-1:0] push_entry;
  logic [COMMAND_WIDTH-1:0] head_entry;
  logic                   head_start;
  logic [31:0]            head_value;

  assign queue_free = queue_count_q != 3'(QUEUE_DEPTH);
  assign command_ready = queue_free;
  assign sweeper_push = command_valid && queue_free;
  assign new_push = due_valid_q && queue_free && !command_valid;
  assign due_free = !due_valid_q || new_push;
  assign push = sweeper_push || new_push;

  assign push_entry = sweeper_push ? {command_start, command_handle, command_value}
                                   : {1'b0, due_handle_q, due_deadline_q};

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic                     entry_clk;
    logic [COMMAND_WIDTH-1:0] entry_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && queue_write_q == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_entry;
    end

    assign queue_q[entry] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (push) begin
        queue_write_q <= queue_write_q + 2'd1;
      end
      if (pop) begin
        queue_read_q <= queue_read_q + 2'd1;
      end
      queue_count_q <= queue_count_q + 3'(push) - 3'(pop);
    end
  end

  assign head_entry = queue_q[queue_read_q];
  assign head_start = head_entry[COMMAND_WIDTH-1];
  assign head_value = head_entry[31:0];

  // stage 1: distance to the deadline slot and lateness of the sweeper
  logic                    prep_valid_q;
  logic                    prep_start_q;
  logic [HANDLE_WIDTH-1:0] prep_handle_q;
  logic [7:0]              prep_slot_q;
  logic [7:0]              prep_late_q;
  logic [31:0]             prep_distance_q;
  logic [7:0]              base_q;
  logic                    prep_clk;
  logic                    prep_free;

  // The base is the slot of the newest slot start that has left the queue.
  // Commands behind it issue after it, so their targets count from it.
  always_ff @(posedge clk) begin
    if (rst) begin
      prep_valid_q <= 1'b0;
      base_q <= '0;
    end else begin
      if (prep_free) begin
        prep_valid_q <= pop;
      end
      if (pop && head_start) begin
        base_q <= head_value[7:0];
      end
    end
  end

  assign pop = queue_count_q != '0 && prep_free;

  clock_gate u_prep_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (prep_clk)
  );

  always_ff @(posedge prep_clk) begin
    prep_start_q <= head_start;
    prep_handle_q <= head_entry[COMMAND_WIDTH-2 -: HANDLE_WIDTH];
    prep_slot_q <= head_start ? head_value[7:0] : base_q;
    prep_late_q <= now_slot_q - base_q;
    prep_distance_q <= (head_value & slot_mask) - now_base_q;
  end

  // stage 2: saturate the distance and add the lateness
  logic                    aim_valid_q;
  logic                    aim_start_q;
  logic [HANDLE_WIDTH-1:0] aim_handle_q;
  logic [7:0]              aim_slot_q;
  logic [8:0]              aim_sum_q;
  logic                    aim_clk;
  logic                    aim_free;
  logic                    aim_load;
  logic                    distance_far;
  logic [7:0]              distance_near;
  logic [7:0]              ahead;

  assign distance_far = |(prep_distance_q[30:0] & wide_mask);
  assign distance_near = 8'(prep_distance_q >> cfg_tick_shift);

  always_comb begin
    if (prep_distance_q[31]) begin
      ahead = 8'd0;
    end else if (distance_far) begin
      ahead = 8'd255;
    end else begin
      ahead = distance_near;
    end
  end

  assign prep_free = !prep_valid_q || aim_free;
  assign aim_load = prep_valid_q && aim_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      aim_valid_q <= 1'b0;
    end else if (aim_free) begin
      aim_valid_q <= prep_valid_q;
    end
  end

  clock_gate u_aim_gate (
    .clk         (clk),
    .enable      (aim_load),
    .test_enable (scan_en),
    .gated_clk   (aim_clk)
  );

  always_ff @(posedge aim_clk) begin
    aim_start_q <= prep_start_q;
    aim_handle_q <= prep_handle_q;
    aim_slot_q <= prep_slot_q;
    aim_sum_q <= {1'b0, prep_late_q} + {1'b0, ahead};
  end

  // stage 3: clamp to one slot ahead and the revisit limit
  logic                    issue_valid_q;
  logic                    issue_start_q;
  logic [HANDLE_WIDTH-1:0] issue_handle_q;
  logic [7:0]              issue_slot_q;
  logic                    issue_clk;
  logic                    issue_free;
  logic                    issue_load;
  logic                    issue_go;
  logic [7:0]              cap;
  logic [7:0]              step;

  assign cap = (cfg_revisit_limit == '0) ? 8'd1 : cfg_revisit_limit;

  always_comb begin
    if (aim_sum_q == '0) begin
      step = 8'd1;
    end else if (aim_sum_q > {1'b0, cap}) begin
      step = cap;
    end else begin
      step = aim_sum_q[7:0];
    end
  end

  assign aim_free = !aim_valid_q || issue_free;
  assign issue_load = aim_valid_q && issue_free;
  assign issue_free = !issue_valid_q || issue_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid_q <= 1'b0;
    end else if (issue_free) begin
      issue_valid_q <= aim_valid_q;
    end
  end

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_start_q <= aim_start_q;
    issue_handle_q <= aim_handle_q;
    issue_slot_q <= aim_start_q ? aim_slot_q : aim_slot_q + step;
  end

  // recent heads, cleared at every slot start
  logic                    cache_valid_q [CACHE_ENTRIES];
  logic [7:0]              cache_slot_q [CACHE_ENTRIES];
  logic [HANDLE_WIDTH-1:0] cache_head_q [CACHE_ENTRIES];
  logic [1:0]              cache_pointer_q;
  logic                    hit;
  logic [1:0]              hit_index;

  always_comb begin
    hit = 1'b0;
    hit_index = '0;
    for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
      if (cache_valid_q[entry] && cache_slot_q[entry] == issue_slot_q) begin
        hit = 1'b1;
        hit_index = 2'(entry);
      end
    end
  end

  // write stage
  logic                    write_start_q;
  logic                    write_miss_q;
  logic                    write_hit_q;
  logic [7:0]              write_slot_q;
  logic [HANDLE_WIDTH-1:0] write_handle_q;
  logic [HANDLE_WIDTH-1:0] write_old_q;
  logic                    write_clk;
  logic                    busy_a;
  logic                    busy_b;
  logic                    insert_go;

  assign busy_a = write_start_q || write_miss_q || (write_hit_q && !write_slot_q[0]);
  assign busy_b = write_start_q || write_miss_q || (write_hit_q && write_slot_q[0]);

  // check room in the link queue of the flow's bank
  logic [2:0] issue_bank;
  logic [2:0] links_pending;
  logic       link_room;
  logic       links_idle;

  assign issue_bank = issue_handle_q[2:0];
  assign links_pending = 3'(link_count[issue_bank])
                       + 3'((write_miss_q || write_hit_q) && write_handle_q[2:0] == issue_bank)
                       + 3'(link_valid && link_handle[2:0] == issue_bank);
  assign link_room = links_pending <= 3'd1;

  always_comb begin
    links_idle = !write_miss_q && !write_hit_q && !link_valid;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (link_count[bank] != '0) begin
        links_idle = 1'b0;
      end
    end
  end

  // A slot start waits until every earlier link write has reached its bank,
  // so no sweep read of the new chain can overtake the link of a flow on it.
  always_comb begin
    issue_go = 1'b0;
    if (issue_valid_q && !init_active) begin
      if (issue_start_q) begin
        issue_go = !busy_a && !busy_b && links_idle;
      end else if (hit) begin
        issue_go = link_room;
      end else begin
        issue_go = link_room && !(issue_slot_q[0] ? busy_b : busy_a);
      end
    end
  end

  assign insert_go = issue_go && !issue_start_q;

  // update the head cache
  for (genvar entry = 0; entry < CACHE_ENTRIES; entry++) begin : g_cache
    logic                    entry_clk;
    logic                    entry_write;
    logic [7:0]              slot_q;
    logic [HANDLE_WIDTH-1:0] head_q;

    assign entry_write = insert_go && (hit ? hit_index == 2'(entry) : cache_pointer_q == 2'(entry));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot_q <= issue_slot_q;
      head_q <= issue_handle_q;
    end

    assign cache_slot_q[entry] = slot_q;
    assign cache_head_q[entry] = head_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        cache_valid_q[entry] <= 1'b0;
      end else if (issue_go && issue_start_q) begin
        cache_valid_q[entry] <= 1'b0;
      end else if (entry_write) begin
        cache_valid_q[entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cache_pointer_q <= '0;
      write_start_q <= 1'b0;
      write_miss_q <= 1'b0;
      write_hit_q <= 1'b0;
    end else begin
      if (insert_go && !hit) begin
        cache_pointer_q <= cache_pointer_q + 2'd1;
      end
      write_start_q <= issue_go && issue_start_q;
      write_miss_q <= insert_go && !hit;
      write_hit_q <= insert_go && hit;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (issue_go),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_slot_q <= issue_slot_q;
    write_handle_q <= issue_handle_q;
    write_old_q <= cache_head_q[hit_index];
  end

  // wheel macros
  logic        a_enable;
  logic        a_write;
  logic [7:0]  a_address;
  logic [31:0] a_write_data;
  logic [31:0] a_read_data;
  logic        b_enable;
  logic        b_write;
  logic [7:0]  b_address;
  logic [31:0] b_write_data;
  logic [31:0] b_read_data;
  logic [11:0] head_word;
  logic [HANDLE_WIDTH-1:0] tail_handle;
  logic        chain_empty;
  logic        tail_a;
  logic        tail_b;
  logic [31:0] insert_word;

  assign head_word = write_slot_q[0] ? b_read_data[11:0] : a_read_data[11:0];
  assign tail_handle = write_slot_q[0] ? a_read_data[HANDLE_WIDTH-1:0] : b_read_data[HANDLE_WIDTH-1:0];
  assign chain_empty = !head_word[WHEEL_VALID_BIT];

  // Write the tail in the same cycle as the head when the read shows an empty
  // chain. The tail macro was reserved for this cycle when the miss issued.
  assign tail_a = write_miss_q && write_slot_q[0] && chain_empty;
  assign tail_b = write_miss_q && !write_slot_q[0] && chain_empty;

  assign insert_word = {20'd0, 1'b1, write_handle_q};

  assign a_write = init_active || write_start_q || ((write_miss_q || write_hit_q) && !write_slot_q[0]) || tail_a;
  assign b_write = init_active || write_start_q || ((write_miss_q || write_hit_q) && write_slot_q[0]) || tail_b;
  assign a_enable = a_write || (issue_go && (issue_start_q || (!hit && !issue_slot_q[0])));
  assign b_enable = b_write || (issue_go && (issue_start_q || (!hit && issue_slot_q[0])));

  assign a_address = init_active ? init_row : (busy_a ? write_slot_q : issue_slot_q);
  assign b_address = init_active ? init_row : (busy_b ? write_slot_q : issue_slot_q);
  assign a_write_data = (init_active || write_start_q) ? '0 : insert_word;
  assign b_write_data = (init_active || write_start_q) ? '0 : insert_word;

  sram_wheel u_wheel_a (
    .clk        (clk),
    .enable     (a_enable),
    .write      (a_write),
    .address    (a_address),
    .write_data (a_write_data),
    .read_data  (a_read_data)
  );

  sram_wheel u_wheel_b (
    .clk        (clk),
    .enable     (b_enable),
    .write      (b_write),
    .address    (b_address),
    .write_data (b_write_data),
    .read_data  (b_read_data)
  );

  // link writes and slot start results
  logic                    link_valid_q;
  logic [HANDLE_WIDTH-1:0] link_handle_q;
  logic [HANDLE_WIDTH-1:0] link_value_q;
  logic                    link_clk;
  logic                    link_load;
  logic                    start_valid_q;
  logic                    start_empty_q;
  logic [HANDLE_WIDTH-1:0] start_head_q;
  logic [HANDLE_WIDTH-1:0] start_tail_q;
  logic                    start_clk;

  assign link_load = write_hit_q || (write_miss_q && !chain_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid_q <= 1'b0;
      start_valid_q <= 1'b0;
    end else begin
      link_valid_q <= link_load;
      start_valid_q <= write_start_q;
    end
  end

  clock_gate u_link_gate (
    .clk         (clk),
    .enable      (link_load),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_handle_q <= write_handle_q;
    link_value_q <= write_hit_q ? write_old_q : head_word[HANDLE_WIDTH-1:0];
  end

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (write_start_q),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_empty_q <= !head_word[WHEEL_VALID_BIT];
    start_head_q <= head_word[HANDLE_WIDTH-1:0];
    start_tail_q <= tail_handle;
  end

  assign link_valid = link_valid_q;
  assign link_handle = link_handle_q;
  assign link_value = link_value_q;
  assign start_valid = start_valid_q;
  assign start_empty = start_empty_q;
  assign start_head = start_head_q;
  assign start_tail = start_tail_q;

endmodule
