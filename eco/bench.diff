--- a/tb/lateen_dfe_tb.sv
+++ b/tb/lateen_dfe_tb.sv
@@ -69,6 +69,7 @@
   localparam logic [7:0] ST_BAD_REQUEST = 8'h01;
   localparam logic [7:0] ST_REFUSED = 8'h02;
   localparam logic [7:0] ST_IN_RESET = 8'h03;
+  localparam logic [7:0] ST_BAD_ADDRESS = 8'h04;
 
   localparam logic [15:0] REG_ID = 16'h0000;
   localparam logic [15:0] REG_STATUS = 16'h0001;
@@ -1778,6 +1779,193 @@
              lowest, highest, start_latency);
   endtask
 
+  // REQUEST ERRORS
+
+  task automatic check_request_error(input logic want, input string label);
+    read_registers(REG_STATUS, 1);
+    expect_status(ST_OK, {label, ": STATUS read"});
+    if (reply[1][3] !== want) begin
+      fail($sformatf("%s: STATUS %08h, REQUEST_ERROR should be %0d", label, reply[1], want));
+    end
+  endtask
+
+  int request_error_causes = 0;
+
+  // Sends packet[1..body] under a new header, expects the error status, then REQUEST_ERROR set and
+  // cleared again by a write of one.
+  task automatic request_error_case(input logic [7:0] opcode, input logic [15:0] operand,
+                                    input int body, input logic [7:0] status, input string label);
+    transact(opcode, operand, body);
+    expect_status(status, label);
+    request_error_causes++;
+    check_request_error(1'b1, label);
+    write_register(REG_STATUS, 32'h0000_0008);
+    expect_status(ST_OK, {label, ": clearing write"});
+    check_request_error(1'b0, {label, ", cleared"});
+  endtask
+
+  task automatic set_request_error(input string label);
+    packet[1] = 32'h0;
+    transact(OP_NOP, 16'h0, 1);
+    expect_status(ST_BAD_REQUEST, label);
+    check_request_error(1'b1, label);
+  endtask
+
+  task automatic test_request_error();
+    logic [15:0] unmapped;
+    unmapped = 16'h0003;
+    load_case("fade", "before", "after", "preset");
+    power_on(100.0);
+    read_registers(REG_ID, 1);
+    expect_status(ST_OK, "ID read");
+    if (reply[1] !== ID_VALUE) begin
+      fail($sformatf("ID %08h, expected %08h", reply[1], ID_VALUE));
+    end
+    check_request_error(1'b0, "after power-on");
+
+    // packet length
+    packet[1] = 32'h0;
+    request_error_case(OP_NOP, 16'h0, 1, ST_BAD_REQUEST, "NOP with a body word");
+    request_error_case(OP_WRITE, REG_THRESHOLD, 0, ST_BAD_REQUEST, "WRITE without data");
+    packet[1] = 32'd0;
+    request_error_case(OP_READ, REG_ID, 1, ST_BAD_REQUEST, "READ of 0 registers");
+    packet[1] = 32'd65;
+    request_error_case(OP_READ, REG_ID, 1, ST_BAD_REQUEST, "READ of 65 registers");
+    packet[1] = 32'd1;
+    packet[2] = 32'd1;
+    request_error_case(OP_READ, REG_ID, 2, ST_BAD_REQUEST, "READ with two count words");
+    for (int k = 1; k <= 32; k++) begin
+      packet[k] = 32'(k);
+    end
+    request_error_case(OP_COEF_LOAD, {4'(FOCUS), 3'd2, 1'b0, 8'd0}, 31, ST_BAD_REQUEST,
+                       "COEF_LOAD of 31 words");
+    packet[1] = 32'h0;
+    request_error_case(OP_CROSSFADE, {4'(FOCUS), 3'd2, 5'd0, 4'd3}, 1, ST_BAD_REQUEST,
+                       "CROSSFADE with a body word");
+
+    // opcode
+    request_error_case(8'h06, 16'h0, 0, ST_BAD_REQUEST, "opcode 06");
+    request_error_case(8'hFF, 16'h0, 0, ST_BAD_REQUEST, "opcode FF");
+
+    // carrier and count
+    for (int k = 1; k <= 32; k++) begin
+      packet[k] = 32'(k);
+    end
+    request_error_case(OP_COEF_LOAD, {4'(NUM_CARRIERS), 3'd2, 1'b0, 8'd0}, 32, ST_BAD_REQUEST,
+                       "COEF_LOAD to carrier NUM_CARRIERS");
+    request_error_case(OP_COEF_LOAD, {4'd15, 3'd2, 1'b0, 8'd0}, 32, ST_BAD_REQUEST,
+                       "COEF_LOAD to carrier 15");
+    request_error_case(OP_CROSSFADE, {4'(NUM_CARRIERS), 3'd2, 5'd0, 4'd3}, 0, ST_BAD_REQUEST,
+                       "CROSSFADE to carrier NUM_CARRIERS");
+    packet[1] = 32'd0;
+    request_error_case(OP_PMAP_READ, 16'h0, 1, ST_BAD_REQUEST, "PMAP_READ of 0 bins");
+    packet[1] = 32'd257;
+    request_error_case(OP_PMAP_READ, 16'h0, 1, ST_BAD_REQUEST, "PMAP_READ of 257 bins");
+
+    // read address
+    packet[1] = 32'd1;
+    request_error_case(OP_READ, unmapped, 1, ST_BAD_ADDRESS, "READ of address 0003");
+    packet[1] = 32'd1;
+    request_error_case(OP_READ, carrier_register(NUM_CARRIERS, CARRIER_CTRL), 1, ST_BAD_ADDRESS,
+                       "READ of carrier NUM_CARRIERS");
+    packet[1] = 32'd2;
+    request_error_case(OP_READ, carrier_register(FOCUS, FADE_STATE), 1, ST_BAD_ADDRESS,
+                       "READ past FADE_STATE");
+
+    // write address
+    packet[1] = 32'h0;
+    request_error_case(OP_WRITE, unmapped, 1, ST_BAD_ADDRESS, "WRITE to address 0003");
+    packet[1] = 32'h0;
+    request_error_case(OP_WRITE, carrier_register(NUM_CARRIERS, NCO_FCW), 1, ST_BAD_ADDRESS,
+                       "WRITE to carrier NUM_CARRIERS");
+
+    $display("request_error: %0d bad requests, each from a cleared bit", request_error_causes);
+
+    // OK leaves the bit
+    transact(OP_NOP, 16'h0, 0);
+    expect_status(ST_OK, "NOP");
+    write_register(REG_THRESHOLD, 32'h0000_1234);
+    expect_status(ST_OK, "THRESHOLD write");
+    for (int k = 1; k <= 32; k++) begin
+      packet[k] = 32'(k);
+    end
+    transact(OP_COEF_LOAD, {4'(FOCUS), 3'd2, 1'b0, 8'd0}, 32);
+    expect_status(ST_OK, "COEF_LOAD");
+    check_request_error(1'b0, "after OK responses");
+
+    // REFUSED leaves the bit
+    write_register(REG_STATUS, 32'h0000_0008);
+    run_script("fade_setup");
+    release_conv();
+    transact(OP_CROSSFADE, {4'(FOCUS), 3'd0, 5'd0, 4'd6}, 0);
+    expect_status(ST_OK, "crossfade");
+    transact(OP_COEF_LOAD, {4'(FOCUS), 3'd0, 1'b0, 8'd0}, 32);
+    expect_status(ST_REFUSED, "coefficient load to the fading preset");
+    write_register(carrier_register(FOCUS, ACTIVE_HALF), 32'h0000_0000);
+    expect_status(ST_REFUSED, "ACTIVE_HALF write during the fade");
+    check_request_error(1'b0, "after REFUSED responses");
+    poll(carrier_register(FOCUS, FADE_STATE), 32'h1, 32'h0, 10000.0, "fade end");
+    poll(carrier_register(FOCUS, ACTIVE_HALF), 32'hFF, 32'h01, 2000.0, "flipped bit");
+
+    // IN_RESET leaves the bit
+    write_register(REG_STATUS, 32'h0000_0008);
+    random_phase();
+    dsp_rst_n = 1'b0;
+    read_registers(carrier_register(FOCUS, TRACK_CORR), 1);
+    expect_status(ST_IN_RESET, "dsp read during the dsp reset");
+    write_register(carrier_register(FOCUS, TRACK_LIMIT), 32'h0);
+    expect_status(ST_IN_RESET, "dsp write during the dsp reset");
+    check_request_error(1'b0, "after IN_RESET responses");
+    dsp_rst_n = 1'b1;
+    poll(REG_RESET_STATE, 32'h1, 32'h0, 5000.0, "dsp reset release");
+    read_registers(carrier_register(FOCUS, TRACK_CORR), 1);
+    expect_status(ST_OK, "first dsp read after the rewrite");
+
+    // write one to clear
+    set_request_error("set before the clear checks");
+    write_register(REG_STATUS, 32'h0000_0000);
+    check_request_error(1'b1, "after writing zero to STATUS");
+    write_register(REG_STATUS, 32'h0000_0007);
+    check_request_error(1'b1, "after writing ones to STATUS bits 2 to 0");
+    write_register(REG_STATUS, 32'h0000_0008);
+    check_request_error(1'b0, "after writing one to STATUS bit 3");
+
+    // A clear is a word of a WRITE and an error is a response header, which leaves only after
+    // every word of its own packet and every earlier response, so the two never meet in one cycle
+    // at the ports. The nearest cases are a WRITE that clears the bit and then stops at a bad
+    // address, and a bad request right behind a clearing WRITE.
+    set_request_error("set before the clearing WRITE with a bad address");
+    packet[1] = 32'h0000_0008;
+    packet[2] = 32'h0;
+    packet[3] = 32'h0;
+    transact(OP_WRITE, REG_STATUS, 3);
+    expect_status(ST_BAD_ADDRESS, "WRITE of STATUS, RESET_STATE and address 0003");
+    check_request_error(1'b1, "after a clear and a bad address in one WRITE");
+    tag++;
+    packet[0] = {OP_WRITE, tag, REG_STATUS};
+    packet[1] = 32'h0000_0008;
+    send_packet(2);
+    tag++;
+    packet[0] = {OP_NOP, tag, 16'h0};
+    packet[1] = 32'h0;
+    send_packet(2);
+    await_reply(20000.0);
+    expect_status(ST_OK, "clearing write ahead of a bad request");
+    await_reply(20000.0);
+    if (reply[0][23:16] !== tag) begin
+      fail($sformatf("response %08h, expected tag %02h", reply[0], tag));
+    end
+    expect_status(ST_BAD_REQUEST, "NOP with a body word behind the clearing write");
+    check_request_error(1'b1, "after a clear followed by a bad request");
+
+    // management reset
+    pulse_mgmt_reset(RESET_NS, "management reset");
+    flush_replies();
+    wait_ready(10000.0);
+    send_flush_nop();
+    check_request_error(1'b0, "after the management reset");
+  endtask
+
   // MAIN
 
   initial begin
@@ -1807,6 +1995,11 @@
       "fades": test_fades();
       "capture": test_capture();
       "restart": test_restart();
+      "request_error": test_request_error();
+      "review_request_error": begin
+        test_review();
+        test_request_error();
+      end
       default: abort({"unknown test ", test_name});
     endcase
     finish_run();
