diff -ruN a/rtl/asterion_bpu.sv b/rtl/asterion_bpu.sv
--- a/rtl/asterion_bpu.sv	2026-12-20 11:13:50.721685564 +0000
+++ b/rtl/asterion_bpu.sv	2026-12-20 11:17:12.978282037 +0000
@@ -216,6 +216,9 @@
   bpu_pkg::slot_record_t search_record;
   logic [1:0]            search_kind;
   logic                  search_match;
+  logic                  search_later_step;
+  // kept as a net for the change on the routed A0
+  (* keep *) logic       search_aliased;
   logic [1:0]            victim;
 
   bpu_update u_update (
@@ -249,6 +252,7 @@
     .btb_write_pop         (btb_write_pop),
     .search_request        (search_request),
     .search_slot           (search_slot),
+    .search_later_step     (search_later_step),
     .search_bank           (search_bank),
     .search_btb_row        (search_btb_row),
     .search_btb_tag        (search_btb_tag),
@@ -262,6 +266,7 @@
     .search_record         (search_record),
     .search_kind           (search_kind),
     .search_match          (search_match),
+    .search_aliased        (search_aliased),
     .search_victim         (victim)
   );
 
@@ -367,24 +372,29 @@
   logic [3:0][1:0] way_kind;
   logic [3:0][1:0] way_use;
   logic [3:0]      way_hit;
+  logic [3:0]      way_conditional;
   logic [3:0][2:0] way_slot;
+  // kept as a net for the change on the routed A0
+  (* keep *) logic alias_step;
 
   assign btb_write_word = sweep ? 64'd0 : btb_write.word;
 
   bpu_btb u_btb (
-    .clk          (clk),
-    .row          (btb_row),
-    .enable       (btb_enable),
-    .write_enable (btb_write_enable),
-    .write_word   (btb_write_word),
-    .bank         (look_bank),
-    .tag          (look_btb_tag),
-    .way_hit      (way_hit),
-    .way_slot     (way_slot),
-    .way_kind     (way_kind),
-    .way_use      (way_use),
-    .way_target   (way_target),
-    .victim       (victim)
+    .clk             (clk),
+    .row             (btb_row),
+    .enable          (btb_enable),
+    .write_enable    (btb_write_enable),
+    .write_word      (btb_write_word),
+    .bank            (look_bank),
+    .tag             (look_btb_tag),
+    .alias_step      (alias_step),
+    .way_hit         (way_hit),
+    .way_conditional (way_conditional),
+    .way_slot        (way_slot),
+    .way_kind        (way_kind),
+    .way_use         (way_use),
+    .way_target      (way_target),
+    .victim          (victim)
   );
 
   // direction tables
@@ -436,11 +446,13 @@
     .search_request  (search_request),
     .search_slot     (search_slot),
     .search_target   (search_target),
+    .search_later_step (search_later_step),
     .pred_ready      (pred_ready),
     .block_addr      (block_addr),
     .next_block      (next_block),
     .history         (history),
     .way_hit         (way_hit),
+    .way_conditional (way_conditional),
     .way_slot        (way_slot),
     .way_kind        (way_kind),
     .way_use         (way_use),
@@ -479,6 +491,8 @@
     .search_record   (search_record),
     .search_kind     (search_kind),
     .search_match    (search_match),
+    .search_aliased  (search_aliased),
+    .alias_step      (alias_step),
     .pred_data       (push_data),
     .alloc_record    (alloc_record)
   );
diff -ruN a/rtl/bpu_btb.sv b/rtl/bpu_btb.sv
--- a/rtl/bpu_btb.sv	2026-12-20 11:13:50.721782536 +0000
+++ b/rtl/bpu_btb.sv	2026-12-20 11:17:12.978681927 +0000
@@ -10,7 +10,9 @@
   // lookup being decided
   input  logic             bank,
   input  logic [9:0]       tag,
+  input  logic             alias_step,
   output logic [3:0]       way_hit,
+  output logic [3:0]       way_conditional,
   output logic [3:0][2:0]  way_slot,
   output logic [3:0][1:0]  way_kind,
   output logic [3:0][1:0]  way_use,
@@ -96,26 +98,35 @@
 
   // way hit
   // the bank joins the valid bit ahead of the tag compare, so that no mux stands
