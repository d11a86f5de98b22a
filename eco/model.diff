--- a/model/lateen_model.py
+++ b/model/lateen_model.py
@@ -366,6 +366,7 @@
             for offset in self.RW_MASKS:
                 self.registers[carrier_register(c, offset)] = 0
         self.coefficients = [[[0, 0] for _ in range(256)] for _ in range(num_carriers)]
+        self.request_error = 0      # STATUS[3]
 
     def valid_address(self, address):
         if address in (REG_ID, REG_STATUS, REG_RESET_STATE, REG_SCAN_STATUS):
@@ -397,6 +398,8 @@
         body = words[1:]
 
         def answer(status, data=()):
+            if status in (BAD_REQUEST, BAD_ADDRESS):
+                self.request_error = 1
             return [response_header(opcode, tag, status)] + (list(data) if status == OK else [])
 
         if opcode == OP_NOP:
@@ -410,6 +413,8 @@
                     return answer(BAD_ADDRESS)
                 if address in self.registers:
                     self.registers[address] = value & self.write_mask(address)
+                if address == REG_STATUS and value & 0x8:
+                    self.request_error = 0
             return answer(OK)
         if opcode == OP_READ:
             if len(body) != 1 or not 1 <= body[0] <= 64:
