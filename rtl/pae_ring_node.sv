// =============================================================================
// pae_ring_node.sv -- ring flit forwarding and request capture
// =============================================================================

module pae_ring_node (
  input  logic        clk_ring,
  input  logic        ring_reset,
  input  logic        quarter_reset_ring,

  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  output logic        cross_req,
  output logic [59:0] cross_flit,
  input  logic        cross_ack,
  input  logic [63:0] cross_response
);

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;

  logic        ack_seen;
  logic [3:0]  opcode;
  logic [3:0]  hops;
  logic        is_request;
  logic        consume;
  logic        forward;
  logic        take;
  logic        crossing_free;
  logic        accept;
  logic        launch;
  logic        hold;
  logic [63:0] forward_data;
  logic        response_pending;
  logic [63:0] response_flit;
  logic        first_valid;
  logic        second_valid;
  logic [59:0] first_flit;
  logic [59:0] second_flit;
  logic        kept_valid;

  pae_sync_cell u_ack_sync (
    .clk (clk_ring),
    .d   (cross_ack),
    .q   (ack_seen)
  );

  // ---------------------------------------------------------------------------
  // Flit decode
  // ---------------------------------------------------------------------------

  assign opcode       = ring_in_data[63:60];
  assign hops         = ring_in_data[59:56];
  assign is_request   = (opcode == OP_WRITE) | (opcode == OP_READ);
  assign consume      = ring_in_valid & is_request & (hops == 4'd0);
  assign forward      = ring_in_valid & ~consume;
  assign forward_data = is_request ? {opcode, hops - 4'd1, ring_in_data[55:0]} : ring_in_data;

  // A request taken while the crossing is busy, or behind another one, waits
  // in the first or second waiting register. Each ring master keeps one
  // request outstanding, so two registers serve two masters even while the
  // crossing finishes its return to zero after a response has left.
  assign take          = consume & ~ring_reset & ~quarter_reset_ring;
  assign crossing_free = ~cross_req & ~ack_seen & ~response_pending & ~quarter_reset_ring;
  assign accept        = take & crossing_free & ~first_valid;
  assign launch        = crossing_free & first_valid;
  assign hold          = take & ~accept;

  // ---------------------------------------------------------------------------
  // Output flit
  // ---------------------------------------------------------------------------

  // Forwarded flits have priority. The node's own response takes the first
  // empty slot.
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 64'd0;
    end else if (forward) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= forward_data;
    end else if (response_pending) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= response_flit;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Four-phase handshake, clk_ring side
  // ---------------------------------------------------------------------------

  // A clk_quarter reset leaves the request up. The node sees the reset only
  // two clk_ring edges after clk_quarter does, and may launch a waiting
  // request in between, so the crossing takes the request after its release
  // instead of losing it.

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      cross_req        <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      if (accept || launch) begin
        cross_req <= 1'b1;
      end else if (cross_req && ack_seen) begin
        cross_req        <= 1'b0;
        response_pending <= 1'b1;
      end
      if (response_pending && !forward) begin
        response_pending <= 1'b0;
      end
    end
  end

  // Request flit is held until the request falls
  always_ff @(posedge clk_ring) begin
    if (accept) begin
      cross_flit <= {opcode, ring_in_data[55:0]};
    end else if (launch) begin
      cross_flit <= first_flit;
    end
  end

  // ---------------------------------------------------------------------------
  // Waiting requests
  // ---------------------------------------------------------------------------

  // Queue after a launch, before the new request
  assign kept_valid = launch ? second_valid : first_valid;

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= kept_valid | hold;
      second_valid <= (second_valid & ~launch) | (hold & kept_valid);
    end
  end

  // A request that finds both registers full replaces the second one. That
  // happens only with more ring masters than the node serves.
  always_ff @(posedge clk_ring) begin
    if (hold && !kept_valid) begin
      first_flit <= {opcode, ring_in_data[55:0]};
    end else if (launch) begin
      first_flit <= second_flit;
    end
    if (hold && kept_valid) begin
      second_flit <= {opcode, ring_in_data[55:0]};
    end
  end

  always_ff @(posedge clk_ring) begin
    if (cross_req && ack_seen) begin
      response_flit <= cross_response;
    end
  end

endmodule