-  // between a macro and its compare. Revision B0 adds its alias term to way_valid.
+  // between a macro and its compare. At an alias step a conditional entry
+  // counts as invalid, through one gate on the valid bit.
   logic [1:0][3:0] way_valid;
+  logic [1:0][3:0] stored_valid;
   logic [1:0][3:0] tag_match;
   logic [3:0][63:0] entry;
   logic [3:0]       tag_hit;
+  logic [3:0]       stored_hit;
+  // the stored compare, kept as nets for the change on the routed A0
+  (* keep *) logic [1:0][3:0] stored_match;
 
   always_comb begin
     for (int b = 0; b < 2; b++) begin
       for (int w = 0; w < 4; w++) begin
-        way_valid[b][w] = read_data[b][w][63] & (bank == b[0]);
+        stored_valid[b][w] = read_data[b][w][63] & (bank == b[0]);
+        way_valid[b][w] = stored_valid[b][w] & (read_data[b][w][62] | read_data[b][w][61] | !alias_step);
         tag_match[b][w] = read_data[b][w][55:46] == tag;
+        stored_match[b][w] = stored_valid[b][w] & tag_match[b][w];
       end
     end
     for (int w = 0; w < 4; w++) begin
       tag_hit[w] = (way_valid[0][w] & tag_match[0][w]) | (way_valid[1][w] & tag_match[1][w]);
+      stored_hit[w] = stored_match[0][w] | stored_match[1][w];
       entry[w] = bank ? read_data[1][w] : read_data[0][w];
       way_slot[w] = entry[w][60:58];
       way_kind[w] = entry[w][62:61];
       way_use[w] = entry[w][57:56];
       way_target[w] = entry[w][45:0];
+      way_conditional[w] = stored_hit[w] & way_kind[w] == bpu_pkg::KIND_CONDITIONAL;
     end
   end
 
diff -ruN a/rtl/bpu_cfg.sv b/rtl/bpu_cfg.sv
--- a/rtl/bpu_cfg.sv	2026-12-20 11:13:50.721831247 +0000
+++ b/rtl/bpu_cfg.sv	2026-12-20 11:17:12.978905857 +0000
@@ -23,7 +23,7 @@
   output logic        alias_check
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4250_0A00;
+  localparam logic [31:0] ID_VALUE = 32'h4250_0A01;
   localparam logic [3:0]  WALK_LIMIT_RESET = 4'd12;
 
   localparam logic [9:0]  ADDRESS_ID = 10'h000;
@@ -52,6 +52,7 @@
   logic       w_held;
   logic [3:0] w_walk_limit;
   logic       w_byte0;
+  logic       w_alias_check;
   logic       ar_held;
   select_t    ar_select;
 
@@ -99,6 +100,10 @@
     if (w_push) begin
       w_walk_limit <= s_axi_wdata[3:0];
       w_byte0 <= s_axi_wstrb[0];
+      // Without byte 1 the held bit takes the register's own value, so no
+      // strobe is held. No write is performed between this transfer and its
+      // own write, so that value is still current then.
+      w_alias_check <= s_axi_wstrb[1] ? s_axi_wdata[8] : alias_check;
     end
     if (ar_push) begin
       ar_select <= decode(s_axi_araddr[11:2]);
@@ -114,7 +119,13 @@
     end
   end
 
-  assign alias_check = 1'b0;
+  always_ff @(posedge cfg_clk) begin
+    if (!s_axi_aresetn) begin
+      alias_check <= 1'b0;
+    end else if (write_performed && aw_ctrl) begin
+      alias_check <= w_alias_check;
+    end
+  end
 
   // responses
   logic [31:0] read_value;
@@ -155,6 +166,6 @@
   assign s_axi_rresp = 2'b00;
 
   logic unused;
-  assign unused = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_wdata[31:4], s_axi_wstrb[3:1]};
+  assign unused = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_wdata[31:9], s_axi_wdata[7:4], s_axi_wstrb[3:2]};
 
 endmodule
diff -ruN a/rtl/bpu_update.sv b/rtl/bpu_update.sv
--- a/rtl/bpu_update.sv	2026-12-20 11:13:50.722285790 +0000
+++ b/rtl/bpu_update.sv	2026-12-20 11:53:40.729994736 +0000
@@ -29,6 +29,7 @@
   input  logic                      btb_write_pop,
   output logic                      search_request,
   output logic [2:0]                search_slot,
