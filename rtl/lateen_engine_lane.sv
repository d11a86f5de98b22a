// One complex lane of the channel filter.
module lateen_engine_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic [35:0] line0_data,
  input  logic [35:0] line1_data,
  input  logic [35:0] sample,
  input  logic        bypass,
  input  logic [15:0] coef,
  input  logic        accumulate_first,
  input  logic        round_load,
  input  logic        result_load,
  output logic [17:0] filt_i,
  output logic [17:0] filt_q,
  input  logic        test_se
);

  logic [35:0] line0_q;
  logic [35:0] line1_q;
  logic        round_clk;
  logic        result_clk;

  // CLOCK GATES
  lateen_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (round_load),
    .test_enable (test_se),
    .gated_clk   (round_clk)
  );

  lateen_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load | rst),
    .test_enable (test_se),
    .gated_clk   (result_clk)
  );

  // DELAY-LINE READ REGISTERS
  always_ff @(posedge clk) begin
    line0_q <= line0_data;
    line1_q <= line1_data;
  end

  // I AND Q DATA PATHS
  for (genvar part = 0; part < 2; part++) begin : g_part
    localparam int HIGH = 35 - 18 * part;

    logic signed [17:0] newer;
    logic signed [17:0] older;
    logic signed [18:0] preadd;
    logic signed [26:0] product_low;
    logic signed [26:0] product_high;
    logic signed [34:0] product;
    logic signed [39:0] accumulator;
    logic signed [24:0] rounded;
    logic [17:0] result;

    // Tap 0 takes v[n] from the sample register, because the line only gets it at step 32.
    assign newer = bypass ? sample[HIGH -: 18] : line0_q[HIGH -: 18];
    assign older = line1_q[HIGH -: 18];

    // PRE-ADD
    always_ff @(posedge clk) begin
      preadd <= 19'(newer) + 19'(older);
    end

    // MULTIPLY, LOW AND HIGH COEFFICIENT BYTES
    always_ff @(posedge clk) begin
      product_low  <= 27'(preadd) * 27'(signed'({1'b0, coef[7:0]}));
      product_high <= 27'(preadd) * 27'(signed'(coef[15:8]));
    end

    always_ff @(posedge clk) begin
      product <= (35'(product_high) <<< 8) + 35'(product_low);
    end

    // ACCUMULATE
    always_ff @(posedge clk) begin
      if (accumulate_first) begin
        accumulator <= 40'(product);
      end else begin
        accumulator <= accumulator + 40'(product);
      end
    end

    // ROUND AND SATURATE
    // Adding 2^14 before the shift by 15 only carries into the kept bits when bit 14 is set.
    always_ff @(posedge round_clk) begin
      rounded <= 25'(accumulator >>> 15) + 25'(accumulator[14]);
    end

    always_ff @(posedge result_clk) begin
      if (rst) begin
        result <= '0;
      end else if (rounded[24:17] == {8{rounded[24]}}) begin
        result <= rounded[17:0];
      end else if (rounded[24]) begin
        result <= 18'h20000;
      end else begin
        result <= 18'h1ffff;
      end
    end
  end

  assign filt_i = g_part[0].result;
  assign filt_q = g_part[1].result;

endmodule
