// =============================================================================
// pae_tb.sv -- self-checking top-level testbench
// =============================================================================

`timescale 1ns / 1ps

module pae_tb;

  // ===========================================================================
  // Sizes and codes
  // ===========================================================================

  localparam int MAX_CONFIG = 8192;
  localparam int MAX_BEATS  = 65536;
  localparam int MAX_GRANTS = 256;
  localparam int MAX_RING   = 1024;
  localparam int MAX_LIST   = MAX_GRANTS + 8;
  localparam int MAX_EXTRA  = 256;

  localparam logic [3:0] FOUND     = 4'd1;
  localparam logic [3:0] NOT_FOUND = 4'd2;
  localparam logic [3:0] REJECTED  = 4'd3;
  localparam logic [3:0] ABORTED   = 4'd4;

  localparam logic [3:0] OP_WRITE     = 4'd1;
  localparam logic [3:0] OP_READ      = 4'd2;
  localparam logic [3:0] OP_WRITE_ACK = 4'd9;
  localparam logic [3:0] OP_READ_DATA = 4'd10;
  localparam logic [3:0] OP_ERROR     = 4'd14;

  localparam logic [15:0] REG_ID       = 16'h0000;
  localparam logic [15:0] REG_CONTROL  = 16'h0001;
  localparam logic [15:0] REG_DET_THR  = 16'h0002;
  localparam logic [15:0] REG_PEAK_THR = 16'h0004;
  localparam logic [15:0] REG_STATUS   = 16'h0007;
  localparam logic [15:0] CONTEXT_BASE = 16'h0100;
  localparam logic [15:0] TEMPLATE_BASE = 16'h1000;
  localparam logic [31:0] ID_VALUE     = 32'h5041_4501;

  // Expected outcome of a grant
  localparam int EXPECT_EXACT     = 0;
  localparam int EXPECT_ABORTED   = 1;
  localparam int EXPECT_NOT_FOUND = 2;
  localparam int EXPECT_REJECTED  = 3;
  localparam int EXPECT_SKIPPED   = 4;

  // Counts in clk_ring cycles. Any request can wait behind a template write
  // to a held page for up to one burst (6.4 us), so the time-out is 10 us.
  localparam longint RING_TIMEOUT  = 1000;
  localparam longint PASSING_WAIT  = 200;
  localparam longint DROP_WINDOW   = 3;
  localparam longint DROP_SETTLE   = 100;
  localparam int     RING_ATTEMPTS = 4;

  // A result already in the result port may still leave during the reset
  // synchronizer delay, so it may be the normal one for this many core cycles.
  localparam longint RESET_GRACE = 16;

  localparam logic [383:0] EXTRA_BEAT = {32{12'h041}};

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

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real period_ns = 1.0;
  bit  core_clock_held = 1'b0;

  // A held clock stops low
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    // verilator lint_off ZERODLY
    forever begin
      #(period_ns / 2.0);
      if (!core_clock_held || clk_core) clk_core = ~clk_core;
    end
    // verilator lint_on ZERODLY
  end

  // Offset by 3.3 ns so that ring edges never line up with core edges
  initial begin
    #3.3;
    forever begin
      #5.0 clk_ring = ~clk_ring;
    end
  end

  // ===========================================================================
  // Failure reporting
  // ===========================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors = errors + 1;
    $display("BENCH FAIL: %s (%0t)", message, $time);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    errors = errors + 1;
    $display("BENCH FAIL: %s (%0t)", message, $time);
    $finish;
  endfunction

  real watchdog_ns = 400000.0;

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fatal("watchdog expired");
      end
    end
  end

  // ===========================================================================
  // Case data
  // ===========================================================================

  string test_name = "";
  string case_name = "";

  logic [31:0]  count_memory   [0:4];
  logic [63:0]  config_memory  [0:MAX_CONFIG-1];
  logic [415:0] beat_memory    [0:MAX_BEATS-1];
  logic [55:0]  grant_memory   [0:MAX_GRANTS-1];
  logic [143:0] expect_memory  [0:MAX_GRANTS-1];
  logic [31:0]  confirm_memory [0:MAX_GRANTS-1];
  logic [95:0]  ring_memory    [0:MAX_RING-1];

  int config_count  = 0;
  int beat_count    = 0;
  int grant_count   = 0;
  int expect_count  = 0;
  int ring_count    = 0;
  bit confirm_known = 1'b0;

  function automatic int count_lines(string path);
    int    handle;
    int    lines;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return -1;
    end
    lines = 0;
    while (!$feof(handle)) begin
      text = "";
      if ($fgets(text, handle) > 0) begin
        if (text.len() > 1 || (text.len() == 1 && text != "\n")) begin
          lines = lines + 1;
        end
      end
    end
    $fclose(handle);
    return lines;
  endfunction

  function automatic bit case_file(string kind, int expected, int maximum, output string path);
    int lines;
    path = {"tests/cases/", case_name, "_", kind, ".hex"};
    lines = count_lines(path);
    if (lines < 0) begin
      fail($sformatf("case file %s is missing", path));
      return 1'b0;
    end
    if (expected > maximum) begin
      fail($sformatf("%s holds %0d lines, the bench takes %0d", path, expected, maximum));
      return 1'b0;
    end
    if (lines != expected) begin
      fail($sformatf("%s holds %0d lines, the count file says %0d", path, lines, expected));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit load_case(bit need_confirm);
    string path;
    bit    good;
    good = 1'b1;

    // Counts
    path = {"tests/cases/", case_name, "_count.hex"};
    if (count_lines(path) != 5) begin
      fail($sformatf("case file %s is missing or not 5 lines", path));
      return 1'b0;
    end
    $readmemh(path, count_memory);
    config_count = int'(count_memory[0]);
    beat_count   = int'(count_memory[1]);
    grant_count  = int'(count_memory[2]);
    expect_count = int'(count_memory[3]);
    ring_count   = int'(count_memory[4]);
    if (expect_count != grant_count) begin
      fail($sformatf("case %s has %0d grants and %0d results", case_name, grant_count, expect_count));
      return 1'b0;
    end

    // Stimulus and expectations
    if (case_file("config", config_count, MAX_CONFIG, path)) begin
      if (config_count > 0) $readmemh(path, config_memory);
    end else begin
      good = 1'b0;
    end
    if (case_file("rx", beat_count, MAX_BEATS, path)) begin
      if (beat_count > 0) $readmemh(path, beat_memory);
    end else begin
      good = 1'b0;
    end
    if (case_file("grants", grant_count, MAX_GRANTS, path)) begin
      if (grant_count > 0) $readmemh(path, grant_memory);
    end else begin
      good = 1'b0;
    end
    if (case_file("expect", expect_count, MAX_GRANTS, path)) begin
      if (expect_count > 0) $readmemh(path, expect_memory);
    end else begin
      good = 1'b0;
    end
    if (ring_count > 0) begin
      if (case_file("ring", ring_count, MAX_RING, path)) begin
        $readmemh(path, ring_memory);
      end else begin
        good = 1'b0;
      end
    end

    path = {"tests/cases/", case_name, "_confirm.hex"};
    if (count_lines(path) >= 0) begin
      if (case_file("confirm", expect_count, MAX_GRANTS, path)) begin
        if (expect_count > 0) $readmemh(path, confirm_memory);
        confirm_known = 1'b1;
      end else begin
        good = 1'b0;
      end
    end else if (need_confirm) begin
      fail($sformatf("case file %s is missing", path));
      good = 1'b0;
    end

    // Format checks
    for (int i = 1; i < beat_count; i++) begin
      if (beat_memory[i][415:384] <= beat_memory[i-1][415:384]) begin
        fail($sformatf("beat offsets of case %s do not increase at line %0d", case_name, i));
        return 1'b0;
      end
    end
    for (int i = 0; i < config_count; i++) begin
      if (config_memory[i][63:60] != OP_WRITE) begin
        fail($sformatf("configuration flit %0d is not a write request", i));
        good = 1'b0;
      end
    end
    return good;
  endfunction

  // Last configured register value
  function automatic logic [31:0] config_value(logic [15:0] address, logic [31:0] reset_value);
    logic [31:0] value;
    value = reset_value;
    for (int i = 0; i < config_count; i++) begin
      if (config_memory[i][47:32] == address) value = config_memory[i][31:0];
    end
    return value;
  endfunction

  function automatic bit config_has(logic [15:0] address);
    for (int i = 0; i < config_count; i++) begin
      if (config_memory[i][47:32] == address) return 1'b1;
    end
    return 1'b0;
  endfunction

  // ===========================================================================
  // Grant list and stream schedule
  // ===========================================================================

  int           list_count = 0;
  int           list_onu          [MAX_LIST];
  longint       list_start        [MAX_LIST];
  int           list_length       [MAX_LIST];
  logic [143:0] list_expect       [MAX_LIST];
  longint       list_confirm      [MAX_LIST];
  int           list_kind         [MAX_LIST];
  bit           list_late         [MAX_LIST];
  longint       list_result_cycle [MAX_LIST];
  logic [3:0]   list_result_status [MAX_LIST];
  longint       list_grace_until  [MAX_LIST];
  longint       list_hold         [MAX_LIST];

  longint beat_time   [MAX_BEATS];
  longint extra_time  [MAX_EXTRA];
  int     extra_count = 0;

  function automatic void list_add(int onu, longint start, int length, logic [143:0] expected,
                                   longint confirm, int kind, bit late);
    list_onu[list_count]          = onu;
    list_start[list_count]        = start;
    list_length[list_count]       = length;
    list_expect[list_count]       = expected;
    list_confirm[list_count]      = confirm;
    list_kind[list_count]         = kind;
    list_late[list_count]         = late;
    list_result_cycle[list_count] = -1;
    list_result_status[list_count] = 4'd0;
    list_grace_until[list_count]  = -1;
    list_hold[list_count]         = -1;
    list_count = list_count + 1;
  endfunction

  function automatic void list_add_case(int g);
    longint confirm;
    confirm = -1;
    if (confirm_known && confirm_memory[g] != 32'hFFFF_FFFF) confirm = longint'(confirm_memory[g]);
    list_add(int'(grant_memory[g][55:48]), longint'(grant_memory[g][47:16]),
             int'(grant_memory[g][15:0]), expect_memory[g], confirm, EXPECT_EXACT, 1'b0);
  endfunction

  function automatic void build_plain_list();
    list_count = 0;
    for (int g = 0; g < grant_count; g++) list_add_case(g);
    for (int i = 0; i < beat_count; i++) beat_time[i] = longint'(beat_memory[i][415:384]);
    extra_count = 0;
  endfunction

  function automatic longint window_open(int g);
    return 4 * list_start[g];
  endfunction

  function automatic longint window_close(int g);
    return 4 * (list_start[g] + longint'(list_length[g]));
  endfunction

  function automatic bit beat_at(longint offset);
    for (int i = 0; i < beat_count; i++) begin
      if (beat_time[i] == offset) return 1'b1;
      if (beat_time[i] > offset) return 1'b0;
    end
    return 1'b0;
  endfunction

  function automatic bit beats_between(longint first, longint last);
    for (int i = 0; i < beat_count; i++) begin
      if (beat_time[i] >= first && beat_time[i] <= last) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Each extra beat moves the timing of every later found result by 16 symbols.
  function automatic void add_extra_beat(longint offset);
    if (extra_count >= MAX_EXTRA) begin
      fail("too many extra beats");
      return;
    end
    if (extra_count > 0 && offset <= extra_time[extra_count-1]) begin
      fail("extra beats out of order");
      return;
    end
    if (beat_at(offset)) begin
      fail($sformatf("extra beat at %0d falls on a case beat", offset));
      return;
    end
    extra_time[extra_count] = offset;
    extra_count = extra_count + 1;
    for (int g = 0; g < list_count; g++) begin
      if (window_open(g) > offset && list_expect[g][3:0] == FOUND) begin
        list_expect[g][31:12] = list_expect[g][31:12] + 20'd16;
      end
    end
  endfunction

  // The stream is sent again as copies 1 and up. Odd copies run one clk_half
  // cycle later against the clocks, so their results fall on the other
  // clk_quarter phase unless the design adds delay that depends on it.
  int     copy_grants = 0;
  longint copy_shift [8];

  function automatic void repeat_stream(int copies);
    longint span;
    int     beats;
    int     grants;
    beats       = beat_count;
    grants      = list_count;
    copy_grants = grants;
    span        = ((last_stream_offset() + 6400 + 3) / 4) * 4;
    if (copies > 8 || copies * beats > MAX_BEATS || copies * grants > MAX_LIST) begin
      fail($sformatf("case too large to send %0d times", copies));
      return;
    end
    copy_shift[0] = 0;
    for (int copy = 1; copy < copies; copy++) begin
      copy_shift[copy] = copy * span + 2 * (copy % 2);
      for (int i = 0; i < beats; i++) begin
        beat_memory[copy * beats + i] = beat_memory[i];
        beat_time[copy * beats + i]   = beat_time[i] + copy_shift[copy];
      end
      for (int g = 0; g < grants; g++) begin
        list_add(list_onu[g], list_start[g] + copy * span / 4, list_length[g], list_expect[g],
                 (list_confirm[g] >= 0) ? list_confirm[g] + copy_shift[copy] : -1, list_kind[g], 1'b0);
        if (list_expect[g][3:0] == FOUND) begin
          list_expect[list_count-1][31:12] = list_expect[g][31:12] + 20'(16 * beats * copy);
        end
      end
    end
    beat_count = copies * beats;
  endfunction

  function automatic longint last_stream_offset();
    longint last;
    last = 0;
    if (beat_count > 0) last = beat_time[beat_count-1];
    if (extra_count > 0 && extra_time[extra_count-1] > last) last = extra_time[extra_count-1];
    for (int g = 0; g < list_count; g++) begin
      if (!list_late[g] && window_close(g) > last) last = window_close(g);
    end
    return last;
  endfunction

  // ===========================================================================
  // Clock phase, time base and sync keep-out
  // ===========================================================================

  // Phase 0 is the core cycle that starts at a common rising edge of clk_half
  // and clk_quarter. The bench follows it from the sync pulses that it sends.
  longint cycle            = 0;
  int     phase            = 0;
  bit     base_clear       = 1'b0;
  longint time_base        = 0;
  bit     sync_error_model = 1'b0;
  longint last_reset_edge  = -100;
  longint last_sync        = -100;
  logic [2:0] core_resets_seen = 3'b000;

  always @(posedge clk_core) begin
    cycle = cycle + 1;

    if (sync_in === 1'b1) begin
      last_sync = cycle;
      assert (cycle - last_reset_edge > 4)
        else $error("sync_in sent %0d cycles after a reset edge", cycle - last_reset_edge);
    end
    if ({rst_core_n, rst_half_n, rst_quarter_n} !== core_resets_seen) begin
      core_resets_seen = {rst_core_n, rst_half_n, rst_quarter_n};
      last_reset_edge  = cycle;
      assert (cycle - last_sync >= 4)
        else $error("reset edge %0d cycles after sync_in", cycle - last_sync);
    end

    if (sync_in === 1'b1 && {rst_core_n, rst_half_n, rst_quarter_n} === 3'b000) begin
      phase      = 2;
      base_clear = 1'b1;
    end else begin
      if (sync_in === 1'b1 && phase != 1) sync_error_model = 1'b1;
      phase = (phase + 1) % 4;
      if (phase == 0) begin
        if (base_clear) begin
          time_base  = 0;
          base_clear = 1'b0;
        end else begin
          time_base = time_base + 1;
        end
      end
    end
  end

  // The node may drop a request taken while it sees either reset, which lasts
  // up to three clk_ring cycles after the pin rises. last_low_edge is the last
  // rising clk_ring edge at which either pin was low. A clk_quarter reset
  // drops nothing that the node has taken, but it clears a staged first flit,
  // so drop_resets counts both pins and ring_resets rst_ring_n alone.
  longint ring_cycle      = 0;
  longint last_low_edge   = 0;
  longint last_drop_edge  = 0;
  int     drop_resets     = 0;
  int     ring_resets     = 0;

  always @(posedge clk_ring) begin
    ring_cycle = ring_cycle + 1;
    if (rst_ring_n !== 1'b1 || rst_quarter_n !== 1'b1) last_low_edge = ring_cycle;
  end

  always @(negedge rst_ring_n or negedge rst_quarter_n) begin
    drop_resets    = drop_resets + 1;
    last_drop_edge = ring_cycle;
  end

  always @(negedge rst_ring_n) begin
    ring_resets = ring_resets + 1;
  end

  // Shortest rst_quarter_n pulse, four clk_ring cycles. It is checked in the
  // reset_quarter run only, because the sync run's restart after test mode
  // holds the pin low for 36 ns.
  localparam real QUARTER_PULSE_NS = 40.0;

  bit      quarter_pulse_check = 1'b0;
  realtime quarter_fall_time   = 0.0;

  always @(negedge rst_quarter_n) begin
    quarter_fall_time = $realtime;
  end

  always @(posedge rst_quarter_n) begin
    if (quarter_pulse_check) begin
      assert ($realtime - quarter_fall_time >= QUARTER_PULSE_NS)
        else $error("rst_quarter_n low for %0.3f ns", $realtime - quarter_fall_time);
    end
  end

  always @(posedge rst_ring_n or posedge rst_quarter_n) begin
    last_drop_edge = ring_cycle;
  end

  // ===========================================================================
  // Core-side drivers and monitors
  // ===========================================================================

  bit     monitor_on    = 1'b0;
  bit     stream_on     = 1'b0;
  longint stream_start  = 0;
  longint stream_base   = 0;
  int     beat_next     = 0;
  int     extra_next    = 0;
  int     beats_sent    = 0;
  int     grant_next    = 0;
  bit     grant_take    = 1'b0;
  bit     skip_allowed  = 1'b0;
  int     accepted [$];
  int     results_seen  = 0;
  int     stall_count   = 0;
  longint sync_at       = -1;

  // Reset schedule in core cycles
  longint core_assert_at     = -1;
  longint core_release_at    = -1;
  longint half_assert_at     = -1;
  longint half_release_at    = -1;
  longint quarter_assert_at  = -1;
  longint quarter_release_at = -1;
  longint quarter_abort_until = -1;
  int     quarter_low_cycles = 0;

  // Grants accepted over the run
  int     accepted_total     = 0;
  int     last_result_grant  = -1;

  function automatic void abort_outstanding();
    foreach (accepted[i]) begin
      list_kind[accepted[i]]        = EXPECT_ABORTED;
      list_grace_until[accepted[i]] = cycle + RESET_GRACE;
    end
  endfunction

  function automatic void apply_core_resets();
    if (cycle == core_assert_at) rst_core_n = 1'b0;
    if (cycle == core_release_at) rst_core_n = 1'b1;
    if (cycle == half_assert_at) begin
      rst_half_n  = 1'b0;
      grant_valid = 1'b0;
      abort_outstanding();
    end
    if (cycle == half_release_at) rst_half_n = 1'b1;
    if (cycle == quarter_assert_at) begin
      rst_quarter_n       = 1'b0;
      quarter_abort_until = cycle + RESET_GRACE;
      abort_outstanding();
    end
    if (cycle == quarter_release_at) rst_quarter_n = 1'b1;
  endfunction

  function automatic void check_result(int g, logic [143:0] data);
    logic [3:0] status;
    bit         good;
    status = data[3:0];

    if (status < FOUND || status > ABORTED) begin
      fail($sformatf("grant %0d: status %0d is not defined", g, status));
    end
    if (status != FOUND && data[143:12] != '0) begin
      fail($sformatf("grant %0d: status %0d with nonzero fields %h", g, status, data));
    end
    if (data[11:4] != list_onu[g][7:0]) begin
      fail($sformatf("grant %0d: result for ONU %0d, grant was for ONU %0d", g, data[11:4], list_onu[g]));
    end

    case (list_kind[g])
      EXPECT_EXACT:     good = (data == list_expect[g]);
      EXPECT_ABORTED:   good = (status == ABORTED) ||
                               (cycle <= list_grace_until[g] && data == list_expect[g]);
      EXPECT_NOT_FOUND: good = (status == NOT_FOUND);
      EXPECT_REJECTED:  good = (status == REJECTED);
      default:          good = 1'b0;
    endcase
    if (!good) begin
      fail($sformatf("grant %0d (expectation %0d): result %h, expected %h", g, list_kind[g], data,
                     list_expect[g]));
    end
  endfunction

  function automatic void watch_results();
    int g;
    g = -1;
    if (phase != 1 && phase != 3) return;
    if (result_valid === 1'b1) begin
      results_seen = results_seen + 1;
      if (accepted.size() == 0) begin
        fail($sformatf("result %h with no outstanding grant", result_data));
      end else begin
        g = accepted.pop_front();
        if (last_result_grant >= 0 && result_data[11:4] != list_onu[g][7:0] &&
            result_data[11:4] == list_onu[last_result_grant][7:0]) begin
          fail($sformatf("grant %0d: second result %h", last_result_grant, result_data));
        end
        last_result_grant = g;
        check_result(g, result_data);
        list_result_cycle[g]  = cycle;
        list_result_status[g] = result_data[3:0];
      end
    end else if (result_valid !== 1'b0) begin
      fail("result_valid is unknown");
    end
  endfunction

  function automatic void accept_grant(int g);
    accepted.push_back(g);
    accepted_total = accepted_total + 1;
    if (cycle <= quarter_abort_until) begin
      list_kind[g]        = EXPECT_ABORTED;
      list_grace_until[g] = cycle + RESET_GRACE;
    end
  endfunction

  function automatic void drive_grants();
    longint now;
    longint start;

    // Handshake before the clk_quarter edge
    if (phase == 3) begin
      grant_take = (grant_valid === 1'b1) && (grant_ready === 1'b1);
      if (grant_ready === 1'b1 && accepted.size() >= 4) begin
        fail("grant_ready is high with four grants outstanding");
      end
      if (grant_valid === 1'b1 && grant_ready === 1'b0 && accepted.size() >= 4) begin
        stall_count = stall_count + 1;
      end
    end

    if (phase != 0) return;

    if (grant_take) begin
      accept_grant(grant_next);
      grant_next = grant_next + 1;
      grant_take = 1'b0;
    end

    // Next grant that may still be offered
    grant_valid = 1'b0;
    now = time_base - stream_base;
    while (grant_next < list_count) begin
      start = list_start[grant_next];
      if (list_kind[grant_next] == EXPECT_SKIPPED) begin
        grant_next = grant_next + 1;
      end else if (list_late[grant_next] || now < start - 8) begin
        break;
      end else begin
        if (!skip_allowed) begin
          fail($sformatf("grant %0d could not be offered before its start time minus 8", grant_next));
        end else begin
          $display("note: grant %0d not offered in time, left out", grant_next);
        end
        list_kind[grant_next] = EXPECT_SKIPPED;
        grant_next = grant_next + 1;
      end
    end

    if (grant_next < list_count && rst_half_n === 1'b1 && now_offset() >= list_hold[grant_next]) begin
      grant_valid  = 1'b1;
      grant_onu    = list_onu[grant_next][7:0];
      grant_start  = 32'(stream_base + list_start[grant_next]);
      grant_length = list_length[grant_next][15:0];
    end
  endfunction

  function automatic void drive_beats();
    longint offset;
    offset   = cycle - stream_start;
    rx_valid = 1'b0;
    rx_data  = '0;
    if (beat_next < beat_count && beat_time[beat_next] == offset) begin
      rx_valid  = 1'b1;
      rx_data   = beat_memory[beat_next][383:0];
      beat_next = beat_next + 1;
    end else if (extra_next < extra_count && extra_time[extra_next] == offset) begin
      rx_valid   = 1'b1;
      rx_data    = EXTRA_BEAT;
      extra_next = extra_next + 1;
    end
    if (rx_valid) beats_sent = beats_sent + 1;
  endfunction

  // A train sends a pulse every SYNC_SPACING cycles from its first to its last
  localparam longint SYNC_SPACING = 16;
  longint sync_train_first = -1;
  longint sync_train_last  = -1;

  function automatic void drive_sync();
    sync_in = (cycle == sync_at) ? 1'b1 : 1'b0;
    if (cycle >= sync_train_first && cycle <= sync_train_last &&
        (cycle - sync_train_first) % SYNC_SPACING == 0) begin
      sync_in = 1'b1;
    end
  endfunction

  // grant_ready must be low while the grant port is in reset. Four
  // clk_quarter cycles are allowed for the reset synchronizer.
  function automatic void check_grant_port();
    if (rst_quarter_n === 1'b0) begin
      quarter_low_cycles = quarter_low_cycles + 1;
      if (quarter_low_cycles > 16 && grant_ready !== 1'b0) begin
        fail("grant_ready is not low during the clk_quarter reset");
      end
    end else begin
      quarter_low_cycles = 0;
    end
  endfunction

  always @(negedge clk_core) begin
    apply_core_resets();
    if (monitor_on) watch_results();
    if (stream_on) begin
      drive_grants();
      drive_beats();
    end
    drive_sync();
    if (monitor_on) check_grant_port();
  end

  // ===========================================================================
  // Ring master
  // ===========================================================================

  // The bench is both the previous and the next node. Requests take tags 00
  // to DF, flits meant to be dropped E0 to EF and flits that the node must
  // forward F0 to FF, so a late or stray response can never match.
  bit          ring_monitor_on  = 1'b0;
  bit          ring_busy        = 1'b0;
  logic [7:0]  next_tag         = 8'h00;
  bit          response_wait    = 1'b0;
  logic [7:0]  response_tag     = 8'h00;
  bit          response_seen    = 1'b0;
  logic [63:0] response_flit    = '0;
  longint      response_cycle   = 0;
  int          ring_low_cycles  = 0;
  int          retries          = 0;
  longint      forward_latency  = 0;
  logic [63:0] forward_flit  [$];
  longint      forward_sent  [$];

  // Tags of the requests that ring_masters has sent, and their responses
  bit          master_waiting   [logic [7:0]];
  logic [63:0] master_responses [$];

  function automatic logic [63:0] make_flit(logic [3:0] opcode, logic [15:0] address, logic [31:0] data);
    return {opcode, 4'd0, 8'd0, address, data};
  endfunction

  function automatic bit forwarded(logic [63:0] flit);
    if (flit[63]) return 1'b1;
    if (flit[63:60] != OP_WRITE && flit[63:60] != OP_READ) return 1'b1;
    return flit[59:56] != 4'd0;
  endfunction

  function automatic logic [63:0] forward_form(logic [63:0] flit);
    if (!flit[63] && (flit[63:60] == OP_WRITE || flit[63:60] == OP_READ)) begin
      flit[59:56] = flit[59:56] - 4'd1;
    end
    return flit;
  endfunction

  // Called at a falling clk_ring edge
  task automatic ring_put(logic [63:0] flit);
    ring_in_valid = 1'b1;
    ring_in_data  = flit;
    if (forwarded(flit) && rst_ring_n === 1'b1) begin
      forward_flit.push_back(forward_form(flit));
      forward_sent.push_back(ring_cycle);
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
  endtask

  // The node may register the flit on its way in, so one or two cycles are
  // accepted, and every later forward must keep the latency of the first.
  function automatic void watch_forwards();
    longint age;
    while (forward_sent.size() > 0) begin
      age = ring_cycle - forward_sent[0];
      if (age > 2 || (forward_latency != 0 && age > forward_latency)) begin
        fail($sformatf("flit %h was not forwarded", forward_flit[0]));
        void'(forward_flit.pop_front());
        void'(forward_sent.pop_front());
      end else begin
        break;
      end
    end
  endfunction

  always @(negedge clk_ring) begin
    longint age;
    logic [63:0] flit;

    if (ring_monitor_on) begin
      // Silence during the ring reset
      if (rst_ring_n === 1'b0) begin
        ring_low_cycles = ring_low_cycles + 1;
        if (ring_low_cycles > 4 && ring_out_valid !== 1'b0) begin
          fail($sformatf("ring_out_valid is not low during the ring reset (flit %h)", ring_out_data));
        end
      end else begin
        ring_low_cycles = 0;
      end

      // Forwarded flit, own response or stray flit
      if (ring_out_valid === 1'b1 && ring_low_cycles <= 4) begin
        flit = ring_out_data;
        age  = (forward_sent.size() > 0) ? ring_cycle - forward_sent[0] : 0;
        if (forward_sent.size() > 0 && flit == forward_flit[0] && age >= 1 && age <= 2 &&
            (forward_latency == 0 || age == forward_latency)) begin
          forward_latency = age;
          void'(forward_flit.pop_front());
          void'(forward_sent.pop_front());
        end else if (flit[63] && response_wait && !response_seen && flit[55:48] == response_tag) begin
          response_seen  = 1'b1;
          response_flit  = flit;
          response_cycle = cycle;
        end else if (flit[63] && master_waiting.exists(flit[55:48])) begin
          master_waiting.delete(flit[55:48]);
          master_responses.push_back(flit);
        end else begin
          fail($sformatf("unexpected flit %h on ring_out", flit));
        end
      end else if (ring_out_valid !== 1'b0 && ring_low_cycles <= 4) begin
        fail("ring_out_valid is unknown");
      end

      watch_forwards();
    end
  end

  // A request may have been dropped if rst_ring_n fell after it was sent, or
  // if the node took it while either pin was low or in the next three cycles.
  function automatic bit droppable(bit taken_low, int drops);
    return drops != ring_resets || taken_low;
  endfunction

  // One attempt. A request that a reset may have dropped is given up 100 ring
  // cycles after the last reset edge. Any other request must be answered
  // within the time-out.
  task automatic ring_attempt(inout logic [63:0] request, input bit at_edge,
                              output bit answered, output logic [63:0] response,
                              output bit dropped);
    longint sent;
    int     drops;
    bit     taken_low;

    wait (!ring_busy);
    ring_busy = 1'b1;
    request[59:56] = 4'd0;
    request[55:48] = next_tag;
    next_tag       = (next_tag == 8'hDF) ? 8'h00 : next_tag + 8'h01;

    response_tag  = request[55:48];
    response_seen = 1'b0;
    response_wait = 1'b1;
    drops         = ring_resets;
    if (!at_edge) @(negedge clk_ring);
    ring_put(request);
    sent      = ring_cycle;
    taken_low = sent - last_low_edge <= DROP_WINDOW;

    forever begin
      if (response_seen) break;
      if (ring_cycle - sent > RING_TIMEOUT) break;
      if (droppable(taken_low, drops) && ring_cycle - sent > DROP_SETTLE &&
          ring_cycle - last_drop_edge > DROP_SETTLE) break;
      @(negedge clk_ring);
    end

    response_wait = 1'b0;
    answered      = response_seen;
    response      = response_flit;
    dropped       = !answered && droppable(taken_low, drops);
    ring_busy     = 1'b0;

    if (!answered && !dropped) begin
      fatal($sformatf("no response to ring request %h sent at ring cycle %0d", request, sent));
    end
  endtask

  function automatic void check_response(logic [63:0] request, logic [63:0] response, logic [3:0] opcode);
    bit good;
    good = response[63:60] == opcode && response[55:48] == request[55:48] &&
           response[47:32] == request[47:32];
    if (opcode == OP_WRITE_ACK) good = good && response[31:0] == request[31:0];
    if (opcode == OP_ERROR) good = good && response[31:0] == 32'd0;
    if (!good) begin
      fail($sformatf("ring request %h: response %h, expected opcode %0d", request, response, opcode));
    end
  endfunction

  // Retries are legal only after a reset that can drop requests. Without
  // one, ring_attempt stops the run.
  task automatic ring_transact(input logic [63:0] request, input logic [3:0] opcode,
                               output logic [31:0] data, input bit at_edge = 1'b0);
    bit          answered;
    bit          dropped;
    logic [63:0] response;
    data = '0;
    for (int attempt = 0; attempt < RING_ATTEMPTS; attempt++) begin
      wait (rst_ring_n === 1'b1 && rst_quarter_n === 1'b1);
      ring_attempt(request, at_edge && attempt == 0, answered, response, dropped);
      if (answered) begin
        check_response(request, response, opcode);
        data = response[31:0];
        return;
      end
      retries = retries + 1;
      $display("note: ring request %h dropped, retried", request);
    end
    fatal($sformatf("ring request %h failed %0d times", request, RING_ATTEMPTS));
  endtask

  // Returns at a falling clk_ring edge from which a request is taken after the
  // node has left every reset
  task automatic wait_drop_window();
    @(negedge clk_ring);
    while (rst_ring_n !== 1'b1 || rst_quarter_n !== 1'b1 || ring_cycle < last_low_edge + DROP_WINDOW) begin
      @(negedge clk_ring);
    end
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] value);
    logic [31:0] data;
    ring_transact(make_flit(OP_WRITE, address, value), OP_WRITE_ACK, data);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value, input bit at_edge = 1'b0);
    ring_transact(make_flit(OP_READ, address, 32'd0), OP_READ_DATA, value, at_edge);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] value, string what, bit at_edge = 1'b0);
    logic [31:0] data;
    reg_read(address, data, at_edge);
    if (data != value) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
    end
  endtask

  task automatic reg_error(logic [3:0] opcode, logic [15:0] address, logic [31:0] value);
    logic [31:0] data;
    ring_transact(make_flit(opcode, address, value), OP_ERROR, data);
  endtask

  // Context and template words are written whole, first flit then second.
  // If a reset has dropped either flit, both are sent again.
  task automatic word_write(logic [15:0] first, logic [31:0] low, logic [15:0] second, logic [31:0] high,
                            output longint acknowledged);
    bit          answered;
    bit          dropped;
    logic [63:0] request;
    logic [63:0] response;
    logic [31:0] data;
    int          drops;
    for (int attempt = 0; attempt < RING_ATTEMPTS; attempt++) begin
      drops = drop_resets;
      ring_transact(make_flit(OP_WRITE, first, low), OP_WRITE_ACK, data);
      wait (rst_ring_n === 1'b1 && rst_quarter_n === 1'b1);
      request = make_flit(OP_WRITE, second, high);
      ring_attempt(request, 1'b0, answered, response, dropped);
      if (answered && response[63:60] == OP_WRITE_ACK) begin
        check_response(request, response, OP_WRITE_ACK);
        acknowledged = response_cycle;
        return;
      end
      if (drops == drop_resets && !dropped) begin
        fatal($sformatf("second flit %h answered %h", request, response));
      end
      retries = retries + 1;
      $display("note: word write at %h dropped by a reset, both flits sent again", first);
    end
    fatal($sformatf("word write at %h failed %0d times", first, RING_ATTEMPTS));
  endtask

  // ===========================================================================
  // Sequencing helpers
  // ===========================================================================

  task automatic wait_offset(longint offset);
    while (cycle - stream_start < offset) @(negedge clk_core);
  endtask

  function automatic longint now_offset();
    return cycle - stream_start;
  endfunction

  task automatic at_offset(longint offset, longint slack, string what);
    wait_offset(offset);
    if (now_offset() > offset + slack) begin
      fail($sformatf("%s came %0d cycles late", what, now_offset() - offset));
    end
  endtask

  function automatic bit near_reset_edge(longint at);
    longint edges [6];
    edges = '{core_assert_at, core_release_at, half_assert_at, half_release_at,
              quarter_assert_at, quarter_release_at};
    foreach (edges[i]) begin
      if (edges[i] >= 0 && at > edges[i] - 8 && at < edges[i] + 8) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Sync pulse sampled at the core edge that starts a cycle of this phase.
  // It is driven in the cycle after the one in which it is planned, so that
  // the plan never races the driver.
  task automatic send_sync(int sampled_phase);
    @(negedge clk_core);
    while ((phase + 2) % 4 != sampled_phase || near_reset_edge(cycle + 1)) @(negedge clk_core);
    sync_at = cycle + 1;
    repeat (3) @(negedge clk_core);
  endtask

  function automatic int unused_onu(int after);
    bit used;
    for (int onu = after; onu < 256; onu++) begin
      used = config_has(CONTEXT_BASE + 16'(2 * onu)) || config_has(CONTEXT_BASE + 16'(2 * onu + 1));
      for (int g = 0; g < list_count; g++) used = used || (list_onu[g] == onu);
      if (!used) return onu;
    end
    return -1;
  endfunction

  function automatic logic [15:0] context_low(int onu);
    return CONTEXT_BASE + 16'(2 * onu);
  endfunction

  function automatic logic [15:0] template_address(int which, int page, int bin);
    return TEMPLATE_BASE + 16'(12'h400 * which + 12'h100 * page + bin);
  endfunction

  // ===========================================================================
  // Start-up and traffic
  // ===========================================================================

  // Power-up of the sync run. The resets are released one at a time, eight
  // cycles after a pulse of a running train and 80 cycles apart, so the time
  // base counts from the last pulse before rst_quarter_n rises.
  localparam longint RELEASE_SPACING = 80;

  task automatic staggered_release();
    longint first;
    first            = sync_at + 3 * SYNC_SPACING;
    sync_train_first = first;
    sync_train_last  = first + 14 * SYNC_SPACING;
    while (cycle < first + 8) @(negedge clk_core);
    rst_quarter_n = 1'b1;
    while (cycle < first + 8 + RELEASE_SPACING) @(negedge clk_core);
    rst_half_n = 1'b1;
    while (cycle < first + 8 + 2 * RELEASE_SPACING) @(negedge clk_core);
    rst_core_n = 1'b1;
    while (cycle < sync_train_last + 8) @(negedge clk_core);
  endtask

  task automatic start_up();
    logic [31:0] data;

    // Clearing sync pulse
    repeat (16) @(negedge clk_core);
    sync_at = cycle + 1;
    repeat (40) @(negedge clk_core);

    // Release
    if (test_name == "sync") begin
      staggered_release();
    end else begin
      rst_core_n    = 1'b1;
      rst_half_n    = 1'b1;
      rst_quarter_n = 1'b1;
    end
    @(negedge clk_ring);
    rst_ring_n    = 1'b1;
    repeat (4) @(negedge clk_ring);
    monitor_on      = 1'b1;
    ring_monitor_on = 1'b1;

    // Configuration
    reg_expect(REG_ID, ID_VALUE, "start-up");
    for (int i = 0; i < config_count; i++) begin
      ring_transact({config_memory[i][63:60], 4'd0, config_memory[i][55:0]}, OP_WRITE_ACK, data);
    end
  endtask

  task automatic start_stream();
    @(negedge clk_core);
    while (phase != 3) @(negedge clk_core);
    stream_start = cycle + 1;
    stream_base  = time_base + 1;
    beat_next    = 0;
    extra_next   = 0;
    grant_next   = 0;
    stream_on    = 1'b1;
    @(negedge clk_core);
    watchdog_ns = $realtime + 200000.0 + 4.0 * period_ns * real'(last_stream_offset());
  endtask

  task automatic finish_stream();
    longint deadline;
    deadline = last_stream_offset() + 20000;
    forever begin
      @(negedge clk_core);
      if (grant_next >= list_count && accepted.size() == 0 && beat_next >= beat_count &&
          extra_next >= extra_count) break;
      if (now_offset() > deadline) begin
        fail($sformatf("results missing: %0d grants offered of %0d, %0d outstanding",
                       grant_next, list_count, accepted.size()));
        break;
      end
    end
    repeat (64) @(negedge clk_core);
    for (int g = 0; g < list_count; g++) begin
      if (list_kind[g] != EXPECT_SKIPPED && list_result_cycle[g] < 0) begin
        fail($sformatf("grant %0d has no result", g));
      end
    end
    if (results_seen != accepted_total) begin
      fail($sformatf("%0d results for %0d accepted grants", results_seen, accepted_total));
    end
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic run_timed_ring();
    logic [63:0] flit;
    logic [31:0] data;
    for (int i = 0; i < ring_count; i++) begin
      wait_offset(longint'(ring_memory[i][95:64]));
      flit = ring_memory[i][63:0];
      if (flit[63:60] == OP_WRITE) begin
        ring_transact(flit, OP_WRITE_ACK, data);
      end else if (flit[63:60] == OP_READ) begin
        ring_transact(flit, OP_READ_DATA, data);
      end else begin
        fail($sformatf("timed ring flit %0d is not a request", i));
      end
    end
  endtask

  task automatic print_burst_cycles();
    longint worst;
    longint span;
    int     counted;
    worst   = -1;
    counted = 0;
    for (int g = 0; g < list_count; g++) begin
      if (list_kind[g] == EXPECT_EXACT && list_expect[g][3:0] == FOUND && list_confirm[g] >= 0 &&
          list_result_cycle[g] >= 0) begin
        span = (list_result_cycle[g] - (stream_start + list_confirm[g]) + 1) / 2;
        if (span > worst) worst = span;
        counted = counted + 1;
      end
    end
    if (counted == 0) begin
      fail("no found burst to measure");
    end else begin
      $display("FIGURE burst_cycles %0d", worst);
    end
  endtask

  // Core resets during burst 2, in window 4 before its burst, during the
  // window loads of bursts 5 to 7, in an empty window while the next one
  // waits, at burst hand-overs, at window openings, and after a clk_quarter
  // reset
  task automatic run_reset_core();
    longint      assert_at;
    longint      release_at;
    int          burst;

    burst      = 2;
    assert_at  = list_confirm[burst] + 8;
    release_at = assert_at + 300;
    core_assert_at  = stream_start + assert_at;
    core_release_at = stream_start + release_at;

    at_offset(assert_at + 2, 4, "request during the core reset");
    reg_expect(REG_DET_THR, config_value(REG_DET_THR, 32'h60), "during the core reset");

    wait (rst_core_n === 1'b1);
    reg_expect(REG_ID, ID_VALUE, "first ring cycle after the core reset");

    // Second core reset with window 4 open and its burst not yet arrived
    burst = 4;
    assert_at  = window_open(burst) + 40;
    release_at = assert_at + 60;
    if (beats_between(assert_at - 8, release_at + 8)) fail("second core reset overlaps a beat");
    core_assert_at  = stream_start + assert_at;
    core_release_at = stream_start + release_at;
    at_offset(release_at + 2, 4, "end of the second core reset");
    wait (rst_core_n === 1'b1);
    wait_offset(window_open(burst + 1));
    if (list_result_cycle[burst] < 0) fail("no result for window 4 before window 5 opened");

    // Core resets during the window loads of bursts 5 to 7, which the
    // correlator closes as aborted
    for (burst = 5; burst < 8; burst++) begin
      assert_at  = end_mark_offset(burst) + 100;
      release_at = assert_at + 40;
      if (beats_between(assert_at - 8, release_at + 8)) fail("window load core reset overlaps a beat");
      core_assert_at  = stream_start + assert_at;
      core_release_at = stream_start + release_at;
      at_offset(release_at + 2, 4, "end of a window load core reset");
      wait (rst_core_n === 1'b1);
    end

    // Shortest core reset while the empty window holds the detector and the
    // next window waits for it. The abort must reach the empty window, and
    // the waiting one is armed within a few cycles of the release.
    assert_at  = window_open(waiting_grant) + 200;
    release_at = assert_at + SHORTEST_CORE_RESET;
    if (beats_between(assert_at - 8, release_at + 8)) fail("shortest core reset overlaps a beat");
    core_assert_at  = stream_start + assert_at;
    core_release_at = stream_start + release_at;
    at_offset(release_at + 2, 4, "end of the shortest core reset");
    wait (rst_core_n === 1'b1);

    run_core_handover();
    run_opening_rounds();
    run_preopen_rounds();

    // The clk_quarter reset below would close a lost grant as aborted, so
    // the waiting window's result must be in by then.
    wait_offset(quiet_start);
    if (list_result_cycle[waiting_grant] < 0) fail("no result for the waiting window before the clk_quarter reset");

    // A clk_quarter reset after an empty window, then a core reset before
    // the next window opens. Nothing is armed, so the next grant must close
    // as not found.
    at_offset(quiet_start + 400, 4, "clk_quarter reset after the empty window");
    quarter_assert_at  = cycle + 4;
    quarter_release_at = cycle + 104;
    at_offset(quiet_start + 1000, 4, "core reset with no window open");
    core_assert_at  = cycle + 4;
    core_release_at = cycle + 44;
    wait (cycle > core_release_at);
  endtask

  // Empty window, then a window that opens while the empty one holds the
  // detector and gets a copy of burst 3's segment. Every beat sent between
  // the segment and its copy moves the copy's timing by 16 symbols.
  // rst_core_n may be as short as 4 ns, which is four clk_core cycles.
  localparam longint SHORTEST_CORE_RESET = 4;

  int waiting_grant = -1;

  function automatic void add_waiting_windows();
    int           source;
    int           first;
    int           last;
    int           copied;
    longint       empty_open;
    longint       copy_start;
    longint       close;
    logic [143:0] expected;

    source = 3;
    first  = -1;
    last   = -1;
    for (int i = 0; i < beat_count; i++) begin
      if (beat_time[i] > window_open(source) && beat_time[i] < window_close(source)) begin
        if (first < 0) first = i;
        last = i;
      end
    end
    if (first < 0 || list_expect[source][3:0] != FOUND) begin
      fail("burst 3 cannot be copied for the waiting window");
      return;
    end
    copied = last - first + 1;
    if (beat_count + copied > MAX_BEATS) begin
      fail("no room for the copy of burst 3");
      return;
    end

    empty_open = ((last_stream_offset() + 1000) / 4) * 4;
    copy_start = empty_open + 800;
    for (int i = 0; i < copied; i++) begin
      beat_memory[beat_count + i] = beat_memory[first + i];
      beat_time[beat_count + i]   = beat_time[first + i] - beat_time[first] + copy_start;
    end
    expected        = list_expect[source];
    expected[31:12] = expected[31:12] + 20'(16 * (beat_count - first));
    beat_count      = beat_count + copied;

    list_add(list_onu[source], empty_open / 4, 600, '0, -1, EXPECT_ABORTED, 1'b0);
    close = beat_time[beat_count - 1] + 128;
    list_add(list_onu[source], (empty_open + 200) / 4, int'((close - empty_open - 200 + 3) / 4), expected, -1,
             EXPECT_EXACT, 1'b0);
    waiting_grant = list_count - 1;
  endfunction

  // Empty windows after the last burst of the core reset run. The last
  // window's result may come up to 3,200 clk_half cycles after its confirm,
  // and the clk_quarter reset that follows must not reach it.
  localparam longint RESULT_WAIT = 6400;

  longint quiet_start = -1;

  function automatic void add_quiet_windows();
    int onu;
    onu         = list_onu[list_count - 1];
    quiet_start = ((window_close(list_count - 1) + RESULT_WAIT + 1000) / 4) * 4;
    list_add(onu, quiet_start / 4, 16, '0, -1, EXPECT_NOT_FOUND, 1'b0);
    list_add(onu, (quiet_start + 1600) / 4, 16, '0, -1, EXPECT_NOT_FOUND, 1'b0);
    list_hold[list_count - 1] = quiet_start + 600;
  endfunction

  // Core resets at a window opening. Window A is long and empty. In each
  // round rst_core_n falls one clk_core cycle later against A's opening, so
  // the core reset, which takes hold at the third clk_core edge after the
  // fall, lands 1 to 9 cycles after the opening edge. The grant port sees
  // the arm acknowledge only at the next clk_quarter edge, so a reset in
  // between must still close A as aborted and leave no request for it. Window
  // B opens inside A's window soon after the release and gets a copy of
  // burst 3, which must be found, as must a last copy after the rounds.
  localparam int     OPENING_ROUNDS  = 9;
  localparam int     OPENING_LENGTH  = 2000;
  localparam longint OPENING_SPACING = 9000;
  localparam longint OPENING_COPY    = 400;

  int opening_first [OPENING_ROUNDS];

  function automatic void add_opening_rounds();
    longint base;
    longint open;
    base = ((last_stream_offset() + RESULT_WAIT + 1000) / 4) * 4;
    for (int r = 0; r < OPENING_ROUNDS; r++) begin
      open             = base + r * OPENING_SPACING;
      opening_first[r] = list_count;
      list_add(list_onu[0], open / 4, OPENING_LENGTH, '0, -1, EXPECT_ABORTED, 1'b0);
      add_burst_copy(open + OPENING_COPY, EXPECT_EXACT);
    end
    add_burst_copy(base + OPENING_ROUNDS * OPENING_SPACING + OPENING_COPY, EXPECT_EXACT);
  endfunction

  task automatic run_opening_rounds();
    int     first;
    int     hold;
    longint open;
    longint fall;

    for (int r = 0; r < OPENING_ROUNDS; r++) begin
      first = opening_first[r];
      hold  = r + 1;
      open  = window_open(first);
      fall  = open + hold - 3;
      at_offset(fall - 8, 4, "core reset at a window opening");
      if (!outstanding(first) || !outstanding(first + 1)) begin
        fail($sformatf("round %0d: grants %0d and %0d not accepted before the core reset", r, first, first + 1));
      end
      core_reset_after(fall, 4 + 2 * r, "core reset at a window opening");

      // Results of A and B
      while (list_result_cycle[first + 1] < 0 && now_offset() < open + OPENING_SPACING - 200) begin
        @(negedge clk_core);
      end
      if (list_result_cycle[first] < 0 || list_result_status[first] != ABORTED) begin
        fail($sformatf("round %0d: grant %0d has status %0d, expected aborted (core reset %0d cycles into its window)",
                       r, first, list_result_status[first], hold));
      end
      if (list_result_cycle[first + 1] < 0 || list_result_status[first + 1] != FOUND) begin
        fail($sformatf("round %0d: grant %0d has status %0d, expected found (core reset %0d cycles into window A)",
                       r, first + 1, list_result_status[first + 1], hold));
      end
    end
  endtask

  // Core resets that take hold just before a window opens. The pin falls
  // lead cycles before the opening edge and the reset takes hold three edges
  // after the fall, so with a lead of 3 the opening edge sees the reset and
  // with 4 or 5 the cycle before it does. Each window opens while the core
  // domain is in reset, so it must be armed after the release and find the
  // copy of burst 3 that follows.
  localparam int     PREOPEN_ROUNDS  = 6;
  localparam longint PREOPEN_SPACING = 12000;
  localparam longint PREOPEN_LEAD    = 1600;

  int preopen_first = -1;
  int preopen_lead  [PREOPEN_ROUNDS] = '{3, 3, 3, 3, 4, 5};
  int preopen_after [PREOPEN_ROUNDS] = '{50, 40, 60, 120, 50, 50};

  function automatic void add_preopen_rounds();
    longint base;
    base          = ((last_stream_offset() + RESULT_WAIT + 1000) / 4) * 4;
    preopen_first = list_count;
    for (int r = 0; r < PREOPEN_ROUNDS; r++) begin
      add_burst_copy(base + r * PREOPEN_SPACING + PREOPEN_LEAD, EXPECT_EXACT, PREOPEN_LEAD);
    end
  endfunction

  task automatic run_preopen_rounds();
    int     grant;
    longint open;
    longint fall;

    for (int r = 0; r < PREOPEN_ROUNDS; r++) begin
      grant = preopen_first + r;
      open  = window_open(grant);
      fall  = open - preopen_lead[r];
      at_offset(fall - 8, 4, "core reset before a window opening");
      if (!outstanding(grant)) begin
        fail($sformatf("round %0d: grant %0d not accepted before the core reset", r, grant));
      end
      core_reset_after(fall, preopen_lead[r] + preopen_after[r], "core reset before a window opening");

      while (list_result_cycle[grant] < 0 && now_offset() < open + PREOPEN_SPACING - 200) begin
        @(negedge clk_core);
      end
      if (list_result_cycle[grant] < 0 || list_result_status[grant] != FOUND) begin
        fail($sformatf("round %0d: grant %0d has status %0d, expected found (rst_core_n fell %0d cycles before its opening)",
                       r, grant, list_result_status[grant], preopen_lead[r]));
      end
    end
  endtask

  // Offset of the end mark beat of a found burst, from its expected timing.
  // Window beat 0 lies 13 beats before the end mark, and the lag moves the
  // timing by less than one beat in the workload.
  function automatic longint end_mark_offset(int g);
    int     beat;
    int     next;
    int     extra;
    beat  = int'(list_expect[g][31:12] >> 4) + 13;
    next  = 0;
    extra = 0;
    for (int n = 0; n < beat; n++) begin
      if (extra < extra_count && (next >= beat_count || extra_time[extra] < beat_time[next])) begin
        extra = extra + 1;
      end else begin
        next = next + 1;
      end
    end
    if (extra < extra_count && (next >= beat_count || extra_time[extra] < beat_time[next])) begin
      return extra_time[extra];
    end
    return beat_time[next];
  endfunction

  // Core resets around the hand-over of a captured burst to the correlator.
  // In each busy round burst A is in the correlator while burst B is
  // captured and waits, and a core reset drops B before A's result. The
  // next round's A is then served as usual. In each idle round one burst
  // meets an idle correlator and a core reset falls 0 to 63 cycles after
  // its last post beat. Every burst is a copy of burst 3.
  localparam logic [15:0] REG_POST_BEATS = 16'h0005;

  localparam int     BUSY_ROUNDS  = 4;
  localparam longint BUSY_GAP     = 2400;
  localparam longint BUSY_SPACING = 7200;
  localparam int     IDLE_ROUNDS  = 64;
  localparam longint IDLE_SPACING = 512;

  longint busy_reset_after [BUSY_ROUNDS] = '{40, 330, 1700, 3200};

  int busy_first = -1;
  int idle_first = -1;

  // Copy of burst 3 from copy_start, with a window from 128 cycles before it
  // to 128 cycles after its last beat
  function automatic void add_burst_copy(longint copy_start, int kind, longint lead = 128);
    int           source;
    int           first;
    int           last;
    int           copied;
    longint       open;
    longint       close;
    logic [143:0] expected;

    source = 3;
    first  = -1;
    last   = -1;
    for (int i = 0; i < beat_count; i++) begin
      if (beat_time[i] > window_open(source) && beat_time[i] < window_close(source)) begin
        if (first < 0) first = i;
        last = i;
      end
    end
    copied = last - first + 1;
    if (first < 0 || beat_count + copied > MAX_BEATS || list_count >= MAX_LIST) begin
      fail("no room for a copy of burst 3");
      return;
    end

    for (int i = 0; i < copied; i++) begin
      beat_memory[beat_count + i] = beat_memory[first + i];
      beat_time[beat_count + i]   = beat_time[first + i] - beat_time[first] + copy_start;
    end
    expected        = list_expect[source];
    expected[31:12] = expected[31:12] + 20'(16 * (beat_count - first));
    beat_count      = beat_count + copied;

    open  = copy_start - lead;
    close = beat_time[beat_count - 1] + 128;
    list_add(list_onu[source], open / 4, int'((close - open + 3) / 4), expected, -1, kind, 1'b0);
  endfunction

  function automatic void add_handover_windows();
    longint start;
    start      = ((last_stream_offset() + RESULT_WAIT + 1000) / 4) * 4;
    busy_first = list_count;
    for (int r = 0; r < BUSY_ROUNDS; r++) begin
      add_burst_copy(start + r * BUSY_SPACING, EXPECT_EXACT);
      add_burst_copy(start + r * BUSY_SPACING + BUSY_GAP, EXPECT_ABORTED);
    end
    add_burst_copy(start + BUSY_ROUNDS * BUSY_SPACING, EXPECT_EXACT);

    start      = ((last_stream_offset() + RESULT_WAIT + 1000) / 4) * 4;
    idle_first = list_count;
    for (int k = 0; k < IDLE_ROUNDS; k++) begin
      add_burst_copy(start + k * IDLE_SPACING, EXPECT_ABORTED);
    end
  endfunction

  // Offset of the last post beat, which follows the end mark in one segment
  function automatic longint last_post_offset(int g);
    longint post;
    post = end_mark_offset(g) + longint'(config_value(REG_POST_BEATS, 32'd4));
    if (!beat_at(post)) fail($sformatf("grant %0d: no beat at its last post beat %0d", g, post));
    return post;
  endfunction

  task automatic core_reset_after(longint assert_at, longint length, string what);
    core_assert_at  = stream_start + assert_at;
    core_release_at = stream_start + assert_at + length;
    at_offset(assert_at + length + 2, 4, what);
    wait (rst_core_n === 1'b1);
  endtask

  task automatic run_core_handover();
    longint post;
    longint assert_at;
    int     first;
    int     waiting;

    // Burst B captured while burst A is in the correlator
    for (int r = 0; r < BUSY_ROUNDS; r++) begin
      first   = busy_first + 2 * r;
      waiting = first + 1;
      post      = last_post_offset(waiting);
      assert_at = post + busy_reset_after[r];
      core_reset_after(assert_at, 4 + 4 * r, "core reset while a captured burst waits");
      if (list_result_cycle[first] >= 0 && list_result_cycle[first] <= stream_start + assert_at) begin
        fail($sformatf("grant %0d: result came before the core reset meant for the waiting burst", first));
      end
      wait_offset(window_open(first + 2));
      if (list_result_cycle[waiting] < 0) begin
        fatal($sformatf("grant %0d: no result %0d cycles after a core reset %0d cycles after its last post beat",
                        waiting, now_offset() - assert_at, busy_reset_after[r]));
      end
    end

    // One burst and an idle correlator
    for (int k = 0; k < IDLE_ROUNDS; k++) begin
      post      = last_post_offset(idle_first + k);
      assert_at = post + k;
      core_reset_after(assert_at, 4 + 4 * (k % 5), "core reset at the hand-over");
      if (k + 1 < IDLE_ROUNDS) wait_offset(window_open(idle_first + k + 1));
      if (k + 1 == IDLE_ROUNDS) wait_offset(assert_at + IDLE_SPACING);
      if (list_result_cycle[idle_first + k] < 0) begin
        fatal($sformatf("grant %0d: no result %0d cycles after a core reset %0d cycles after its last post beat",
                        idle_first + k, now_offset() - assert_at, k));
      end
    end
  endtask

  // Half resets around results. Copy 0 runs without a reset and gives the
  // result cycle of every burst. In later copies rst_half_n falls in clk_half
  // cycle -3 to 0 counted from the edge that launches a result, so a reset
  // applied two, three or four clk_half edges after the pin falls lands on
  // each of the two edges after result_valid, the one shared with clk_quarter
  // and the other one. Every grant must still get exactly one result.
  localparam int     HALF_COPIES = 4;
  localparam longint HALF_HOLD   = 200;

  bit half_covered [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  function automatic bit half_all_covered();
    return half_covered[0] && half_covered[1] && half_covered[2] && half_covered[3];
  endfunction

  // Result cycle predicted from copy 0, or -1 if not known yet
  function automatic longint half_prediction(int g, longint slip);
    int base;
    base = g % copy_grants;
    if (list_result_cycle[base] < 0 || list_result_status[base] != list_expect[base][3:0]) return -1;
    return list_result_cycle[base] + copy_shift[g / copy_grants] + slip;
  endfunction

  task automatic run_reset_half();
    longint slip       [2];
    bit     slip_known [2];
    int     target;
    int     parity;
    int     plan;
    int     place;
    longint predicted;
    longint fall;
    longint launch;
    longint offset;
    bit     replaying;

    slip       = '{0, 0};
    slip_known = '{1'b0, 1'b0};
    while (!half_all_covered()) begin

      // Target and offset
      target = -1;
      while (target < 0) begin
        @(negedge clk_core);
        if (grant_next >= list_count && accepted.size() == 0) break;
        for (int g = copy_grants; g < HALF_COPIES * copy_grants && target < 0; g++) begin
          parity = (g / copy_grants) % 2;
          if (list_result_cycle[g] >= 0 || list_kind[g] != EXPECT_EXACT) continue;
          predicted = half_prediction(g, slip[parity]);
          if (predicted < 0) break;
          plan = -2;
          if (slip_known[parity]) begin
            for (int n = 3; n >= 0; n--) if (!half_covered[n]) plan = n - 3;
          end
          fall = predicted - 1 + 2 * plan;
          if (fall > cycle + 4) target = g;
        end
      end
      if (target < 0) break;

      half_assert_at  = fall;
      half_release_at = fall + HALF_HOLD;
      wait (cycle > fall + 16);

      // Offset actually reached
      if (list_result_cycle[target] >= 0 && list_result_status[target] != ABORTED) begin
        launch = list_result_cycle[target] - 1;
        offset = fall - launch;
        place  = int'((offset >= 0) ? offset / 2 : -((1 - offset) / 2));
        slip[parity]       = list_result_cycle[target] - half_prediction(target, 0);
        slip_known[parity] = 1'b1;
        $display("note: rst_half_n fell %0.1f ns from the launch of result %0d (clk_half cycle %0d)",
                 period_ns * (real'(offset) + 0.5), target, place);
        if (place >= -3 && place <= 0) half_covered[place + 3] = 1'b1;
      end else begin
        $display("note: the clk_half reset reached grant %0d before its result", target);
      end

      reg_expect(REG_DET_THR, config_value(REG_DET_THR, 32'h60), "during the clk_half reset");
      wait (rst_half_n === 1'b1);
      reg_expect(REG_ID, ID_VALUE, "first ring cycle after the clk_half reset");

      // Aborts before the next reset
      replaying = 1'b1;
      while (replaying) begin
        replaying = 1'b0;
        foreach (accepted[i]) replaying = replaying || (list_kind[accepted[i]] == EXPECT_ABORTED);
        if (replaying) @(negedge clk_core);
      end
    end
    if (!half_all_covered()) begin
      fail($sformatf("clk_half reset not placed in every clk_half cycle from -3 to 0 around a result (%0d %0d %0d %0d)",
                     half_covered[0], half_covered[1], half_covered[2], half_covered[3]));
    end
  endtask

  // Quarter resets against grants offered on consecutive clk_quarter edges.
  // Each round offers five grants from edge 1 on, with windows far ahead,
  // and drops rst_quarter_n in the clk_quarter cycle before edge 0 to 3, in
  // each of its four clk_core cycles. The pin falls between clk_core edges,
  // so the first synchronizer stage takes it at the next clk_quarter edge and
  // the grant port is in reset from the third edge after the fall. Grants
  // accepted before that are aborted and the later ones are served.
  localparam int     QUARTER_ROUNDS  = 16;
  localparam int     ROUND_GRANTS    = 5;
  localparam longint ROUND_SPACING   = 1200;
  localparam longint ROUND_RESET     = 40;

  int     round_first [QUARTER_ROUNDS];
  longint round_start = -1;

  function automatic void add_quarter_rounds();
    longint offer;
    round_start = ((last_stream_offset() + RESULT_WAIT + 1000) / 4) * 4;
    for (int r = 0; r < QUARTER_ROUNDS; r++) begin
      offer          = round_start + r * ROUND_SPACING;
      round_first[r] = list_count;
      for (int i = 0; i < ROUND_GRANTS; i++) begin
        list_add(list_onu[(r + i) % 8], (offer + 600) / 4, 16, '0, -1, EXPECT_NOT_FOUND, 1'b0);
      end
      list_hold[round_first[r]] = offer;
    end
  endfunction

  task automatic run_quarter_rounds();
    longint offer;
    longint fall;
    int     edges;
    int     taken;
    int     at_hold;

    for (int r = 0; r < QUARTER_ROUNDS; r++) begin
      offer = round_start + r * ROUND_SPACING;
      fall  = offer + 4 * (r % 4 - 1) + r / 4;
      at_offset(fall - 8, 4, "grant round");
      if (grant_next != round_first[r] || accepted.size() != 0) begin
        fail($sformatf("round %0d: grants of the previous round still outstanding", r));
      end
      quarter_assert_at  = stream_start + fall;
      quarter_release_at = stream_start + fall + ROUND_RESET;

      // Edges and acceptances while the pin is low
      edges   = 0;
      taken   = accepted_total;
      at_hold = 0;
      while (cycle < quarter_release_at) begin
        @(negedge clk_core);
        #(period_ns / 4.0);
        if (cycle > quarter_assert_at && phase == 0) edges = edges + 1;
        if (accepted_total != taken) begin
          if (edges >= 3) begin
            fail($sformatf("round %0d: grant %0d accepted at clk_quarter edge %0d after rst_quarter_n fell",
                           r, accepted[accepted.size() - 1], edges));
          end
          if (edges == 2) at_hold = 1;
          taken = accepted_total;
        end
      end
      if (!at_hold) fail($sformatf("round %0d: no grant accepted at the edge at which the reset takes hold", r));
    end

    wait (grant_next >= list_count);
    for (int r = 0; r < QUARTER_ROUNDS; r++) begin
      for (int i = 0; i < ROUND_GRANTS; i++) begin
        if (list_kind[round_first[r] + i] == EXPECT_SKIPPED) fail($sformatf("round %0d: grant %0d skipped", r, i));
      end
    end
  endtask

  // Hand-over rounds after the copies. When rst_half_n falls, burst A is in
  // the correlator, burst B is captured and waits for it, and the empty
  // window C is open and waits for the detector. Window D opens soon after
  // the release, and its burst must be found, as must E's and F's after it.
  localparam int HANDOVER_ROUNDS = 3;

  int     handover_low   [HANDOVER_ROUNDS] = '{8, 18, 28};
  int     handover_delay [HANDOVER_ROUNDS] = '{100, 20, 60};
  longint handover_reset [HANDOVER_ROUNDS];
  int     handover_first [HANDOVER_ROUNDS];

  // Copy of the segment of workload burst source, 128 cycles after a window
  // that opens at offset open. Returns the window's close offset.
  function automatic longint add_workload_copy(int source, longint open, int length);
    int           first;
    int           copied;
    int           quarters;
    logic [143:0] expected;

    first  = -1;
    copied = 0;
    for (int i = 0; i < beat_count; i++) begin
      if (beat_time[i] > window_open(source) && beat_time[i] < window_close(source)) begin
        if (first < 0) first = i;
        copied = copied + 1;
      end
    end
    if (first < 0 || list_expect[source][3:0] != FOUND || beat_count + copied > MAX_BEATS) begin
      fail($sformatf("burst %0d cannot be copied", source));
      return open;
    end

    for (int i = 0; i < copied; i++) begin
      beat_memory[beat_count + i] = beat_memory[first + i];
      beat_time[beat_count + i]   = beat_time[first + i] - beat_time[first] + open + 128;
    end
    expected        = list_expect[source];
    expected[31:12] = expected[31:12] + 20'(16 * (beat_count - first));
    beat_count      = beat_count + copied;

    quarters = (256 + copied + 3) / 4;
    if (length > quarters) quarters = length;
    list_add(list_onu[source], open / 4, quarters, expected, -1, EXPECT_EXACT, 1'b0);
    return window_close(list_count - 1);
  endfunction

  function automatic void add_handover_rounds();
    longint base;
    longint open;
    longint close;
    longint release_at;

    base = ((last_stream_offset() + 8000) / 4) * 4;
    for (int round = 0; round < HANDOVER_ROUNDS; round++) begin
      handover_first[round] = list_count;

      // A, then B once A has left the detector, then C
      close = add_workload_copy(round, base, 0);
      close = add_workload_copy(round + 1, ((close + 1000) / 4) * 4, 0);
      open  = ((close + 200) / 4) * 4;
      list_add(list_onu[round + 2], open / 4, 4000, '0, -1, EXPECT_NOT_FOUND, 1'b0);
      handover_reset[round] = open + 200;

      // D, held back until the release, then E and F
      release_at = handover_reset[round] + handover_low[round];
      open       = ((release_at + 3) / 4) * 4 + 4 * handover_delay[round];
      void'(add_workload_copy(round + 2, open, 300));
      list_hold[list_count - 1] = release_at + 8;
      void'(add_workload_copy(round + 3, open + 6400, 0));
      void'(add_workload_copy(round + 4, open + 12800, 0));
      base = open + 12800 + 8000;
    end
  endfunction

  function automatic bit outstanding(int g);
    foreach (accepted[i]) if (accepted[i] == g) return 1'b1;
    return 1'b0;
  endfunction

  task automatic run_handover_rounds();
    int first;
    int found;

    for (int round = 0; round < HANDOVER_ROUNDS; round++) begin
      first = handover_first[round];
      at_offset(handover_reset[round] - 2, 4, "clk_half reset with a window waiting");
      if (list_result_cycle[first] >= 0 || list_result_cycle[first + 1] >= 0) begin
        fail($sformatf("round %0d: burst A or B left the correlator before the clk_half reset", round));
      end
      if (!outstanding(first + 2)) begin
        fail($sformatf("round %0d: window C was not accepted before the clk_half reset", round));
      end
      half_assert_at  = stream_start + handover_reset[round];
      half_release_at = half_assert_at + handover_low[round];
      wait (cycle > half_release_at);
    end

    // D's result
    for (int round = 0; round < HANDOVER_ROUNDS; round++) begin
      found = handover_first[round] + 3;
      while (list_result_cycle[found] < 0 && now_offset() < window_close(found) + 20000) begin
        @(negedge clk_core);
      end
      if (list_kind[found] != EXPECT_EXACT || list_result_status[found] != FOUND) begin
        fail($sformatf("round %0d: grant %0d after a %0d-cycle clk_half reset has status %0d, expected found",
                       round, found, handover_low[round], list_result_status[found]));
      end
    end
  endtask

  // Quarter reset with a staged word
  task automatic run_reset_quarter();
    logic [31:0] data;
    logic [31:0] old_low;
    logic [31:0] old_high;
    logic [31:0] new_low;
    logic [31:0] new_high;
    logic [63:0] request;
    logic [63:0] response;
    longint      acknowledged;
    longint      restored;
    bit          answered;
    bit          dropped;
    int          onu;
    int          burst;

    quarter_pulse_check = 1'b1;
    burst = 2;
    onu   = unused_onu(1);
    if (onu < 0) fatal("no unused ONU for the context test");
    new_low  = 32'h0021_0345;
    new_high = 32'h00A5_5A00;

    // Staged first flit before the reset
    at_offset(list_confirm[burst] - 3000, 2000, "context half write");
    reg_read(context_low(onu), old_low);
    reg_read(context_low(onu) + 16'd1, old_high);
    reg_write(context_low(onu), new_low);

    // Reset with a read in flight, answered after the release
    at_offset(list_confirm[burst] + 100, 2000, "clk_quarter reset");
    quarter_assert_at  = cycle + 20;
    quarter_release_at = cycle + 20 + 2500;
    reg_read(REG_STATUS, data);

    // Lone second flit after the reset
    wait (cycle > quarter_assert_at);
    wait (rst_quarter_n === 1'b1);
    wait_drop_window();
    request = make_flit(OP_WRITE, context_low(onu) + 16'd1, new_high);
    ring_attempt(request, 1'b0, answered, response, dropped);
    if (!answered) begin
      fail("lone second context flit after the clk_quarter reset got no response");
    end else begin
      check_response(request, response, OP_ERROR);
    end
    reg_expect(context_low(onu), old_low, "context low after the lone second flit");
    reg_expect(context_low(onu) + 16'd1, old_high, "context high after the lone second flit");

    // Whole word again
    word_write(context_low(onu), new_low, context_low(onu) + 16'd1, new_high, acknowledged);
    reg_expect(context_low(onu), new_low, "context low rewritten");
    reg_expect(context_low(onu) + 16'd1, new_high, "context high rewritten");

    // Restore configuration registers
    for (int i = 0; i < config_count; i++) begin
      if (config_memory[i][47:32] < CONTEXT_BASE) begin
        ring_transact({config_memory[i][63:60], 4'd0, config_memory[i][55:0]}, OP_WRITE_ACK, data);
      end
    end
    restored = now_offset();
    for (int g = 0; g < list_count; g++) begin
      if (list_kind[g] == EXPECT_EXACT && window_open(g) >= list_confirm[burst] &&
          window_open(g) <= restored) begin
        fail($sformatf("registers restored after window %0d opened", g));
      end
    end

    run_quarter_rounds();
    run_quarter_waiting();
    run_quarter_crossing();
  endtask

  // Ring reset during a held-page write
  task automatic run_reset_ring();
    logic [31:0] low;
    logic [31:0] high;
    longint      acknowledged;
    int          page;
    int          burst;
    int          bin;

    burst = 2;
    bin   = 5;
    page  = int'(config_value(REG_CONTROL, 32'd0) & 32'd1);
    if (!config_has(template_address(0, page, bin)) ||
        !config_has(template_address(0, page, bin + 128))) begin
      fatal("configuration does not load the template bins used by reset_ring");
    end
    low  = config_value(template_address(0, page, bin), 32'd0);
    high = config_value(template_address(0, page, bin + 128), 32'd0);

    at_offset(list_confirm[burst] + 100, 2000, "ring reset");
    reg_write(template_address(0, page, bin), low);

    // Second flit, dropped by the reset
    wait (!ring_busy);
    ring_busy = 1'b1;
    @(negedge clk_ring);
    ring_put({OP_WRITE, 4'd0, 8'hE0, template_address(0, page, bin + 128), high});
    repeat (4) @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (6) @(negedge clk_ring);
    ring_put({OP_READ, 4'd0, 8'hE1, REG_ID, 32'd0});
    ring_put({OP_WRITE, 4'd2, 8'hF4, REG_DET_THR, 32'd0});
    repeat (12) @(negedge clk_ring);
    rst_ring_n = 1'b1;

    // The node leaves reset by the third rising clk_ring edge, so a request
    // sent in the cycle after that edge must be answered without a retry. It
    // may wait behind the dropped flit, which still runs to its result.
    while (ring_cycle < last_low_edge + DROP_WINDOW) @(negedge clk_ring);
    ring_busy = 1'b0;
    reg_expect(REG_ID, ID_VALUE, "first ring cycle after the ring reset", 1'b1);

    // Dropped second flit sent again
    word_write(template_address(0, page, bin), low, template_address(0, page, bin + 128), high, acknowledged);
    if (list_result_cycle[burst] < 0 || list_result_cycle[burst] > acknowledged) begin
      fail("template write to the held page acknowledged before the burst result");
    end

    // Held-page write cut by a 0.2 ns ring reset pulse around a clk_ring
    // edge, which falls between clk_core edges, so only the clk_ring
    // synchronizer sees it. The next request must be executed and answered
    // on its own once the write finishes.
    burst = 5;
    bin   = 6;
    low   = config_value(template_address(0, page, bin), 32'd0);
    high  = config_value(template_address(0, page, bin + 128), 32'd0);
    at_offset(list_confirm[burst] + 100, 2000, "short ring reset");
    reg_write(template_address(0, page, bin), low);
    wait (!ring_busy);
    ring_busy = 1'b1;
    @(negedge clk_ring);
    ring_put({OP_WRITE, 4'd0, 8'hE2, template_address(0, page, bin + 128), high});
    repeat (8) @(negedge clk_ring);
    #4.9;
    rst_ring_n = 1'b0;
    #0.2;
    rst_ring_n = 1'b1;
    wait_drop_window();
    ring_busy = 1'b0;
    reg_expect(REG_ID, ID_VALUE, "request after the short ring reset", 1'b1);
    if (list_result_cycle[burst] < 0) begin
      fail("request after the short ring reset answered before the burst result");
    end

    run_ring_waiting();
  endtask

  // Grant port cases
  int waiting_window = -1;

  function automatic void build_grants_list();
    longint gap_open;
    longint gap_close;
    longint start;
    longint close;
    int     entry [MAX_GRANTS];

    list_count = 0;
    for (int g = 0; g < grant_count; g++) begin
      entry[g] = list_count;
      list_add_case(g);
      if (g == 2) begin
        list_add(int'(grant_memory[g][55:48]), -2000, 16, '0, -1, EXPECT_NOT_FOUND, 1'b1);
      end
      if (g == 4) begin
        gap_open  = window_close(entry[4]) + 400;
        gap_close = 4 * longint'(grant_memory[5][47:16]) - 400;
        if (gap_close - gap_open < 400) begin
          fail("no idle gap between windows 4 and 5 for the empty window");
        end else begin
          list_add(int'(grant_memory[4][55:48]), gap_open / 4, int'((gap_close - gap_open) / 4), '0, -1,
                   EXPECT_NOT_FOUND, 1'b0);
        end
      end
    end
    list_kind[entry[3]] = EXPECT_REJECTED;

    // Window 6 opens halfway through window 5. Burst 5 must end well before
    // the detector is free again, or beat 0 of window 6 would not be the
    // first beat of its segment.
    start = list_start[entry[5]] + longint'(list_length[entry[5]]) / 2;
    close = list_start[entry[6]] + longint'(list_length[entry[6]]);
    if (close - start > 65535) begin
      fail("window 6 cannot be stretched back into window 5");
    end else begin
      list_start[entry[6]]  = start;
      list_length[entry[6]] = int'(close - start);
    end
    waiting_window = entry[6];
    for (int i = 0; i < beat_count; i++) begin
      beat_time[i] = longint'(beat_memory[i][415:384]);
      if (beat_time[i] > list_confirm[entry[5]] + 250 && beat_time[i] < window_close(entry[5])) begin
        fail("burst 5 runs too long after its confirm for the early window 6");
        break;
      end
    end
  endfunction

  task automatic run_grants();
    logic [31:0] peak;
    longint      acknowledged;
    int          spare;
    peak = config_value(REG_PEAK_THR, 32'h0000_1000);

    // Burst 3 rejected
    at_offset(longint'(confirm_memory[2]) + 1000, 1000, "PEAK_THR raise");
    reg_write(REG_PEAK_THR, 32'hFFFF_FFFF);
    if (now_offset() > longint'(confirm_memory[3]) - 100) fail("PEAK_THR raised too late for burst 3");

    at_offset(longint'(confirm_memory[3]) + 1500, 1000, "PEAK_THR restore");
    reg_write(REG_PEAK_THR, peak);
    if (now_offset() > longint'(confirm_memory[4]) - 300) fail("PEAK_THR restored too late for burst 4");

    // Window 6 waits for the detector while the ring reads a context of
    // another scale. The window must keep the scale read when it opened.
    spare = unused_onu(1);
    if (spare < 0) fatal("no unused ONU for the waiting window");
    word_write(context_low(spare), 32'h00FF_0000, context_low(spare) + 16'd1, 32'd0, acknowledged);
    at_offset(window_open(waiting_window) + 60, 100, "context read while window 6 waits");
    reg_expect(context_low(spare), 32'h00FF_0000, "context read while window 6 waits");
    if (list_confirm[waiting_window - 1] < 0 || now_offset() > list_confirm[waiting_window - 1] + 300) begin
      fail("context read while window 6 waits came after burst 5 left the detector");
    end
  endtask

  // Requests of two ring masters that meet at the node. Master 0 reads ID.
  // Master 1 writes DET_THR with its configured value and reads it back, in
  // turn. Flits for other nodes come from further upstream and take the slot
  // first, then master 0, then master 1. A master sends its next request at
  // the clk_ring edge that follows its response, the round trip of a
  // two-node ring. Every request must be answered, in either order, within
  // MEET_WAIT clk_ring cycles. Starts are in clk_ring cycles, and a master
  // that is ready in the same cycle as one upstream of it sends a cycle later.
  localparam longint MEET_WAIT = 100;

  task automatic ring_masters(int first_count, longint first_start, int second_count, longint second_start,
                              longint passing_start, int passing_count, string what);
    int          count    [2];
    longint      start    [2];
    int          sent     [2];
    bit          waiting  [2];
    logic [63:0] request  [2];
    longint      sent_at  [2];
    longint      begin_cycle;
    logic [63:0] response;
    logic [31:0] threshold;
    bit          matched;
    bit          slot_taken;

    count[0]  = first_count;
    count[1]  = second_count;
    start[0]  = first_start;
    start[1]  = second_start;
    threshold = config_value(REG_DET_THR, 32'h60);
    for (int m = 0; m < 2; m++) begin
      sent[m]    = 0;
      waiting[m] = 1'b0;
    end

    wait (!ring_busy);
    ring_busy = 1'b1;
    @(negedge clk_ring);
    begin_cycle = ring_cycle;

    forever begin
      // Let the monitor take this edge's flit first
      #1;

      // Responses
      while (master_responses.size() > 0) begin
        response = master_responses.pop_front();
        matched  = 1'b0;
        for (int m = 0; m < 2; m++) begin
          if (waiting[m] && response[55:48] == request[m][55:48]) begin
            matched    = 1'b1;
            waiting[m] = 1'b0;
            if (request[m][63:60] == OP_WRITE) begin
              check_response(request[m], response, OP_WRITE_ACK);
            end else begin
              check_response(request[m], response, OP_READ_DATA);
              if (response[31:0] != ((m == 0) ? ID_VALUE : threshold)) begin
                fail($sformatf("%s: ring request %h read %h", what, request[m], response[31:0]));
              end
            end
          end
        end
        if (!matched) fail($sformatf("%s: response %h matches no request", what, response));
      end

      // Lost requests
      for (int m = 0; m < 2; m++) begin
        if (waiting[m] && ring_cycle - sent_at[m] > MEET_WAIT) begin
          fail($sformatf("%s: no response to ring request %h of master %0d, request %0d of %0d",
                         what, request[m], m, sent[m], count[m]));
          master_waiting.delete(request[m][55:48]);
          waiting[m] = 1'b0;
        end
      end
      if (sent[0] == count[0] && sent[1] == count[1] && !waiting[0] && !waiting[1] &&
          ring_cycle - begin_cycle >= passing_start + passing_count) break;

      // Next slot
      slot_taken    = 1'b0;
      ring_in_valid = 1'b0;
      if (ring_cycle - begin_cycle >= passing_start &&
          ring_cycle - begin_cycle < passing_start + passing_count) begin
        ring_in_valid = 1'b1;
        ring_in_data  = {OP_WRITE, 4'd1, 8'hF0 + 8'(ring_cycle % 16), REG_CONTROL, 32'(ring_cycle)};
        forward_flit.push_back(forward_form(ring_in_data));
        forward_sent.push_back(ring_cycle);
        slot_taken = 1'b1;
      end
      for (int m = 0; m < 2; m++) begin
        if (!slot_taken && !waiting[m] && sent[m] < count[m] && ring_cycle - begin_cycle >= start[m]) begin
          if (m == 0) begin
            request[m] = make_flit(OP_READ, REG_ID, 32'd0);
          end else if (sent[m] % 2 == 0) begin
            request[m] = make_flit(OP_WRITE, REG_DET_THR, threshold);
          end else begin
            request[m] = make_flit(OP_READ, REG_DET_THR, 32'd0);
          end
          request[m][55:48] = next_tag;
          next_tag          = (next_tag == 8'hDF) ? 8'h00 : next_tag + 8'h01;
          master_waiting[request[m][55:48]] = 1'b1;
          ring_in_valid = 1'b1;
          ring_in_data  = request[m];
          sent_at[m]    = ring_cycle;
          sent[m]       = sent[m] + 1;
          waiting[m]    = 1'b1;
          slot_taken    = 1'b1;
        end
      end

      @(negedge clk_ring);
    end

    ring_in_valid = 1'b0;
    ring_busy     = 1'b0;
  endtask

  // Requests that reach the node while it is busy
  task automatic run_ring_meets();
    for (int apart = 0; apart < 16; apart++) begin
      ring_masters(1, 0, 1, apart, 0, 0, $sformatf("master 1 ready %0d clk_ring cycles after master 0", apart));
      ring_masters(1, apart, 1, 0, 0, 0, $sformatf("master 0 ready %0d clk_ring cycles after master 1", apart));
    end
    for (int apart = 0; apart < 8; apart++) begin
      ring_masters(6, 0, 6, apart, 0, 0, $sformatf("two masters back to back, %0d cycles apart", apart));
    end
    ring_masters(40, 0, 0, 0, 0, 0, "one master back to back");

    // The first response waits behind passing flits while the second
    // request waits for the crossing
    ring_masters(1, 0, 1, 0, 2, 24, "two requests followed by passing flits");
  endtask

  // Two ring masters as in ring_masters, with a reset pulse while requests
  // wait at the node. Master 0 reads ID and master 1 writes DET_THR, three
  // requests each. Master lead starts on a clk_ring cycle of the given
  // parity, which sets the clk_quarter phase, and the other one a cycle
  // later. The pin falls delay cycles after the second request is sent and
  // stays low for RESET_LOW cycles. Nothing is sent from the fall until the
  // node takes requests again, and a master repeats a dropped request with a
  // new tag. waited tells whether a request waited as the node entered reset.
  localparam int     RESET_REQUESTS = 3;
  localparam int     RESET_ATTEMPTS = 16;
  localparam longint RESET_LOW      = 6;
  localparam logic [31:0] DET_THR_RESET = 32'h60;

  // Attempt states
  localparam int SENT      = 0;
  localparam int ANSWERED  = 1;
  localparam int IN_CROSS  = 2;
  localparam int DROPPED   = 3;
  localparam int GIVEN_UP  = 4;

  task automatic reset_masters(input bit ring_pin, input int lead, input int parity, input longint delay,
                               input string what,
                               output bit waited);
    logic [63:0] flit     [RESET_ATTEMPTS];
    int          owner    [RESET_ATTEMPTS];
    longint      sent_at  [RESET_ATTEMPTS];
    int          state    [RESET_ATTEMPTS];
    int          attempts;
    int          done     [2];
    int          active   [2];
    longint      start    [2];
    longint      begin_cycle;
    longint      fall;
    longint      rise;
    longint      oldest;
    int          outstanding;
    bit          hold;
    bit          matched;
    bit          slot_taken;
    logic [63:0] response;
    logic [31:0] threshold;
    logic [31:0] alternative;
    logic [31:0] data;

    // A clk_quarter pulse would abort grants, so the stream ends first
    while ((grant_next < list_count || accepted.size() != 0) && now_offset() < last_stream_offset() + 20000) begin
      @(negedge clk_core);
    end
    watchdog_ns = $realtime + 200000.0;

    start[lead]     = 0;
    start[1 - lead] = 1;
    for (int m = 0; m < 2; m++) begin
      done[m]   = 0;
      active[m] = -1;
    end
    attempts    = 0;
    waited      = 1'b0;
    fall        = -1;
    rise        = -1;
    threshold   = DET_THR_RESET;
    alternative = DET_THR_RESET;

    wait (!ring_busy);
    ring_busy = 1'b1;
    @(negedge clk_ring);
    while (ring_cycle % 2 != parity) @(negedge clk_ring);
    begin_cycle = ring_cycle;

    forever begin
      // Let the monitor take this edge's flit first
      #1;

      // Responses
      while (master_responses.size() > 0) begin
        response = master_responses.pop_front();
        matched  = 1'b0;
        for (int i = 0; i < attempts; i++) begin
          if (state[i] != ANSWERED && state[i] != GIVEN_UP && response[55:48] == flit[i][55:48]) begin
            matched = 1'b1;
            if (state[i] == DROPPED) begin
              fail($sformatf("%s: ring request %h answered %h after the ring reset dropped it", what, flit[i],
                             response));
            end else if (flit[i][63:60] == OP_WRITE) begin
              check_response(flit[i], response, OP_WRITE_ACK);

              // The reset may have undone a write in the crossing
              if (state[i] == IN_CROSS) begin
                alternative = flit[i][31:0];
              end else begin
                threshold   = flit[i][31:0];
                alternative = flit[i][31:0];
              end
            end else begin
              check_response(flit[i], response, OP_READ_DATA);
              if (response[31:0] != ID_VALUE) begin
                fail($sformatf("%s: ring request %h read %h", what, flit[i], response[31:0]));
              end
            end
            if (state[i] != DROPPED) begin
              done[owner[i]]   = done[owner[i]] + 1;
              active[owner[i]] = -1;
            end
            state[i] = ANSWERED;
          end
        end
        if (!matched) fail($sformatf("%s: response %h matches no request", what, response));
      end

      // Requests in the crossing at the reset. The node sees the fall by the
      // third rising edge, and a waiting request enters the crossing at that
      // edge at the latest, only if the response before it has left by the
      // second. So only the oldest request unanswered at the second edge can
      // be in the crossing at a clk_quarter reset. It stays there and is
      // answered after the release, and a write in it may also have taken
      // effect before the reset undid it. A ring reset drops every request
      // unanswered at the third edge.
      if (fall >= 0 && ring_cycle == fall + (ring_pin ? 3 : 2)) begin
        outstanding = 0;
        oldest      = -1;
        for (int i = 0; i < attempts; i++) begin
          if (state[i] == SENT) begin
            outstanding = outstanding + 1;
            if (oldest < 0) oldest = i;
            if (ring_pin) begin
              state[i]         = DROPPED;
              active[owner[i]] = -1;
            end
          end
        end
        waited = outstanding >= 2;
        if (!ring_pin) begin
          if (oldest >= 0) state[oldest] = IN_CROSS;
          threshold   = DET_THR_RESET;
          alternative = DET_THR_RESET;
        end
      end

      // Lost requests
      for (int i = 0; i < attempts; i++) begin
        if ((state[i] == SENT || state[i] == IN_CROSS) &&
            ring_cycle - ((rise > sent_at[i]) ? rise : sent_at[i]) > MEET_WAIT) begin
          fail($sformatf("%s: no response to ring request %h of master %0d, sent %0d cycles after the first",
                         what, flit[i], owner[i], sent_at[i] - begin_cycle));
          master_waiting.delete(flit[i][55:48]);
          state[i]         = GIVEN_UP;
          done[owner[i]]   = done[owner[i]] + 1;
          active[owner[i]] = -1;
        end
        if (state[i] == DROPPED && rise >= 0 && ring_cycle - rise > DROP_SETTLE) begin
          master_waiting.delete(flit[i][55:48]);
          state[i] = GIVEN_UP;
        end
      end
      if (done[0] == RESET_REQUESTS && done[1] == RESET_REQUESTS && rise >= 0 &&
          ring_cycle - rise > DROP_SETTLE) break;

      // Next slot. A dropped request is sent again with the same data.
      hold          = rst_quarter_n !== 1'b1 || rst_ring_n !== 1'b1 || ring_cycle < last_low_edge + DROP_WINDOW;
      slot_taken    = 1'b0;
      ring_in_valid = 1'b0;
      for (int m = 0; m < 2; m++) begin
        if (!hold && !slot_taken && active[m] < 0 && done[m] < RESET_REQUESTS &&
            ring_cycle - begin_cycle >= start[m] && attempts < RESET_ATTEMPTS) begin
          if (m == 0) begin
            flit[attempts] = make_flit(OP_READ, REG_ID, 32'd0);
          end else begin
            flit[attempts] = make_flit(OP_WRITE, REG_DET_THR, 32'h30 + 32'(done[m]));
          end
          flit[attempts][55:48] = next_tag;
          next_tag = (next_tag == 8'hDF) ? 8'h00 : next_tag + 8'h01;
          master_waiting[flit[attempts][55:48]] = 1'b1;
          owner[attempts]   = m;
          sent_at[attempts] = ring_cycle;
          state[attempts]   = SENT;
          active[m]         = attempts;
          attempts          = attempts + 1;
          ring_in_valid     = 1'b1;
          ring_in_data      = flit[attempts - 1];
          slot_taken        = 1'b1;
        end
      end

      // Pulse
      if (fall < 0 && attempts >= 2 && ring_cycle == sent_at[1] + delay) begin
        fall = ring_cycle;
        if (ring_pin) rst_ring_n = 1'b0;
        else rst_quarter_n = 1'b0;
      end
      if (fall >= 0 && rise < 0 && ring_cycle == fall + RESET_LOW) begin
        rise = ring_cycle;
        if (ring_pin) rst_ring_n = 1'b1;
        else rst_quarter_n = 1'b1;
      end

      @(negedge clk_ring);
    end

    ring_in_valid = 1'b0;
    ring_busy     = 1'b0;

    // Waiting writes run after a clk_quarter reset, so the last one stands
    reg_read(REG_DET_THR, data);
    if (data != threshold && data != alternative) begin
      fail($sformatf("%s: DET_THR reads %h, expected %h%s", what, data, threshold,
                     (alternative != threshold) ? $sformatf(" or %h", alternative) : ""));
    end
  endtask

  // Waiting requests across resets of either pin
  task automatic run_quarter_waiting();
    bit waited;
    int cases;
    cases = 0;
    for (int lead = 0; lead < 2; lead++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int delay = 0; delay < 16; delay++) begin
          reset_masters(1'b0, lead, parity, delay,
                        $sformatf("clk_quarter reset %0d cycles after the second request, master %0d first, parity %0d",
                                  delay, lead, parity), waited);
          cases = cases + waited;
        end
      end
    end
    if (cases < 32) fail($sformatf("only %0d of 64 clk_quarter resets met a request waiting at the node", cases));
  endtask

  // A clk_quarter reset as a response leaves the node. Master 0 reads ID and
  // master 1 reads DET_THR one to three clk_ring cycles later, so master 1
  // waits at the node while master 0 is in the crossing. rst_quarter_n falls
  // 0 to 1.5 ns after the clk_ring edge at which master 0's response leaves,
  // when clk_quarter enters reset within 8 ns but the node sees the reset only
  // after two more clk_ring edges and may launch the waiting read meanwhile.
  // DET_THR is first written away from its reset value, so the read must
  // return the reset value, having run after the reset. Rounds alternate the
  // clk_ring cycle parity, which sets the clk_quarter phase, and the waiting
  // read then enters the crossing before the reset in about half of them.
  localparam int     CROSSING_ROUNDS = 42;
  localparam real    FALL_STEP_NS    = 0.25;
  localparam longint CROSSING_WAIT   = 1000;

  // Edges of clk_ring from the rise to the response. The node launches the
  // waiting read at the third edge at the latest, the crossing raises the
  // acknowledge within five clk_quarter edges (request synchronizer, start,
  // register read, acknowledge), so the fifth edge samples it, and the eighth
  // sends the response. A read launched before the reset is answered sooner.
  localparam longint CROSSING_BOUND  = 8;

  bit          crossing_armed     = 1'b0;
  logic [7:0]  crossing_tag       = 8'h00;
  real         crossing_delay     = 0.0;
  real         crossing_low_ns    = 0.0;
  realtime     crossing_edge_time = 0.0;
  realtime     crossing_fall_time = 0.0;
  longint      crossing_rise      = -1;
  realtime     ring_edge_time     = 0.0;

  always @(posedge clk_ring) begin
    ring_edge_time = $realtime;
  end

  always @(ring_out_valid or ring_out_data) begin
    if (crossing_armed && ring_out_valid === 1'b1 && ring_out_data[63] &&
        ring_out_data[55:48] == crossing_tag) begin
      crossing_armed     = 1'b0;
      crossing_edge_time = ring_edge_time;
      if (crossing_delay > 0.0) #(crossing_delay);
      rst_quarter_n      = 1'b0;
      crossing_fall_time = $realtime;
      #(crossing_low_ns);
      rst_quarter_n      = 1'b1;
      crossing_rise      = ring_cycle;
    end
  end

  task automatic crossing_round(input int r, output bit lost, output longint latency);
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] response;
    longint      sent;
    longint      low_cycles;
    int          apart;
    bit          first_seen;
    bit          second_seen;
    string       what;

    apart      = 1 + r % 3;
    low_cycles = 40 + 20 * (r % 5);
    what       = $sformatf("round %0d: read %0d cycles apart, fall %0.2f ns after the edge, %0d cycles low",
                           r, apart, FALL_STEP_NS * (r % 7), low_cycles);
    lost       = 1'b0;
    latency    = -1;

    wait_drop_window();
    reg_write(REG_DET_THR, 32'h20 + 32'(r));

    wait (!ring_busy);
    ring_busy = 1'b1;
    @(negedge clk_ring);
    while (ring_cycle % 2 != r % 2) @(negedge clk_ring);

    first  = make_flit(OP_READ, REG_ID, 32'd0);
    second = make_flit(OP_READ, REG_DET_THR, 32'd0);
    first[55:48]  = next_tag;
    second[55:48] = (next_tag == 8'hDF) ? 8'h00 : next_tag + 8'h01;
    next_tag      = (second[55:48] == 8'hDF) ? 8'h00 : second[55:48] + 8'h01;
    master_waiting[first[55:48]]  = 1'b1;
    master_waiting[second[55:48]] = 1'b1;

    crossing_tag    = first[55:48];
    crossing_delay  = FALL_STEP_NS * (r % 7);
    crossing_low_ns = real'(low_cycles) * period_ns;
    crossing_rise   = -1;
    crossing_armed  = 1'b1;

    // Both reads
    ring_put(first);
    sent = ring_cycle;
    repeat (apart - 1) @(negedge clk_ring);
    ring_put(second);

    first_seen  = 1'b0;
    second_seen = 1'b0;
    forever begin
      #1;
      while (master_responses.size() > 0) begin
        response = master_responses.pop_front();
        if (response[55:48] == first[55:48]) begin
          first_seen = 1'b1;
          check_response(first, response, OP_READ_DATA);
          if (response[31:0] != ID_VALUE) fail($sformatf("%s: ID reads %h", what, response[31:0]));
        end else if (response[55:48] == second[55:48]) begin
          second_seen = 1'b1;
          check_response(second, response, OP_READ_DATA);
          if (crossing_rise < 0) begin
            fail($sformatf("%s: DET_THR answered during the reset", what));
          end else begin
            latency = ring_cycle - crossing_rise;
          end
          if (response[31:0] != DET_THR_RESET) begin
            fail($sformatf("%s: DET_THR reads %h, expected the reset value %h", what, response[31:0],
                           DET_THR_RESET));
          end
        end else begin
          fail($sformatf("%s: response %h matches no request", what, response));
        end
      end

      if (second_seen) break;
      if (!first_seen && ring_cycle - sent > MEET_WAIT) begin
        fail($sformatf("%s: no response to the ID read", what));
        crossing_armed = 1'b0;
        break;
      end
      if (crossing_rise >= 0 && ring_cycle - crossing_rise > CROSSING_WAIT) break;
      @(negedge clk_ring);
    end
    crossing_armed = 1'b0;
    master_waiting.delete(first[55:48]);
    master_waiting.delete(second[55:48]);
    ring_busy = 1'b0;

    if (crossing_rise >= 0) begin
      if (crossing_fall_time - crossing_edge_time > 1.5 || crossing_fall_time < crossing_edge_time) begin
        fail($sformatf("%s: rst_quarter_n fell %0.3f ns after the edge", what,
                       crossing_fall_time - crossing_edge_time));
      end
      if (!second_seen) begin
        lost = 1'b1;
        $display("note: %s: no response to the DET_THR read within %0d clk_ring cycles of the release", what,
                 CROSSING_WAIT);
      end else if (latency > CROSSING_BOUND) begin
        fail($sformatf("%s: DET_THR answered at clk_ring edge %0d after the release, bound %0d", what, latency,
                       CROSSING_BOUND));
      end
    end
  endtask

  task automatic run_quarter_crossing();
    bit     lost;
    longint latency;
    longint worst;
    int     losses;
    logic [31:0] data;

    worst       = 0;
    losses      = 0;
    watchdog_ns = $realtime + 200000.0 + 10.0 * real'(CROSSING_ROUNDS * CROSSING_WAIT);
    for (int r = 0; r < CROSSING_ROUNDS; r++) begin
      crossing_round(r, lost, latency);
      losses = losses + lost;
      if (latency > worst) worst = latency;
    end
    if (losses > 0) begin
      fail($sformatf("%0d of %0d clk_quarter resets lost the read waiting behind a response", losses,
                     CROSSING_ROUNDS));
    end
    $display("note: waiting read answered at most %0d clk_ring edges after the release", worst);

    // Configured registers back
    wait_drop_window();
    for (int i = 0; i < config_count; i++) begin
      if (config_memory[i][47:32] < CONTEXT_BASE) begin
        ring_transact({config_memory[i][63:60], 4'd0, config_memory[i][55:0]}, OP_WRITE_ACK, data);
      end
    end
  endtask

  task automatic run_ring_waiting();
    bit waited;
    int cases;
    cases = 0;
    for (int lead = 0; lead < 2; lead++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int delay = 0; delay < 16; delay++) begin
          reset_masters(1'b1, lead, parity, delay,
                        $sformatf("ring reset %0d cycles after the second request, master %0d first, parity %0d",
                                  delay, lead, parity), waited);
          cases = cases + waited;
        end
      end
    end
    if (cases < 32) fail($sformatf("only %0d of 64 ring resets met a request waiting at the node", cases));
  endtask

  // Windows that open at the beat holding a preamble's first symbol, with
  // valid beats on either side. The model's result word changes if the
  // detector starts one or two beats early or late, so the exact result
  // checks the first beat that the detector examines.
  task automatic run_opening_case();
    run_next_case("opening");
    for (int g = 0; g < list_count; g++) begin
      if (list_kind[g] != EXPECT_EXACT || list_result_status[g] != FOUND) begin
        fail($sformatf("opening case: grant %0d has status %0d, expected found", g, list_result_status[g]));
      end
    end
  endtask

  task automatic run_ring();
    logic [31:0] previous;
    logic [31:0] low;
    logic [31:0] high;
    longint      acknowledged;
    int          spare;
    int          other;
    int          page;
    int          onu_before;
    int          onu_after;

    // ONUs and page
    page       = int'(config_value(REG_CONTROL, 32'd0) & 32'd1);
    spare      = unused_onu(1);
    other      = unused_onu(spare + 1);
    onu_before = list_onu[2];
    onu_after  = list_onu[4];
    if (spare < 0 || other < 0) fatal("no unused ONU for the ring test");
    if (!config_has(context_low(onu_before)) || !config_has(context_low(onu_after))) begin
      fatal("workload configuration does not load the contexts used by the ring test");
    end
    for (int g = 0; g < list_count; g++) begin
      if ((g != 2 && list_onu[g] == onu_before && window_open(g) > window_open(2) - 2000 &&
           window_open(g) < window_close(2) + 2000) ||
          (g != 4 && list_onu[g] == onu_after && window_open(g) > window_open(4) - 2000 &&
           window_open(g) < window_close(4) + 2000)) begin
        fatal($sformatf("grant %0d shares an ONU whose context the ring run changes", g));
      end
    end

    // Flits for other nodes
    wait (!ring_busy);
    ring_busy = 1'b1;
    @(negedge clk_ring);
    ring_put({OP_WRITE, 4'd2, 8'hF0, REG_DET_THR, 32'h0000_0012});
    ring_put({OP_WRITE_ACK, 4'd0, 8'hF1, REG_CONTROL, 32'h0000_0001});
    ring_put({4'd5, 4'd0, 8'hF2, 16'h1234, 32'hDEAD_BEEF});
    ring_put({OP_READ, 4'd15, 8'hF3, REG_ID, 32'd0});
    ring_put({OP_ERROR, 4'd7, 8'hF4, 16'h0008, 32'd0});
    repeat (4) @(negedge clk_ring);
    ring_busy = 1'b0;

    // Own response among passing flits
    wait (!ring_busy);
    ring_busy = 1'b1;
    response_tag  = 8'h5A;
    response_seen = 1'b0;
    response_wait = 1'b1;
    @(negedge clk_ring);
    ring_put({OP_READ, 4'd0, 8'h5A, REG_ID, 32'd0});
    for (int i = 0; i < 6; i++) ring_put({OP_WRITE, 4'd1, 8'hF5 + 8'(i), REG_CONTROL, 32'(i)});
    repeat (int'(PASSING_WAIT)) begin
      if (response_seen) break;
      @(negedge clk_ring);
    end
    response_wait = 1'b0;
    ring_busy     = 1'b0;
    if (!response_seen) begin
      fail("no response to a request followed by passing flits");
    end else begin
      check_response({OP_READ, 4'd0, 8'h5A, REG_ID, 32'd0}, response_flit, OP_READ_DATA);
      if (response_flit[31:0] != ID_VALUE) fail("ID read among passing flits returned wrong data");
    end

    // Error responses
    reg_error(OP_READ, 16'h0008, 32'd0);
    reg_error(OP_READ, 16'h4000, 32'd0);
    reg_error(OP_WRITE, 16'hC123, 32'h0000_0001);
    reg_error(OP_WRITE, 16'h0008, 32'h0000_0001);
    reg_error(OP_WRITE, REG_ID, 32'h0000_0001);
    reg_error(OP_READ, template_address(0, page, 3), 32'd0);
    reg_read(context_low(spare) + 16'd1, previous);
    reg_error(OP_WRITE, context_low(spare) + 16'd1, 32'h0000_7777);
    reg_expect(context_low(spare) + 16'd1, previous, "context high after a lone second flit");
    reg_error(OP_WRITE, template_address(1, 1 - page, 200), 32'h0001_0001);

    // Staged first flit
    reg_read(context_low(spare), previous);
    reg_write(context_low(spare), 32'h0011_2233);
    reg_expect(context_low(spare), previous, "context low read while staged");
    reg_error(OP_WRITE, context_low(other) + 16'd1, 32'h0000_4455);
    word_write(context_low(spare), 32'h0011_2233, context_low(spare) + 16'd1, 32'h0000_4455, acknowledged);
    reg_expect(context_low(spare), 32'h0011_2233, "context low read back");
    reg_expect(context_low(spare) + 16'd1, 32'h0000_4455, "context high read back");

    // Context write before window 2
    low  = config_value(context_low(onu_before), 32'd0);
    high = config_value(context_low(onu_before) + 16'd1, 32'd0);
    at_offset(window_open(2) - 1500, 1000, "context write before window 2");
    word_write(context_low(onu_before), {low[31:24], 8'hFF, low[15:0]}, context_low(onu_before) + 16'd1,
               high, acknowledged);
    if (acknowledged - stream_start >= window_open(2)) begin
      fail("context write before window 2 finished too late");
    end
    list_kind[2] = EXPECT_NOT_FOUND;
    at_offset(window_close(2) + 20, 1000, "context restore after window 2");
    word_write(context_low(onu_before), low, context_low(onu_before) + 16'd1, high, acknowledged);

    // Context write after window 4
    low  = config_value(context_low(onu_after), 32'd0);
    high = config_value(context_low(onu_after) + 16'd1, 32'd0);
    at_offset(window_open(4), 4, "context write after window 4");
    word_write(context_low(onu_after), {low[31:24], 8'hFF, low[15:0]}, context_low(onu_after) + 16'd1,
               high, acknowledged);
    at_offset(window_close(4) + 20, 1000, "context restore after window 4");
    word_write(context_low(onu_after), low, context_low(onu_after) + 16'd1, high, acknowledged);
    reg_expect(context_low(onu_after), low, "context low of grant 4 restored");
    reg_expect(context_low(onu_after) + 16'd1, high, "context high of grant 4 restored");

    // Held page during burst 5
    if (!config_has(template_address(0, page, 5)) || !config_has(template_address(0, page, 133))) begin
      fatal("configuration does not load the template bins used by the ring test");
    end
    at_offset(list_confirm[5] + 100, 1000, "held page write");
    word_write(template_address(0, page, 5), config_value(template_address(0, page, 5), 32'd0),
               template_address(0, page, 133), config_value(template_address(0, page, 133), 32'd0),
               acknowledged);
    if (list_result_cycle[5] < 0 || list_result_cycle[5] > acknowledged) begin
      fail("template write to the held page acknowledged before the burst result");
    end

    // Other page during burst 6
    at_offset(list_confirm[6] + 100, 1000, "other page write");
    word_write(template_address(1, 1 - page, 7), 32'h0100_0200, template_address(1, 1 - page, 135),
               32'h0300_0400, acknowledged);
    if (list_result_cycle[6] >= 0) fail("template write to the other page waited for the burst result");

    // Read back
    reg_expect(REG_CONTROL, config_value(REG_CONTROL, 32'd0), "CONTROL read back");
    reg_expect(REG_DET_THR, config_value(REG_DET_THR, 32'h60), "DET_THR read back");
    reg_expect(context_low(onu_before), config_value(context_low(onu_before), 32'd0), "context of grant 2");

    // Two masters meeting at the node
    run_ring_meets();
  endtask

  // Sync pulses and a core reset
  task automatic run_sync_checks();
    reg_expect(REG_STATUS, 32'd0, "STATUS after start-up");

    // Pulses in phase

    at_offset(500, 100, "sync pulses");
    for (int i = 0; i < 3; i++) begin
      send_sync(2);
      repeat (37) @(negedge clk_core);
    end
    reg_expect(REG_STATUS, 32'd0, "STATUS after sync pulses in phase");

    // Sticky phase error
    at_offset(4000, 1000, "sync pulse out of phase");
    send_sync(3);
    reg_expect(REG_STATUS, 32'd1, "STATUS after a sync pulse out of phase");
    send_sync(2);
    reg_expect(REG_STATUS, 32'd1, "STATUS kept after a sync pulse in phase");
    reg_write(REG_STATUS, 32'd1);
    reg_expect(REG_STATUS, 32'd0, "STATUS after clearing");

    // Other wrong phases
    for (int wrong = 0; wrong < 2; wrong++) begin
      at_offset(12000 + 18000 * wrong, 4000, "later sync pulse out of phase");
      send_sync(wrong);
      reg_expect(REG_STATUS, 32'd1, "STATUS after a later sync pulse out of phase");
      reg_write(REG_STATUS, 32'd1);
      reg_expect(REG_STATUS, 32'd0, "STATUS after clearing again");
    end
    if (!sync_error_model) fail("bench sent no sync pulse out of phase");

    // Two of the three core-derived resets
    run_pair_reset();
  endtask

  // rst_core_n and rst_half_n low together while sync pulses run every 16
  // cycles. rst_quarter_n stays high, so every pulse only checks the phase,
  // and the time base and symbol count run on through the reset: the found
  // results after it carry the symbol count with every beat counted, and
  // their windows open on the time base that the bench keeps.
  task automatic run_pair_reset();
    longint first;
    at_offset(pair_train_offset - 8, 0, "pair reset");
    first = stream_start + pair_train_offset;
    if (phase != (pair_train_offset - 8) % 4) fail("pair reset train is not in phase");
    train_with_resets(first, 1'b1, 1'b1, 1'b0);
    reg_expect(REG_STATUS, 32'd0, "STATUS after sync pulses during rst_core_n and rst_half_n");
  endtask

  longint sync_reset_offset = -1;
  longint pair_train_offset = -1;

  // Reset timing in core cycles from the first pulse of a train. Every
  // reset edge comes eight cycles after a pulse.
  localparam longint TRAIN_ASSERT  = 40;
  localparam longint TRAIN_RELEASE = 136;
  localparam int     TRAIN_PULSES  = 12;

  // Sync pulses every 16 cycles from the first, with the chosen core-derived
  // resets low for 96 cycles in the middle of the train
  task automatic train_with_resets(longint first, bit core, bit half, bit quarter);
    sync_train_first = first;
    sync_train_last  = first + (TRAIN_PULSES - 1) * SYNC_SPACING;
    if (core) begin
      core_assert_at  = first + TRAIN_ASSERT;
      core_release_at = first + TRAIN_RELEASE;
    end
    if (half) begin
      half_assert_at  = first + TRAIN_ASSERT;
      half_release_at = first + TRAIN_RELEASE;
    end
    if (quarter) begin
      quarter_assert_at  = first + TRAIN_ASSERT;
      quarter_release_at = first + TRAIN_RELEASE;
    end
    while (cycle < sync_train_last + 8) @(negedge clk_core);
  endtask

  // The beat sampled at the core edge that ends the cycle at this stream
  // offset takes the time base of the next cycle.
  function automatic longint beat_time_base(longint offset);
    return (offset + 1) / 4;
  endfunction

  // Window g ends one clk_quarter cycle after the time base of its confirm
  // beat, so a time base even one cycle ahead of the bench's closes it
  // unconfirmed. With before_confirm it ends at that time base and closes
  // as not found, unless the time base is behind the bench's.
  function automatic void end_at_confirm(int g, bit before_confirm);
    longint window_end;
    window_end = beat_time_base(list_confirm[g]) + (before_confirm ? 0 : 1);
    if (list_confirm[g] < 0 || window_end - list_start[g] < 8) begin
      fail($sformatf("window %0d cannot end at its confirm beat", g));
      return;
    end
    list_length[g] = int'(window_end - list_start[g]);
    if (before_confirm) list_expect[g] = {132'd0, list_onu[g][7:0], NOT_FOUND};
  endfunction

  // Window 0 opens eight clk_quarter cycles before its burst, so a time base
  // far behind the bench's misses the preamble, and ends one cycle after its
  // confirm. Window 1 ends at its confirm.
  function automatic bit place_first_windows();
    longint first_beat;
    first_beat = -1;
    for (int i = 0; i < beat_count && first_beat < 0; i++) begin
      if (beat_time[i] >= window_open(0)) first_beat = beat_time[i];
    end
    list_start[0] = (first_beat - 32) / 4;
    if (first_beat < 0 || list_start[0] < 8 || window_open(0) >= first_beat) begin
      fail("window 0 cannot be moved next to its burst");
      return 1'b0;
    end
    end_at_confirm(0, 1'b0);
    end_at_confirm(1, 1'b1);
    return 1'b1;
  endfunction

  function automatic void build_sync_list();
    longint middle;
    longint pair_at;
    build_plain_list();
    middle = (window_close(3) + window_open(4)) / 2;
    if (window_open(4) - window_close(3) < 3000) begin
      fail("no idle gap between windows 3 and 4 for the core reset");
      return;
    end
    for (longint offset = middle - 2; offset <= middle + 20; offset++) add_extra_beat(offset);
    sync_reset_offset = middle;

    // Windows 0 and 1 after the staggered power-up
    if (!place_first_windows()) return;

    // rst_core_n and rst_half_n together after window 5, with beats during
    // the reset. The train starts in clk_core phase 1 of the stream, so its
    // pulses are sampled in phase 2. Later grants wait for the release.
    if (list_count < 8 || window_open(6) - window_close(5) < 3000) begin
      fail("no idle gap between windows 5 and 6 for the pair reset");
      return;
    end
    pair_train_offset = ((window_close(5) + 600) / 4) * 4 + 1;
    pair_at           = pair_train_offset + TRAIN_ASSERT;
    for (longint offset = pair_at + 8; offset < pair_at + 24; offset++) add_extra_beat(offset);
    for (int g = 6; g < list_count; g++) list_hold[g] = pair_train_offset + TRAIN_RELEASE + 16;
  endfunction

  // A clk_quarter reset returns the registers to their reset values
  task automatic rewrite_registers();
    logic [31:0] data;
    for (int i = 0; i < config_count; i++) begin
      if (config_memory[i][47:32] < CONTEXT_BASE) begin
        ring_transact({config_memory[i][63:60], 4'd0, config_memory[i][55:0]}, OP_WRITE_ACK, data);
      end
    end
  endtask

  // Bursts 0 and 1 of the case again, in windows placed as in the first
  // stream. The symbol count runs on from the last load.
  task automatic run_short_stream();
    int limit;
    beat_count = int'(count_memory[1]);
    build_plain_list();
    limit = 0;
    while (limit < beat_count && beat_time[limit] < window_close(1)) limit++;
    beat_count = limit;
    list_count = 2;
    if (!place_first_windows()) return;
    for (int g = 0; g < list_count; g++) begin
      if (list_expect[g][3:0] == FOUND) begin
        list_expect[g][31:12] = list_expect[g][31:12] + 20'(16 * beats_sent);
      end
    end
    last_result_grant = -1;
    start_stream();
    finish_stream();
  endtask

  // Every other choice of one or two core-derived resets while sync pulses
  // run, with the block idle and STATUS bit 0 set by a pulse out of phase
  // before each. No pulse may load the dividers or clear the counters or the
  // bit, so the bit stays set and the next stream's windows open on the
  // bench's time base. Four beats are sent during each reset.
  task automatic run_partial_resets();
    logic [2:0] choices [5];
    string      names   [5];
    longint     first;
    longint     beat_offset;
    choices = '{3'b101, 3'b011, 3'b100, 3'b010, 3'b001};
    names   = '{"rst_core_n and rst_quarter_n", "rst_half_n and rst_quarter_n", "rst_core_n",
                "rst_half_n", "rst_quarter_n"};

    foreach (choices[i]) begin
      send_sync(3);
      @(negedge clk_core);
      while (phase != 1) @(negedge clk_core);
      first       = cycle + SYNC_SPACING;
      beat_offset = first - stream_start + TRAIN_ASSERT + 8;
      for (longint offset = beat_offset; offset < beat_offset + 4; offset++) add_extra_beat(offset);
      train_with_resets(first, choices[i][2], choices[i][1], choices[i][0]);
      wait_drop_window();
      reg_expect(REG_STATUS, 32'd1, {"STATUS after sync pulses during ", names[i]});
      if (choices[i][0]) rewrite_registers();
    end
    reg_write(REG_STATUS, 32'd1);
    reg_expect(REG_STATUS, 32'd0, "STATUS after clearing the partial resets' bit");
  endtask

  // test_mode changes only with clk_core stopped, here low in phase 3, where
  // both divided clocks are low, so the bypass muxes make no edge.
  task automatic set_test_mode(bit value);
    @(negedge clk_core);
    while (phase != 3) @(negedge clk_core);
    core_clock_held = 1'b1;
    #(4.0 * period_ns);
    test_mode = value;
    #(4.0 * period_ns);
    core_clock_held = 1'b0;
  endtask

  // With test_mode high and scan_en low the divided clocks are clk_core: a
  // register access needs clk_quarter and a template write clk_half. After
  // test_mode falls the block starts up again with all three core-derived
  // resets and a load that moves the phase by two cycles, which also clears
  // STATUS.
  task automatic run_test_mode();
    logic [15:0] first;
    logic [15:0] second;
    longint      acknowledged;

    send_sync(3);
    reg_expect(REG_STATUS, 32'd1, "STATUS before test mode");

    // Accesses in test mode
    set_test_mode(1'b1);
    reg_expect(REG_ID, ID_VALUE, "ID in test mode");
    reg_write(REG_DET_THR, 32'h5A);
    reg_expect(REG_DET_THR, 32'h5A, "DET_THR written in test mode");
    first  = template_address(0, 0, 0);
    second = template_address(0, 0, 128);
    if (!config_has(first) || !config_has(second)) fail("template 0 bin 0 is not configured");
    word_write(first, config_value(first, 0), second, config_value(second, 0), acknowledged);
    set_test_mode(1'b0);

    // Start-up again
    @(negedge clk_core);
    core_assert_at    = cycle + 1;
    half_assert_at    = cycle + 1;
    quarter_assert_at = cycle + 1;
    while (cycle < core_assert_at + 24) @(negedge clk_core);
    send_sync(0);
    core_release_at    = cycle + 8;
    half_release_at    = cycle + 8;
    quarter_release_at = cycle + 8;
    while (cycle <= core_release_at) @(negedge clk_core);

    // The load clears the symbol count
    beats_sent = 0;
    wait_drop_window();
    reg_expect(REG_STATUS, 32'd0, "STATUS after a reset of all three core-derived domains");
    rewrite_registers();
  endtask

  // Second case in the same run. The symbol count runs on from the first
  // stream, so every found timing moves by 16 symbols for each beat sent.
  task automatic run_next_case(string name);
    logic [31:0] data;
    stream_on     = 1'b0;
    case_name     = name;
    confirm_known = 1'b0;
    if (!load_case(1'b0)) fatal($sformatf("case %s cannot be used", case_name));
    if (ring_count > 0) fatal($sformatf("case %s sends timed ring flits", case_name));
    build_plain_list();
    for (int g = 0; g < list_count; g++) begin
      if (list_expect[g][3:0] == FOUND) begin
        list_expect[g][31:12] = list_expect[g][31:12] + 20'(16 * beats_sent);
      end
    end
    last_result_grant = -1;

    watchdog_ns = $realtime + 200000.0 + 2000.0 * real'(config_count);
    for (int i = 0; i < config_count; i++) begin
      ring_transact({config_memory[i][63:60], 4'd0, config_memory[i][55:0]}, OP_WRITE_ACK, data);
    end
    start_stream();
    finish_stream();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    bit ok;
    bit need_confirm;

    // Case selection
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    case (test_name)
      "workload", "reset_core", "reset_half", "reset_quarter", "reset_ring", "grants", "ring", "sync":
        case_name = "workload";
      "sweep", "peaks", "outcomes", "pages":
        case_name = test_name;
      default:
        fatal($sformatf("unknown test '%s'", test_name));
    endcase
    need_confirm = (case_name == "workload");

    ok = load_case(need_confirm);
    if (!ok) fatal($sformatf("case %s cannot be used", case_name));
    if (case_name == "workload" && grant_count < 8) fatal("workload case holds fewer than 8 grants");
    if (case_name == "workload") begin
      for (int g = 0; g < 8; g++) begin
        if (expect_memory[g][3:0] != FOUND || confirm_memory[g] == 32'hFFFF_FFFF) begin
          fatal($sformatf("workload burst %0d is not a found burst with a confirm", g));
        end
      end
    end
    if (ring_count > 0 && test_name != "pages") fatal("timed ring flits are only sent in the pages run");

    // Stream plan
    case (test_name)
      "grants": begin
        build_grants_list();
      end
      "sync": begin
        build_sync_list();
      end
      "reset_half": begin
        build_plain_list();
        repeat_stream(HALF_COPIES);
        add_handover_rounds();
        skip_allowed = 1'b1;
      end
      "reset_core": begin
        build_plain_list();
        list_kind[2] = EXPECT_ABORTED;
        list_kind[4] = EXPECT_ABORTED;
        for (int g = 5; g < 8; g++) list_kind[g] = EXPECT_ABORTED;
        add_waiting_windows();
        add_handover_windows();
        add_opening_rounds();
        add_preopen_rounds();
        add_quiet_windows();
        skip_allowed = 1'b1;
        if (!beat_at(list_confirm[2] + 308)) add_extra_beat(list_confirm[2] + 308);
      end
      "reset_quarter": begin
        build_plain_list();
        add_quarter_rounds();
        skip_allowed = 1'b1;
      end
      "reset_ring": begin
        build_plain_list();
        skip_allowed = 1'b1;
      end
      default: begin
        build_plain_list();
      end
    endcase

    // Traffic
    watchdog_ns = 200000.0 + 2000.0 * real'(config_count);
    start_up();
    start_stream();
    if (test_name == "sync") begin
      core_assert_at  = stream_start + sync_reset_offset;
      core_release_at = stream_start + sync_reset_offset + 20;
    end

    case (test_name)
      "pages":         run_timed_ring();
      "reset_core":    run_reset_core();
      "reset_half": begin
        run_reset_half();
        run_handover_rounds();
      end
      "reset_quarter": run_reset_quarter();
      "reset_ring":    run_reset_ring();
      "grants":        run_grants();
      "ring":          run_ring();
      "sync":          run_sync_checks();
      default:         ;
    endcase

    finish_stream();
    if (test_name == "outcomes") run_next_case("limits");
    if (test_name == "sync") begin
      run_partial_resets();
      run_short_stream();
      run_test_mode();
      run_short_stream();
    end
    if (test_name == "grants") run_opening_case();

    // Verdict
    if (test_name == "workload") print_burst_cycles();
    if (test_name == "grants" && stall_count == 0) begin
      fail("no grant waited on grant_ready with four outstanding");
    end
    if (retries > 0 && !(test_name == "reset_quarter" || test_name == "reset_ring")) begin
      fail($sformatf("%0d ring requests needed a retry without a reset", retries));
    end
    if (forward_sent.size() > 0) fail("forwarded flits still missing at the end");

    $display("results %0d, grants %0d, ring retries %0d", results_seen, list_count, retries);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
