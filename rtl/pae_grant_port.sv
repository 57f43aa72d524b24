// =============================================================================
// pae_grant_port.sv -- grant queue, window opening and detector arming
// =============================================================================

module pae_grant_port (
  input  logic        clk_quarter,
  input  logic        quarter_reset,
  input  logic        half_reset,
  input  logic [31:0] time_base,

  input  logic        grant_valid,
  input  logic [7:0]  grant_onu,
  input  logic [31:0] grant_start,
  input  logic [15:0] grant_length,
  output logic        grant_ready,

  input  logic        orphans_pending,
  output logic        push_valid,
  output logic [2:0]  push_tag,
  output logic [7:0]  push_onu,
  output logic        push_aborted,
  output logic        close_valid,
  output logic [2:0]  close_tag,
  input  logic        sent_valid,
  input  logic [2:0]  sent_tag,

  output logic        context_read,
  output logic [7:0]  context_onu,
  input  logic [23:0] context_word,

  input  logic [7:0]  det_thr,
  input  logic [7:0]  verify_t2,
  input  logic [3:0]  verify_count,
  input  logic [6:0]  post_beats,
  input  logic [15:0] end_timeout,

  output logic        arm_req,
  input  logic        arm_ack,
  output logic [2:0]  arm_tag,
  output logic [31:0] arm_end,
  output logic [7:0]  arm_scale,
  output logic [15:0] arm_disp,
  output logic [7:0]  arm_t1,
  output logic [7:0]  arm_t2,
  output logic [3:0]  arm_verify,
  output logic [6:0]  arm_post,
  output logic [15:0] arm_timeout
);

  localparam logic [1:0] ARM_IDLE = 2'd0;
  localparam logic [1:0] ARM_READ = 2'd1;
  localparam logic [1:0] ARM_WORD = 2'd2;
  localparam logic [1:0] ARM_WAIT = 2'd3;

  // time_now lags the time base by one cycle and arm_req rises three cycles
  // after open_now, so the request rises at the clk_quarter edge before the
  // window and the detector opens it at the next one.
  localparam logic [31:0] ARM_LEAD = 32'd5;

  // ---------------------------------------------------------------------------
  // Queue state
  // ---------------------------------------------------------------------------

  logic [2:0]  entry_tag   [4];
  logic [7:0]  entry_onu   [4];
  logic [31:0] entry_start [4];
  logic [31:0] entry_end   [4];
  logic [3:0]  entry_pushed;
  logic [3:0]  entry_aborted;
  logic [3:0]  entry_armed;
  logic [3:0]  entry_valid;

  logic        ready_held;
  logic [1:0]  head;
  logic [1:0]  slot;
  logic [2:0]  count;
  logic [2:0]  next_tag;
  logic [31:0] time_now;
  logic        half_reset_seen;
  logic [1:0]  arm_state;
  logic [1:0]  arm_index;

  logic        accept;
  logic        pop;
  logic        reset_start;
  logic [1:0]  tail;
  logic [2:0]  count_next;
  logic [3:0]  pushed_next;
  logic [3:0]  aborted_next;
  logic [3:0]  armed_next;
  logic        push_direct;
  logic        replay_found;
  logic [1:0]  replay_index;
  logic        candidate_found;
  logic [1:0]  candidate_index;
  logic        candidate_ready;
  logic        window_closed;
  logic        start_near;
  logic        close_now;
  logic        open_now;
  logic        arm_done;
  logic        arm_entry_live;

  // The synchronized reset rises one clk_quarter edge before the queue
  // registers see it, so it also gates the port directly. Both are flops on
  // clk_quarter, so grant_ready changes only after a clk_quarter edge.
  assign grant_ready = ready_held & ~quarter_reset;

  assign tail        = head + count[1:0];
  assign accept      = grant_valid & grant_ready;
  assign pop         = sent_valid & (count != 3'd0) & (entry_tag[head] == sent_tag) & entry_pushed[head];
  assign reset_start = half_reset & ~half_reset_seen;
  assign count_next  = count + {2'd0, accept} - {2'd0, pop};

  for (genvar i = 0; i < 4; i++) begin : g_valid
    assign entry_valid[i] = {1'b0, distance(head, 2'(i))} < count;
  end

  function automatic logic [1:0] distance(input logic [1:0] first, input logic [1:0] position);
    return position - first;
  endfunction

  // ---------------------------------------------------------------------------
  // Oldest entries waiting for a push and for arming
  // ---------------------------------------------------------------------------

  always_comb begin
    replay_found    = 1'b0;
    replay_index    = head;
    candidate_found = 1'b0;
    candidate_index = head;
    for (int i = 3; i >= 0; i--) begin
      slot = head + 2'(i);
      if (entry_valid[slot] && !entry_pushed[slot]) begin
        replay_found = 1'b1;
        replay_index = slot;
      end
      if (entry_valid[slot] && !entry_armed[slot] && !entry_aborted[slot]) begin
        candidate_found = 1'b1;
        candidate_index = slot;
      end
    end
  end

  assign candidate_ready = candidate_found & entry_pushed[candidate_index] & ~half_reset;
  assign window_closed   = reached(time_now, entry_end[candidate_index]);
  assign start_near      = reached(time_now + ARM_LEAD, entry_start[candidate_index]);
  assign close_now       = (arm_state == ARM_IDLE) & candidate_ready & window_closed;
  assign open_now        = (arm_state == ARM_IDLE) & candidate_ready & ~window_closed & start_near & ~arm_ack;
  assign arm_done        = (arm_state == ARM_WAIT) & arm_ack;
  assign arm_entry_live  = entry_valid[arm_index] & (entry_tag[arm_index] == arm_tag);
  assign push_direct     = accept & ~half_reset & ~replay_found;

  // Modulo 2^32: a moment has been reached once now - moment is not negative
  function automatic logic reached(input logic [31:0] now, input logic [31:0] moment);
    return signed'(now - moment) >= 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Entry flags
  // ---------------------------------------------------------------------------

  // The first quarter edge of a clk_half reset marks every entry for an aborted
  // replay. A grant accepted at that same edge is new and is pushed as usual.
  always_comb begin
    pushed_next  = entry_pushed;
    aborted_next = entry_aborted;
    armed_next   = entry_armed;

    if (reset_start) begin
      pushed_next  = 4'b0000;
      aborted_next = 4'b1111;
    end else if (replay_found && !half_reset) begin
      pushed_next[replay_index] = 1'b1;
    end

    if (close_now) begin
      armed_next[candidate_index] = 1'b1;
    end
    if (arm_done && arm_entry_live) begin
      armed_next[arm_index] = 1'b1;
    end

    if (accept) begin
      pushed_next[tail]  = push_direct;
      aborted_next[tail] = 1'b0;
      armed_next[tail]   = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      head            <= 2'd0;
      count           <= 3'd0;
      next_tag        <= 3'd0;
      entry_pushed    <= 4'b0000;
      entry_aborted   <= 4'b0000;
      entry_armed     <= 4'b0000;
      half_reset_seen <= 1'b0;
      ready_held      <= 1'b0;
    end else begin
      head            <= head + {1'b0, pop};
      count           <= count_next;
      entry_pushed    <= pushed_next;
      entry_aborted   <= aborted_next;
      entry_armed     <= armed_next;
      half_reset_seen <= half_reset;
      ready_held      <= (count_next != 3'd4) & ~replay_found & ~half_reset & ~orphans_pending;
      if (accept) begin
        next_tag <= next_tag + 3'd1;
      end
    end
  end

  // Window end is formed once at acceptance, modulo 2^32
  always_ff @(posedge clk_quarter) begin
    if (accept) begin
      entry_tag[tail]   <= next_tag;
      entry_onu[tail]   <= grant_onu;
      entry_start[tail] <= grant_start;
      entry_end[tail]   <= grant_start + {16'd0, grant_length};
    end
  end

  // The time base is a clk_core register, so it is taken once per cycle here
  // to keep the window comparisons on clk_quarter paths.
  always_ff @(posedge clk_quarter) begin
    time_now <= time_base;
  end

  // ---------------------------------------------------------------------------
  // Push and close levels to the result port
  // ---------------------------------------------------------------------------

  // Each level is held for exactly one clk_quarter cycle
  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      push_valid  <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      push_valid  <= push_direct | (replay_found & ~half_reset);
      close_valid <= close_now;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (push_direct) begin
      push_tag     <= next_tag;
      push_onu     <= grant_onu;
      push_aborted <= 1'b0;
    end else begin
      push_tag     <= entry_tag[replay_index];
      push_onu     <= entry_onu[replay_index];
      push_aborted <= entry_aborted[replay_index];
    end
    close_tag <= entry_tag[candidate_index];
  end

  // ---------------------------------------------------------------------------
  // Window opening and arming
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      arm_state    <= ARM_IDLE;
      arm_req      <= 1'b0;
      context_read <= 1'b0;
    end else begin
      case (arm_state)
        ARM_IDLE: begin
          if (open_now) begin
            context_read <= 1'b1;
            arm_index    <= candidate_index;
            arm_state    <= ARM_READ;
          end
        end
        ARM_READ: begin
          context_read <= 1'b0;
          arm_state    <= ARM_WORD;
        end
        ARM_WORD: begin
          if (entry_valid[arm_index] && !entry_aborted[arm_index] && !reset_start) begin
            arm_req   <= 1'b1;
            arm_state <= ARM_WAIT;
          end else begin
            arm_state <= ARM_IDLE;
          end
        end
        // A clk_half reset aborts the entry, so its request is withdrawn.
        // The detector is held idle meanwhile and cannot take it.
        default: begin
          if (arm_ack || half_reset) begin
            arm_req   <= 1'b0;
            arm_state <= ARM_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (open_now) begin
      context_onu <= entry_onu[candidate_index];
    end
  end

  // Settings are taken at the edge that reads the context word, which
  // arrives in ARM_WORD
  always_ff @(posedge clk_quarter) begin
    if (arm_state == ARM_READ) begin
      arm_t1      <= det_thr;
      arm_t2      <= verify_t2;
      arm_verify  <= verify_count;
      arm_post    <= post_beats;
      arm_timeout <= end_timeout;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (arm_state == ARM_WORD) begin
      arm_tag   <= entry_tag[arm_index];
      arm_end   <= entry_end[arm_index];
      arm_disp  <= context_word[15:0];
      arm_scale <= context_word[23:16];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always @(posedge clk_quarter) begin
    if (!quarter_reset) begin
      assert (!(accept && count == 3'd4))
        else $error("grant accepted with four outstanding");
      assert (!(accept && replay_found && !half_reset))
        else $error("grant accepted during an aborted replay");
    end
  end

endmodule
