// Core-domain registers

module core_registers
  import fex_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       core_request,
  input  logic [REG_INDEX_WIDTH-1:0] core_address,
  input  logic                       core_write,
  input  logic [31:0]                core_write_data,
  output logic                       core_acknowledge,
  output logic [31:0]                core_read_data,
  output logic                       core_busy,

  output logic                       cfg_sweep_enable,
  output logic [4:0]                 cfg_tick_shift,
  output logic [7:0]                 cfg_revisit_limit,
  output logic [31:0]                cfg_idle [PROFILES],
  output logic [31:0]                cfg_fin_idle [PROFILES],
  output logic [31:0]                cfg_active [PROFILES],
  output logic                       init_active,
  output logic [7:0]                 init_row,

  input  logic                       ev_update_accepted,
  input  logic [BANKS-1:0]           ev_update_merged,
  input  logic [PACKETS_WIDTH-1:0]   ev_update_stale_count [BANKS],
  input  logic [BANKS-1:0]           ev_new_flow,
  input  logic [BANKS-1:0]           ev_new_flow_duplicate,
  input  logic                       ev_released,
  input  logic                       ev_exported,
  input  logic                       ev_flow_swept,
  input  logic                       ev_walk_cycle,
  input  logic                       ev_slot_started,
  input  logic                       ev_count_limit_export
);

  localparam int COUNTERS = 11;
  localparam int INCREMENT_WIDTH = 4;
  localparam int STALE_INDEX = 2;
  localparam int STALE_PAIR_WIDTH = PACKETS_WIDTH + 1;
  localparam int STALE_QUAD_WIDTH = PACKETS_WIDTH + 2;
  localparam int STALE_WIDTH = PACKETS_WIDTH + 3;

  localparam logic [REG_INDEX_WIDTH-1:0] INDEX_CONTROL = REG_CONTROL[REG_INDEX_WIDTH+1:2];
  localparam logic [REG_INDEX_WIDTH-1:0] INDEX_TICK_SHIFT = REG_TICK_SHIFT[REG_INDEX_WIDTH+1:2];
  localparam logic [REG_INDEX_WIDTH-1:0] INDEX_REVISIT_LIMIT = REG_REVISIT_LIMIT[REG_INDEX_WIDTH+1:2];
  localparam logic [REG_INDEX_WIDTH-1:0] INDEX_STATUS = REG_STATUS[REG_INDEX_WIDTH+1:2];
  localparam logic [11:0] COUNTER_ADDRESS [COUNTERS] = '{
    REG_UPDATES_ACCEPTED,
    REG_UPDATES_MERGED,
    REG_UPDATES_STALE,
    REG_NEW_FLOWS,
    REG_NEW_FLOWS_DUPLICATE,
    REG_FLOWS_RELEASED,
    REG_RECORDS_EXPORTED,
    REG_FLOWS_SWEPT,
    REG_WALK_CYCLES,
    REG_SLOTS_STARTED,
    REG_COUNT_LIMIT_EXPORTS
  };
  localparam logic [REG_INDEX_WIDTH-1:0] INDEX_PROFILE_BASE = REG_PROFILE_BASE[REG_INDEX_WIDTH+1:2];

  function automatic logic [INCREMENT_WIDTH-1:0] count_ones(input logic [BANKS-1:0] pulses);
    logic [INCREMENT_WIDTH-1:0] total;
    total = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      total = total + INCREMENT_WIDTH'(pulses[bank]);
    end
    return total;
  endfunction

  logic request_sync;
  logic request_idle_seen;
  logic access;
  logic write_access;
  logic read_clk;
  logic [31:0] read_value;

  logic init_clk;
  logic reset_seen;
  logic revisit_clk;

  logic [STALE_PAIR_WIDTH-1:0] stale_pair [4];
  logic [STALE_QUAD_WIDTH-1:0] stale_quad [2];

  logic [31:0] increment_next [COUNTERS];
  logic [31:0] counter [COUNTERS];

  logic [31:0] profile [PROFILES][3];

  logic profile_select;
  logic [2:0] profile_number;
  logic [1:0] profile_field;

  // synchronize the request
  sync_bit u_sync_request (
    .clk (clk),
    .rst (rst),
    .d   (core_request),
    .q   (request_sync)
  );

  // A request left high across a core reset is never executed, because the
  // fabric side answers it with ERROR. The request must be seen low once
  // before the next one is taken.
  assign access = request_sync && request_idle_seen && !core_acknowledge && !init_active;
  assign write_access = access && core_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_acknowledge <= 1'b0;
      request_idle_seen <= 1'b0;
    end else begin
      if (access) begin
        core_acknowledge <= 1'b1;
      end else if (!request_sync) begin
        core_acknowledge <= 1'b0;
      end
      if (!request_sync) begin
        request_idle_seen <= 1'b1;
      end
    end
  end

  // initialize the memories after reset
  clock_gate u_clock_gate_init (
    .clk         (clk),
    .enable      (init_active || rst),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (rst) begin
      init_row <= '0;
    end else begin
      init_row <= init_row + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
    end else if (init_row == 8'd255) begin
      init_active <= 1'b0;
    end
  end

  assign core_busy = init_active;

  // write control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_sweep_enable <= 1'b0;
      cfg_tick_shift <= TICK_SHIFT_RESET;
      reset_seen <= 1'b1;
    end else if (write_access) begin
      if (core_address == INDEX_CONTROL) begin
        cfg_sweep_enable <= core_write_data[0];
      end
      if (core_address == INDEX_TICK_SHIFT) begin
        cfg_tick_shift <= core_write_data[4:0];
      end
      if (core_address == INDEX_STATUS && core_write_data[1]) begin
        reset_seen <= 1'b0;
      end
    end
  end

  clock_gate u_clock_gate_revisit (
    .clk         (clk),
    .enable      ((write_access && core_address == INDEX_REVISIT_LIMIT) || rst),
    .test_enable (scan_en),
    .gated_clk   (revisit_clk)
  );

  always_ff @(posedge revisit_clk) begin
    if (rst) begin
      cfg_revisit_limit <= REVISIT_LIMIT_RESET;
    end else begin
      cfg_revisit_limit <= core_write_data[7:0];
    end
  end

  // store the profile table
  assign profile_select = core_address[REG_INDEX_WIDTH-1:5] == INDEX_PROFILE_BASE[REG_INDEX_WIDTH-1:5];
  assign profile_number = core_address[4:2];
  assign profile_field = core_address[1:0];

  for (genvar number = 0; number < PROFILES; number++) begin : g_profile
    for (genvar field = 0; field < 3; field++) begin : g_field
      logic field_clk;
      logic [31:0] value;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      ((write_access && profile_select && profile_number == 3'(number) && profile_field == 2'(field)) || rst),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
      );

      always_ff @(posedge field_clk) begin
        if (rst) begin
          value <= '0;
        end else begin
          value <= core_write_data;
        end
      end

      assign profile[number][field] = value;
    end

    assign cfg_idle[number] = profile[number][0];
    assign cfg_fin_idle[number] = profile[number][1];
    assign cfg_active[number] = profile[number][2];
  end

  // Add the stale counts one level per cycle, because each can reach 2^23 and
  // arrives from a bank channel. Each pair is the two banks of one channel, so
  // the first add can be placed at the channel mouth.
  always_ff @(posedge clk) begin
    if (rst) begin
      stale_pair <= '{default: '0};
      stale_quad <= '{default: '0};
    end else begin
      for (int pair = 0; pair < 4; pair++) begin
        stale_pair[pair] <= STALE_PAIR_WIDTH'(ev_update_stale_count[2 * pair])
                          + STALE_PAIR_WIDTH'(ev_update_stale_count[2 * pair + 1]);
      end
      for (int quad = 0; quad < 2; quad++) begin
        stale_quad[quad] <= STALE_QUAD_WIDTH'(stale_pair[2 * quad])
                          + STALE_QUAD_WIDTH'(stale_pair[2 * quad + 1]);
      end
    end
  end

  // sum the events of each counter
  assign increment_next[0] = 32'(ev_update_accepted);
  assign increment_next[1] = 32'(count_ones(ev_update_merged));
  assign increment_next[2] = 32'(stale_quad[0]) + 32'(stale_quad[1]);
  assign increment_next[3] = 32'(count_ones(ev_new_flow));
  assign increment_next[4] = 32'(count_ones(ev_new_flow_duplicate));
  assign increment_next[5] = 32'(ev_released);
  assign increment_next[6] = 32'(ev_exported);
  assign increment_next[7] = 32'(ev_flow_swept);
  assign increment_next[8] = 32'(ev_walk_cycle);
  assign increment_next[9] = 32'(ev_slot_started);
  assign increment_next[10] = 32'(ev_count_limit_export);

  // count events
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    localparam int WIDTH = (index == STALE_INDEX) ? STALE_WIDTH : INCREMENT_WIDTH;

    logic counter_clk;
    logic [WIDTH-1:0] increment;
    logic [31:0] step;
    logic [15:0] count_low;
    logic [15:0] count_high;
    logic carry;

    always_ff @(posedge clk) begin
      if (rst) begin
        increment <= '0;
      end else begin
        increment <= increment_next[index][WIDTH-1:0];
      end
    end

    assign step = 32'(increment);

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (increment != '0 || carry || rst),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // The carry into the upper half is registered to keep each add within a
    // cycle. Reads add a pending carry back in, so the value is always exact.
    always_ff @(posedge counter_clk) begin
      if (rst) begin
        count_low <= '0;
        count_high <= '0;
        carry <= 1'b0;
      end else begin
        {carry, count_low} <= {1'b0, count_low} + {1'b0, step[15:0]};
        count_high <= count_high + step[31:16] + 16'(carry);
      end
    end

    assign counter[index] = {count_high + 16'(carry), count_low};
  end

  // select read data
  always_comb begin
    read_value = '0;
    case (core_address)
      INDEX_CONTROL: begin
        read_value[0] = cfg_sweep_enable;
      end
      INDEX_TICK_SHIFT: begin
        read_value[4:0] = cfg_tick_shift;
      end
      INDEX_REVISIT_LIMIT: begin
        read_value[7:0] = cfg_revisit_limit;
      end
      INDEX_STATUS: begin
        read_value[0] = !init_active;
        read_value[1] = reset_seen;
      end
      default: begin
        read_value = '0;
      end
    endcase

    for (int index = 0; index < COUNTERS; index++) begin
      if (core_address == COUNTER_ADDRESS[index][REG_INDEX_WIDTH+1:2]) begin
        read_value = read_value | counter[index];
      end
    end

    for (int number = 0; number < PROFILES; number++) begin
      for (int field = 0; field < 3; field++) begin
        if (core_address == INDEX_PROFILE_BASE + REG_INDEX_WIDTH'(4 * number + field)) begin
          read_value = read_value | profile[number][field];
        end
      end
    end
  end

  // hold read data for the fabric side
  clock_gate u_clock_gate_read (
    .clk         (clk),
    .enable      (access && !core_write),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    core_read_data <= read_value;
  end

endmodule
