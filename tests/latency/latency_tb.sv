// Update to stored record latency

`timescale 1ns/1ps

module latency_tb;

  import fex_pkg::*;

  localparam real CORE_PERIOD = 1.111;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int LIMIT = 7;
  localparam int TIMEOUT = 50;
  localparam int IDLE_CYCLES = 20;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic upd_valid = 1'b0;
  logic [UPD_WIDTH-1:0] upd_data = '0;
  logic [31:0] time_now = '0;
  wire upd_ready;

  fex dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_data      (upd_data),
    .rel_valid     (),
    .rel_ready     (1'b0),
    .rel_handle    (),
    .exp_tvalid    (),
    .exp_tready    (1'b0),
    .exp_tdata     (),
    .exp_tlast     (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .time_now      (time_now),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;

  // probe the record macro of every bank
  logic record_write [BANKS];
  logic [ROW_WIDTH-1:0] record_address [BANKS];

  `define RECORD_PROBE(bank) \
    assign record_write[bank] = dut.u_bank_``bank``.u_record.u_macro.ce_in && \
                                dut.u_bank_``bank``.u_record.u_macro.we_in; \
    assign record_address[bank] = dut.u_bank_``bank``.u_record.u_macro.addr_in;

  `RECORD_PROBE(0)
  `RECORD_PROBE(1)
  `RECORD_PROBE(2)
  `RECORD_PROBE(3)
  `RECORD_PROBE(4)
  `RECORD_PROBE(5)
  `RECORD_PROBE(6)
  `RECORD_PROBE(7)

  // count core cycles and let the timestamp follow them
  longint cycle = 0;
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    time_now <= time_now + 1;
  end

  // Offer one update and return the edge that accepted it.
  task automatic send(input logic [UPD_WIDTH-1:0] word, output longint accepted);
    @(negedge clk_core);
    upd_data = word;
    upd_valid = 1'b1;
    forever begin
      @(posedge clk_core);
      if (upd_ready) begin
        accepted = cycle;
        break;
      end
    end
    @(negedge clk_core);
    upd_valid = 1'b0;
    upd_data = '0;
  endtask

  // Wait for the record write of one row and return its edge, or -1.
  task automatic record_written(input int bank, input int row, input longint accepted, output longint written);
    written = -1;
    while (cycle < accepted + TIMEOUT) begin
      @(posedge clk_core);
      if (record_write[bank] === 1'b1 && record_address[bank] === ROW_WIDTH'(row)) begin
        written = cycle;
        break;
      end
    end
  endtask

  function automatic logic [UPD_WIDTH-1:0] update_word(int handle, bit new_flow);
    logic [UPD_WIDTH-1:0] word;
    word = '0;
    word[UPD_HANDLE_LSB +: HANDLE_WIDTH] = HANDLE_WIDTH'(handle);
    word[UPD_LENGTH_LSB +: 16] = 16'(64 + handle);
    word[UPD_TIMESTAMP_LSB +: 32] = time_now;
    word[UPD_NEW_FLOW_BIT] = new_flow;
    word[UPD_KEY_LSB +: 32] = 32'hC0DE_0000 + 32'(handle);
    return word;
  endfunction

  initial begin
    longint worst;
    int failures;
    worst = 0;
    failures = 0;

    // reset and wait for initialization
    $display("check-latency: resetting");
    repeat (10) @(posedge clk_core);
    rst_fabric_n = 1'b1;
    rst_core_n = 1'b1;
    while (upd_ready !== 1'b1) begin
      @(posedge clk_core);
      if (cycle > 5000) begin
        $error("FAIL check-latency: upd_ready never rose after reset");
        $finish;
      end
    end
    $display("check-latency: ready at cycle %0d", cycle);

    // send one new flow, then one update, to each bank of an idle block
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int kind = 0; kind < 2; kind++) begin
        int row;
        int handle;
        longint accepted;
        longint written;
        row = 16 * bank + 3;
        handle = row * BANKS + bank;
        repeat (IDLE_CYCLES) @(posedge clk_core);
        send(update_word(handle, kind == 0), accepted);
        record_written(bank, row, accepted, written);
        if (written < 0) begin
          $display("FAIL bank %0d handle %0d %s: no record write within %0d cycles", bank, handle,
                   kind == 0 ? "new flow" : "update", TIMEOUT);
          failures++;
          continue;
        end
        $display("bank %0d handle %0d %s accepted at %0d, record written at %0d: %0d cycles", bank, handle,
                 kind == 0 ? "new flow" : "update", accepted, written, written - accepted);
        if (written - accepted > worst) begin
          worst = written - accepted;
        end
      end
    end

    // report the worst case
    $display("latency_cycles %0d", worst);
    if (failures == 0 && worst <= LIMIT) begin
      $display("PASS check-latency: %0d cycles within %0d", worst, LIMIT);
    end else begin
      $error("FAIL check-latency: %0d cycles, limit %0d, %0d updates without a write", worst, LIMIT, failures);
    end
    $finish;
  end

endmodule
