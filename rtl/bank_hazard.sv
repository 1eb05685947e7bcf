// Bank row hazard and forwarding

module bank_hazard
  import fex_pkg::*;
(
  input  logic                    clk,

  input  logic [ROW_WIDTH-1:0]    read_row,
  input  logic [ROW_WIDTH-1:0]    stage_row,
  input  logic                    stage_write,
  input  logic [1:0]              buffer_count,

  input  logic [RECORD_WIDTH-1:0] memory_record,
  input  logic [STATE_WIDTH-1:0]  memory_state,

  input  logic                    write_valid,
  input  logic                    write_has_record,
  input  logic [ROW_WIDTH-1:0]    write_row,
  input  logic [RECORD_WIDTH-1:0] write_record,
  input  logic [STATE_WIDTH-1:0]  write_state,

  input  logic [1:0]              buffer_has_record,
  input  logic [ROW_WIDTH-1:0]    buffer_row [2],
  input  logic [RECORD_WIDTH-1:0] buffer_record [2],
  input  logic [STATE_WIDTH-1:0]  buffer_state [2],

  output logic [RECORD_WIDTH-1:0] forward_record,
  output logic [STATE_WIDTH-1:0]  forward_state
);

  logic       stage_match;
  logic       write_match;
  logic       buffer_match;
  logic       stage_loaded;
  logic       write_was_valid;
  logic [1:0] count_before;
  logic       pushed;
  logic       write_hit;
  logic [1:0] buffer_hit;

  // Compare rows in the read cycle so that the selects are flops when the memory
  // data arrives. A read cycle never writes the memory, so the write register
  // either keeps its row or takes the row now in the merge stage, and the buffer
  // at most takes the old write register at its end.
  always_ff @(posedge clk) begin
    stage_match <= (read_row == stage_row);
    write_match <= (read_row == write_row);
    buffer_match <= (read_row == buffer_row[0]);
    stage_loaded <= stage_write;
    write_was_valid <= write_valid;
    count_before <= buffer_count;
  end

  // locate the newest copy
  assign pushed = stage_loaded && write_was_valid;
  assign write_hit = stage_loaded ? stage_match : (write_was_valid && write_match);
  assign buffer_hit[0] = ((count_before != 2'd0) && buffer_match)
                      || ((count_before == 2'd0) && pushed && write_match);
  assign buffer_hit[1] = (count_before == 2'd1) && pushed && write_match;

  // Every pending write carries a state word, and buffer entry 1 is younger than entry 0.
  always_comb begin
    if (write_hit) begin
      forward_state = write_state;
    end else if (buffer_hit[1]) begin
      forward_state = buffer_state[1];
    end else if (buffer_hit[0]) begin
      forward_state = buffer_state[0];
    end else begin
      forward_state = memory_state;
    end
  end

  // A link write or close carries no record, so the search passes over it.
  always_comb begin
    if (write_hit && write_has_record) begin
      forward_record = write_record;
    end else if (buffer_hit[1] && buffer_has_record[1]) begin
      forward_record = buffer_record[1];
    end else if (buffer_hit[0] && buffer_has_record[0]) begin
      forward_record = buffer_record[0];
    end else begin
      forward_record = memory_record;
    end
  end

endmodule
