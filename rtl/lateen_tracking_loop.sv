// Carrier tracking: frequency correction from the phase drift between two filter outputs.
module lateen_tracking_loop (
  input  logic               clk,
  input  logic               rst,
  input  logic               frame_valid,    // strobe of frame n + 2, e[n] on frame_i/q
  input  logic signed [17:0] frame_i,
  input  logic signed [17:0] frame_q,
  input  logic               track_enable,
  input  logic [4:0]         track_shift,
  input  logic [15:0]        step_limit,
  input  logic [15:0]        fade_limit,
  input  logic               fading,
  input  logic               fcw_write,
  output logic [31:0]        corr,           // updated at the end of the sixth cycle after frame_valid
  input  logic               test_se
);

  logic signed [17:0] now_i;
  logic signed [17:0] now_q;
  logic signed [17:0] last_i;
  logic signed [17:0] last_q;
  logic [4:0]         shift;
  logic [16:0]        limit;
  logic [5:0]         stage;
  logic signed [17:0] factor_a;
  logic signed [17:0] factor_b;
  logic signed [26:0] product_high;
  logic signed [26:0] product_low;
  logic signed [35:0] product;
  logic signed [35:0] first;
  logic signed [36:0] error;
  logic signed [36:0] shifted;
  logic signed [31:0] step;
  logic               frame_clk;
  logic               corr_clk;

  // FRAME CAPTURE
  lateen_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_valid | rst),
    .test_enable (test_se),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (rst) begin
      now_i  <= '0;
      now_q  <= '0;
      last_i <= '0;
      last_q <= '0;
      shift  <= '0;
      limit  <= '0;
    end else begin
      now_i  <= frame_i;
      now_q  <= frame_q;
      last_i <= now_i;
      last_q <= now_q;
      shift  <= track_shift;
      limit  <= {1'b0, fading ? fade_limit : step_limit};
    end
  end

  // ERROR AND STEP
  // One multiplier serves both cross products, eq[n]*ei[n-1] first, as two 18 x 9 halves
  // summed in the next stage to keep the multiply inside one cycle.
  assign factor_a = stage[0] ? now_q : now_i;
  assign factor_b = stage[0] ? last_i : last_q;
  assign product  = (36'(product_high) <<< 9) + 36'(product_low);

  always_ff @(posedge clk) begin
    product_high <= factor_a * $signed(factor_b[17:9]);
    product_low  <= factor_a * $signed({1'b0, factor_b[8:0]});
    first   <= product;
    error   <= 37'(first) - 37'(product);
    shifted <= error >>> shift;
    if (shifted > 37'(signed'(limit))) begin
      step <= 32'(signed'(limit));
    end else if (shifted < -37'(signed'(limit))) begin
      step <= -32'(signed'(limit));
    end else begin
      step <= 32'(shifted);
    end
  end

  // CORRECTION
  // A write of the frequency word cancels an update still in the pipeline, so the new word starts clean.
  always_ff @(posedge clk) begin
    if (rst || fcw_write) begin
      stage <= '0;
    end else begin
      stage <= {stage[4:0], frame_valid & track_enable};
    end
  end

  lateen_clock_gate u_corr_gate (
    .clk         (clk),
    .enable      (stage[5] | fcw_write | rst),
    .test_enable (test_se),
    .gated_clk   (corr_clk)
  );

  always_ff @(posedge corr_clk) begin
    if (rst || fcw_write) begin
      corr <= '0;
    end else begin
      corr <= corr + step;
    end
  end

endmodule
