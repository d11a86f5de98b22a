// Management unit: request packets in, one response packet out for each.
module lateen_mgmt #(
  parameter int NUM_CARRIERS = 4,
  parameter int METAL_REV = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_sync_n,

  // REQUEST STREAM
  input  logic [31:0] in_tdata,
  input  logic        in_tvalid,
  input  logic        in_tlast,
  output logic        in_tready,

  // RESPONSE STREAM
  output logic [31:0] out_tdata,
  output logic        out_tvalid,
  output logic        out_tlast,
  input  logic        out_tready,

  // OTHER DOMAINS
  input  logic        dsp_in_reset,
  input  logic        conv_in_reset,
  input  logic        tx_underflow_toggle,
  input  logic        rx_overflow_toggle,

  // DSP CROSSING
  output logic        req_toggle,
  output logic        req_reset,
  output logic [2:0]  req_op,
  output logic [9:0]  req_address,
  output logic [31:0] req_data,
  input  logic        ack_toggle,
  input  logic        ack_reset,
  input  logic [1:0]  ack_status,
  input  logic [31:0] ack_data,
  input  logic        event_toggle,
  input  logic [2:0]  event_carrier,
  input  logic [7:0]  event_presets,
  input  logic [7:0]  event_active_half,
  output logic        event_ack_toggle,

  // TEST
  input  logic        test_se
);

  localparam logic [7:0] OPCODE_NOP       = 8'h00;
  localparam logic [7:0] OPCODE_WRITE     = 8'h01;
  localparam logic [7:0] OPCODE_READ      = 8'h02;
  localparam logic [7:0] OPCODE_COEF_LOAD = 8'h03;
  localparam logic [7:0] OPCODE_CROSSFADE = 8'h04;
  localparam logic [7:0] OPCODE_PMAP_READ = 8'h05;

  localparam logic [7:0] STATUS_OK          = 8'h00;
  localparam logic [7:0] STATUS_BAD_REQUEST = 8'h01;
  localparam logic [7:0] STATUS_REFUSED     = 8'h02;
  localparam logic [7:0] STATUS_IN_RESET    = 8'h03;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h04;

  localparam logic [2:0] OP_WRITE     = 3'd0;
  localparam logic [2:0] OP_READ      = 3'd1;
  localparam logic [2:0] OP_LOAD      = 3'd2;
  localparam logic [2:0] OP_LOAD_BOTH = 3'd3;
  localparam logic [2:0] OP_CROSSFADE = 3'd4;
  localparam logic [2:0] OP_PMAP_READ = 3'd5;

  localparam logic [1:0] ANSWER_OK = 2'd0;

  localparam logic [31:0] ID_VALUE = 32'h4C44_0000 + 32'(NUM_CARRIERS);

  // METAL REVISION
  // ID[15:8] comes from tie cells, so that a metal-only edit can change it.
  logic [7:0] metal_revision;

  lateen_metal_rev #(
    .REVISION (METAL_REV)
  ) u_metal_rev (
    .revision (metal_revision)
  );

  // Read-back and rewrite walk CARRIER_CTRL, NCO_FCW, TRACK_LIMIT and
  // ACTIVE_HALF of every carrier, then SCAN_CTRL and THRESHOLD.
  localparam logic [8:0] CARRIER_STEPS = 9'(4 * NUM_CARRIERS);
  localparam logic [8:0] SEQUENCE_LAST = 9'(4 * NUM_CARRIERS + 1);

  // SYNCHRONIZERS
  logic ack_level;
  logic dsp_reset_level;
  logic event_level;
  logic dsp_level;
  logic conv_level;
  logic underflow_level;
  logic overflow_level;

  lateen_sync #(.STAGES(2), .WIDTH(1)) u_sync_ack (
    .clk      (clk),
    .async_in (ack_toggle),
    .sync_out (ack_level)
  );

  lateen_sync #(.STAGES(2), .WIDTH(1)) u_sync_ack_reset (
    .clk      (clk),
    .async_in (ack_reset),
    .sync_out (dsp_reset_level)
  );

  lateen_sync #(.STAGES(2), .WIDTH(1)) u_sync_event (
    .clk      (clk),
    .async_in (event_toggle),
    .sync_out (event_level)
  );

  lateen_sync #(.STAGES(2), .WIDTH(1)) u_sync_dsp_reset (
    .clk      (clk),
    .async_in (dsp_in_reset),
    .sync_out (dsp_level)
  );

  lateen_sync #(.STAGES(2), .WIDTH(1)) u_sync_conv_reset (
    .clk      (clk),
    .async_in (conv_in_reset),
    .sync_out (conv_level)
  );

  lateen_sync #(.STAGES(2), .WIDTH(1)) u_sync_underflow (
    .clk      (clk),
    .async_in (tx_underflow_toggle),
    .sync_out (underflow_level)
  );

  lateen_sync #(.STAGES(2), .WIDTH(1)) u_sync_overflow (
    .clk      (clk),
    .async_in (rx_overflow_toggle),
    .sync_out (overflow_level)
  );

  logic dsp_down;
  logic dsp_unready;

  assign dsp_down = dsp_level || dsp_reset_level;

  // MASTER COPY
  // Each carrier's slice of these is written on that carrier's own gated
  // clock, which the simulator reports as several clocks on one signal.
  /* verilator lint_off MULTIDRIVEN */
  logic [NUM_CARRIERS-1:0]       master_enable;
  logic [NUM_CARRIERS-1:0]       master_track;
  logic [NUM_CARRIERS-1:0][2:0]  master_preset;
  logic [NUM_CARRIERS-1:0][4:0]  master_shift;
  logic [NUM_CARRIERS-1:0][31:0] master_fcw;
  logic [NUM_CARRIERS-1:0][31:0] master_limit;
  logic [NUM_CARRIERS-1:0][7:0]  master_half;
  /* verilator lint_on MULTIDRIVEN */
  logic                          master_scan_enable;
  logic [2:0]                    master_dwell;
  logic [31:0]                   master_threshold;
  logic [3:0]                    status_bits;       // REQUEST_ERROR, REFUSED_SEEN, RX_OVERFLOW, TX_UNDERFLOW
  logic [NUM_CARRIERS-1:0][7:0]  fade_pending;      // accepted fade whose end has not come back

  // STATE
  typedef enum logic [3:0] {
    S_READBACK,
    S_DISCARD,
    S_IDLE,
    S_REWRITE,
    S_COLLECT,
    S_CHECK,
    S_ALIGN,
    S_WRITE,
    S_READ,
    S_COEF,
    S_FADE,
    S_HEADER,
    S_DATA,
    S_PMAP
  } state_t;

  typedef enum logic [3:0] {
    REG_NONE,
    REG_ID,
    REG_STATUS,
    REG_RESET_STATE,
    REG_CTRL,
    REG_FCW,
    REG_LIMIT,
    REG_HALF,
    REG_CORR,
    REG_FADE,
    REG_SCAN_CTRL,
    REG_THRESHOLD,
    REG_SCAN_STATUS,
    REG_MAP
  } register_t;

  state_t            state;
  logic [7:0]        opcode;
  logic [7:0]        tag;
  logic [15:0]       operand;
  logic [6:0]        word_count;        // words after the header, stops at 127
  logic [8:0]        count_value;
  logic              count_read_ok;
  logic              count_pmap_ok;
  logic              carrier_ok;
  logic              coef_refused;
  logic              bad_address;
  logic              in_reset_seen;
  logic [4:0]        store_count;
  logic [7:0]        status_code;
  logic [8:0]        data_count;
  logic [8:0]        exec_index;
  logic [31:0][15:0] buffer;          // filled at the top, read at the bottom
  logic [5:0]        buffer_fill;     // halves shifted in since the header
  state_t            align_next;
  logic              rewrite_needed;

  logic              waiting;
  logic              result_valid;
  logic [1:0]        result_status;
  logic [31:0]       result_data;
  logic              pmap_ready;
  logic              pmap_dead;

  logic              commit_valid;
  register_t         commit_kind;
  logic [2:0]        commit_carrier;
  logic [31:0]       commit_data;
  logic              fade_commit_valid;
  logic              refused_pulse;
  logic              request_error_pulse;
  logic              reset_settle;

  // ADDRESS DECODE
  logic [16:0] sequence_address;
  logic [16:0] address;
  register_t   kind;
  logic [2:0]  address_carrier;
  logic        dsp_written;
  logic        dsp_read;
  logic [31:0] local_word;

  always_comb begin
    if (exec_index < CARRIER_STEPS) begin
      sequence_address = 17'h00100 + {10'd0, exec_index[4:2], 4'd0} + {15'd0, exec_index[1:0]};
    end else begin
      sequence_address = 17'h00200 + {8'd0, exec_index - CARRIER_STEPS};
    end
  end

  always_comb begin
    case (state)
      S_COLLECT: address = {1'b0, operand} + {10'd0, word_count};
      S_READBACK, S_REWRITE: address = sequence_address;
      default: address = {1'b0, operand} + {8'd0, exec_index};
    endcase
  end

  assign address_carrier = address[6:4];

  always_comb begin
    kind = REG_NONE;
    if (address[16:10] == 7'd0) begin
      case (address[9:8])
        2'b00: begin
          if (address[7:2] == 6'd0) begin
            case (address[1:0])
              2'd0: kind = REG_ID;
              2'd1: kind = REG_STATUS;
              2'd2: kind = REG_RESET_STATE;
              default: kind = REG_NONE;
            endcase
          end
        end
        2'b01: begin
          if (address[7:4] < 4'(NUM_CARRIERS)) begin
            case (address[3:0])
              4'd0: kind = REG_CTRL;
              4'd1: kind = REG_FCW;
              4'd2: kind = REG_LIMIT;
              4'd3: kind = REG_HALF;
              4'd4: kind = REG_CORR;
              4'd5: kind = REG_FADE;
              default: kind = REG_NONE;
            endcase
          end
        end
        2'b10: begin
          if (address[7:4] == 4'd0) begin
            case (address[3:0])
              4'd0: kind = REG_SCAN_CTRL;
              4'd1: kind = REG_THRESHOLD;
              4'd2: kind = REG_SCAN_STATUS;
              default: kind = address[3] ? REG_MAP : REG_NONE;
            endcase
          end
        end
        default: kind = REG_NONE;
      endcase
    end
  end

  assign dsp_written = (kind == REG_CTRL) || (kind == REG_FCW) || (kind == REG_LIMIT)
                    || (kind == REG_HALF) || (kind == REG_SCAN_CTRL) || (kind == REG_THRESHOLD);
  assign dsp_read = (kind == REG_CORR) || (kind == REG_FADE) || (kind == REG_SCAN_STATUS)
                 || (kind == REG_MAP);

  always_comb begin
    local_word = '0;
    case (kind)
      REG_ID: local_word = {ID_VALUE[31:16], metal_revision, ID_VALUE[7:0]};
      REG_STATUS: local_word = {28'd0, status_bits};
      REG_RESET_STATE: local_word = {30'd0, conv_level, dsp_level};
      REG_SCAN_CTRL: local_word = {25'd0, master_dwell, 3'd0, master_scan_enable};
      REG_THRESHOLD: local_word = master_threshold;
      default: begin
        for (int c = 0; c < NUM_CARRIERS; c++) begin
          if (address_carrier == 3'(c)) begin
            case (kind)
              REG_CTRL: local_word = {19'd0, master_shift[c], 1'b0, master_preset[c], 2'd0, master_track[c], master_enable[c]};
              REG_FCW: local_word = master_fcw[c];
              REG_LIMIT: local_word = master_limit[c];
              REG_HALF: local_word = {24'd0, master_half[c]};
              default: local_word = '0;
            endcase
          end
        end
      end
    endcase
  end

  // HEADER CHECKS
  logic header_fade_pending;

  always_comb begin
    header_fade_pending = 1'b0;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (in_tdata[15:12] == 4'(c)) begin
        header_fade_pending = fade_pending[c][in_tdata[11:9]];
      end
    end
  end

  // A request taken while the dsp side was in reset ends IN_RESET even if
  // the reset is over by the time it runs, because the rewrite comes first.
  assign dsp_unready = dsp_down || rewrite_needed;

  // STREAM HANDSHAKES
  logic start_rewrite;
  logic accepting;
  logic in_take;
  logic output_free;

  assign start_rewrite = rewrite_needed && !dsp_down;
  assign accepting = (state == S_DISCARD) || (state == S_COLLECT) || (state == S_IDLE && !start_rewrite);
  assign in_tready = accepting && !rst && rst_sync_n;
  assign in_take = in_tvalid && in_tready;
  assign output_free = !out_tvalid || out_tready;

  // CROSSING REQUESTS
  // req_toggle is cleared two cycles into a reset, and the first request
  // leaves two cycles after it. The dsp side must see req_reset change
  // before the toggle does.
  logic        channel_ready;
  logic        issue;
  logic [2:0]  cross_op;
  logic [31:0] cross_data;
  logic [15:0] coef_word;
  logic [31:0] head_word;

  always_ff @(posedge clk) begin
    req_reset <= rst;
    reset_settle <= req_reset;
  end

  assign channel_ready = (ack_level == req_toggle) && !req_reset && !reset_settle;
  assign coef_word = buffer[0];
  assign head_word = {buffer[1], buffer[0]};

  always_comb begin
    issue = 1'b0;
    if (!rst && !waiting && !result_valid && channel_ready && !dsp_down) begin
      case (state)
        S_READBACK: issue = (exec_index <= SEQUENCE_LAST);
        S_REWRITE: issue = (exec_index <= SEQUENCE_LAST);
        S_WRITE: issue = (exec_index != {4'd0, store_count}) && dsp_written && !rewrite_needed;
        S_READ: issue = (exec_index != count_value) && dsp_read && !rewrite_needed;
        S_COEF: issue = (exec_index != 9'd32) && !rewrite_needed;
        S_FADE: issue = !rewrite_needed;
        S_PMAP: issue = !pmap_ready && !pmap_dead && output_free && !rewrite_needed;
        default: issue = 1'b0;
      endcase
    end
  end

  always_comb begin
    cross_op = OP_WRITE;
    cross_data = '0;
    case (state)
      S_READBACK: cross_op = OP_READ;
      S_REWRITE: cross_data = local_word;
      S_WRITE: cross_data = head_word;
      S_READ: cross_op = OP_READ;
      S_COEF: begin
        cross_op = operand[8] ? OP_LOAD_BOTH : OP_LOAD;
        cross_data = {5'd0, operand[14:12], operand[11:9], exec_index[4:0], coef_word};
      end
      S_FADE: begin
        cross_op = OP_CROSSFADE;
        cross_data = {5'd0, operand[14:12], operand[11:9], 17'd0, operand[3:0]};
      end
      S_PMAP: begin
        cross_op = OP_PMAP_READ;
        cross_data = {24'd0, operand[7:0] + exec_index[7:0]};
      end
      default: ;
    endcase
  end

  // ANSWER REGISTERS
  logic answer_arrived;
  logic answer_clock;

  assign answer_arrived = waiting && ack_level == req_toggle;

  lateen_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_arrived),
    .test_enable (test_se),
    .gated_clk   (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    result_status <= ack_status;
    result_data <= ack_data;
  end

  // REQUEST SEQUENCER
  always_ff @(posedge clk) begin
    commit_valid <= 1'b0;
    fade_commit_valid <= 1'b0;
    refused_pulse <= 1'b0;
    request_error_pulse <= 1'b0;
    result_valid <= 1'b0;

    if (out_tvalid && out_tready) begin
      out_tvalid <= 1'b0;
    end

    if (answer_arrived) begin
      waiting <= 1'b0;
      result_valid <= 1'b1;
    end

    if (issue) begin
      req_op <= cross_op;
      req_address <= address[9:0];
      req_data <= cross_data;
      req_toggle <= !req_toggle;
      waiting <= 1'b1;
    end

    if (rst) begin
      state <= S_READBACK;
      exec_index <= '0;
      waiting <= 1'b0;
      result_valid <= 1'b0;
      rewrite_needed <= 1'b0;
      pmap_ready <= 1'b0;
      pmap_dead <= 1'b0;
      out_tvalid <= 1'b0;
      out_tlast <= 1'b0;
      out_tdata <= '0;
      if (reset_settle) begin
        req_toggle <= 1'b0;
        req_op <= '0;
        req_address <= '0;
        req_data <= '0;
      end
    end else begin
      case (state)
        // Readback after reset
        S_READBACK: begin
          if (result_valid) begin
            if (result_status == ANSWER_OK) begin
              commit_valid <= 1'b1;
              commit_kind <= kind;
              commit_carrier <= address_carrier;
              commit_data <= result_data;
            end
            exec_index <= exec_index + 9'd1;
          end else if (!waiting && !issue) begin
            if (exec_index > SEQUENCE_LAST) begin
              state <= S_DISCARD;
            end else if (dsp_down) begin
              exec_index <= exec_index + 9'd1;
            end
          end
        end

        S_DISCARD: begin
          if (in_take && in_tlast) begin
            state <= S_IDLE;
          end
        end

        S_IDLE: begin
          if (start_rewrite) begin
            rewrite_needed <= 1'b0;
            exec_index <= '0;
            state <= S_REWRITE;
          end else if (in_take) begin
            opcode <= in_tdata[31:24];
            tag <= in_tdata[23:16];
            operand <= in_tdata[15:0];
            word_count <= '0;
            data_count <= '0;
            count_value <= '0;
            count_read_ok <= 1'b0;
            count_pmap_ok <= 1'b0;
            carrier_ok <= (in_tdata[15:12] < 4'(NUM_CARRIERS));
            coef_refused <= header_fade_pending;
            bad_address <= 1'b0;
            in_reset_seen <= 1'b0;
            store_count <= '0;
            buffer_fill <= '0;
            exec_index <= '0;
            state <= in_tlast ? S_CHECK : S_COLLECT;
          end
        end

        // Rewrite after a dsp reset
        S_REWRITE: begin
          if (result_valid) begin
            exec_index <= exec_index + 9'd1;
          end else if (!waiting && !issue) begin
            if (exec_index > SEQUENCE_LAST) begin
              state <= S_IDLE;
            end else if (dsp_down) begin
              exec_index <= exec_index + 9'd1;
            end
          end
        end

        S_COLLECT: begin
          if (in_take) begin
            if (word_count != 7'd127) begin
              word_count <= word_count + 7'd1;
            end

            case (opcode)
              OPCODE_WRITE: begin
                if (!bad_address) begin
                  if (kind == REG_NONE || word_count > 7'd15) begin
                    bad_address <= 1'b1;
                  end else begin
                    buffer <= {in_tdata, buffer[31:2]};
                    buffer_fill <= buffer_fill + 6'd2;
                    store_count <= word_count[4:0] + 5'd1;
                  end
                end
              end
              OPCODE_READ, OPCODE_PMAP_READ: begin
                if (word_count == 7'd0) begin
                  count_value <= in_tdata[8:0];
                  count_read_ok <= (in_tdata != 32'd0) && (in_tdata <= 32'd64);
                  count_pmap_ok <= (in_tdata != 32'd0) && (in_tdata <= 32'd256);
                end
              end
              OPCODE_COEF_LOAD: begin
                if (word_count < 7'd32) begin
                  buffer <= {in_tdata[15:0], buffer[31:1]};
                end
              end
              default: ;
            endcase

            if (in_tlast) begin
              state <= S_CHECK;
            end
          end
        end

        // Shift the stored words down until the first one is at the bottom
        S_ALIGN: begin
          if (buffer_fill[5]) begin
            state <= align_next;
          end else begin
            buffer <= {32'd0, buffer[31:2]};
            buffer_fill <= buffer_fill + 6'd2;
          end
        end

        // Length and operand checks, once the whole packet is in
        S_CHECK: begin
          status_code <= STATUS_BAD_REQUEST;
          state <= S_HEADER;
          case (opcode)
            OPCODE_NOP: begin
              if (word_count == 7'd0) begin
                status_code <= STATUS_OK;
              end
            end
            OPCODE_WRITE: begin
              if (word_count != 7'd0 && word_count <= 7'd64) begin
                align_next <= S_WRITE;
                state <= S_ALIGN;
              end
            end
            OPCODE_READ: begin
              if (word_count == 7'd1 && count_read_ok) begin
                state <= S_READ;
              end
            end
            OPCODE_COEF_LOAD: begin
              if (word_count == 7'd32 && carrier_ok) begin
                if (coef_refused) begin
                  status_code <= STATUS_REFUSED;
                end else if (dsp_unready) begin
                  status_code <= STATUS_IN_RESET;
                end else begin
                  state <= S_COEF;
                end
              end
            end
            OPCODE_CROSSFADE: begin
              if (word_count == 7'd0 && carrier_ok && operand[3:0] <= 4'd8) begin
                if (dsp_unready) begin
                  status_code <= STATUS_IN_RESET;
                end else begin
                  state <= S_FADE;
                end
              end
            end
            OPCODE_PMAP_READ: begin
              if (word_count == 7'd1 && count_pmap_ok) begin
                if (dsp_unready) begin
                  status_code <= STATUS_IN_RESET;
                end else begin
                  status_code <= STATUS_OK;
                  data_count <= count_value;
                end
              end
            end
            default: ;
          endcase
        end

        // Words leave from the bottom of the buffer. A read-only register
        // is skipped. A write while the dsp side is in reset still lands in
        // the master copy, which is rewritten to it afterwards.
        S_WRITE: begin
          if (result_valid && result_status == STATUS_REFUSED[1:0]) begin
            status_code <= STATUS_REFUSED;
            state <= S_HEADER;
          end else if (result_valid || (!waiting && !issue && exec_index[4:0] != store_count)) begin
            if (result_valid || !dsp_written || dsp_unready) begin
              commit_valid <= 1'b1;
              commit_kind <= kind;
              commit_carrier <= address_carrier;
              commit_data <= head_word;
              if (result_valid ? (result_status == STATUS_IN_RESET[1:0]) : dsp_written) begin
                in_reset_seen <= 1'b1;
              end
              exec_index <= exec_index + 9'd1;
              buffer <= {32'd0, buffer[31:2]};
            end
          end else if (!waiting && !issue) begin
            if (bad_address) begin
              status_code <= STATUS_BAD_ADDRESS;
            end else if (in_reset_seen) begin
              status_code <= STATUS_IN_RESET;
            end else begin
              status_code <= STATUS_OK;
            end
            state <= S_HEADER;
          end
        end

        S_READ: begin
          if (result_valid) begin
            if (result_status == ANSWER_OK) begin
              buffer <= {result_data, buffer[31:2]};
              buffer_fill <= buffer_fill + 6'd2;
              exec_index <= exec_index + 9'd1;
            end else begin
              status_code <= STATUS_IN_RESET;
              state <= S_HEADER;
            end
          end else if (!waiting && !issue) begin
            if (exec_index == count_value) begin
              status_code <= STATUS_OK;
              data_count <= count_value;
              align_next <= S_HEADER;
              state <= S_ALIGN;
            end else if (kind == REG_NONE) begin
              status_code <= STATUS_BAD_ADDRESS;
              state <= S_HEADER;
            end else if (dsp_read) begin
              if (dsp_unready) begin
                status_code <= STATUS_IN_RESET;
                state <= S_HEADER;
              end
            end else begin
              buffer <= {local_word, buffer[31:2]};
              buffer_fill <= buffer_fill + 6'd2;
              exec_index <= exec_index + 9'd1;
            end
          end
        end

        S_COEF: begin
          if (result_valid) begin
            if (result_status == ANSWER_OK) begin
              exec_index <= exec_index + 9'd1;
              buffer <= {16'd0, buffer[31:1]};
            end else begin
              status_code <= {6'd0, result_status};
              state <= S_HEADER;
            end
          end else if (!waiting && !issue) begin
            if (exec_index == 9'd32) begin
              status_code <= STATUS_OK;
              state <= S_HEADER;
            end else if (dsp_unready) begin
              status_code <= STATUS_IN_RESET;
              state <= S_HEADER;
            end
          end
        end

        // A fade whose end has already reached the master copy leaves no fade pending.
        S_FADE: begin
          if (result_valid) begin
            status_code <= {6'd0, result_status};
            if (result_status == ANSWER_OK && !result_data[0]) begin
              fade_commit_valid <= 1'b1;
            end
            state <= S_HEADER;
          end else if (!waiting && !issue && dsp_unready) begin
            status_code <= STATUS_IN_RESET;
            state <= S_HEADER;
          end
        end

        S_HEADER: begin
          if (output_free) begin
            out_tvalid <= 1'b1;
            out_tdata <= {opcode, tag, status_code, 8'h00};
            out_tlast <= (data_count == 9'd0);
            refused_pulse <= (status_code == STATUS_REFUSED);
            request_error_pulse <= (status_code == STATUS_BAD_REQUEST) || (status_code == STATUS_BAD_ADDRESS);
            exec_index <= '0;
            pmap_ready <= 1'b0;
            pmap_dead <= 1'b0;
            if (data_count == 9'd0) begin
              state <= S_IDLE;
            end else if (opcode == OPCODE_PMAP_READ) begin
              state <= S_PMAP;
            end else begin
              state <= S_DATA;
            end
          end
        end

        S_DATA: begin
          if (output_free) begin
            out_tvalid <= 1'b1;
            out_tdata <= head_word;
            buffer <= {32'd0, buffer[31:2]};
            out_tlast <= (exec_index == data_count - 9'd1);
            exec_index <= exec_index + 9'd1;
            if (exec_index == data_count - 9'd1) begin
              state <= S_IDLE;
            end
          end
        end

        // Power map words go out as they come back. Once the dsp side has
        // been in reset the rest of the packet is sent as zero words.
        S_PMAP: begin
          if (result_valid) begin
            pmap_ready <= 1'b1;
            if (result_status != ANSWER_OK) begin
              pmap_dead <= 1'b1;
            end
          end else if (pmap_ready || (!waiting && !issue && (pmap_dead || dsp_unready))) begin
            if (output_free) begin
              out_tvalid <= 1'b1;
              out_tdata <= (pmap_ready && !pmap_dead && result_status == ANSWER_OK) ? result_data : 32'd0;
              out_tlast <= (exec_index == data_count - 9'd1);
              exec_index <= exec_index + 9'd1;
              pmap_ready <= 1'b0;
              if (dsp_unready) begin
                pmap_dead <= 1'b1;
              end
              if (exec_index == data_count - 9'd1) begin
                state <= S_IDLE;
              end
            end
          end
        end

        default: state <= S_IDLE;
      endcase

      if (dsp_down) begin
        rewrite_needed <= 1'b1;
      end
    end
  end

  // MASTER COPY, EVENTS AND STATUS
  logic [3:0] status_set;
  logic [3:0] status_clear;
  logic       underflow_seen;
  logic       overflow_seen;
  logic       fade_end;

  assign status_set = {request_error_pulse,
                       refused_pulse,
                       (overflow_level != overflow_seen) && !conv_level,
                       (underflow_level != underflow_seen) && !conv_level};
  assign status_clear = (commit_valid && commit_kind == REG_STATUS) ? commit_data[3:0] : 4'd0;
  // An end event waits while an answer is between its arrival and its commit, so that an answer
  // takes effect before any event that the dsp side sent after it.
  assign fade_end = !dsp_down && event_level != event_ack_toggle && !answer_arrived && !result_valid;

  always_ff @(posedge clk) begin
    underflow_seen <= underflow_level;
    overflow_seen <= overflow_level;

    if (rst) begin
      master_scan_enable <= 1'b0;
      master_dwell <= '0;
      status_bits <= '0;
      event_ack_toggle <= event_level;
    end else begin
      status_bits <= (status_bits & ~status_clear) | status_set;

      if (commit_valid && commit_kind == REG_SCAN_CTRL) begin
        master_scan_enable <= commit_data[0];
        master_dwell <= commit_data[6:4];
      end

      if (dsp_down || fade_end) begin
        event_ack_toggle <= event_level;
      end
    end
  end

  // CARRIER COPIES
  for (genvar c = 0; c < NUM_CARRIERS; c++) begin : g_copy
    logic commit_here;
    logic control_clock;
    logic fcw_clock;
    logic limit_clock;
    logic half_clock;

    assign commit_here = commit_valid && commit_carrier == 3'(c);

    lateen_clock_gate u_control_gate (
      .clk         (clk),
      .enable      (rst || (commit_here && commit_kind == REG_CTRL)),
      .test_enable (test_se),
      .gated_clk   (control_clock)
    );

    lateen_clock_gate u_fcw_gate (
      .clk         (clk),
      .enable      (rst || (commit_here && commit_kind == REG_FCW)),
      .test_enable (test_se),
      .gated_clk   (fcw_clock)
    );

    lateen_clock_gate u_limit_gate (
      .clk         (clk),
      .enable      (rst || (commit_here && commit_kind == REG_LIMIT)),
      .test_enable (test_se),
      .gated_clk   (limit_clock)
    );

    lateen_clock_gate u_half_gate (
      .clk         (clk),
      .enable      (rst || (commit_here && commit_kind == REG_HALF) || (fade_end && event_carrier == 3'(c))),
      .test_enable (test_se),
      .gated_clk   (half_clock)
    );

    always_ff @(posedge control_clock) begin
      if (rst) begin
        master_enable[c] <= 1'b0;
        master_track[c] <= 1'b0;
        master_preset[c] <= '0;
        master_shift[c] <= '0;
      end else begin
        master_enable[c] <= commit_data[0];
        master_track[c] <= commit_data[1];
        master_preset[c] <= commit_data[6:4];
        master_shift[c] <= commit_data[12:8];
      end
    end

    always_ff @(posedge fcw_clock) begin
      if (rst) begin
        master_fcw[c] <= '0;
      end else begin
        master_fcw[c] <= commit_data;
      end
    end

    always_ff @(posedge limit_clock) begin
      if (rst) begin
        master_limit[c] <= '0;
      end else begin
        master_limit[c] <= commit_data;
      end
    end

    // A fade end copies the engine's bits for the presets it names, after
    // any committed write of the same cycle.
    always_ff @(posedge half_clock) begin
      if (rst) begin
        master_half[c] <= '0;
      end else begin
        if (commit_here && commit_kind == REG_HALF) begin
          master_half[c] <= commit_data[7:0];
        end

        if (fade_end && event_carrier == 3'(c)) begin
          for (int p = 0; p < 8; p++) begin
            if (event_presets[p]) begin
              master_half[c][p] <= event_active_half[p];
            end
          end
        end
      end
    end
  end

  // THRESHOLD AND FADES IN FLIGHT
  logic threshold_clock;
  logic pending_clock;

  lateen_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (rst || (commit_valid && commit_kind == REG_THRESHOLD)),
    .test_enable (test_se),
    .gated_clk   (threshold_clock)
  );

  lateen_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (rst || dsp_down || fade_end || fade_commit_valid),
    .test_enable (test_se),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge threshold_clock) begin
    if (rst) begin
      master_threshold <= '0;
    end else begin
      master_threshold <= commit_data;
    end
  end

  // An end event in the cycle of a commit came after that commit's answer, so it ends the fade
  // just committed and is applied last.
  always_ff @(posedge pending_clock) begin
    if (rst) begin
      fade_pending <= '0;
    end else begin
      if (fade_commit_valid) begin
        for (int c = 0; c < NUM_CARRIERS; c++) begin
          if (operand[14:12] == 3'(c)) begin
            fade_pending[c][operand[11:9]] <= 1'b1;
          end
        end
      end

      if (dsp_down) begin
        fade_pending <= '0;
      end else if (fade_end) begin
        for (int c = 0; c < NUM_CARRIERS; c++) begin
          if (event_carrier == 3'(c)) begin
            for (int p = 0; p < 8; p++) begin
              if (event_presets[p]) begin
                fade_pending[c][p] <= 1'b0;
              end
            end
          end
        end
      end
    end
  end

endmodule
