diff -ruN a/tb/asterion_bpu_4k_tests.svh b/tb/asterion_bpu_4k_tests.svh
--- a/tb/asterion_bpu_4k_tests.svh
+++ b/tb/asterion_bpu_4k_tests.svh
@@ -0,0 +1,497 @@
+  // BTB slots by bank, as the reference model takes them
+
+  typedef struct packed {
+    int         at;
+    logic [9:0] set;
+  } write_slot_t;
+
+  write_slot_t write_slots [$];
+  int          count_write_beside [4];
+  int          count_write_pairs [4][4];
+  logic        slot_lookup [3];
+  logic        slot_write [3];
+  logic [1:0]  slot_bank [3];
+
+  // a write slot counts as beside other banks when the slots before and
+  // after it are lookups in banks other than its own
+  always @(negedge clk) begin
+    if (!failed && !passed) begin
+      for (int i = 2; i > 0; i--) begin
+        slot_lookup[i] = slot_lookup[i - 1];
+        slot_write[i] = slot_write[i - 1];
+        slot_bank[i] = slot_bank[i - 1];
+      end
+      slot_lookup[0] = rst_n && model_lookup_slot;
+      slot_write[0] = rst_n && model_btb_write_slot;
+      slot_bank[0] = model_btb_slot_set[9:8];
+      if (slot_write[0]) begin
+        write_slots.push_back('{at: cycle, set: model_btb_slot_set});
+      end
+      if (slot_write[1] && slot_lookup[0] && slot_lookup[2] && slot_bank[0] != slot_bank[1]
+          && slot_bank[2] != slot_bank[1]) begin
+        count_write_beside[slot_bank[1]]++;
+      end
+      if (slot_write[1] && slot_write[0]) begin
+        count_write_pairs[slot_bank[1]][slot_bank[0]]++;
+      end
+    end
+  end
+
+  function automatic logic [1:0] bank_of(input logic [47:0] addr);
+    logic [9:0] set = btb_set_of(addr);
+    return set[9:8];
+  endfunction
+
+  // the block of BTB set set whose address bits above 14 are those of high
+  function automatic logic [47:0] block_in_set(input logic [47:0] high, input logic [9:0] set);
+    return {high[47:15], set ^ high[24:15], 5'd0};
+  endfunction
+
+  function automatic bit blocks_free(input logic [47:0] blocks [$]);
+    foreach (blocks[i]) begin
+      if (block_used.exists(blocks[i][47:5])) begin
+        return 1'b0;
+      end
+      for (int j = 0; j < i; j++) begin
+        if (blocks[j][47:5] == blocks[i][47:5]) begin
+          return 1'b0;
+        end
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  function automatic void take_blocks(input logic [47:0] blocks [$]);
+    foreach (blocks[i]) begin
+      block_used[blocks[i][47:5]] = 1'b1;
+    end
+  endfunction
+
+  function automatic logic [47:0] random_high();
+    logic [63:0] draw = random64();
+    return {5'd0, draw[42:15], 15'd0};
+  endfunction
+
+  // Jumps at slot 7, each to the next block and the last back to the first,
+  // taught from cleared tables. The stream is at the first block, and every
+  // block's first lookup must miss, so a teaching pass after a core reset
+  // also shows that the clear sweep left no entry in the blocks' sets.
+  task automatic teach_jump_chain(input string what, input logic [47:0] chain [$]);
+    int id;
+    logic [47:0] next;
+    foreach (chain[i]) begin
+      next = chain[(i + 1) % chain.size()];
+      next_prediction(id, what);
+      require(delivered[id].prediction.addr == chain[i] && !delivered[id].prediction.taken,
+              $sformatf("%s: block %0d of the chain predicts %s at %h, expected a miss", what, i,
+                        prediction_text(delivered[id].prediction), delivered[id].prediction.addr));
+      queue_resolution(id, chain[i] + 48'd28, next, 1'b1, 2'd1, 8'd0, 1'b1, cycle + 1);
+      queue_redirect(id, next, 1'b1, cycle + 2);
+      wait_redirects_idle(100, what);
+      directed_pred_ready = 1'b1;
+    end
+  endtask
+
+  // the count predictions from first on are the chain's jumps, from block start
+  function automatic void expect_chain(input string what, input logic [47:0] chain [$], input int first, input int count,
+                                       input int start);
+    int block;
+    for (int k = 0; k < count; k++) begin
+      block = (start + k) % chain.size();
+      expect_exit(first + k, $sformatf("%s, block %0d", what, block), chain[block], 1'b1, 7, 1,
+                  chain[(block + 1) % chain.size()], 0);
+    end
+  endfunction
+
+  // Sixteen jumps in four rows of BTB sets. Bank b's k-th block in the
+  // chain is in row rows[k & 1] and holds tag tags[k], so the first blocks
+  // of every bank have sets that differ only in bits 8 and 9, and each
+  // bank holds two words in ways 0 and 1 of two rows. The banks follow a
+  // de Bruijn order, so every ordered pair of banks but bank 3 before bank
+  // 0, which only the wrap from the last block to the first gives, stands on
+  // consecutive blocks, and two consecutive blocks of one bank are always in
+  // different rows.
+  localparam int BANK_ORDER [16] = '{0, 0, 1, 0, 2, 0, 3, 1, 1, 2, 1, 3, 2, 2, 3, 3};
+
+  function automatic void build_bank_chain(output logic [47:0] chain [$]);
+    logic [47:0] high;
+    logic [7:0]  rows [2];
+    logic [47:0] tags [4];
+    int          seen [4];
+    int          bank;
+    do begin
+      chain.delete();
+      high = random_high();
+      rows[0] = 8'(random64());
+      do begin
+        rows[1] = 8'(random64());
+      end while (rows[1] == rows[0]);
+      for (int k = 0; k < 4; k++) begin
+        tags[k] = 48'(k) << 25;
+      end
+      seen = '{default: 0};
+      for (int i = 0; i < 16; i++) begin
+        bank = BANK_ORDER[i];
+        chain.push_back(block_in_set(high ^ tags[seen[bank]], {2'(bank), rows[seen[bank] & 1]}));
+        seen[bank]++;
+      end
+    end while (!blocks_free(chain));
+    take_blocks(chain);
+  endfunction
+
+  // K1 and the bank select: consecutive BTB writes to one bank and to every
+  // other bank, writes between lookups of other banks, and every word read
+  // back by a later lookup
+  task automatic bank_chain_writes();
+    string what = "BTB writes by bank";
+    logic [47:0] chain [$];
+    int first;
+    int e;
+    int slot;
+    int pairs;
+    int beside [4];
+
+    directed_reset();
+    build_bank_chain(chain);
+    for (int k = 0; k < 4; k++) begin
+      require(btb_set_of(chain[2 * k]) == (btb_set_of(chain[0]) ^ {2'(k), 8'd0})
+              && btb_tag_of(chain[2 * k]) == btb_tag_of(chain[0]),
+              $sformatf("%s: the first blocks of the banks differ in more than set bits 8 and 9", what));
+    end
+    beside = count_write_beside;
+    fetch_queue.push_back('{addr: chain[0], at: 0});
+    teach_jump_chain(what, chain);
+
+    // second pass: each jump resolved right in the cycle after it leaves,
+    // so its word, with the use count raised, is written while the stream
+    // looks up later blocks
+    first = delivered.size();
+    auto_resolve = 1'b1;
+    wait_delivered(first + 16, 200, what);
+    auto_resolve = 1'b0;
+    expect_chain(what, chain, first, 16, 0);
+    wait_cycles(24);
+    for (int b = 0; b < 4; b++) begin
+      $display("%s: %0d write slots of bank %0d between lookups of other banks", what,
+               count_write_beside[b] - beside[b], b);
+      require(count_write_beside[b] > beside[b],
+              $sformatf("%s: no write slot of bank %0d between lookups of other banks", what, b));
+    end
+
+    // third pass: sixteen predictions open, then their resolutions on
+    // consecutive edges, so that the sixteen words take consecutive slots
+    first += 16;
+    for (int waited = 0; waited < 200 && !(delivered.size() == first + 16 && seen_open_entries == 5'(ENTRIES)
+                                           && !seen_pred_valid); waited++) begin
+      wait_cycles(1);
+    end
+    require(delivered.size() == first + 16 && seen_open_entries == 5'(ENTRIES),
+            $sformatf("%s: %0d predictions of the third pass with %0d entries open", what, delivered.size() - first,
+                      seen_open_entries));
+    expect_chain(what, chain, first, 16, 0);
+    e = cycle + 2;
+    slot = write_slots.size();
+    for (int k = 0; k < 16; k++) begin
+      directed_resolutions.push_back('{resolution: resolution_as_predicted(delivered[first + k].prediction),
+                                       id: first + k, at: e + k, probe: 1'b0});
+      resolution_queued[first + k] = 1'b1;
+    end
+    wait_links_idle(100, what);
+    wait_cycles(8);
+
+    // a resolution transferred at edge r is taken in r + 1 and its word
+    // presented at the end of r + 2, so the write slot is r + 3
+    require(write_slots.size() == slot + 16, $sformatf("%s: %0d write slots after the third pass, expected 16", what,
+                                                       write_slots.size() - slot));
+    for (int k = 0; k < 16; k++) begin
+      require(resolution_edge[first + k] == resolution_edge[first] + k,
+              $sformatf("%s: resolution %0d of the third pass was not transferred on the next edge", what, k));
+      require(write_slots[slot + k].at == resolution_edge[first + k] + 3
+              && write_slots[slot + k].set == btb_set_of(chain[k]),
+              $sformatf("%s: write slot %0d in cycle r + %0d to set %h, expected r + 3 to set %h", what, k,
+                        write_slots[slot + k].at - resolution_edge[first + k], write_slots[slot + k].set,
+                        btb_set_of(chain[k])));
+    end
+    for (int k = 0; k < 15; k++) begin
+      require(count_write_pairs[BANK_ORDER[k]][BANK_ORDER[k + 1]] > 0,
+              $sformatf("%s: no consecutive write slots to bank %0d and then bank %0d", what, BANK_ORDER[k],
+                        BANK_ORDER[k + 1]));
+    end
+    pairs = 0;
+    for (int a = 0; a < 4; a++) begin
+      for (int b = 0; b < 4; b++) begin
+        pairs += (count_write_pairs[a][b] > 0) ? 1 : 0;
+      end
+    end
+    $display("%s: sixteen words in consecutive slots, %0d of the 16 ordered pairs of banks on consecutive slots", what,
+             pairs);
+
+    // fourth pass: every word read back, and nothing left to write
+    first += 16;
+    wait_delivered(first + 16, 200, what);
+    directed_pred_ready = 1'b0;
+    expect_chain(what, chain, first, 16, 0);
+    slot = write_slots.size();
+    resolve_outstanding(cycle + 1);
+    wait_links_idle(100, what);
+    wait_cycles(8);
+    require(write_slots.size() == slot, $sformatf("%s: words written after every use count reached 3", what));
+    $display("%s: every word read back by the next pass", what);
+  endtask
+
+  // one lookup of a jump at slot 7, resolved, then a restart at restart
+  task automatic visit_jump(input string what, input logic [47:0] block, input logic [47:0] target, input bit hit,
+                            input logic [47:0] restart);
+    int id;
+    next_prediction(id, what);
+    if (hit) begin
+      expect_exit(id, what, block, 1'b1, 7, 1, target, 0);
+    end else begin
+      require(delivered[id].prediction.addr == block && !delivered[id].prediction.taken,
+              $sformatf("%s: block %h predicts %s, expected a miss", what, block,
+                        prediction_text(delivered[id].prediction)));
+    end
+    restart_after(id, block + 48'd28, target, 2'd1, !hit, restart, 24);
+  endtask
+
+  // Five jumps whose blocks share one BTB set, in each bank. The first four
+  // fill ways 0 to 3 and are used until their counts are 3, 1, 2 and 3, so
+  // the fifth replaces way 1. It then predicts its jump, and the block it
+  // replaced misses.
+  task automatic least_used_by_bank();
+    logic [47:0] pad = new_region(2);
+    logic [47:0] blocks [$];
+    logic [47:0] group [$];
+    logic [47:0] high;
+    logic [9:0]  sets [4];
+    int          order [$] = '{0, 1, 2, 3, 0, 0, 2, 3, 3, 4, 4, 1};
+    bit          hit [$] = '{0, 0, 0, 0, 1, 1, 1, 1, 1, 0, 1, 0};
+    int          from;
+    int          next;
+    string       what;
+    btb_word_t   word;
+
+    for (int b = 0; b < 4; b++) begin
+      do begin
+        group.delete();
+        high = random_high();
+        sets[b] = {2'(b), 8'(random64())};
+        for (int q = 0; q < 5; q++) begin
+          group.push_back(block_in_set(high ^ (48'(q) << 25), sets[b]));
+        end
+      end while (!blocks_free(group));
+      take_blocks(group);
+      blocks = {blocks, group};
+    end
+
+    directed_reset();
+    fetch_queue.push_back('{addr: blocks[0], at: 0});
+    for (int b = 0; b < 4; b++) begin
+      what = $sformatf("full set of bank %0d", b);
+      foreach (order[v]) begin
+        next = (v + 1 < order.size()) ? 5 * b + order[v + 1] : 5 * (b + 1);
+        from = cycle;
+        visit_jump(what, blocks[5 * b + order[v]], pad, hit[v], (next < 20) ? blocks[next] : pad);
+        if (v == 9) begin
+          require(btb_words.size() > 0 && btb_words[btb_words.size() - 1].at > from,
+                  $sformatf("%s: no word for the fifth jump", what));
+          word = btb_words[btb_words.size() - 1];
+          require(word.set == sets[b] && word.way == 2'd1 && word.word[57:56] == 2'd1
+                  && word.word[55:46] == btb_tag_of(blocks[5 * b + 4]),
+                  $sformatf("%s: the fifth jump went to set %h way %0d, expected set %h way 1", what, word.set,
+                            word.way, sets[b]));
+        end
+      end
+      $display("%s: use counts 3, 1, 2 and 3, the fifth jump replaced way 1, and the jump it replaced missed", what);
+    end
+  endtask
+
+  // A walk of six steps. The step constants move the bank of steps 3 and 4
+  // by one, of step 5 by two and of step 6 by three, so the walk reads all
+  // four banks on consecutive cycles.
+  task automatic walk_across_banks();
+    string what = "walk across the four banks";
+    bit banks [4];
+    int id;
+    bit found;
+
+    directed_reset();
+    train_walk(6);
+    walk_until(what, 6, walk_target(6), id);
+    for (int i = 1; i <= 6; i++) begin
+      banks[bank_of(step_block(i))] = 1'b1;
+      found = 1'b0;
+      foreach (btb_words[w]) begin
+        if (btb_words[w].set == btb_set_of(step_block(i)) && btb_words[w].word[45:0] == walk_target(i)[47:2]) begin
+          found = 1'b1;
+        end
+      end
+      require(found, $sformatf("%s: no word of T%0d in the set of step %0d", what, i, i));
+    end
+    require(banks[0] && banks[1] && banks[2] && banks[3],
+            $sformatf("%s: the steps read banks %p, expected all four", what, banks));
+    walk_resolve(id, walk_target(6), SETTLE);
+    walk_until(what, 6, walk_target(6), id);
+    $display("%s: steps 1 to 6 in banks %0d %0d %0d %0d %0d %0d, the walk ends at step 6 with T6", what,
+             bank_of(step_block(1)), bank_of(step_block(2)), bank_of(step_block(3)), bank_of(step_block(4)),
+             bank_of(step_block(5)), bank_of(step_block(6)));
+  endtask
+
+  // Eight jumps in blocks of one set of the 2K-entry BTB, each to the next.
+  // Address bits 23 and 24, and bits 14 and 5 taken together, leave that
+  // set as it is and move the 4K-entry set to another bank or row, and bits
+  // 23 to 25 give every block a tag of its own. A 2K-entry BTB holds four of
+  // the eight and keeps missing. The derivative gives each its own set, so
+  // after the first pass no jump of the loop is mispredicted.
+  function automatic logic [47:0] build_conflict_loop(output logic [47:0] loop [$]);
+    logic [47:0] base;
+    logic [47:0] move [3] = '{48'h1 << 23, 48'h1 << 24, (48'h1 << 14) | (48'h1 << 5) | (48'h1 << 25)};
+    logic [47:0] block;
+    do begin
+      loop.delete();
+      base = random_high() | {33'd0, 10'(random64()), 5'd0};
+      for (int k = 0; k < 8; k++) begin
+        block = base;
+        for (int m = 0; m < 3; m++) begin
+          if (k[m]) begin
+            block ^= move[m];
+          end
+        end
+        loop.push_back(block);
+      end
+    end while (!blocks_free(loop));
+    for (int k = 0; k < 8; k++) begin
+      add_jump(loop[k] + 48'd28, loop[(k + 1) % 8]);
+    end
+    return loop[0];
+  endfunction
+
+  task automatic conflict_working_set();
+    logic [47:0] loop [$];
+    logic [47:0] start;
+    logic [8:0] b1_set;
+    bit sets [bit [9:0]];
+    int mispredicts;
+    int predictions;
+    max_cycles = cycle + 6000;
+    clear_program();
+    start = build_conflict_loop(loop);
+    b1_set = loop[0][13:5] ^ loop[0][22:14];
+    foreach (loop[k]) begin
+      require((loop[k][13:5] ^ loop[k][22:14]) == b1_set, "working set: the blocks do not share a 2K-entry set");
+      sets[btb_set_of(loop[k])] = 1'b1;
+    end
+    require(sets.num() == 8, "working set: two blocks share a 4K-entry set");
+    knob_resolve_min = 1;
+    knob_resolve_max = 6;
+    power_on(start);
+    wait_cycles(600);
+    mispredicts = count_mispredicts;
+    predictions = count_on_path;
+    wait_cycles(2000);
+    $display("working set: eight jumps in one 2K-entry set, %0d predictions and %0d mispredicts after warm-up",
+             count_on_path - predictions, count_mispredicts - mispredicts);
+    require(count_on_path - predictions > 1000, "working set: too few predictions after warm-up");
+    require(count_mispredicts == mispredicts,
+            $sformatf("working set: %0d mispredicts after warm-up, expected none", count_mispredicts - mispredicts));
+  endtask
+
+  // rst_n alone, released so that cycle frame of the sweep ends on a
+  // cfg_clk edge, with STATUS read there, a fetch request for start from
+  // the first cycle after the reset, and with access a CTRL read
+  // transferred at the first cfg_clk edge after it. A read pushed four
+  // cycles before a cfg_clk edge is performed at that edge.
+  task automatic core_reset_at_frame(input string what, input int frame, input logic [47:0] start, input bit access);
+    int cfg_phase = axi_release_edge % 2;
+    int reads;
+    int fetches = count_fetches;
+    int first_edge;
+    want_rst_n = 1'b0;
+    wait_cycles(3);
+    auto_resolve = 1'b0;
+    directed_pred_ready = 1'b0;
+    if ((cycle + 1 + frame) % 2 != cfg_phase) begin
+      wait_cycles(1);
+    end
+    want_rst_n = 1'b1;
+    if (access) begin
+      axi_read_at(12'h004, 0);
+    end
+    wait_cycles(2);
+    fetch_queue.push_back('{addr: start, at: 0});
+    wait_cycles(8);
+    first_edge = core_release + 1 + ((core_release + 1 - axi_release_edge) % 2);
+    require(!access || last_ar_transfer == first_edge,
+            $sformatf("%s: the CTRL read was transferred at edge %0d, expected %0d", what, last_ar_transfer, first_edge));
+    wait_until_cycle(core_release + frame - 4);
+    reads = status_reads.size();
+    axi_read_at(12'h008, 0);
+    wait_cycles(12);
+    require(status_reads.size() == reads + 1 && status_reads[reads].frame == frame,
+            $sformatf("%s: the STATUS read was not performed in cycle %0d", what, frame));
+    require(status_reads[reads].ready == (frame >= READY_CYCLE),
+            $sformatf("%s: STATUS.ready reads %0d in cycle %0d", what, status_reads[reads].ready, frame));
+    wait_until_fetches(fetches + 1, READY_CYCLE + 8);
+    require(start_cycle == core_release + READY_CYCLE,
+            $sformatf("%s: fetch request taken in cycle %0d after rst_n", what, start_cycle - core_release));
+    directed_pred_ready = 1'b1;
+  endtask
+
+  // Each reset alone in mid-traffic, on a chain of sixteen jumps that puts
+  // one word in every BTB macro: four blocks of each bank in one row, in
+  // ways 0 to 3.
+  task automatic sweep_every_macro();
+    string what = "clear sweep of every BTB macro";
+    logic [47:0] chain [$];
+    logic [47:0] high;
+    logic [7:0] row;
+    int first;
+
+    directed_reset();
+    do begin
+      chain.delete();
+      high = random_high();
+      row = 8'(random64());
+      for (int i = 0; i < 16; i++) begin
+        chain.push_back(block_in_set(high ^ (48'(i / 4) << 25), {2'(i % 4), row}));
+      end
+    end while (!blocks_free(chain));
+    take_blocks(chain);
+    fetch_queue.push_back('{addr: chain[0], at: 0});
+    teach_jump_chain(what, chain);
+    auto_resolve = 1'b1;
+    wait_cycles(60);
+
+    // rst_n alone, with STATUS read in cycle 256 and in cycle 257 after two resets
+    for (int trial = 0; trial < 2; trial++) begin
+      core_reset_at_frame(what, READY_CYCLE - 1 + trial, chain[0], trial == 0);
+      teach_jump_chain(what, chain);
+      auto_resolve = 1'b1;
+      wait_cycles(60);
+    end
+    $display("%s: STATUS.ready read 0 in cycle 256 and 1 in cycle 257, every word gone after each rst_n", what);
+
+    // s_axi_aresetn alone: ID read in the first cfg_clk cycle after it, and
+    // the chain predicted as before
+    first = delivered.size();
+    want_aresetn = 1'b0;
+    wait_cycles(6);
+    want_aresetn = 1'b1;
+    while (!s_axi_aresetn) begin
+      wait_cycles(1);
+    end
+    axi_read_at(12'h000, 0);
+    wait_cycles(8);
+    require(last_ar_transfer == axi_release_edge + 2 && last_read_value == int'(ID_VALUE),
+            $sformatf("%s: ID read in the first cfg_clk cycle after s_axi_aresetn returned %h", what,
+                      last_read_value));
+    wait_delivered(first + 40, 200, what);
+    for (int k = first; k < first + 40; k++) begin
+      require(delivered[k].prediction.taken && delivered[k].prediction.kind == 2'd1,
+              $sformatf("%s: the chain predicts %s after s_axi_aresetn", what,
+                        prediction_text(delivered[k].prediction)));
+    end
+    auto_resolve = 1'b0;
+    $display("%s: ID %h read in the first cfg_clk cycle after s_axi_aresetn, the chain predicted through it", what,
+             last_read_value);
+  endtask
diff -ruN a/tb/asterion_bpu_b0_tests.svh b/tb/asterion_bpu_b0_tests.svh
--- a/tb/asterion_bpu_b0_tests.svh
+++ b/tb/asterion_bpu_b0_tests.svh
@@ -26,7 +26,7 @@
 
   // a block of another tag in the BTB set of step's virtual block
   function automatic logic [47:0] filler_block(input int step, input int number);
-    return step_block(step) ^ (48'(number) << 23);
+    return step_block(step) ^ (48'(number) << 25);
   endfunction
 
   function automatic void expect_stall(input int id, input string what, input int steps);
@@ -458,7 +458,7 @@
     logic [47:0] chain;
     logic [47:0] last;
     logic [47:0] aliased;
-    logic [8:0]  move;
+    logic [7:0]  move;
     int slot = random_between(1, 6);
     int rule = new_indirect_rule(CHOOSE_PATTERN, targets, '0);
     int entry;
@@ -472,8 +472,8 @@
       add_jump(last + 48'd28, loop);
       if (t >= first_aliased) begin
         do begin
-          move = 9'(random_between(1, 511));
-          aliased = loop ^ step_constant(2 + t) ^ (48'(move) << 5) ^ (48'(move) << 14);
+          move = 8'(random_between(1, 255));
+          aliased = loop ^ step_constant(2 + t) ^ (48'(move) << 5) ^ (48'(move) << 15);
         end while (!region_free(aliased[47:5], 1));
         detour = new_pattern_rule(random_pattern(detour_pct), 64);
         add_conditional(last + 48'(4 * random_between(4, 6)), detour, aliased);
diff -ruN a/tb/asterion_bpu_b1_tests.svh b/tb/asterion_bpu_b1_tests.svh
--- a/tb/asterion_bpu_b1_tests.svh
+++ b/tb/asterion_bpu_b1_tests.svh
@@ -287,7 +287,7 @@
   task automatic b1_axi();
     logic [31:0] value;
     axi_read(12'h000);
-    require(last_read_value == 'h4250_0A02, $sformatf("ID reads %h, expected 42500a02", last_read_value));
+    require(last_read_value == int'(ID_VALUE), $sformatf("ID reads %h, expected %h", last_read_value, ID_VALUE));
 
     axi_write(12'h004, 32'h0000_0005, 4'b0011);
     want_aresetn = 1'b0;
diff -ruN a/tb/asterion_bpu_tb.sv b/tb/asterion_bpu_tb.sv
--- a/tb/asterion_bpu_tb.sv
+++ b/tb/asterion_bpu_tb.sv
@@ -10,7 +10,7 @@
   localparam int LATE_WINDOW = 4;
   localparam int LATE_GUARD = 24;
   localparam int NEVER = 32'h7FFF_FFFF;
-  localparam logic [31:0] ID_VALUE = 32'h4250_0A02;
+  localparam logic [31:0] ID_VALUE = 32'h4250_0B00;
 
   // clock
   real period_ns;
@@ -117,10 +117,12 @@
   logic [3:0]  model_search_step;
   logic        model_aliased_step;
   logic        model_btb_word_queued;
-  logic [8:0]  model_btb_word_set;
+  logic [9:0]  model_btb_word_set;
   logic [1:0]  model_btb_word_way;
   logic [63:0] model_btb_word;
   logic        model_search_full_cycle;
+  logic        model_lookup_slot;
+  logic [9:0]  model_btb_slot_set;
 
   asterion_bpu dut (
     .clk                (clk),
@@ -245,7 +247,9 @@
     .model_btb_word_set       (model_btb_word_set),
     .model_btb_word_way       (model_btb_word_way),
     .model_btb_word           (model_btb_word),
-    .model_search_full_cycle  (model_search_full_cycle)
+    .model_search_full_cycle  (model_search_full_cycle),
+    .model_lookup_slot        (model_lookup_slot),
+    .model_btb_slot_set       (model_btb_slot_set)
   );
 
   // bench state
@@ -1119,7 +1123,7 @@
 
   typedef struct packed {
     int          at;
-    logic [8:0]  set;
+    logic [9:0]  set;
     logic [1:0]  way;
     logic [63:0] word;
   } btb_word_t;
@@ -1703,22 +1707,33 @@
   bit          expect_bvalid = 1'b0;
   bit          expect_rvalid = 1'b0;
 
+  // cycle of the core's frame that a read performed at perform_cycle ends, -1 before the first release;
+  // a read performed up to the edge that first samples rst_n low sees the core as it was
+  function automatic int core_frame(input int perform_cycle);
+    int release_at = (perform_cycle <= core_reset_edge) ? prior_release : core_release;
+    return (release_at < 0) ? -1 : perform_cycle - release_at;
+  endfunction
+
+  typedef struct packed {
+    int   frame;
+    logic ready;
+  } status_read_t;
+
+  status_read_t status_reads [$];
+
   function automatic logic [31:0] register_value(input logic [11:0] addr, input int perform_cycle,
                                                  output bit either);
     int frame;
-    int release_at;
     either = 1'b0;
     case (addr)
       12'h000: return ID_VALUE;
       12'h004: return {23'd0, shadow_alias_check, 4'd0, shadow_limit};
       12'h008: begin
-        // a read performed up to the edge that first samples rst_n low sees the core as it was
-        release_at = (perform_cycle <= core_reset_edge) ? prior_release : core_release;
-        frame = (release_at < 0) ? -1 : perform_cycle - release_at;
+        frame = core_frame(perform_cycle);
         if (frame >= READY_CYCLE - 1 && frame <= READY_CYCLE + 1) begin
           either = 1'b1;
         end
-        return {31'd0, (release_at >= 0 && frame >= READY_CYCLE)};
+        return {31'd0, (frame >= READY_CYCLE)};
       end
       default: return 32'd0;
     endcase
@@ -1809,6 +1824,9 @@
           fail($sformatf("read of %h returned %h, expected %h", op.addr, seen_rdata, expected));
         end
         last_read_value = int'(seen_rdata);
+        if (op.addr == 12'h008) begin
+          status_reads.push_back('{frame: core_frame(cycle - 2), ready: seen_rdata[0]});
+        end
         count_axi_reads++;
       end
     end
@@ -3703,7 +3721,7 @@
     require(btb_words[btb_words.size() - 1].at > from && t3_way == 0,
             $sformatf("%s: T3 was not written to way 0 of an empty set", what));
     for (int q = 1; q <= 4; q++) begin
-      block = step_block(3) ^ (48'(q) << 23);
+      block = step_block(3) ^ (48'(q) << 25);
       next_prediction(id, what);
       queue_resolution(id, delivered[id].prediction.taken ? {walk_block[47:5], 5'd28} : {delivered[id].prediction.addr[47:5], 5'd28},
                        block, 1'b1, delivered[id].prediction.taken ? 2'd2 : 2'd1, 8'd0, 1'b1, cycle + 1);
@@ -3947,8 +3965,8 @@
     return {walk_block[47:5], 5'd0} ^ step_constant(step);
   endfunction
 
-  function automatic logic [8:0] btb_set_of(input logic [47:0] addr);
-    return addr[13:5] ^ addr[22:14];
+  function automatic logic [9:0] btb_set_of(input logic [47:0] addr);
+    return addr[14:5] ^ addr[24:15];
   endfunction
 
   function automatic logic [9:0] btb_tag_of(input logic [47:0] addr);
@@ -4227,7 +4245,7 @@
     directed_reset();
     train_walk(3);
     for (int q = 1; q <= 2; q++) begin
-      jump[q] = step_block(4) ^ (48'(q) << 23);
+      jump[q] = step_block(4) ^ (48'(q) << 25);
     end
     jump[0] = walk_target(1);
 
@@ -4493,6 +4511,7 @@
 
   `include "asterion_bpu_b0_tests.svh"
   `include "asterion_bpu_b1_tests.svh"
+  `include "asterion_bpu_4k_tests.svh"
 
   task automatic run_test(input string name);
     $display("test %s", name);
@@ -4502,9 +4521,16 @@
         test_walks();
         b0_walks();
         b1_walks();
+        walk_across_banks();
+      end
+      "training": begin
+        test_training();
+        conflict_working_set();
+      end
+      "latency": begin
+        test_latency();
+        bank_chain_writes();
       end
-      "training": test_training();
-      "latency": test_latency();
       "inflight": test_inflight();
       "redirects": test_redirects();
       "stale": test_stale();
@@ -4518,6 +4544,7 @@
         test_resets();
         b0_resets();
         b1_resets();
+        sweep_every_macro();
       end
       "axi": begin
         test_axi();
@@ -4528,6 +4555,7 @@
       "search": begin
         test_search();
         b0_search();
+        least_used_by_bank();
       end
       default: fail($sformatf("unknown test %s", name));
     endcase
