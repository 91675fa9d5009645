diff -ruN a/rtl/asterion_bpu.sv b/rtl/asterion_bpu.sv
--- a/rtl/asterion_bpu.sv
+++ b/rtl/asterion_bpu.sv
@@ -205,7 +205,7 @@
   bpu_pkg::btb_write_t   btb_write;
   logic                  search_request;
   logic [2:0]            search_slot;
-  logic                  search_bank;
+  logic [1:0]            search_bank;
   logic [7:0]            search_btb_row;
   logic [9:0]            search_btb_tag;
   logic [6:0]            search_base_row;
@@ -303,13 +303,13 @@
   logic [47:2]      block_addr;
   logic [47:5]      next_block;
   logic [47:0]      history;
-  logic             look_bank;
+  logic [1:0]       look_bank;
   logic [9:0]       look_btb_tag;
   logic [3:0][11:0] look_tagged_tag;
   logic [2:0]       look_sub_index;
   logic [7:0]       btb_row;
-  logic [7:0]       btb_enable;
-  logic [7:0]       btb_write_enable;
+  logic [15:0]      btb_enable;
+  logic [15:0]      btb_write_enable;
   logic             table_read;
   logic [6:0]       base_row;
   logic [3:0][6:0]  tagged_row;
diff -ruN a/rtl/bpu_btb.sv b/rtl/bpu_btb.sv
--- a/rtl/bpu_btb.sv
+++ b/rtl/bpu_btb.sv
@@ -3,12 +3,12 @@
 
   // macro pins, bit 4 * bank + way
   input  logic [7:0]       row,
-  input  logic [7:0]       enable,
-  input  logic [7:0]       write_enable,
+  input  logic [15:0]      enable,
+  input  logic [15:0]      write_enable,
   input  logic [63:0]      write_word,
 
   // lookup being decided
-  input  logic             bank,
+  input  logic [1:0]       bank,
   input  logic [9:0]       tag,
   input  logic             alias_step,
   output logic [3:0]       way_hit,
@@ -20,7 +20,7 @@
   output logic [1:0]       victim
 );
 
-  logic [1:0][3:0][63:0] read_data;
+  logic [3:0][3:0][63:0] read_data;
 
   // bank 0
   bpu_sram_sp u_bank0_way0 (
@@ -96,32 +96,119 @@
     .read_data    (read_data[1][3])
   );
 
+  // bank 2
+  bpu_sram_sp u_bank2_way0 (
+    .clk          (clk),
+    .enable       (enable[8]),
+    .write_enable (write_enable[8]),
+    .address      (row),
+    .write_data   (write_word),
+    .read_data    (read_data[2][0])
+  );
+
+  bpu_sram_sp u_bank2_way1 (
+    .clk          (clk),
+    .enable       (enable[9]),
+    .write_enable (write_enable[9]),
+    .address      (row),
+    .write_data   (write_word),
+    .read_data    (read_data[2][1])
+  );
+
+  bpu_sram_sp u_bank2_way2 (
+    .clk          (clk),
+    .enable       (enable[10]),
+    .write_enable (write_enable[10]),
+    .address      (row),
+    .write_data   (write_word),
+    .read_data    (read_data[2][2])
+  );
+
+  bpu_sram_sp u_bank2_way3 (
+    .clk          (clk),
+    .enable       (enable[11]),
+    .write_enable (write_enable[11]),
+    .address      (row),
+    .write_data   (write_word),
+    .read_data    (read_data[2][3])
+  );
+
+  // bank 3
+  bpu_sram_sp u_bank3_way0 (
+    .clk          (clk),
+    .enable       (enable[12]),
+    .write_enable (write_enable[12]),
+    .address      (row),
+    .write_data   (write_word),
+    .read_data    (read_data[3][0])
+  );
+
+  bpu_sram_sp u_bank3_way1 (
+    .clk          (clk),
+    .enable       (enable[13]),
+    .write_enable (write_enable[13]),
+    .address      (row),
+    .write_data   (write_word),
+    .read_data    (read_data[3][1])
+  );
+
+  bpu_sram_sp u_bank3_way2 (
+    .clk          (clk),
+    .enable       (enable[14]),
+    .write_enable (write_enable[14]),
+    .address      (row),
+    .write_data   (write_word),
+    .read_data    (read_data[3][2])
+  );
+
+  bpu_sram_sp u_bank3_way3 (
+    .clk          (clk),
+    .enable       (enable[15]),
+    .write_enable (write_enable[15]),
+    .address      (row),
+    .write_data   (write_word),
+    .read_data    (read_data[3][3])
+  );
+
   // way hit
   // the bank joins the valid bit ahead of the tag compare, so that no mux stands
   // between a macro and its compare. At an alias step a conditional entry
   // counts as invalid, through one gate on the valid bit.
