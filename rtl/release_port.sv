// Handle release port

module release_port
  import fex_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    init_active,

  input  logic                    rq_valid,
  output logic                    rq_ready,
  input  logic [HANDLE_WIDTH-1:0] rq_handle,
  input  logic [1:0]              rq_reason,

  output logic                    rel_valid,
  input  logic                    rel_ready,
  output logic [HANDLE_WIDTH-1:0] rel_handle,

  input  logic                    token_room,
  output logic                    release_offered,
  output logic                    token_valid,
  output logic [HANDLE_WIDTH-1:0] token_handle,
  output logic [1:0]              token_reason,

  output logic                    ev_released
);

  logic                    waiting_valid;
  logic [HANDLE_WIDTH-1:0] waiting_handle;
  logic [1:0]              waiting_reason;
  logic                    offer_valid;
  logic [HANDLE_WIDTH-1:0] offer_handle;
  logic [1:0]              offer_reason;
  logic                    ready_pin;
  logic                    offered_pin;
  logic                    take;
  logic                    move;
  logic                    waiting_clk;
  logic                    offer_clk;

  // take a handle from the sweeper
  assign rq_ready = !waiting_valid;
  assign take = rq_valid && rq_ready;

  // Offer the waiting handle only while the ingress holds a place for its token.
  // The offer register loads only while nothing is offered, so a handle is never
  // replaced in the cycle of its own transfer.
  assign move = !offer_valid && waiting_valid && token_room && !init_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_valid <= 1'b0;
    end else if (take) begin
      waiting_valid <= 1'b1;
    end else if (move) begin
      waiting_valid <= 1'b0;
    end
  end

  clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting_handle <= rq_handle;
    waiting_reason <= rq_reason;
  end

  // Drop valid straight from rel_ready so that a handle is offered exactly once.
  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid <= 1'b0;
    end else if (offer_valid) begin
      offer_valid <= !rel_ready;
    end else begin
      offer_valid <= move;
    end
  end

  clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    offer_handle <= waiting_handle;
    offer_reason <= waiting_reason;
  end

  assign rel_valid = offer_valid && !rst;
  assign rel_handle = offer_handle;
  assign release_offered = offer_valid;

  // register the handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_pin <= 1'b0;
      offered_pin <= 1'b0;
    end else begin
      ready_pin <= rel_ready;
      offered_pin <= rel_valid;
    end
  end

  // pass the close token to the ingress
  assign token_valid = ready_pin && offered_pin;
  assign token_handle = offer_handle;
  assign token_reason = offer_reason;
  assign ev_released = token_valid;

endmodule
