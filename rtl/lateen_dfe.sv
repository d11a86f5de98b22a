// Band-selective filter core: converter in and out, carrier paths, filter engine, scanner and management.
`ifndef LATEEN_METAL_REV
`define LATEEN_METAL_REV 3
`endif

module lateen_dfe #(
  parameter int NUM_CARRIERS = 3,
  parameter int METAL_REV = `LATEEN_METAL_REV  // ID[15:8], the die revision over base-layer and metal changes
) (
  input  logic        dsp_clk,
  input  logic        conv_clk,
  input  logic        mgmt_clk,
  input  logic        scan_clk,
  input  logic        dsp_rst_n,
  input  logic        conv_rst_n,
  input  logic        mgmt_rst_n,
  input  logic        test_mode,
  input  logic        test_se,
  input  logic        test_trigger,
  input  logic [7:0]  test_si,
  output logic [7:0]  test_so,
  input  logic [15:0] conv_in_i,
  input  logic [15:0] conv_in_q,
  output logic [15:0] conv_out_i,
  output logic [15:0] conv_out_q,
  input  logic [31:0] mgmt_in_tdata,
  input  logic        mgmt_in_tvalid,
  input  logic        mgmt_in_tlast,
  output logic        mgmt_in_tready,
  output logic [31:0] mgmt_out_tdata,
  output logic        mgmt_out_tvalid,
  output logic        mgmt_out_tlast,
  input  logic        mgmt_out_tready
);

  // CLOCK CONTROLLERS
  logic dsp_clock;
  logic conv_clock;
  logic mgmt_clock;

  lateen_clock_controller #(
    .TRIGGER_STAGES (3)
  ) u_ctrl_dsp (
    .func_clk     (dsp_clk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .test_se      (test_se),
    .test_trigger (test_trigger),
    .clk_out      (dsp_clock)
  );

  lateen_clock_controller #(
    .TRIGGER_STAGES (2)
  ) u_ctrl_conv (
    .func_clk     (conv_clk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .test_se      (test_se),
    .test_trigger (test_trigger),
    .clk_out      (conv_clock)
  );

  lateen_clock_controller #(
    .TRIGGER_STAGES (2)
  ) u_ctrl_mgmt (
    .func_clk     (mgmt_clk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .test_se      (test_se),
    .test_trigger (test_trigger),
    .clk_out      (mgmt_clock)
  );

  // RESETS
  logic dsp_rst_n_sync;
  logic conv_rst_n_sync;
  logic mgmt_rst_n_sync;

  lateen_reset_sync #(
    .STAGES (3)
  ) u_rst_dsp (
    .clk        (dsp_clock),
    .rst_n_pin  (dsp_rst_n),
    .rst_n_sync (dsp_rst_n_sync)
  );

  lateen_reset_sync #(
    .STAGES (2)
  ) u_rst_conv (
    .clk        (conv_clock),
    .rst_n_pin  (conv_rst_n),
    .rst_n_sync (conv_rst_n_sync)
  );

  lateen_reset_sync #(
    .STAGES (2)
  ) u_rst_mgmt (
    .clk        (mgmt_clock),
    .rst_n_pin  (mgmt_rst_n),
    .rst_n_sync (mgmt_rst_n_sync)
  );

  // One register per unit keeps the reset fan-out local.
  logic                    dsp_rst_arrival;
  logic [NUM_CARRIERS-1:0] dsp_rst_carrier;
  logic                    dsp_rst_sum;
  logic                    dsp_rst_engine;
  logic                    dsp_rst_scanner;
  logic                    dsp_rst_regs;
  logic                    dsp_rst_fifo;
  logic                    conv_rst_rx;
  logic                    conv_rst_tx;
  logic                    conv_rst_fifo;
  logic                    mgmt_rst;

  always_ff @(posedge dsp_clock) begin
    dsp_rst_arrival <= ~dsp_rst_n_sync;
    dsp_rst_carrier <= {NUM_CARRIERS{~dsp_rst_n_sync}};
    dsp_rst_sum     <= ~dsp_rst_n_sync;
    dsp_rst_engine  <= ~dsp_rst_n_sync;
    dsp_rst_scanner <= ~dsp_rst_n_sync;
    dsp_rst_regs    <= ~dsp_rst_n_sync;
    dsp_rst_fifo    <= ~dsp_rst_n_sync;
  end

  always_ff @(posedge conv_clock) begin
    conv_rst_rx   <= ~conv_rst_n_sync;
    conv_rst_tx   <= ~conv_rst_n_sync;
    conv_rst_fifo <= ~conv_rst_n_sync;
  end

  always_ff @(posedge mgmt_clock) begin
    mgmt_rst <= ~mgmt_rst_n_sync;
  end

  // RX FRONT AND RX FIFO
  logic        rx_valid;
  logic [35:0] rx_word;
  logic        rx_full;
  logic        rx_overflow_toggle;
  logic        rx_fifo_empty;
  logic [35:0] rx_fifo_data;
  logic        rx_fifo_pop;
  logic [3:0]  rx_fifo_level;

  lateen_rx_front u_rx_front (
    .clk       (conv_clock),
    .rst       (conv_rst_rx),
    .in_i      (conv_in_i),
    .in_q      (conv_in_q),
    .out_valid (rx_valid),
    .out_word  (rx_word),
    .test_se   (test_se)
  );

  lateen_async_fifo #(
    .WIDTH         (36),
    .DEPTH         (8),
    .WRITE_STAGES  (2),
    .READ_STAGES   (3),
    .WORD_GATES    (1'b1)
  ) u_rx_fifo (
    .wr_clk  (conv_clock),
    .wr_rst  (conv_rst_fifo),
    .wr_en   (rx_valid),
    .wr_data (rx_word),
    .wr_full (rx_full),
    .rd_clk  (dsp_clock),
    .rd_rst  (dsp_rst_fifo),
    .rd_en   (rx_fifo_pop),
    .rd_data (rx_fifo_data),
    .rd_empty(rx_fifo_empty),
    .rd_level(rx_fifo_level),
    .rd_restart(),
    .test_se (test_se)
  );

  lateen_toggle_event u_rx_overflow (
    .clk         (conv_clock),
    .rst         (conv_rst_rx),
    .event_pulse (rx_valid & rx_full),
    .toggle      (rx_overflow_toggle)
  );

  // ARRIVALS
  logic        engine_ready;
  logic        arrival_valid;
  logic [1:0]  arrival_phase;
  logic [17:0] arrival_i;
  logic [17:0] arrival_q;

  lateen_arrival u_arrival (
    .clk           (dsp_clock),
    .rst           (dsp_rst_arrival),
    .engine_ready  (engine_ready),
    .fifo_empty    (rx_fifo_empty),
    .fifo_data     (rx_fifo_data),
    .fifo_pop      (rx_fifo_pop),
    .arrival_valid (arrival_valid),
    .arrival_phase (arrival_phase),
    .arrival_i     (arrival_i),
    .arrival_q     (arrival_q),
    .test_se       (test_se)
  );

  // CARRIER PATHS
  logic [NUM_CARRIERS-1:0]        carrier_enable;
  logic [NUM_CARRIERS-1:0]        track_enable;
  logic [NUM_CARRIERS-1:0][4:0]   track_shift;
  logic [NUM_CARRIERS-1:0][31:0]  fcw;
  logic [NUM_CARRIERS-1:0]        fcw_write;
  logic [NUM_CARRIERS-1:0][15:0]  step_limit;
  logic [NUM_CARRIERS-1:0][15:0]  fade_limit;
  logic [NUM_CARRIERS-1:0][2:0]   preset;
  logic [NUM_CARRIERS-1:0][31:0]  track_corr;
  logic [NUM_CARRIERS-1:0]        fading;
  logic [NUM_CARRIERS-1:0][2:0]   fade_preset;
  logic [NUM_CARRIERS-1:0][8:0]   fade_alpha;
  logic [NUM_CARRIERS-1:0][7:0]   active_half;
  logic [NUM_CARRIERS-1:0]        dec_valid;
  logic [NUM_CARRIERS-1:0][17:0]  dec_i;
  logic [NUM_CARRIERS-1:0][17:0]  dec_q;
  logic                           filt_valid;
  logic [NUM_CARRIERS-1:0][17:0]  filt_i;
  logic [NUM_CARRIERS-1:0][17:0]  filt_q;
  logic [NUM_CARRIERS-1:0]        remix_valid;
  logic [NUM_CARRIERS-1:0][17:0]  remix_i;
  logic [NUM_CARRIERS-1:0][17:0]  remix_q;

  for (genvar carrier = 0; carrier < NUM_CARRIERS; carrier++) begin : g_carrier
    lateen_carrier_path #(
      .CARRIER (carrier)
    ) u_path (
      .clk           (dsp_clock),
      .rst           (dsp_rst_carrier[carrier]),
      .arrival_valid (arrival_valid),
      .arrival_phase (arrival_phase),
      .arrival_i     (arrival_i),
      .arrival_q     (arrival_q),
      .enable        (carrier_enable[carrier]),
      .track_enable  (track_enable[carrier]),
      .track_shift   (track_shift[carrier]),
      .fcw           (fcw[carrier]),
      .fcw_write     (fcw_write[carrier]),
      .step_limit    (step_limit[carrier]),
      .fade_limit    (fade_limit[carrier]),
      .fading        (fading[carrier]),
      .dec_valid     (dec_valid[carrier]),
      .dec_i         (dec_i[carrier]),
      .dec_q         (dec_q[carrier]),
      .filt_valid    (filt_valid),
      .filt_i        (filt_i[carrier]),
      .filt_q        (filt_q[carrier]),
      .remix_valid   (remix_valid[carrier]),
      .remix_i       (remix_i[carrier]),
      .remix_q       (remix_q[carrier]),
      .track_corr    (track_corr[carrier]),
      .test_se       (test_se)
    );
  end

  // FILTER ENGINE
  logic       cmd_valid;
  logic [1:0] cmd_op;
  logic [2:0] cmd_carrier;
  logic [2:0] cmd_preset;
  logic [4:0] cmd_index;
  logic [15:0] cmd_value;
  logic [3:0] cmd_length;
  logic [7:0] cmd_active;
  logic       cmd_done;
  logic       cmd_refused;
  logic       fade_end_valid;
  logic [2:0] fade_end_carrier;
  logic [2:0] fade_end_preset;

  lateen_engine #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_engine (
    .clk              (dsp_clock),
    .rst              (dsp_rst_engine),
    .ready            (engine_ready),
    .frame_strobe     (dec_valid[0]),
    .dec_i            (dec_i),
    .dec_q            (dec_q),
    .filt_valid       (filt_valid),
    .filt_i           (filt_i),
    .filt_q           (filt_q),
    .preset           (preset),
    .fading           (fading),
    .fade_preset      (fade_preset),
    .fade_alpha       (fade_alpha),
    .active_half      (active_half),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_carrier      (cmd_carrier),
    .cmd_preset       (cmd_preset),
    .cmd_index        (cmd_index),
    .cmd_value        (cmd_value),
    .cmd_length       (cmd_length),
    .cmd_active       (cmd_active),
    .cmd_done         (cmd_done),
    .cmd_refused      (cmd_refused),
    .fade_end_valid   (fade_end_valid),
    .fade_end_carrier (fade_end_carrier),
    .fade_end_preset  (fade_end_preset),
    .test_se          (test_se)
  );

  // CARRIER SUM AND TX FIFO
  logic        sum_valid;
  logic [35:0] sum_word;
  logic        tx_fifo_empty;
  logic [35:0] tx_fifo_data;
  logic        tx_fifo_pop;
  logic [4:0]  tx_fifo_level;
  logic        tx_full;
  logic        tx_underflow_toggle;
  logic        tx_fifo_restart;

  lateen_carrier_sum #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_sum (
    .clk         (dsp_clock),
    .rst         (dsp_rst_sum),
    .enable      (carrier_enable),
    .remix_valid (remix_valid[0]),
    .remix_i     (remix_i),
    .remix_q     (remix_q),
    .sum_valid   (sum_valid),
    .sum_word    (sum_word),
    .test_se     (test_se)
  );

  lateen_async_fifo #(
    .WIDTH        (36),
    .DEPTH        (16),
    .WRITE_STAGES (3),
    .READ_STAGES  (2),
    .WORD_GATES   (1'b1)
  ) u_tx_fifo (
    .wr_clk   (dsp_clock),
    .wr_rst   (dsp_rst_fifo),
    .wr_en    (sum_valid),
    .wr_data  (sum_word),
    .wr_full  (tx_full),
    .rd_clk   (conv_clock),
    .rd_rst   (conv_rst_fifo),
    .rd_en    (tx_fifo_pop),
    .rd_data  (tx_fifo_data),
    .rd_empty (tx_fifo_empty),
    .rd_level (tx_fifo_level),
    .rd_restart (tx_fifo_restart),
    .test_se    (test_se)
  );

  // TX BACK
  // A restarted FIFO refills to half before reads resume, as after a conv reset.
  lateen_tx_back u_tx_back (
    .clk              (conv_clock),
    .rst              (conv_rst_tx),
    .restart          (tx_fifo_restart),
    .fifo_empty       (tx_fifo_empty),
    .fifo_data        (tx_fifo_data),
    .fifo_level       (tx_fifo_level),
    .fifo_pop         (tx_fifo_pop),
    .underflow_toggle (tx_underflow_toggle),
    .out_i            (conv_out_i),
    .out_q            (conv_out_q),
    .test_se          (test_se)
  );

  // BAND SCANNER
  logic         scan_enable;
  logic [2:0]   dwell;
  logic [31:0]  threshold;
  logic [15:0]  sweep_count;
  logic [8:0]   active_count;
  logic [255:0] active_map;
  logic         pmap_read_request;
  logic [7:0]   pmap_read_address;
  logic         pmap_read_done;
  logic [31:0]  pmap_read_data;

  lateen_band_scanner u_scanner (
    .clk               (dsp_clock),
    .rst               (dsp_rst_scanner),
    .arrival_valid     (arrival_valid),
    .arrival_i         (arrival_i),
    .arrival_q         (arrival_q),
    .enable            (scan_enable),
    .dwell             (dwell),
    .threshold         (threshold),
    .sweep_count       (sweep_count),
    .active_count      (active_count),
    .active_map        (active_map),
    .pmap_read_request (pmap_read_request),
    .pmap_read_address (pmap_read_address),
    .pmap_read_done    (pmap_read_done),
    .pmap_read_data    (pmap_read_data),
    .test_se           (test_se)
  );

  // MANAGEMENT CROSSING
  logic        req_toggle;
  logic        req_reset;
  logic [2:0]  req_op;
  logic [9:0]  req_address;
  logic [31:0] req_data;
  logic        ack_toggle;
  logic        ack_reset;
  logic [1:0]  ack_status;
  logic [31:0] ack_data;
  logic        event_toggle;
  logic [2:0]  event_carrier;
  logic [7:0]  event_presets;
  logic [7:0]  event_active_half;
  logic        event_ack_toggle;

  lateen_dsp_regs #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_dsp_regs (
    .clk               (dsp_clock),
    .rst               (dsp_rst_regs),
    .req_toggle        (req_toggle),
    .req_reset         (req_reset),
    .req_op            (req_op),
    .req_address       (req_address),
    .req_data          (req_data),
    .ack_toggle        (ack_toggle),
    .ack_reset         (ack_reset),
    .ack_status        (ack_status),
    .ack_data          (ack_data),
    .event_toggle      (event_toggle),
    .event_carrier     (event_carrier),
    .event_presets     (event_presets),
    .event_active_half (event_active_half),
    .event_ack_toggle  (event_ack_toggle),
    .carrier_enable    (carrier_enable),
    .track_enable      (track_enable),
    .track_shift       (track_shift),
    .fcw               (fcw),
    .fcw_write         (fcw_write),
    .step_limit        (step_limit),
    .fade_limit        (fade_limit),
    .preset            (preset),
    .track_corr        (track_corr),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_carrier       (cmd_carrier),
    .cmd_preset        (cmd_preset),
    .cmd_index         (cmd_index),
    .cmd_value         (cmd_value),
    .cmd_length        (cmd_length),
    .cmd_active        (cmd_active),
    .cmd_done          (cmd_done),
    .cmd_refused       (cmd_refused),
    .fade_end_valid    (fade_end_valid),
    .fade_end_carrier  (fade_end_carrier),
    .fade_end_preset   (fade_end_preset),
    .fading            (fading),
    .fade_preset       (fade_preset),
    .fade_alpha        (fade_alpha),
    .active_half       (active_half),
    .scan_enable       (scan_enable),
    .dwell             (dwell),
    .threshold         (threshold),
    .sweep_count       (sweep_count),
    .active_count      (active_count),
    .active_map        (active_map),
    .pmap_read_request (pmap_read_request),
    .pmap_read_address (pmap_read_address),
    .pmap_read_done    (pmap_read_done),
    .pmap_read_data    (pmap_read_data),
    .test_se           (test_se)
  );

  // MANAGEMENT UNIT
  logic mgmt_ready;

  lateen_mgmt #(
    .NUM_CARRIERS (NUM_CARRIERS),
    .METAL_REV    (METAL_REV)
  ) u_mgmt (
    .clk                 (mgmt_clock),
    .rst                 (mgmt_rst),
    .rst_sync_n          (mgmt_rst_n_sync),
    .in_tdata            (mgmt_in_tdata),
    .in_tvalid           (mgmt_in_tvalid),
    .in_tlast            (mgmt_in_tlast),
    .in_tready           (mgmt_ready),
    .out_tdata           (mgmt_out_tdata),
    .out_tvalid          (mgmt_out_tvalid),
    .out_tlast           (mgmt_out_tlast),
    .out_tready          (mgmt_out_tready),
    .dsp_in_reset        (~dsp_rst_n_sync),
    .conv_in_reset       (~conv_rst_n_sync),
    .tx_underflow_toggle (tx_underflow_toggle),
    .rx_overflow_toggle  (rx_overflow_toggle),
    .req_toggle          (req_toggle),
    .req_reset           (req_reset),
    .req_op              (req_op),
    .req_address         (req_address),
    .req_data            (req_data),
    .ack_toggle          (ack_toggle),
    .ack_reset           (ack_reset),
    .ack_status          (ack_status),
    .ack_data            (ack_data),
    .event_toggle        (event_toggle),
    .event_carrier       (event_carrier),
    .event_presets       (event_presets),
    .event_active_half   (event_active_half),
    .event_ack_toggle    (event_ack_toggle),
    .test_se             (test_se)
  );

  // The synchronizer's output falls with the pin, so no beat is taken once the reset is asserted.
  assign mgmt_in_tready = mgmt_ready & mgmt_rst_n_sync;

  // SCAN PORTS
  // The chains are stitched after placement, which rewires these outputs.
  assign test_so = 8'h00;

endmodule
