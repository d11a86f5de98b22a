// Capture pulses and the return to scan_clk of the three clock controllers in the routed netlist with its delays.
`timescale 1ps/1fs
module controller_timed_tb;

  // The dsp_clk period of the grade under test, given by make from the grade's constraints (813.80 or 904.22).
  localparam realtime DSP_PERIOD  = `DSP_PERIOD_PS;
  localparam realtime CONV_PERIOD = 2034.51;
  localparam realtime MGMT_PERIOD = 4000.0;
  localparam realtime SCAN_PERIOD = 10000.0;

  // PINS
  logic        dsp_clk = 1'b0;
  logic        conv_clk = 1'b0;
  logic        mgmt_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b1;
  logic        test_se = 1'b1;
  logic        test_trigger = 1'b0;
  logic [7:0]  test_so;
  logic [15:0] conv_out_i;
  logic [15:0] conv_out_q;
  logic        mgmt_in_tready;
  logic [31:0] mgmt_out_tdata;
  logic        mgmt_out_tvalid;
  logic        mgmt_out_tlast;
  logic        armed = 1'b0;

  // CLOCKS
  // Every input leaves X at time zero. The clocks start one scan period later, as a tester applies the
  // static controls before its clocks, so no edge meets a control that is still settling.
  initial begin
    #(SCAN_PERIOD);
    fork
      forever #(DSP_PERIOD / 2) dsp_clk = ~dsp_clk;
      forever #(CONV_PERIOD / 2) conv_clk = ~conv_clk;
      forever #(MGMT_PERIOD / 2) mgmt_clk = ~mgmt_clk;
      forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
    join
  end

  // CARRIERS selects the four-carrier block, whose flat names carry the prefix u_dfe.
`ifdef CARRIERS
  lateen_dfe4 dut (
`else
  lateen_dfe dut (
`endif
    .dsp_clk         (dsp_clk),
    .conv_clk        (conv_clk),
    .mgmt_clk        (mgmt_clk),
    .scan_clk        (scan_clk),
    .dsp_rst_n       (1'b1),
    .conv_rst_n      (1'b1),
    .mgmt_rst_n      (1'b1),
    .test_mode       (test_mode),
    .test_se         (test_se),
    .test_trigger    (test_trigger),
    .test_si         (8'h00),
    .test_so         (test_so),
    .conv_in_i       (16'h0000),
    .conv_in_q       (16'h0000),
    .conv_out_i      (conv_out_i),
    .conv_out_q      (conv_out_q),
    .mgmt_in_tdata   (32'h0000_0000),
    .mgmt_in_tvalid  (1'b0),
    .mgmt_in_tlast   (1'b0),
    .mgmt_in_tready  (mgmt_in_tready),
    .mgmt_out_tdata  (mgmt_out_tdata),
    .mgmt_out_tvalid (mgmt_out_tvalid),
    .mgmt_out_tlast  (mgmt_out_tlast),
    .mgmt_out_tready (1'b1)
  );

  // CONTROLLER OUTPUTS
  // Taken at the combiner's output pin, ahead of the clock tree.
`ifdef CARRIERS
  wire clk_out_a = dut.\u_dfe.u_ctrl_dsp.u_combine.u_or .Y;
  wire clk_out_b = dut.\u_dfe.u_ctrl_conv.u_combine.u_or .Y;
  wire clk_out_m = dut.\u_dfe.u_ctrl_mgmt.u_combine.u_or .Y;
`else
  wire clk_out_a = dut.\u_ctrl_dsp.u_combine.u_or .Y;
  wire clk_out_b = dut.\u_ctrl_conv.u_combine.u_or .Y;
  wire clk_out_m = dut.\u_ctrl_mgmt.u_combine.u_or .Y;
`endif

  controller_meter #(.NAME("A u_ctrl_dsp, dsp_clk"), .PERIOD(DSP_PERIOD), .SCAN_PERIOD(SCAN_PERIOD)) meter_a (
    .clk_out (clk_out_a), .func_clk (dsp_clk), .test_se (test_se), .armed (armed));
  controller_meter #(.NAME("B u_ctrl_conv, conv_clk"), .PERIOD(CONV_PERIOD), .SCAN_PERIOD(SCAN_PERIOD)) meter_b (
    .clk_out (clk_out_b), .func_clk (conv_clk), .test_se (test_se), .armed (armed));
  controller_meter #(.NAME("M u_ctrl_mgmt, mgmt_clk"), .PERIOD(MGMT_PERIOD), .SCAN_PERIOD(SCAN_PERIOD)) meter_m (
    .clk_out (clk_out_m), .func_clk (mgmt_clk), .test_se (test_se), .armed (armed));

  // SEQUENCE
  // test_mode is high from the start and test_se too, so the controllers' flops clear in shift before
  // anything is measured. Round 1 moves test_se in the low phase of scan_clk, round 2 in the high phase.
  string   corner = "unnamed";
  string   vcd_file;
  realtime round_start;
  realtime se_rise;
  int      errors;

  task automatic scan_phase(input int round);
    if (round == 1) begin
      @(negedge scan_clk);
    end else begin
      @(posedge scan_clk);
    end
    #(SCAN_PERIOD / 6);
  endtask

  initial begin
    void'($value$plusargs("corner=%s", corner));
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(1, controller_timed_tb);
    end

    repeat (4) @(posedge scan_clk);
    armed = 1'b1;
    $display("corner %s, periods dsp %.2f conv %.2f mgmt %.2f scan %.2f ps", corner, DSP_PERIOD, CONV_PERIOD,
             MGMT_PERIOD, SCAN_PERIOD);

    for (int round = 1; round <= 2; round++) begin
      round_start = $realtime;
      repeat (2) @(posedge scan_clk);

      // CAPTURE
      scan_phase(round);
      test_se = 1'b0;
      #(1.5 * SCAN_PERIOD);
      test_trigger = 1'b1;
      $display("round %0d: test_se falls at %.1f ns, test_trigger rises at %.1f ns", round,
               ($realtime - 1.5 * SCAN_PERIOD) / 1000.0, $realtime / 1000.0);
      #(4 * SCAN_PERIOD);
      test_trigger = 1'b0;
      #(2 * SCAN_PERIOD);

      // RETURN TO SHIFT
      scan_phase(round);
      test_se = 1'b1;
      se_rise = $realtime;
      $display("round %0d: test_se rises at %.1f ns", round, se_rise / 1000.0);
      repeat (4) @(posedge scan_clk);
      #(0.75 * SCAN_PERIOD);

      meter_a.report_round(round, round_start, $realtime, se_rise);
      meter_b.report_round(round, round_start, $realtime, se_rise);
      meter_m.report_round(round, round_start, $realtime, se_rise);
    end

    errors = meter_a.errors + meter_b.errors + meter_m.errors;
    if (errors == 0) begin
      $display("CONTROLLER TIMED PASS, corner %s, 3 controllers, 2 rounds", corner);
    end else begin
      $error("CONTROLLER TIMED FAIL, corner %s, %0d errors", corner, errors);
    end
    $finish;
  end

endmodule
