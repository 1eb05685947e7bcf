// fakeram7_256x32 behavioural model

module fakeram7_256x32 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]    addr_in,
  input  logic [31:0]   wd_in,
  output logic [31:0]   rd_out
);

  logic [31:0] memory [256];

  // write the whole word
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Read on every enabled cycle, a write included, as the kit's macro does.
  // The word read is the one stored before the write, and the output is
  // unknown after a cycle with ce_in low.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
