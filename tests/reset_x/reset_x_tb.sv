// Four-state check: after each reset no control output of the block is unknown.
`timescale 1ps/1ps
module reset_x_tb;

  // CLOCKS AND PINS
  logic        dsp_clk = 1'b0;
  logic        conv_clk = 1'b0;
  logic        mgmt_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        dsp_rst_n = 1'b0;
  logic        conv_rst_n = 1'b0;
  logic        mgmt_rst_n = 1'b0;
  logic [7:0]  test_so;
  logic [15:0] conv_out_i;
  logic [15:0] conv_out_q;
  logic        mgmt_in_tready;
  logic [31:0] mgmt_out_tdata;
  logic        mgmt_out_tvalid;
  logic        mgmt_out_tlast;
  int          errors = 0;
  int          checked = 0;

  always #452 dsp_clk = ~dsp_clk;
  always #1017 conv_clk = ~conv_clk;
  always #2000 mgmt_clk = ~mgmt_clk;

  // CARRIERS selects the four-carrier block.
`ifdef CARRIERS
  lateen_dfe4 dut (
`else
  lateen_dfe dut (
`endif
    .dsp_clk         (dsp_clk),
    .conv_clk        (conv_clk),
    .mgmt_clk        (mgmt_clk),
    .scan_clk        (scan_clk),
    .dsp_rst_n       (dsp_rst_n),
    .conv_rst_n      (conv_rst_n),
    .mgmt_rst_n      (mgmt_rst_n),
    .test_mode       (1'b0),
    .test_se         (1'b0),
    .test_trigger    (1'b0),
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

  // CONTROL OUTPUTS
  task automatic check_known(input string phase);
    checked = checked + 1;
    if ($isunknown({mgmt_in_tready, mgmt_out_tvalid, mgmt_out_tlast})) begin
      errors = errors + 1;
      if (errors < 10) begin
        $display("unknown control output %s at %0t: tready %b tvalid %b tlast %b",
                 phase, $time, mgmt_in_tready, mgmt_out_tvalid, mgmt_out_tlast);
      end
    end
  endtask

  task automatic watch(input string phase, input int cycles);
    repeat (cycles) begin
      @(negedge mgmt_clk);
      check_known(phase);
    end
  endtask

  initial begin
    // ALL RESETS, FROM UNKNOWN
    #100000;
    dsp_rst_n = 1'b1;
    conv_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    #200000;
    watch("after all resets", 200);

    // EACH RESET ALONE
    #1300 mgmt_rst_n = 1'b0;
    #64000 mgmt_rst_n = 1'b1;
    #20000;
    watch("after management reset", 200);
    #700 dsp_rst_n = 1'b0;
    #64000 dsp_rst_n = 1'b1;
    #20000;
    watch("after dsp reset", 200);
    #900 conv_rst_n = 1'b0;
    #64000 conv_rst_n = 1'b1;
    #20000;
    watch("after conv reset", 200);

    if (errors == 0) begin
      $display("RESET X PASS, %0d samples of the control outputs known", checked);
    end else begin
      $error("RESET X FAIL, %0d of %0d samples unknown", errors, checked);
    end
    $finish;
  end

endmodule
