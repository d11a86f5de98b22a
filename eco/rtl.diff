--- a/rtl/lateen_dfe.sv
+++ b/rtl/lateen_dfe.sv
@@ -1,6 +1,6 @@
 // Band-selective filter core: converter in and out, carrier paths, filter engine, scanner and management.
 `ifndef LATEEN_METAL_REV
-`define LATEEN_METAL_REV 0
+`define LATEEN_METAL_REV 1
 `endif
 
 module lateen_dfe #(
--- a/rtl/lateen_mgmt.sv
+++ b/rtl/lateen_mgmt.sv
@@ -155,7 +155,7 @@
   logic                          master_scan_enable;
   logic [2:0]                    master_dwell;
   logic [31:0]                   master_threshold;
-  logic [2:0]                    status_bits;       // REFUSED_SEEN, RX_OVERFLOW, TX_UNDERFLOW
+  logic [3:0]                    status_bits;       // REQUEST_ERROR, REFUSED_SEEN, RX_OVERFLOW, TX_UNDERFLOW
   logic [NUM_CARRIERS-1:0][7:0]  fade_pending;      // accepted fade whose end has not come back
 
   // STATE
@@ -227,6 +227,7 @@
   logic [31:0]       commit_data;
   logic              fade_commit_valid;
   logic              refused_pulse;
+  logic              request_error_pulse;
   logic              reset_settle;
 
   // ADDRESS DECODE
@@ -307,7 +308,7 @@
     local_word = '0;
     case (kind)
       REG_ID: local_word = {ID_VALUE[31:16], metal_revision, ID_VALUE[7:0]};
-      REG_STATUS: local_word = {29'd0, status_bits};
+      REG_STATUS: local_word = {28'd0, status_bits};
       REG_RESET_STATE: local_word = {30'd0, conv_level, dsp_level};
       REG_SCAN_CTRL: local_word = {25'd0, master_dwell, 3'd0, master_scan_enable};
       REG_THRESHOLD: local_word = master_threshold;
@@ -438,6 +439,7 @@
     commit_valid <= 1'b0;
     fade_commit_valid <= 1'b0;
     refused_pulse <= 1'b0;
+    request_error_pulse <= 1'b0;
     result_valid <= 1'b0;
 
     if (out_tvalid && out_tready) begin
@@ -745,6 +747,7 @@
             out_tdata <= {opcode, tag, status_code, 8'h00};
             out_tlast <= (data_count == 9'd0);
             refused_pulse <= (status_code == STATUS_REFUSED);
+            request_error_pulse <= (status_code == STATUS_BAD_REQUEST) || (status_code == STATUS_BAD_ADDRESS);
             exec_index <= '0;
             pmap_ready <= 1'b0;
             pmap_dead <= 1'b0;
@@ -806,16 +809,17 @@
   end
 
   // MASTER COPY, EVENTS AND STATUS
-  logic [2:0] status_set;
-  logic [2:0] status_clear;
+  logic [3:0] status_set;
+  logic [3:0] status_clear;
   logic       underflow_seen;
   logic       overflow_seen;
   logic       fade_end;
 
-  assign status_set = {refused_pulse,
+  assign status_set = {request_error_pulse,
+                       refused_pulse,
                        (overflow_level != overflow_seen) && !conv_level,
                        (underflow_level != underflow_seen) && !conv_level};
-  assign status_clear = (commit_valid && commit_kind == REG_STATUS) ? commit_data[2:0] : 3'd0;
+  assign status_clear = (commit_valid && commit_kind == REG_STATUS) ? commit_data[3:0] : 4'd0;
   assign fade_end = !dsp_down && event_level != event_ack_toggle;
 
   always_ff @(posedge clk) begin
