// Bank update queue

module bank_queue
  import fex_pkg::*;
#(
  parameter int BANK_QUEUE_DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   update_valid,
  input  logic [ENTRY_WIDTH-1:0] update_entry,
  input  logic                   token_valid,
  input  logic [ROW_WIDTH-1:0]   token_row,
  input  logic [1:0]             token_reason,

  output logic                   head_valid,
  output logic [ENTRY_WIDTH-1:0] head_entry,
  input  logic                   head_issue,

  output logic [1:0]             credit_return,
  output logic                   ev_update_merged
);

  localparam int ENTRIES = BANK_QUEUE_DEPTH + LANDING;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(ENTRIES - 1);

  logic [ENTRY_WIDTH-1:0] entry [ENTRIES];
  logic [INDEX_WIDTH-1:0] head_index;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [COUNT_WIDTH-1:0] count;

  logic [INDEX_WIDTH-1:0] tail_index;
  logic [INDEX_WIDTH-1:0] after_write_index;
  logic [INDEX_WIDTH-1:0] token_index;
  logic                   tail_is_update;
  logic [ROW_WIDTH-1:0]   tail_row;
  logic [BYTES_WIDTH-1:0] tail_bytes;
  logic [PACKETS_WIDTH-1:0] tail_packets;
  logic [7:0]             tail_flags;
  logic                   tail_clk;
  logic                   tail_open;
  logic                   merge;
  logic                   append_update;
  logic                   append_token;
  logic [BYTES_WIDTH-1:0] merged_bytes;
  logic [PACKETS_WIDTH-1:0] merged_packets;
  logic [7:0]             merged_flags;
  logic [ENTRY_WIDTH-1:0] write_entry;

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    if (index == LAST_INDEX) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  // locate the tail
  assign tail_index = (write_index == '0) ? LAST_INDEX : write_index - 1'b1;

  // A tail that is leaving for the bank this cycle is already in the read stage,
  // so an update arriving now must take its own entry. Merging also stops once a
  // delta reaches its top bit, so the next add can never overflow.
  assign tail_open = (count != '0)
                   && tail_is_update
                   && (tail_row == update_entry[ENTRY_ROW_LSB +: ROW_WIDTH])
                   && !tail_bytes[BYTES_WIDTH-1]
                   && !tail_packets[PACKETS_WIDTH-1]
                   && !(head_issue && (count == COUNT_WIDTH'(1)));

  // merge or append
  assign merge = update_valid && (update_entry[ENTRY_KIND_LSB +: 2] == OP_UPDATE) && tail_open;
  assign append_update = update_valid && !merge;
  assign append_token = token_valid;

  // add the update to the tail deltas
  assign merged_bytes = tail_bytes + BYTES_WIDTH'(update_entry[ENTRY_BYTES_LSB +: 16]);
  assign merged_packets = tail_packets + 1'b1;
  assign merged_flags = tail_flags | update_entry[ENTRY_FLAGS_LSB +: 8];

  // Keep a copy of the tail counts beside the merge logic, to avoid reading them
  // back through the entry select. A token behind the update closes the tail.
  always_ff @(posedge clk) begin
    if (rst) begin
      tail_is_update <= 1'b0;
    end else if (append_token) begin
      tail_is_update <= 1'b0;
    end else if (append_update) begin
      tail_is_update <= (update_entry[ENTRY_KIND_LSB +: 2] == OP_UPDATE);
    end
  end

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (merge || append_update),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_row <= update_entry[ENTRY_ROW_LSB +: ROW_WIDTH];
    if (merge) begin
      tail_bytes <= merged_bytes;
      tail_packets <= merged_packets;
      tail_flags <= merged_flags;
    end else begin
      tail_bytes <= update_entry[ENTRY_BYTES_LSB +: BYTES_WIDTH];
      tail_packets <= update_entry[ENTRY_PACKETS_LSB +: PACKETS_WIDTH];
      tail_flags <= update_entry[ENTRY_FLAGS_LSB +: 8];
    end
  end

  // build the word to store
  always_comb begin
    write_entry = update_entry;
    if (merge) begin
      write_entry[ENTRY_BYTES_LSB +: BYTES_WIDTH] = merged_bytes;
      write_entry[ENTRY_PACKETS_LSB +: PACKETS_WIDTH] = merged_packets;
      write_entry[ENTRY_FLAGS_LSB +: 8] = merged_flags;
    end
  end

  // place the token behind the update
  assign after_write_index = next_index(write_index);
  assign token_index = append_update ? after_write_index : write_index;

  // store entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                   load;
    logic                   token_here;
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] value;
    logic [ENTRY_WIDTH-1:0] next_value;

    assign token_here = append_token && (token_index == INDEX_WIDTH'(i));
    assign load = (merge && (tail_index == INDEX_WIDTH'(i)))
               || (append_update && (write_index == INDEX_WIDTH'(i)))
               || token_here;

    always_comb begin
      next_value = write_entry;
      if (token_here) begin
        next_value[ENTRY_KIND_LSB +: 2] = OP_CLOSE;
        next_value[ENTRY_ROW_LSB +: ROW_WIDTH] = token_row;
        next_value[ENTRY_EXTRA_LSB +: 3] = {1'b0, token_reason};
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= next_value;
    end

    assign entry[i] = value;
  end

  // advance pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (head_issue) begin
        head_index <= next_index(head_index);
      end
      if (append_update && append_token) begin
        write_index <= next_index(after_write_index);
      end else if (append_update || append_token) begin
        write_index <= after_write_index;
      end
      count <= count + COUNT_WIDTH'(append_update) + COUNT_WIDTH'(append_token) - COUNT_WIDTH'(head_issue);
    end
  end

  // return credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= '0;
      ev_update_merged <= 1'b0;
    end else begin
      credit_return <= {1'b0, head_issue} + {1'b0, merge};
      ev_update_merged <= merge;
    end
  end

  // present the head
  assign head_valid = (count != '0);
  always_comb begin
    head_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (head_index == INDEX_WIDTH'(i)) begin
        head_entry = entry[i];
      end
    end
  end

endmodule
