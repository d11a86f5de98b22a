// Arrival pacing: pops the rx FIFO into one sample per arrival_valid pulse.
module lateen_arrival (
  input  logic               clk,
  input  logic               rst,
  input  logic               engine_ready,
  input  logic               fifo_empty,
  input  logic [35:0]        fifo_data,
  output logic               fifo_pop,
  output logic               arrival_valid,
  output logic [1:0]         arrival_phase,
  output logic signed [17:0] arrival_i,
  output logic signed [17:0] arrival_q,
  input  logic               test_se
);

  logic [3:0] since_pop;     // saturates at 15
  logic [1:0] next_phase;
  logic       spaced;
  logic       sample_clk;

  // PACING
  // Arrivals are kept at least 8 cycles apart, and a strobe at least 9 after the arrival before it,
  // so strobes are never closer than the engine's 33-cycle frame even when the FIFO is drained.
  assign spaced   = (next_phase == 2'd3) ? (since_pop >= 4'd9) : (since_pop >= 4'd8);
  assign fifo_pop = ~fifo_empty & engine_ready & spaced;

  always_ff @(posedge clk) begin
    if (rst) begin
      since_pop     <= 4'd15;
      next_phase    <= 2'd0;
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= fifo_pop;
      if (fifo_pop) begin
        since_pop  <= 4'd1;
        next_phase <= next_phase + 2'd1;
      end else if (since_pop != 4'd15) begin
        since_pop <= since_pop + 4'd1;
      end
    end
  end

  // SAMPLE
  lateen_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (fifo_pop | rst),
    .test_enable (test_se),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (rst) begin
      arrival_phase <= 2'd0;
      arrival_i     <= '0;
      arrival_q     <= '0;
    end else begin
      arrival_phase <= next_phase;
      arrival_i     <= fifo_data[35:18];
      arrival_q     <= fifo_data[17:0];
    end
  end

endmodule
