// =============================================================================
// pae_clock_control.sv -- clock dividers, phase, time base, symbol count
// =============================================================================

module pae_clock_control (
  input  logic        clk_core,
  input  logic        test_mode,
  input  logic        core_reset,
  input  logic        half_pin_reset,
  input  logic        quarter_pin_reset,
  input  logic        sync_in,
  input  logic        rx_valid,
  input  logic        sync_error_clear,
  output logic        clk_half,
  output logic        clk_quarter,
  output logic [1:0]  phase,
  output logic [31:0] time_base,
  output logic [19:0] beat_symbol,
  output logic        sync_error
);

  logic        sync_pulse;
  logic        clock_reset;
  logic        load;
  logic        clear_counts;
  logic        clk_half_divided;
  logic        clk_quarter_divided;
  logic        rx_valid_q;
  logic [19:0] symbol_count;

  // ---------------------------------------------------------------------------
  // Sync register and load condition
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    sync_pulse <= sync_in;
  end

  assign clock_reset = core_reset & half_pin_reset & quarter_pin_reset;
  assign load        = sync_pulse & clock_reset;

  // ---------------------------------------------------------------------------
  // Dividers
  // ---------------------------------------------------------------------------

  pae_clock_divider u_divider (
    .clk_core            (clk_core),
    .load                (load),
    .clk_half_divided    (clk_half_divided),
    .clk_quarter_divided (clk_quarter_divided)
  );

  pae_clock_mux u_half_mux (
    .clk_core    (clk_core),
    .clk_divided (clk_half_divided),
    .test_mode   (test_mode),
    .clk_out     (clk_half)
  );

  pae_clock_mux u_quarter_mux (
    .clk_core    (clk_core),
    .clk_divided (clk_quarter_divided),
    .test_mode   (test_mode),
    .clk_out     (clk_quarter)
  );

  // ---------------------------------------------------------------------------
  // Phase count and check
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (load) begin
      phase <= 2'd3;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // A later pulse must arrive in phase 2, the phase of the loading pulse.
  // The clear request from the ring registers is a clk_quarter level, so it
  // is taken in phase 0 only.
  always_ff @(posedge clk_core) begin
    if (clock_reset) begin
      sync_error <= 1'b0;
    end else if (sync_pulse && phase != 2'd2) begin
      sync_error <= 1'b1;
    end else if (sync_error_clear && phase == 2'd0) begin
      sync_error <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Time base
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    clear_counts <= load;
  end

  // Advances on the clk_core edge that is a clk_quarter rising edge, so the
  // value is stable through every clk_quarter cycle.
  always_ff @(posedge clk_core) begin
    if (clear_counts) begin
      time_base <= 32'd0;
    end else if (phase == 2'd3) begin
      time_base <= time_base + 32'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol count
  // ---------------------------------------------------------------------------

  // rx_valid has its own pin register here, level with the ingress register,
  // so beats dropped by ingress during a core reset are still counted.
  always_ff @(posedge clk_core) begin
    rx_valid_q <= rx_valid;
  end

  always_ff @(posedge clk_core) begin
    if (clear_counts) begin
      symbol_count <= 20'd0;
    end else if (rx_valid_q) begin
      symbol_count <= symbol_count + 20'd16;
    end
  end

  assign beat_symbol = symbol_count;

  // ---------------------------------------------------------------------------
  // Sync keep-out check
  // ---------------------------------------------------------------------------

  logic [11:0] reset_history;

  always @(posedge clk_core) begin
    reset_history <= {reset_history[8:0], core_reset, half_pin_reset, quarter_pin_reset};
    if (sync_pulse) begin
      assert (reset_history == {4{core_reset, half_pin_reset, quarter_pin_reset}})
        else $error("sync_in within four cycles of a reset edge");
    end
  end

endmodule