-  logic [1:0][3:0] way_valid;
-  logic [1:0][3:0] stored_valid;
-  logic [1:0][3:0] tag_match;
+  logic [3:0]       bank_select;
+  logic [3:0][3:0]  way_valid;
+  logic [3:0][3:0]  stored_valid;
+  logic [3:0][3:0]  tag_match;
   logic [3:0][63:0] entry;
   logic [3:0]       tag_hit;
   logic [3:0]       stored_hit;
   // the stored compare, kept as nets for the change on the routed A0
-  (* keep *) logic [1:0][3:0] stored_match;
+  (* keep *) logic [3:0][3:0] stored_match;
 
   always_comb begin
-    for (int b = 0; b < 2; b++) begin
+    for (int b = 0; b < 4; b++) begin
+      bank_select[b] = bank == 2'(b);
       for (int w = 0; w < 4; w++) begin
-        stored_valid[b][w] = read_data[b][w][63] & (bank == b[0]);
+        stored_valid[b][w] = read_data[b][w][63] & bank_select[b];
         way_valid[b][w] = stored_valid[b][w] & (read_data[b][w][62] | read_data[b][w][61] | !alias_step);
         tag_match[b][w] = read_data[b][w][55:46] == tag;
         stored_match[b][w] = stored_valid[b][w] & tag_match[b][w];
       end
     end
+  end
+
+  // entry fields of the lookup's bank
+  // The select is an AND-OR under the decoded bank, which comes from
+  // registers and settles before the read data.
+  always_comb begin
     for (int w = 0; w < 4; w++) begin
-      tag_hit[w] = (way_valid[0][w] & tag_match[0][w]) | (way_valid[1][w] & tag_match[1][w]);
-      stored_hit[w] = stored_match[0][w] | stored_match[1][w];
-      entry[w] = bank ? read_data[1][w] : read_data[0][w];
+      tag_hit[w] = 1'b0;
+      stored_hit[w] = 1'b0;
+      entry[w] = '0;
+      for (int b = 0; b < 4; b++) begin
+        tag_hit[w] = tag_hit[w] | (way_valid[b][w] & tag_match[b][w]);
+        stored_hit[w] = stored_hit[w] | stored_match[b][w];
+        entry[w] = entry[w] | ({64{bank_select[b]}} & read_data[b][w]);
+      end
       way_slot[w] = entry[w][60:58];
       way_kind[w] = entry[w][62:61];
       way_use[w] = entry[w][57:56];
diff -ruN a/rtl/bpu_cfg.sv b/rtl/bpu_cfg.sv
--- a/rtl/bpu_cfg.sv
+++ b/rtl/bpu_cfg.sv
@@ -23,7 +23,7 @@
   output logic        alias_check
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4250_0A02;
+  localparam logic [31:0] ID_VALUE = 32'h4250_0B00;
   localparam logic [3:0]  WALK_LIMIT_RESET = 4'd12;
 
   localparam logic [9:0]  ADDRESS_ID = 10'h000;
diff -ruN a/rtl/bpu_hash.sv b/rtl/bpu_hash.sv
--- a/rtl/bpu_hash.sv
+++ b/rtl/bpu_hash.sv
@@ -24,13 +24,13 @@
   input  logic                early_held,
   input  logic                early_fall,
   input  logic [7:0]          sweep_row,
-  input  logic                write_bank,
+  input  logic [1:0]          write_bank,
   input  logic [1:0]          write_way,
   input  logic [7:0]          write_row,
 
   // search read of the training logic, from its registers
   input  logic                early_search,
-  input  logic                search_bank,
+  input  logic [1:0]          search_bank,
   input  logic [7:0]          search_btb_row,
   input  logic [9:0]          search_btb_tag,
   input  logic [6:0]          search_base_row,
