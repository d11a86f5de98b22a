// Gated CIC decimator against its arithmetic, with a reset in the middle of a frame.
`timescale 1ns/1ps
module cic_decimator_tb;

  localparam int ARRIVAL_GAP   = 8;    // cycles from one arrival to the next
  localparam int LATENCY       = 11;   // strobe's sample_valid to out_valid
  localparam int FIRST_RUN     = 42;   // arrivals before the reset, ending two into a group
  localparam int SECOND_RUN    = 40;
  localparam int RESET_DELAY   = 2;    // cycles from the last arrival to the reset
  localparam int RESET_CYCLES  = 4;

  // STIMULUS
  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic               test_se = 1'b0;
  logic               sample_valid = 1'b0;
  logic               sample_strobe = 1'b0;
  logic signed [17:0] sample_i = '0;
  logic signed [17:0] sample_q = '0;
  logic               out_valid;
  logic signed [17:0] out_i;
  logic signed [17:0] out_q;

  always #1 clk = ~clk;

  lateen_cic_decimator dut (
    .clk           (clk),
    .rst           (rst),
    .sample_valid  (sample_valid),
    .sample_strobe (sample_strobe),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .out_valid     (out_valid),
    .out_i         (out_i),
    .out_q         (out_q),
    .test_se       (test_se)
  );

  logic signed [17:0] input_i [FIRST_RUN];
  logic signed [17:0] input_q [FIRST_RUN];
  logic signed [17:0] expect_i [FIRST_RUN / 4];
  logic signed [17:0] expect_q [FIRST_RUN / 4];
  int                 errors = 0;

  // REFERENCE
  // Integrators and combs kept modulo 2^28, then R(C5, 10, 18).
  function automatic logic signed [17:0] round_saturate(input logic signed [27:0] value);
    longint scaled;
    scaled = (longint'(value) + 512) >>> 10;
    if (scaled > 131071) begin
      scaled = 131071;
    end else if (scaled < -131072) begin
      scaled = -131072;
    end
    return 18'(scaled);
  endfunction

  task automatic reference(input logic signed [17:0] samples [FIRST_RUN], output logic signed [17:0] results [FIRST_RUN / 4]);
    logic signed [27:0] integrator [5];
    logic signed [27:0] previous [5];
    logic signed [27:0] difference;
    logic signed [27:0] last;
    integrator = '{default: '0};
    previous   = '{default: '0};
    for (int a = 0; a < FIRST_RUN; a++) begin
      integrator[0] = integrator[0] + 28'(samples[a]);
      for (int k = 1; k < 5; k++) begin
        integrator[k] = integrator[k] + integrator[k-1];
      end
      if (a % 4 == 3) begin
        difference = integrator[4];
        for (int k = 0; k < 5; k++) begin
          last        = previous[k];
          previous[k] = difference;
          difference  = difference - last;
        end
        results[a / 4] = round_saturate(difference);
      end
    end
  endtask

  // OUTPUT CHECK
  // Each output is matched to its strobe by count, and its cycle is checked against the strobe's.
  int  outputs = 0;
  int  strobe_cycle [$];
  int  cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (!rst && out_valid) begin
      if (strobe_cycle.size() == 0) begin
        errors++;
        $display("output at cycle %0d with no strobe before it", cycle);
      end else begin
        if (cycle - strobe_cycle[0] != LATENCY) begin
          errors++;
          $display("output %0d at %0d cycles after its strobe, expected %0d", outputs, cycle - strobe_cycle[0], LATENCY);
        end
        void'(strobe_cycle.pop_front());
      end
      if (outputs >= FIRST_RUN / 4) begin
        errors++;
        $display("output %0d beyond the last strobe", outputs);
      end else if (out_i !== expect_i[outputs] || out_q !== expect_q[outputs]) begin
        errors++;
        $display("output %0d: %0d %0d, expected %0d %0d", outputs, out_i, out_q, expect_i[outputs], expect_q[outputs]);
      end
      outputs++;
    end
  end

  task automatic feed(input int count);
    for (int a = 0; a < count; a++) begin
      sample_valid  = 1'b1;
      sample_strobe = a % 4 == 3;
      sample_i      = input_i[a];
      sample_q      = input_q[a];
      if (a % 4 == 3) begin
        strobe_cycle.push_back(cycle);
      end
      @(negedge clk);
      sample_valid  = 1'b0;
      sample_strobe = 1'b0;
      sample_i      = 'x;
      sample_q      = 'x;
      if (a < count - 1) begin
        repeat (ARRIVAL_GAP - 1) @(negedge clk);
      end
    end
  endtask

  task automatic check_word(input int reset_cycle, input string name, input logic signed [27:0] value);
    if (value !== '0) begin
      errors++;
      $display("reset cycle %0d: %s is %0h", reset_cycle, name, value);
    end
  endtask

  task automatic check_cleared(input int reset_cycle);
    for (int k = 0; k < 5; k++) begin
      check_word(reset_cycle, $sformatf("integrator_i[%0d]", k), dut.integrator_i[k]);
      check_word(reset_cycle, $sformatf("integrator_q[%0d]", k), dut.integrator_q[k]);
      check_word(reset_cycle, $sformatf("delay_i[%0d]", k), dut.delay_i[k]);
      check_word(reset_cycle, $sformatf("delay_q[%0d]", k), dut.delay_q[k]);
    end
    check_word(reset_cycle, "carry_i", dut.carry_i);
    check_word(reset_cycle, "carry_q", dut.carry_q);
    check_word(reset_cycle, "out_i", 28'(out_i));
    check_word(reset_cycle, "out_q", 28'(out_q));
    check_word(reset_cycle, "integrate", 28'(dut.integrate));
    check_word(reset_cycle, "comb", 28'(dut.comb));
    check_word(reset_cycle, "strobe_held", 28'(dut.strobe_held));
    check_word(reset_cycle, "out_valid", 28'(out_valid));
  endtask

  initial begin
    // Full-scale runs of both signs first, then random samples.
    for (int a = 0; a < FIRST_RUN; a++) begin
      if (a < 8) begin
        input_i[a] = 18'sd131071;
        input_q[a] = -18'sd131072;
      end else if (a < 12) begin
        input_i[a] = -18'sd131072;
        input_q[a] = 18'sd131071;
      end else begin
        input_i[a] = 18'($urandom);
        input_q[a] = 18'($urandom);
      end
    end
    reference(input_i, expect_i);
    reference(input_q, expect_q);

    // FIRST RUN
    // An arrival during the first reset must leave nothing behind.
    repeat (2) @(negedge clk);
    sample_valid = 1'b1;
    sample_i     = 18'sd131071;
    sample_q     = -18'sd131072;
    @(negedge clk);
    sample_valid = 1'b0;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    feed(FIRST_RUN);
    if (outputs != FIRST_RUN / 4) begin
      errors++;
      $display("first run: %0d outputs, expected %0d", outputs, FIRST_RUN / 4);
    end

    // RESET BETWEEN STROBES
    // The last arrival is still in the integrators when the reset starts.
    repeat (RESET_DELAY - 1) @(negedge clk);
    rst = 1'b1;
    for (int reset_cycle = 1; reset_cycle <= RESET_CYCLES; reset_cycle++) begin
      @(negedge clk);
      check_cleared(reset_cycle);
    end
    rst = 1'b0;

    // SECOND RUN, AS FROM A FRESH START
    outputs = 0;
    strobe_cycle.delete();
    repeat (5) @(negedge clk);
    feed(SECOND_RUN);
    repeat (LATENCY + 2) @(negedge clk);
    if (outputs != SECOND_RUN / 4) begin
      errors++;
      $display("second run: %0d outputs, expected %0d", outputs, SECOND_RUN / 4);
    end

    if (errors == 0) begin
      $display("GATING TEST PASS, %0d outputs before and %0d after the reset", FIRST_RUN / 4, SECOND_RUN / 4);
    end else begin
      $error("GATING TEST FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
