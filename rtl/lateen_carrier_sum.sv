// Sum of the enabled carriers' remix outputs, saturated to one tx FIFO word.
module lateen_carrier_sum #(
  parameter int NUM_CARRIERS = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [NUM_CARRIERS-1:0]       enable,
  input  logic                          remix_valid,
  input  logic [NUM_CARRIERS-1:0][17:0] remix_i,
  input  logic [NUM_CARRIERS-1:0][17:0] remix_q,
  output logic                          sum_valid,
  output logic [35:0]                   sum_word,
  input  logic                          test_se
);

  logic signed [20:0] total_i;
  logic signed [20:0] total_q;
  logic signed [17:0] clipped_i;
  logic signed [17:0] clipped_q;
  logic               word_clk;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (enable[c]) begin
        total_i = total_i + 21'($signed(remix_i[c]));
        total_q = total_q + 21'($signed(remix_q[c]));
      end
    end
    clipped_i = (total_i[20:17] != {4{total_i[20]}}) ? (total_i[20] ? -18'sd131072 : 18'sd131071) : total_i[17:0];
    clipped_q = (total_q[20:17] != {4{total_q[20]}}) ? (total_q[20] ? -18'sd131072 : 18'sd131071) : total_q[17:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= remix_valid;
    end
  end

  lateen_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (remix_valid | rst),
    .test_enable (test_se),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (rst) begin
      sum_word <= '0;
    end else begin
      sum_word <= {clipped_i, clipped_q};
    end
  end

endmodule