+  output logic                      search_later_step,
   output logic                      search_bank,
   output logic [7:0]                search_btb_row,
   output logic [9:0]                search_btb_tag,
@@ -42,6 +43,7 @@
   input  bpu_pkg::slot_record_t     search_record,
   input  logic [1:0]                search_kind,
   input  logic                      search_match,
+  input  logic                      search_aliased,
   input  logic [1:0]                search_victim
 );
 
@@ -466,6 +468,25 @@
   logic [1:0] result_use;
   logic       result_target;
   logic [1:0] result_victim;
+  logic       result_aliased;
+
+  // registers as every reader sees them
+  // An aliased read is evaluated as a read of the step before it that hit
+  // another target at the search's limit, so the word goes to the least-used
+  // of the steps before it, with use count 1. The views differ from the
+  // registers only in the evaluation cycle of such a read, and they are kept
+  // as nets for the change on the routed A0.
+  (* keep *) logic [3:0] step_used;
+  (* keep *) logic [3:0] step_target_used;
+  (* keep *) logic       result_hit_used;
+  (* keep *) logic       result_indirect_used;
+  (* keep *) logic [3:0] step_before;
+
+  assign step_before = step - 4'd1;
+  assign step_used = result_aliased ? step_before : step;
+  assign step_target_used = result_aliased ? step_before : step_target;
+  assign result_hit_used = result_hit | result_aliased;
+  assign result_indirect_used = result_indirect | result_aliased;
 
   // evaluation of the last read
   logic       kind_changed;
@@ -478,17 +499,17 @@
   logic [1:0] search_word_way;
   logic [1:0] search_word_use;
 
-  assign kind_changed = step == 4'd1 && result_hit && !result_indirect;
-  assign result_match = result_hit && result_target;
-  assign search_stop = kind_changed || result_match || !result_hit || step == step_target;
-  assign {search_least_used, search_least_used_way} = least_used_step(step_uses, step_ways, step_target);
+  assign kind_changed = step_used == 4'd1 && result_hit_used && !result_indirect_used;
+  assign result_match = result_hit_used && result_target;
+  assign search_stop = kind_changed || result_match || !result_hit_used || step_used == step_target_used;
+  assign {search_least_used, search_least_used_way} = least_used_step(step_uses, step_ways, step_target_used);
 
   always_comb begin
-    search_step = step;
+    search_step = step_used;
     search_word_valid = 1'b1;
     search_word_way = result_way;
     search_word_use = 2'd1;
-    if (!result_hit) begin
+    if (!result_hit_used) begin
       search_word_way = result_victim;
     end else if (result_match && !kind_changed) begin
       search_word_valid = result_use != 2'd3;
@@ -605,13 +626,16 @@
           search_request <= !search_stop;
         end
       end else begin
-        busy <= step != step_target;
+        busy <= step_used != step_target_used;
       end
     end
   end
 
   // loaded in every idle cycle, so that the walk analysis reaches only busy
+  // The step and the target hold their views, like every other reader.
   always_ff @(posedge clk) begin
+    step <= step_used;
+    step_target <= step_target_used;
     if (!busy) begin
       step <= search ? search_first : 4'd2;
       step_target <= search ? record.walk_limit : target_step;
@@ -639,7 +663,7 @@
     end else if (searching) begin
       // a known step read again keeps the prediction's record
       for (int i = 1; i <= 12; i++) begin
-        if (search_presented && step == 4'(i) && 4'(i) > known_steps) begin
+        if (search_presented && step_used == 4'(i) && 4'(i) > known_steps) begin
           step_records[i] <= '{
             provider:  search_record.provider,
             counter:   search_record.counter,
@@ -651,18 +675,20 @@
         end
       end
       if (search_evaluate) begin
-        step <= search_stop ? 4'd1 : step + 4'd1;
+        step <= search_stop ? 4'd1 : step_used + 4'd1;
       end
       if (search_evaluate && search_stop) begin
         step_target <= search_step;
       end
     end else begin
