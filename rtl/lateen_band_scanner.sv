// Band scanner: integrate-and-dump power of 256 bins, written to the power map.
module lateen_band_scanner (
  input  logic               clk,
  input  logic               rst,
  input  logic               arrival_valid,
  input  logic signed [17:0] arrival_i,
  input  logic signed [17:0] arrival_q,
  input  logic               enable,
  input  logic [2:0]         dwell,
  input  logic [31:0]        threshold,
  output logic [15:0]        sweep_count,
  output logic [8:0]         active_count,
  output logic [255:0]       active_map,
  input  logic               pmap_read_request,
  input  logic [7:0]         pmap_read_address,
  output logic               pmap_read_done,
  output logic [31:0]        pmap_read_data,
  input  logic               test_se
);

  logic [2:0]         dwell_limited;
  logic [2:0]         dwell_now;
  logic [2:0]         block_dwell;
  logic [10:0]        sample_index;
  logic               block_last;
  logic [7:0]         bin;
  logic [9:0]         phi;
  logic               tag_first;
  logic               tag_last;
  logic [7:0]         tag_bin;

  logic               mixer_done;
  logic               mixer_done_remix;
  logic signed [17:0] mixer_out_i;
  logic signed [17:0] mixer_out_q;

  logic signed [25:0] sum_i;
  logic signed [25:0] sum_q;
  logic               block_done;
  logic [7:0]         done_bin;
  logic [2:0]         done_dwell;
  logic [3:0]         average_shift;
  logic signed [17:0] average_i;
  logic signed [17:0] average_q;
  logic [17:0]        magnitude_i;
  logic [17:0]        magnitude_q;
  logic               squaring;
  logic [5:0]         square_step;
  logic [17:0]        multiplier_bits;
  logic [35:0]        multiplicand;
  logic [17:0]        held_magnitude_q;
  logic [35:0]        power_sum;
  logic [7:0]         power_bin;
  logic               power_ready;
  logic [31:0]        power;
  logic               above;
  logic [8:0]         running_count;

  logic               write_pending;
  logic [7:0]         write_address;
  logic [31:0]        write_data;
  logic               read_pending;
  logic [7:0]         read_address;
  logic               read_access;
  logic               read_returned;
  logic [31:0]        sram_read_data;

  logic               power_run;
  logic               sweep_end;
  logic               count_clk;
  logic               sum_clk;
  logic               done_clk;
  logic               block_clk;
  logic               square_clk;
  logic               power_sum_clk;
  logic               map_clk;
  logic               sweep_clk;
  logic               running_clk;
  logic               write_clk;
  logic               read_clk;

  // BLOCK AND BIN COUNTERS
  // Dwell is taken at the first arrival of each block, and codes above 4 are treated as 4.
  assign dwell_limited = (dwell > 3'd4) ? 3'd4 : dwell;
  assign dwell_now     = (sample_index == 11'd0) ? dwell_limited : block_dwell;
  assign block_last    = sample_index == ((11'd16 << dwell_now) - 11'd1);

  // The bin counter stays on the free-running clock, because its enable waits for block_last.
  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      bin <= '0;
    end else if (arrival_valid && block_last) begin
      bin <= bin + 8'd1;
    end
  end

  lateen_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (arrival_valid | ~enable | rst),
    .test_enable (test_se),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst || !enable) begin
      sample_index <= '0;
      phi          <= '0;
      block_dwell  <= '0;
      tag_first    <= 1'b0;
      tag_last     <= 1'b0;
      tag_bin      <= '0;
    end else begin
      block_dwell <= dwell_now;
      tag_first   <= sample_index == 11'd0;
      tag_last    <= block_last;
      tag_bin     <= bin;
      if (block_last) begin
        sample_index <= '0;
        phi          <= '0;
      end else begin
        sample_index <= sample_index + 11'd1;
        phi          <= phi + {bin, 2'b00};
      end
    end
  end

  // MIXER
  lateen_mixer u_mixer (
    .clk        (clk),
    .rst        (rst),
    .start      (arrival_valid & enable),
    .remix      (1'b0),
    .in_i       (arrival_i),
    .in_q       (arrival_q),
    .theta      (phi),
    .done       (mixer_done),
    .done_remix (mixer_done_remix),
    .out_i      (mixer_out_i),
    .out_q      (mixer_out_q),
    .test_se    (test_se)
  );

  // INTEGRATE AND DUMP
  always_ff @(posedge clk) begin
    if (rst) begin
      block_done <= 1'b0;
    end else begin
      block_done <= mixer_done & ~mixer_done_remix & enable & tag_last;
    end
  end

  lateen_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      ((mixer_done & enable) | rst),
    .test_enable (test_se),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (rst) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= (tag_first ? 26'sd0 : sum_i) + 26'(mixer_out_i);
      sum_q <= (tag_first ? 26'sd0 : sum_q) + 26'(mixer_out_q);
    end
  end

  // The block tags have no reset and hold through it.
  lateen_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (mixer_done & ~rst),
    .test_enable (test_se),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_bin   <= tag_bin;
    done_dwell <= block_dwell;
  end

  // A block sum is at most 2^17 times its length, so the average fits in 18 bits.
  assign average_shift = {1'b0, done_dwell} + 4'd4;
  assign average_i     = 18'(sum_i >>> average_shift);
  assign average_q     = 18'(sum_q >>> average_shift);
  assign magnitude_i   = average_i[17] ? 18'(-average_i) : 18'(average_i);
  assign magnitude_q   = average_q[17] ? 18'(-average_q) : 18'(average_q);

  // POWER
  // Ti^2 + Tq^2 by shift and add, 18 cycles per square, far inside the shortest block of 16 arrivals.
  // The operand registers have no reset and hold while the scanner is off.
  assign power_run = ~rst & enable;

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      squaring    <= 1'b0;
      square_step <= '0;
      power_ready <= 1'b0;
    end else if (block_done) begin
      squaring    <= 1'b1;
      square_step <= '0;
      power_ready <= 1'b0;
    end else if (squaring) begin
      square_step <= square_step + 6'd1;
      squaring    <= square_step != 6'd35;
      power_ready <= square_step == 6'd35;
    end else begin
      power_ready <= 1'b0;
    end
  end

  lateen_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (power_run & block_done),
    .test_enable (test_se),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    held_magnitude_q <= magnitude_q;
    power_bin        <= done_bin;
  end

  lateen_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (power_run & (block_done | squaring)),
    .test_enable (test_se),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    if (block_done) begin
      multiplicand    <= 36'(magnitude_i);
      multiplier_bits <= magnitude_i;
    end else if (square_step == 6'd17) begin
      multiplicand    <= 36'(held_magnitude_q);
      multiplier_bits <= held_magnitude_q;
    end else begin
      multiplicand    <= multiplicand << 1;
      multiplier_bits <= multiplier_bits >> 1;
    end
  end

  lateen_clock_gate u_power_sum_gate (
    .clk         (clk),
    .enable      (power_run & (block_done | (squaring & multiplier_bits[0]))),
    .test_enable (test_se),
    .gated_clk   (power_sum_clk)
  );

  always_ff @(posedge power_sum_clk) begin
    if (block_done) begin
      power_sum <= '0;
    end else begin
      power_sum <= power_sum + multiplicand;
    end
  end

  assign power = power_sum[35] ? 32'hFFFF_FFFF : power_sum[34:3];
  assign above = power > threshold;

  // MAP AND SWEEP STATUS
  assign sweep_end = power_ready & (power_bin == 8'd255);

  lateen_clock_gate u_map_gate (
    .clk         (clk),
    .enable      ((power_ready & enable) | rst),
    .test_enable (test_se),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (rst) begin
      active_map <= '0;
    end else begin
      active_map[power_bin] <= above;
    end
  end

  lateen_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      ((sweep_end & enable) | rst),
    .test_enable (test_se),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (rst) begin
      active_count <= '0;
      sweep_count  <= '0;
    end else begin
      active_count <= running_count + 9'(above);
      sweep_count  <= sweep_count + 16'd1;
    end
  end

  lateen_clock_gate u_running_gate (
    .clk         (clk),
    .enable      (power_ready | ~enable | rst),
    .test_enable (test_se),
    .gated_clk   (running_clk)
  );

  always_ff @(posedge running_clk) begin
    if (rst || !enable) begin
      running_count <= '0;
    end else if (power_bin == 8'd255) begin
      running_count <= '0;
    end else begin
      running_count <= running_count + 9'(above);
    end
  end

  // POWER MAP ACCESS
  // The scanner write goes first, and a management read waits for the next idle cycle.
  assign read_access = read_pending & ~write_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending  <= 1'b0;
      read_pending   <= 1'b0;
      read_returned  <= 1'b0;
      pmap_read_done <= 1'b0;
    end else begin
      write_pending  <= power_ready & enable;
      read_returned  <= read_access;
      pmap_read_done <= read_returned;
      if (pmap_read_request) begin
        read_pending <= 1'b1;
      end else if (read_access) begin
        read_pending <= 1'b0;
      end
    end
  end

  lateen_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (power_ready),
    .test_enable (test_se),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= power_bin;
    write_data    <= power;
  end

  lateen_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (pmap_read_request),
    .test_enable (test_se),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_address <= pmap_read_address;
  end

  lateen_sram_word u_pmap (
    .clk          (clk),
    .chip_enable  (write_pending | read_access),
    .write_enable (write_pending),
    .address      (write_pending ? write_address : read_address),
    .write_data   (write_data),
    .read_data    (sram_read_data)
  );

  // The macro output is registered without an enable, so the word is valid in the pmap_read_done cycle.
  always_ff @(posedge clk) begin
    pmap_read_data <= sram_read_data;
  end

endmodule
