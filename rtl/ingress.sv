// Update ingress

module ingress
  import fex_pkg::*;
#(
  parameter int BANK_QUEUE_DEPTH = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    init_active,

  input  logic                    upd_valid,
  output logic                    upd_ready,
  input  logic [UPD_WIDTH-1:0]    upd_data,

  input  logic                    token_valid,
  input  logic [HANDLE_WIDTH-1:0] token_handle,
  input  logic [1:0]              token_reason,
  input  logic                    release_offered,
  output logic                    token_room,

  output logic [BANKS-1:0]        xfer_update_valid,
  output logic [ENTRY_WIDTH-1:0]  xfer_update_entry,
  output logic [BANKS-1:0]        xfer_token_valid,
  output logic [ROW_WIDTH-1:0]    xfer_token_row,
  output logic [1:0]              xfer_token_reason,
  input  logic [1:0]              credit_return [BANKS],

  output logic                    ev_update_accepted
);

  localparam int SKID_DEPTH = 5;
  localparam int SKID_INDEX_WIDTH = 3;
  localparam int SKID_COUNT_WIDTH = 3;
  localparam int CREDITS = BANK_QUEUE_DEPTH + LANDING;
  localparam int CREDIT_WIDTH = 4;
  localparam int SLOT_WIDTH = 1 + BANK_WIDTH + ENTRY_WIDTH + 1 + BANK_WIDTH + ROW_WIDTH + 2;

  // pin registers
  logic                     valid_pin;
  logic                     ready_pin;
  logic [HANDLE_WIDTH-1:0]  handle_pin;
  logic [15:0]              length_pin;
  logic [31:0]              timestamp_pin;
  logic [7:0]               flags_pin;
  logic                     new_flow_pin;
  logic [2:0]               profile_pin;
  logic [127:0]             key_pin;

  logic                     upd_ready_q;
  logic                     accepted;
  logic [ENTRY_WIDTH-1:0]   formatted;
  logic [SLOT_WIDTH-1:0]    write_slot;

  logic [SLOT_WIDTH-1:0]    slot [SKID_DEPTH];
  logic [SKID_INDEX_WIDTH-1:0] head_index;
  logic [SKID_INDEX_WIDTH-1:0] write_index;
  logic [SKID_COUNT_WIDTH-1:0] count;
  logic                     slot_write;

  logic [SLOT_WIDTH-1:0]    head_slot;
  logic                     head_has_update;
  logic [BANK_WIDTH-1:0]    head_update_bank;
  logic [ENTRY_WIDTH-1:0]   head_entry;
  logic                     head_has_token;
  logic [BANK_WIDTH-1:0]    head_token_bank;
  logic [ROW_WIDTH-1:0]     head_token_row;
  logic [1:0]               head_token_reason;

  logic [CREDIT_WIDTH-1:0]  credit [BANKS];
  logic [BANKS-1:0]         update_need;
  logic [BANKS-1:0]         token_need;
  logic [BANKS-1:0]         bank_ok;
  logic                     dispatch;
  logic [SKID_COUNT_WIDTH+1:0] pending;
  logic                     transport_clk;

  function automatic logic [SKID_INDEX_WIDTH-1:0] next_index(input logic [SKID_INDEX_WIDTH-1:0] index);
    if (index == SKID_INDEX_WIDTH'(SKID_DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  // sample the west pins
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pin <= 1'b0;
      ready_pin <= 1'b0;
    end else begin
      valid_pin <= upd_valid;
      ready_pin <= upd_ready;
    end
  end

  always_ff @(posedge clk) begin
    handle_pin <= upd_data[UPD_HANDLE_LSB +: HANDLE_WIDTH];
    length_pin <= upd_data[UPD_LENGTH_LSB +: 16];
    timestamp_pin <= upd_data[UPD_TIMESTAMP_LSB +: 32];
    flags_pin <= upd_data[UPD_FLAGS_LSB +: 8];
    new_flow_pin <= upd_data[UPD_NEW_FLOW_BIT];
    profile_pin <= upd_data[UPD_PROFILE_LSB +: 3];
    key_pin <= upd_data[UPD_KEY_LSB +: 128];
  end

  assign accepted = valid_pin && ready_pin;
  assign ev_update_accepted = accepted;

  // Format the queue entry. An update starts with one packet and its length,
  // and carries no key, so the key bits hold the delta counters.
  always_comb begin
    formatted = '0;
    formatted[ENTRY_KIND_LSB +: 2] = new_flow_pin ? OP_NEW_FLOW : OP_UPDATE;
    formatted[ENTRY_ROW_LSB +: ROW_WIDTH] = handle_pin[HANDLE_WIDTH-1:BANK_WIDTH];
    formatted[ENTRY_TIME_LSB +: 32] = timestamp_pin;
    formatted[ENTRY_FLAGS_LSB +: 8] = flags_pin;
    formatted[ENTRY_EXTRA_LSB +: 3] = profile_pin;
    formatted[ENTRY_BYTES_LSB +: 16] = length_pin;
    if (new_flow_pin) begin
      formatted[ENTRY_KEY_LSB +: 128] = key_pin;
    end else begin
      formatted[ENTRY_PACKETS_LSB +: PACKETS_WIDTH] = PACKETS_WIDTH'(1);
    end
  end

  // pair the update with the release token of the same cycle
  assign write_slot = {accepted, handle_pin[BANK_WIDTH-1:0], formatted,
                       token_valid, token_handle[BANK_WIDTH-1:0],
                       token_handle[HANDLE_WIDTH-1:BANK_WIDTH], token_reason};
  assign slot_write = accepted || token_valid;

  // skid FIFO
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_slot
    logic                  slot_clk;
    logic [SLOT_WIDTH-1:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write && (write_index == SKID_INDEX_WIDTH'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= write_slot;
    end

    assign slot[i] = value;
  end

  always_comb begin
    head_slot = '0;
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (head_index == SKID_INDEX_WIDTH'(i)) begin
        head_slot = slot[i];
      end
    end
  end
  assign {head_has_update, head_update_bank, head_entry,
          head_has_token, head_token_bank, head_token_row, head_token_reason} = head_slot;

  // check credits of both lanes
  for (genvar b = 0; b < BANKS; b++) begin : g_need
    assign update_need[b] = head_has_update && (head_update_bank == BANK_WIDTH'(b));
    assign token_need[b] = head_has_token && (head_token_bank == BANK_WIDTH'(b));
    assign bank_ok[b] = (update_need[b] && token_need[b]) ? (credit[b] > CREDIT_WIDTH'(1))
                      : (update_need[b] || token_need[b]) ? (credit[b] != '0)
                      : 1'b1;
  end

  assign dispatch = (count != '0) && (&bank_ok);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (slot_write) begin
        write_index <= next_index(write_index);
      end
      if (dispatch) begin
        head_index <= next_index(head_index);
      end
      count <= count + SKID_COUNT_WIDTH'(slot_write) - SKID_COUNT_WIDTH'(dispatch);
    end
  end

  // count bank credits
  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    logic [CREDIT_WIDTH-1:0] taken;

    assign taken = dispatch ? (CREDIT_WIDTH'(update_need[b]) + CREDIT_WIDTH'(token_need[b])) : '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        credit[b] <= CREDIT_WIDTH'(CREDITS);
      end else begin
        credit[b] <= credit[b] - taken + CREDIT_WIDTH'(credit_return[b]);
      end
    end
  end

  // transport register
  always_ff @(posedge clk) begin
    if (rst) begin
      xfer_update_valid <= '0;
      xfer_token_valid <= '0;
    end else begin
      xfer_update_valid <= dispatch ? update_need : '0;
      xfer_token_valid <= dispatch ? token_need : '0;
    end
  end

  clock_gate u_transport_gate (
    .clk         (clk),
    .enable      (dispatch),
    .test_enable (scan_en),
    .gated_clk   (transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    xfer_update_entry <= head_entry;
    xfer_token_row <= head_token_row;
    xfer_token_reason <= head_token_reason;
  end

  // Reserve places for everything that can still arrive without a new decision:
  // the slot being written, an update accepted now and the token of the handle on
  // the release port. Ready and a new release offer both need two places free.
  assign pending = (SKID_COUNT_WIDTH+2)'(count)
                 + (SKID_COUNT_WIDTH+2)'(slot_write)
                 - (SKID_COUNT_WIDTH+2)'(dispatch)
                 + (SKID_COUNT_WIDTH+2)'(upd_ready_q)
                 + (SKID_COUNT_WIDTH+2)'(release_offered);
  assign token_room = (pending <= (SKID_COUNT_WIDTH+2)'(SKID_DEPTH - 2));

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_ready_q <= 1'b0;
    end else begin
      upd_ready_q <= token_room && !init_active;
    end
  end

  // Hold ready low from the first instant of a reset, before the flop can see it.
  assign upd_ready = upd_ready_q && !rst;

endmodule
