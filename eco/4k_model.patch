diff -ruN a/model/bpu_model.sv b/model/bpu_model.sv
--- a/model/bpu_model.sv
+++ b/model/bpu_model.sv
@@ -60,8 +60,8 @@
   input  logic        s_axi_aresetn,
 
   // model only, each for the current cycle; eligible marks a cycle that throughput_pct counts,
-  // search_full one that search_full_cycles counts, and aliased_step a walk step or search read
-  // decided on an aliased step
+  // search_full one that search_full_cycles counts, aliased_step a walk step or search read
+  // decided on an aliased step, and btb_slot_set the BTB set that the slot of the cycle read or wrote
   output logic        model_stream_running,
   output logic        model_eligible_cycle,
   output logic        model_prediction_decided,
@@ -73,16 +73,18 @@
   output logic        model_search_read,
   output logic [3:0]  model_search_step,
   output logic        model_btb_word_queued,
-  output logic [8:0]  model_btb_word_set,
+  output logic [9:0]  model_btb_word_set,
   output logic [1:0]  model_btb_word_way,
   output logic [63:0] model_btb_word,
   output logic        model_search_full_cycle,
-  output logic        model_aliased_step
+  output logic        model_aliased_step,
+  output logic        model_lookup_slot,
+  output logic [9:0]  model_btb_slot_set
 );
 
   localparam int ENTRIES = INFLIGHT_ENTRIES;
   localparam logic [8:0] SWEEP_END = 9'd257;
-  localparam logic [31:0] ID_VALUE = 32'h4250_0A02;
+  localparam logic [31:0] ID_VALUE = 32'h4250_0B00;
 
   // types
 
@@ -189,7 +191,7 @@
   typedef table_write_t [4:0] table_writes_t;
 
   typedef struct packed {
-    logic        bank;
+    logic [1:0]  bank;
     logic [1:0]  way;
     logic [7:0]  row;
     logic [63:0] word;
@@ -286,8 +288,8 @@
     return addr[30:19] ^ folded_12 ^ {folded_11[10:0], 1'b0};
   endfunction
 
-  function automatic logic [8:0] btb_set(input logic [47:0] addr);
-    return addr[13:5] ^ addr[22:14];
+  function automatic logic [9:0] btb_set(input logic [47:0] addr);
+    return addr[14:5] ^ addr[24:15];
   endfunction
 
   function automatic logic [9:0] btb_tag(input logic [47:0] addr);
@@ -654,9 +656,9 @@
   function automatic btb_write_t btb_word(input logic [47:0] addr, input logic [1:0] way, input logic [1:0] kind,
                                          input logic [2:0] slot, input logic [1:0] use_count, input logic [45:0] target_field);
     btb_write_t result;
-    logic [8:0] set;
+    logic [9:0] set;
     set = btb_set(addr);
-    result.bank = set[8];
+    result.bank = set[9:8];
     result.row = set[7:0];
     result.way = way;
     result.word = {1'b1, kind, slot, use_count, btb_tag(addr), target_field};
@@ -692,7 +694,7 @@
   // tables
 
   logic [127:0] direction_table [5][128];
-  logic [63:0]  btb [2][4][256];
+  logic [63:0]  btb [4][4][256];
 
   // core state
 
@@ -711,6 +713,7 @@
   logic [2:0]          output_count;
 
   slot_kind_t          slot_kind;
+  logic [9:0]          slot_set;
   lookup_t             current;
   walk_t               walk;
   logic                kept_valid;
@@ -772,7 +775,7 @@
   slot_kind_t          present_kind;
   lookup_t             present;
   logic                kept_next_valid;
-  logic [8:0]          present_set;
+  logic [9:0]          present_set;
   logic [4:0]          open_count;
   lookup_t             search_lookup;
   logic                search_allowed;
@@ -1251,6 +1254,7 @@
       resolve_count <= '0;
       output_count <= '0;
       slot_kind <= SLOT_NONE;
+      slot_set <= '0;
       kept_valid <= 1'b0;
       write_count <= '0;
       head <= '0;
@@ -1280,7 +1284,7 @@
         sweep_count <= sweep_count + 9'd1;
       sweep_done <= sweep_count >= 9'd256;
       if (sweep_count >= 9'd1 && sweep_count <= 9'd256 && !scan_en) begin
-        for (int b = 0; b < 2; b++)
+        for (int b = 0; b < 4; b++)
           for (int w = 0; w < 4; w++)
             btb[b][w][8'(sweep_count - 9'd1)] <= '0;
         direction_table[0][7'(sweep_count - 9'd1)] <= {32{4'h5}};
@@ -1291,6 +1295,7 @@
       // lookup slot
       ghr <= ghr_next;
       slot_kind <= present_kind;
+      slot_set <= (present_kind == SLOT_WRITE) ? {write_queue[0].bank, write_queue[0].row} : present_set;
       kept_valid <= kept_next_valid;
       kept <= follow;
       if (decided)
@@ -1302,7 +1307,7 @@
         for (int t = 1; t < 5; t++)
           read_rows[t] <= direction_table[t][tagged_row(present.addr, present.history, t)];
         for (int w = 0; w < 4; w++)
-          read_ways[w] <= btb[present_set[8]][w][present_set[7:0]];
+          read_ways[w] <= btb[present_set[9:8]][w][present_set[7:0]];
       end
       if (present_kind == SLOT_WRITE && !scan_en)
         btb[write_queue[0].bank][write_queue[0].way][write_queue[0].row] <= write_queue[0].word;
@@ -1474,6 +1479,8 @@
   assign model_prediction_decided = prediction_push;
   assign model_walk_hold = walk_hold;
   assign model_btb_write_slot = slot_kind == SLOT_WRITE;
+  assign model_lookup_slot = slot_kind == SLOT_LOOKUP;
+  assign model_btb_slot_set = slot_set;
   assign model_restart = restart;
   // every entry open while the training logic holds back a resolution that
   // the branch unit has sent, and no other reason to stop the stream
