// =============================================================================
// pae_detector.sv -- plateau detector and burst control
// =============================================================================

module pae_detector (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         half_reset,
  input  logic         quarter_reset,
  input  logic         scan_en,
  input  logic [1:0]   phase,
  input  logic [31:0]  time_base,
  input  logic         beat_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [383:0] beat_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [19:0]  beat_symbol,
  input  logic [6:0]   write_address,
  input  logic         arm_req,
  output logic         arm_ack,
  input  logic [2:0]   arm_tag,
  input  logic [31:0]  arm_end,
  input  logic [7:0]   arm_scale,
  input  logic [15:0]  arm_disp,
  input  logic [7:0]   arm_t1,
  input  logic [7:0]   arm_t2,
  input  logic [3:0]   arm_verify,
  input  logic [6:0]   arm_post,
  input  logic [15:0]  arm_timeout,
  output logic         freeze,
  output logic         done_req,
  input  logic         done_ack,
  output logic [2:0]   done_tag,
  output logic [3:0]   done_status,
  output logic         burst_req,
  input  logic         burst_ack,
  output logic [2:0]   burst_tag,
  output logic [15:0]  burst_disp,
  output logic [15:0]  burst_freq,
  output logic [6:0]   burst_addr,
  output logic [19:0]  burst_symbol,
  input  logic         drop_core
);

  typedef enum logic [3:0] {
    IDLE,
    ARMED,
    SEARCH,
    VERIFY,
    SEEK,
    POST,
    BURST,
    BURST_RELEASE,
    DONE,
    DONE_RELEASE
  } state_t;

  localparam logic [3:0] STATUS_NOT_FOUND = 4'd2;
  localparam logic [3:0] STATUS_REJECTED  = 4'd3;

  // P and R leave the sums at stage 9, beats are tested at stage 15 and the end
  // test decides at stage 19.
  localparam int TEST_STAGE = 15;
  localparam int END_STAGE  = 19;

  state_t state;
  logic   clk;
  logic   gate_enable;
  logic   abandon;
  logic   arm_take;
  logic   window_opens;
  logic   collecting;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  // Reset is part of the enable so that a reset always reaches the gated flops
  assign gate_enable = core_reset | arm_req | arm_ack | (state != IDLE);

  pae_clock_gate u_clock_gate (
    .clk     (clk_core),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (clk)
  );

  // A reset of the handshake partners or a drop ends the burst at once
  assign abandon    = half_reset | quarter_reset | drop_core;
  assign arm_take   = (state == IDLE) & arm_req & ~arm_ack & ~abandon;
  assign collecting = (state == SEARCH) | (state == VERIFY) | (state == SEEK);

  // The grant port raises arm_req at the clk_quarter edge before the window,
  // or later, so the window opens at the first clk_quarter edge after the
  // request is taken. That is the edge at which the time base reaches
  // grant_start whenever the detector takes the request in the clk_quarter
  // cycle before the window. A core reset at that edge holds the window
  // shut, so the request is taken again after the release.
  assign window_opens = (state == ARMED) & (phase == 2'd3) & ~abandon & ~core_reset;

  // ---------------------------------------------------------------------------
  // Arm handshake and window settings
  // ---------------------------------------------------------------------------

  logic [2:0]  tag;
  logic [31:0] window_end;
  logic [7:0]  scale;
  logic [7:0]  threshold1;
  logic [7:0]  threshold2;
  logic [3:0]  verify_limit;
  logic [6:0]  post_limit;
  logic [15:0] timeout;
  logic [11:0] threshold1_low;
  logic [11:0] threshold1_high;
  logic [11:0] threshold2_low;
  logic [11:0] threshold2_high;
  logic [11:0] threshold1_eff;
  logic [11:0] threshold2_eff;

  // The acknowledge waits for the window's first beat, so a core reset in the
  // cycles before it leaves the request to be taken again after the release.
  // A core reset does not clear an acknowledge already given, because the
  // grant port may not have seen it yet and would then keep a request whose
  // window the reset has closed.
  always_ff @(posedge clk) begin
    if (quarter_reset) begin
      arm_ack <= 1'b0;
    end else if (window_opens) begin
      arm_ack <= 1'b1;
    end else if (!arm_req) begin
      arm_ack <= 1'b0;
    end
  end

  // Payload seen at the ports
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag        <= 3'd0;
      burst_disp <= 16'd0;
    end else if (arm_take) begin
      tag        <= arm_tag;
      burst_disp <= arm_disp;
    end
  end

  // Out-of-range settings are clipped here
  always_ff @(posedge clk) begin
    if (arm_take) begin
      window_end   <= arm_end;
      scale        <= arm_scale;
      threshold1   <= arm_t1;
      threshold2   <= arm_t2;
      timeout      <= arm_timeout;
      verify_limit <= (arm_verify == 4'd0) ? 4'd1 : arm_verify;
      if (arm_post < 7'd2) begin
        post_limit <= 7'd2;
      end else if (arm_post > 7'd64) begin
        post_limit <= 7'd64;
      end else begin
        post_limit <= arm_post;
      end
    end
  end

  // T_eff = (T G) >> 4 in two steps, settled long before beat 7 is tested
  always_ff @(posedge clk) begin
    threshold1_low  <= threshold1 * scale[3:0];
    threshold1_high <= threshold1 * scale[7:4];
    threshold2_low  <= threshold2 * scale[3:0];
    threshold2_high <= threshold2 * scale[7:4];
    threshold1_eff  <= threshold1_high + (threshold1_low >> 4);
    threshold2_eff  <= threshold2_high + (threshold2_low >> 4);
  end

  assign done_tag  = tag;
  assign burst_tag = tag;

  // ---------------------------------------------------------------------------
  // Stage 0: beat entry
  // ---------------------------------------------------------------------------

  logic        entry_valid;
  logic [2:0]  beat_count;
  logic [95:0] samples;
  logic [19:0] last_symbol;
  logic [6:0]  last_address;

  assign entry_valid = beat_valid & collecting;

  // Symbols 0, 4, 8 and 12 of X, then of Y
  for (genvar n = 0; n < 8; n++) begin : g_sample
    assign samples[12*n +: 12] = beat_data[192*(n/4) + 48*(n%4) +: 12];
  end

  // Beat index saturates at 7, the first tested beat. The delay line and the
  // sums are not cleared at arming because every term of P_7 and R_7 already
  // comes from beats of the new window.
  always_ff @(posedge clk) begin
    if (core_reset || arm_take) begin
      beat_count <= 3'd0;
    end else if (entry_valid && beat_count != 3'd7) begin
      beat_count <= beat_count + 3'd1;
    end
  end

  // Latest beat, for the symbol count of the window
  always_ff @(posedge clk) begin
    if (entry_valid) begin
      last_symbol  <= beat_symbol;
      last_address <= write_address;
    end
  end

  // ---------------------------------------------------------------------------
  // Window close
  // ---------------------------------------------------------------------------

  // time_base - arm_end >= 0 modulo 2^32, one half per cycle
  logic        close_collecting;
  logic        close_low_carry;
  logic [15:0] close_time_high;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] close_difference;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (core_reset || arm_take) begin
      close_collecting <= 1'b0;
    end else begin
      close_collecting <= collecting;
    end
  end

  always_ff @(posedge clk) begin
    close_low_carry <= time_base[15:0] >= window_end[15:0];
    close_time_high <= time_base[31:16];
  end

  assign close_difference = close_time_high - window_end[31:16] - {15'd0, ~close_low_carry};

  // ---------------------------------------------------------------------------
  // Stage flags
  // ---------------------------------------------------------------------------

  logic [END_STAGE:1]            stage_valid;
  logic [TEST_STAGE:1]           stage_tested;
  logic [TEST_STAGE:2]           stage_closed;
  logic [END_STAGE:TEST_STAGE+1] stage_confirm;
  logic [6:0]                    stage_address [1:END_STAGE];
  logic                          confirm_now;

  always_ff @(posedge clk) begin
    if (core_reset || arm_take) begin
      stage_valid   <= '0;
      stage_closed  <= '0;
      stage_confirm <= '0;
    end else begin
      stage_valid   <= {stage_valid[END_STAGE-1:1], entry_valid};
      stage_closed  <= {stage_closed[TEST_STAGE-1:2], ~close_difference[15] & close_collecting};
      stage_confirm <= {stage_confirm[END_STAGE-1:TEST_STAGE+1], confirm_now};
    end
  end

  always_ff @(posedge clk) begin
    stage_tested     <= {stage_tested[TEST_STAGE-1:1], beat_count == 3'd7};
    stage_address[1] <= write_address;
    for (int s = 2; s <= END_STAGE; s++) begin
      stage_address[s] <= stage_address[s-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Data path
  // ---------------------------------------------------------------------------

  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;
  logic        [16:0] sum_power;
  logic signed [17:0] tested_re;
  logic signed [17:0] tested_im;
  logic signed [17:0] confirm_re;
  logic signed [17:0] confirm_im;
  logic               pass1;
  logic               pass2;
  logic               negative;

  pae_detector_sums u_sums (
    .clk          (clk),
    .shift        (entry_valid),
    .stage7_valid (stage_valid[7]),
    .stage8_valid (stage_valid[8]),
    .samples      (samples),
    .sum_re       (sum_re),
    .sum_im       (sum_im),
    .sum_power    (sum_power)
  );

  pae_detector_threshold u_threshold (
    .clk        (clk),
    .sum_re     (sum_re),
    .sum_im     (sum_im),
    .sum_power  (sum_power),
    .threshold1 (threshold1_eff),
    .threshold2 (threshold2_eff),
    .pass1      (pass1),
    .pass2      (pass2)
  );

  pae_detector_end_test u_end_test (
    .clk        (clk),
    .sum_re     (sum_re),
    .sum_im     (sum_im),
    .confirm_re (confirm_re),
    .confirm_im (confirm_im),
    .tested_re  (tested_re),
    .tested_im  (tested_im),
    .negative   (negative)
  );

  // ---------------------------------------------------------------------------
  // Stage 15: search and verify
  // ---------------------------------------------------------------------------

  logic [3:0] verify_count;
  logic       tested;
  logic       closed;

  assign tested      = stage_valid[TEST_STAGE] & stage_tested[TEST_STAGE];
  assign closed      = stage_closed[TEST_STAGE];
  assign confirm_now = (state == VERIFY) & ~closed & tested & pass2
                     & (verify_count + 4'd1 == verify_limit);

  always_ff @(posedge clk) begin
    if (core_reset || state == SEARCH) begin
      verify_count <= 4'd0;
    end else if (state == VERIFY && tested && pass2) begin
      verify_count <= verify_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (confirm_now) begin
      confirm_re <= tested_re;
      confirm_im <= tested_im;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 19: plateau end and its time-out
  // ---------------------------------------------------------------------------

  logic        seek_started;
  logic [16:0] seek_time;
  logic        seek_expired;
  logic        end_found;
  logic [6:0]  end_address;
  logic [6:0]  end_distance;
  logic [19:0] end_symbol;

  assign seek_expired = seek_started & (seek_time > {1'b0, timeout});
  assign end_found    = (state == SEEK) & seek_started & ~seek_expired
                      & stage_valid[END_STAGE] & negative;

  // seek_time is the age of the beat at stage 19, counted from the confirm
  always_ff @(posedge clk) begin
    if (core_reset || state != SEEK) begin
      seek_started <= 1'b0;
      seek_time    <= 17'd0;
    end else if (stage_confirm[END_STAGE]) begin
      seek_started <= 1'b1;
      seek_time    <= 17'd1;
    end else if (seek_started) begin
      seek_time    <= seek_time + 17'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (end_found) begin
      end_address  <= stage_address[END_STAGE];
      end_distance <= last_address - stage_address[END_STAGE];
      end_symbol   <= last_symbol - 20'd208;
    end
  end

  // ---------------------------------------------------------------------------
  // Burst payload
  // ---------------------------------------------------------------------------

  logic        cordic_start;
  logic        cordic_done;
  logic [19:0] window_symbol;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cordic_start <= 1'b0;
    end else begin
      cordic_start <= confirm_now;
    end
  end

  pae_cordic u_cordic (
    .clk   (clk),
    .reset (core_reset),
    .start (cordic_start),
    .x_in  (confirm_re),
    .y_in  (confirm_im),
    .angle (burst_freq),
    .done  (cordic_done)
  );

  // Window beat 0 is 13 beats before the end mark
  assign window_symbol = end_symbol - {9'd0, end_distance, 4'd0};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      burst_addr   <= 7'd0;
      burst_symbol <= 20'd0;
    end else if (state == POST) begin
      burst_addr   <= end_address - 7'd13;
      burst_symbol <= window_symbol;
    end
  end

  // ---------------------------------------------------------------------------
  // Capture freeze
  // ---------------------------------------------------------------------------

  logic [6:0] next_address;
  logic [6:0] beats_after_end;

  // The end mark is decided 19 cycles after its beat, so a small POST_BEATS
  // has already passed by then and the freeze follows at once.
  assign next_address    = write_address + {6'd0, beat_valid};
  assign beats_after_end = next_address - end_address - 7'd1;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset || abandon) begin
      state       <= IDLE;
      freeze      <= 1'b0;
      done_req    <= 1'b0;
      done_status <= 4'd0;
      burst_req   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (arm_take) begin
            state <= ARMED;
          end
        end

        ARMED: begin
          if (window_opens) begin
            state <= SEARCH;
          end
        end

        SEARCH: begin
          if (closed) begin
            state       <= DONE;
            done_status <= STATUS_NOT_FOUND;
          end else if (tested && pass1) begin
            state <= VERIFY;
          end
        end

        VERIFY: begin
          if (closed) begin
            state       <= DONE;
            done_status <= STATUS_NOT_FOUND;
          end else if (confirm_now) begin
            state <= SEEK;
          end else if (tested && !pass2) begin
            state <= SEARCH;
          end
        end

        SEEK: begin
          if (seek_expired) begin
            state       <= DONE;
            done_status <= STATUS_REJECTED;
          end else if (end_found) begin
            state <= POST;
          end
        end

        POST: begin
          if (beats_after_end >= post_limit) begin
            state  <= BURST;
            freeze <= 1'b1;
          end
        end

        BURST: begin
          if (burst_req && burst_ack) begin
            state     <= BURST_RELEASE;
            burst_req <= 1'b0;
            freeze    <= 1'b0;
          end else if (cordic_done && !burst_ack) begin
            burst_req <= 1'b1;
          end
        end

        BURST_RELEASE: begin
          if (!burst_ack) begin
            state <= IDLE;
          end
        end

        DONE: begin
          if (done_req && done_ack) begin
            state    <= DONE_RELEASE;
            done_req <= 1'b0;
          end else if (!done_ack) begin
            done_req <= 1'b1;
          end
        end

        DONE_RELEASE: begin
          if (!done_ack) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
