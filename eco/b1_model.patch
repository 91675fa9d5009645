diff -ruN a/model/bpu_model.sv b/model/bpu_model.sv
--- a/model/bpu_model.sv
+++ b/model/bpu_model.sv
@@ -82,7 +82,7 @@
 
   localparam int ENTRIES = INFLIGHT_ENTRIES;
   localparam logic [8:0] SWEEP_END = 9'd257;
-  localparam logic [31:0] ID_VALUE = 32'h4250_0A01;
+  localparam logic [31:0] ID_VALUE = 32'h4250_0A02;
 
   // types
 
@@ -1404,7 +1404,7 @@
   always_ff @(posedge cfg_clk) begin
     if (!s_axi_aresetn) begin
       ctrl_walk_limit <= 4'd12;
-      ctrl_alias_check <= 1'b0;
+      ctrl_alias_check <= 1'b1;
       aw_held <= 1'b0;
       w_held <= 1'b0;
       ar_held <= 1'b0;
