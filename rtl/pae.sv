// =============================================================================
// pae.sv -- burst-mode preamble acquisition engine, top level
// =============================================================================

module pae #(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_half_n,
  input  logic         rst_quarter_n,
  input  logic         rst_ring_n,
  input  logic         sync_in,

  input  logic         rx_valid,
  input  logic [383:0] rx_data,

  input  logic         grant_valid,
  input  logic [7:0]   grant_onu,
  input  logic [31:0]  grant_start,
  input  logic [15:0]  grant_length,
  output logic         grant_ready,

  output logic         result_valid,
  output logic [143:0] result_data,

  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  // Clocks, resets and time
  logic         clk_half;
  logic         clk_quarter;
  logic         core_reset;
  logic         half_reset;
  logic         quarter_reset;
  logic         ring_reset;
  logic         half_pin_reset;
  logic         quarter_pin_reset;
  logic         ring_reset_quarter;
  logic         quarter_reset_ring;
  logic [1:0]   phase;
  logic [31:0]  time_base;
  logic [19:0]  beat_symbol;
  logic         sync_error;
  logic         sync_error_clear;

  // Samples and capture
  logic         beat_valid;
  logic [383:0] beat_data;
  logic         freeze;
  logic [6:0]   write_address;
  logic         cap_rd_en;
  logic [6:0]   cap_rd_addr;
  logic [383:0] cap_rd_data;

  // Arm
  logic         arm_req;
  logic         arm_ack;
  logic [2:0]   arm_tag;
  logic [31:0]  arm_end;
  logic [7:0]   arm_scale;
  logic [15:0]  arm_disp;
  logic [7:0]   arm_t1;
  logic [7:0]   arm_t2;
  logic [3:0]   arm_verify;
  logic [6:0]   arm_post;
  logic [15:0]  arm_timeout;

  // Detector results
  logic         done_req;
  logic         done_ack;
  logic [2:0]   done_tag;
  logic [3:0]   done_status;
  logic         burst_req;
  logic         burst_ack;
  logic [2:0]   burst_tag;
  logic [15:0]  burst_disp;
  logic [15:0]  burst_freq;
  logic [6:0]   burst_addr;
  logic [19:0]  burst_symbol;
  logic         drop_core;
  logic         drop_half;

  // Correlator results
  logic         corr_valid;
  logic         corr_ready;
  logic [2:0]   corr_tag;
  logic [3:0]   corr_status;
  logic [19:0]  corr_timing;
  logic [15:0]  corr_freq;
  logic [95:0]  corr_h;

  // Grant records
  logic         push_valid;
  logic [2:0]   push_tag;
  logic [7:0]   push_onu;
  logic         push_aborted;
  logic         close_valid;
  logic [2:0]   close_tag;
  logic         sent_valid;
  logic [2:0]   sent_tag;
  logic         orphans_pending;

  // Context
  logic         context_read;
  logic [7:0]   context_onu;
  logic [23:0]  context_word;
  logic         context_req;
  logic         context_write;
  logic         context_high;
  logic [7:0]   context_request_onu;
  logic [31:0]  context_data;
  logic         context_done;
  logic         context_error;
  logic [31:0]  context_read_data;

  // Configuration
  logic         cfg_page;
  logic [31:0]  cfg_peak_thr;
  logic [7:0]   det_thr;
  logic [7:0]   verify_t2;
  logic [3:0]   verify_count;
  logic [6:0]   post_beats;
  logic [15:0]  end_timeout;
  logic         tpl_req;
  logic         tpl_ack;
  logic         tpl_sel;
  logic         tpl_page;
  logic [6:0]   tpl_addr;
  logic [63:0]  tpl_data;

  // Ring requests
  logic         cross_req;
  logic [59:0]  cross_flit;
  logic         cross_ack;
  logic [63:0]  cross_response;
  logic         request_start;
  logic [3:0]   request_opcode;
  logic [15:0]  request_address;
  logic [31:0]  request_data;
  logic         response_valid;
  logic [3:0]   response_opcode;
  logic [31:0]  response_data;

  // Scan chains are stitched after placement. Until then scan_in has no load
  // and scan_out is tied low.
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  pae_clock_control u_clock_control (
    .clk_core          (clk_core),
    .test_mode         (test_mode),
    .core_reset        (core_reset),
    .half_pin_reset    (half_pin_reset),
    .quarter_pin_reset (quarter_pin_reset),
    .sync_in           (sync_in),
    .rx_valid          (rx_valid),
    .sync_error_clear  (sync_error_clear),
    .clk_half          (clk_half),
    .clk_quarter       (clk_quarter),
    .phase             (phase),
    .time_base         (time_base),
    .beat_symbol       (beat_symbol),
    .sync_error        (sync_error)
  );

  pae_reset_sync u_reset_sync (
    .clk_core           (clk_core),
    .clk_half           (clk_half),
    .clk_quarter        (clk_quarter),
    .clk_ring           (clk_ring),
    .rst_core_n         (rst_core_n),
    .rst_half_n         (rst_half_n),
    .rst_quarter_n      (rst_quarter_n),
    .rst_ring_n         (rst_ring_n),
    .phase              (phase),
    .core_reset         (core_reset),
    .half_reset         (half_reset),
    .quarter_reset      (quarter_reset),
    .ring_reset         (ring_reset),
    .half_pin_reset     (half_pin_reset),
    .quarter_pin_reset  (quarter_pin_reset),
    .ring_reset_quarter (ring_reset_quarter),
    .quarter_reset_ring (quarter_reset_ring)
  );

  // ---------------------------------------------------------------------------
  // clk_core data path
  // ---------------------------------------------------------------------------

  pae_ingress u_ingress (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .rx_valid   (rx_valid),
    .rx_data    (rx_data),
    .beat_valid (beat_valid),
    .beat_data  (beat_data)
  );

  pae_capture u_capture (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .freeze        (freeze),
    .cap_rd_en     (cap_rd_en),
    .cap_rd_addr   (cap_rd_addr),
    .cap_rd_data   (cap_rd_data),
    .write_address (write_address)
  );

  pae_detector u_detector (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .half_reset    (half_reset),
    .quarter_reset (quarter_reset),
    .scan_en       (scan_en),
    .phase         (phase),
    .time_base     (time_base),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_symbol   (beat_symbol),
    .write_address (write_address),
    .arm_req       (arm_req),
    .arm_ack       (arm_ack),
    .arm_tag       (arm_tag),
    .arm_end       (arm_end),
    .arm_scale     (arm_scale),
    .arm_disp      (arm_disp),
    .arm_t1        (arm_t1),
    .arm_t2        (arm_t2),
    .arm_verify    (arm_verify),
    .arm_post      (arm_post),
    .arm_timeout   (arm_timeout),
    .freeze        (freeze),
    .done_req      (done_req),
    .done_ack      (done_ack),
    .done_tag      (done_tag),
    .done_status   (done_status),
    .burst_req     (burst_req),
    .burst_ack     (burst_ack),
    .burst_tag     (burst_tag),
    .burst_disp    (burst_disp),
    .burst_freq    (burst_freq),
    .burst_addr    (burst_addr),
    .burst_symbol  (burst_symbol),
    .drop_core     (drop_core)
  );

  // ---------------------------------------------------------------------------
  // clk_half units
  // ---------------------------------------------------------------------------

  pae_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk_half     (clk_half),
    .half_reset   (half_reset),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .cfg_page     (cfg_page),
    .cfg_peak_thr (cfg_peak_thr),
    .burst_req    (burst_req),
    .burst_ack    (burst_ack),
    .burst_tag    (burst_tag),
    .burst_disp   (burst_disp),
    .burst_freq   (burst_freq),
    .burst_addr   (burst_addr),
    .burst_symbol (burst_symbol),
    .drop_half    (drop_half),
    .cap_rd_en    (cap_rd_en),
    .cap_rd_addr  (cap_rd_addr),
    .cap_rd_data  (cap_rd_data),
    .tpl_req      (tpl_req),
    .tpl_ack      (tpl_ack),
    .tpl_sel      (tpl_sel),
    .tpl_page     (tpl_page),
    .tpl_addr     (tpl_addr),
    .tpl_data     (tpl_data),
    .corr_valid   (corr_valid),
    .corr_ready   (corr_ready),
    .corr_tag     (corr_tag),
    .corr_status  (corr_status),
    .corr_timing  (corr_timing),
    .corr_freq    (corr_freq),
    .corr_h       (corr_h)
  );

  pae_result_port u_result_port (
    .clk_half        (clk_half),
    .clk_core        (clk_core),
    .half_reset      (half_reset),
    .quarter_reset   (quarter_reset),
    .core_reset      (core_reset),
    .phase           (phase),
    .push_valid      (push_valid),
    .push_tag        (push_tag),
    .push_onu        (push_onu),
    .push_aborted    (push_aborted),
    .close_valid     (close_valid),
    .close_tag       (close_tag),
    .sent_valid      (sent_valid),
    .sent_tag        (sent_tag),
    .orphans_pending (orphans_pending),
    .arm_req         (arm_req),
    .arm_ack         (arm_ack),
    .arm_tag         (arm_tag),
    .burst_req       (burst_req),
    .burst_ack       (burst_ack),
    .burst_tag       (burst_tag),
    .done_req        (done_req),
    .done_ack        (done_ack),
    .done_tag        (done_tag),
    .done_status     (done_status),
    .corr_valid      (corr_valid),
    .corr_ready      (corr_ready),
    .corr_tag        (corr_tag),
    .corr_status     (corr_status),
    .corr_timing     (corr_timing),
    .corr_freq       (corr_freq),
    .corr_h          (corr_h),
    .drop_core       (drop_core),
    .drop_half       (drop_half),
    .result_valid    (result_valid),
    .result_data     (result_data)
  );

  // ---------------------------------------------------------------------------
  // clk_quarter units
  // ---------------------------------------------------------------------------

  pae_grant_port u_grant_port (
    .clk_quarter     (clk_quarter),
    .quarter_reset   (quarter_reset),
    .half_reset      (half_reset),
    .time_base       (time_base),
    .grant_valid     (grant_valid),
    .grant_onu       (grant_onu),
    .grant_start     (grant_start),
    .grant_length    (grant_length),
    .grant_ready     (grant_ready),
    .orphans_pending (orphans_pending),
    .push_valid      (push_valid),
    .push_tag        (push_tag),
    .push_onu        (push_onu),
    .push_aborted    (push_aborted),
    .close_valid     (close_valid),
    .close_tag       (close_tag),
    .sent_valid      (sent_valid),
    .sent_tag        (sent_tag),
    .context_read    (context_read),
    .context_onu     (context_onu),
    .context_word    (context_word),
    .det_thr         (det_thr),
    .verify_t2       (verify_t2),
    .verify_count    (verify_count),
    .post_beats      (post_beats),
    .end_timeout     (end_timeout),
    .arm_req         (arm_req),
    .arm_ack         (arm_ack),
    .arm_tag         (arm_tag),
    .arm_end         (arm_end),
    .arm_scale       (arm_scale),
    .arm_disp        (arm_disp),
    .arm_t1          (arm_t1),
    .arm_t2          (arm_t2),
    .arm_verify      (arm_verify),
    .arm_post        (arm_post),
    .arm_timeout     (arm_timeout)
  );

  pae_context u_context (
    .clk_quarter       (clk_quarter),
    .quarter_reset     (quarter_reset),
    .grant_read        (context_read),
    .grant_onu         (context_onu),
    .grant_word        (context_word),
    .context_req       (context_req),
    .context_write     (context_write),
    .context_high      (context_high),
    .context_onu       (context_request_onu),
    .context_data      (context_data),
    .context_done      (context_done),
    .context_error     (context_error),
    .context_read_data (context_read_data)
  );

  pae_config u_config (
    .clk_quarter       (clk_quarter),
    .quarter_reset     (quarter_reset),
    .half_reset        (half_reset),
    .request_start     (request_start),
    .request_opcode    (request_opcode),
    .request_address   (request_address),
    .request_data      (request_data),
    .response_valid    (response_valid),
    .response_opcode   (response_opcode),
    .response_data     (response_data),
    .sync_error        (sync_error),
    .sync_error_clear  (sync_error_clear),
    .context_req       (context_req),
    .context_write     (context_write),
    .context_high      (context_high),
    .context_onu       (context_request_onu),
    .context_data      (context_data),
    .context_done      (context_done),
    .context_error     (context_error),
    .context_read_data (context_read_data),
    .tpl_req           (tpl_req),
    .tpl_ack           (tpl_ack),
    .tpl_sel           (tpl_sel),
    .tpl_page          (tpl_page),
    .tpl_addr          (tpl_addr),
    .tpl_data          (tpl_data),
    .cfg_page          (cfg_page),
    .cfg_peak_thr      (cfg_peak_thr),
    .det_thr           (det_thr),
    .verify_t2         (verify_t2),
    .verify_count      (verify_count),
    .post_beats        (post_beats),
    .end_timeout       (end_timeout)
  );

  pae_ring_crossing u_ring_crossing (
    .clk_quarter        (clk_quarter),
    .quarter_reset      (quarter_reset),
    .ring_reset_quarter (ring_reset_quarter),
    .cross_req          (cross_req),
    .cross_flit         (cross_flit),
    .cross_ack          (cross_ack),
    .cross_response     (cross_response),
    .request_start      (request_start),
    .request_opcode     (request_opcode),
    .request_address    (request_address),
    .request_data       (request_data),
    .response_valid     (response_valid),
    .response_opcode    (response_opcode),
    .response_data      (response_data)
  );

  // ---------------------------------------------------------------------------
  // clk_ring
  // ---------------------------------------------------------------------------

  pae_ring_node u_ring_node (
    .clk_ring           (clk_ring),
    .ring_reset         (ring_reset),
    .quarter_reset_ring (quarter_reset_ring),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .cross_req          (cross_req),
    .cross_flit         (cross_flit),
    .cross_ack          (cross_ack),
    .cross_response     (cross_response)
  );

endmodule
