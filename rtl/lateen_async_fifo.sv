// Dual-clock FIFO on Gray pointers that restarts empty after a reset of either side.
module lateen_async_fifo #(
  parameter int WIDTH        = 36,
  parameter int DEPTH        = 8,    // power of two, at least 4
  parameter int WRITE_STAGES = 2,
  parameter int READ_STAGES  = 3,
  parameter bit WORD_GATES   = 1'b0  // one clock gate per memory word on the write side
) (
  input  logic                   wr_clk,
  input  logic                   wr_rst,
  input  logic                   wr_en,
  input  logic [WIDTH-1:0]       wr_data,
  output logic                   wr_full,
  input  logic                   rd_clk,
  input  logic                   rd_rst,
  input  logic                   rd_en,
  output logic [WIDTH-1:0]       rd_data,
  output logic                   rd_empty,
  output logic [$clog2(DEPTH):0] rd_level,
  output logic                   rd_restart,  // read side held for a reset of either side
  input  logic                   test_se
);

  localparam int ADDR = $clog2(DEPTH);

  // Each side publishes busy (its own reset) and hold (its own reset or the
  // peer's busy). A side in hold ignores the peer pointer, and it clears its
  // own pointer only once the peer is seen in hold too, so no pointer ever
  // jumps while the other side is using it.
  logic [ADDR:0]  wr_bin;
  logic [ADDR:0]  wr_gray;
  logic           wr_busy;
  logic           wr_hold;
  logic [ADDR:0]  rd_bin;
  logic [ADDR:0]  rd_gray;
  logic           rd_busy;
  logic           rd_hold;

  logic [WIDTH-1:0] memory [DEPTH];   // with WORD_GATES, wires from the gated words

  function automatic logic [ADDR:0] to_binary(input logic [ADDR:0] gray);
    logic [ADDR:0] binary;
    binary[ADDR] = gray[ADDR];
    for (int bit_index = ADDR - 1; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // WRITE SIDE CROSSINGS
  logic [ADDR:0] rd_gray_at_wr;
  logic [1:0]    rd_state_at_wr;   // {hold, busy}

  lateen_sync #(.STAGES(WRITE_STAGES), .WIDTH(ADDR + 1)) u_rd_pointer (
    .clk      (wr_clk),
    .async_in (rd_gray),
    .sync_out (rd_gray_at_wr)
  );

  lateen_sync #(.STAGES(WRITE_STAGES), .WIDTH(2)) u_rd_state (
    .clk      (wr_clk),
    .async_in ({rd_hold, rd_busy}),
    .sync_out (rd_state_at_wr)
  );

  // WRITE SIDE
  // Writes are dropped while either side is in reset, and full stays low then.
  logic          wr_blocked;
  logic          wr_accept;
  logic [ADDR:0] wr_bin_next;

  assign wr_blocked  = wr_rst || wr_hold;
  assign wr_full     = !wr_blocked && wr_gray == {~rd_gray_at_wr[ADDR:ADDR-1], rd_gray_at_wr[ADDR-2:0]};
  assign wr_accept   = wr_en && !wr_full && !wr_blocked;
  assign wr_bin_next = wr_bin + (ADDR + 1)'(1);

  always_ff @(posedge wr_clk) begin
    wr_busy <= wr_rst;
    wr_hold <= wr_rst || rd_state_at_wr[0];
    if (wr_hold && rd_state_at_wr[1]) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_accept) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // MEMORY WRITE
  if (WORD_GATES) begin : g_gated
    for (genvar word = 0; word < DEPTH; word++) begin : g_word
      logic word_clk;

      lateen_clock_gate u_word_gate (
        .clk         (wr_clk),
        .enable      (wr_accept && wr_bin[ADDR-1:0] == ADDR'(word)),
        .test_enable (test_se),
        .gated_clk   (word_clk)
      );

      // Each word is a register of its own, because an array written on several clocks is left unmapped
      // by some RTL readers.
      logic [WIDTH-1:0] stored;

      always_ff @(posedge word_clk) begin
        stored <= wr_data;
      end

      assign memory[word] = stored;
    end
  end else begin : g_plain
    /* verilator lint_off UNUSEDSIGNAL */
    logic test_se_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    assign test_se_unused = test_se;

    always_ff @(posedge wr_clk) begin
      if (wr_accept) begin
        memory[wr_bin[ADDR-1:0]] <= wr_data;
      end
    end
  end

  // READ SIDE CROSSINGS
  logic [ADDR:0] wr_gray_at_rd;
  logic [1:0]    wr_state_at_rd;   // {hold, busy}

  lateen_sync #(.STAGES(READ_STAGES), .WIDTH(ADDR + 1)) u_wr_pointer (
    .clk      (rd_clk),
    .async_in (wr_gray),
    .sync_out (wr_gray_at_rd)
  );

  lateen_sync #(.STAGES(READ_STAGES), .WIDTH(2)) u_wr_state (
    .clk      (rd_clk),
    .async_in ({wr_hold, wr_busy}),
    .sync_out (wr_state_at_rd)
  );

  // READ SIDE
  // First-word fall-through, with the data forced to zero while empty.
  logic          rd_blocked;
  logic          rd_accept;
  logic [ADDR:0] rd_bin_next;
  logic [WIDTH-1:0] rd_word;

  // READ MUX
  always_comb begin
    rd_word = '0;
    foreach (memory[word]) begin
      if (rd_bin[ADDR-1:0] == ADDR'(word)) begin
        rd_word = memory[word];
      end
    end
  end

  assign rd_blocked  = rd_rst || rd_hold;
  assign rd_empty    = rd_blocked || rd_gray == wr_gray_at_rd;
  assign rd_level    = rd_blocked ? '0 : to_binary(wr_gray_at_rd) - rd_bin;
  assign rd_data     = rd_empty ? '0 : rd_word;
  assign rd_accept   = rd_en && !rd_empty;
  assign rd_bin_next = rd_bin + (ADDR + 1)'(1);
  assign rd_restart  = rd_hold;

  always_ff @(posedge rd_clk) begin
    rd_busy <= rd_rst;
    rd_hold <= rd_rst || wr_state_at_rd[0];
    if (rd_hold && wr_state_at_rd[1]) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_accept) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