-      step <= step + 4'd1;
+      step <= step_used + 4'd1;
       step_history <= {step_history[46:0], 1'b0};
     end
   end
 
   always_ff @(posedge clk) begin
+    result_hit <= result_hit_used;
+    result_indirect <= result_indirect_used;
     if (search_presented) begin
       result_hit <= search_record.btb_hit;
       result_indirect <= search_kind[1];
@@ -673,6 +699,10 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    result_aliased <= search_presented & search_aliased;
+  end
+
   // search read request
   // The block cycle and each evaluation keep only the step's address and
   // history, and the index set is hashed from them while the read waits, like
@@ -683,7 +713,7 @@
   logic [47:0] search_history;
   search_set_t search_set;
 
-  assign search_next_step = busy ? step + 4'd1 : search_first;
+  assign search_next_step = busy ? step_used + 4'd1 : search_first;
   assign search_constant = step_constant(search_next_step);
 
   always_ff @(posedge clk) begin
@@ -699,6 +729,7 @@
   assign search_set = search_index(search_address, search_history);
 
   assign search_slot = step_slot;
+  assign search_later_step = step != 4'd1;
   assign search_target = step_branch_target;
   assign search_bank = search_set.bank;
   assign search_btb_row = search_set.btb_row;
@@ -721,13 +752,13 @@
   slot_write_t          slot_not_taken_write [8];
   slot_write_t          slot_write [8];
 
-  assign step_address_constant = step_constant(step);
+  assign step_address_constant = step_constant(step_used);
   assign step_address = step_pc[30:5] ^ step_address_constant[30:5];
 
   always_comb begin
     step_entry = '0;
     for (int i = 1; i <= 12; i++) begin
-      if (step == 4'(i)) begin
+      if (step_used == 4'(i)) begin
         step_entry = step_records[i];
       end
     end
@@ -745,7 +776,7 @@
     for (int s = 0; s < 8; s++) begin
       if (training) begin
         slot_train[s] = step_slot == 3'(s);
-        slot_outcome[s] = step == step_target;
+        slot_outcome[s] = step_used == step_target_used;
         slot_entry[s] = step_entry;
       end else begin
         slot_train[s] = active && head.not_taken[s];
diff -ruN a/rtl/bpu_walk.sv b/rtl/bpu_walk.sv
--- a/rtl/bpu_walk.sv	2026-12-20 11:13:50.722542151 +0000
+++ b/rtl/bpu_walk.sv	2026-12-20 11:49:15.951879979 +0000
@@ -19,6 +19,7 @@
   input  logic                      search_request,
   input  logic [2:0]                search_slot,
   input  logic [47:2]               search_target,
+  input  logic                      search_later_step,
 
   // fetch unit's ready, straight from the port
   input  logic                      pred_ready,
@@ -28,6 +29,7 @@
   input  logic [47:5]               next_block,
   input  logic [47:0]               history,
   input  logic [3:0]                way_hit,
+  input  logic [3:0]                way_conditional,
   input  logic [3:0][2:0]           way_slot,
   input  logic [3:0][1:0]           way_kind,
   input  logic [3:0][1:0]           way_use,
@@ -70,6 +72,8 @@
   output bpu_pkg::slot_record_t     search_record,
   output logic [1:0]                search_kind,
   output logic                      search_match,
+  output logic                      search_aliased,
+  output logic                      alias_step,
 
   // prediction and in-flight record
   output logic [111:0]              pred_data,
@@ -107,10 +111,8 @@
   logic       look_presented;
   logic [2:0] walk_slot;
   logic [3:0] walk_limit_used;
-  // sampled for the B0 alias rule, which A0 does not apply
-  /* verilator lint_off UNUSEDSIGNAL */
-  logic       walk_alias_check;
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic       walk_sample;
+  logic       later_search_presented;
   logic       block_lookup;
   logic       walk_step;
   logic       walk_limit_one;
@@ -168,6 +170,7 @@
   // step only the walk slot is enabled, and an entry of any kind ends the walk
   // when its direction is taken.
   logic [3:0]      way_enabled;
+  logic [3:0]      way_slot_enabled;
   logic [3:0]      way_direction;
   logic [3:0]      way_unconditional;
   logic [3:0]      way_direct;
@@ -182,7 +185,8 @@
 
   always_comb begin
     for (int w = 0; w < 4; w++) begin
-      way_enabled[w] = way_hit[w] & exit_enable[way_slot[w]];
+      way_slot_enabled[w] = exit_enable[way_slot[w]];
+      way_enabled[w] = way_hit[w] & way_slot_enabled[w];
       way_direction[w] = direction[way_slot[w]];
       way_unconditional[w] = walk_step | way_kind[w] != KIND_CONDITIONAL;
       way_direct[w] = block_lookup & way_kind[w] == KIND_DIRECT;
@@ -240,6 +244,7 @@
   // training logic registers the result. The compare is one load on each
   // target bit and drives nothing that the redirect loop reads.
   logic [3:0] search_way;
+  logic [3:0] search_slot_way;
   logic [3:0] way_holds_target;
 
   always_comb begin
@@ -253,13 +258,41 @@
     search_kind = '0;
     search_match = 1'b0;
     for (int w = 0; w < 4; w++) begin
-      search_way[w] = way_hit[w] & way_slot[w] == search_slot;
+      search_slot_way[w] = way_slot[w] == search_slot;
+      search_way[w] = way_hit[w] & search_slot_way[w];
       way_holds_target[w] = way_target[w] == search_target;
       search_kind = search_kind | ({2{search_way[w]}} & way_kind[w]);
       search_match = search_match | (search_way[w] & way_holds_target[w]);
     end
   end
 
+  // alias step
+  // Made from registers alone, so that the join on the valid bits adds one
+  // gate to the redirect loop: the bit sampled with the walk's block lookup
+  // at walk steps, and the bit itself in the decide cycle of a search read
+  // of step 2 or later, which has a register of its own beside
+  // search_presented.
+  always_ff @(posedge clk) begin
+    if (block_lookup) begin
+      walk_sample <= alias_check;
+    end
+  end
+
+  assign alias_step = (walk_sample & walk_step) | (alias_check & later_search_presented);
+
+  // aliased steps
+  // A step is aliased when its slot hits nothing and a way holds a valid
+  // conditional entry there with the step's tag. A walk that stalls there
+  // is recorded as a stall at its limit one step earlier, and a search read
+  // reports it apart. The detect is kept as a net for the change on the
+  // routed A0.
+  (* keep *) logic       step_aliased;
+  (* keep *) logic [3:0] step_before;
+
+  assign step_aliased = alias_step & !exit_found & |(way_conditional & way_slot_enabled);
+  assign step_before = look_step - 4'd1;
+  assign search_aliased = alias_step & !slot_hit[search_slot] & |(way_conditional & search_slot_way);
+
   // outcome
   logic fall;
   logic stall_miss;
@@ -316,12 +349,15 @@
       stream_running <= 1'b0;
       look_presented <= 1'b0;
       search_presented <= 1'b0;
+      later_search_presented <= 1'b0;
       look_step <= 4'd1;
       block_lookup <= 1'b1;
     end else begin
       stream_running <= stream_next;
       look_presented <= stream_next & !write_go & !early_search;
       search_presented <= early_search;
+      // the step of a waiting read stands still until its evaluation
+      later_search_presented <= early_search & search_later_step;
       look_step <= walk_continue ? look_step + 4'd1 : 4'd1;
       block_lookup <= !walk_continue;
     end
@@ -420,7 +456,6 @@
     if (walk_start) begin
       walk_slot <= first_slot;
       walk_limit_used <= limit_clamped;
-      walk_alias_check <= alias_check;
       walk_slots <= slot_record;
       walk_victim <= victim;
       walk_signature <= entry_signature;
@@ -439,9 +474,9 @@
     alloc_record.exit_slot = pred_offset;
     alloc_record.exit_kind = pred_kind;
     alloc_record.exit_taken = pred_taken;
-    alloc_record.steps = pred_steps;
+    alloc_record.steps = step_aliased ? step_before : pred_steps;
     alloc_record.stall = stall;
-    alloc_record.stall_on_miss = stall_miss;
+    alloc_record.stall_on_miss = stall_miss & !step_aliased;
     alloc_record.walk_limit = limit;
     for (int i = 2; i <= 12; i++) begin
       alloc_record.step_records[i] = (look_step == 4'(i)) ? step_record : walk_steps[i];
