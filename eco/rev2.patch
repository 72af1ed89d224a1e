--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -43,7 +43,7 @@
     localparam [15:0] ADDRESS_FRAMES       = 16'h000A;
     localparam [15:0] ADDRESS_OVERRUN      = 16'h000B;
 
-    localparam [7:0] REVISION   = 8'd1;
+    localparam [7:0] REVISION   = 8'd2;
     localparam [7:0] LAGS_FIELD = LAGS;
 
     // PORT REGISTERS
@@ -116,6 +116,8 @@
             commit_error <= 1'b0;
         end else if (commit_write && busy) begin
             commit_error <= 1'b1;
+        end else if (commit_write) begin
+            commit_error <= 1'b0;
         end else if (write && address_q == ADDRESS_STATUS && wdata_q[1]) begin
             commit_error <= 1'b0;
         end
