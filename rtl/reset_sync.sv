// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic first_stage;
  logic second_stage;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      second_stage <= first_stage;
    end
  end

  // In test mode the pin drives the reset directly, so scan capture controls it.
  assign rst_out = test_mode ? !rst_n_in : second_stage;

endmodule
