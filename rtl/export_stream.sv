// Export stream output

module export_stream (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [255:0] beat_data,
  input  logic         beat_last,

  output logic         exp_tvalid,
  input  logic         exp_tready,
  output logic [255:0] exp_tdata,
  output logic         exp_tlast,

  output logic         ev_exported
);

  logic         out_valid_q;
  logic [255:0] out_data_q;
  logic         out_last_q;
  logic         out_load;
  logic         next_valid_q;
  logic [255:0] next_data_q;
  logic         next_last_q;
  logic         next_clk;
  logic         sent_q;

  // exp_tready loads the output register directly, so the beat changes in
  // the cycle after a transfer. A registered ready would repeat the beat.
  assign out_load = exp_tready || !out_valid_q;

  // take a beat only while one of the two places is free
  assign beat_ready = !(out_valid_q && next_valid_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
      sent_q <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid_q <= next_valid_q || beat_valid;
      end
      next_valid_q <= beat_valid ? !out_load : (next_valid_q && !out_load);
      sent_q <= exp_tvalid && exp_tready && out_last_q;
    end
  end

  // The output register takes a mux enable and no clock gate, because a gate
  // enable is checked against the earlier gate clock and exp_tready arrives late.
  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data_q <= next_valid_q ? next_data_q : beat_data;
      out_last_q <= next_valid_q ? next_last_q : beat_last;
    end
  end

  // prefetch register
  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_data_q <= beat_data;
    next_last_q <= beat_last;
  end

  // Keep exp_tvalid low in every cycle in which the core is in reset.
  assign exp_tvalid = out_valid_q && !rst;
  assign exp_tdata = out_data_q;
  assign exp_tlast = out_last_q;
  assign ev_exported = sent_q;

endmodule