@@ -49,23 +49,23 @@
   output logic [47:2]         block_addr,
   output logic [47:5]         next_block,
   output logic [47:0]         history,
-  output logic                look_bank,
+  output logic [1:0]          look_bank,
   output logic [9:0]          look_btb_tag,
   output logic [3:0][11:0]    look_tagged_tag,
   output logic [2:0]          look_sub_index,
 
   // index set at the macro pins
   output logic [7:0]          btb_row,
-  output logic [7:0]          btb_enable,
-  output logic [7:0]          btb_write_enable,
+  output logic [15:0]         btb_enable,
+  output logic [15:0]         btb_write_enable,
   output logic                table_read,
   output logic [6:0]          base_row,
   output logic [3:0][6:0]     tagged_row
 );
 
   typedef struct packed {
-    logic [7:0]      btb_enable;
-    logic [7:0]      btb_write;
+    logic [15:0]     btb_enable;
+    logic [15:0]     btb_write;
     logic [7:0]      btb_row;
     logic            table_read;
     logic [6:0]      base_row;
@@ -112,11 +112,15 @@
     return result;
   endfunction
 
-  function automatic index_set_t lookup_index(input logic [22:5] block, input logic [3:0][6:0] folds);
+  function automatic logic [15:0] bank_enable(input logic [1:0] bank);
+    return 16'h000F << {bank, 2'b00};
+  endfunction
+
+  function automatic index_set_t lookup_index(input logic [24:5] block, input logic [3:0][6:0] folds);
     index_set_t index;
-    logic [8:0] set;
-    set = block[13:5] ^ block[22:14];
-    index.btb_enable = set[8] ? 8'hF0 : 8'h0F;
+    logic [9:0] set;
+    set = block[14:5] ^ block[24:15];
+    index.btb_enable = bank_enable(set[9:8]);
     index.btb_write = '0;
     index.btb_row = set[7:0];
     index.table_read = 1'b1;
@@ -200,21 +204,21 @@
   // lookup's, kept in registers that are zero outside its decide cycle. The
   // held lookup's registers do not change in the grant cycle, so the compare
   // tags leave flops through one more XOR, with no select before them.
-  logic             search_bank_change;
+  logic [1:0]       search_bank_change;
   logic [9:0]       search_btb_tag_change;
   logic [2:0]       search_sub_index_change;
   logic [3:0][11:0] search_tagged_tag_change;
-  logic             held_bank;
+  logic [1:0]       held_bank;
   logic [9:0]       held_btb_tag;
   logic [2:0]       held_sub_index;
   logic [3:0][11:0] held_tagged_tag;
 
-  assign held_bank = look_addr[13] ^ look_addr[22];
+  assign held_bank = look_addr[14:13] ^ look_addr[24:23];
   assign held_btb_tag = look_addr[32:23] ^ look_addr[42:33];
   assign held_sub_index = look_addr[14:12];
 
   always_ff @(posedge clk) begin
-    search_bank_change <= early_search & (search_bank ^ held_bank);
+    search_bank_change <= {2{early_search}} & (search_bank ^ held_bank);
     search_btb_tag_change <= {10{early_search}} & (search_btb_tag ^ held_btb_tag);
     search_sub_index_change <= {3{early_search}} & (search_sub_index ^ held_sub_index);
     for (int n = 0; n < 4; n++) begin
@@ -296,24 +300,24 @@
   index_set_t       early_set;
   index_set_t       merged_set;
   index_set_t       index_next;
-  logic [22:5]      early_block;
-  logic [7:0]       write_select;
+  logic [24:5]      early_block;
+  logic [15:0]      write_select;
 
   always_comb begin
     for (int w = 0; w < 4; w++) begin
-      target_set[w] = lookup_index(way_target[w][20:3], taken_folds);
+      target_set[w] = lookup_index(way_target[w][22:3], taken_folds);
     end
   end
 
-  assign step_set = lookup_index(look_addr[22:5] ^ step_change[22:5], shifted_folds);
-  assign redirect_set = lookup_index(redirect_addr[22:5], restored_folds);
+  assign step_set = lookup_index(look_addr[24:5] ^ step_change[24:5], shifted_folds);
+  assign redirect_set = lookup_index(redirect_addr[24:5], restored_folds);
 
   // start and held lookups use look_history, which equals the global history
   // whenever no walk is under way.
