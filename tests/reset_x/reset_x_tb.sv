// Control outputs after reset from an unknown start

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES = 400;
  localparam int OUTPUTS = 7;
  localparam int INT_NONE = -1000000;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  wire upd_ready;
  wire rel_valid;
  wire [10:0] rel_handle;
  wire exp_tvalid;
  wire [255:0] exp_tdata;
  wire exp_tlast;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  // hold every input idle
  fex dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .upd_valid     (1'b0),
    .upd_ready     (upd_ready),
    .upd_data      ('0),
    .rel_valid     (rel_valid),
    .rel_ready     (1'b0),
    .rel_handle    (rel_handle),
    .exp_tvalid    (exp_tvalid),
    .exp_tready    (1'b0),
    .exp_tdata     (exp_tdata),
    .exp_tlast     (exp_tlast),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .time_now      ('0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;

  string names [OUTPUTS] = '{"upd_ready", "rel_valid", "exp_tvalid", "exp_tlast", "ahb_hreadyout",
                             "ahb_hresp", "scan_out"};
  int first_unknown [OUTPUTS];
  int unknown_cycles [OUTPUTS];

  function automatic logic unknown(int index);
    case (index)
      0: return $isunknown(upd_ready);
      1: return $isunknown(rel_valid);
      2: return $isunknown(exp_tvalid);
      3: return $isunknown(exp_tlast);
      4: return $isunknown(ahb_hreadyout);
      5: return $isunknown(ahb_hresp);
      default: return $isunknown(dut.scan_out);
    endcase
  endfunction

  int cycle = -RESET_CYCLES - 3;
  bit sampling = 1'b0;

  // count core cycles from the release of the core reset
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Sample from a few cycles into the reset, once the synchronous resets have had edges to act on.
  // The outputs are sampled at the falling edge, away from the registers' updates.
  always @(negedge clk_core) begin
    if (sampling) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown(index)) begin
          unknown_cycles[index]++;
          if (first_unknown[index] == INT_NONE) begin
            first_unknown[index] = cycle;
          end
        end
      end
    end
  end

  initial begin
    int failures;
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      first_unknown[index] = INT_NONE;
      unknown_cycles[index] = 0;
    end

    // hold both resets from the first edge
    $display("check-reset-x: both resets asserted for %0d core cycles", RESET_CYCLES);
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    sampling = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk_core);
    rst_fabric_n = 1'b1;
    repeat (3) @(posedge clk_core);
    rst_core_n = 1'b1;
    $display("check-reset-x: resets released, running %0d core cycles with idle inputs", RUN_CYCLES);
    repeat (RUN_CYCLES) @(posedge clk_core);
    sampling = 1'b0;

    // report each output
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] == 0) begin
        $display("PASS %s: known in every sampled cycle", names[index]);
      end else begin
        $display("FAIL %s: X or Z in %0d cycles, first at cycle %0d from the core release", names[index],
                 unknown_cycles[index], first_unknown[index]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("PASS check-reset-x: %0d control outputs known after reset", OUTPUTS);
    end else begin
      $error("FAIL check-reset-x: %0d control outputs unknown after reset", failures);
    end
    $finish;
  end

endmodule
