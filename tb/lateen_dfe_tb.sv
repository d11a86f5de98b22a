`timescale 1ns/1ps

module lateen_dfe_tb;

  // CARRIERS=4 selects the four-carrier block and its own case data
`ifdef CARRIERS
  localparam int NUM_CARRIERS = `CARRIERS;
  localparam string CASES = "tests/cases/carriers4/";
`else
  localparam int NUM_CARRIERS = 3;
  localparam string CASES = "tests/cases/";
`endif

  // METAL_REV is the metal revision that ID[15:8] must read
`ifndef METAL_REV
`define METAL_REV 0
`endif
  localparam logic [7:0] METAL_REVISION = `METAL_REV;
  localparam logic [31:0] ID_VALUE = {16'h4C44, METAL_REVISION, 8'(NUM_CARRIERS)};
  localparam int SAMPLES = 8192;
  localparam int CAPTURE = 1 << 17;
  localparam int SCRIPT_WORDS = 1024;
  localparam int REPLY_WORDS = 4096;
  localparam int MAX_LATENCY = 1024;
  localparam int ALIGN_WORDS = 64;
  localparam int WARMUP = 512;
  localparam int FADE_FIRST = 118;
  localparam int FADE_STARTS = 20;
  localparam int FADE_WINDOW = 16 * (FADE_STARTS + 64 + 16);
  localparam int FADES_CODE = 4;
  localparam int FADES_WINDOW = 16 * (FADE_STARTS + (1 << FADES_CODE) + 16);
  localparam int FADES_TAIL = 86;
  // frames between carrier fades, 128 at three carriers and 85 at four (see the case generator)
  localparam int FADES_SPACING = (SAMPLES / 16 - FADE_FIRST - FADES_WINDOW / 16 - FADES_TAIL) /
                                 (NUM_CARRIERS - 1);
  localparam logic [3:0] FADES_HALVES = 4'b0110;  // carriers that fade from active half 1
  localparam int WINDOW_WORDS = NUM_CARRIERS * FADE_STARTS * FADES_WINDOW;
  localparam int SWEEP_ARRIVALS = 4096;
  localparam real RESET_NS = 64.0;
  localparam real CONV_PERIOD_NS = 2.03451;
  localparam real MGMT_PERIOD_NS = 4.0;
  localparam real WATCHDOG_NS = 120000.0;
  localparam int RESTART_PERIOD = 2048;           // stimulus period of the restart case
  localparam int RESTART_RELEASE = 1027;          // cycle of each period, ahead of word 256
  localparam int RESTART_STEPS = 32;
  localparam int RESTART_FIRST_WORD = 252;        // first candidate start word, modulo 512
  localparam int RESTART_CANDIDATES = 8;
  localparam int RESTART_WINDOW = 1600;
  localparam int RESTART_COMPARE = 600;
  localparam int RX_FIFO_WORDS = 8;
  // conv_held cuts the stream at these conv_clk cycles, each in mid-frame, so that a word more or
  // less through the crossing leaves the last frame before the cut the same
  localparam int CUT_STEPS [2] = '{2192, 3200};
  localparam int CUT_FIRST [2] = '{542, 793};     // first candidate count of arrivals before a cut
  localparam int CUT_CANDIDATES = 8;
  localparam int CUT_WINDOW = 400;
  localparam int LAST = NUM_CARRIERS - 1;
  // Checks of one carrier address carrier 0 at three carriers and the added carrier 3 at four.
  localparam int FOCUS = (NUM_CARRIERS > 3) ? LAST : 0;

  localparam logic [7:0] OP_NOP = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_COEF_LOAD = 8'h03;
  localparam logic [7:0] OP_CROSSFADE = 8'h04;
  localparam logic [7:0] OP_PMAP_READ = 8'h05;

  localparam logic [7:0] ST_OK = 8'h00;
  localparam logic [7:0] ST_BAD_REQUEST = 8'h01;
  localparam logic [7:0] ST_REFUSED = 8'h02;
  localparam logic [7:0] ST_IN_RESET = 8'h03;
  localparam logic [7:0] ST_BAD_ADDRESS = 8'h04;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_RESET_STATE = 16'h0002;
  localparam logic [15:0] REG_SCAN_CTRL = 16'h0200;
  localparam logic [15:0] REG_THRESHOLD = 16'h0201;

  localparam logic [15:0] CARRIER_CTRL = 16'h0;
  localparam logic [15:0] NCO_FCW = 16'h1;
  localparam logic [15:0] TRACK_LIMIT = 16'h2;
  localparam logic [15:0] ACTIVE_HALF = 16'h3;
  localparam logic [15:0] TRACK_CORR = 16'h4;
  localparam logic [15:0] FADE_STATE = 16'h5;

  // DUT PORTS

  logic        dsp_clk = 1'b0;
  logic        conv_clk = 1'b0;
  logic        mgmt_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        dsp_rst_n = 1'b0;
  logic        conv_rst_n = 1'b0;
  logic        mgmt_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        test_se = 1'b0;
  logic        test_trigger = 1'b0;
  logic [7:0]  test_si = 8'h00;
  logic [7:0]  test_so;
  logic [15:0] conv_in_i = 16'h0000;
  logic [15:0] conv_in_q = 16'h0000;
  logic [15:0] conv_out_i;
  logic [15:0] conv_out_q;
  logic [31:0] mgmt_in_tdata = 32'h0;
  logic        mgmt_in_tvalid = 1'b0;
  logic        mgmt_in_tlast = 1'b0;
  logic        mgmt_in_tready;
  logic [31:0] mgmt_out_tdata;
  logic        mgmt_out_tvalid;
  logic        mgmt_out_tlast;
  logic        mgmt_out_tready = 1'b1;

`ifdef CARRIERS
  lateen_dfe4 dut (
`else
  lateen_dfe dut (
`endif
    .dsp_clk         (dsp_clk),
    .conv_clk        (conv_clk),
    .mgmt_clk        (mgmt_clk),
    .scan_clk        (scan_clk),
    .dsp_rst_n       (dsp_rst_n),
    .conv_rst_n      (conv_rst_n),
    .mgmt_rst_n      (mgmt_rst_n),
    .test_mode       (test_mode),
    .test_se         (test_se),
    .test_trigger    (test_trigger),
    .test_si         (test_si),
    .test_so         (test_so),
    .conv_in_i       (conv_in_i),
    .conv_in_q       (conv_in_q),
    .conv_out_i      (conv_out_i),
    .conv_out_q      (conv_out_q),
    .mgmt_in_tdata   (mgmt_in_tdata),
    .mgmt_in_tvalid  (mgmt_in_tvalid),
    .mgmt_in_tlast   (mgmt_in_tlast),
    .mgmt_in_tready  (mgmt_in_tready),
    .mgmt_out_tdata  (mgmt_out_tdata),
    .mgmt_out_tvalid (mgmt_out_tvalid),
    .mgmt_out_tlast  (mgmt_out_tlast),
    .mgmt_out_tready (mgmt_out_tready)
  );

  // RUN SETTINGS

  string test_name = "workload";
  real   period_ns = 0.90422;
  int    ppm = 0;
  int    seed = 1;
  int    errors = 0;
  int unsigned random_state;

  real dsp_half;
  real dsp_edge = 0.0;
  real dsp_stop_ns = 0.0;                         // added to the next low phase of dsp_clk, once
  real conv_edge = 0.3;
  real mgmt_edge = 0.7;

  function automatic int unsigned next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'((next_random() >> 8) % limit);
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d error(s)", errors);
    end
    $finish;
  endtask

  task automatic abort(input string message);
    fail(message);
    finish_run();
  endtask

  // CLOCKS

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "r1_slow") begin
      ppm = -500;
    end
    if (test_name == "r1_fast") begin
      ppm = 500;
    end
    void'($value$plusargs("ppm=%d", ppm));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h5eed0000 ^ seed;
    dsp_half = period_ns / (1.0 + ppm * 1.0e-6) / 2.0;
    forever begin
      dsp_edge = dsp_edge + dsp_half;
      #(dsp_edge - $realtime) dsp_clk = ~dsp_clk;
      if (dsp_clk == 1'b0 && dsp_stop_ns > 0.0) begin
        dsp_edge = dsp_edge + dsp_stop_ns;
        dsp_stop_ns = 0.0;
      end
    end
  end

  initial begin
    forever begin
      conv_edge = conv_edge + CONV_PERIOD_NS / 2.0;
      #(conv_edge - $realtime) conv_clk = ~conv_clk;
    end
  end

  initial begin
    forever begin
      mgmt_edge = mgmt_edge + MGMT_PERIOD_NS / 2.0;
      #(mgmt_edge - $realtime) mgmt_clk = ~mgmt_clk;
    end
  end

  real watchdog_ns = WATCHDOG_NS;

  initial begin
    #1.0;
    #(watchdog_ns - 1.0);
    abort("watchdog expired");
  end

  // CASE DATA

  logic [31:0] stimulus [SAMPLES];
  logic [31:0] expect_a [SAMPLES];
  logic [31:0] expect_b [SAMPLES];
  logic [31:0] expect_c [SAMPLES];
  logic [31:0] fade_windows [WINDOW_WORDS];
  logic [31:0] restart_windows [RESTART_CANDIDATES * RESTART_WINDOW];
  logic [31:0] cut_windows [2 * CUT_CANDIDATES * CUT_WINDOW];
  logic [33:0] script [SCRIPT_WORDS];
  logic [33:0] script_reply [SCRIPT_WORDS];

  function automatic logic [31:0] expected(input int which, input int index);
    case (which)
      0: return expect_a[index];
      1: return expect_b[index];
      default: return expect_c[index];
    endcase
  endfunction

  // CONVERTER SIDE

  // The driver releases conv_rst_n at a falling edge, so that the fourth rising
  // edge after release is unambiguous and takes stimulus[0].
  logic        conv_hold = 1'b1;
  logic        conv_pause = 1'b0;                 // capture mode, driver frozen
  int          conv_step = -1;
  logic [31:0] observed [CAPTURE];
  logic [31:0] junk;
  int          stimulus_index;

  initial begin
    forever begin
      @(negedge conv_clk);
      if (conv_pause) begin
        continue;
      end
      if (conv_hold) begin
        conv_step = -1;
      end else if (!conv_rst_n) begin
        conv_rst_n = 1'b1;
        conv_step = 0;
      end else begin
        if (conv_step >= 0 && conv_step < CAPTURE) begin
          observed[conv_step] = {conv_out_i, conv_out_q};
        end
        conv_step++;
      end

      stimulus_index = conv_step - 3;
      junk = next_random();
      if (conv_step >= 0 && stimulus_index >= 0) begin
        {conv_in_i, conv_in_q} = stimulus[stimulus_index % SAMPLES];
      end else begin
        {conv_in_i, conv_in_q} = junk;
      end
    end
  end

  task automatic wait_conv_step(input int step);
    while (conv_hold || conv_step < step) begin
      @(negedge conv_clk);
    end
  endtask

  task automatic hold_conv();
    conv_hold = 1'b1;
    conv_rst_n = 1'b0;
  endtask

  task automatic release_conv();
    conv_hold = 1'b0;
    wait_conv_step(0);
  endtask

  // OUTPUT CHECKS

  int latency;
  int matched;
  int compared;

  function automatic int align(input int which);
    int first;
    bit good;
    first = 0;
    while (first < SAMPLES - ALIGN_WORDS && expected(which, first) == 32'h0) begin
      first++;
    end
    for (int shift = 0; shift < MAX_LATENCY; shift++) begin
      good = 1'b1;
      for (int i = first; i < first + ALIGN_WORDS; i++) begin
        if (observed[i + shift] !== expected(which, i)) begin
          good = 1'b0;
          break;
        end
      end
      if (good) begin
        return shift;
      end
    end
    return -1;
  endfunction

  task automatic find_latency(input int which);
    wait_conv_step(MAX_LATENCY + 2 * WARMUP);
    latency = align(which);
    if (latency < 0) begin
      abort($sformatf("conv_out never matches the model (expectation %0d)", which));
    end
    $display("latency %0d conv_clk cycles", latency);
  endtask

  // Compares model samples first to last - 1, waiting for them as needed.
  task automatic compare(input int which, input int first, input int last, input string label);
    int misses;
    misses = 0;
    if (last > SAMPLES) begin
      fail($sformatf("%s: window ends at %0d, past the case's %0d samples", label, last, SAMPLES));
      last = SAMPLES;
    end
    wait_conv_step(last + latency + 1);
    for (int i = first; i < last; i++) begin
      compared++;
      if (observed[i + latency] === expected(which, i)) begin
        matched++;
      end else begin
        misses++;
        if (misses <= 5) begin
          fail($sformatf("%s: sample %0d is %08h, model %08h", label, i,
                         observed[i + latency], expected(which, i)));
        end
      end
    end
    $display("%s: samples %0d to %0d, %0d mismatched", label, first, last - 1, misses);
  endtask

  // The fade's start frame is left to the crossing, so the output around it
  // must match the model for one of the start frames that the timing allows.
  task automatic check_fade_window(input int base, input int first_frame, input int window,
                                   input string label);
    int first;
    int misses;
    int best;
    int best_misses;
    first = 16 * first_frame;
    wait_conv_step(first + window + latency + 1);
    best = 0;
    best_misses = window + 1;
    for (int start = 0; start < FADE_STARTS; start++) begin
      misses = 0;
      for (int i = 0; i < window; i++) begin
        if (observed[first + i + latency] !== fade_windows[base + start * window + i]) begin
          misses++;
        end
      end
      if (misses < best_misses) begin
        best_misses = misses;
        best = start;
      end
    end
    if (best_misses == 0) begin
      $display("%s from frame %0d: samples %0d to %0d match", label, first_frame + best, first,
               first + window - 1);
    end else begin
      fail($sformatf("%s matches no start frame from %0d to %0d (best %0d, %0d mismatched)",
                     label, first_frame, first_frame + FADE_STARTS - 1, first_frame + best,
                     best_misses));
    end
  endtask

  task automatic check_fade();
    check_fade_window(0, FADE_FIRST, FADE_WINDOW, "fade");
  endtask

  task automatic print_throughput(input int first, input int last);
    real figure;
    matched = 0;
    compared = 0;
    compare(0, first, last, "steady state");
    figure = real'(matched) / real'(last - first);
    $display("FIGURE samples_per_conv_cycle %0.4f", figure);
  endtask

  // Checks that conv_out is zero from the second conv_clk edge after
  // conv_rst_n falls.
  task automatic check_conv_out_zero(input int cycles, input string label);
    repeat (2) @(posedge conv_clk);
    for (int i = 0; i < cycles; i++) begin
      @(negedge conv_clk);
      if ({conv_out_i, conv_out_q} !== 32'h0) begin
        fail($sformatf("%s: conv_out %04h %04h in reset", label, conv_out_i, conv_out_q));
        break;
      end
    end
  endtask

  // After a conv reset alone the tx FIFO restarts empty, and eight new words take
  // at least 32 conv_clk cycles to come, so conv_out stays zero that long.
  task automatic check_refill_zero(input string label);
    wait_conv_step(32);
    for (int i = 0; i < 32; i++) begin
      if (observed[i] !== 32'h0) begin
        fail($sformatf("%s: conv_out %08h %0d conv_clk cycles after the release", label,
                       observed[i], i + 1));
        break;
      end
    end
  endtask

  // MANAGEMENT STREAMS

  logic [32:0] reply_words [REPLY_WORDS];
  int          reply_write = 0;
  int          reply_read = 0;
  logic [31:0] packet [72];
  logic [31:0] reply [300];
  int          reply_length;
  logic [7:0]  reply_status;
  logic [7:0]  tag = 8'h80;
  real         last_sent_ns;
  real         reply_ns;
  real         coef_load_ns = 0.0;
  real         coef_load_bound_ns;

  // Words are taken only outside reset, because a random start state may
  // present one before the reset has acted.
  int mgmt_reset_cycles = 0;

  always @(posedge mgmt_clk) begin
    if (mgmt_rst_n !== 1'b1) begin
      mgmt_reset_cycles++;
      if (mgmt_reset_cycles > 12 && mgmt_out_tvalid !== 1'b0) begin
        fail("mgmt_out_tvalid high with mgmt_rst_n asserted");
      end
    end else begin
      mgmt_reset_cycles = 0;
      if (mgmt_out_tvalid === 1'b1 && mgmt_out_tready === 1'b1) begin
        reply_words[reply_write % REPLY_WORDS] = {mgmt_out_tlast, mgmt_out_tdata};
        reply_write++;
      end
    end
  end

  task automatic send_word(input logic [31:0] data, input logic last);
    int waited;
    @(negedge mgmt_clk);
    mgmt_in_tvalid = 1'b1;
    mgmt_in_tdata = data;
    mgmt_in_tlast = last;
    waited = 0;
    forever begin
      @(posedge mgmt_clk);
      if (mgmt_in_tready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 5000) begin
        abort("mgmt_in_tready held low for 20 us");
      end
    end
    last_sent_ns = $realtime;
  endtask

  task automatic end_packet();
    @(negedge mgmt_clk);
    mgmt_in_tvalid = 1'b0;
    mgmt_in_tlast = 1'b0;
  endtask

  task automatic send_packet(input int length);
    for (int i = 0; i < length; i++) begin
      send_word(packet[i], i == length - 1);
    end
    end_packet();
  endtask

  task automatic await_reply(input real timeout_ns);
    real start;
    bit done;
    start = $realtime;
    done = 1'b0;
    reply_length = 0;
    while (!done) begin
      while (reply_read == reply_write) begin
        @(negedge mgmt_clk);
        if ($realtime - start > timeout_ns) begin
          abort($sformatf("no response within %0.0f ns", timeout_ns));
        end
      end
      if (reply_length == 0) begin
        reply_ns = $realtime;
      end
      reply[reply_length] = reply_words[reply_read % REPLY_WORDS][31:0];
      done = reply_words[reply_read % REPLY_WORDS][32];
      reply_read++;
      reply_length++;
      if (reply_length >= 300) begin
        abort("response longer than any request allows");
      end
    end
    reply_status = reply[0][15:8];
  endtask

  // A read of count registers of one carrier whose response waits on mgmt_out, with tready low.
  task automatic hold_read_response(input int carrier, input int count);
    mgmt_out_tready = 1'b0;
    tag++;
    packet[0] = {OP_READ, tag, carrier_register(carrier, CARRIER_CTRL)};
    packet[1] = 32'(count);
    send_packet(2);
    for (int i = 0; mgmt_out_tvalid !== 1'b1; i++) begin
      @(negedge mgmt_clk);
      if (i > 2500) begin
        abort($sformatf("no response to a read of %0d registers", count));
      end
    end
  endtask

  task automatic flush_replies();
    reply_read = reply_write;
  endtask

  // Sends packet[1..body] under a new header and checks the response header.
  task automatic transact(input logic [7:0] opcode, input logic [15:0] operand,
                          input int body);
    tag++;
    packet[0] = {opcode, tag, operand};
    send_packet(body + 1);
    await_reply(20000.0);
    if (reply[0][31:24] !== opcode || reply[0][23:16] !== tag || reply[0][7:0] !== 8'h00) begin
      fail($sformatf("response header %08h to request %08h", reply[0], packet[0]));
    end
    if (reply_status !== ST_OK && reply_length != 1) begin
      fail($sformatf("status %0h with %0d data words", reply_status, reply_length - 1));
    end
  endtask

  task automatic expect_status(input logic [7:0] status, input string label);
    if (reply_status !== status) begin
      fail($sformatf("%s: status %0h, expected %0h", label, reply_status, status));
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    packet[1] = value;
    transact(OP_WRITE, address, 1);
  endtask

  task automatic read_registers(input logic [15:0] address, input int count);
    packet[1] = count;
    transact(OP_READ, address, 1);
    if (reply_status === ST_OK && reply_length != count + 1) begin
      fail($sformatf("read of %0d registers gave %0d words", count, reply_length - 1));
    end
  endtask

  function automatic logic [15:0] carrier_register(input int carrier, input logic [15:0] offset);
    return 16'h0100 + 16'(16 * carrier) + offset;
  endfunction

  // Reads one register until (value & mask) == want, within timeout_ns.
  task automatic poll(input logic [15:0] address, input logic [31:0] mask,
                      input logic [31:0] want, input real timeout_ns, input string label);
    real start;
    start = $realtime;
    forever begin
      read_registers(address, 1);
      if (reply_status === ST_OK && (reply[1] & mask) === want) begin
        break;
      end
      if ($realtime - start > timeout_ns) begin
        abort($sformatf("%s: register %04h still %08h", label, address, reply[1]));
      end
      repeat (8) @(negedge mgmt_clk);
    end
  endtask

  task automatic wait_ready(input real timeout_ns);
    real start;
    start = $realtime;
    while (mgmt_in_tready !== 1'b1) begin
      @(negedge mgmt_clk);
      if ($realtime - start > timeout_ns) begin
        abort("mgmt_in_tready did not rise after reset");
      end
    end
  endtask

  // SCRIPTS

  // Plays a generated script and compares every response word. A coefficient
  // load must answer within 40 dsp_clk cycles per word plus 100 mgmt_clk
  // cycles for the crossings.
  task automatic run_script(input string name);
    int index;
    int start;
    int length;
    int expect_index;
    logic [33:0] expected;
    $readmemh({CASES, name, ".hex"}, script);
    $readmemh({CASES, name, "_resp.hex"}, script_reply);
    index = 0;
    expect_index = 0;
    while (script[index][33] !== 1'b1) begin
      start = index;
      while (script[index][32] !== 1'b1) begin
        index++;
      end
      length = index - start + 1;
      for (int i = 0; i < length; i++) begin
        packet[i] = script[start + i][31:0];
      end
      send_packet(length);
      await_reply(20000.0);
      if (packet[0][31:24] == OP_COEF_LOAD) begin
        if (reply_ns - last_sent_ns > coef_load_ns) begin
          coef_load_ns = reply_ns - last_sent_ns;
        end
        if (reply_ns - last_sent_ns > coef_load_bound_ns) begin
          fail($sformatf("%s: coefficient load answered after %0.1f ns", name,
                         reply_ns - last_sent_ns));
        end
      end
      for (int i = 0; i < reply_length; i++) begin
        expected = script_reply[expect_index];

        // The case data hold ID[15:8] at revision 0, so those bits are compared with METAL_REV instead.
        if (i == 1 && packet[0][31:24] == OP_READ && packet[0][15:0] == REG_ID) begin
          if (reply[i][15:8] !== METAL_REVISION) begin
            fail($sformatf("%s: ID %08h reads metal revision %02h, expected %02h", name, reply[i],
                           reply[i][15:8], METAL_REVISION));
          end
          expected[15:8] = reply[i][15:8];
        end

        if (reply[i] !== expected[31:0] || (i == reply_length - 1) !== expected[32]) begin
          fail($sformatf("%s: response word %0d is %08h, expected %09h", name, i, reply[i], expected));
        end
        expect_index++;
      end
      index++;
    end
  endtask

  task automatic load_case(input string name, input string first, input string second,
                           input string third);
    $readmemh({CASES, name, "_stim.hex"}, stimulus);
    $readmemh({CASES, name, "_", first, ".hex"}, expect_a);
    if (second != "") begin
      $readmemh({CASES, name, "_", second, ".hex"}, expect_b);
    end
    if (third != "") begin
      $readmemh({CASES, name, "_", third, ".hex"}, expect_c);
    end
  endtask

  // RESETS

  task automatic random_phase();
    #(0.05 + random_below(3900) * 0.001);
  endtask

  // Input after a management reset is discarded through the first tlast, so
  // every reset is followed by a one-word NOP that gets no response.
  task automatic send_flush_nop();
    tag++;
    packet[0] = {OP_NOP, tag, 16'h0};
    send_packet(1);
  endtask

  // All three resets from time zero for the given length, with the conv domain
  // held until the configuration is in.
  task automatic power_on(input real length_ns);
    dsp_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    hold_conv();
    #(length_ns);
    dsp_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    wait_ready(10000.0);
    flush_replies();
    send_flush_nop();
  endtask

  // Restarts the dsp domain while the conv domain is held, so that the next
  // conv release starts every carrier path at arrival 0 of the stimulus.
  task automatic clean_restart();
    hold_conv();
    repeat (4) @(negedge conv_clk);
    random_phase();
    dsp_rst_n = 1'b0;
    #(RESET_NS);
    dsp_rst_n = 1'b1;
    poll(REG_RESET_STATE, 32'h1, 32'h0, 5000.0, "dsp reset release");
    read_registers(carrier_register(0, TRACK_CORR), 1);
    expect_status(ST_OK, "first dsp read after the rewrite");
  endtask

  task automatic check_status_clean(input string label);
    read_registers(REG_STATUS, 1);
    expect_status(ST_OK, label);
    if (reply[1][1:0] !== 2'b00) begin
      fail($sformatf("%s: STATUS %08h (TX_UNDERFLOW or RX_OVERFLOW)", label, reply[1]));
    end
  endtask

  // Saved master copy of every carrier's RW registers and the scanner's.
  logic [31:0] saved [NUM_CARRIERS * 4 + 2];

  task automatic save_configuration();
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      read_registers(carrier_register(c, CARRIER_CTRL), 4);
      for (int k = 0; k < 4; k++) begin
        saved[4 * c + k] = reply[k + 1];
      end
    end
    read_registers(REG_SCAN_CTRL, 2);
    saved[4 * NUM_CARRIERS] = reply[1];
    saved[4 * NUM_CARRIERS + 1] = reply[2];
  endtask

  task automatic check_configuration(input string label);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      read_registers(carrier_register(c, CARRIER_CTRL), 4);
      expect_status(ST_OK, label);
      for (int k = 0; k < 4; k++) begin
        if (reply[k + 1] !== saved[4 * c + k]) begin
          fail($sformatf("%s: register %04h reads %08h, was %08h", label,
                         carrier_register(c, 16'(k)), reply[k + 1], saved[4 * c + k]));
        end
      end
    end
    read_registers(REG_SCAN_CTRL, 2);
    if (reply[1] !== saved[4 * NUM_CARRIERS] || reply[2] !== saved[4 * NUM_CARRIERS + 1]) begin
      fail($sformatf("%s: scanner registers %08h %08h", label, reply[1], reply[2]));
    end
  endtask

  // Asserts mgmt_rst_n between clock edges and checks that tready falls with
  // the pin and that no beat transfers while it is low.
  task automatic pulse_mgmt_reset(input real length_ns, input string label);
    @(posedge mgmt_clk);
    random_phase();
    mgmt_rst_n = 1'b0;
    #0.01;
    if (mgmt_in_tready !== 1'b0) begin
      fail($sformatf("%s: mgmt_in_tready still high 10 ps after mgmt_rst_n fell", label));
    end
    fork
      begin
        #(length_ns - 0.01);
        mgmt_rst_n = 1'b1;
      end
      begin
        while (mgmt_rst_n === 1'b0) begin
          @(posedge mgmt_clk or posedge mgmt_rst_n);
          if (mgmt_rst_n === 1'b0 && mgmt_in_tvalid === 1'b1 && mgmt_in_tready !== 1'b0) begin
            fail($sformatf("%s: beat accepted while mgmt_rst_n is low", label));
          end
        end
      end
    join
  endtask

  // TRACKING LIMITS

  // Samples TRACK_CORR and bounds each change by the limit times the frames
  // that can have passed between the two reads.
  task automatic check_track_steps(input int carrier, input int limit, input int smaller_limit,
                                   input string label);
    logic [31:0] previous;
    real         previous_ns;
    real         start_ns;
    int          frames;
    int          delta;
    bit          moved;
    bit          above_smaller;
    moved = 1'b0;
    above_smaller = 1'b0;
    previous_ns = $realtime;
    read_registers(carrier_register(carrier, TRACK_CORR), 1);
    previous = reply[1];
    for (int k = 0; k < 12; k++) begin
      repeat (16 * k) @(negedge conv_clk);
      start_ns = $realtime;
      read_registers(carrier_register(carrier, TRACK_CORR), 1);
      expect_status(ST_OK, label);
      frames = int'(($realtime - previous_ns) / (16.0 * CONV_PERIOD_NS)) + 1;
      delta = int'(reply[1] - previous);
      if (delta != 0) begin
        moved = 1'b1;
      end
      if (delta > limit * frames || -delta > limit * frames) begin
        fail($sformatf("%s: TRACK_CORR moved by %0d in at most %0d frames, limit %0d", label,
                       delta, frames, limit));
      end
      if (delta > smaller_limit * frames || -delta > smaller_limit * frames) begin
        above_smaller = 1'b1;
      end
      previous = reply[1];
      previous_ns = start_ns;
    end
    if (!moved) begin
      fail($sformatf("%s: TRACK_CORR never moved, so the limit is untested", label));
    end
    if (smaller_limit > 0 && !above_smaller) begin
      fail($sformatf("%s: no change above %0d per frame, so the step limit is untested", label,
                     smaller_limit));
    end
  endtask

  // CAPTURE

  logic [31:0] capture_values [$];
  logic [33:0] mgmt_outputs;
  int          mgmt_moves;

  // One trigger: conv_out at every conv_clk cycle while test_trigger is high
  // and after it falls, with repeats dropped. At four carriers the management
  // outputs must move only in the first 16 conv_clk cycles after the rising
  // edge, which cover the trigger's synchronizer and both mgmt_clk pulses.
  task automatic capture_trigger(input int high_cycles, input int low_cycles);
    capture_values.delete();
    capture_values.push_back({conv_out_i, conv_out_q});
    mgmt_outputs = {mgmt_out_tvalid, mgmt_out_tlast, mgmt_out_tdata};
    @(negedge conv_clk);
    test_trigger = 1'b1;
    for (int i = 0; i < high_cycles + low_cycles; i++) begin
      @(negedge conv_clk);
      if (i == high_cycles) begin
        test_trigger = 1'b0;
      end
      if ({conv_out_i, conv_out_q} !== capture_values[$]) begin
        capture_values.push_back({conv_out_i, conv_out_q});
      end
      if (NUM_CARRIERS > 3 &&
          {mgmt_out_tvalid, mgmt_out_tlast, mgmt_out_tdata} !== mgmt_outputs) begin
        mgmt_outputs = {mgmt_out_tvalid, mgmt_out_tlast, mgmt_out_tdata};
        mgmt_moves++;
        if (i >= 16) begin
          fail($sformatf("mgmt_out moved %0d conv_clk cycles after the trigger rose", i + 1));
        end
      end
    end
  endtask

  task automatic check_status_bits(input logic [1:0] want, input string label);
    read_registers(REG_STATUS, 1);
    expect_status(ST_OK, label);
    if (reply[1][1:0] !== want) begin
      fail($sformatf("%s: STATUS %08h, RX_OVERFLOW and TX_UNDERFLOW should be %02b", label,
                     reply[1], want));
    end
  endtask

  // TESTS

  task automatic test_workload();
    load_case("workload", "expect", "", "");
    power_on(100.0);
    run_script("workload_setup");
    release_conv();
    find_latency(0);
    print_throughput(WARMUP, SAMPLES);
    check_status_clean("after the workload");
    run_script("workload_final");
    $display("FIGURE coef_load_ns %0.1f", coef_load_ns);

    // sweep count and active bins, read halfway through the second sweep
    wait_conv_step(4 * (SWEEP_ARRIVALS + SWEEP_ARRIVALS / 2));
    run_script("workload_scan");
    $display("SCAN_STATUS %08h at conv_clk cycle %0d", reply[1], conv_step);
  endtask

  task automatic test_adjacent();
    load_case("adjacent", "expect", "", "");
    power_on(100.0);
    run_script("adjacent_setup");
    release_conv();
    find_latency(0);
    compare(0, WARMUP, 6144, (NUM_CARRIERS > 3) ? "three carriers 20 MHz apart, one off beside" :
                                                 "two carriers 20 MHz apart");
    check_status_clean("after the adjacent carriers");
    run_script("adjacent_errors");
  endtask

  task automatic test_presets();
    int mark;
    logic [15:0] ctrl0;
    load_case("fade", "before", "after", "preset");
    $readmemh({CASES, "fade_during.hex"}, fade_windows);
    power_on(100.0);
    run_script("fade_setup");
    ctrl0 = carrier_register(FOCUS, CARRIER_CTRL);
    release_conv();
    find_latency(0);

    // crossfade preset 0 over 64 frames
    mark = conv_step;
    transact(OP_CROSSFADE, {4'(FOCUS), 3'd0, 5'd0, 4'd6}, 0);
    expect_status(ST_OK, "crossfade");
    compare(0, WARMUP, mark - latency, "preset 0 up to the crossfade");

    // requests that meet the running fade
    transact(OP_CROSSFADE, {4'(FOCUS), 3'd1, 5'd0, 4'd2}, 0);
    expect_status(ST_REFUSED, "crossfade during a fade");
    write_register(ctrl0, 32'h0000_0011);
    expect_status(ST_REFUSED, "preset change during a fade");
    for (int k = 1; k <= 32; k++) begin
      packet[k] = 32'h0000_1234;
    end
    transact(OP_COEF_LOAD, {4'(FOCUS), 3'd0, 1'b0, 8'd0}, 32);
    expect_status(ST_REFUSED, "coefficient load to the fading preset");
    write_register(carrier_register(FOCUS, ACTIVE_HALF), 32'h0000_0000);
    expect_status(ST_REFUSED, "ACTIVE_HALF write during a fade");
    read_registers(carrier_register(FOCUS, FADE_STATE), 1);
    expect_status(ST_OK, "FADE_STATE read");
    if (reply[1][3:0] !== 4'b0001) begin
      fail($sformatf("FADE_STATE %08h, preset 0 should still be fading", reply[1]));
    end
    read_registers(ctrl0, 1);
    if (reply[1] !== 32'h0000_0001) begin
      fail($sformatf("CARRIER_CTRL %08h after the refused preset change", reply[1]));
    end
    read_registers(REG_STATUS, 1);
    if (reply[1][2] !== 1'b1) begin
      fail("REFUSED_SEEN not set");
    end
    write_register(REG_STATUS, 32'h0000_0004);

    // fade end, flipped bit, load to the new standby half
    poll(carrier_register(FOCUS, FADE_STATE), 32'h1, 32'h0, 10000.0, "fade end");
    poll(carrier_register(FOCUS, ACTIVE_HALF), 32'hFF, 32'h01, 2000.0, "flipped bit");
    mark = conv_step;
    for (int k = 1; k <= 32; k++) begin
      packet[k] = 32'h0000_0000;
    end
    transact(OP_COEF_LOAD, {4'(FOCUS), 3'd0, 1'b0, 8'd0}, 32);
    expect_status(ST_OK, "load to the standby half after the fade");
    compare(1, mark - latency + 600, mark - latency + 1400, "preset 0 after the fade");
    check_fade();

    // switch to preset 1
    write_register(ctrl0, 32'h0000_0011);
    expect_status(ST_OK, "preset change");
    mark = conv_step;
    compare(2, mark - latency + 600, mark - latency + 1400, "preset 1");

    // dsp reset alone in mid-traffic
    random_phase();
    dsp_rst_n = 1'b0;
    read_registers(REG_RESET_STATE, 1);
    if (reply_status !== ST_OK || reply[1][0] !== 1'b1) begin
      fail($sformatf("RESET_STATE %08h during the dsp reset", reply[1]));
    end
    read_registers(carrier_register(FOCUS, TRACK_CORR), 1);
    expect_status(ST_IN_RESET, "dsp read during the dsp reset");
    write_register(carrier_register(1, NCO_FCW), 32'h0123_4567);
    expect_status(ST_IN_RESET, "dsp write during the dsp reset");
    fork
      begin
        #(RESET_NS);
        dsp_rst_n = 1'b1;
      end
      begin
        read_registers(carrier_register(FOCUS, ACTIVE_HALF), 1);
      end
    join
    if (reply_status !== ST_OK && reply_status !== ST_IN_RESET) begin
      fail($sformatf("status %0h at the end of the dsp reset", reply_status));
    end
    poll(REG_RESET_STATE, 32'h1, 32'h0, 5000.0, "dsp reset release");
    read_registers(carrier_register(1, NCO_FCW), 2);
    if (reply[1] !== 32'h0123_4567) begin
      fail($sformatf("NCO_FCW %08h, the write in reset should reach the master copy", reply[1]));
    end
    if (reply[2] !== 32'h0000_0000) begin
      fail($sformatf("TRACK_LIMIT %08h changed", reply[2]));
    end
    read_registers(carrier_register(FOCUS, ACTIVE_HALF), 1);
    if (reply[1] !== 32'h0000_0001) begin
      fail($sformatf("ACTIVE_HALF %08h after the dsp reset", reply[1]));
    end

    // preset 0 again, which is live only if its active-half bit was restored
    write_register(ctrl0, 32'h0000_0001);
    expect_status(ST_OK, "preset change back");
    clean_restart();
    release_conv();
    find_latency(1);
    compare(1, WARMUP, 3000, "preset 0 after dsp reset, restored half");
  endtask

  // After a conv reset alone the carrier paths go on from the arrivals they have had. conv_out
  // must follow the model for one of the candidate counts of arrivals before the cut, and the
  // parity of the last frame started before it is returned.
  task automatic check_cut(input int cut, input string label, output int parity);
    int base;
    int count;
    bit good;
    wait_conv_step(CUT_WINDOW + latency + 33);
    for (int c = 0; c < CUT_CANDIDATES; c++) begin
      base = (cut * CUT_CANDIDATES + c) * CUT_WINDOW;
      for (int shift = latency - 8; shift <= latency + 32; shift++) begin
        good = 1'b1;
        for (int i = 0; i < CUT_WINDOW; i++) begin
          if (observed[i + shift] !== cut_windows[base + i]) begin
            good = 1'b0;
            break;
          end
        end
        if (good) begin
          count = CUT_FIRST[cut] + c;
          parity = ((count - 4) / 4) % 2;
          $display("%s: %0d arrivals before the cut, frame %0d last, latency %0d", label, count,
                   (count - 4) / 4, shift);
          return;
        end
      end
    end
    parity = -1;
    fail($sformatf("%s: conv_out follows the model for no count of arrivals from %0d to %0d",
                   label, CUT_FIRST[cut], CUT_FIRST[cut] + CUT_CANDIDATES - 1));
  endtask

  task automatic wait_cut(input int cut);
    if (conv_step > CUT_STEPS[cut]) begin
      fail($sformatf("conv reset %0d late, at conv_clk cycle %0d", cut, conv_step));
    end
    wait_conv_step(CUT_STEPS[cut]);
    random_phase();
    hold_conv();
  endtask

  task automatic test_conv_held();
    real start;
    int parity [2];
    load_case("workload", "expect", "", "");
    $readmemh({CASES, "conv_restart_windows.hex"}, cut_windows);
    power_on(100.0);
    run_script("workload_setup");
    release_conv();
    find_latency(0);
    compare(0, WARMUP, 2048, "workload before the conv reset");

    // hold the conv domain mid-traffic
    wait_cut(0);
    check_conv_out_zero(64, "conv reset");
    read_registers(REG_RESET_STATE, 1);
    if (reply[1][1] !== 1'b1) begin
      fail($sformatf("RESET_STATE %08h with the conv domain in reset", reply[1]));
    end
    for (int k = 1; k <= 32; k++) begin
      packet[k] = 32'(k * 37);
    end
    transact(OP_COEF_LOAD, {4'(LAST), 3'd3, 1'b0, 8'd0}, 32);
    expect_status(ST_OK, "load with conv held");
    $display("FIGURE coef_load_held_ns %0.1f", reply_ns - last_sent_ns);
    if (reply_ns - last_sent_ns > coef_load_bound_ns) begin
      fail($sformatf("load with conv held answered after %0.1f ns", reply_ns - last_sent_ns));
    end
    start = $realtime;
    read_registers(carrier_register(LAST, FADE_STATE), 1);
    expect_status(ST_OK, "readback with conv held");
    if ($realtime - start > 40 * dsp_half * 2.0 + 400.0) begin
      fail($sformatf("readback with conv held took %0.1f ns", $realtime - start));
    end
    check_conv_out_zero(16, "conv reset, after the load");

    // the carrier paths go on from where the stream stopped
    release_conv();
    check_cut(0, "workload after a conv reset alone", parity[0]);

    // the live filters are untouched
    clean_restart();
    load_case("rounding", "expect", "", "");
    release_conv();
    find_latency(0);
    compare(0, WARMUP, 3000, "rounding case after the conv reset");

    // A frame's output waits two frames for its strobe, and across a cut the next frame's
    // output lands first. The second cut, at the shortest reset, follows a frame of the other
    // parity.
    wait_cut(1);
    #(RESET_NS);
    release_conv();
    check_cut(1, "rounding case after a short conv reset", parity[1]);
    if (parity[0] >= 0 && parity[0] == parity[1]) begin
      fail("both conv resets followed frames of one parity");
    end
  endtask

  task automatic test_review();
    int mark;
    load_case("fade", "before", "after", "preset");
    $readmemh({CASES, "fade_during.hex"}, fade_windows);
    power_on(100.0);
    run_script("fade_setup");
    release_conv();
    find_latency(0);

    // load to a fading preset
    transact(OP_CROSSFADE, {4'(FOCUS), 3'd0, 5'd0, 4'd6}, 0);
    expect_status(ST_OK, "crossfade");
    for (int k = 1; k <= 32; k++) begin
      packet[k] = 32'h0000_4321;
    end
    transact(OP_COEF_LOAD, {4'(FOCUS), 3'd0, 1'b0, 8'd0}, 32);
    expect_status(ST_REFUSED, "coefficient load to the fading preset");
    read_registers(carrier_register(FOCUS, FADE_STATE), 1);
    if (reply[1][0] !== 1'b1) begin
      fail($sformatf("FADE_STATE %08h, the refused load came after the fade", reply[1]));
    end
    poll(carrier_register(FOCUS, FADE_STATE), 32'h1, 32'h0, 10000.0, "fade end");
    poll(carrier_register(FOCUS, ACTIVE_HALF), 32'hFF, 32'h01, 2000.0, "flipped bit");
    mark = conv_step;
    check_fade();
    save_configuration();

    // management reset between packets after the fade, NOP first
    repeat (3) @(negedge mgmt_clk);
    pulse_mgmt_reset(RESET_NS, "reset between packets");
    flush_replies();
    wait_ready(10000.0);
    send_flush_nop();
    transact(OP_READ, REG_ID, 1);
    expect_status(ST_OK, "read after the flushing NOP");
    check_configuration("read-back after a reset between packets");

    // response cut off after two words
    hold_read_response(0, 6);
    @(negedge mgmt_clk);
    mgmt_out_tready = 1'b1;
    repeat (2) @(posedge mgmt_clk);
    @(negedge mgmt_clk);
    mgmt_out_tready = 1'b0;
    pulse_mgmt_reset(RESET_NS, "reset mid-response");
    flush_replies();
    mgmt_out_tready = 1'b1;
    wait_ready(10000.0);
    send_flush_nop();
    read_registers(REG_ID, 1);
    expect_status(ST_OK, "read after a cut response");

    // request cut off mid-packet
    tag++;
    packet[0] = {OP_COEF_LOAD, tag, 4'd1, 3'd5, 1'b0, 8'd0};
    for (int k = 1; k <= 32; k++) begin
      packet[k] = 32'h0000_7777;
    end
    for (int k = 0; k < 10; k++) begin
      send_word(packet[k], 1'b0);
    end
    @(negedge mgmt_clk);
    mgmt_in_tdata = packet[10];
    pulse_mgmt_reset(RESET_NS, "reset mid-packet");
    flush_replies();
    wait_ready(10000.0);
    for (int k = 10; k <= 32; k++) begin
      send_word(packet[k], k == 32);
    end
    end_packet();
    transact(OP_NOP, 16'h0, 0);
    expect_status(ST_OK, "NOP after the rest of the cut packet");
    read_registers(REG_ID, 1);
    expect_status(ST_OK, "read after the cut packet");
    check_configuration("read-back after a reset mid-packet");

    // reset in each mgmt_clk cycle of a write crossing to the dsp domain
    for (int k = 0; k < 10; k++) begin
      tag++;
      packet[0] = {OP_WRITE, tag, REG_THRESHOLD};
      packet[1] = 32'(k + 1);
      send_packet(2);
      repeat (k) @(posedge mgmt_clk);
      pulse_mgmt_reset(RESET_NS, $sformatf("reset %0d cycles after a write", k));
      flush_replies();
      wait_ready(10000.0);
      send_flush_nop();
      read_registers(REG_THRESHOLD, 1);
      expect_status(ST_OK, "THRESHOLD read after the reset");
      if (reply[1] !== 32'(k + 1) && reply[1] !== saved[4 * NUM_CARRIERS + 1]) begin
        fail($sformatf("THRESHOLD %08h after a reset %0d cycles into its write", reply[1], k));
      end
      saved[4 * NUM_CARRIERS + 1] = reply[1];
    end

    // the dsp side ran on through all of it
    compare(1, mark - latency + 600, SAMPLES, "preset 0 after the fade, across management resets");
    check_status_clean("after the management resets");
  endtask

  // Every RW register reads its reset value of zero.
  task automatic check_master_zero(input string label);
    read_registers(REG_SCAN_CTRL, 2);
    expect_status(ST_OK, label);
    if (reply[1] !== 32'h0 || reply[2] !== 32'h0) begin
      fail($sformatf("%s: SCAN_CTRL %08h, THRESHOLD %08h", label, reply[1], reply[2]));
    end
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      read_registers(carrier_register(c, CARRIER_CTRL), 4);
      expect_status(ST_OK, label);
      for (int k = 1; k <= 4; k++) begin
        if (reply[k] !== 32'h0) begin
          fail($sformatf("%s: carrier %0d register %0d reads %08h", label, c, k - 1, reply[k]));
        end
      end
    end
  endtask

  task automatic test_resets();
    int offset;
    logic [31:0] fcw0;
    logic [31:0] written;
    logic [7:0]  write_tag;
    load_case("workload", "expect", "", "");

    // all three together at their minimum length, from whatever state
    fork
      begin
        dsp_rst_n = 1'b0;
        mgmt_rst_n = 1'b0;
        hold_conv();
        #(RESET_NS);
        dsp_rst_n = 1'b1;
        mgmt_rst_n = 1'b1;
        conv_hold = 1'b0;
      end
      begin
        #1.0;
        send_flush_nop();
        read_registers(REG_ID, 1);
        if (reply[1] !== ID_VALUE) begin
          fail($sformatf("ID %08h in the first access after power-on, expected %08h", reply[1], ID_VALUE));
        end
      end
    join
    poll(REG_RESET_STATE, 32'h3, 32'h0, 5000.0, "release of all resets");
    repeat (200) @(negedge conv_clk);
    for (int i = 0; i < 200; i++) begin
      @(negedge conv_clk);
      if ({conv_out_i, conv_out_q} !== 32'h0) begin
        fail("conv_out not zero with every carrier disabled");
        break;
      end
    end

    // configuration while samples flow
    run_script("workload_setup");
    read_registers(carrier_register(FOCUS, NCO_FCW), 1);
    fcw0 = reply[1];
    repeat (1000) @(negedge conv_clk);

    // conv reset alone, with a request at its end
    random_phase();
    conv_hold = 1'b1;
    conv_rst_n = 1'b0;
    check_conv_out_zero(20, "conv reset alone");
    fork
      conv_hold = 1'b0;
      read_registers(REG_RESET_STATE, 1);
    join
    expect_status(ST_OK, "access as the conv reset ends");
    if (NUM_CARRIERS > 3) begin
      check_refill_zero("conv reset alone");
    end
    repeat (1000) @(negedge conv_clk);
    if ({conv_out_i, conv_out_q} === 32'h0) begin
      fail("conv_out silent 2 us after the conv reset");
    end

    // dsp reset alone, stepped two dsp_clk cycles at a time through a register
    // write crossing over, with a read presented in the first mgmt_clk cycle
    // after the release
    for (int k = 0; k < 20; k++) begin
      written = (k % 2 == 0) ? 32'h1357_9BDF : fcw0;
      tag++;
      write_tag = tag;
      packet[0] = {OP_WRITE, tag, carrier_register(FOCUS, NCO_FCW)};
      packet[1] = written;
      send_packet(2);
      offset = 2 * k + random_below(2);
      repeat (offset) @(posedge dsp_clk);
      random_phase();
      dsp_rst_n = 1'b0;
      #(RESET_NS);
      dsp_rst_n = 1'b1;
      tag++;
      packet[0] = {OP_READ, tag, carrier_register(FOCUS, TRACK_CORR)};
      packet[1] = 32'd1;
      send_packet(2);
      await_reply(10000.0);
      if (reply[0][23:16] !== write_tag ||
          (reply_status !== ST_OK && reply_status !== ST_IN_RESET)) begin
        fail($sformatf("response %08h to a write %0d cycles before a dsp reset", reply[0], offset));
      end
      await_reply(10000.0);
      if (reply[0][23:16] !== tag ||
          (reply_status !== ST_OK && reply_status !== ST_IN_RESET)) begin
        fail($sformatf("response %08h to the first access after a dsp reset", reply[0]));
      end
      poll(REG_RESET_STATE, 32'h1, 32'h0, 5000.0, "dsp reset release");
      read_registers(carrier_register(FOCUS, NCO_FCW), 1);
      if (reply[1] !== written) begin
        fail($sformatf("NCO_FCW master copy %08h after a dsp reset", reply[1]));
      end
    end

    // mgmt reset alone at its minimum length, mid-packet
    tag++;
    packet[0] = {OP_WRITE, tag, carrier_register(FOCUS, NCO_FCW)};
    packet[1] = 32'h2468_ACE0;
    packet[2] = 32'h0000_0000;
    send_word(packet[0], 1'b0);
    @(negedge mgmt_clk);
    mgmt_in_tdata = packet[1];
    pulse_mgmt_reset(RESET_NS, "mgmt reset alone");
    flush_replies();
    wait_ready(10000.0);
    send_word(packet[1], 1'b0);
    send_word(packet[2], 1'b1);
    end_packet();
    read_registers(carrier_register(FOCUS, NCO_FCW), 1);
    if (reply[1] !== fcw0) begin
      fail($sformatf("NCO_FCW %08h read back after the mgmt reset", reply[1]));
    end

    // conv reset at each conv_clk cycle of the tx FIFO's read cadence and at
    // random dsp_clk phases
    for (int k = 0; k < 8; k++) begin
      repeat (40 + k) @(negedge conv_clk);
      repeat (random_below(9)) @(negedge dsp_clk);
      random_phase();
      conv_hold = 1'b1;
      conv_rst_n = 1'b0;
      #(RESET_NS);
      conv_hold = 1'b0;
      if (NUM_CARRIERS > 3) begin
        check_refill_zero($sformatf("conv reset %0d of the read cadence", k));
      end
    end
    repeat (300) @(negedge conv_clk);

    // dsp and mgmt resets with the management unit released first, whose
    // read-back then finds the dsp side in reset and keeps the reset values
    if (NUM_CARRIERS > 3) begin
      write_register(REG_THRESHOLD, 32'h0001_2345);
      expect_status(ST_OK, "THRESHOLD write before the resets");
      random_phase();
      dsp_rst_n = 1'b0;
      mgmt_rst_n = 1'b0;
      #(RESET_NS);
      mgmt_rst_n = 1'b1;
      wait_ready(10000.0);
      flush_replies();
      send_flush_nop();
      check_master_zero("management read-back with the dsp side in reset");
      dsp_rst_n = 1'b1;
      poll(REG_RESET_STATE, 32'h1, 32'h0, 5000.0, "dsp reset release");
      check_master_zero("dsp side rewritten from the master copy");
    end

    // all three together mid-traffic, then the whole workload from the start
    random_phase();
    dsp_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    hold_conv();
    #(RESET_NS);
    dsp_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    wait_ready(10000.0);
    send_flush_nop();
    read_registers(carrier_register(FOCUS, ACTIVE_HALF), 2);
    if (reply[1] !== 32'h0 || reply[2] !== 32'h0) begin
      fail($sformatf("master copy %08h %08h after all resets", reply[1], reply[2]));
    end
    if (NUM_CARRIERS > 3) begin
      check_master_zero("after all resets");
    end
    run_script("workload_setup");
    write_register(REG_STATUS, 32'h0000_0007);
    release_conv();
    find_latency(0);
    compare(0, WARMUP, 4096, "workload after the reset tests");
    check_status_clean("after the reset tests");
  endtask

  // Requests that meet a running fade of carrier c, each refused with nothing done.
  task automatic check_fade_refusals(input int c);
    write_register(carrier_register(c, CARRIER_CTRL), 32'h0000_0011);
    expect_status(ST_REFUSED, $sformatf("carrier %0d preset change during its fade", c));
    transact(OP_CROSSFADE, {4'(c), 3'd1, 5'd0, 4'(FADES_CODE)}, 0);
    expect_status(ST_REFUSED, $sformatf("carrier %0d second crossfade", c));
    write_register(carrier_register(c, ACTIVE_HALF), {31'd0, FADES_HALVES[c]});
    expect_status(ST_REFUSED, $sformatf("carrier %0d ACTIVE_HALF write during its fade", c));
    read_registers(carrier_register(c, FADE_STATE), 1);
    if (reply[1][3:0] !== 4'b0001) begin
      fail($sformatf("carrier %0d FADE_STATE %08h, the fade ended among the refused requests",
                     c, reply[1]));
    end
    read_registers(carrier_register(c, CARRIER_CTRL), 1);
    if (reply[1] !== 32'h0000_0001) begin
      fail($sformatf("carrier %0d CARRIER_CTRL %08h after the refused preset change", c, reply[1]));
    end
  endtask

  task automatic test_fades();
    int mark;
    int target;
    logic [31:0] flipped;
    load_case("fades", "before", "after", "");
    $readmemh({CASES, "fades_during.hex"}, fade_windows);
    power_on(100.0);
    run_script("fades_setup");
    release_conv();
    find_latency(0);

    // one fade per carrier, those in FADES_HALVES from active half 1
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      target = MAX_LATENCY + 2 * WARMUP + 16 * FADES_SPACING * c;
      if (conv_step > target) begin
        fail($sformatf("crossfade of carrier %0d issued late, at conv_clk cycle %0d", c, conv_step));
      end
      wait_conv_step(target);
      mark = conv_step;
      transact(OP_CROSSFADE, {4'(c), 3'd0, 5'd0, 4'(FADES_CODE)}, 0);
      expect_status(ST_OK, "crossfade");
      if (c == 0) begin
        compare(0, WARMUP, mark - latency, "every carrier before the fades");
      end
      if (NUM_CARRIERS > 3) begin
        check_fade_refusals(c);
      end
      check_fade_window(c * FADE_STARTS * FADES_WINDOW, FADE_FIRST + FADES_SPACING * c,
                        FADES_WINDOW, $sformatf("carrier %0d fade", c));

      poll(carrier_register(c, FADE_STATE), 32'h1, 32'h0, 10000.0, "fade end");
      flipped = FADES_HALVES[c] ? 32'h00 : 32'h01;
      poll(carrier_register(c, ACTIVE_HALF), 32'hFF, flipped, 2000.0, "flipped bit");
    end
    // a one-frame fade of preset 1, which no carrier has selected
    transact(OP_CROSSFADE, {4'(LAST), 3'd1, 5'd0, 4'd0}, 0);
    expect_status(ST_OK, "crossfade of an unselected preset");
    poll(carrier_register(LAST, FADE_STATE), 32'h1, 32'h0, 2000.0, "unselected fade end");
    flipped = FADES_HALVES[LAST] ? 32'h02 : 32'h03;
    poll(carrier_register(LAST, ACTIVE_HALF), 32'hFF, flipped, 2000.0, "flipped bit of preset 1");
    if (conv_step - latency > SAMPLES) begin
      fail($sformatf("unselected fade ran past the case, at conv_clk cycle %0d", conv_step));
    end
    compare(1, 16 * (FADE_FIRST + FADES_SPACING * (NUM_CARRIERS - 1)) + FADES_WINDOW, SAMPLES,
            "every carrier after its fade");

    // loads to the presets whose fades have ended
    for (int k = 1; k <= 32; k++) begin
      packet[k] = 32'(100 * k);
    end
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      transact(OP_COEF_LOAD, {4'(c), 3'd0, 1'b0, 8'd0}, 32);
      expect_status(ST_OK, $sformatf("load to carrier %0d after its fade", c));
    end
    transact(OP_COEF_LOAD, {4'(LAST), 3'd1, 1'b0, 8'd0}, 32);
    expect_status(ST_OK, "load to preset 1 after its fade");
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      read_registers(carrier_register(c, ACTIVE_HALF), 1);
      flipped = {30'd0, c == LAST, !FADES_HALVES[c]};
      if (reply[1] !== flipped) begin
        fail($sformatf("carrier %0d ACTIVE_HALF %08h after the loads", c, reply[1]));
      end
    end
    check_status_clean("after the fades");

    // step limit, then the fade limit during a long fade
    write_register(carrier_register(1, TRACK_LIMIT), {16'd5, 16'd600});
    expect_status(ST_OK, "TRACK_LIMIT write");
    read_registers(carrier_register(1, TRACK_LIMIT), 1);
    if (reply[1] !== {16'd5, 16'd600}) begin
      fail($sformatf("TRACK_LIMIT reads %08h", reply[1]));
    end
    write_register(carrier_register(1, CARRIER_CTRL), 32'h0000_0003);
    expect_status(ST_OK, "tracking on");
    check_track_steps(1, 600, 5, "step limit");
    transact(OP_CROSSFADE, {4'd1, 3'd0, 5'd0, 4'd8}, 0);
    expect_status(ST_OK, "long crossfade");
    read_registers(carrier_register(1, FADE_STATE), 1);
    if (reply[1][0] !== 1'b1) begin
      fail($sformatf("FADE_STATE %08h before the fade-limit samples", reply[1]));
    end
    check_track_steps(1, 5, 0, "fade limit");
    read_registers(carrier_register(1, FADE_STATE), 1);
    if (reply[1][0] !== 1'b1) begin
      fail($sformatf("FADE_STATE %08h, the fade ended among the fade-limit samples", reply[1]));
    end
    poll(carrier_register(1, FADE_STATE), 32'h1, 32'h0, 12000.0, "long fade end");

    // A dsp reset clears the correction, and a limit of zero in both the
    // reset value and the master copy must keep it at zero through the rewrite.
    write_register(carrier_register(LAST, CARRIER_CTRL), 32'h0000_0003);
    for (int k = 0; k < 6; k++) begin
      write_register(carrier_register(LAST, TRACK_LIMIT), 32'h0100_0400);
      expect_status(ST_OK, "TRACK_LIMIT before the dsp reset");
      repeat (20 + 7 * k) @(negedge conv_clk);
      random_phase();
      dsp_rst_n = 1'b0;
      fork
        #(RESET_NS);
        begin
          write_register(carrier_register(LAST, TRACK_LIMIT), 32'h0000_0000);
          expect_status(ST_IN_RESET, "TRACK_LIMIT write in the dsp reset");
        end
      join
      dsp_rst_n = 1'b1;
      poll(REG_RESET_STATE, 32'h1, 32'h0, 5000.0, "dsp reset release");
      read_registers(carrier_register(LAST, TRACK_CORR), 2);
      expect_status(ST_OK, "TRACK_CORR after the dsp reset");
      if (reply[1] !== 32'h0 || reply[2] !== 32'h0) begin
        fail($sformatf("TRACK_CORR %08h, TRACK_LIMIT %08h after a dsp reset with a zero limit",
                       reply[1], reply[2]));
      end
      repeat (200) @(negedge conv_clk);
      read_registers(carrier_register(LAST, TRACK_CORR), 1);
      if (reply[1] !== 32'h0) begin
        fail($sformatf("TRACK_CORR %08h with a zero step limit", reply[1]));
      end
    end
  endtask

  task automatic test_capture();
    int next;
    int changes;
    logic [31:0] held;
    logic [31:0] want [$];
    load_case("saturate", "expect", "", "");
    power_on(100.0);
    run_script("saturate_setup");
    release_conv();
    find_latency(0);
    compare(0, WARMUP, 4096, (NUM_CARRIERS > 3) ? "four carriers at the sum's rails" :
                                                 "three carriers at the sum's rails");
    check_status_clean("with the carrier sum at its rails");

    // dsp_clk at half rate for 2 us
    dsp_half = 2.0 * dsp_half;
    repeat (1000) @(negedge conv_clk);
    dsp_half = dsp_half / 2.0;
    repeat (500) @(negedge conv_clk);
    check_status_bits(2'b11, "after a slow dsp_clk");
    write_register(REG_STATUS, 32'h0000_0001);
    check_status_bits(2'b10, "after clearing TX_UNDERFLOW");
    write_register(REG_STATUS, 32'h0000_0002);
    check_status_bits(2'b00, "after clearing RX_OVERFLOW");
    repeat (500) @(negedge conv_clk);
    check_status_bits(2'b00, "at full dsp_clk rate again");

    clean_restart();
    release_conv();
    find_latency(0);
    compare(0, WARMUP, 3000, "after the overflow");
    check_status_clean("after the overflow");

    // At four carriers a response waits on mgmt_out, to be sent on the
    // management pulses of the triggers.
    if (NUM_CARRIERS > 3) begin
      hold_read_response(FOCUS, 4);
    end

    // capture from a steady stream, stopped just after a driver edge
    @(negedge conv_clk);
    #0.1;
    conv_pause = 1'b1;
    test_mode = 1'b1;
    next = conv_step;
    held = {conv_out_i, conv_out_q};
    if (held !== observed[next - 1]) begin
      fail("conv_out moved as capture began");
    end
    for (int i = 0; i < 40; i++) begin
      @(negedge conv_clk);
      if ({conv_out_i, conv_out_q} !== held) begin
        fail("conv_out moved in capture before any trigger");
        break;
      end
    end

    // two conv_clk pulses per trigger, each the next sample of the stream
    changes = 0;
    mgmt_moves = 0;
    mgmt_out_tready = 1'b1;
    for (int t = 0; t < 3; t++) begin
      capture_trigger(40, 20);
      want.delete();
      want.push_back(held);
      for (int k = 0; k < 2; k++) begin
        if (expected(0, next + k - latency) !== want[$]) begin
          want.push_back(expected(0, next + k - latency));
        end
      end
      if (capture_values != want) begin
        fail($sformatf("trigger %0d: conv_out went %p, expected %p", t, capture_values, want));
      end
      changes += want.size() - 1;
      held = expected(0, next + 1 - latency);
      next += 2;
    end
    if (changes == 0) begin
      fail("the six captured samples equal the held one, so the pulses are unseen");
    end
    $display("capture: three triggers gave samples %0d to %0d", next - 6, next - 1);
    if (NUM_CARRIERS > 3 && mgmt_moves == 0) begin
      fail("mgmt_out never moved in capture, so the management pulses are unseen");
    end

    // With two dsp_clk pulses per trigger the engine cannot keep up with an
    // arrival every two triggers, so both FIFO flags must be set.
    for (int t = 0; t < 100; t++) begin
      capture_trigger(24, 8);
      if (capture_values.size() > 3) begin
        fail($sformatf("trigger %0d: conv_out took %0d values", t + 3, capture_values.size() - 1));
      end
    end
    @(negedge conv_clk);
    test_mode = 1'b0;
    repeat (50) @(negedge conv_clk);
    if (NUM_CARRIERS > 3) begin
      flush_replies();
    end
    check_status_bits(2'b11, "after 100 capture triggers");

    // back to functional mode through reset
    conv_pause = 1'b0;
    power_on(100.0);
    run_script("saturate_setup");
    release_conv();
    find_latency(0);
    compare(0, WARMUP, 3000, "after capture");
    check_status_clean("after capture");
  endtask

  // DSP RESTARTS

  // Returns the latency with which conv_out follows one of the restarted
  // model's windows from sample RESTART_COMPARE on, or -1.
  function automatic int match_restart(input int first_word, input int start_latency,
                                       output int candidate);
    int base;
    bit good;
    for (int c = 0; c < RESTART_CANDIDATES; c++) begin
      base = c * RESTART_WINDOW;
      for (int shift = start_latency - 8; shift <= start_latency + 64; shift++) begin
        good = 1'b1;
        for (int i = RESTART_COMPARE; i < RESTART_WINDOW; i++) begin
          if (observed[4 * (first_word + c) + i + shift] !== restart_windows[base + i]) begin
            good = 1'b0;
            break;
          end
        end
        if (good) begin
          candidate = c;
          return shift;
        end
      end
    end
    candidate = -1;
    return -1;
  endfunction

  task automatic test_restart();
    int release_step;
    int answer_step;
    int first_word;
    int candidate;
    int back;
    int leading;
    int start_latency;
    int lowest;
    int highest;
    load_case("restart", "expect", "", "");
    $readmemh({CASES, "restart_windows.hex"}, restart_windows);
    power_on(100.0);
    run_script("restart_setup");
    release_conv();
    find_latency(0);
    start_latency = latency;
    compare(0, WARMUP, 4096, (NUM_CARRIERS > 3) ? "three carriers at DC before the dsp resets" :
                                                 "two carriers at DC before the dsp resets");
    check_status_clean("before the dsp resets");
    lowest = MAX_LATENCY;
    highest = 0;

    // The rx FIFO fills most when the conv side restarts just before one of
    // its write slots (one every 4 conv_clk cycles), since the 64-cycle clear
    // then spans the most slots. The specification does not place those slots,
    // so the release steps through one slot period and the worst phase is
    // among the steps.
    for (int step = 0; step < RESTART_STEPS; step++) begin
      release_step = RESTART_PERIOD * (step + 3) + RESTART_RELEASE;
      first_word = RESTART_PERIOD / 4 * (step + 3) + RESTART_FIRST_WORD;
      wait_conv_step(release_step - 40);
      dsp_rst_n = 1'b0;
      wait_conv_step(release_step);
      #(step * 4.0 * CONV_PERIOD_NS / RESTART_STEPS);
      dsp_rst_n = 1'b1;

      // The enable bits are rewritten at an arrival that the crossing decides,
      // so the output is compared only from 64 samples after the first
      // dsp-side read answered OK, which comes after the rewrite.
      poll(REG_RESET_STATE, 32'h1, 32'h0, 5000.0, "dsp reset release");
      read_registers(carrier_register(0, TRACK_CORR), 1);
      expect_status(ST_OK, "first dsp read after the rewrite");
      answer_step = conv_step;

      wait_conv_step(4 * (first_word + RESTART_CANDIDATES) + RESTART_WINDOW + start_latency + 66);
      back = match_restart(first_word, start_latency, candidate);
      if (back < 0) begin
        fail($sformatf("restart %0d: conv_out follows the model from no start word %0d to %0d",
                       step, first_word, first_word + RESTART_CANDIDATES - 1));
      end else begin
        if (4 * (first_word + candidate) + RESTART_COMPARE < answer_step + 64) begin
          fail($sformatf("restart %0d: registers rewritten by conv_clk cycle %0d, after the %s",
                         step, answer_step, "first compared sample"));
        end
        // A word waits behind at most the rx FIFO's 8 words of 4 conv_clk
        // cycles each, so the output is back within 32 cycles of the start-up
        // latency.
        if (back > start_latency + 4 * RX_FIFO_WORDS) begin
          fail($sformatf("restart %0d: latency %0d after the dsp reset, start-up %0d", step, back,
                         start_latency));
        end
        leading = 0;
        while (leading < RESTART_WINDOW &&
               restart_windows[candidate * RESTART_WINDOW + leading] === 32'h0) begin
          leading++;
        end
        for (int t = release_step; t < 4 * (first_word + candidate) + leading + back; t++) begin
          if (observed[t] !== 32'h0) begin
            fail($sformatf("restart %0d: conv_out %08h at conv_clk cycle %0d, %s", step,
                           observed[t], t, "before the restarted output"));
            break;
          end
        end
        lowest = (back < lowest) ? back : lowest;
        highest = (back > highest) ? back : highest;
      end
      read_registers(REG_STATUS, 1);
      if (reply[1][1:0] !== 2'b00) begin
        fail($sformatf("restart %0d: STATUS %08h (TX_UNDERFLOW or RX_OVERFLOW)", step, reply[1]));
        write_register(REG_STATUS, 32'h0000_0003);
      end
    end
    $display("dsp restarts: %0d, latency %0d to %0d conv_clk cycles, start-up %0d", RESTART_STEPS,
             lowest, highest, start_latency);
  endtask

  // REQUEST ERRORS

  task automatic check_request_error(input logic want, input string label);
    read_registers(REG_STATUS, 1);
    expect_status(ST_OK, {label, ": STATUS read"});
    if (reply[1][3] !== want) begin
      fail($sformatf("%s: STATUS %08h, REQUEST_ERROR should be %0d", label, reply[1], want));
    end
  endtask

  int request_error_causes = 0;

  // Sends packet[1..body] under a new header, expects the error status, then REQUEST_ERROR set and
  // cleared again by a write of one.
  task automatic request_error_case(input logic [7:0] opcode, input logic [15:0] operand,
                                    input int body, input logic [7:0] status, input string label);
    transact(opcode, operand, body);
    expect_status(status, label);
    request_error_causes++;
    check_request_error(1'b1, label);
    write_register(REG_STATUS, 32'h0000_0008);
    expect_status(ST_OK, {label, ": clearing write"});
    check_request_error(1'b0, {label, ", cleared"});
  endtask

  task automatic set_request_error(input string label);
    packet[1] = 32'h0;
    transact(OP_NOP, 16'h0, 1);
    expect_status(ST_BAD_REQUEST, label);
    check_request_error(1'b1, label);
  endtask

  task automatic test_request_error();
    logic [15:0] unmapped;
    unmapped = 16'h0003;
    load_case("fade", "before", "after", "preset");
    power_on(100.0);
    read_registers(REG_ID, 1);
    expect_status(ST_OK, "ID read");
    if (reply[1] !== ID_VALUE) begin
      fail($sformatf("ID %08h, expected %08h", reply[1], ID_VALUE));
    end
    check_request_error(1'b0, "after power-on");

    // packet length
    packet[1] = 32'h0;
    request_error_case(OP_NOP, 16'h0, 1, ST_BAD_REQUEST, "NOP with a body word");
    request_error_case(OP_WRITE, REG_THRESHOLD, 0, ST_BAD_REQUEST, "WRITE without data");
    packet[1] = 32'd0;
    request_error_case(OP_READ, REG_ID, 1, ST_BAD_REQUEST, "READ of 0 registers");
    packet[1] = 32'd65;
    request_error_case(OP_READ, REG_ID, 1, ST_BAD_REQUEST, "READ of 65 registers");
    packet[1] = 32'd1;
    packet[2] = 32'd1;
    request_error_case(OP_READ, REG_ID, 2, ST_BAD_REQUEST, "READ with two count words");
    for (int k = 1; k <= 32; k++) begin
      packet[k] = 32'(k);
    end
    request_error_case(OP_COEF_LOAD, {4'(FOCUS), 3'd2, 1'b0, 8'd0}, 31, ST_BAD_REQUEST,
                       "COEF_LOAD of 31 words");
    packet[1] = 32'h0;
    request_error_case(OP_CROSSFADE, {4'(FOCUS), 3'd2, 5'd0, 4'd3}, 1, ST_BAD_REQUEST,
                       "CROSSFADE with a body word");

    // opcode
    request_error_case(8'h06, 16'h0, 0, ST_BAD_REQUEST, "opcode 06");
    request_error_case(8'hFF, 16'h0, 0, ST_BAD_REQUEST, "opcode FF");

    // carrier and count
    for (int k = 1; k <= 32; k++) begin
      packet[k] = 32'(k);
    end
    request_error_case(OP_COEF_LOAD, {4'(NUM_CARRIERS), 3'd2, 1'b0, 8'd0}, 32, ST_BAD_REQUEST,
                       "COEF_LOAD to carrier NUM_CARRIERS");
    request_error_case(OP_COEF_LOAD, {4'd15, 3'd2, 1'b0, 8'd0}, 32, ST_BAD_REQUEST,
                       "COEF_LOAD to carrier 15");
    request_error_case(OP_CROSSFADE, {4'(NUM_CARRIERS), 3'd2, 5'd0, 4'd3}, 0, ST_BAD_REQUEST,
                       "CROSSFADE to carrier NUM_CARRIERS");
    packet[1] = 32'd0;
    request_error_case(OP_PMAP_READ, 16'h0, 1, ST_BAD_REQUEST, "PMAP_READ of 0 bins");
    packet[1] = 32'd257;
    request_error_case(OP_PMAP_READ, 16'h0, 1, ST_BAD_REQUEST, "PMAP_READ of 257 bins");

    // read address
    packet[1] = 32'd1;
    request_error_case(OP_READ, unmapped, 1, ST_BAD_ADDRESS, "READ of address 0003");
    packet[1] = 32'd1;
    request_error_case(OP_READ, carrier_register(NUM_CARRIERS, CARRIER_CTRL), 1, ST_BAD_ADDRESS,
                       "READ of carrier NUM_CARRIERS");
    packet[1] = 32'd2;
    request_error_case(OP_READ, carrier_register(FOCUS, FADE_STATE), 1, ST_BAD_ADDRESS,
                       "READ past FADE_STATE");

    // write address
    packet[1] = 32'h0;
    request_error_case(OP_WRITE, unmapped, 1, ST_BAD_ADDRESS, "WRITE to address 0003");
    packet[1] = 32'h0;
    request_error_case(OP_WRITE, carrier_register(NUM_CARRIERS, NCO_FCW), 1, ST_BAD_ADDRESS,
                       "WRITE to carrier NUM_CARRIERS");

    $display("request_error: %0d bad requests, each from a cleared bit", request_error_causes);

    // OK leaves the bit
    transact(OP_NOP, 16'h0, 0);
    expect_status(ST_OK, "NOP");
    write_register(REG_THRESHOLD, 32'h0000_1234);
    expect_status(ST_OK, "THRESHOLD write");
    for (int k = 1; k <= 32; k++) begin
      packet[k] = 32'(k);
    end
    transact(OP_COEF_LOAD, {4'(FOCUS), 3'd2, 1'b0, 8'd0}, 32);
    expect_status(ST_OK, "COEF_LOAD");
    check_request_error(1'b0, "after OK responses");

    // REFUSED leaves the bit
    write_register(REG_STATUS, 32'h0000_0008);
    run_script("fade_setup");
    release_conv();
    transact(OP_CROSSFADE, {4'(FOCUS), 3'd0, 5'd0, 4'd6}, 0);
    expect_status(ST_OK, "crossfade");
    transact(OP_COEF_LOAD, {4'(FOCUS), 3'd0, 1'b0, 8'd0}, 32);
    expect_status(ST_REFUSED, "coefficient load to the fading preset");
    write_register(carrier_register(FOCUS, ACTIVE_HALF), 32'h0000_0000);
    expect_status(ST_REFUSED, "ACTIVE_HALF write during the fade");
    check_request_error(1'b0, "after REFUSED responses");
    poll(carrier_register(FOCUS, FADE_STATE), 32'h1, 32'h0, 10000.0, "fade end");
    poll(carrier_register(FOCUS, ACTIVE_HALF), 32'hFF, 32'h01, 2000.0, "flipped bit");

    // IN_RESET leaves the bit
    write_register(REG_STATUS, 32'h0000_0008);
    random_phase();
    dsp_rst_n = 1'b0;
    read_registers(carrier_register(FOCUS, TRACK_CORR), 1);
    expect_status(ST_IN_RESET, "dsp read during the dsp reset");
    write_register(carrier_register(FOCUS, TRACK_LIMIT), 32'h0);
    expect_status(ST_IN_RESET, "dsp write during the dsp reset");
    check_request_error(1'b0, "after IN_RESET responses");
    dsp_rst_n = 1'b1;
    poll(REG_RESET_STATE, 32'h1, 32'h0, 5000.0, "dsp reset release");
    read_registers(carrier_register(FOCUS, TRACK_CORR), 1);
    expect_status(ST_OK, "first dsp read after the rewrite");

    // write one to clear
    set_request_error("set before the clear checks");
    write_register(REG_STATUS, 32'h0000_0000);
    check_request_error(1'b1, "after writing zero to STATUS");
    write_register(REG_STATUS, 32'h0000_0007);
    check_request_error(1'b1, "after writing ones to STATUS bits 2 to 0");
    write_register(REG_STATUS, 32'h0000_0008);
    check_request_error(1'b0, "after writing one to STATUS bit 3");

    // A clear is a word of a WRITE and an error is a response header, which leaves only after
    // every word of its own packet and every earlier response, so the two never meet in one cycle
    // at the ports. The nearest cases are a WRITE that clears the bit and then stops at a bad
    // address, and a bad request right behind a clearing WRITE.
    set_request_error("set before the clearing WRITE with a bad address");
    packet[1] = 32'h0000_0008;
    packet[2] = 32'h0;
    packet[3] = 32'h0;
    transact(OP_WRITE, REG_STATUS, 3);
    expect_status(ST_BAD_ADDRESS, "WRITE of STATUS, RESET_STATE and address 0003");
    check_request_error(1'b1, "after a clear and a bad address in one WRITE");
    tag++;
    packet[0] = {OP_WRITE, tag, REG_STATUS};
    packet[1] = 32'h0000_0008;
    send_packet(2);
    tag++;
    packet[0] = {OP_NOP, tag, 16'h0};
    packet[1] = 32'h0;
    send_packet(2);
    await_reply(20000.0);
    expect_status(ST_OK, "clearing write ahead of a bad request");
    await_reply(20000.0);
    if (reply[0][23:16] !== tag) begin
      fail($sformatf("response %08h, expected tag %02h", reply[0], tag));
    end
    expect_status(ST_BAD_REQUEST, "NOP with a body word behind the clearing write");
    check_request_error(1'b1, "after a clear followed by a bad request");

    // management reset
    pulse_mgmt_reset(RESET_NS, "management reset");
    flush_replies();
    wait_ready(10000.0);
    send_flush_nop();
    check_request_error(1'b0, "after the management reset");
  endtask

  // NCO_FCW WRITES

  localparam int FCW_WORDS = 3;                   // new words after the old one
  localparam int FCW_SEND_ARRIVALS = 124;         // send time after the conv release
  localparam int FCW_FIRST_LANDING = 126;
  localparam int FCW_CANDIDATES = 10;
  localparam int FCW_TAIL_FIRST = 4 * FCW_FIRST_LANDING;
  localparam int FCW_TAIL_LAST = 4 * (FCW_FIRST_LANDING + FCW_CANDIDATES) + 150;
  localparam int FCW_TAIL = FCW_TAIL_LAST - FCW_TAIL_FIRST;
  localparam int FCW_MAX_CYCLES = 16;             // dsp_clk cycles per arrival, at most
  localparam real FCW_READ_NS = 850.0;
  localparam real FCW_SEND_TOLERANCE_NS = 0.07;
  localparam real FCW_SEARCH_NS = 2000.0;

  logic [31:0] fcw_words [FCW_WORDS + 1];
  logic [31:0] fcw_windows [FCW_WORDS * FCW_CANDIDATES * FCW_TAIL];

  // first rising edge of dsp_clk after t, which rises at odd multiples of dsp_half
  function automatic real dsp_rise_after(input real t);
    return (2.0 * $ceil((t + 0.0005 - dsp_half) / (2.0 * dsp_half)) + 1.0) * dsp_half;
  endfunction

  // Landing arrival whose model stream conv_out follows, with the number of such landings.
  function automatic int match_fcw_write(input int word, input int shift, output int hits,
                                         output int longest, output int first_miss);
    int base;
    int landing;
    int i;
    bit good;
    hits = 0;
    landing = -1;
    longest = -1;
    first_miss = 0;
    for (i = 0; i < FCW_TAIL_FIRST; i++) begin
      if (observed[i + shift] !== expect_a[i]) begin
        first_miss = i;
        return -1;
      end
    end
    for (int c = 0; c < FCW_CANDIDATES; c++) begin
      base = ((word - 1) * FCW_CANDIDATES + c) * FCW_TAIL - FCW_TAIL_FIRST;
      good = 1'b1;
      for (i = FCW_TAIL_FIRST; i < FCW_TAIL_LAST; i++) begin
        if (observed[i + shift] !== fcw_windows[base + i]) begin
          good = 1'b0;
          break;
        end
      end
      if (good) begin
        hits++;
        landing = FCW_FIRST_LANDING + c;
      end else if (i > first_miss) begin
        first_miss = i;
        longest = c;
      end
    end
    return landing;
  endfunction

  task automatic test_fcw_write();
    real dsp_period;
    real mgmt_origin;
    real release_ns;
    real first_rise;
    real lag;
    real last_lag;
    real drift;
    real target_ns;
    real send_ns;
    real search_start;
    int cycles;
    int word;
    int phase;
    int shift;
    int landing;
    int hits;
    int longest;
    int first_miss;
    int missed;
    int correction;
    int lowest;
    int highest;
    logic [15:0] fcw_register;
    int covered [FCW_MAX_CYCLES];
    load_case("fcw_write", "expect", "", "");
    $readmemh({CASES, "fcw_write_words.hex"}, fcw_words);
    $readmemh({CASES, "fcw_write_windows.hex"}, fcw_windows);
    fcw_register = carrier_register(FOCUS, NCO_FCW);
    dsp_period = 2.0 * dsp_half;
    cycles = int'($floor(4.0 * CONV_PERIOD_NS / dsp_period + 0.5));
    if (cycles > FCW_MAX_CYCLES) begin
      abort($sformatf("%0d dsp_clk cycles per arrival, more than the test covers", cycles));
    end
    for (int p = 0; p < FCW_MAX_CYCLES; p++) begin
      covered[p] = 0;
    end
    power_on(100.0);
    run_script("fcw_write_setup");
    @(posedge mgmt_clk);
    mgmt_origin = $realtime;
    last_lag = -1.0;
    missed = 0;
    lowest = FCW_FIRST_LANDING + FCW_CANDIDATES;
    highest = -1;

    // One segment per dsp_clk cycle of an arrival, each from a clean restart with the old word.
    for (int segment = 0; segment < cycles; segment++) begin
      word = 1 + segment % FCW_WORDS;
      hold_conv();
      write_register(fcw_register, fcw_words[0]);
      expect_status(ST_OK, "NCO_FCW write of the old word");
      clean_restart();

      // The conv domain is released at a falling edge of conv_clk that lies as far ahead of the
      // next dsp_clk rise as the first segment's did, so that arrivals keep their dsp_clk cycle,
      // and that has a mgmt_clk rise in the middle of the dsp_clk cycle wanted for the send.
      search_start = $realtime;
      forever begin
        @(posedge conv_clk);
        release_ns = $realtime + CONV_PERIOD_NS / 2.0;
        first_rise = dsp_rise_after(release_ns);
        lag = (first_rise - release_ns) / dsp_period;
        drift = lag - last_lag;
        drift = drift - $floor(drift + 0.5);
        target_ns = first_rise + (cycles * FCW_SEND_ARRIVALS + segment + 0.5) * dsp_period;
        send_ns = mgmt_origin +
                  MGMT_PERIOD_NS * $floor((target_ns - mgmt_origin) / MGMT_PERIOD_NS + 0.5);
        if ((send_ns - target_ns) * (send_ns - target_ns) <=
                FCW_SEND_TOLERANCE_NS * FCW_SEND_TOLERANCE_NS &&
            (last_lag < 0.0 || drift * drift < 0.0025)) begin
          break;
        end
        if ($realtime - search_start > FCW_SEARCH_NS) begin
          abort($sformatf("segment %0d: no conv_clk edge to release at", segment));
        end
      end
      last_lag = lag;
      release_conv();

      // correction grown at the limit
      #(release_ns + FCW_READ_NS - $realtime);
      read_registers(carrier_register(FOCUS, TRACK_CORR), 1);
      expect_status(ST_OK, "TRACK_CORR read");
      correction = reply[1];
      if (reply[1] === 32'h0) begin
        fail($sformatf("segment %0d: TRACK_CORR still zero before the write", segment));
      end
      if ($realtime > send_ns - 7.0) begin
        abort($sformatf("segment %0d: TRACK_CORR read ends after the send time", segment));
      end

      // The header goes at the mgmt_clk rise before send_ns, and the data word with tlast at it.
      #(send_ns - 7.0 - $realtime);
      tag++;
      packet[0] = {OP_WRITE, tag, fcw_register};
      packet[1] = fcw_words[word];
      send_packet(2);
      if (last_sent_ns < send_ns - 0.001 || last_sent_ns > send_ns + 0.001) begin
        fail($sformatf("segment %0d: write sent at %0.3f ns, planned %0.3f ns", segment,
                       last_sent_ns, send_ns));
      end
      phase = int'($floor((last_sent_ns - first_rise) / dsp_period)) % cycles;
      covered[phase]++;
      await_reply(20000.0);
      expect_status(ST_OK, "NCO_FCW write of the new word");

      // conv_out against the model for every landing
      shift = align(0);
      if (shift < 0) begin
        abort($sformatf("segment %0d: conv_out never hits the model", segment));
      end
      wait_conv_step(FCW_TAIL_LAST + shift + 1);
      landing = match_fcw_write(word, shift, hits, longest, first_miss);
      $display("fcw_write segment %0d: sent in dsp_clk cycle %0d of an arrival, TRACK_CORR %0d, %s",
               segment, phase, correction, (hits == 1) ? $sformatf("landing %0d", landing) :
               $sformatf("%0d landings match", hits));
      if (hits == 0) begin
        missed++;
        if (longest < 0) begin
          fail($sformatf("segment %0d: sample %0d is %08h before the write, model %08h", segment,
                         first_miss, observed[first_miss + shift], expect_a[first_miss]));
        end else begin
          fail($sformatf("segment %0d: conv_out follows the model for no landing from %0d to %0d; %s %0d is %08h, model %08h",
                         segment, FCW_FIRST_LANDING, FCW_FIRST_LANDING + FCW_CANDIDATES - 1,
                         $sformatf("for landing %0d sample", FCW_FIRST_LANDING + longest),
                         first_miss, observed[first_miss + shift],
                         fcw_windows[((word - 1) * FCW_CANDIDATES + longest) * FCW_TAIL +
                                     first_miss - FCW_TAIL_FIRST]));
        end
      end else if (hits > 1) begin
        missed++;
        fail($sformatf("segment %0d: conv_out follows the model for %0d landings", segment,
                       hits));
      end else begin
        lowest = (landing < lowest) ? landing : lowest;
        highest = (landing > highest) ? landing : highest;
      end
    end

    // every dsp_clk cycle of an arrival had its send
    for (int p = 0; p < cycles; p++) begin
      if (covered[p] == 0) begin
        fail($sformatf("no write sent in dsp_clk cycle %0d of an arrival", p));
      end
    end
    if (highest >= 0 && highest - lowest > 2) begin
      fail($sformatf("writes landed from arrival %0d to %0d, sent within one arrival", lowest,
                     highest));
    end
    $display("fcw_write: %0d writes, %0d mismatched, landings %0d to %0d, %0.1f ns", cycles, missed,
             lowest, highest, $realtime);
  endtask

  // TX UNDERFLOW

  // A pause drains a full tx FIFO within 16 read slots (130 ns), so each round has at least 20 empty
  // reads. When dsp_clk runs again, the dsp side works off the full rx FIFO faster than the tx reads
  // take words, so the tx FIFO gains from its first new word and the last empty read comes within
  // the words already in flight. The clear waits 32 read slots past that.
  localparam int UNDERFLOW_ROUNDS = 16;
  localparam real UNDERFLOW_PAUSE_NS = 300.0;
  localparam int UNDERFLOW_SETTLE = 128;
  // After the rewrite the delay-line clear (29 conv_clk cycles) and the refill to 8 words (32 cycles)
  // are over, and at least 16 reads have come, within 128 conv_clk cycles.
  localparam int UNDERFLOW_REFILL = 128;

  // Each round stops dsp_clk until the tx FIFO has run dry, which must set TX_UNDERFLOW. A dsp reset
  // then restarts the FIFO, whose reads wait for 8 words again, so it finds no empty FIFO and must
  // set nothing. The pause grows by one read slot a round, so the empty reads before the reset come
  // in both parities.
  task automatic test_tx_underflow();
    real pause_ns;
    int  set_rounds;
    load_case("fade", "before", "", "");
    power_on(100.0);
    run_script("fade_setup");
    release_conv();
    wait_conv_step(2 * UNDERFLOW_SETTLE);
    check_status_clean("before the dsp_clk pauses");
    set_rounds = 0;

    for (int round = 0; round < UNDERFLOW_ROUNDS; round++) begin
      pause_ns = UNDERFLOW_PAUSE_NS + round * 4.0 * CONV_PERIOD_NS;

      // tx FIFO run dry
      @(posedge dsp_clk);
      dsp_stop_ns = pause_ns;
      @(posedge dsp_clk);
      wait_conv_step(conv_step + UNDERFLOW_SETTLE);
      read_registers(REG_STATUS, 1);
      expect_status(ST_OK, "STATUS read after the pause");
      if (reply[1][0] !== 1'b1) begin
        fail($sformatf("round %0d: STATUS %08h after dsp_clk stopped for %0.1f ns, %s", round,
                       reply[1], pause_ns, "TX_UNDERFLOW not set"));
      end
      write_register(REG_STATUS, 32'h0000_000F);
      read_registers(REG_STATUS, 1);
      if (reply[1] !== 32'h0) begin
        fail($sformatf("round %0d: STATUS %08h after the clear", round, reply[1]));
      end

      // dsp reset alone
      random_phase();
      dsp_rst_n = 1'b0;
      #(RESET_NS);
      dsp_rst_n = 1'b1;
      poll(REG_RESET_STATE, 32'h1, 32'h0, 5000.0, "dsp reset release");
      read_registers(carrier_register(0, TRACK_CORR), 1);
      expect_status(ST_OK, "first dsp read after the rewrite");
      wait_conv_step(conv_step + UNDERFLOW_REFILL);
      read_registers(REG_STATUS, 1);
      if (reply[1] !== 32'h0) begin
        fail($sformatf("round %0d: STATUS %08h after a dsp reset alone, pause %0.1f ns", round,
                       reply[1], pause_ns));
        if (reply[1][0] === 1'b1) begin
          set_rounds++;
        end
        write_register(REG_STATUS, 32'h0000_000F);
      end
    end
    $display("tx underflow: %0d rounds, pauses %0.1f to %0.1f ns, %s %0d", UNDERFLOW_ROUNDS,
             UNDERFLOW_PAUSE_NS, pause_ns, "TX_UNDERFLOW after the dsp reset in", set_rounds);
  endtask

  // FADE COMMIT

  localparam real FRAME_NS = 16 * CONV_PERIOD_NS;  // four arrivals, one frame
  localparam int COMMIT_ROUNDS = 20;

  real         commit_origin;
  int          commit_loads;
  int          commit_refused;
  logic [31:0] commit_halves [NUM_CARRIERS];

  // Waits for the mgmt_clk falling edge after which a request's header is taken at the given
  // phase of the frame, to within 0.3 ns. The phase counts from the conv release, because
  // frames follow the arrivals.
  task automatic wait_frame_phase(input real phase);
    real late;
    forever begin
      @(negedge mgmt_clk);
      late = $realtime + 1.5 * MGMT_PERIOD_NS - commit_origin - phase;
      late = late - FRAME_NS * $floor(late / FRAME_NS + 0.5);
      if (late > -0.3 && late < 0.3) begin
        break;
      end
    end
  endtask

  // Back-to-back crossfades of preset 0 on carriers 0 to count - 1, over two frames on carrier 0
  // and one frame on the others, then a standby load of each faded preset.
  task automatic fade_commit_round(input int count, input int round, input real phase);
    string label;
    wait_frame_phase(phase);
    for (int c = 0; c < count; c++) begin
      transact(OP_CROSSFADE, {4'(c), 3'd0, 5'd0, (c == 0) ? 4'd1 : 4'd0}, 0);
      expect_status(ST_OK, $sformatf("%0d fades, round %0d, crossfade of carrier %0d", count,
                                     round, c));
      commit_halves[c] ^= 32'h1;
    end

    for (int c = 0; c < count; c++) begin
      read_registers(carrier_register(c, ACTIVE_HALF), 3);
      if (reply[3][0] !== 1'b0 || reply[1] !== commit_halves[c]) begin
        fail($sformatf("%0d fades, round %0d, carrier %0d: FADE_STATE %08h, ACTIVE_HALF %08h",
                       count, round, c, reply[3], reply[1]));
        commit_halves[c] = reply[1];
      end
    end

    for (int c = 0; c < count; c++) begin
      label = $sformatf("%0d fades, round %0d, standby load of carrier %0d", count, round, c);
      for (int k = 1; k <= 32; k++) begin
        packet[k] = 32'(16 * round + k);
      end
      transact(OP_COEF_LOAD, {4'(c), 3'd0, 1'b0, 8'd0}, 32);
      commit_loads++;
      if (reply_status === ST_REFUSED) begin
        commit_refused++;
      end
      expect_status(ST_OK, label);
    end
  endtask

  // Each sweep places its rounds evenly over one frame, from a random offset.
  task automatic fade_commit_sweep(input int count);
    real offset;
    offset = random_below(1000) * 0.001;
    for (int round = 0; round < COMMIT_ROUNDS; round++) begin
      fade_commit_round(count, round, FRAME_NS * (round + offset) / COMMIT_ROUNDS);
    end
  endtask

  task automatic test_fade_commit();
    load_case("fades", "before", "", "");
    power_on(100.0);
    run_script("fades_setup");
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      commit_halves[c] = {31'd0, FADES_HALVES[c]};
    end
    release_conv();
    commit_origin = $realtime;
    wait_conv_step(64);

    fade_commit_sweep(3);
    if (NUM_CARRIERS > 3) begin
      fade_commit_sweep(NUM_CARRIERS);
    end
    $display("fade_commit: %0d of %0d standby loads refused", commit_refused, commit_loads);
  endtask

  // READ-BACK AGAINST FADE ENDS

  // Carriers 1 and 2 end their fades at one frame end and carrier 0 at the next. The management
  // reset is stepped so that the read-back's READ of carrier 0's ACTIVE_HALF meets those ends.
  // The stale commit needs that READ in a window of about 1.5 ns, which lies near 415 ns at a
  // dsp_clk period of 0.8138 ns and near 419.5 ns at 0.90422 ns, so the sweep covers both.
  localparam int READBACK_ROUNDS = 16;
  localparam real READBACK_FIRST_NS = 413.6;      // reset edge after the round's frame
  localparam real READBACK_STEP_NS = 0.45;
  localparam real READBACK_SLACK_NS = 0.28;       // half the 0.55 ns a frame moves against mgmt_clk

  task automatic test_readback_fade();
    int mark;
    int errors_before;
    real start;
    real delay;
    real miss;
    logic [7:0] halves [3];
    load_case("fades", "before", "after", "");
    power_on(100.0);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      write_register(carrier_register(c, CARRIER_CTRL), 32'h0000_0001);
      expect_status(ST_OK, "carrier enable");
    end
    halves = '{default: 8'h00};
    errors_before = errors;
    release_conv();

    for (int round = 0; round < READBACK_ROUNDS; round++) begin
      delay = READBACK_FIRST_NS + round * READBACK_STEP_NS;

      // The read-back steps with mgmt_clk, so the round starts at the first frame that puts a
      // mgmt_clk edge within the slack of the reset time.
      mark = 16 * (conv_step / 16 + 1);
      forever begin
        wait_conv_step(mark);
        start = $realtime;
        @(posedge mgmt_clk);
        miss = delay - ($realtime - start);
        miss = miss - MGMT_PERIOD_NS * real'(int'(miss / MGMT_PERIOD_NS));
        if (miss < READBACK_SLACK_NS && miss > -READBACK_SLACK_NS) begin
          break;
        end
        mark += 16;
      end

      // 16 frames on carrier 1, then 8 frames each on carriers 2 and 0 eight frames later
      transact(OP_CROSSFADE, {4'd1, 3'd0, 5'd0, 4'd4}, 0);
      expect_status(ST_OK, "carrier 1 crossfade");
      wait_conv_step(mark + 128);
      transact(OP_CROSSFADE, {4'd2, 3'd0, 5'd0, 4'd3}, 0);
      expect_status(ST_OK, "carrier 2 crossfade");
      transact(OP_CROSSFADE, {4'd0, 3'd0, 5'd0, 4'd3}, 0);
      expect_status(ST_OK, "carrier 0 crossfade");
      if ($realtime > start + delay - MGMT_PERIOD_NS / 2.0) begin
        fail($sformatf("round %0d: crossfades answered %0.1f ns after the frame, past the reset",
                       round, $realtime - start));
      end

      // reset while the fades run
      #(start + delay - MGMT_PERIOD_NS / 2.0 - $realtime);
      pulse_mgmt_reset(RESET_NS, "reset before the fade ends");
      flush_replies();
      wait_ready(10000.0);
      send_flush_nop();

      // every fade over, each flipping bit 0
      for (int c = 0; c < 3; c++) begin
        poll(carrier_register(c, FADE_STATE), 32'h1, 32'h0, 5000.0, "fade end after the reset");
        halves[c][0] = !halves[c][0];
      end
      for (int c = 0; c < 3; c++) begin
        read_registers(carrier_register(c, ACTIVE_HALF), 1);
        if (reply[1] !== {24'd0, halves[c]}) begin
          fail($sformatf("round %0d, reset %0.2f ns: carrier %0d ACTIVE_HALF %08h, expected %02h",
                         round, delay, c, reply[1], halves[c]));
        end
      end
    end
    $display("read-back against fade ends: %0d rounds, resets %0.2f to %0.2f ns, %0d error(s)",
             READBACK_ROUNDS, READBACK_FIRST_NS,
             READBACK_FIRST_NS + (READBACK_ROUNDS - 1) * READBACK_STEP_NS, errors - errors_before);
    check_status_clean("after the read-back rounds");
  endtask

  // MAIN

  initial begin
    #0.001;
    coef_load_bound_ns = 32 * 40 * dsp_half * 2.0 + 100 * MGMT_PERIOD_NS;
    $display("test %s, dsp_clk period %0.5f ns, seed %0d", test_name, 2.0 * dsp_half, seed);
`ifdef CARRIERS
    if (NUM_CARRIERS != 4) begin
      abort($sformatf("CARRIERS=%0d, but lateen_dfe4 has four carriers", NUM_CARRIERS));
    end
`endif
    if (test_name == "r1_slow" || test_name == "restart") begin
      watchdog_ns = WATCHDOG_NS + (RESTART_STEPS + 5) * RESTART_PERIOD * CONV_PERIOD_NS;
    end
    if (test_name == "fade_commit" || test_name == "adjacent_fade_commit") begin
      watchdog_ns = WATCHDOG_NS + 2 * NUM_CARRIERS * COMMIT_ROUNDS * 1500.0;
    end
    case (test_name)
      "workload": test_workload();
      "r1_slow": begin
        test_workload();
        test_restart();
      end
      "r1_fast": test_workload();
      "presets": test_presets();
      "conv_held": test_conv_held();
      "adjacent": test_adjacent();
      "review": test_review();
      "resets": test_resets();
      "fades": test_fades();
      "fade_commit": test_fade_commit();
      "capture": test_capture();
      "restart": test_restart();
      "request_error": test_request_error();
      "fcw_write": test_fcw_write();
      "tx_underflow": test_tx_underflow();
      "adjacent_fade_commit": begin
        test_adjacent();
        test_fade_commit();
      end
      "conv_held_fcw_write": begin
        test_conv_held();
        test_fcw_write();
      end
      "presets_tx_underflow": begin
        test_presets();
        test_tx_underflow();
      end
      "readback_fade": test_readback_fade();
      "capture_readback_fade": begin
        test_capture();
        test_readback_fade();
      end
      "review_request_error": begin
        test_review();
        test_request_error();
      end
      default: abort({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
