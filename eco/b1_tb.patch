diff -ruN a/tb/asterion_bpu_b0_tests.svh b/tb/asterion_bpu_b0_tests.svh
--- a/tb/asterion_bpu_b0_tests.svh
+++ b/tb/asterion_bpu_b0_tests.svh
@@ -523,8 +523,8 @@
 
   // Each reset alone with the bit set, in mid-walk, and a CTRL write and
   // read in the first cfg_clk cycle after each reset ends. The core reset
-  // keeps the bit; the configuration reset clears it and the walk under way
-  // keeps its own value.
+  // keeps the bit; the configuration reset sets it again and the walk under
+  // way keeps its own value.
   task automatic b0_resets();
     logic [47:0] loop;
     int aliased;
@@ -584,7 +584,8 @@
     require(last_aw_transfer == axi_release_edge + 2 && last_w_transfer == axi_release_edge + 2
             && last_ar_transfer == axi_release_edge + 2,
             "B0 resets: a CTRL access in the first cfg_clk cycle after s_axi_aresetn was not taken");
-    require(last_read_value == 12, $sformatf("B0 resets: CTRL reads %h after s_axi_aresetn, expected c", last_read_value));
+    require(last_read_value == 'h10C, $sformatf("B0 resets: CTRL reads %h after s_axi_aresetn, expected 10c",
+                                                last_read_value));
     aliased = count_aliased_steps;
     wait_cycles(2500);
     axi_read(12'h004);
@@ -594,10 +595,8 @@
     wait_cycles(200);
   endtask
 
-  // ID and CTRL.alias_check through each byte strobe
+  // CTRL.alias_check through each byte strobe
   task automatic b0_axi();
-    axi_read(12'h000);
-    require(last_read_value == 'h4250_0A01, "B0 ID does not read revision 0x01");
     axi_write(12'h004, 32'h0000_0005, 4'b0001);
     axi_write(12'h004, 32'h0000_0100, 4'b0010);
     axi_read(12'h004);
@@ -611,7 +610,7 @@
     axi_write(12'h004, 32'hFFFF_FFFF, 4'b1110);
     axi_read(12'h004);
     require(last_read_value == 'h100, "CTRL bits other than alias_check written through the upper strobes");
-    axi_write(12'h004, 32'h0000_000C, 4'b0011);
+    axi_write(12'h004, 32'h0000_010C, 4'b0011);
     axi_read(12'h004);
-    require(last_read_value == int'(ctrl_value()) && last_read_value == 12, "CTRL not back at its reset value");
+    require(last_read_value == int'(ctrl_value()) && last_read_value == 'h10C, "CTRL not back at its reset value");
   endtask
diff -ruN a/tb/asterion_bpu_b1_tests.svh b/tb/asterion_bpu_b1_tests.svh
--- a/tb/asterion_bpu_b1_tests.svh
+++ b/tb/asterion_bpu_b1_tests.svh
@@ -0,0 +1,317 @@
+  // alias_check from its reset value
+
+  int last_aliased_step = -1;
+
+  always @(negedge clk) begin
+    if (!failed && !passed && model_aliased_step) begin
+      last_aliased_step = cycle;
+    end
+  end
+
+  // The sequence of B0's aliased step 2 after both resets, with no CTRL
+  // write: T1 and T2 at steps 1 and 2, then a conditional branch in T2's way
+  // at step 2. The rule holds from the reset, so the walk stalls there, each
+  // stall puts T4 at step 1, and the conditional branch still predicts taken.
+  // With a0_store, CTRL is first written as software for A0 writes it, a
+  // whole word with the walk limit and bit 8 clear, before the first fetch
+  // request, and the walk ends at step 2 with the conditional branch's target
+  // as in A0.
+  task automatic b1_walk_from_reset(input bit a0_store);
+    string what = a0_store ? "B1 step 2 after a whole-word store of CTRL" : "B1 aliased step 2 from the reset";
+    int id;
+    int from;
+    int planted;
+    int way1;
+    int way2;
+    int slot;
+    int writes;
+    int aliased;
+
+    max_cycles = cycle + 12000;
+    want_aresetn = 1'b0;
+    directed_reset();
+    want_aresetn = 1'b1;
+    while (!s_axi_aresetn) begin
+      wait_cycles(1);
+    end
+    axi_read(12'h004);
+    require(last_read_value == 'h10C, $sformatf("%s: CTRL reads %h after both resets, expected 10c", what,
+                                                last_read_value));
+    if (a0_store) begin
+      axi_write(12'h004, 32'h0000_000C, 4'b1111);
+      axi_read(12'h004);
+      require(last_read_value == 'h00C, $sformatf("%s: CTRL reads %h, expected c", what, last_read_value));
+    end
+    writes = count_axi_writes;
+    aliased = count_aliased_steps;
+    from = cycle;
+    train_walk(2, 1'b0);
+    require(btb_words.size() > 1 && btb_words[btb_words.size() - 1].word[45:0] == walk_target(2)[47:2],
+            $sformatf("%s: no word for T2", what));
+    way2 = int'(btb_words[btb_words.size() - 1].way);
+    way1 = -1;
+    foreach (btb_words[i]) begin
+      if (btb_words[i].at > from && btb_words[i].set == btb_set_of(walk_block) && way1 < 0) begin
+        way1 = int'(btb_words[i].way);
+      end
+    end
+    walk_until(what, 2, walk_target(2), id);
+
+    restart_stream(what, step_block(2));
+    plant(what, step_block(2) + 48'd28, 2'd0, walk_target(1), id, slot);
+    require(slot == way2, $sformatf("%s: the conditional branch went to way %0d, expected %0d", what, slot, way2));
+    planted = cycle;
+    next_prediction(id, what);
+
+    if (a0_store) begin
+      expect_walk(id, what, 2, walk_target(1));
+      require(count_aliased_steps == aliased, $sformatf("%s: the reference model decided an aliased step", what));
+      $display("%s: the walk ends at step 2 with the conditional branch's target", what);
+    end else begin
+      for (int round = 0; round < 8; round++) begin
+        if (round > 0) begin
+          next_prediction(id, what);
+        end
+        if (!delivered[id].prediction.stall) begin
+          break;
+        end
+        expect_stall(id, what, 2);
+        from = cycle;
+        resolve_stall(id, walk_target(4), walk_target(1));
+        expect_reads(what, from, 1, 0, NO_STREAM);
+        void'(expect_word(what, from, walk_block, 7, 1, walk_target(4), way1));
+      end
+      expect_walk(id, what, 1, walk_target(4));
+      restart_stream(what, step_block(2));
+      next_prediction(id, what);
+      expect_exit(id, what, step_block(2), 1'b1, 7, 0, walk_target(1), 0);
+      expect_set_untouched(what, planted, step_block(2));
+      require(count_aliased_steps > aliased, $sformatf("%s: the reference model decided no aliased step", what));
+      $display("%s: the walk stalled at step 2, T4 went to step 1, the conditional branch still predicted taken",
+               what);
+    end
+    require(count_axi_writes == writes, $sformatf("%s: CTRL was written during the sequence", what));
+    restart_stream(what, walk_target(1));
+  endtask
+
+  task automatic b1_walks();
+    b1_walk_from_reset(1'b0);
+    b1_walk_from_reset(1'b1);
+    $display("B1: %0d aliased steps decided", count_aliased_steps);
+  endtask
+
+  // E1 in mid-traffic, on a walk loop whose steps 6 to 9 meet conditional
+  // branches. The rule holds from the reset with no write. A whole-word store
+  // of the walk limit with bit 8 set keeps it; one with bit 8 clear, performed
+  // in mid-walk, turns it off from the next walk, and the walk under way ends
+  // with the rule it sampled. Then whole-word stores of either value at
+  // random.
+  task automatic b1_walk_limit();
+    logic [47:0] loop;
+    int aliased;
+    int mid_walk;
+    int write_edge;
+    max_cycles = cycle + 24000;
+    clear_program();
+    loop = build_aliased_walk_loop(8, 4, 30);
+    power_on(loop);
+    wait_cycles(2500);
+    require(count_aliased_steps > 20, "B1 walk limit: too few aliased steps from the reset value");
+
+    // bit 8 set
+    aliased = count_aliased_steps;
+    axi_write(12'h004, 32'h0000_0109, 4'b1111);
+    axi_read(12'h004);
+    require(last_read_value == 'h109, $sformatf("B1 walk limit: CTRL reads %h, expected 109", last_read_value));
+    wait_cycles(2000);
+    require(count_aliased_steps - aliased > 20, "B1 walk limit: the rule did not hold after a whole-word store with bit 8 set");
+
+    // bit 8 clear, performed in mid-walk; a store that lands between walks
+    // is undone and tried again
+    for (int trial = 0; trial < 20; trial++) begin
+      if (trial > 0) begin
+        axi_write(12'h004, 32'h0000_0109, 4'b1111);
+        wait_cycles(random_between(20, 60));
+      end
+      mid_walk = count_mid_walk_writes;
+      while (!seen_walk_hold) begin
+        wait_cycles(1);
+      end
+      axi_write(12'h004, 32'h0000_0008, 4'b1111);
+      if (count_mid_walk_writes > mid_walk) begin
+        break;
+      end
+    end
+    require(count_mid_walk_writes > mid_walk, "B1 walk limit: no whole-word store performed in mid-walk");
+    write_edge = last_write_edge;
+    axi_read(12'h004);
+    require(last_read_value == 'h008, $sformatf("B1 walk limit: CTRL reads %h, expected 8", last_read_value));
+    wait_cycles(2000);
+    require(last_aliased_step < write_edge + LIMIT_WINDOW,
+            $sformatf("B1 walk limit: an aliased step in cycle %0d, after the store with bit 8 clear at edge %0d",
+                      last_aliased_step, write_edge));
+    $display("B1 walk limit: last aliased step %0d cycles after the store with bit 8 clear",
+             last_aliased_step - write_edge);
+
+    // random whole-word stores
+    aliased = count_aliased_steps;
+    mid_walk = count_mid_walk_writes;
+    for (int write = 0; write < 40; write++) begin
+      axi_write_at(12'h004, {23'd0, chance(50), 4'd0, 4'(random_between(6, 12))}, 4'b1111, random_below(3),
+                   random_below(3));
+      wait_cycles(random_between(10, 90));
+    end
+    wait_axi_writes(count_axi_writes + writes_open.size() + aw_queue.size());
+    $display("B1 whole-word stores: %0d aliased steps, %0d writes of CTRL performed in mid-walk",
+             count_aliased_steps - aliased, count_mid_walk_writes - mid_walk);
+    require(count_aliased_steps > aliased && count_mid_walk_writes - mid_walk > 4,
+            "B1 whole-word stores: too few aliased steps or writes in mid-walk");
+    axi_write(12'h004, 32'h0000_010C, 4'b1111);
+    wait_cycles(200);
+  endtask
+
+  // rst_n alone in mid-walk; a store of the walk limit through byte 0 alone
+  // and a CTRL read are transferred at the first cfg_clk edge after it ends
+  task automatic b1_core_reset(input string what, input logic [47:0] loop, input logic [3:0] limit,
+                               input logic [31:0] expected);
+    int first_edge;
+    int fetches;
+    while (!seen_walk_hold) begin
+      wait_cycles(1);
+    end
+    fetches = count_fetches;
+    want_rst_n = 1'b0;
+    wait_cycles(3);
+    want_rst_n = 1'b1;
+    axi_write_at(12'h004, {28'd0, limit}, 4'b0001, 0, 0);
+    axi_read_at(12'h004, 0);
+    wait_cycles(2);
+    restart_program();
+    fetch_queue.push_back('{addr: loop, at: 0});
+    wait_cycles(8);
+    first_edge = core_release + 1 + ((core_release + 1 - axi_release_edge) % 2);
+    require(last_aw_transfer == first_edge && last_w_transfer == first_edge && last_ar_transfer == first_edge,
+            $sformatf("%s: the CTRL access was transferred at edges %0d, %0d, %0d, expected %0d", what,
+                      last_aw_transfer, last_w_transfer, last_ar_transfer, first_edge));
+    require(last_read_value == int'(expected), $sformatf("%s: CTRL reads %h, expected %h", what, last_read_value,
+                                                         expected));
+    wait_until_fetches(fetches + 1, READY_CYCLE + 8);
+  endtask
+
+  // s_axi_aresetn alone in mid-walk; a CTRL read, and a write when strobe is
+  // not zero, are transferred at the first edge at which the channels accept
+  task automatic b1_configuration_reset(input string what, input logic [31:0] data, input logic [3:0] strobe);
+    while (!seen_walk_hold) begin
+      wait_cycles(1);
+    end
+    want_aresetn = 1'b0;
+    wait_cycles(6);
+    want_aresetn = 1'b1;
+    while (!s_axi_aresetn) begin
+      wait_cycles(1);
+    end
+    if (strobe != 4'd0) begin
+      axi_write_at(12'h004, data, strobe, 0, 0);
+    end
+    axi_read_at(12'h004, 0);
+    wait_cycles(8);
+    require(last_ar_transfer == axi_release_edge + 2
+            && (strobe == 4'd0 || (last_aw_transfer == axi_release_edge + 2 && last_w_transfer == axi_release_edge + 2)),
+            $sformatf("%s: a CTRL access in the first cfg_clk cycle after s_axi_aresetn was not taken", what));
+    require(last_read_value == 'h10C, $sformatf("%s: CTRL reads %h, expected 10c", what, last_read_value));
+  endtask
+
+  // Each reset alone in mid-walk, on a walk loop whose steps 4 to 9 meet
+  // conditional branches, with a CTRL access in the first cycle after it
+  // ends. rst_n keeps the bit at its reset value and at a written 0;
+  // s_axi_aresetn sets it again with no write, and a whole-word store with
+  // bit 8 clear in its first cycle turns the rule off.
+  task automatic b1_resets();
+    string what;
+    logic [47:0] loop;
+    int aliased;
+    int predictions;
+    int write_edge;
+    max_cycles = cycle + 24000;
+    knob_axi_background_pct = 0;
+    clear_program();
+    loop = build_aliased_walk_loop(8, 2, 40);
+    power_on(loop);
+    wait_cycles(2500);
+    require(count_aliased_steps > 0, "B1 resets: no aliased step from the reset value");
+
+    what = "B1 rst_n with alias_check at its reset value";
+    b1_core_reset(what, loop, 4'd10, 32'h0000_010C);
+    aliased = count_aliased_steps;
+    wait_cycles(2500);
+    axi_read(12'h004);
+    require(last_read_value == 'h10A, $sformatf("%s: CTRL reads %h, expected 10a", what, last_read_value));
+    require(count_aliased_steps > aliased, $sformatf("%s: no aliased step after the reset", what));
+
+    what = "B1 rst_n with alias_check written 0";
+    axi_write(12'h004, 32'h0000_0000, 4'b0010);
+    b1_core_reset(what, loop, 4'd11, 32'h0000_000A);
+    aliased = count_aliased_steps;
+    wait_cycles(2500);
+    axi_read(12'h004);
+    require(last_read_value == 'h00B, $sformatf("%s: CTRL reads %h, expected b", what, last_read_value));
+    require(count_aliased_steps == aliased, $sformatf("%s: the reference model decided an aliased step", what));
+
+    what = "B1 s_axi_aresetn with alias_check written 0";
+    predictions = count_predictions;
+    b1_configuration_reset(what, 32'd0, 4'b0000);
+    aliased = count_aliased_steps;
+    wait_cycles(2500);
+    require(count_predictions > predictions + 400, $sformatf("%s: the core stopped", what));
+    axi_read(12'h004);
+    require(last_read_value == 'h10C, $sformatf("%s: CTRL reads %h, expected 10c", what, last_read_value));
+    require(count_aliased_steps > aliased, $sformatf("%s: no aliased step after the reset", what));
+
+    what = "B1 s_axi_aresetn and a whole-word store with bit 8 clear";
+    b1_configuration_reset(what, 32'h0000_000C, 4'b1111);
+    write_edge = last_write_edge;
+    wait_cycles(2500);
+    axi_read(12'h004);
+    require(last_read_value == 'h00C, $sformatf("%s: CTRL reads %h, expected c", what, last_read_value));
+    require(last_aliased_step < write_edge + LIMIT_WINDOW,
+            $sformatf("%s: an aliased step in cycle %0d, after the store at edge %0d", what, last_aliased_step,
+                      write_edge));
+    $display("B1 resets: %0d aliased steps decided, the last %0d cycles after the store with bit 8 clear",
+             count_aliased_steps, last_aliased_step - write_edge);
+    axi_write(12'h004, 32'h0000_010C, 4'b0011);
+    wait_cycles(200);
+  endtask
+
+  // ID, CTRL after the configuration reset alone, and the walk limit stored
+  // as a whole word, through byte 0 alone and by read-modify-write
+  task automatic b1_axi();
+    logic [31:0] value;
+    axi_read(12'h000);
+    require(last_read_value == 'h4250_0A02, $sformatf("ID reads %h, expected 42500a02", last_read_value));
+
+    axi_write(12'h004, 32'h0000_0005, 4'b0011);
+    want_aresetn = 1'b0;
+    wait_cycles(6);
+    want_aresetn = 1'b1;
+    while (!s_axi_aresetn) begin
+      wait_cycles(1);
+    end
+    axi_read(12'h004);
+    require(last_read_value == 'h10C, $sformatf("CTRL reads %h after s_axi_aresetn alone, expected 10c",
+                                                last_read_value));
+
+    axi_write(12'h004, 32'h0000_0008, 4'b1111);
+    axi_read(12'h004);
+    require(last_read_value == 'h008, "a whole-word store of the walk limit with bit 8 clear left alias_check set");
+    axi_write(12'h004, 32'h0000_0109, 4'b1111);
+    axi_read(12'h004);
+    require(last_read_value == 'h109, "a whole-word store of the walk limit with bit 8 set left alias_check clear");
+    axi_write(12'h004, 32'h0000_0007, 4'b0001);
+    axi_read(12'h004);
+    require(last_read_value == 'h107, "a store of the walk limit through byte 0 alone changed alias_check");
+    value = 32'(last_read_value);
+    axi_write(12'h004, {value[31:4], 4'd4}, 4'b1111);
+    axi_read(12'h004);
+    require(last_read_value == 'h104, "a read-modify-write of the walk limit changed alias_check");
+    set_walk_limit(4'd12);
+  endtask
diff -ruN a/tb/asterion_bpu_tb.sv b/tb/asterion_bpu_tb.sv
--- a/tb/asterion_bpu_tb.sv
+++ b/tb/asterion_bpu_tb.sv
@@ -10,7 +10,7 @@
   localparam int LATE_WINDOW = 4;
   localparam int LATE_GUARD = 24;
   localparam int NEVER = 32'h7FFF_FFFF;
-  localparam logic [31:0] ID_VALUE = 32'h4250_0A01;
+  localparam logic [31:0] ID_VALUE = 32'h4250_0A02;
 
   // clock
   real period_ns;
@@ -1678,7 +1678,7 @@
   axi_op_t     writes_open [$];
   axi_op_t     reads_open [$];
   logic [3:0]  shadow_limit = 4'd12;
-  logic        shadow_alias_check = 1'b0;
+  logic        shadow_alias_check = 1'b1;
   bit          b_noted = 1'b0;
   bit          r_noted = 1'b0;
   int          bready_hold_until = 0;
@@ -1777,7 +1777,7 @@
         shadow_limit = 4'd12;
         set_limit(12, cycle);
       end
-      shadow_alias_check = 1'b0;
+      shadow_alias_check = 1'b1;
       s_axi_awvalid <= 1'b0;
       s_axi_wvalid <= 1'b0;
       s_axi_arvalid <= 1'b0;
@@ -2093,8 +2093,9 @@
     want_rst_n = 1'b1;
     want_aresetn = 1'b1;
     wait_cycles(2);
-    if (alias_check_setting >= 0) begin
-      axi_write_at(12'h004, {23'd0, alias_check_setting[0], 8'd0}, 4'b0010, 0, 0);
+    // CTRL.alias_check is set by the configuration reset, so only a clear is written
+    if (alias_check_setting == 0) begin
+      axi_write_at(12'h004, 32'h0000_0000, 4'b0010, 0, 0);
     end
     restart_program();
     fetch_queue.push_back('{addr: start, at: 0});
@@ -3423,8 +3424,8 @@
     foreach (illegal[v]) begin
       set_walk_limit(illegal[v]);
       axi_read(12'h004);
-      require(last_read_value == int'(illegal[v]), $sformatf("CTRL reads %h after writing %h",
-                                                             last_read_value, illegal[v]));
+      require(last_read_value == ('h100 | int'(illegal[v])), $sformatf("CTRL reads %h after writing %h",
+                                                                      last_read_value, illegal[v]));
       for (int s = 0; s < 16; s++) begin
         ends[s] = count_walk_ends[s];
       end
@@ -3491,7 +3492,7 @@
           axi_read(12'h008);
           require(last_read_value == 0, "STATUS.ready reads one during the clear sweep");
           axi_read(12'h004);
-          require(last_read_value == 5, "CTRL changed by the core reset");
+          require(last_read_value == 'h105, "CTRL changed by the core reset");
         end
       join
       axi_read(12'h008);
@@ -3524,7 +3525,7 @@
       require(last_aw_transfer == axi_release_edge + 2 && last_w_transfer == axi_release_edge + 2
               && last_ar_transfer == axi_release_edge + 2,
               "an access in the first cfg_clk cycle after s_axi_aresetn was not taken");
-      require(last_read_value == 12, "the first read after s_axi_aresetn does not return the reset value");
+      require(last_read_value == 'h10C, "the first read after s_axi_aresetn does not return the reset value");
       // a full in-flight table can hold the stream for a while, whatever the reset
       table_full = 1'b0;
       for (int c = window; c <= cycle; c++) begin
@@ -3593,7 +3594,7 @@
     axi_read(12'h000);
     require(last_read_value == int'(ID_VALUE), "ID reads wrong");
     axi_read(12'h004);
-    require(last_read_value == 12, "CTRL does not reset to a limit of 12");
+    require(last_read_value == 'h10C, "CTRL does not reset to a limit of 12 with alias_check set");
     axi_read(12'h008);
     require(last_read_value == 1, "STATUS.ready reads zero");
 
@@ -3601,9 +3602,9 @@
     axi_write_at(12'h004, 32'd7, 4'b0001, 0, 0);
     axi_read_at(12'h004, 0);
     wait_cycles(30);
-    require(last_read_value == 12, "a read beside a write of the same register saw the new value");
+    require(last_read_value == 'h10C, "a read beside a write of the same register saw the new value");
     axi_read(12'h004);
-    require(last_read_value == 7, "CTRL write lost");
+    require(last_read_value == 'h107, "CTRL write lost");
 
     // W well before AW, then AW well before W
     axi_write_at(12'h004, 32'd5, 4'b0001, 16, 0);
@@ -3611,7 +3612,7 @@
     axi_write_at(12'h004, 32'd6, 4'b0001, 0, 16);
     wait_cycles(40);
     axi_read(12'h004);
-    require(last_read_value == 6, "writes with W and AW apart were lost");
+    require(last_read_value == 'h106, "writes with W and AW apart were lost");
 
     // back-pressure on B holds the next write
     bready_hold_until = cycle + 24;
@@ -3620,7 +3621,7 @@
     axi_read_at(12'h004, 8);
     wait_cycles(60);
     axi_read(12'h004);
-    require(last_read_value == 9, "writes behind a held write response were lost");
+    require(last_read_value == 'h109, "writes behind a held write response were lost");
 
     // back-pressure on R
     rready_hold_until = cycle + 20;
@@ -3641,7 +3642,7 @@
     axi_read(12'h000);
     require(last_read_value == int'(ID_VALUE), "ID changed by a write");
     axi_read(12'h004);
-    require(last_read_value == 9, "CTRL changed by a write elsewhere");
+    require(last_read_value == 'h109, "CTRL changed by a write elsewhere");
 
     // byte strobes
     axi_write(12'h004, 32'h0000_0003, 4'b0000);
@@ -4491,6 +4492,7 @@
   endtask
 
   `include "asterion_bpu_b0_tests.svh"
+  `include "asterion_bpu_b1_tests.svh"
 
   task automatic run_test(input string name);
     $display("test %s", name);
@@ -4499,6 +4501,7 @@
       "walks": begin
         test_walks();
         b0_walks();
+        b1_walks();
       end
       "training": test_training();
       "latency": test_latency();
@@ -4509,14 +4512,17 @@
       "walk_limit": begin
         test_walk_limit();
         b0_walk_limit();
+        b1_walk_limit();
       end
       "resets": begin
         test_resets();
         b0_resets();
+        b1_resets();
       end
       "axi": begin
         test_axi();
         b0_axi();
+        b1_axi();
       end
       "scan_hold": test_scan_hold();
       "search": begin
