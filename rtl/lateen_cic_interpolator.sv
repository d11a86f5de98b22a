// Fifth-order CIC interpolator by 4, computing the output of the next arrival ahead of it.
module lateen_cic_interpolator (
  input  logic               clk,
  input  logic               rst,
  input  logic               frame_valid,    // strobe: e[n] enters the combs
  input  logic signed [17:0] frame_i,
  input  logic signed [17:0] frame_q,
  input  logic               sample_valid,   // arrival a: integrate for arrival a + 1
  input  logic               sample_strobe,  // arrival a is a strobe, so u[a + 1] = D5
  output logic signed [17:0] out_i,          // o[a + 1], ready eleven cycles after sample_valid
  output logic signed [17:0] out_q,
  input  logic               test_se
);

  logic signed [22:0] delay_i [5];           // D5 of 18-bit inputs fits in 23 bits; wires from the stages
  logic signed [22:0] delay_q [5];
  logic signed [22:0] carry_i;
  logic signed [22:0] carry_q;
  logic [3:0]         comb;
  logic signed [27:0] integrator_i [5];      // wires from the stage registers
  logic signed [27:0] integrator_q [5];
  logic [9:0]         integrate;
  logic               strobe_held;
  logic signed [17:0] rounded_i;
  logic signed [17:0] rounded_q;

  logic [4:0]         delay_clk;
  logic               carry_clk;
  logic [4:0]         integrator_clk;
  logic               out_clk;

  // STAGE CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      comb        <= '0;
      integrate   <= '0;
      strobe_held <= 1'b0;
    end else begin
      comb      <= {comb[2:0], frame_valid};
      integrate <= {integrate[8:0], sample_valid};
      if (sample_valid) begin
        strobe_held <= sample_strobe;
      end
    end
  end

  // COMBS
  // Each delay opens once per frame and the carry on each of the five comb steps. Each stage is a
  // register of its own, because an array written on several clocks is left unmapped by some RTL
  // readers.
  lateen_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (frame_valid | rst),
    .test_enable (test_se),
    .gated_clk   (delay_clk[0])
  );

  logic signed [22:0] first_delay_i;
  logic signed [22:0] first_delay_q;

  always_ff @(posedge delay_clk[0]) begin
    if (rst) begin
      first_delay_i <= '0;
      first_delay_q <= '0;
    end else begin
      first_delay_i <= 23'(frame_i);
      first_delay_q <= 23'(frame_q);
    end
  end

  assign delay_i[0] = first_delay_i;
  assign delay_q[0] = first_delay_q;

  for (genvar k = 1; k < 5; k++) begin : g_comb
    lateen_clock_gate u_gate (
      .clk         (clk),
      .enable      (comb[k-1] | rst),
      .test_enable (test_se),
      .gated_clk   (delay_clk[k])
    );

    logic signed [22:0] stage_i;
    logic signed [22:0] stage_q;

    always_ff @(posedge delay_clk[k]) begin
      if (rst) begin
        stage_i <= '0;
        stage_q <= '0;
      end else begin
        stage_i <= carry_i;
        stage_q <= carry_q;
      end
    end

    assign delay_i[k] = stage_i;
    assign delay_q[k] = stage_q;
  end

  lateen_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (frame_valid | (|comb) | rst),
    .test_enable (test_se),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    if (rst) begin
      carry_i <= '0;
      carry_q <= '0;
    end else begin
      carry_i <= 23'(frame_i) - delay_i[0];
      carry_q <= 23'(frame_q) - delay_q[0];
      for (int k = 1; k < 5; k++) begin
        if (comb[k-1]) begin
          carry_i <= carry_i - delay_i[k];
          carry_q <= carry_q - delay_q[k];
        end
      end
    end
  end

  // INTEGRATORS
  // The chain starts five cycles after the arrival, once a strobe's D5 is complete. Each stage
  // opens once per arrival.
  lateen_clock_gate u_integrator_gate (
    .clk         (clk),
    .enable      (integrate[4] | rst),
    .test_enable (test_se),
    .gated_clk   (integrator_clk[0])
  );

  logic signed [27:0] first_i;
  logic signed [27:0] first_q;

  always_ff @(posedge integrator_clk[0]) begin
    if (rst) begin
      first_i <= '0;
      first_q <= '0;
    end else begin
      first_i <= first_i + (strobe_held ? 28'(carry_i) : 28'sd0);
      first_q <= first_q + (strobe_held ? 28'(carry_q) : 28'sd0);
    end
  end

  assign integrator_i[0] = first_i;
  assign integrator_q[0] = first_q;

  for (genvar k = 1; k < 5; k++) begin : g_integrator
    lateen_clock_gate u_gate (
      .clk         (clk),
      .enable      (integrate[k+4] | rst),
      .test_enable (test_se),
      .gated_clk   (integrator_clk[k])
    );

    logic signed [27:0] stage_i;
    logic signed [27:0] stage_q;

    always_ff @(posedge integrator_clk[k]) begin
      if (rst) begin
        stage_i <= '0;
        stage_q <= '0;
      end else begin
        stage_i <= stage_i + integrator_i[k-1];
        stage_q <= stage_q + integrator_q[k-1];
      end
    end

    assign integrator_i[k] = stage_i;
    assign integrator_q[k] = stage_q;
  end

  // ROUND AND SATURATE
  always_comb begin
    logic signed [20:0] scaled_i;
    logic signed [20:0] scaled_q;
    scaled_i  = 21'((29'(integrator_i[4]) + 29'sd128) >>> 8);
    scaled_q  = 21'((29'(integrator_q[4]) + 29'sd128) >>> 8);
    rounded_i = (scaled_i[20:17] != {4{scaled_i[20]}}) ? (scaled_i[20] ? -18'sd131072 : 18'sd131071) : scaled_i[17:0];
    rounded_q = (scaled_q[20:17] != {4{scaled_q[20]}}) ? (scaled_q[20] ? -18'sd131072 : 18'sd131071) : scaled_q[17:0];
  end

  lateen_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (integrate[9] | rst),
    .test_enable (test_se),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= rounded_i;
      out_q <= rounded_q;
    end
  end

endmodule
