diff -ruN a/tb/asterion_bpu_b0_tests.svh b/tb/asterion_bpu_b0_tests.svh
--- a/tb/asterion_bpu_b0_tests.svh
+++ b/tb/asterion_bpu_b0_tests.svh
@@ -584,7 +584,7 @@
     require(last_aw_transfer == axi_release_edge + 2 && last_w_transfer == axi_release_edge + 2
             && last_ar_transfer == axi_release_edge + 2,
             "B0 resets: a CTRL access in the first cfg_clk cycle after s_axi_aresetn was not taken");
-    require(last_read_value == 12, $sformatf("B0 resets: CTRL reads %h after s_axi_aresetn, expected c", last_read_value));
+    require(last_read_value == 'h10C, $sformatf("B0 resets: CTRL reads %h after s_axi_aresetn, expected 10c", last_read_value));
     aliased = count_aliased_steps;
     wait_cycles(2500);
     axi_read(12'h004);
@@ -597,7 +597,7 @@
   // ID and CTRL.alias_check through each byte strobe
   task automatic b0_axi();
     axi_read(12'h000);
-    require(last_read_value == 'h4250_0A01, "B0 ID does not read revision 0x01");
+    require(last_read_value == 'h4250_0A02, "B1 ID does not read revision 0x02");
     axi_write(12'h004, 32'h0000_0005, 4'b0001);
     axi_write(12'h004, 32'h0000_0100, 4'b0010);
     axi_read(12'h004);
@@ -611,7 +611,7 @@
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
@@ -0,0 +1,176 @@
+  // B1: CTRL.alias_check set by s_axi_aresetn
+
+  int count_walk_hold_cycles = 0;
+
+  always @(negedge clk) begin
+    if (!failed && !passed && model_walk_hold) begin
+      count_walk_hold_cycles++;
+    end
+  end
+
+  task automatic b1_start(input int setting, output logic [47:0] loop);
+    int saved = alias_check_setting;
+    knob_axi_background_pct = 0;
+    clear_program();
+    loop = build_aliased_walk_loop(8, 2, 40);
+    alias_check_setting = setting;
+    power_on(loop);
+    alias_check_setting = saved;
+  endtask
+
+  function automatic void expect_ctrl(input string what, input int expected);
+    require(last_read_value == expected, $sformatf("%s: CTRL reads %h, expected %h", what, last_read_value, expected));
+  endfunction
+
+  // The aliased loop runs from both resets with no write of CTRL, so every
+  // aliased step comes from the bit's reset value. A clear written after the
+  // resets and before the first fetch request then gives A0's rule, and no
+  // step is aliased while walks go on.
+  task automatic b1_walks();
+    string what = "B1 walks";
+    logic [47:0] loop;
+    int aliased;
+    int writes;
+    int walks;
+    max_cycles = cycle + 12000;
+    writes = count_axi_writes;
+    b1_start(1, loop);
+    axi_read(12'h004);
+    expect_ctrl($sformatf("%s, after both resets", what), 'h10C);
+    aliased = count_aliased_steps;
+    wait_cycles(2500);
+    require(count_axi_writes == writes, $sformatf("%s: CTRL was written", what));
+    require(count_aliased_steps > aliased, $sformatf("%s: no aliased step with the bit set by the reset alone", what));
+    $display("%s: %0d aliased steps with no write of CTRL", what, count_aliased_steps - aliased);
+
+    what = "B1 walks, bit cleared before the first fetch request";
+    aliased = count_aliased_steps;
+    walks = count_walk_hold_cycles;
+    b1_start(0, loop);
+    axi_read(12'h004);
+    expect_ctrl(what, 'h00C);
+    wait_cycles(2500);
+    require(count_walk_hold_cycles > walks + 100, $sformatf("%s: too few walks", what));
+    require(count_aliased_steps == aliased, $sformatf("%s: %0d aliased steps under A0's rule", what,
+                                                      count_aliased_steps - aliased));
+    $display("%s: %0d walk cycles, no aliased step", what, count_walk_hold_cycles - walks);
+  endtask
+
+  // Whole-word stores of the walk limit in mid-walk, as software written for
+  // A0 issues them: bit 8 clear turns the rule off from the next walk, bit 8
+  // set keeps it. The walk under way keeps the value of its step 1, so each
+  // count starts a few cycles after the write's read-back.
+  task automatic b1_walk_limit();
+    string what = "B1 whole-word store of the walk limit";
+    logic [47:0] loop;
+    int aliased;
+    int walks;
+    max_cycles = cycle + 14000;
+    b1_start(1, loop);
+    aliased = count_aliased_steps;
+    wait_cycles(1500);
+    require(count_aliased_steps > aliased, $sformatf("%s: no aliased step before the stores", what));
+
+    while (!seen_walk_hold) begin
+      wait_cycles(1);
+    end
+    axi_write(12'h004, 32'h0000_0008, 4'b1111);
+    axi_read(12'h004);
+    expect_ctrl($sformatf("%s, bit 8 clear", what), 'h008);
+    wait_cycles(16);
+    aliased = count_aliased_steps;
+    walks = count_walk_hold_cycles;
+    wait_cycles(2000);
+    require(count_walk_hold_cycles > walks + 100, $sformatf("%s, bit 8 clear: too few walks", what));
+    require(count_aliased_steps == aliased, $sformatf("%s, bit 8 clear: %0d aliased steps after it", what,
+                                                      count_aliased_steps - aliased));
+
+    while (!seen_walk_hold) begin
+      wait_cycles(1);
+    end
+    axi_write(12'h004, 32'h0000_0108, 4'b1111);
+    axi_read(12'h004);
+    expect_ctrl($sformatf("%s, bit 8 set", what), 'h108);
+    aliased = count_aliased_steps;
+    wait_cycles(2000);
+    require(count_aliased_steps > aliased, $sformatf("%s, bit 8 set: no aliased step after it", what));
+    $display("%s: the rule off after the store with bit 8 clear, on again after the store with bit 8 set", what);
+    set_walk_limit(4'd12);
+    wait_cycles(200);
+  endtask
+
+  // rst_n alone in mid-walk keeps a written 0, read in the first cycle after
+  // the reset ends; s_axi_aresetn alone in mid-walk sets the bit again, read
+  // in the first cfg_clk cycle after it ends, and the rule comes back with no
+  // write
+  task automatic b1_resets();
+    string what = "B1 resets";
+    logic [47:0] loop;
+    int aliased;
+    int fetches;
+    int first_edge;
+    max_cycles = cycle + 16000;
+    b1_start(1, loop);
+    wait_cycles(1500);
+    set_alias_check(1'b0);
+    axi_read(12'h004);
+    expect_ctrl($sformatf("%s, bit written 0", what), 'h00C);
+
+    while (!seen_walk_hold) begin
+      wait_cycles(1);
+    end
+    fetches = count_fetches;
+    want_rst_n = 1'b0;
+    wait_cycles(3);
+    want_rst_n = 1'b1;
+    axi_read_at(12'h004, 0);
+    wait_cycles(2);
+    restart_program();
+    fetch_queue.push_back('{addr: loop, at: 0});
+    wait_cycles(8);
+    first_edge = core_release + 1 + ((core_release + 1 - axi_release_edge) % 2);
+    require(last_ar_transfer == first_edge,
+            $sformatf("%s: the CTRL read after rst_n was transferred at edge %0d, expected %0d", what, last_ar_transfer,
+                      first_edge));
+    expect_ctrl($sformatf("%s, after rst_n alone", what), 'h00C);
+    wait_until_fetches(fetches + 1, READY_CYCLE + 8);
+    aliased = count_aliased_steps;
+    wait_cycles(2000);
+    require(count_aliased_steps == aliased, $sformatf("%s: aliased steps after rst_n alone with the bit written 0", what));
+
+    while (!seen_walk_hold) begin
+      wait_cycles(1);
+    end
+    want_aresetn = 1'b0;
+    wait_cycles(6);
+    want_aresetn = 1'b1;
+    while (!s_axi_aresetn) begin
+      wait_cycles(1);
+    end
+    axi_read_at(12'h004, 0);
+    wait_cycles(8);
+    require(last_ar_transfer == axi_release_edge + 2,
+            $sformatf("%s: a CTRL read in the first cfg_clk cycle after s_axi_aresetn was not taken", what));
+    expect_ctrl($sformatf("%s, after s_axi_aresetn alone", what), 'h10C);
+    aliased = count_aliased_steps;
+    wait_cycles(2000);
+    require(count_aliased_steps > aliased, $sformatf("%s: no aliased step after s_axi_aresetn set the bit", what));
+    $display("%s: rst_n alone kept a written 0, s_axi_aresetn alone set the bit and the rule came back", what);
+  endtask
+
+  // ID, and CTRL after s_axi_aresetn alone
+  task automatic b1_axi();
+    axi_write(12'h004, 32'h0000_0003, 4'b0011);
+    axi_read(12'h004);
+    expect_ctrl("B1 axi, before the reset", 'h003);
+    want_aresetn = 1'b0;
+    wait_cycles(6);
+    want_aresetn = 1'b1;
+    while (!s_axi_aresetn) begin
+      wait_cycles(1);
+    end
+    axi_read(12'h004);
+    expect_ctrl("B1 axi, after s_axi_aresetn alone", 'h10C);
+    axi_read(12'h000);
+    require(last_read_value == 'h4250_0A02, "B1 ID does not read revision 0x02");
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
@@ -1674,7 +1674,7 @@
   axi_op_t     writes_open [$];
   axi_op_t     reads_open [$];
   logic [3:0]  shadow_limit = 4'd12;
-  logic        shadow_alias_check = 1'b0;
+  logic        shadow_alias_check = 1'b1;
   bit          b_noted = 1'b0;
   bit          r_noted = 1'b0;
   int          bready_hold_until = 0;
@@ -1773,7 +1773,7 @@
         shadow_limit = 4'd12;
         set_limit(12, cycle);
       end
-      shadow_alias_check = 1'b0;
+      shadow_alias_check = 1'b1;
       s_axi_awvalid <= 1'b0;
       s_axi_wvalid <= 1'b0;
       s_axi_arvalid <= 1'b0;
@@ -2080,8 +2080,9 @@
     want_rst_n = 1'b1;
     want_aresetn = 1'b1;
     wait_cycles(2);
-    if (alias_check_setting >= 0) begin
-      axi_write_at(12'h004, {23'd0, alias_check_setting[0], 8'd0}, 4'b0010, 0, 0);
+    // B1 sets CTRL.alias_check at s_axi_aresetn, so only a clear is written
+    if (alias_check_setting == 0) begin
+      axi_write_at(12'h004, 32'd0, 4'b0010, 0, 0);
     end
     restart_program();
     fetch_queue.push_back('{addr: start, at: 0});
@@ -3406,7 +3407,7 @@
     foreach (illegal[v]) begin
       set_walk_limit(illegal[v]);
       axi_read(12'h004);
-      require(last_read_value == int'(illegal[v]), $sformatf("CTRL reads %h after writing %h",
+      require(last_read_value == ('h100 | int'(illegal[v])), $sformatf("CTRL reads %h after writing %h",
                                                              last_read_value, illegal[v]));
       for (int s = 0; s < 16; s++) begin
         ends[s] = count_walk_ends[s];
@@ -3474,7 +3475,7 @@
           axi_read(12'h008);
           require(last_read_value == 0, "STATUS.ready reads one during the clear sweep");
           axi_read(12'h004);
-          require(last_read_value == 5, "CTRL changed by the core reset");
+          require(last_read_value == 'h105, "CTRL changed by the core reset");
         end
       join
       axi_read(12'h008);
@@ -3507,7 +3508,7 @@
       require(last_aw_transfer == axi_release_edge + 2 && last_w_transfer == axi_release_edge + 2
               && last_ar_transfer == axi_release_edge + 2,
               "an access in the first cfg_clk cycle after s_axi_aresetn was not taken");
-      require(last_read_value == 12, "the first read after s_axi_aresetn does not return the reset value");
+      require(last_read_value == 'h10C, "the first read after s_axi_aresetn does not return the reset value");
       // a full in-flight table can hold the stream for a while, whatever the reset
       table_full = 1'b0;
       for (int c = window; c <= cycle; c++) begin
@@ -3576,7 +3577,7 @@
     axi_read(12'h000);
     require(last_read_value == int'(ID_VALUE), "ID reads wrong");
     axi_read(12'h004);
-    require(last_read_value == 12, "CTRL does not reset to a limit of 12");
+    require(last_read_value == 'h10C, "CTRL does not reset to a limit of 12 with alias_check set");
     axi_read(12'h008);
     require(last_read_value == 1, "STATUS.ready reads zero");
 
@@ -3584,9 +3585,9 @@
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
@@ -3594,7 +3595,7 @@
     axi_write_at(12'h004, 32'd6, 4'b0001, 0, 16);
     wait_cycles(40);
     axi_read(12'h004);
-    require(last_read_value == 6, "writes with W and AW apart were lost");
+    require(last_read_value == 'h106, "writes with W and AW apart were lost");
 
     // back-pressure on B holds the next write
     bready_hold_until = cycle + 24;
@@ -3603,7 +3604,7 @@
     axi_read_at(12'h004, 8);
     wait_cycles(60);
     axi_read(12'h004);
-    require(last_read_value == 9, "writes behind a held write response were lost");
+    require(last_read_value == 'h109, "writes behind a held write response were lost");
 
     // back-pressure on R
     rready_hold_until = cycle + 20;
@@ -3624,7 +3625,7 @@
     axi_read(12'h000);
     require(last_read_value == int'(ID_VALUE), "ID changed by a write");
     axi_read(12'h004);
-    require(last_read_value == 9, "CTRL changed by a write elsewhere");
+    require(last_read_value == 'h109, "CTRL changed by a write elsewhere");
 
     // byte strobes
     axi_write(12'h004, 32'h0000_0003, 4'b0000);
@@ -4474,6 +4475,7 @@
   endtask
 
   `include "asterion_bpu_b0_tests.svh"
+  `include "asterion_bpu_b1_tests.svh"
 
   task automatic run_test(input string name);
     $display("test %s", name);
@@ -4492,14 +4494,18 @@
       "walk_limit": begin
         test_walk_limit();
         b0_walk_limit();
+        b1_walks();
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
diff -ruN a/tb/asterion_bpu_x_tb.sv b/tb/asterion_bpu_x_tb.sv
--- a/tb/asterion_bpu_x_tb.sv
+++ b/tb/asterion_bpu_x_tb.sv
@@ -379,7 +379,8 @@
     rst_n = 1'b1;
     s_axi_aresetn = 1'b1;
     start_stream();
-    // CTRL.alias_check set beside the walk limit, so the alias logic runs
+    // CTRL.alias_check is set from the reset, so the alias logic runs; the
+    // walk limit is written with bit 8 set, as B1 software writes it
     axi_write(12'h004, 32'h0000_0105);
     axi_read(12'h000);
     axi_read(12'h008);
