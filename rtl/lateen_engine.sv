// Channel filter engine: lock-step lanes over shared delay lines and per-carrier coefficient memories.
module lateen_engine #(
  parameter int NUM_CARRIERS = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  output logic                          ready,

  input  logic                          frame_strobe,
  input  logic [NUM_CARRIERS-1:0][17:0] dec_i,
  input  logic [NUM_CARRIERS-1:0][17:0] dec_q,
  output logic                          filt_valid,
  output logic [NUM_CARRIERS-1:0][17:0] filt_i,
  output logic [NUM_CARRIERS-1:0][17:0] filt_q,

  input  logic [NUM_CARRIERS-1:0][2:0]  preset,
  output logic [NUM_CARRIERS-1:0]       fading,
  output logic [NUM_CARRIERS-1:0][2:0]  fade_preset,
  output logic [NUM_CARRIERS-1:0][8:0]  fade_alpha,
  output logic [NUM_CARRIERS-1:0][7:0]  active_half,

  input  logic                          cmd_valid,
  input  logic [1:0]                    cmd_op,
  input  logic [2:0]                    cmd_carrier,
  input  logic [2:0]                    cmd_preset,
  input  logic [4:0]                    cmd_index,
  input  logic [15:0]                   cmd_value,
  input  logic [3:0]                    cmd_length,
  input  logic [7:0]                    cmd_active,
  output logic                          cmd_done,
  output logic                          cmd_refused,

  output logic                          fade_end_valid,
  output logic [2:0]                    fade_end_carrier,
  output logic [2:0]                    fade_end_preset,

  input  logic                          test_se
);

  localparam int SAMPLE_BITS = 36 * NUM_CARRIERS;

  logic        frame_start;
  logic        coef_read;
  logic [4:0]  coef_index;
  logic        coef_frame_end;
  logic        line_chip_enable;
  logic        line_write_enable;
  logic [5:0]  line_address0;
  logic [5:0]  line_address1;
  logic        sample_load;
  logic        bypass;
  logic        accumulate_first;
  logic        round_load;
  logic        result_load;

  logic [SAMPLE_BITS-1:0] sample_word;
  logic [255:0]           line_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0]           line0_read_data;
  logic [255:0]           line1_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   sample_clk;

  logic [NUM_CARRIERS-1:0] port_cmd_valid;
  logic [NUM_CARRIERS-1:0] port_done;
  logic [NUM_CARRIERS-1:0] port_refused;
  logic [NUM_CARRIERS-1:0] port_fade_end;
  logic                    carrier_missing;
  logic                    missing_done;

  logic [NUM_CARRIERS-1:0]      end_pending;
  logic [NUM_CARRIERS-1:0][2:0] end_preset;
  logic [NUM_CARRIERS-1:0]      end_waiting;

  // SEQUENCER
  lateen_engine_sequencer u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .frame_strobe      (frame_strobe),
    .ready             (ready),
    .frame_start       (frame_start),
    .coef_read         (coef_read),
    .coef_index        (coef_index),
    .coef_frame_end    (coef_frame_end),
    .line_chip_enable  (line_chip_enable),
    .line_write_enable (line_write_enable),
    .line_address0     (line_address0),
    .line_address1     (line_address1),
    .sample_load       (sample_load),
    .bypass            (bypass),
    .accumulate_first  (accumulate_first),
    .round_load        (round_load),
    .result_load       (result_load),
    .filt_valid        (filt_valid)
  );

  // DELAY LINES
  // The sample register drives the write data pins directly and reads as zero during the clear.
  lateen_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_load | rst),
    .test_enable (test_se),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (rst) begin
      sample_word <= '0;
    end else begin
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        sample_word[36*c +: 36] <= {dec_i[c], dec_q[c]};
      end
    end
  end

  assign line_write_data = 256'(sample_word);

  lateen_sram_dline u_dline0 (
    .clk          (clk),
    .chip_enable  (line_chip_enable),
    .write_enable (line_write_enable),
    .address      (line_address0),
    .write_data   (line_write_data),
    .read_data    (line0_read_data)
  );

  lateen_sram_dline u_dline1 (
    .clk          (clk),
    .chip_enable  (line_chip_enable),
    .write_enable (line_write_enable),
    .address      (line_address1),
    .write_data   (line_write_data),
    .read_data    (line1_read_data)
  );

  // COMMAND ROUTING
  assign carrier_missing = cmd_valid & ({29'd0, cmd_carrier} >= NUM_CARRIERS);

  always_ff @(posedge clk) begin
    if (rst) begin
      missing_done <= 1'b0;
    end else begin
      missing_done <= carrier_missing;
    end
  end

  assign cmd_done    = missing_done | (|port_done);
  assign cmd_refused = missing_done | (|port_refused);

  // CARRIER LANES
  for (genvar c = 0; c < NUM_CARRIERS; c++) begin : g_coef
    logic        sram_chip_enable;
    logic        sram_write_enable;
    logic [7:0]  sram_address;
    logic [31:0] sram_write_data;
    logic [31:0] sram_read_data;
    logic [31:0] coef_word;
    logic        coef_select;
    logic [8:0]  coef_alpha;
    logic [15:0] coef;

    assign port_cmd_valid[c] = cmd_valid & (cmd_carrier == 3'(c));

    lateen_coef_port u_port (
      .clk               (clk),
      .rst               (rst),
      .frame_start       (frame_start),
      .coef_read         (coef_read),
      .coef_index        (coef_index),
      .coef_frame_end    (coef_frame_end),
      .preset            (preset[c]),
      .cmd_valid         (port_cmd_valid[c]),
      .cmd_op            (cmd_op),
      .cmd_preset        (cmd_preset),
      .cmd_index         (cmd_index),
      .cmd_value         (cmd_value),
      .cmd_length        (cmd_length),
      .cmd_active        (cmd_active),
      .cmd_done          (port_done[c]),
      .cmd_refused       (port_refused[c]),
      .fading            (fading[c]),
      .fade_preset       (fade_preset[c]),
      .fade_alpha        (fade_alpha[c]),
      .active_half       (active_half[c]),
      .fade_end          (port_fade_end[c]),
      .sram_chip_enable  (sram_chip_enable),
      .sram_write_enable (sram_write_enable),
      .sram_address      (sram_address),
      .sram_write_data   (sram_write_data),
      .sram_read_data    (sram_read_data),
      .coef_word         (coef_word),
      .coef_select       (coef_select),
      .coef_alpha        (coef_alpha),
      .test_se           (test_se)
    );

    lateen_sram_word u_coef (
      .clk          (clk),
      .chip_enable  (sram_chip_enable),
      .write_enable (sram_write_enable),
      .address      (sram_address),
      .write_data   (sram_write_data),
      .read_data    (sram_read_data)
    );

    lateen_coef_blend u_blend (
      .clk       (clk),
      .coef_word (coef_word),
      .select    (coef_select),
      .alpha     (coef_alpha),
      .coef      (coef)
    );

    lateen_engine_lane u_lane (
      .clk              (clk),
      .rst              (rst),
      .line0_data       (line0_read_data[36*c +: 36]),
      .line1_data       (line1_read_data[36*c +: 36]),
      .sample           (sample_word[36*c +: 36]),
      .bypass           (bypass),
      .coef             (coef),
      .accumulate_first (accumulate_first),
      .round_load       (round_load),
      .result_load      (result_load),
      .filt_i           (filt_i[c]),
      .filt_q           (filt_q[c]),
      .test_se          (test_se)
    );
  end

  // FADE END EVENTS
  // Fades on several carriers can end in the same frame. Each end is held with its
  // preset and reported one per cycle, lowest carrier first.
  always_comb begin
    end_waiting = end_pending;
    for (int c = NUM_CARRIERS - 1; c >= 0; c--) begin
      if (end_pending[c]) begin
        end_waiting = end_pending & ~(NUM_CARRIERS'(1) << c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_pending      <= '0;
      fade_end_valid   <= 1'b0;
      fade_end_carrier <= '0;
      fade_end_preset  <= '0;
    end else begin
      end_pending    <= end_waiting | port_fade_end;
      fade_end_valid <= |end_pending;
      for (int c = NUM_CARRIERS - 1; c >= 0; c--) begin
        if (end_pending[c]) begin
          fade_end_carrier <= 3'(c);
          fade_end_preset  <= end_preset[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (port_fade_end[c]) begin
        end_preset[c] <= fade_preset[c];
      end
    end
  end

endmodule
