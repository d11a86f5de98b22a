// HB3 and HB4 interpolators and the converter output registers of the transmit path.
module lateen_tx_back (
  input  logic               clk,
  input  logic               rst,          // conv reset
  input  logic               restart,      // FIFO restart after a reset of either side
  input  logic               fifo_empty,
  input  logic        [35:0] fifo_data,
  input  logic        [4:0]  fifo_level,
  output logic               fifo_pop,
  output logic               underflow_toggle,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  input  logic               test_se
);

  // READ CADENCE
  logic       started;
  logic [1:0] slot;      // 0 is the read slot
  logic       read_slot;
  logic       underflow;
  logic       cleared;

  // A restart clears the interpolators and the read cadence, and reads then wait for 8 words again.
  // The underflow toggle keeps its state through a restart, whose empty FIFO is no underflow.
  assign cleared   = rst || restart;
  assign read_slot = started ? (slot == 2'd0) : (fifo_level >= 5'd8);
  assign fifo_pop  = read_slot && !fifo_empty;
  assign underflow = read_slot && fifo_empty && !restart;

  always_ff @(posedge clk) begin
    if (cleared) begin
      started <= 1'b0;
      slot    <= 2'd0;
    end else if (started || read_slot) begin
      started <= 1'b1;
      slot    <= slot + 2'd1;
    end
  end

  lateen_toggle_event u_underflow (
    .clk         (clk),
    .rst         (rst),
    .event_pulse (underflow),
    .toggle      (underflow_toggle)
  );

  // HB3 DELAY LINES
  // An empty FIFO at a read slot shifts in a zero word. The lines stay on the
  // free-running clock because before the first read their load enable comes
  // from the FIFO level, through a Gray decode and a subtraction.
  logic signed [17:0] word_i;
  logic signed [17:0] word_q;
  logic [11:0][17:0]  line_i;
  logic [11:0][17:0]  line_q;

  assign word_i = fifo_empty ? 18'sd0 : fifo_data[35:18];
  assign word_q = fifo_empty ? 18'sd0 : fifo_data[17:0];

  always_ff @(posedge clk) begin
    if (cleared) begin
      line_i <= '0;
      line_q <= '0;
    end else if (read_slot) begin
      line_i <= {line_i[10:0], word_i};
      line_q <= {line_q[10:0], word_q};
    end
  end

  // HB3 OPERANDS, I IN SLOT 1 AND Q IN SLOT 2
  // Odd outputs are the center tap alone, which rounds back to the word itself.
  // HB3 runs as three stages (operands, two half sums, rounding), so everything
  // that HB4 reads from this side is delayed by the same two cycles.
  logic               hb3_turn_q;
  logic [5:0][17:0]   hb3_near;
  logic [5:0][17:0]   hb3_far;
  logic signed [17:0] hb3_result;

  assign hb3_turn_q = slot[1];

  always_ff @(posedge clk) begin
    if (cleared) begin
      hb3_near <= '0;
      hb3_far  <= '0;
    end else begin
      for (int k = 0; k < 6; k++) begin
        hb3_near[k] <= hb3_turn_q ? line_q[k] : line_i[k];
        hb3_far[k]  <= hb3_turn_q ? line_q[11-k] : line_i[11-k];
      end
    end
  end

  // HB3 HALF SUMS
  logic signed [35:0] hb3_outer_sum;
  logic signed [35:0] hb3_inner_sum;
  logic signed [35:0] hb3_outer;
  logic signed [35:0] hb3_inner;

  lateen_tap_sum #(
    .PAIRS     (3),
    .COEF      ('{-28, 244, -868, 0, 0, 0}),
    .CENTER    (0),
    .IN_WIDTH  (18),
    .SUM_WIDTH (36)
  ) u_hb3_outer (
    .near_taps  (hb3_near[2:0]),
    .far_taps   (hb3_far[2:0]),
    .center_tap (18'sd0),
    .total      (hb3_outer_sum)
  );

  lateen_tap_sum #(
    .PAIRS     (3),
    .COEF      ('{2302, -5653, 20387, 0, 0, 0}),
    .CENTER    (0),
    .IN_WIDTH  (18),
    .SUM_WIDTH (36)
  ) u_hb3_inner (
    .near_taps  (hb3_near[5:3]),
    .far_taps   (hb3_far[5:3]),
    .center_tap (18'sd0),
    .total      (hb3_inner_sum)
  );

  always_ff @(posedge clk) begin
    if (cleared) begin
      hb3_outer <= '0;
      hb3_inner <= '0;
    end else begin
      hb3_outer <= hb3_outer_sum;
      hb3_inner <= hb3_inner_sum;
    end
  end

  // HB3 ROUND AND SATURATE
  logic signed [35:0] hb3_scaled;

  assign hb3_scaled = (hb3_outer + hb3_inner + 36'sd16384) >>> 15;

  always_comb begin
    if (hb3_scaled > 36'sd131071) begin
      hb3_result = 18'sd131071;
    end else if (hb3_scaled < -36'sd131072) begin
      hb3_result = -18'sd131072;
    end else begin
      hb3_result = hb3_scaled[17:0];
    end
  end

  // HB4 TIMING
  logic [1:0][1:0]  slot_delay;
  logic [1:0][17:0] center_i_delay;
  logic [1:0][17:0] center_q_delay;
  logic [1:0]       hb4_slot;
  logic [17:0]      center_i;
  logic [17:0]      center_q;

  always_ff @(posedge clk) begin
    if (cleared) begin
      slot_delay     <= '0;
      center_i_delay <= '0;
      center_q_delay <= '0;
    end else begin
      slot_delay     <= {slot_delay[0], slot};
      center_i_delay <= {center_i_delay[0], line_i[5]};
      center_q_delay <= {center_q_delay[0], line_q[5]};
    end
  end

  assign hb4_slot = slot_delay[1];
  assign center_i = center_i_delay[1];
  assign center_q = center_q_delay[1];

  // HB4 DELAY LINES
  // Q runs one cycle behind I so that HB4 can share one datapath.
  logic [5:0][17:0] z1_i;
  logic [5:0][17:0] z1_q;
  logic             z1_i_clock;   // slots 1 and 3
  logic             z1_q_clock;   // slots 0 and 2

  lateen_clock_gate u_z1_i_gate (
    .clk         (clk),
    .enable      (cleared || hb4_slot[0]),
    .test_enable (test_se),
    .gated_clk   (z1_i_clock)
  );

  lateen_clock_gate u_z1_q_gate (
    .clk         (clk),
    .enable      (cleared || !hb4_slot[0]),
    .test_enable (test_se),
    .gated_clk   (z1_q_clock)
  );

  always_ff @(posedge z1_i_clock) begin
    if (cleared) begin
      z1_i <= '0;
    end else if (hb4_slot == 2'd1) begin
      z1_i <= {z1_i[4:0], hb3_result};
    end else begin
      z1_i <= {z1_i[4:0], center_i};
    end
  end

  always_ff @(posedge z1_q_clock) begin
    if (cleared) begin
      z1_q <= '0;
    end else if (hb4_slot == 2'd0) begin
      z1_q <= {z1_q[4:0], center_q};
    end else begin
      z1_q <= {z1_q[4:0], hb3_result};
    end
  end

  // HB4 EVEN OUTPUTS, I IN EVEN SLOTS AND Q IN ODD SLOTS
  logic               hb4_turn_q;
  logic [2:0][17:0]   hb4_near;
  logic [2:0][17:0]   hb4_far;
  logic signed [15:0] hb4_result;

  assign hb4_turn_q = hb4_slot[0];

  // The selected taps are registered, and the output registers follow one cycle later.
  always_ff @(posedge clk) begin
    if (cleared) begin
      hb4_near <= '0;
      hb4_far  <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        hb4_near[k] <= hb4_turn_q ? z1_q[k] : z1_i[k];
        hb4_far[k]  <= hb4_turn_q ? z1_q[5-k] : z1_i[5-k];
      end
    end
  end

  lateen_halfband_sum #(
    .PAIRS     (3),
    .COEF      ('{6, -55, 305, 0, 0, 0}),
    .CENTER    (0),
    .IN_WIDTH  (18),
    .SUM_WIDTH (30),
    .SHIFT     (11),
    .OUT_WIDTH (16)
  ) u_hb4 (
    .near_taps  (hb4_near),
    .far_taps   (hb4_far),
    .center_tap (18'sd0),
    .result     (hb4_result)
  );

  // HB4 ODD OUTPUTS
  // The center tap 512 with an 11-bit shift is (z + 2) >>> 2, saturated.
  logic signed [15:0] odd_i;
  logic signed [15:0] odd_q;

  function automatic logic signed [15:0] center_only(input logic signed [17:0] z);
    logic signed [18:0] scaled;
    scaled = (19'(z) + 19'sd2) >>> 2;
    return (scaled > 19'sd32767) ? 16'sd32767 : scaled[15:0];
  endfunction

  logic               out_slot;

  always_ff @(posedge clk) begin
    if (cleared) begin
      odd_i    <= '0;
      odd_q    <= '0;
      out_slot <= 1'b0;
    end else begin
      odd_i    <= center_only(z1_i[3]);
      odd_q    <= center_only(z1_q[2]);
      out_slot <= hb4_slot[0];
    end
  end

  // OUTPUT REGISTERS
  logic signed [15:0] held_i;
  logic               held_clock;

  lateen_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (cleared || !out_slot),
    .test_enable (test_se),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    if (cleared) begin
      held_i <= '0;
    end else begin
      held_i <= hb4_result;
    end
  end

  always_ff @(posedge clk) begin
    if (cleared) begin
      out_i <= '0;
      out_q <= '0;
    end else if (out_slot) begin
      out_i <= held_i;
      out_q <= hb4_result;
    end else begin
      out_i <= odd_i;
      out_q <= odd_q;
    end
  end

endmodule
