// Fifth-order CIC decimator by 4, integrators and combs staggered one stage per cycle.
module lateen_cic_decimator (
  input  logic               clk,
  input  logic               rst,
  input  logic               sample_valid,   // down-mixed d[a]
  input  logic               sample_strobe,  // a mod 4 == 3, held with sample_valid
  input  logic signed [17:0] sample_i,
  input  logic signed [17:0] sample_q,
  output logic               out_valid,      // eleven cycles after the strobe's sample_valid
  output logic signed [17:0] out_i,
  output logic signed [17:0] out_q,
  input  logic               test_se
);

  logic signed [27:0] integrator_i [5];   // wires from the stage registers
  logic signed [27:0] integrator_q [5];
  logic signed [27:0] delay_i [5];
  logic signed [27:0] delay_q [5];
  logic signed [27:0] carry_i;
  logic signed [27:0] carry_q;
  logic [3:0]         integrate;
  logic               strobe_held;
  logic [5:0]         comb;
  logic signed [17:0] rounded_i;
  logic signed [17:0] rounded_q;

  logic [4:0]         integrator_clk;
  logic [4:0]         delay_clk;
  logic               carry_clk;
  logic               out_clk;

  // STAGE CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      integrate   <= '0;
      strobe_held <= 1'b0;
      comb        <= '0;
    end else begin
      integrate <= {integrate[2:0], sample_valid};
      if (sample_valid) begin
        strobe_held <= sample_strobe;
      end
      comb <= {comb[4:0], integrate[3] & strobe_held};
    end
  end

  // INTEGRATORS
  // Stage k adds the value stage k-1 wrote one cycle earlier, which gives the same sums as a
  // same-arrival cascade without five adders in one path. Each stage has its own gate, open in the
  // one cycle of each arrival that the stage loads. Each stage is a register of its own, because an
  // array written on several clocks is left unmapped by some RTL readers.
  lateen_clock_gate u_integrator_gate (
    .clk         (clk),
    .enable      (sample_valid | rst),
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
      first_i <= first_i + 28'(sample_i);
      first_q <= first_q + 28'(sample_q);
    end
  end

  assign integrator_i[0] = first_i;
  assign integrator_q[0] = first_q;

  for (genvar k = 1; k < 5; k++) begin : g_integrator
    lateen_clock_gate u_gate (
      .clk         (clk),
      .enable      (integrate[k-1] | rst),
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

  // COMBS
  // The delays open once per four arrivals, the carry on each of the five comb steps.
  lateen_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (comb[0] | rst),
    .test_enable (test_se),
    .gated_clk   (delay_clk[0])
  );

  logic signed [27:0] first_delay_i;
  logic signed [27:0] first_delay_q;

  always_ff @(posedge delay_clk[0]) begin
    if (rst) begin
      first_delay_i <= '0;
      first_delay_q <= '0;
    end else begin
      first_delay_i <= integrator_i[4];
      first_delay_q <= integrator_q[4];
    end
  end

  assign delay_i[0] = first_delay_i;
  assign delay_q[0] = first_delay_q;

  for (genvar k = 1; k < 5; k++) begin : g_comb
    lateen_clock_gate u_gate (
      .clk         (clk),
      .enable      (comb[k] | rst),
      .test_enable (test_se),
      .gated_clk   (delay_clk[k])
    );

    logic signed [27:0] stage_i;
    logic signed [27:0] stage_q;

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
    .enable      ((|comb[4:0]) | rst),
    .test_enable (test_se),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    if (rst) begin
      carry_i <= '0;
      carry_q <= '0;
    end else begin
      carry_i <= integrator_i[4] - delay_i[0];
      carry_q <= integrator_q[4] - delay_q[0];
      for (int k = 1; k < 5; k++) begin
        if (comb[k]) begin
          carry_i <= carry_i - delay_i[k];
          carry_q <= carry_q - delay_q[k];
        end
      end
    end
  end

  // ROUND AND SATURATE
  always_comb begin
    logic signed [18:0] scaled_i;
    logic signed [18:0] scaled_q;
    scaled_i  = 19'((29'(carry_i) + 29'sd512) >>> 10);
    scaled_q  = 19'((29'(carry_q) + 29'sd512) >>> 10);
    rounded_i = (scaled_i[18:17] != {2{scaled_i[18]}}) ? (scaled_i[18] ? -18'sd131072 : 18'sd131071) : scaled_i[17:0];
    rounded_q = (scaled_q[18:17] != {2{scaled_q[18]}}) ? (scaled_q[18] ? -18'sd131072 : 18'sd131071) : scaled_q[17:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= comb[5];
    end
  end

  lateen_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (comb[5] | rst),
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