-  assign early_block = ({18{early_start}} & fetch_addr[22:5])
-                     | ({18{early_held}} & look_addr[22:5])
-                     | ({18{early_fall}} & next_block[22:5]);
-  assign write_select = 8'd1 << {write_bank, write_way};
+  assign early_block = ({20{early_start}} & fetch_addr[24:5])
+                     | ({20{early_held}} & look_addr[24:5])
+                     | ({20{early_fall}} & next_block[24:5]);
+  assign write_select = 16'd1 << {write_bank, write_way};
 
   always_comb begin
     early_set = lookup_index(early_block, early_fall ? shifted_folds : current_folds);
@@ -322,7 +326,7 @@
       early_set.table_read = 1'b0;
     end
     if (early_search) begin
-      early_set.btb_enable = search_bank ? 8'hF0 : 8'h0F;
+      early_set.btb_enable = bank_enable(search_bank);
       early_set.btb_row = search_btb_row;
       early_set.table_read = 1'b1;
       early_set.base_row = search_base_row;
@@ -334,8 +338,8 @@
       early_set.btb_row = write_row;
     end
     if (early_sweep) begin
-      early_set.btb_enable = 8'hFF;
-      early_set.btb_write = 8'hFF;
+      early_set.btb_enable = 16'hFFFF;
+      early_set.btb_write = 16'hFFFF;
       early_set.btb_row = sweep_row;
     end
   end
diff -ruN a/rtl/bpu_pkg.sv b/rtl/bpu_pkg.sv
--- a/rtl/bpu_pkg.sv
+++ b/rtl/bpu_pkg.sv
@@ -63,7 +63,7 @@
 
   // one BTB word write
   typedef struct packed {
-    logic        bank;
+    logic [1:0]  bank;
     logic [7:0]  row;
     logic [1:0]  way;
     logic [63:0] word;
diff -ruN a/rtl/bpu_update.sv b/rtl/bpu_update.sv
--- a/rtl/bpu_update.sv
+++ b/rtl/bpu_update.sv
@@ -30,7 +30,7 @@
   output logic                      search_request,
   output logic [2:0]                search_slot,
   output logic                      search_later_step,
-  output logic                      search_bank,
+  output logic [1:0]                search_bank,
   output logic [7:0]                search_btb_row,
   output logic [9:0]                search_btb_tag,
   output logic [6:0]                search_base_row,
@@ -73,7 +73,7 @@
   } index_set_t;
 
   typedef struct packed {
-    logic       bank;
+    logic [1:0] bank;
     logic [7:0] btb_row;
     logic [9:0] btb_tag;
     index_set_t tables;
@@ -109,9 +109,9 @@
 
   function automatic search_set_t search_index(input logic [42:5] address, input logic [47:0] history);
     search_set_t index;
-    logic [8:0]  set;
-    set = address[13:5] ^ address[22:14];
-    index.bank = set[8];
+    logic [9:0]  set;
+    set = address[14:5] ^ address[24:15];
+    index.bank = set[9:8];
     index.btb_row = set[7:0];
     index.btb_tag = address[32:23] ^ address[42:33];
     index.tables = lookup_index(address[30:5], history);
@@ -530,7 +530,7 @@
   logic [1:0]          word_use;
   logic [47:0]         word_constant;
   logic [42:5]         word_address;
-  logic [8:0]          word_set;
+  logic [9:0]          word_set;
   logic [9:0]          word_tag;
   bpu_pkg::btb_write_t word;
 
@@ -556,11 +556,11 @@
 
   assign word_constant = step_constant(word_step);
   assign word_address = word_pc ^ word_constant[42:5];
-  assign word_set = word_address[13:5] ^ word_address[22:14];
+  assign word_set = word_address[14:5] ^ word_address[24:15];
   assign word_tag = word_address[32:23] ^ word_address[42:33];
 
   assign word = '{
-    bank: word_set[8],
+    bank: word_set[9:8],
     row:  word_set[7:0],
     way:  word_way,
     word: {1'b1, word_kind, word_slot, word_use, word_tag, word_target}
