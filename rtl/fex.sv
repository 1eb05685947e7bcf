// Flow timeout and export slice

module fex
  import fex_pkg::*;
#(
  parameter int BANK_QUEUE_DEPTH = 2,
  localparam int SCAN_CHAINS = 28
) (
  input  logic                    clk_core,
  input  logic                    clk_fabric,
  input  logic                    rst_core_n,
  input  logic                    rst_fabric_n,

  input  logic                    upd_valid,
  output logic                    upd_ready,
  input  logic [UPD_WIDTH-1:0]    upd_data,

  output logic                    rel_valid,
  input  logic                    rel_ready,
  output logic [HANDLE_WIDTH-1:0] rel_handle,

  output logic                    exp_tvalid,
  input  logic                    exp_tready,
  output logic [255:0]            exp_tdata,
  output logic                    exp_tlast,

  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,
  output logic [31:0]             ahb_hrdata,

  input  logic [31:0]             time_now,

  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  logic                        rst_core;
  logic                        rst_fabric;

  logic [31:0]                 time_now_pin_q;
  logic [31:0]                 time_now_q;

  logic                        core_request;
  logic [REG_INDEX_WIDTH-1:0]  core_address;
  logic                        core_write;
  logic [31:0]                 core_write_data;
  logic                        core_acknowledge;
  logic [31:0]                 core_read_data;
  logic                        core_busy;

  logic                        cfg_sweep_enable;
  logic [4:0]                  cfg_tick_shift;
  logic [7:0]                  cfg_revisit_limit;
  logic [31:0]                 cfg_idle [PROFILES];
  logic [31:0]                 cfg_fin_idle [PROFILES];
  logic [31:0]                 cfg_active [PROFILES];
  logic                        init_active;
  logic [ROW_WIDTH-1:0]        init_row;

  logic                        ev_update_accepted;
  logic [BANKS-1:0]            ev_update_merged;
  logic [PACKETS_WIDTH-1:0]    ev_update_stale_count [BANKS];
  logic [BANKS-1:0]            ev_new_flow;
  logic [BANKS-1:0]            ev_new_flow_duplicate;
  logic                        ev_released;
  logic                        ev_exported;
  logic                        ev_flow_swept;
  logic                        ev_walk_cycle;
  logic                        ev_slot_started;
  logic                        ev_count_limit_export;

  logic                        token_valid;
  logic [HANDLE_WIDTH-1:0]     token_handle;
  logic [1:0]                  token_reason;
  logic                        release_offered;
  logic                        token_room;

  logic [BANKS-1:0]            xfer_update_valid;
  logic [ENTRY_WIDTH-1:0]      xfer_update_entry;
  logic [BANKS-1:0]            xfer_token_valid;
  logic [ROW_WIDTH-1:0]        xfer_token_row;
  logic [1:0]                  xfer_token_reason;
  logic [1:0]                  credit_return [BANKS];

  logic                        head_valid [BANKS];
  logic [ENTRY_WIDTH-1:0]      head_entry [BANKS];
  logic                        head_issue [BANKS];

  logic                        sp_valid [BANKS];
  logic                        sp_ready [BANKS];
  logic                        sp_link_write [BANKS];
  logic [ROW_WIDTH-1:0]        sp_row [BANKS];
  logic [HANDLE_WIDTH-1:0]     sp_link [BANKS];
  logic                        sr_valid [BANKS];
  logic [31:0]                 sr_first_seen [BANKS];
  logic [31:0]                 sr_last_seen [BANKS];
  logic [STATE_WIDTH-1:0]      sr_state [BANKS];

  logic                        ins_valid [BANKS];
  logic                        ins_ready [BANKS];
  logic [HANDLE_WIDTH-1:0]     ins_handle [BANKS];
  logic [2:0]                  ins_profile [BANKS];
  logic [7:0]                  ins_flags [BANKS];
  logic [31:0]                 ins_time [BANKS];

  logic                        cl_valid [BANKS];
  logic                        cl_ready [BANKS];
  logic [RECORD_WIDTH-1:0]     cl_record [BANKS];
  logic [STATE_WIDTH-1:0]      cl_state [BANKS];
  logic [HANDLE_WIDTH-1:0]     cl_handle [BANKS];
  logic [1:0]                  cl_reason [BANKS];

  logic                        rq_valid;
  logic                        rq_ready;
  logic [HANDLE_WIDTH-1:0]     rq_handle;
  logic [1:0]                  rq_reason;
  logic                        reserve;
  logic                        reserve_available;

  logic                        command_valid;
  logic                        command_ready;
  logic                        command_start;
  logic [HANDLE_WIDTH-1:0]     command_handle;
  logic [31:0]                 command_value;
  logic [7:0]                  now_slot;
  logic                        start_valid;
  logic                        start_empty;
  logic [HANDLE_WIDTH-1:0]     start_head;
  logic [HANDLE_WIDTH-1:0]     start_tail;
  logic                        link_valid;
  logic [HANDLE_WIDTH-1:0]     link_handle;
  logic [HANDLE_WIDTH-1:0]     link_value;
  logic [1:0]                  link_count [BANKS];

  logic                        beat_valid;
  logic                        beat_ready;
  logic [255:0]                beat_data;
  logic                        beat_last;

  logic                        scan_unused;

  // synchronize resets
  reset_sync u_reset_sync_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_out   (rst_core)
  );

  reset_sync u_reset_sync_fabric (
    .clk       (clk_fabric),
    .rst_n_in  (rst_fabric_n),
    .test_mode (test_mode),
    .rst_out   (rst_fabric)
  );

  // register the time input
  always_ff @(posedge clk_core) begin
    time_now_pin_q <= time_now;
    time_now_q <= time_now_pin_q;
  end

  // connect the register port
  ahb_slave u_ahb_slave (
    .clk              (clk_fabric),
    .rst              (rst_fabric),
    .scan_en          (scan_en),

    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),

    .core_request     (core_request),
    .core_address     (core_address),
    .core_write       (core_write),
    .core_write_data  (core_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data),
    .core_busy        (core_busy)
  );

  core_registers u_core_registers (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .scan_en               (scan_en),

    .core_request          (core_request),
    .core_address          (core_address),
    .core_write            (core_write),
    .core_write_data       (core_write_data),
    .core_acknowledge      (core_acknowledge),
    .core_read_data        (core_read_data),
    .core_busy             (core_busy),

    .cfg_sweep_enable      (cfg_sweep_enable),
    .cfg_tick_shift        (cfg_tick_shift),
    .cfg_revisit_limit     (cfg_revisit_limit),
    .cfg_idle              (cfg_idle),
    .cfg_fin_idle          (cfg_fin_idle),
    .cfg_active            (cfg_active),
    .init_active           (init_active),
    .init_row              (init_row),

    .ev_update_accepted    (ev_update_accepted),
    .ev_update_merged      (ev_update_merged),
    .ev_update_stale_count (ev_update_stale_count),
    .ev_new_flow           (ev_new_flow),
    .ev_new_flow_duplicate (ev_new_flow_duplicate),
    .ev_released           (ev_released),
    .ev_exported           (ev_exported),
    .ev_flow_swept         (ev_flow_swept),
    .ev_walk_cycle         (ev_walk_cycle),
    .ev_slot_started       (ev_slot_started),
    .ev_count_limit_export (ev_count_limit_export)
  );

  // connect the update and release ports
  ingress #(
    .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH)
  ) u_ingress (
    .clk                (clk_core),
    .rst                (rst_core),
    .scan_en            (scan_en),
    .init_active        (init_active),

    .upd_valid          (upd_valid),
    .upd_ready          (upd_ready),
    .upd_data           (upd_data),

    .token_valid        (token_valid),
    .token_handle       (token_handle),
    .token_reason       (token_reason),
    .release_offered    (release_offered),
    .token_room         (token_room),

    .xfer_update_valid  (xfer_update_valid),
    .xfer_update_entry  (xfer_update_entry),
    .xfer_token_valid   (xfer_token_valid),
    .xfer_token_row     (xfer_token_row),
    .xfer_token_reason  (xfer_token_reason),
    .credit_return      (credit_return),

    .ev_update_accepted (ev_update_accepted)
  );

  release_port u_release_port (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .init_active     (init_active),

    .rq_valid        (rq_valid),
    .rq_ready        (rq_ready),
    .rq_handle       (rq_handle),
    .rq_reason       (rq_reason),

    .rel_valid       (rel_valid),
    .rel_ready       (rel_ready),
    .rel_handle      (rel_handle),

    .token_room      (token_room),
    .release_offered (release_offered),
    .token_valid     (token_valid),
    .token_handle    (token_handle),
    .token_reason    (token_reason),

    .ev_released     (ev_released)
  );

  // connect the bank queues
  bank_queue #(
    .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH)
  ) u_bank_queue_0 (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),

    .update_valid     (xfer_update_valid[0]),
    .update_entry     (xfer_update_entry),
    .token_valid      (xfer_token_valid[0]),
    .token_row        (xfer_token_row),
    .token_reason     (xfer_token_reason),

    .head_valid       (head_valid[0]),
    .head_entry       (head_entry[0]),
    .head_issue       (head_issue[0]),

    .credit_return    (credit_return[0]),
    .ev_update_merged (ev_update_merged[0])
  );

  bank_queue #(
    .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH)
  ) u_bank_queue_1 (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),

    .update_valid     (xfer_update_valid[1]),
    .update_entry     (xfer_update_entry),
    .token_valid      (xfer_token_valid[1]),
    .token_row        (xfer_token_row),
    .token_reason     (xfer_token_reason),

    .head_valid       (head_valid[1]),
    .head_entry       (head_entry[1]),
    .head_issue       (head_issue[1]),

    .credit_return    (credit_return[1]),
    .ev_update_merged (ev_update_merged[1])
  );

  bank_queue #(
    .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH)
  ) u_bank_queue_2 (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),

    .update_valid     (xfer_update_valid[2]),
    .update_entry     (xfer_update_entry),
    .token_valid      (xfer_token_valid[2]),
    .token_row        (xfer_token_row),
    .token_reason     (xfer_token_reason),

    .head_valid       (head_valid[2]),
    .head_entry       (head_entry[2]),
    .head_issue       (head_issue[2]),

    .credit_return    (credit_return[2]),
    .ev_update_merged (ev_update_merged[2])
  );

  bank_queue #(
    .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH)
  ) u_bank_queue_3 (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),

    .update_valid     (xfer_update_valid[3]),
    .update_entry     (xfer_update_entry),
    .token_valid      (xfer_token_valid[3]),
    .token_row        (xfer_token_row),
    .token_reason     (xfer_token_reason),

    .head_valid       (head_valid[3]),
    .head_entry       (head_entry[3]),
    .head_issue       (head_issue[3]),

    .credit_return    (credit_return[3]),
    .ev_update_merged (ev_update_merged[3])
  );

  bank_queue #(
    .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH)
  ) u_bank_queue_4 (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),

    .update_valid     (xfer_update_valid[4]),
    .update_entry     (xfer_update_entry),
    .token_valid      (xfer_token_valid[4]),
    .token_row        (xfer_token_row),
    .token_reason     (xfer_token_reason),

    .head_valid       (head_valid[4]),
    .head_entry       (head_entry[4]),
    .head_issue       (head_issue[4]),

    .credit_return    (credit_return[4]),
    .ev_update_merged (ev_update_merged[4])
  );

  bank_queue #(
    .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH)
  ) u_bank_queue_5 (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),

    .update_valid     (xfer_update_valid[5]),
    .update_entry     (xfer_update_entry),
    .token_valid      (xfer_token_valid[5]),
    .token_row        (xfer_token_row),
    .token_reason     (xfer_token_reason),

    .head_valid       (head_valid[5]),
    .head_entry       (head_entry[5]),
    .head_issue       (head_issue[5]),

    .credit_return    (credit_return[5]),
    .ev_update_merged (ev_update_merged[5])
  );

  bank_queue #(
    .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH)
  ) u_bank_queue_6 (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),

    .update_valid     (xfer_update_valid[6]),
    .update_entry     (xfer_update_entry),
    .token_valid      (xfer_token_valid[6]),
    .token_row        (xfer_token_row),
    .token_reason     (xfer_token_reason),

    .head_valid       (head_valid[6]),
    .head_entry       (head_entry[6]),
    .head_issue       (head_issue[6]),

    .credit_return    (credit_return[6]),
    .ev_update_merged (ev_update_merged[6])
  );

  bank_queue #(
    .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH)
  ) u_bank_queue_7 (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),

    .update_valid     (xfer_update_valid[7]),
    .update_entry     (xfer_update_entry),
    .token_valid      (xfer_token_valid[7]),
    .token_row        (xfer_token_row),
    .token_reason     (xfer_token_reason),

    .head_valid       (head_valid[7]),
    .head_entry       (head_entry[7]),
    .head_issue       (head_issue[7]),

    .credit_return    (credit_return[7]),
    .ev_update_merged (ev_update_merged[7])
  );

  // connect the banks
  bank #(
    .BANK_INDEX (0)
  ) u_bank_0 (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .scan_en               (scan_en),
    .init_active           (init_active),
    .init_row              (init_row),

    .head_valid            (head_valid[0]),
    .head_entry            (head_entry[0]),
    .head_issue            (head_issue[0]),

    .sp_valid              (sp_valid[0]),
    .sp_ready              (sp_ready[0]),
    .sp_link_write         (sp_link_write[0]),
    .sp_row                (sp_row[0]),
    .sp_link               (sp_link[0]),
    .sr_valid              (sr_valid[0]),
    .sr_first_seen         (sr_first_seen[0]),
    .sr_last_seen          (sr_last_seen[0]),
    .sr_state              (sr_state[0]),

    .ins_valid             (ins_valid[0]),
    .ins_ready             (ins_ready[0]),
    .ins_handle            (ins_handle[0]),
    .ins_profile           (ins_profile[0]),
    .ins_flags             (ins_flags[0]),
    .ins_time              (ins_time[0]),

    .cl_valid              (cl_valid[0]),
    .cl_ready              (cl_ready[0]),
    .cl_record             (cl_record[0]),
    .cl_state              (cl_state[0]),
    .cl_handle             (cl_handle[0]),
    .cl_reason             (cl_reason[0]),

    .ev_update_stale_count (ev_update_stale_count[0]),
    .ev_new_flow           (ev_new_flow[0]),
    .ev_new_flow_duplicate (ev_new_flow_duplicate[0])
  );

  bank #(
    .BANK_INDEX (1)
  ) u_bank_1 (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .scan_en               (scan_en),
    .init_active           (init_active),
    .init_row              (init_row),

    .head_valid            (head_valid[1]),
    .head_entry            (head_entry[1]),
    .head_issue            (head_issue[1]),

    .sp_valid              (sp_valid[1]),
    .sp_ready              (sp_ready[1]),
    .sp_link_write         (sp_link_write[1]),
    .sp_row                (sp_row[1]),
    .sp_link               (sp_link[1]),
    .sr_valid              (sr_valid[1]),
    .sr_first_seen         (sr_first_seen[1]),
    .sr_last_seen          (sr_last_seen[1]),
    .sr_state              (sr_state[1]),

    .ins_valid             (ins_valid[1]),
    .ins_ready             (ins_ready[1]),
    .ins_handle            (ins_handle[1]),
    .ins_profile           (ins_profile[1]),
    .ins_flags             (ins_flags[1]),
    .ins_time              (ins_time[1]),

    .cl_valid              (cl_valid[1]),
    .cl_ready              (cl_ready[1]),
    .cl_record             (cl_record[1]),
    .cl_state              (cl_state[1]),
    .cl_handle             (cl_handle[1]),
    .cl_reason             (cl_reason[1]),

    .ev_update_stale_count (ev_update_stale_count[1]),
    .ev_new_flow           (ev_new_flow[1]),
    .ev_new_flow_duplicate (ev_new_flow_duplicate[1])
  );

  bank #(
    .BANK_INDEX (2)
  ) u_bank_2 (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .scan_en               (scan_en),
    .init_active           (init_active),
    .init_row              (init_row),

    .head_valid            (head_valid[2]),
    .head_entry            (head_entry[2]),
    .head_issue            (head_issue[2]),

    .sp_valid              (sp_valid[2]),
    .sp_ready              (sp_ready[2]),
    .sp_link_write         (sp_link_write[2]),
    .sp_row                (sp_row[2]),
    .sp_link               (sp_link[2]),
    .sr_valid              (sr_valid[2]),
    .sr_first_seen         (sr_first_seen[2]),
    .sr_last_seen          (sr_last_seen[2]),
    .sr_state              (sr_state[2]),

    .ins_valid             (ins_valid[2]),
    .ins_ready             (ins_ready[2]),
    .ins_handle            (ins_handle[2]),
    .ins_profile           (ins_profile[2]),
    .ins_flags             (ins_flags[2]),
    .ins_time              (ins_time[2]),

    .cl_valid              (cl_valid[2]),
    .cl_ready              (cl_ready[2]),
    .cl_record             (cl_record[2]),
    .cl_state              (cl_state[2]),
    .cl_handle             (cl_handle[2]),
    .cl_reason             (cl_reason[2]),

    .ev_update_stale_count (ev_update_stale_count[2]),
    .ev_new_flow           (ev_new_flow[2]),
    .ev_new_flow_duplicate (ev_new_flow_duplicate[2])
  );

  bank #(
    .BANK_INDEX (3)
  ) u_bank_3 (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .scan_en               (scan_en),
    .init_active           (init_active),
    .init_row              (init_row),

    .head_valid            (head_valid[3]),
    .head_entry            (head_entry[3]),
    .head_issue            (head_issue[3]),

    .sp_valid              (sp_valid[3]),
    .sp_ready              (sp_ready[3]),
    .sp_link_write         (sp_link_write[3]),
    .sp_row                (sp_row[3]),
    .sp_link               (sp_link[3]),
    .sr_valid              (sr_valid[3]),
    .sr_first_seen         (sr_first_seen[3]),
    .sr_last_seen          (sr_last_seen[3]),
    .sr_state              (sr_state[3]),

    .ins_valid             (ins_valid[3]),
    .ins_ready             (ins_ready[3]),
    .ins_handle            (ins_handle[3]),
    .ins_profile           (ins_profile[3]),
    .ins_flags             (ins_flags[3]),
    .ins_time              (ins_time[3]),

    .cl_valid              (cl_valid[3]),
    .cl_ready              (cl_ready[3]),
    .cl_record             (cl_record[3]),
    .cl_state              (cl_state[3]),
    .cl_handle             (cl_handle[3]),
    .cl_reason             (cl_reason[3]),

    .ev_update_stale_count (ev_update_stale_count[3]),
    .ev_new_flow           (ev_new_flow[3]),
    .ev_new_flow_duplicate (ev_new_flow_duplicate[3])
  );

  bank #(
    .BANK_INDEX (4)
  ) u_bank_4 (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .scan_en               (scan_en),
    .init_active           (init_active),
    .init_row              (init_row),

    .head_valid            (head_valid[4]),
    .head_entry            (head_entry[4]),
    .head_issue            (head_issue[4]),

    .sp_valid              (sp_valid[4]),
    .sp_ready              (sp_ready[4]),
    .sp_link_write         (sp_link_write[4]),
    .sp_row                (sp_row[4]),
    .sp_link               (sp_link[4]),
    .sr_valid              (sr_valid[4]),
    .sr_first_seen         (sr_first_seen[4]),
    .sr_last_seen          (sr_last_seen[4]),
    .sr_state              (sr_state[4]),

    .ins_valid             (ins_valid[4]),
    .ins_ready             (ins_ready[4]),
    .ins_handle            (ins_handle[4]),
    .ins_profile           (ins_profile[4]),
    .ins_flags             (ins_flags[4]),
    .ins_time              (ins_time[4]),

    .cl_valid              (cl_valid[4]),
    .cl_ready              (cl_ready[4]),
    .cl_record             (cl_record[4]),
    .cl_state              (cl_state[4]),
    .cl_handle             (cl_handle[4]),
    .cl_reason             (cl_reason[4]),

    .ev_update_stale_count (ev_update_stale_count[4]),
    .ev_new_flow           (ev_new_flow[4]),
    .ev_new_flow_duplicate (ev_new_flow_duplicate[4])
  );

  bank #(
    .BANK_INDEX (5)
  ) u_bank_5 (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .scan_en               (scan_en),
    .init_active           (init_active),
    .init_row              (init_row),

    .head_valid            (head_valid[5]),
    .head_entry            (head_entry[5]),
    .head_issue            (head_issue[5]),

    .sp_valid              (sp_valid[5]),
    .sp_ready              (sp_ready[5]),
    .sp_link_write         (sp_link_write[5]),
    .sp_row                (sp_row[5]),
    .sp_link               (sp_link[5]),
    .sr_valid              (sr_valid[5]),
    .sr_first_seen         (sr_first_seen[5]),
    .sr_last_seen          (sr_last_seen[5]),
    .sr_state              (sr_state[5]),

    .ins_valid             (ins_valid[5]),
    .ins_ready             (ins_ready[5]),
    .ins_handle            (ins_handle[5]),
    .ins_profile           (ins_profile[5]),
    .ins_flags             (ins_flags[5]),
    .ins_time              (ins_time[5]),

    .cl_valid              (cl_valid[5]),
    .cl_ready              (cl_ready[5]),
    .cl_record             (cl_record[5]),
    .cl_state              (cl_state[5]),
    .cl_handle             (cl_handle[5]),
    .cl_reason             (cl_reason[5]),

    .ev_update_stale_count (ev_update_stale_count[5]),
    .ev_new_flow           (ev_new_flow[5]),
    .ev_new_flow_duplicate (ev_new_flow_duplicate[5])
  );

  bank #(
    .BANK_INDEX (6)
  ) u_bank_6 (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .scan_en               (scan_en),
    .init_active           (init_active),
    .init_row              (init_row),

    .head_valid            (head_valid[6]),
    .head_entry            (head_entry[6]),
    .head_issue            (head_issue[6]),

    .sp_valid              (sp_valid[6]),
    .sp_ready              (sp_ready[6]),
    .sp_link_write         (sp_link_write[6]),
    .sp_row                (sp_row[6]),
    .sp_link               (sp_link[6]),
    .sr_valid              (sr_valid[6]),
    .sr_first_seen         (sr_first_seen[6]),
    .sr_last_seen          (sr_last_seen[6]),
    .sr_state              (sr_state[6]),

    .ins_valid             (ins_valid[6]),
    .ins_ready             (ins_ready[6]),
    .ins_handle            (ins_handle[6]),
    .ins_profile           (ins_profile[6]),
    .ins_flags             (ins_flags[6]),
    .ins_time              (ins_time[6]),

    .cl_valid              (cl_valid[6]),
    .cl_ready              (cl_ready[6]),
    .cl_record             (cl_record[6]),
    .cl_state              (cl_state[6]),
    .cl_handle             (cl_handle[6]),
    .cl_reason             (cl_reason[6]),

    .ev_update_stale_count (ev_update_stale_count[6]),
    .ev_new_flow           (ev_new_flow[6]),
    .ev_new_flow_duplicate (ev_new_flow_duplicate[6])
  );

  bank #(
    .BANK_INDEX (7)
  ) u_bank_7 (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .scan_en               (scan_en),
    .init_active           (init_active),
    .init_row              (init_row),

    .head_valid            (head_valid[7]),
    .head_entry            (head_entry[7]),
    .head_issue            (head_issue[7]),

    .sp_valid              (sp_valid[7]),
    .sp_ready              (sp_ready[7]),
    .sp_link_write         (sp_link_write[7]),
    .sp_row                (sp_row[7]),
    .sp_link               (sp_link[7]),
    .sr_valid              (sr_valid[7]),
    .sr_first_seen         (sr_first_seen[7]),
    .sr_last_seen          (sr_last_seen[7]),
    .sr_state              (sr_state[7]),

    .ins_valid             (ins_valid[7]),
    .ins_ready             (ins_ready[7]),
    .ins_handle            (ins_handle[7]),
    .ins_profile           (ins_profile[7]),
    .ins_flags             (ins_flags[7]),
    .ins_time              (ins_time[7]),

    .cl_valid              (cl_valid[7]),
    .cl_ready              (cl_ready[7]),
    .cl_record             (cl_record[7]),
    .cl_state              (cl_state[7]),
    .cl_handle             (cl_handle[7]),
    .cl_reason             (cl_reason[7]),

    .ev_update_stale_count (ev_update_stale_count[7]),
    .ev_new_flow           (ev_new_flow[7]),
    .ev_new_flow_duplicate (ev_new_flow_duplicate[7])
  );

  // connect the wheel and sweeper
  wheel u_wheel (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .time_now          (time_now_q),
    .cfg_tick_shift    (cfg_tick_shift),
    .cfg_revisit_limit (cfg_revisit_limit),
    .cfg_idle          (cfg_idle),
    .cfg_fin_idle      (cfg_fin_idle),
    .cfg_active        (cfg_active),
    .init_active       (init_active),
    .init_row          (init_row),

    .ins_valid         (ins_valid),
    .ins_ready         (ins_ready),
    .ins_handle        (ins_handle),
    .ins_profile       (ins_profile),
    .ins_flags         (ins_flags),
    .ins_time          (ins_time),

    .command_valid     (command_valid),
    .command_ready     (command_ready),
    .command_start     (command_start),
    .command_handle    (command_handle),
    .command_value     (command_value),

    .now_slot          (now_slot),
    .start_valid       (start_valid),
    .start_empty       (start_empty),
    .start_head        (start_head),
    .start_tail        (start_tail),

    .link_valid        (link_valid),
    .link_handle       (link_handle),
    .link_value        (link_value),
    .link_count        (link_count)
  );

  sweeper u_sweeper (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .scan_en               (scan_en),
    .time_now              (time_now_q),
    .cfg_sweep_enable      (cfg_sweep_enable),
    .cfg_idle              (cfg_idle),
    .cfg_fin_idle          (cfg_fin_idle),
    .cfg_active            (cfg_active),

    .sp_valid              (sp_valid),
    .sp_ready              (sp_ready),
    .sp_link_write         (sp_link_write),
    .sp_row                (sp_row),
    .sp_link               (sp_link),
    .sr_valid              (sr_valid),
    .sr_first_seen         (sr_first_seen),
    .sr_last_seen          (sr_last_seen),
    .sr_state              (sr_state),

    .rq_valid              (rq_valid),
    .rq_ready              (rq_ready),
    .rq_handle             (rq_handle),
    .rq_reason             (rq_reason),
    .reserve               (reserve),
    .reserve_available     (reserve_available),

    .ev_flow_swept         (ev_flow_swept),
    .ev_walk_cycle         (ev_walk_cycle),
    .ev_slot_started       (ev_slot_started),
    .ev_count_limit_export (ev_count_limit_export),

    .now_slot              (now_slot),
    .command_valid         (command_valid),
    .command_ready         (command_ready),
    .command_start         (command_start),
    .command_handle        (command_handle),
    .command_value         (command_value),
    .start_valid           (start_valid),
    .start_empty           (start_empty),
    .start_head            (start_head),
    .start_tail            (start_tail),
    .link_valid            (link_valid),
    .link_handle           (link_handle),
    .link_value            (link_value),
    .link_count            (link_count)
  );

  // connect the export path
  export_queue u_export_queue (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .time_now          (time_now_q),

    .cl_valid          (cl_valid),
    .cl_ready          (cl_ready),
    .cl_record         (cl_record),
    .cl_state          (cl_state),
    .cl_handle         (cl_handle),
    .cl_reason         (cl_reason),

    .reserve           (reserve),
    .reserve_available (reserve_available),
    .record_sent       (ev_exported),

    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_last         (beat_last)
  );

  export_stream u_export_stream (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (scan_en),

    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_last   (beat_last),

    .exp_tvalid  (exp_tvalid),
    .exp_tready  (exp_tready),
    .exp_tdata   (exp_tdata),
    .exp_tlast   (exp_tlast),

    .ev_exported (ev_exported)
  );

  // Scan chains are stitched into the netlist after the floorplan, so the RTL
  // leaves scan_in open and drives scan_out low.
  assign scan_unused = ^scan_in;
  assign scan_out = '0;

endmodule
