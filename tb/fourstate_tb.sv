// =============================================================================
// fourstate_tb.sv -- four-state start-up check of pae
// =============================================================================

`timescale 1ns / 1ps

module fourstate_tb;

  // ===========================================================================
  // Plan
  // ===========================================================================

  // Rising clk_core edge n is at n + 0.5 ns, so inputs driven at the falling
  // edge at n ns are sampled at edge n. The first sync pulse loads the
  // dividers in reset and the later ones only check them. All keep more than
  // four core cycles from the release and from time zero.
  localparam int  SYNC_EDGE     = 16;
  localparam int  SYNC_PERIOD   = 64;
  localparam int  RELEASE_EDGE  = 48;
  localparam int  RING_EDGE     = 150;
  localparam int  GRANT_ONU     = 5;
  localparam int  GRANT_LEAD    = 24;
  localparam int  GRANT_LENGTH  = 32;
  localparam int  TAIL_CYCLES   = 200;
  localparam int  RING_WAIT     = 50;
  localparam int  RING_ATTEMPTS = 4;
  localparam real WATCHDOG_NS   = 3000.0;

  localparam logic [3:0]  OP_WRITE     = 4'd1;
  localparam logic [3:0]  OP_READ      = 4'd2;
  localparam logic [3:0]  OP_WRITE_ACK = 4'd9;
  localparam logic [3:0]  OP_READ_DATA = 4'd10;
  localparam logic [31:0] ID_VALUE     = 32'h5041_4501;
  localparam logic [15:0] REG_STATUS   = 16'h0007;

  // Context word of the granted ONU: threshold scale 1.0, no dispersion
  localparam logic [15:0] CONTEXT_LOW  = 16'h0100 + 16'(2 * GRANT_ONU);
  localparam logic [31:0] CONTEXT_DATA = 32'h0010_0000;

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
  logic          test_mode     = 1'b0;
  logic          scan_en       = 1'b0;
  logic [15:0]   scan_in       = '0;
  logic [15:0]   scan_out;
  logic          rx_valid      = 1'b0;
  logic [383:0]  rx_data       = '0;
  logic          grant_valid   = 1'b0;
  logic [7:0]    grant_onu     = '0;
  logic [31:0]   grant_start   = '0;
  logic [15:0]   grant_length  = '0;
  logic          grant_ready;
  logic          result_valid;
  logic [143:0]  result_data;
  logic          ring_in_valid = 1'b0;
  logic [63:0]   ring_in_data  = '0;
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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .grant_valid    (grant_valid),
    .grant_onu      (grant_onu),
    .grant_start    (grant_start),
    .grant_length   (grant_length),
    .grant_ready    (grant_ready),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Divided clocks inside the block. The script writes the include for the
  // RTL or for the nets of a netlist.
  wire probe_clk_half;
  wire probe_clk_quarter;

  `include "pae_probes.svh"

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    forever #0.5 clk_core = ~clk_core;
  end

  // Offset by 3.3 ns so that ring edges never line up with core edges
  initial begin
    #3.3;
    forever #5.0 clk_ring = ~clk_ring;
  end

  // ===========================================================================
  // Resets, sync pulse and samples
  // ===========================================================================

  // +sync_withheld leaves sync_in low. It exists for the failure
  // demonstration only.
  bit sync_withheld = 1'b0;
  bit stream_on     = 1'b0;

  initial begin
    sync_withheld = $test$plusargs("sync_withheld");
  end

  always @(negedge clk_core) begin
    sync_in = ($time >= SYNC_EDGE) && (($time - SYNC_EDGE) % SYNC_PERIOD == 0) && !sync_withheld;
    if ($time == RELEASE_EDGE) begin
      rst_core_n    = 1'b1;
      rst_half_n    = 1'b1;
      rst_quarter_n = 1'b1;
      rst_ring_n    = 1'b1;
    end
    rx_valid = stream_on;
  end

  // ===========================================================================
  // Divided clocks
  // ===========================================================================

  int  before_samples      = 0;
  int  before_unknown [2]  = '{0, 0};
  int  after_samples       = 0;
  int  after_unknown [2]   = '{0, 0};
  int  after_first [2]     = '{-1, -1};

  function automatic void note_clock(int which, logic value, bit event_only);
    if ($time <= SYNC_EDGE) begin
      if (!event_only && $isunknown(value)) before_unknown[which]++;
    end else if ($time >= SYNC_EDGE + 3) begin
      if ($isunknown(value)) begin
        after_unknown[which]++;
        if (after_first[which] < 0) after_first[which] = int'($time);
      end
    end
  endfunction

  always @(negedge clk_core) begin
    if ($time <= SYNC_EDGE) before_samples++;
    else if ($time >= SYNC_EDGE + 3) after_samples++;
    note_clock(0, probe_clk_half, 1'b0);
    note_clock(1, probe_clk_quarter, 1'b0);
  end

  // A change to X or Z between samples counts as well
  always @(probe_clk_half)    note_clock(0, probe_clk_half, 1'b1);
  always @(probe_clk_quarter) note_clock(1, probe_clk_quarter, 1'b1);

  // ===========================================================================
  // Control outputs
  // ===========================================================================

  // Each output is checked from the sixth rising edge of its own clock after
  // the sync pulse, or from the release if that comes first. Six edges cover
  // the two synchronizer stages, the wait of the clk_half reset register for
  // its phase-2 edge and the output register.
  localparam int OUTPUTS = 4;
  string output_name  [OUTPUTS] = '{"grant_ready", "result_valid", "ring_out_valid", "scan_out"};
  string output_clock [OUTPUTS] = '{"clk_quarter", "clk_half", "clk_ring", "clk_core"};

  int  rises [OUTPUTS]          = '{0, 0, 0, 0};
  bit  checking [OUTPUTS]       = '{0, 0, 0, 0};
  int  check_from [OUTPUTS]     = '{-1, -1, -1, -1};
  int  samples [OUTPUTS]        = '{0, 0, 0, 0};
  int  in_reset [OUTPUTS]       = '{0, 0, 0, 0};
  int  after_release [OUTPUTS]  = '{0, 0, 0, 0};
  int  first_unknown [OUTPUTS]  = '{-1, -1, -1, -1};
  int  first_known [OUTPUTS]    = '{-1, -1, -1, -1};
  int  off_tie                  = 0;

  function automatic logic [15:0] output_value(int which);
    case (which)
      0:       return {15'd0, grant_ready};
      1:       return {15'd0, result_valid};
      2:       return {15'd0, ring_out_valid};
      default: return scan_out;
    endcase
  endfunction

  function automatic void count_rise(int which);
    if ($time > SYNC_EDGE) rises[which]++;
  endfunction

  always @(posedge probe_clk_quarter) count_rise(0);
  always @(posedge probe_clk_half)    count_rise(1);
  always @(posedge clk_ring)          count_rise(2);
  always @(posedge clk_core)          count_rise(3);

  function automatic void note_output(int which, bit event_only);
    logic [15:0] value;
    value = output_value(which);
    if (!$isunknown(value) && first_known[which] < 0) first_known[which] = int'($time);
    if (!checking[which]) return;
    if (!event_only) samples[which]++;
    if ($isunknown(value)) begin
      if ($time <= RELEASE_EDGE) in_reset[which]++;
      else after_release[which]++;
      if (first_unknown[which] < 0) first_unknown[which] = int'($time);
    end
  endfunction

  always @(negedge clk_core) begin
    for (int i = 0; i < OUTPUTS; i++) begin
      if (!checking[i] && (rises[i] >= 6 || $time >= RELEASE_EDGE)) begin
        checking[i]   = 1'b1;
        check_from[i] = int'($time);
      end
      note_output(i, 1'b0);
    end
    if (checking[3] && scan_out !== 16'd0) off_tie++;
  end

  always @(grant_ready)    note_output(0, 1'b1);
  always @(result_valid)   note_output(1, 1'b1);
  always @(ring_out_valid) note_output(2, 1'b1);
  always @(scan_out)       note_output(3, 1'b1);

  // ===========================================================================
  // Qualified data
  // ===========================================================================

  int     results           = 0;
  int     result_unknown    = 0;
  logic [3:0] result_status = 'x;
  logic [7:0] result_onu    = 'x;

  always @(negedge probe_clk_half) begin
    if (result_valid === 1'b1) begin
      results++;
      if ($isunknown(result_data)) result_unknown++;
      result_status = result_data[3:0];
      result_onu    = result_data[11:4];
    end
  end

  int          flits         = 0;
  int          flit_unknown  = 0;
  logic [63:0] last_flit     = '0;

  always @(negedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      flits++;
      last_flit = ring_out_data;
      if ($isunknown(ring_out_data)) flit_unknown++;
    end
  end

  // ===========================================================================
  // Traffic after the release
  // ===========================================================================

  int ring_errors = 0;

  // The node drops a request while its crossing is still busy with the last
  // one, so the request is repeated after a time-out, as the ring master does.
  task automatic ring_request(logic [3:0] opcode, logic [15:0] address, logic [31:0] data,
                              logic [7:0] tag, logic [3:0] reply, logic [31:0] reply_data);
    int flits_seen;
    for (int attempt = 1; attempt <= RING_ATTEMPTS; attempt++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data  = {opcode, 4'd0, tag, address, data};
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      ring_in_data  = '0;
      flits_seen = flits;
      for (int i = 0; i < RING_WAIT && flits == flits_seen; i++) @(negedge clk_ring);
      if (flits != flits_seen) begin
        if (last_flit[63:60] !== reply || last_flit[55:48] !== tag || last_flit[31:0] !== reply_data) begin
          ring_errors++;
          $display("RING tag %h address %h: wrong response %h", tag, address, last_flit);
        end else begin
          $display("RING tag %h address %h: response %h at %0t, attempt %0d", tag, address, last_flit,
                   $realtime, attempt);
        end
        repeat (8) @(negedge clk_ring);
        return;
      end
    end
    ring_errors++;
    $display("RING tag %h address %h: no response after %0d attempts", tag, address, RING_ATTEMPTS);
  endtask

  // Time base after core edge n: edge SYNC_EDGE + 2 clears it, and every
  // fourth edge after that advances it.
  function automatic int time_base_model();
    return (int'($time) - 1 - (SYNC_EDGE + 2)) / 4;
  endfunction

  task automatic offer_grant();
    logic ready_seen;
    @(negedge probe_clk_quarter);
    @(negedge clk_core);
    grant_valid  = 1'b1;
    grant_onu    = 8'(GRANT_ONU);
    grant_start  = 32'(time_base_model() + GRANT_LEAD);
    grant_length = 16'(GRANT_LENGTH);
    forever begin
      ready_seen = grant_ready;
      @(negedge probe_clk_quarter);
      if (ready_seen === 1'b1) break;
    end
    @(negedge clk_core);
    grant_valid = 1'b0;
    $display("GRANT onu %0d start %0d length %0d accepted by %0t", GRANT_ONU, grant_start,
             GRANT_LENGTH, $realtime);
  endtask

  // ===========================================================================
  // Report
  // ===========================================================================

  function automatic void report(string reason);
    string mode;
    string sync;
`ifdef NETLIST
    mode = "netlist";
`else
    mode = "rtl";
`endif
    sync = "sent";
    if (sync_withheld) sync = "withheld";
    $display("MODE %s sync %s", mode, sync);
    $display("DIVIDED clk_half before_sync samples %0d unknown %0d", before_samples, before_unknown[0]);
    $display("DIVIDED clk_quarter before_sync samples %0d unknown %0d", before_samples, before_unknown[1]);
    $display("DIVIDED clk_half after_sync from_ns %0d samples %0d unknown %0d first_unknown_ns %0d",
             SYNC_EDGE + 3, after_samples, after_unknown[0], after_first[0]);
    $display("DIVIDED clk_quarter after_sync from_ns %0d samples %0d unknown %0d first_unknown_ns %0d",
             SYNC_EDGE + 3, after_samples, after_unknown[1], after_first[1]);
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("OUTPUT %s clock %s from_ns %0d samples %0d in_reset %0d after_release %0d first_unknown_ns %0d first_known_ns %0d",
               output_name[i], output_clock[i], check_from[i], samples[i], in_reset[i],
               after_release[i], first_unknown[i], first_known[i]);
    end
    $display("TIE scan_out value 0 off_tie %0d", off_tie);
    $display("DATA result_data results %0d unknown %0d status %0d onu %0d", results, result_unknown,
             result_status, result_onu);
    $display("DATA ring_out_data flits %0d unknown %0d ring_errors %0d", flits, flit_unknown, ring_errors);
    $display("END %s at %0d", reason, $time);
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 0);
  end

  initial begin
    #(WATCHDOG_NS);
    report("watchdog");
    $finish;
  end

  initial begin
    #(RELEASE_EDGE + 8.25);
    stream_on = 1'b1;
    #(RING_EDGE - RELEASE_EDGE - 8);
    ring_request(OP_READ, 16'h0000, 32'd0, 8'h11, OP_READ_DATA, ID_VALUE);
    ring_request(OP_WRITE, CONTEXT_LOW, CONTEXT_DATA, 8'h12, OP_WRITE_ACK, CONTEXT_DATA);
    ring_request(OP_WRITE, CONTEXT_LOW + 16'd1, 32'd0, 8'h13, OP_WRITE_ACK, 32'd0);
    offer_grant();
    wait (results > 0);
    ring_request(OP_READ, REG_STATUS, 32'd0, 8'h14, OP_READ_DATA, 32'd0);
    repeat (TAIL_CYCLES) @(negedge clk_core);
    report("done");
    $finish;
  end

endmodule
