// Converter input registers and the HB1 and HB2 decimators of the receive path.
module lateen_rx_front (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               out_valid,
  output logic        [35:0] out_word,
  input  logic               test_se
);

  // PORT REGISTERS
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;

  always_ff @(posedge clk) begin
    sample_i <= in_i;
    sample_q <= in_q;
  end

  // SAMPLE PHASE
  // The port registers carry no reset, so the filters start one cycle after
  // rst falls, on the first sample captured with rst low.
  logic       live;
  logic [1:0] phase;     // index of the sample in sample_i, modulo 4
  logic       primed_first;
  logic       primed;

  always_ff @(posedge clk) begin
    live <= !rst;
    if (!live) begin
      phase        <= 2'd0;
      primed_first <= 1'b0;
      primed       <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        primed_first <= 1'b1;
        primed       <= primed_first;
      end
    end
  end

  // CLOCK GATES
  // Each delay-line bank loads on its own phases. Every gate is also open
  // while live is low, so the banks still clear.
  logic       odd_clock;     // phases 1 and 3
  logic       even_clock;    // phases 0 and 2
  logic [3:0] phase_clock;   // one phase each

  lateen_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (!live || phase[0]),
    .test_enable (test_se),
    .gated_clk   (odd_clock)
  );

  lateen_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (!live || !phase[0]),
    .test_enable (test_se),
    .gated_clk   (even_clock)
  );

  for (genvar p = 0; p < 4; p++) begin : g_phase
    lateen_clock_gate u_gate (
      .clk         (clk),
      .enable      (!live || phase == 2'(p)),
      .test_enable (test_se),
      .gated_clk   (phase_clock[p])
    );
  end

  // HB1 DELAY LINES
  logic [5:0][15:0] odd_i;
  logic [5:0][15:0] odd_q;
  logic [2:0][15:0] even_i;
  logic [3:0][15:0] even_q;   // one deeper because Q is filtered a cycle after I

  always_ff @(posedge odd_clock) begin
    if (!live) begin
      odd_i <= '0;
      odd_q <= '0;
    end else begin
      odd_i <= {odd_i[4:0], sample_i};
      odd_q <= {odd_q[4:0], sample_q};
    end
  end

  always_ff @(posedge even_clock) begin
    if (!live) begin
      even_i <= '0;
      even_q <= '0;
    end else begin
      even_i <= {even_i[1:0], sample_i};
      even_q <= {even_q[2:0], sample_q};
    end
  end

  // HB1 OPERANDS, I ON EVEN PHASES AND Q ON ODD PHASES
  // The selected taps are registered, so each HB1 result comes one phase after its select.
  logic               hb1_turn_q;
  logic [2:0][15:0]   hb1_near;
  logic [2:0][15:0]   hb1_far;
  logic signed [15:0] hb1_center;
  logic signed [17:0] hb1_result;

  assign hb1_turn_q = phase[0];

  always_ff @(posedge clk) begin
    if (!live) begin
      hb1_near   <= '0;
      hb1_far    <= '0;
      hb1_center <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        hb1_near[k] <= hb1_turn_q ? odd_q[k] : odd_i[k];
        hb1_far[k]  <= hb1_turn_q ? odd_q[5-k] : odd_i[5-k];
      end
      hb1_center <= hb1_turn_q ? even_q[3] : even_i[2];
    end
  end

  lateen_halfband_sum #(
    .PAIRS     (3),
    .COEF      ('{6, -55, 305, 0, 0, 0}),
    .CENTER    (512),
    .IN_WIDTH  (16),
    .SUM_WIDTH (28),
    .SHIFT     (8),
    .OUT_WIDTH (18)
  ) u_hb1 (
    .near_taps  (hb1_near),
    .far_taps   (hb1_far),
    .center_tap (hb1_center),
    .result     (hb1_result)
  );

  // HB2 DELAY LINES
  // Phase 1 and 2 give odd-numbered y1 (I then Q), phase 3 and 0 even ones.
  logic [11:0][17:0] hb2_odd_i;
  logic [11:0][17:0] hb2_odd_q;
  logic [5:0][17:0]  hb2_even_i;
  logic [5:0][17:0]  hb2_even_q;

  always_ff @(posedge phase_clock[1]) begin
    if (!live) begin
      hb2_odd_i <= '0;
    end else begin
      hb2_odd_i <= {hb2_odd_i[10:0], hb1_result};
    end
  end

  always_ff @(posedge phase_clock[2]) begin
    if (!live) begin
      hb2_odd_q <= '0;
    end else begin
      hb2_odd_q <= {hb2_odd_q[10:0], hb1_result};
    end
  end

  always_ff @(posedge phase_clock[3]) begin
    if (!live) begin
      hb2_even_i <= '0;
    end else begin
      hb2_even_i <= {hb2_even_i[4:0], hb1_result};
    end
  end

  always_ff @(posedge phase_clock[0]) begin
    if (!live) begin
      hb2_even_q <= '0;
    end else begin
      hb2_even_q <= {hb2_even_q[4:0], hb1_result};
    end
  end

  // HB2 OPERANDS, I ON PHASE 2 AND Q ON PHASE 3
  // The selected taps are registered, so the I/Q select does not fan out into the adder tree.
  logic               hb2_turn_q;
  logic [5:0][17:0]   hb2_near_select;
  logic [5:0][17:0]   hb2_far_select;
  logic [5:0][17:0]   hb2_near;
  logic [5:0][17:0]   hb2_far;
  logic signed [17:0] hb2_center;
  logic signed [17:0] hb2_result;

  assign hb2_turn_q = phase == 2'd3;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      hb2_near_select[k] = hb2_turn_q ? hb2_odd_q[k] : hb2_odd_i[k];
      hb2_far_select[k]  = hb2_turn_q ? hb2_odd_q[11-k] : hb2_odd_i[11-k];
    end
  end

  always_ff @(posedge clk) begin
    if (!live) begin
      hb2_near   <= '0;
      hb2_far    <= '0;
      hb2_center <= '0;
    end else begin
      hb2_near   <= hb2_near_select;
      hb2_far    <= hb2_far_select;
      hb2_center <= hb2_turn_q ? hb2_even_q[5] : hb2_even_i[5];
    end
  end

  // HB2 PARTIAL SUMS
  // The tap sum is split in two registered halves, and the rounding follows a cycle later.
  logic signed [35:0] hb2_outer_sum;
  logic signed [35:0] hb2_inner_sum;
  logic signed [35:0] hb2_outer;
  logic signed [35:0] hb2_inner;

  lateen_tap_sum #(
    .PAIRS     (3),
    .COEF      ('{-28, 244, -868, 0, 0, 0}),
    .CENTER    (0),
    .IN_WIDTH  (18),
    .SUM_WIDTH (36)
  ) u_hb2_outer (
    .near_taps  (hb2_near[2:0]),
    .far_taps   (hb2_far[2:0]),
    .center_tap (18'sd0),
    .total      (hb2_outer_sum)
  );

  lateen_tap_sum #(
    .PAIRS     (3),
    .COEF      ('{2302, -5653, 20387, 0, 0, 0}),
    .CENTER    (32768),
    .IN_WIDTH  (18),
    .SUM_WIDTH (36)
  ) u_hb2_inner (
    .near_taps  (hb2_near[5:3]),
    .far_taps   (hb2_far[5:3]),
    .center_tap (hb2_center),
    .total      (hb2_inner_sum)
  );

  always_ff @(posedge clk) begin
    if (!live) begin
      hb2_outer <= '0;
      hb2_inner <= '0;
    end else begin
      hb2_outer <= hb2_outer_sum;
      hb2_inner <= hb2_inner_sum;
    end
  end

  // HB2 ROUND AND SATURATE, I ON PHASE 0 AND Q ON PHASE 1
  logic signed [35:0] hb2_scaled;

  assign hb2_scaled = (hb2_outer + hb2_inner + 36'sd32768) >>> 16;

  always_comb begin
    if (hb2_scaled > 36'sd131071) begin
      hb2_result = 18'sd131071;
    end else if (hb2_scaled < -36'sd131072) begin
      hb2_result = -18'sd131072;
    end else begin
      hb2_result = hb2_scaled[17:0];
    end
  end

  // OUTPUT WORD
  logic signed [17:0] y2_i;
  logic signed [17:0] y2_q;

  always_ff @(posedge phase_clock[0]) begin
    if (!live) begin
      y2_i <= '0;
    end else begin
      y2_i <= hb2_result;
    end
  end

  always_ff @(posedge phase_clock[1]) begin
    if (!live) begin
      y2_q <= '0;
    end else begin
      y2_q <= hb2_result;
    end
  end

  always_ff @(posedge clk) begin
    if (!live) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= primed && phase == 2'd1;
    end
  end

  assign out_word = {y2_i, y2_q};

endmodule
