// =============================================================================
// pae_config.sv -- ring registers and request execution
// =============================================================================

module pae_config (
  input  logic        clk_quarter,
  input  logic        quarter_reset,
  input  logic        half_reset,

  input  logic        request_start,
  input  logic [3:0]  request_opcode,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        response_valid,
  output logic [3:0]  response_opcode,
  output logic [31:0] response_data,

  input  logic        sync_error,
  output logic        sync_error_clear,

  output logic        context_req,
  output logic        context_write,
  output logic        context_high,
  output logic [7:0]  context_onu,
  output logic [31:0] context_data,
  input  logic        context_done,
  input  logic        context_error,
  input  logic [31:0] context_read_data,

  output logic        tpl_req,
  input  logic        tpl_ack,
  output logic        tpl_sel,
  output logic        tpl_page,
  output logic [6:0]  tpl_addr,
  output logic [63:0] tpl_data,

  output logic        cfg_page,
  output logic [31:0] cfg_peak_thr,
  output logic [7:0]  det_thr,
  output logic [7:0]  verify_t2,
  output logic [3:0]  verify_count,
  output logic [6:0]  post_beats,
  output logic [15:0] end_timeout
);

  localparam logic [3:0] OP_WRITE     = 4'd1;
  localparam logic [3:0] OP_READ      = 4'd2;
  localparam logic [3:0] OP_WRITE_ACK = 4'd9;
  localparam logic [3:0] OP_READ_DATA = 4'd10;
  localparam logic [3:0] OP_ERROR     = 4'd14;

  localparam logic [31:0] ID_VALUE = 32'h5041_4501;

  localparam logic [2:0] STATE_IDLE         = 3'd0;
  localparam logic [2:0] STATE_CONTEXT      = 3'd1;
  localparam logic [2:0] STATE_TEMPLATE     = 3'd2;
  localparam logic [2:0] STATE_TEMPLATE_END = 3'd3;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic        control_page;
  logic [7:0]  det_thr_value;
  logic [7:0]  verify_t2_value;
  logic [3:0]  verify_count_value;
  logic [31:0] peak_thr_value;
  logic [6:0]  post_beats_value;
  logic [15:0] end_timeout_value;

  logic [2:0]  state;
  logic        template_error;

  // Template staging
  logic        stage_valid;
  logic        stage_sel;
  logic        stage_page;
  logic [6:0]  stage_bin;
  logic [31:0] stage_low;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic        is_write;
  logic        is_read;
  logic        is_register;
  logic        is_context;
  logic        is_template;
  logic [2:0]  register_index;
  logic        template_first;
  logic        template_match;
  logic [31:0] register_value;

  assign is_write       = request_opcode == OP_WRITE;
  assign is_read        = request_opcode == OP_READ;
  assign register_index = request_address[2:0];
  assign is_register    = request_address[15:3] == 13'd0;
  assign is_context     = (request_address[15:10] == 6'd0) & (request_address[9] ^ request_address[8]);
  assign is_template    = (request_address[15:11] == 5'b00010) & ~request_address[9];
  assign template_first = ~request_address[7];
  assign template_match = stage_valid
                        & (stage_sel == request_address[10])
                        & (stage_page == request_address[8])
                        & (stage_bin == request_address[6:0]);

  always_comb begin
    case (register_index)
      3'd0:    register_value = ID_VALUE;
      3'd1:    register_value = {31'd0, control_page};
      3'd2:    register_value = {24'd0, det_thr_value};
      3'd3:    register_value = {20'd0, verify_count_value, verify_t2_value};
      3'd4:    register_value = peak_thr_value;
      3'd5:    register_value = {25'd0, post_beats_value};
      3'd6:    register_value = {16'd0, end_timeout_value};
      default: register_value = {31'd0, sync_error};
    endcase
  end

  // ---------------------------------------------------------------------------
  // Request execution
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      state              <= STATE_IDLE;
      response_valid     <= 1'b0;
      // The opcode is reset so that the response register holds a defined
      // value before the first response. Without it synthesis tied bit 3
      // (set in every opcode written) to 1, and the ring output register
      // behind it could not be proved equal to the RTL.
      response_opcode    <= 4'd0;
      sync_error_clear   <= 1'b0;
      context_req        <= 1'b0;
      tpl_req            <= 1'b0;
      stage_valid        <= 1'b0;
      control_page       <= 1'b0;
      det_thr_value      <= 8'h60;
      verify_t2_value    <= 8'h50;
      verify_count_value <= 4'd3;
      peak_thr_value     <= 32'h0000_1000;
      post_beats_value   <= 7'd4;
      end_timeout_value  <= 16'd96;
    end else begin
      response_valid   <= 1'b0;
      sync_error_clear <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (request_start) begin
            response_valid  <= 1'b1;
            response_opcode <= OP_ERROR;
            response_data   <= 32'd0;

            // Registers
            if (is_register && is_read) begin
              response_opcode <= OP_READ_DATA;
              response_data   <= register_value;
            end else if (is_register && is_write && register_index != 3'd0) begin
              response_opcode <= OP_WRITE_ACK;
              response_data   <= request_data;
              case (register_index)
                3'd1:    control_page       <= request_data[0];
                3'd2:    det_thr_value      <= request_data[7:0];
                3'd3:    {verify_count_value, verify_t2_value} <= request_data[11:0];
                3'd4:    peak_thr_value     <= request_data;
                3'd5:    post_beats_value   <= request_data[6:0];
                3'd6:    end_timeout_value  <= request_data[15:0];
                default: sync_error_clear   <= request_data[0];
              endcase
            end

            // Context words
            if (is_context && (is_read || is_write)) begin
              response_valid <= 1'b0;
              context_req    <= 1'b1;
              context_write  <= is_write;
              context_high   <= request_address[0];
              context_onu    <= {request_address[9], request_address[7:1]};
              context_data   <= request_data;
              state          <= STATE_CONTEXT;
            end

            // Template words
            if (is_template && is_write && template_first) begin
              response_opcode <= OP_WRITE_ACK;
              response_data   <= request_data;
              stage_valid     <= 1'b1;
              stage_sel       <= request_address[10];
              stage_page      <= request_address[8];
              stage_bin       <= request_address[6:0];
              stage_low       <= request_data;
            end else if (is_template && is_write && template_match) begin
              response_valid <= 1'b0;
              stage_valid    <= 1'b0;
              tpl_req        <= 1'b1;
              tpl_sel        <= stage_sel;
              tpl_page       <= stage_page;
              tpl_addr       <= stage_bin;
              tpl_data       <= {request_data, stage_low};
              state          <= STATE_TEMPLATE;
            end
          end
        end

        STATE_CONTEXT: begin
          if (context_done) begin
            context_req     <= 1'b0;
            response_valid  <= 1'b1;
            response_opcode <= context_error ? OP_ERROR
                             : context_write ? OP_WRITE_ACK : OP_READ_DATA;
            response_data   <= context_error ? 32'd0
                             : context_write ? context_data : context_read_data;
            state           <= STATE_IDLE;
          end
        end

        // The correlator holds tpl_ack back while a burst holds the page. A
        // clk_half reset drops the write, which is answered as an error.
        STATE_TEMPLATE: begin
          if (tpl_ack || half_reset) begin
            tpl_req        <= 1'b0;
            template_error <= ~tpl_ack;
            state          <= STATE_TEMPLATE_END;
          end
        end

        default: begin
          if (!tpl_ack) begin
            response_valid  <= 1'b1;
            response_opcode <= template_error ? OP_ERROR : OP_WRITE_ACK;
            response_data   <= template_error ? 32'd0 : tpl_data[63:32];
            state           <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Values as used, clipped to their ranges
  // ---------------------------------------------------------------------------

  assign cfg_page     = control_page;
  assign cfg_peak_thr = peak_thr_value;
  assign det_thr      = det_thr_value;
  assign verify_t2    = verify_t2_value;
  assign verify_count = (verify_count_value == 4'd0) ? 4'd1 : verify_count_value;
  assign post_beats   = (post_beats_value < 7'd2)  ? 7'd2
                      : (post_beats_value > 7'd64) ? 7'd64 : post_beats_value;
  assign end_timeout  = end_timeout_value;

endmodule
