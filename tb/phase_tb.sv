// =============================================================================
// phase_tb.sv -- divider phase against reset release and sync
// =============================================================================

`timescale 1ns / 1ps

module phase_tb;

  // ===========================================================================
  // Plan
  // ===========================================================================

  // Rising clk_core edge n is at n + 0.5 ns. Pins driven at the falling edge
  // at n ns are first sampled at edge n, which is called the edge of the pin
  // change. Sync pulses lie on a grid of SYNC_PERIOD core cycles from
  // FIRST_SYNC. The resets are asserted from time zero, so every pulse before
  // the release loads the dividers and every later one only checks them.
  //
  // +offset=K releases the three core-derived resets (and rst_ring_n) at
  // edge RELEASE_BASE + K, which is K cycles after a grid pulse. Any grid
  // pulse within KEEP_OUT edges of a reset edge is left out, so for K of 0 to
  // 4 and 12 to 15 one interval around the release is 32 cycles. Every
  // interval stays a multiple of four, and K covers every phase of the sync
  // interval.
  //
  // A pulse exactly four cycles after a release trips the keep-out assertion
  // in pae_clock_control, so "within four cycles" is taken to include four.
  //
  // +domain_reset=core, half or quarter pulses that pin alone after the
  // release, from DOMAIN_ASSERT for DOMAIN_LENGTH cycles, both edges halfway
  // between grid pulses.
  localparam int SYNC_PERIOD   = 16;
  localparam int FIRST_SYNC    = 20;
  localparam int RELEASE_BASE  = FIRST_SYNC + 3 * SYNC_PERIOD;
  localparam int KEEP_OUT      = 4;
  localparam int DOMAIN_ASSERT = FIRST_SYNC + 15 * SYNC_PERIOD + 8;
  localparam int DOMAIN_LENGTH = 32;
  localparam int TIME_EDGE     = 600;
  localparam int END_EDGE      = 640;
  localparam int MAX_RISES     = 1024;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic          clk_core      = 1'b0;
  logic          clk_ring      = 1'b0;
  logic          rst_core_n    = 1'b0;
  logic          rst_half_n    = 1'b0;
  logic          rst_quarter_n = 1'b0;
  logic          rst_ring_n    = 1'b0;
  logic          sync_in       = 1'b0;
  logic [15:0]   scan_out;
  logic          grant_ready;
  logic          result_valid;
  logic [143:0]  result_data;
  logic          ring_out_valid;
  logic [63:0]   ring_out_data;

  pae dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_half_n     (rst_half_n),
    .rst_quarter_n  (rst_quarter_n),
    .rst_ring_n     (rst_ring_n),
    .sync_in        (sync_in),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .rx_valid       (1'b0),
    .rx_data        (384'd0),
    .grant_valid    (1'b0),
    .grant_onu      (8'd0),
    .grant_start    (32'd0),
    .grant_length   (16'd0),
    .grant_ready    (grant_ready),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (64'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Divided clocks, time base and sync error inside the block, from the
  // include that the script writes for the RTL or a netlist
  wire        probe_clk_half;
  wire        probe_clk_quarter;
  wire [31:0] probe_time_base;
  wire        probe_sync_error;

  `include "pae_probes.svh"

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    forever #0.5 clk_core = ~clk_core;
  end

  initial begin
    #3.3;
    forever #5.0 clk_ring = ~clk_ring;
  end

  // ===========================================================================
  // Reset edges and sync grid
  // ===========================================================================

  int    offset        = 0;
  string domain        = "none";
  int    release_edge  = 0;
  int    domain_edges [2] = '{-1000, -1000};
  int    last_load     = -1;
  int    pulses_sent   = 0;
  int    pulses_left   = 0;
  int    sync_edges [64];

  initial begin
    if (!$value$plusargs("offset=%d", offset)) offset = 0;
    if (!$value$plusargs("domain_reset=%s", domain)) domain = "none";
    release_edge = RELEASE_BASE + offset;
    if (domain != "none") domain_edges = '{DOMAIN_ASSERT, DOMAIN_ASSERT + DOMAIN_LENGTH};
  end

  function automatic bit near_reset_edge(int edge_index);
    int edges [3];
    edges = '{release_edge, domain_edges[0], domain_edges[1]};
    foreach (edges[i]) begin
      if (edge_index >= edges[i] - KEEP_OUT && edge_index <= edges[i] + KEEP_OUT) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(negedge clk_core) begin
    int edge_index;
    edge_index = int'($time);

    sync_in = 1'b0;
    if (edge_index >= FIRST_SYNC && (edge_index - FIRST_SYNC) % SYNC_PERIOD == 0) begin
      if (near_reset_edge(edge_index)) begin
        pulses_left++;
      end else begin
        sync_in = 1'b1;
        if (pulses_sent < 64) sync_edges[pulses_sent] = edge_index;
        pulses_sent++;
        if (edge_index < release_edge) last_load = edge_index;
      end
    end

    if (edge_index == release_edge) begin
      rst_core_n    = 1'b1;
      rst_half_n    = 1'b1;
      rst_quarter_n = 1'b1;
      rst_ring_n    = 1'b1;
    end
    if (edge_index == domain_edges[0] || edge_index == domain_edges[1]) begin
      if (domain == "core") rst_core_n = ~rst_core_n;
      else if (domain == "half") rst_half_n = ~rst_half_n;
      else if (domain == "quarter") rst_quarter_n = ~rst_quarter_n;
      else $display("ERROR: unknown domain_reset %s", domain);
    end
  end

  // Evidence that a domain reset was applied and reached the grant port,
  // whose ready falls in a clk_half or clk_quarter reset
  int pins_low     = 0;
  int ready_before = 0;
  int ready_during = 0;

  always @(negedge clk_core) begin
    if ($time > release_edge && {rst_core_n, rst_half_n, rst_quarter_n} != 3'b111) pins_low++;
    if ($time > DOMAIN_ASSERT - 40 && $time < DOMAIN_ASSERT && grant_ready === 1'b1) ready_before++;
    if ($time > DOMAIN_ASSERT && $time < DOMAIN_ASSERT + DOMAIN_LENGTH + 4 && grant_ready === 1'b0) begin
      ready_during++;
    end
  end

  // ===========================================================================
  // Divided clock edges
  // ===========================================================================

  // Rising edges are kept as clk_core edge numbers. A divided edge that does
  // not fall on a clk_core edge is counted as misplaced.
  int rises [2][MAX_RISES];
  int rise_count [2] = '{0, 0};
  int misplaced = 0;

  function automatic int edge_now();
    real position;
    position = $realtime - 0.5;
    if (position - $floor(position + 0.5) > 0.001 || $floor(position + 0.5) - position > 0.001) begin
      misplaced++;
    end
    return int'($floor(position + 0.5));
  endfunction

  function automatic void note_rise(int which);
    if (rise_count[which] < MAX_RISES) rises[which][rise_count[which]] = edge_now();
    rise_count[which]++;
  endfunction

  always @(posedge probe_clk_half)    if (probe_clk_half === 1'b1) note_rise(0);
  always @(posedge probe_clk_quarter) if (probe_clk_quarter === 1'b1) note_rise(1);

  // ===========================================================================
  // Time base and sync error
  // ===========================================================================

  logic [31:0] time_base_seen;
  logic        sync_error_seen;

  always @(negedge clk_core) begin
    if ($time == TIME_EDGE) time_base_seen = probe_time_base;
    if ($time == END_EDGE) sync_error_seen = probe_sync_error;
  end

  // ===========================================================================
  // Report
  // ===========================================================================

  // Set bits as a list, "0,2"
  function automatic string bit_list(bit [7:0] seen);
    string text;
    text = "";
    for (int i = 0; i < 8; i++) begin
      if (seen[i] && text.len() > 0) text = {text, ","};
      if (seen[i]) text = {text, $sformatf("%0d", i)};
    end
    if (text.len() == 0) text = "none";
    return text;
  endfunction

  // Residues are taken modulo 4 from the first grid pulse, which every sent
  // pulse shares because the grid period is a multiple of four.
  function automatic string residues(int which, int from_edge);
    bit [7:0] seen;
    seen = '0;
    for (int i = 0; i < rise_count[which] && i < MAX_RISES; i++) begin
      if (rises[which][i] > from_edge) seen[((rises[which][i] - FIRST_SYNC) % 4 + 4) % 4] = 1'b1;
    end
    return bit_list(seen);
  endfunction

  function automatic int irregular(int which, int period);
    int count;
    count = 0;
    for (int i = 1; i < rise_count[which] && i < MAX_RISES; i++) begin
      if (rises[which][i] - rises[which][i - 1] != period) count++;
    end
    return count;
  endfunction

  // Distances from each sent pulse to the next rising edge of the clock
  function automatic string after_pulse(int which);
    bit [7:0] seen;
    int       distance;
    seen = '0;
    for (int p = 0; p < pulses_sent && p < 64; p++) begin
      for (int i = 0; i < rise_count[which] && i < MAX_RISES; i++) begin
        distance = rises[which][i] - sync_edges[p];
        if (distance > 0) begin
          if (distance < 8) seen[distance] = 1'b1;
          break;
        end
      end
    end
    return bit_list(seen);
  endfunction

  function automatic void report_clock(string name, int which, int period);
    int first;
    first = (rise_count[which] > 0) ? rises[which][0] : -1;
    $display("CLOCK %s rises %0d first %0d all %s after_release %s irregular %0d after_pulse %s",
             name, rise_count[which], first, residues(which, -1), residues(which, release_edge),
             irregular(which, period), after_pulse(which));
  endfunction

  initial begin
    string mode;
`ifdef NETLIST
    mode = "netlist";
`else
    mode = "rtl";
`endif
    #(END_EDGE + 0.25);
    $display("RUN mode %s offset %0d domain %s release %0d domain_edges %0d,%0d first_sync %0d last_load %0d sent %0d left_out %0d",
             mode, offset, domain, release_edge, domain_edges[0], domain_edges[1], FIRST_SYNC,
             last_load, pulses_sent, pulses_left);
    report_clock("clk_half", 0, 2);
    report_clock("clk_quarter", 1, 4);
    $display("MISPLACED %0d", misplaced);
    $display("DOMAIN pins_low %0d ready_before %0d ready_low_during %0d", pins_low, ready_before, ready_during);
`ifdef NO_TIME_BASE
    $display("TIMEBASE edge %0d value none", TIME_EDGE);
`else
    $display("TIMEBASE edge %0d value %0d", TIME_EDGE, time_base_seen);
`endif
    $display("SYNC_ERROR %b", sync_error_seen);
    $display("END done");
    $finish;
  end

endmodule
