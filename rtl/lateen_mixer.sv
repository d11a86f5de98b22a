// Complex rotation by the sine table, one multiplier shared over four product slots.
module lateen_mixer (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,       // inputs are taken in this cycle
  input  logic               remix,       // 1: exp(+j theta), 0: exp(-j theta)
  input  logic signed [17:0] in_i,
  input  logic signed [17:0] in_q,
  input  logic [9:0]         theta,
  output logic               done,        // eight cycles after start
  output logic               done_remix,
  output logic signed [17:0] out_i,
  output logic signed [17:0] out_q,
  input  logic               test_se
);

  logic signed [17:0] held_i;
  logic signed [17:0] held_q;
  logic [9:0]         held_theta;
  logic               held_remix;
  logic [1:0]         slot;
  logic               slot_busy;

  logic signed [17:0] issue_operand;
  logic [9:0]         issue_index;
  logic signed [15:0] table_value;

  logic               operand_valid;
  logic [1:0]         operand_slot;
  logic               operand_remix;
  logic signed [17:0] operand;
  logic signed [15:0] coefficient;

  logic               product_valid;
  logic [1:0]         product_slot;
  logic               product_remix;
  logic signed [25:0] product_high;
  logic signed [26:0] product_low;
  logic signed [34:0] product;

  logic               sum_valid;
  logic [1:0]         sum_slot;
  logic               sum_remix;
  logic signed [34:0] sum;
  logic signed [17:0] rounded;
  logic signed [17:0] partial_i;
  logic               result_load;

  logic               held_clk;
  logic               sum_clk;
  logic               partial_clk;
  logic               out_clk;

  // SLOT SEQUENCER
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= 1'b0;
      slot      <= 2'd0;
    end else if (start) begin
      slot_busy <= 1'b1;
      slot      <= 2'd0;
    end else if (slot_busy) begin
      slot      <= slot + 2'd1;
      slot_busy <= (slot != 2'd3);
    end
  end

  // HELD INPUTS
  always_ff @(posedge clk) begin
    if (start) begin
      held_remix <= remix;
    end
  end

  lateen_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_se),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_i     <= in_i;
    held_q     <= in_q;
    held_theta <= theta;
  end

  // TABLE LOOKUP
  // Slots 0 and 2 take the cosine, slots 1 and 3 the sine.
  always_comb begin
    case (slot)
      2'd0:    issue_operand = held_i;
      2'd1:    issue_operand = held_q;
      2'd2:    issue_operand = held_q;
      default: issue_operand = held_i;
    endcase
    issue_index = slot[0] ? held_theta : held_theta + 10'd256;
  end

  lateen_sine_table u_table (
    .index (issue_index),
    .value (table_value)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= slot_busy;
    end
    operand_slot  <= slot;
    operand_remix <= held_remix;
    operand       <= issue_operand;
    coefficient   <= table_value;
  end

  // MULTIPLY
  // The coefficient is split into a signed high byte and an unsigned low byte, and the two
  // partial products are added in the accumulator, because a whole 18 x 16 product misses the cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
    product_slot  <= operand_slot;
    product_remix <= operand_remix;
    product_high  <= operand * $signed(coefficient[15:8]);
    product_low   <= operand * $signed({1'b0, coefficient[7:0]});
  end

  assign product = (35'(product_high) <<< 8) + 35'(product_low);

  // ACCUMULATE
  // The rounding half is added with the first product of each pair.
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
    sum_slot  <= product_slot;
    sum_remix <= product_remix;
  end

  lateen_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_se),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    case (product_slot)
      2'd0:    sum <= product + 35'sd16384;
      2'd1:    sum <= product_remix ? sum - product : sum + product;
      2'd2:    sum <= product + 35'sd16384;
      default: sum <= product_remix ? sum + product : sum - product;
    endcase
  end

  // ROUND AND SATURATE
  always_comb begin
    if (sum[34:32] != {3{sum[34]}}) begin
      rounded = sum[34] ? -18'sd131072 : 18'sd131071;
    end else begin
      rounded = sum[32:15];
    end
  end

  lateen_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (sum_valid & (sum_slot == 2'd1)),
    .test_enable (test_se),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_i <= rounded;
  end

  assign result_load = sum_valid & (sum_slot == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      done       <= 1'b0;
      done_remix <= 1'b0;
    end else begin
      done <= result_load;
      if (result_load) begin
        done_remix <= sum_remix;
      end
    end
  end

  lateen_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (result_load | rst),
    .test_enable (test_se),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= partial_i;
      out_q <= rounded;
    end
  end

endmodule
