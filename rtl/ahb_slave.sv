// AHB-Lite register slave

module ahb_slave
  import fex_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       ahb_hsel,
  input  logic [11:0]                ahb_haddr,
  input  logic [1:0]                 ahb_htrans,
  input  logic                       ahb_hwrite,
  input  logic [2:0]                 ahb_hsize,
  input  logic [31:0]                ahb_hwdata,
  input  logic                       ahb_hready,
  output logic                       ahb_hreadyout,
  output logic                       ahb_hresp,
  output logic [31:0]                ahb_hrdata,

  output logic                       core_request,
  output logic [REG_INDEX_WIDTH-1:0] core_address,
  output logic                       core_write,
  output logic [31:0]                core_write_data,
  input  logic                       core_acknowledge,
  input  logic [31:0]                core_read_data,
  input  logic                       core_busy
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND,
    STATE_CORE_START,
    STATE_CORE_ISSUE,
    STATE_CORE_WAIT
  } state_t;

  state_t state;
  state_t state_next;

  logic acknowledge_sync;
  logic busy_sync;

  logic [3:0] recovery_count;
  logic recovery_done;

  logic [REG_INDEX_WIDTH-1:0] access_address;
  logic access_write;
  logic access_clk;

  logic crossing_clk;
  logic read_data_clk;

  logic transfer;
  logic completing;
  logic accept;
  logic [9:0] word_index;
  logic word_access;
  logic id_hit;
  logic core_hit;
  logic issue;
  logic read_done;
  logic load_read_data;

  // synchronize the core status
  sync_bit u_sync_acknowledge (
    .clk (clk),
    .rst (rst),
    .d   (core_acknowledge),
    .q   (acknowledge_sync)
  );

  sync_bit u_sync_busy (
    .clk (clk),
    .rst (rst),
    .d   (core_busy),
    .q   (busy_sync)
  );

  // decode the address phase
  assign word_index = ahb_haddr[11:2];
  assign word_access = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'd0;
  assign id_hit = word_access && ahb_haddr == REG_ID;

  always_comb begin
    core_hit = 1'b0;
    if (word_access) begin
      if (word_index >= REG_CONTROL[11:2] && word_index <= REG_STATUS[11:2]) begin
        core_hit = 1'b1;
      end
      if (word_index >= REG_UPDATES_ACCEPTED[11:2] && word_index <= REG_COUNT_LIMIT_EXPORTS[11:2]) begin
        core_hit = 1'b1;
      end
      if (ahb_haddr[11:7] == REG_PROFILE_BASE[11:7]) begin
        core_hit = 1'b1;
      end
    end
  end

  assign transfer = ahb_hsel && ahb_hready && (ahb_htrans == 2'b10 || ahb_htrans == 2'b11);
  assign completing = state == STATE_IDLE || state == STATE_ERROR_SECOND;
  assign accept = transfer && completing && !rst;

  // Core accesses wait 15 cycles after a fabric reset, because a request cut by the
  // reset can still reach the core and the held address must not change under it.
  // This holds for any core clock faster than a third of the fabric clock.
  always_ff @(posedge clk) begin
    if (rst) begin
      recovery_count <= 4'd15;
    end else if (!recovery_done) begin
      recovery_count <= recovery_count - 4'd1;
    end
  end

  assign recovery_done = recovery_count == 4'd0;

  // step the transfer
  assign issue = state == STATE_CORE_START && !busy_sync && !acknowledge_sync && recovery_done;

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        state_next = STATE_IDLE;
      end
      STATE_ERROR_FIRST: begin
        state_next = STATE_ERROR_SECOND;
      end
      STATE_ERROR_SECOND: begin
        state_next = STATE_IDLE;
      end
      STATE_CORE_START: begin
        if (busy_sync) begin
          state_next = STATE_ERROR_FIRST;
        end else if (issue) begin
          state_next = STATE_CORE_ISSUE;
        end
      end
      STATE_CORE_ISSUE: begin
        if (busy_sync) begin
          state_next = STATE_ERROR_FIRST;
        end else begin
          state_next = STATE_CORE_WAIT;
        end
      end
      STATE_CORE_WAIT: begin
        if (busy_sync) begin
          state_next = STATE_ERROR_FIRST;
        end else if (acknowledge_sync) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase

    if (accept) begin
      if (id_hit) begin
        state_next = STATE_IDLE;
      end else if (core_hit) begin
        state_next = STATE_CORE_START;
      end else begin
        state_next = STATE_ERROR_FIRST;
      end
    end
  end

  // Reset enters the error response, so a data phase cut by the reset ends with ERROR.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_ERROR_FIRST;
    end else begin
      state <= state_next;
    end
  end

  // hold the accepted core access
  clock_gate u_clock_gate_access (
    .clk         (clk),
    .enable      (accept && core_hit),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_address <= ahb_haddr[REG_INDEX_WIDTH+1:2];
    access_write <= ahb_hwrite;
  end

  // launch address and data ahead of the request
  clock_gate u_clock_gate_crossing (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (crossing_clk)
  );

  always_ff @(posedge crossing_clk) begin
    core_address <= access_address;
    core_write <= access_write;
    core_write_data <= ahb_hwdata;
  end

  // drive the request level
  always_ff @(posedge clk) begin
    if (rst) begin
      core_request <= 1'b0;
    end else if (state == STATE_CORE_ISSUE && !busy_sync) begin
      core_request <= 1'b1;
    end else if (state == STATE_CORE_WAIT && (busy_sync || acknowledge_sync)) begin
      core_request <= 1'b0;
    end
  end

  // capture read data
  assign read_done = state == STATE_CORE_WAIT && acknowledge_sync && !busy_sync && !core_write;
  assign load_read_data = read_done || (accept && id_hit && !ahb_hwrite);

  clock_gate u_clock_gate_read_data (
    .clk         (clk),
    .enable      (load_read_data),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (read_done) begin
      ahb_hrdata <= core_read_data;
    end else begin
      ahb_hrdata <= ID_VALUE;
    end
  end

  // drive the response
  assign ahb_hreadyout = completing && !rst;
  assign ahb_hresp = (state == STATE_ERROR_FIRST || state == STATE_ERROR_SECOND) && !rst;

endmodule
