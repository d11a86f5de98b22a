// Four-carrier derivative: the band filter core with one carrier path and engine lane more.
module lateen_dfe4 (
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

  lateen_dfe #(
    .NUM_CARRIERS (4)
  ) u_dfe (
    .dsp_clk         (dsp_clk),
    .conv_clk        (conv_clk),
    .mgmt_clk        (mgmt_clk),
    .scan_clk        (scan_clk),
    .dsp_rst_n       (dsp_rst_n),
    .conv_rst_n      (conv_rst_n),
    .mgmt_rst_n      (mgmt_rst_n),
    .test_mode       (test_mode),
    .test_se         (test_se),
    .test_trigger    (test_trigger),
    .test_si         (test_si),
    .test_so         (test_so),
    .conv_in_i       (conv_in_i),
    .conv_in_q       (conv_in_q),
    .conv_out_i      (conv_out_i),
    .conv_out_q      (conv_out_q),
    .mgmt_in_tdata   (mgmt_in_tdata),
    .mgmt_in_tvalid  (mgmt_in_tvalid),
    .mgmt_in_tlast   (mgmt_in_tlast),
    .mgmt_in_tready  (mgmt_in_tready),
    .mgmt_out_tdata  (mgmt_out_tdata),
    .mgmt_out_tvalid (mgmt_out_tvalid),
    .mgmt_out_tlast  (mgmt_out_tlast),
    .mgmt_out_tready (mgmt_out_tready)
  );

endmodule
