diff -ruN a/rtl/bpu_cfg.sv b/rtl/bpu_cfg.sv
--- a/rtl/bpu_cfg.sv
+++ b/rtl/bpu_cfg.sv
@@ -23,7 +23,7 @@
   output logic        alias_check
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4250_0A01;
+  localparam logic [31:0] ID_VALUE = 32'h4250_0A02;
   localparam logic [3:0]  WALK_LIMIT_RESET = 4'd12;
 
   localparam logic [9:0]  ADDRESS_ID = 10'h000;
@@ -121,7 +121,7 @@
 
   always_ff @(posedge cfg_clk) begin
     if (!s_axi_aresetn) begin
-      alias_check <= 1'b0;
+      alias_check <= 1'b1;
     end else if (write_performed && aw_ctrl) begin
       alias_check <= w_alias_check;
     end
