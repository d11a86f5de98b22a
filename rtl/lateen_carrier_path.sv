// One carrier: NCO, down-mix, CIC decimation, tracking, CIC interpolation and remix.
module lateen_carrier_path #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int CARRIER = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               arrival_valid,
  input  logic [1:0]         arrival_phase,
  input  logic signed [17:0] arrival_i,
  input  logic signed [17:0] arrival_q,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               enable,          // the path runs regardless, and the sum leaves it out
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               track_enable,
  input  logic [4:0]         track_shift,
  input  logic [31:0]        fcw,
  input  logic               fcw_write,
  input  logic [15:0]        step_limit,
  input  logic [15:0]        fade_limit,
  input  logic               fading,
  output logic               dec_valid,
  output logic signed [17:0] dec_i,
  output logic signed [17:0] dec_q,
  input  logic               filt_valid,
  input  logic signed [17:0] filt_i,
  input  logic signed [17:0] filt_q,
  output logic               remix_valid,
  output logic signed [17:0] remix_i,
  output logic signed [17:0] remix_q,
  output logic [31:0]        track_corr,
  input  logic               test_se
);

  logic               strobe;
  logic               strobe_held;
  logic [9:0]         theta;
  logic [9:0]         theta_held;
  logic [3:0]         arrival_delay;
  logic               remix_start;
  logic               mixer_start;
  logic signed [17:0] mixer_in_i;
  logic signed [17:0] mixer_in_q;
  logic [9:0]         mixer_theta;
  logic               mixer_done;
  logic               mixer_done_remix;
  logic signed [17:0] mixer_out_i;
  logic signed [17:0] mixer_out_q;
  logic signed [17:0] interp_i;
  logic signed [17:0] interp_q;

  logic signed [17:0] store_i [2];
  logic signed [17:0] store_q [2];
  logic               write_slot;
  logic               read_slot;
  logic [1:0]         frames_started;
  logic signed [17:0] frame_i;
  logic signed [17:0] frame_q;
  logic               theta_clk;
  logic [1:0]         store_clk;

  assign strobe = arrival_valid & (arrival_phase == 2'd3);

  // NCO
  lateen_nco u_nco (
    .clk     (clk),
    .rst     (rst),
    .advance (arrival_valid),
    .fcw     (fcw),
    .corr    (track_corr),
    .theta   (theta),
    .test_se (test_se)
  );

  // MIXER SCHEDULE
  // Down-mix takes the four slots from the arrival, remix the four after it, both on theta[a].
  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_delay <= '0;
      strobe_held   <= 1'b0;
    end else begin
      arrival_delay <= {arrival_delay[2:0], arrival_valid};
      if (arrival_valid) begin
        strobe_held <= arrival_phase == 2'd3;
      end
    end
  end

  lateen_clock_gate u_theta_gate (
    .clk         (clk),
    .enable      (arrival_valid | rst),
    .test_enable (test_se),
    .gated_clk   (theta_clk)
  );

  always_ff @(posedge theta_clk) begin
    if (rst) begin
      theta_held <= '0;
    end else begin
      theta_held <= theta;
    end
  end

  assign remix_start = arrival_delay[3];
  assign mixer_start = arrival_valid | remix_start;
  assign mixer_in_i  = remix_start ? interp_i : arrival_i;
  assign mixer_in_q  = remix_start ? interp_q : arrival_q;
  assign mixer_theta = remix_start ? theta_held : theta;

  lateen_mixer u_mixer (
    .clk        (clk),
    .rst        (rst),
    .start      (mixer_start),
    .remix      (remix_start),
    .in_i       (mixer_in_i),
    .in_q       (mixer_in_q),
    .theta      (mixer_theta),
    .done       (mixer_done),
    .done_remix (mixer_done_remix),
    .out_i      (mixer_out_i),
    .out_q      (mixer_out_q),
    .test_se    (test_se)
  );

  // DECIMATOR
  lateen_cic_decimator u_decimator (
    .clk           (clk),
    .rst           (rst),
    .sample_valid  (mixer_done & ~mixer_done_remix),
    .sample_strobe (strobe_held),
    .sample_i      (mixer_out_i),
    .sample_q      (mixer_out_q),
    .out_valid     (dec_valid),
    .out_i         (dec_i),
    .out_q         (dec_q),
    .test_se       (test_se)
  );

  // FILTER OUTPUT STORE
  // e[n] waits here for the strobe of frame n + 2, and e[n + 1] can land on either side of that
  // strobe, so the two entries alternate by frame. The first two strobes use zero. Each entry has
  // its own gate, open once every two frames, and is a register of its own.
  for (genvar slot = 0; slot < 2; slot++) begin : g_store
    lateen_clock_gate u_gate (
      .clk         (clk),
      .enable      (filt_valid & (write_slot == 1'(slot))),
      .test_enable (test_se),
      .gated_clk   (store_clk[slot])
    );

    logic signed [17:0] entry_i;
    logic signed [17:0] entry_q;

    always_ff @(posedge store_clk[slot]) begin
      entry_i <= filt_i;
      entry_q <= filt_q;
    end

    assign store_i[slot] = entry_i;
    assign store_q[slot] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot     <= 1'b0;
      read_slot      <= 1'b0;
      frames_started <= 2'd0;
    end else begin
      if (filt_valid) begin
        write_slot <= ~write_slot;
      end
      if (strobe) begin
        if (frames_started == 2'd2) begin
          read_slot <= ~read_slot;
        end else begin
          frames_started <= frames_started + 2'd1;
        end
      end
    end
  end

  assign frame_i = (frames_started == 2'd2) ? store_i[read_slot] : 18'sd0;
  assign frame_q = (frames_started == 2'd2) ? store_q[read_slot] : 18'sd0;

  // TRACKING
  lateen_tracking_loop u_tracking (
    .clk          (clk),
    .rst          (rst),
    .frame_valid  (strobe),
    .frame_i      (frame_i),
    .frame_q      (frame_q),
    .track_enable (track_enable),
    .track_shift  (track_shift),
    .step_limit   (step_limit),
    .fade_limit   (fade_limit),
    .fading       (fading),
    .fcw_write    (fcw_write),
    .corr         (track_corr),
    .test_se      (test_se)
  );

  // INTERPOLATOR
  lateen_cic_interpolator u_interpolator (
    .clk           (clk),
    .rst           (rst),
    .frame_valid   (strobe),
    .frame_i       (frame_i),
    .frame_q       (frame_q),
    .sample_valid  (arrival_valid),
    .sample_strobe (arrival_phase == 2'd3),
    .out_i         (interp_i),
    .out_q         (interp_q),
    .test_se       (test_se)
  );

  // REMIX OUTPUT
  assign remix_valid = mixer_done & mixer_done_remix;
  assign remix_i     = mixer_out_i;
  assign remix_q     = mixer_out_q;

endmodule
