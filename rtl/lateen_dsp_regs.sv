// Dsp side of the register map and of the management crossing.
module lateen_dsp_regs #(
  parameter int NUM_CARRIERS = 4
) (
  input  logic                          clk,
  input  logic                          rst,

  // MANAGEMENT CROSSING
  input  logic                          req_toggle,
  input  logic                          req_reset,
  input  logic [2:0]                    req_op,
  input  logic [9:0]                    req_address,
  input  logic [31:0]                   req_data,
  output logic                          ack_toggle,
  output logic                          ack_reset,
  output logic [1:0]                    ack_status,
  output logic [31:0]                   ack_data,
  output logic                          event_toggle,
  output logic [2:0]                    event_carrier,
  output logic [7:0]                    event_presets,
  output logic [7:0]                    event_active_half,
  input  logic                          event_ack_toggle,

  // CARRIER PATHS
  output logic [NUM_CARRIERS-1:0]       carrier_enable,
  output logic [NUM_CARRIERS-1:0]       track_enable,
  output logic [NUM_CARRIERS-1:0][4:0]  track_shift,
  output logic [NUM_CARRIERS-1:0][31:0] fcw,
  output logic [NUM_CARRIERS-1:0]       fcw_write,
  output logic [NUM_CARRIERS-1:0][15:0] step_limit,
  output logic [NUM_CARRIERS-1:0][15:0] fade_limit,
  output logic [NUM_CARRIERS-1:0][2:0]  preset,
  input  logic [NUM_CARRIERS-1:0][31:0] track_corr,

  // ENGINE
  output logic                          cmd_valid,
  output logic [1:0]                    cmd_op,
  output logic [2:0]                    cmd_carrier,
  output logic [2:0]                    cmd_preset,
  output logic [4:0]                    cmd_index,
  output logic [15:0]                   cmd_value,
  output logic [3:0]                    cmd_length,
  output logic [7:0]                    cmd_active,
  input  logic                          cmd_done,
  input  logic                          cmd_refused,
  input  logic                          fade_end_valid,
  input  logic [2:0]                    fade_end_carrier,
  input  logic [2:0]                    fade_end_preset,
  input  logic [NUM_CARRIERS-1:0]       fading,
  input  logic [NUM_CARRIERS-1:0][2:0]  fade_preset,
  input  logic [NUM_CARRIERS-1:0][8:0]  fade_alpha,
  input  logic [NUM_CARRIERS-1:0][7:0]  active_half,

  // SCANNER
  output logic                          scan_enable,
  output logic [2:0]                    dwell,
  output logic [31:0]                   threshold,
  input  logic [15:0]                   sweep_count,
  input  logic [8:0]                    active_count,
  input  logic [255:0]                  active_map,
  output logic                          pmap_read_request,
  output logic [7:0]                    pmap_read_address,
  input  logic                          pmap_read_done,
  input  logic [31:0]                   pmap_read_data,

  input  logic                          test_se
);

  localparam logic [2:0] OP_WRITE     = 3'd0;
  localparam logic [2:0] OP_READ      = 3'd1;
  localparam logic [2:0] OP_LOAD      = 3'd2;
  localparam logic [2:0] OP_LOAD_BOTH = 3'd3;
  localparam logic [2:0] OP_CROSSFADE = 3'd4;
  localparam logic [2:0] OP_PMAP_READ = 3'd5;

  localparam logic [1:0] STATUS_OK       = 2'd0;
  localparam logic [1:0] STATUS_REFUSED  = 2'd2;
  localparam logic [1:0] STATUS_IN_RESET = 2'd3;

  localparam logic [1:0] ENGINE_LOAD       = 2'd0;
  localparam logic [1:0] ENGINE_LOAD_BOTH  = 2'd1;
  localparam logic [1:0] ENGINE_CROSSFADE  = 2'd2;
  localparam logic [1:0] ENGINE_SET_ACTIVE = 2'd3;

  // SYNCHRONIZERS
  logic request_level;
  logic mgmt_down;
  logic event_ack_level;

  lateen_sync #(.STAGES(3), .WIDTH(1)) u_sync_request (
    .clk      (clk),
    .async_in (req_toggle),
    .sync_out (request_level)
  );

  lateen_sync #(.STAGES(3), .WIDTH(1)) u_sync_mgmt_reset (
    .clk      (clk),
    .async_in (req_reset),
    .sync_out (mgmt_down)
  );

  lateen_sync #(.STAGES(3), .WIDTH(1)) u_sync_event_ack (
    .clk      (clk),
    .async_in (event_ack_toggle),
    .sync_out (event_ack_level)
  );

  // RESET HISTORY
  // The event toggle and the held answer are cleared only once the reset
  // has lasted 16 cycles. By then the management side has seen ack_reset
  // and has taken any answer sent just before the reset. A counter is not
  // used because one that powers up unknown stays unknown in simulation.
  logic [15:0] reset_history;
  logic        reset_settled;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[14:0], rst};
  end

  assign ack_reset = reset_history[0];
  assign reset_settled = reset_history[15];

  // FADE END EVENTS
  logic                          fade_end_seen;
  logic [2:0]                    fade_end_carrier_seen;
  logic [2:0]                    fade_end_preset_seen;
  logic [NUM_CARRIERS-1:0][7:0]  event_pending;
  logic [NUM_CARRIERS-1:0]       event_busy;
  logic                          event_channel_idle;
  logic                          event_any_pending;
  logic [2:0]                    event_next_carrier;
  logic                          event_idle;
  logic [NUM_CARRIERS-1:0]       fading_seen;
  logic [4:0]                    fade_quiet;         // cycles since a fade last ended, stops at 16
  logic                          event_load;
  logic                          event_clk;

  always_comb begin
    event_any_pending = 1'b0;
    event_next_carrier = '0;
    for (int c = NUM_CARRIERS - 1; c >= 0; c--) begin
      if (event_pending[c] != 8'd0) begin
        event_any_pending = 1'b1;
        event_next_carrier = 3'(c);
      end
    end
  end

  // The engine reports a fade end some cycles after fading falls, one
  // carrier per cycle. Answers are held for 16 cycles after any fall, so a
  // request that sees the fade over also finds its end in the master copy.
  always_ff @(posedge clk) begin
    fading_seen <= fading;
    if (rst) begin
      fade_quiet <= 5'd16;
    end else if ((fading_seen & ~fading) != '0) begin
      fade_quiet <= '0;
    end else if (!fade_quiet[4]) begin
      fade_quiet <= fade_quiet + 5'd1;
    end
  end

  assign event_channel_idle = (event_toggle == event_ack_level);
  assign event_idle = event_channel_idle && !event_any_pending && !fade_end_seen && fade_quiet[4];

  always_comb begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      event_busy[c] = (event_pending[c] != 8'd0)
                   || (!event_channel_idle && event_carrier == 3'(c))
                   || (fade_end_seen && fade_end_carrier_seen == 3'(c));
    end
  end

  // The active-half bits are sampled when the event leaves, at least two
  // cycles after fade_end_valid, so the engine's flip is already in them.
  always_ff @(posedge clk) begin
    fade_end_seen <= fade_end_valid && !rst;
    fade_end_carrier_seen <= fade_end_carrier;
    fade_end_preset_seen <= fade_end_preset;

    if (rst) begin
      event_pending <= '0;
      if (reset_settled) begin
        event_toggle <= 1'b0;
      end
    end else if (mgmt_down) begin
      event_pending <= '0;
    end else begin
      if (event_channel_idle && event_any_pending) begin
        for (int c = 0; c < NUM_CARRIERS; c++) begin
          if (event_next_carrier == 3'(c)) begin
            event_pending[c] <= 8'd0;
          end
        end
        event_toggle <= !event_toggle;
      end

      if (fade_end_seen) begin
        for (int c = 0; c < NUM_CARRIERS; c++) begin
          if (fade_end_carrier_seen == 3'(c)) begin
            event_pending[c][fade_end_preset_seen] <= 1'b1;
          end
        end
      end
    end
  end

  // EVENT FIELDS
  assign event_load = (rst && reset_settled)
                   || (!rst && !mgmt_down && event_channel_idle && event_any_pending);

  lateen_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_load),
    .test_enable (test_se),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (rst) begin
      event_carrier <= '0;
      event_presets <= '0;
      event_active_half <= '0;
    end else begin
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        if (event_next_carrier == 3'(c)) begin
          event_presets <= event_pending[c];
          event_active_half <= active_half[c];
        end
      end
      event_carrier <= event_next_carrier;
    end
  end

  // REQUEST DECODE
  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    WAIT_ENGINE,
    WAIT_PMAP,
    FINISH
  } state_t;

  state_t      state;
  logic        served_level;
  logic        abandon;
  logic [2:0]  op;
  logic [9:0]  address;
  logic [31:0] data;
  logic [1:0]  result_status;
  logic [31:0] result_data;

  logic [2:0]  carrier;
  logic [3:0]  offset;
  logic        carrier_block;
  logic        scan_block;
  logic        carrier_fading;
  logic        carrier_event_busy;
  logic [2:0]  carrier_preset;
  logic        control_refused;
  logic [31:0] read_word;

  assign carrier = address[6:4];
  assign offset = address[3:0];
  assign carrier_block = (address[9:7] == 3'b010);
  assign scan_block = (address[9:8] == 2'b10);

  always_comb begin
    carrier_fading = 1'b0;
    carrier_event_busy = 1'b0;
    carrier_preset = '0;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (carrier == 3'(c)) begin
        carrier_fading = fading[c];
        carrier_event_busy = event_busy[c];
        carrier_preset = preset[c];
      end
    end
  end

  assign control_refused = carrier_fading && data[6:4] != carrier_preset;

  // READ MUX
  always_comb begin
    read_word = '0;
    if (carrier_block) begin
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        if (carrier == 3'(c)) begin
          case (offset)
            4'd0: read_word = {19'd0, track_shift[c], 1'b0, preset[c], 2'd0, track_enable[c], carrier_enable[c]};
            4'd1: read_word = fcw[c];
            4'd2: read_word = {fade_limit[c], step_limit[c]};
            4'd3: read_word = {24'd0, active_half[c]};
            4'd4: read_word = track_corr[c];
            4'd5: read_word = {15'd0, fade_alpha[c], 4'd0, fade_preset[c], fading[c]};
            default: read_word = '0;
          endcase
        end
      end
    end else if (scan_block) begin
      case (offset)
        4'd0: read_word = {25'd0, dwell, 3'd0, scan_enable};
        4'd1: read_word = threshold;
        4'd2: read_word = {7'd0, active_count, sweep_count};
        default: read_word = offset[3] ? active_map[32 * offset[2:0] +: 32] : 32'd0;
      endcase
    end
  end

  // LOAD ENABLES
  logic execute;
  logic carrier_write;
  logic request_load;
  logic result_load;
  logic answer_load;
  logic control_load;
  logic fcw_load;
  logic limit_load;
  logic threshold_load;
  logic value_load;
  logic pmap_address_load;

  assign execute = (state == EXECUTE);
  assign carrier_write = execute && op == OP_WRITE && carrier_block;
  assign request_load = !rst && state == IDLE && !mgmt_down && request_level != ack_toggle;
  assign result_load = !rst && (execute || (state == WAIT_PMAP && pmap_read_done));
  assign answer_load = (rst && (request_level != ack_toggle || reset_settled))
                    || (!rst && state == FINISH && !abandon && !mgmt_down && event_idle);
  assign control_load = carrier_write && offset == 4'd0 && !control_refused;
  assign fcw_load = carrier_write && offset == 4'd1;

  // The write of a frequency word clears its carrier's correction at the edge that loads the word,
  // so the first arrival stepped with the new word is stepped with a correction of zero.
  always_comb begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      fcw_write[c] = fcw_load && carrier == 3'(c);
    end
  end
  assign limit_load = carrier_write && offset == 4'd2;
  assign threshold_load = execute && op == OP_WRITE && scan_block && offset == 4'd1;
  assign value_load = execute && (op == OP_LOAD || op == OP_LOAD_BOTH);
  assign pmap_address_load = execute && op == OP_PMAP_READ;

  // REQUEST EXECUTION
  always_ff @(posedge clk) begin
    cmd_valid <= 1'b0;
    pmap_read_request <= 1'b0;

    if (rst) begin
      state <= IDLE;
      abandon <= 1'b0;
      scan_enable <= 1'b0;
      dwell <= '0;
      cmd_op <= '0;
      cmd_carrier <= '0;
      cmd_preset <= '0;
      cmd_length <= '0;
      cmd_active <= '0;
      ack_toggle <= request_level;
    end else begin
      // The management side withdraws its open request during its own
      // reset. Follow its level and answer nothing until it is back.
      if (mgmt_down) begin
        ack_toggle <= request_level;
        if (state != IDLE) begin
          abandon <= 1'b1;
        end
      end

      case (state)
        IDLE: begin
          abandon <= 1'b0;
          if (!mgmt_down && request_level != ack_toggle) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          result_status <= STATUS_OK;
          state <= FINISH;
          case (op)
            OP_WRITE: begin
              if (carrier_block) begin
                if (offset == 4'd0 && control_refused) begin
                  result_status <= STATUS_REFUSED;
                end

                // Refused while a fade end of this carrier is on its way,
                // because that event would overwrite the new bits in the
                // master copy.
                if (offset == 4'd3) begin
                  if (carrier_fading || carrier_event_busy) begin
                    result_status <= STATUS_REFUSED;
                  end else begin
                    cmd_valid <= 1'b1;
                    cmd_op <= ENGINE_SET_ACTIVE;
                    cmd_carrier <= carrier;
                    cmd_active <= data[7:0];
                    state <= WAIT_ENGINE;
                  end
                end
              end else if (scan_block) begin
                if (offset == 4'd0) begin
                  scan_enable <= data[0];
                  dwell <= data[6:4];
                end
              end
            end

            OP_LOAD, OP_LOAD_BOTH: begin
              cmd_valid <= 1'b1;
              cmd_op <= (op == OP_LOAD_BOTH) ? ENGINE_LOAD_BOTH : ENGINE_LOAD;
              cmd_carrier <= data[26:24];
              cmd_preset <= data[23:21];
              state <= WAIT_ENGINE;
            end

            OP_CROSSFADE: begin
              cmd_valid <= 1'b1;
              cmd_op <= ENGINE_CROSSFADE;
              cmd_carrier <= data[26:24];
              cmd_preset <= data[23:21];
              cmd_length <= data[3:0];
              state <= WAIT_ENGINE;
            end

            OP_PMAP_READ: begin
              pmap_read_request <= 1'b1;
              state <= WAIT_PMAP;
            end

            default: ;
          endcase
        end

        WAIT_ENGINE: begin
          if (cmd_done) begin
            result_status <= cmd_refused ? STATUS_REFUSED : STATUS_OK;
            state <= FINISH;
          end
        end

        WAIT_PMAP: begin
          if (pmap_read_done) begin
            state <= FINISH;
          end
        end

        // The answer waits until every earlier fade end has reached the
        // management side. A later request then finds the flipped bits in
        // the master copy.
        FINISH: begin
          if (abandon || mgmt_down) begin
            state <= IDLE;
          end else if (event_idle) begin
            ack_toggle <= served_level;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // REQUEST CAPTURE
  logic request_clk;

  lateen_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (test_se),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    served_level <= request_level;
    op <= req_op;
    address <= req_address;
    data <= req_data;
  end

  // RESULT AND ANSWER
  logic result_clk;
  logic answer_clk;

  lateen_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (test_se),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (state == EXECUTE) begin
      result_data <= '0;
    end else begin
      result_data <= pmap_read_data;
    end
  end

  // A read word is taken as the answer leaves, after every fade end that the answer waited for. A
  // crossfade's answer sets data bit 0 when the fade it started has already ended, since that end has
  // then been delivered to the master copy ahead of the answer.
  logic own_fade_over;

  always_comb begin
    own_fade_over = 1'b0;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (cmd_carrier == 3'(c)) begin
        own_fade_over = (op == OP_CROSSFADE) && !fading_seen[c];
      end
    end
  end

  // A request still open when the reset came is answered IN_RESET.
  lateen_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_load),
    .test_enable (test_se),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (rst) begin
      ack_status <= STATUS_IN_RESET;
      ack_data <= '0;
    end else begin
      ack_status <= result_status;
      ack_data <= (op == OP_READ) ? read_word : {result_data[31:1], result_data[0] | own_fade_over};
    end
  end

  // CARRIER REGISTERS
  // One gate serves every carrier of a register, and D keeps the carrier select. A gate per carrier
  // would need a block per carrier, each driving a slice of one output port.
  logic control_clk;
  logic fcw_clk;
  logic limit_clk;

  lateen_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_load || rst),
    .test_enable (test_se),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      carrier_enable <= '0;
      track_enable <= '0;
      preset <= '0;
      track_shift <= '0;
    end else begin
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        if (carrier == 3'(c)) begin
          carrier_enable[c] <= data[0];
          track_enable[c] <= data[1];
          preset[c] <= data[6:4];
          track_shift[c] <= data[12:8];
        end
      end
    end
  end

  lateen_clock_gate u_fcw_gate (
    .clk         (clk),
    .enable      (fcw_load || rst),
    .test_enable (test_se),
    .gated_clk   (fcw_clk)
  );

  always_ff @(posedge fcw_clk) begin
    if (rst) begin
      fcw <= '0;
    end else begin
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        if (carrier == 3'(c)) begin
          fcw[c] <= data;
        end
      end
    end
  end

  lateen_clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (limit_load || rst),
    .test_enable (test_se),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    if (rst) begin
      step_limit <= '0;
      fade_limit <= '0;
    end else begin
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        if (carrier == 3'(c)) begin
          step_limit[c] <= data[15:0];
          fade_limit[c] <= data[31:16];
        end
      end
    end
  end

  // SCANNER AND ENGINE FIELDS
  logic threshold_clk;
  logic value_clk;
  logic pmap_address_clk;

  lateen_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (threshold_load || rst),
    .test_enable (test_se),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (rst) begin
      threshold <= '0;
    end else begin
      threshold <= data;
    end
  end

  lateen_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (value_load || rst),
    .test_enable (test_se),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    if (rst) begin
      cmd_index <= '0;
      cmd_value <= '0;
    end else begin
      cmd_index <= data[20:16];
      cmd_value <= data[15:0];
    end
  end

  lateen_clock_gate u_pmap_address_gate (
    .clk         (clk),
    .enable      (pmap_address_load || rst),
    .test_enable (test_se),
    .gated_clk   (pmap_address_clk)
  );

  always_ff @(posedge pmap_address_clk) begin
    if (rst) begin
      pmap_read_address <= '0;
    end else begin
      pmap_read_address <= data[7:0];
    end
  end

endmodule
