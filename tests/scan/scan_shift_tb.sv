// Shift check: a pattern into every chain leaves it after exactly the listed length, with the polarity of the chain.
`timescale 1ps/1ps
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PATTERN = 300;
  localparam int SCAN_HALF = 5000;

  // PINS
  logic        scan_clk = 1'b0;
  logic [7:0]  test_si = 8'h00;
  logic [7:0]  test_so;
  logic [15:0] conv_out_i;
  logic [15:0] conv_out_q;
  logic        mgmt_in_tready;
  logic [31:0] mgmt_out_tdata;
  logic        mgmt_out_tvalid;
  logic        mgmt_out_tlast;

  // Functional clocks are held low, as the tester does in shift. CARRIERS selects the four-carrier block.
`ifdef CARRIERS
  lateen_dfe4 dut (
`else
  lateen_dfe dut (
`endif
    .dsp_clk         (1'b0),
    .conv_clk        (1'b0),
    .mgmt_clk        (1'b0),
    .scan_clk        (scan_clk),
    .dsp_rst_n       (1'b1),
    .conv_rst_n      (1'b1),
    .mgmt_rst_n      (1'b1),
    .test_mode       (1'b1),
    .test_se         (1'b1),
    .test_trigger    (1'b0),
    .test_si         (test_si),
    .test_so         (test_so),
    .conv_in_i       (16'h0000),
    .conv_in_q       (16'h0000),
    .conv_out_i      (conv_out_i),
    .conv_out_q      (conv_out_q),
    .mgmt_in_tdata   (32'h0000_0000),
    .mgmt_in_tvalid  (1'b0),
    .mgmt_in_tlast   (1'b0),
    .mgmt_in_tready  (mgmt_in_tready),
    .mgmt_out_tdata  (mgmt_out_tdata),
    .mgmt_out_tvalid (mgmt_out_tvalid),
    .mgmt_out_tlast  (mgmt_out_tlast),
    .mgmt_out_tready (1'b1)
  );

  // PATTERN
  // A 16-bit LFSR with its own seed for every chain, so no shifted copy of one chain's pattern matches.
  bit stream [8][$];
  int longest = 0;
  int errors [8];
  int checked [8];

  initial begin
    for (int chain = 0; chain < 8; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    for (int chain = 0; chain < 8; chain++) begin
      automatic logic [15:0] state = 16'hACE1 ^ (16'h1F35 * (chain + 1));
      for (int index = 0; index < longest + PATTERN; index++) begin
        stream[chain].push_back(state[0]);
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      end
    end
  end

  always #(SCAN_HALF) scan_clk = ~scan_clk;

  // SHIFT
  // After n rising edges test_so holds the bit driven before edge n - L + 1, inverted once for every QN on the way.
  initial begin
    #1;
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < 8; chain++) begin
        automatic int length = CHAIN_LENGTH[chain];
        if (cycle >= length && cycle < length + PATTERN) begin
          automatic logic expected = stream[chain][cycle - length] ^ length[0];
          checked[chain]++;
          if (test_so[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("chain %0d cycle %0d: test_so %b, expected %b", chain, cycle, test_so[chain], expected);
            end
          end
        end
        test_si[chain] = stream[chain][cycle];
      end
    end

    // RESULTS
    begin
      automatic int failed = 0;
      for (int chain = 0; chain < 8; chain++) begin
        $display("chain %0d length %0d: %0d of %0d bits wrong", chain, CHAIN_LENGTH[chain], errors[chain], checked[chain]);
        if (errors[chain] != 0 || checked[chain] != PATTERN) begin
          failed++;
        end
      end
      if (failed == 0) begin
        $display("SCAN SHIFT PASS, 8 chains, %0d bits each", PATTERN);
      end else begin
        $error("SCAN SHIFT FAIL, %0d chains wrong", failed);
      end
    end
    $finish;
  end

endmodule
