// =============================================================================
// pae_result_port.sv -- outstanding-result queue and result ordering
// =============================================================================

module pae_result_port (
  input  logic         clk_half,
  input  logic         clk_core,
  input  logic         half_reset,
  input  logic         quarter_reset,
  input  logic         core_reset,
  input  logic [1:0]   phase,

  input  logic         push_valid,
  input  logic [2:0]   push_tag,
  input  logic [7:0]   push_onu,
  input  logic         push_aborted,
  input  logic         close_valid,
  input  logic [2:0]   close_tag,
  output logic         sent_valid,
  output logic [2:0]   sent_tag,
  output logic         orphans_pending,

  input  logic         arm_req,
  input  logic         arm_ack,
  input  logic [2:0]   arm_tag,
  input  logic         burst_req,
  input  logic         burst_ack,
  input  logic [2:0]   burst_tag,

  input  logic         done_req,
  output logic         done_ack,
  input  logic [2:0]   done_tag,
  input  logic [3:0]   done_status,

  input  logic         corr_valid,
  output logic         corr_ready,
  input  logic [2:0]   corr_tag,
  input  logic [3:0]   corr_status,
  input  logic [19:0]  corr_timing,
  input  logic [15:0]  corr_freq,
  input  logic [95:0]  corr_h,

  output logic         drop_core,
  output logic         drop_half,

  output logic         result_valid,
  output logic [143:0] result_data
);

  localparam logic [3:0] STATUS_OPEN      = 4'd0;
  localparam logic [3:0] STATUS_FOUND     = 4'd1;
  localparam logic [3:0] STATUS_NOT_FOUND = 4'd2;
  localparam logic [3:0] STATUS_ABORTED   = 4'd4;

  // ---------------------------------------------------------------------------
  // Armed burst tracker (clk_core)
  // ---------------------------------------------------------------------------

  // This tracker must see a core reset to report it, so it runs on the
  // half-rate and quarter-rate resets instead. It holds the tag that the
  // detector accepted until the correlator acknowledges the burst or the
  // detector ends it. The correlator reports an abort only for a burst that
  // it is loading, so a burst still waiting for it is closed from here.
  logic       drop_any;
  logic       arm_ack_seen;
  logic       armed;
  logic [2:0] armed_tag;
  logic       armed_ends;
  logic       abort_level;
  logic [2:0] abort_tag;
  logic       abort_taken;

  assign drop_any = half_reset | quarter_reset;

  assign armed_ends = (burst_req & burst_ack & (burst_tag == armed_tag))
                    | (done_req & done_ack & (done_tag == armed_tag));

  always_ff @(posedge clk_core) begin
    if (drop_any) begin
      arm_ack_seen <= 1'b0;
      armed        <= 1'b0;
      abort_level  <= 1'b0;
    end else begin
      arm_ack_seen <= arm_ack;
      if (arm_req && arm_ack && !arm_ack_seen) begin
        armed     <= 1'b1;
        armed_tag <= arm_tag;
      end else if (armed && armed_ends) begin
        armed <= 1'b0;
      end else if (armed && core_reset && !abort_level && !abort_taken) begin
        armed       <= 1'b0;
        abort_level <= 1'b1;
        abort_tag   <= armed_tag;
      end
      if (abort_taken) begin
        abort_level <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    drop_core <= drop_any;
  end

  // ---------------------------------------------------------------------------
  // Outstanding queue (clk_half)
  // ---------------------------------------------------------------------------

  logic [2:0] entry_tag    [4];
  logic [7:0] entry_onu    [4];
  logic [3:0] entry_status [4];
  logic [3:0] entry_orphan;
  logic [3:0] entry_valid;
  logic [1:0] head;
  logic [2:0] count;
  logic       next_common;

  logic       take_levels;
  logic       take_push;
  logic       take_close;
  logic       take_done;
  logic       take_abort;
  logic [3:0] corr_open;
  logic       corr_at_head;
  logic       corr_take;
  logic       send_stored;
  logic       send;
  logic [1:0] tail;
  logic [3:0] status_next [4];

  assign tail = head + count[1:0];

  for (genvar i = 0; i < 4; i++) begin : g_valid
    assign entry_valid[i] = {1'b0, distance(head, 2'(i))} < count;
    assign corr_open[i]   = entry_valid[i] & (entry_tag[i] == corr_tag) & (entry_status[i] == STATUS_OPEN);
  end

  function automatic logic [1:0] distance(input logic [1:0] first, input logic [1:0] position);
    return position - first;
  endfunction

  // Quarter-rate levels are taken once, at the phase-2 edge. A push in the
  // first cycle of a clk_quarter reset is a grant accepted at the edge at
  // which the reset took hold, so it is entered as an aborted orphan.
  assign take_levels = ~next_common;
  assign take_push   = take_levels & push_valid;
  assign take_close  = take_levels & close_valid;
  assign take_done   = done_req & ~done_ack;
  assign take_abort  = abort_level & ~abort_taken;

  // A correlator result for an unknown or closed tag is discarded at once. One
  // for the head is taken at a common edge and sent in the same cycle.
  assign corr_at_head = corr_open[head] & (count != 3'd0);
  assign corr_ready   = ~half_reset & (~|corr_open | (corr_at_head & next_common));
  assign corr_take    = corr_valid & corr_ready & corr_at_head & next_common;
  assign send_stored  = next_common & (count != 3'd0) & (entry_status[head] != STATUS_OPEN);
  assign send         = corr_take | send_stored;

  // Status updates
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      status_next[i] = entry_status[i];
      if (entry_valid[i] && entry_status[i] == STATUS_OPEN) begin
        if (take_done && entry_tag[i] == done_tag) begin
          status_next[i] = done_status;
        end else if (take_abort && entry_tag[i] == abort_tag) begin
          status_next[i] = STATUS_ABORTED;
        end else if (take_close && entry_tag[i] == close_tag) begin
          status_next[i] = STATUS_NOT_FOUND;
        end
      end
      if (quarter_reset) begin
        status_next[i] = STATUS_ABORTED;
      end
    end
    if (take_push) begin
      status_next[tail] = (push_aborted | quarter_reset) ? STATUS_ABORTED : STATUS_OPEN;
    end
  end

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      head         <= 2'd0;
      count        <= 3'd0;
      entry_orphan <= 4'b0000;
      next_common  <= 1'b1;
      done_ack     <= 1'b0;
      abort_taken  <= 1'b0;
    end else begin
      next_common <= (phase == 2'd1);
      head        <= head + {1'b0, send};
      count       <= count + {2'd0, take_push} - {2'd0, send};
      done_ack    <= done_req;
      abort_taken <= abort_level;
      if (quarter_reset) begin
        entry_orphan <= 4'b1111;
      end
      if (take_push) begin
        entry_orphan[tail] <= quarter_reset;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    for (int i = 0; i < 4; i++) begin
      entry_status[i] <= status_next[i];
    end
    if (take_push) begin
      entry_tag[tail] <= push_tag;
      entry_onu[tail] <= push_onu;
    end
  end

  assign orphans_pending = |(entry_orphan & entry_valid);

  // ---------------------------------------------------------------------------
  // Result and sent levels
  // ---------------------------------------------------------------------------

  // Results leave only on common edges, so the sent level to the grant port is
  // held for one whole clk_quarter cycle. Results of grants from before a
  // quarter-rate reset are sent without it, since the grant port has no record.
  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      result_valid <= 1'b0;
      sent_valid   <= 1'b0;
      sent_tag     <= 3'd0;
      result_data  <= 144'd0;
    end else begin
      result_valid <= send;
      if (next_common) begin
        sent_valid <= send & ~entry_orphan[head];
        sent_tag   <= entry_tag[head];
      end
      if (corr_take && corr_status == STATUS_FOUND) begin
        result_data <= {corr_h, corr_freq, corr_timing, entry_onu[head], corr_status};
      end else if (corr_take) begin
        result_data <= {132'd0, entry_onu[head], corr_status};
      end else if (send_stored) begin
        result_data <= {132'd0, entry_onu[head], entry_status[head]};
      end
    end
  end

  always_ff @(posedge clk_half) begin
    drop_half <= drop_any;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always @(posedge clk_half) begin
    if (!half_reset) begin
      assert (!(take_push && count == 3'd4))
        else $error("grant pushed into a full result queue");
      assert (!(take_push && entry_valid[0] && entry_tag[0] == push_tag)
              && !(take_push && entry_valid[1] && entry_tag[1] == push_tag)
              && !(take_push && entry_valid[2] && entry_tag[2] == push_tag)
              && !(take_push && entry_valid[3] && entry_tag[3] == push_tag))
        else $error("grant pushed with a tag already outstanding");
    end
  end

endmodule
