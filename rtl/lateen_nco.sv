// Carrier NCO: 32-bit phase accumulator stepped once per arrival.
module lateen_nco (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,    // arrival_valid
  input  logic [31:0] fcw,
  input  logic [31:0] corr,
  output logic [9:0]  theta,      // phase[31:22] of the arrival in progress
  input  logic        test_se
);

  logic [31:0] phase;
  logic        phase_clk;

  lateen_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (test_se),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + fcw + corr;
    end
  end

  assign theta = phase[31:22];

endmodule
