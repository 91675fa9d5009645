module bpu_update (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      enable,
  input  logic                      resolve_valid,
  output logic                      resolve_ready,
  input  logic [4:0]                resolve_tag_in,
  input  logic [47:0]               resolve_pc,
  input  logic [47:0]               resolve_target,
  input  logic                      resolve_taken,
  input  logic [1:0]                resolve_kind,
  input  logic [2:0]                resolve_slot,
  input  logic [7:0]                resolve_not_taken,
  input  logic                      resolve_mispredict_in,
  output logic [4:0]                record_tag,
  input  logic                      record_open,
  input  bpu_pkg::inflight_record_t record,
  output logic                      record_mark,
  output logic                      record_mispredict,
  input  logic                      redirect_take,
  input  logic [31:0]               release_mask,
  output bpu_pkg::table_write_t     base_write,
  output bpu_pkg::table_write_t     t1_write,
  output bpu_pkg::table_write_t     t2_write,
  output bpu_pkg::table_write_t     t3_write,
  output bpu_pkg::table_write_t     t4_write,
  output logic                      btb_write_valid,
  output bpu_pkg::btb_write_t       btb_write,
  input  logic                      btb_write_pop,
  output logic                      search_request,
  output logic [2:0]                search_slot,
  output logic                      search_bank,
  output logic [7:0]                search_btb_row,
  output logic [9:0]                search_btb_tag,
  output logic [6:0]                search_base_row,
  output logic [2:0]                search_sub_index,
  output logic [3:0][6:0]           search_tagged_row,
  output logic [3:0][11:0]          search_tagged_tag,
  input  logic                      search_grant,
  input  logic                      search_presented,
  output logic [47:2]               search_target,
  input  bpu_pkg::slot_record_t     search_record,
  input  logic [1:0]                search_kind,
  input  logic                      search_match,
  input  logic [1:0]                search_victim
);

  typedef struct packed {
    logic [4:0]  tag;
    logic [42:5] pc;
    logic [47:2] target;
    logic        taken;
    logic [1:0]  kind;
    logic [2:0]  slot;
    logic [7:0]  not_taken;
    logic        mispredict;
  } resolution_t;

  typedef struct packed {
    logic [2:0] provider;
    logic [2:0] counter;
    logic       alternate;
    logic [3:0] useful;
  } direction_record_t;

  typedef struct packed {
    logic [6:0]       base_row;
    logic [2:0]       sub_index;
    logic [3:0][6:0]  rows;
    logic [3:0][11:0] tags;
  } index_set_t;

  typedef struct packed {
    logic       bank;
    logic [7:0] btb_row;
    logic [9:0] btb_tag;
    index_set_t tables;
  } search_set_t;

  typedef struct packed {
    logic [15:0]      base_data;
    logic [15:0]      base_mask;
    logic [3:0][15:0] data;
    logic [3:0][15:0] mask;
  } slot_write_t;

  // hashing
  function automatic logic [11:0] fold(input logic [47:0] history, input int length, input int width);
    logic [11:0] folded;
    folded = '0;
    for (int b = 0; b < length; b++) begin
      folded[b % width] = folded[b % width] ^ history[b];
    end
    return folded;
  endfunction

  function automatic index_set_t lookup_index(input logic [30:5] address, input logic [47:0] history);
    index_set_t index;
    index.base_row = address[11:5];
    index.sub_index = address[14:12];
    for (int n = 0; n < 4; n++) begin
      index.rows[n] = address[11:5] ^ address[18:12] ^ 7'(fold(history, 6 << n, 7));
      index.tags[n] = address[30:19] ^ fold(history, 6 << n, 12) ^ 12'(fold(history, 6 << n, 11) << 1);
    end
    return index;
  endfunction

  function automatic search_set_t search_index(input logic [42:5] address, input logic [47:0] history);
    search_set_t index;
    logic [8:0]  set;
    set = address[13:5] ^ address[22:14];
    index.bank = set[8];
    index.btb_row = set[7:0];
    index.btb_tag = address[32:23] ^ address[42:33];
    index.tables = lookup_index(address[30:5], history);
    return index;
  endfunction

  // walk step constants, entry i is K[i]
  localparam logic [15:0][47:0] STEP_KEY = {
    48'h0,
    48'h0,
    48'h0,
    48'h54CD_A58F_BBE0,
    48'h6311_D7C3_C180,
    48'h7156_09F7_C740,
    48'h7F9A_3C2B_CCE0,
    48'h8DDE_6E5F_D280,
    48'h9C22_A093_D840,
    48'hAA66_D2C7_DDE0,
    48'hB8AB_04FB_E3A0,
    48'hC6EF_372F_E940,
    48'hD533_6963_EEE0,
    48'hE377_9B97_F4A0,
    48'h0,
    48'h0
  };

  function automatic logic [47:0] step_constant(input logic [3:0] step);
    return STEP_KEY[step];
  endfunction

  // least-used of steps 1 to last with its way, the latest of equal ones
  function automatic logic [5:0] least_used_step(input logic [12:1][1:0] uses, input logic [12:1][1:0] ways, input logic [3:0] last);
    logic [2:0]      present;
    logic [3:0][3:0] latest;
    logic [3:0][1:0] latest_way;
    present = '0;
    latest = '0;
    latest_way = '0;
    for (int i = 1; i <= 12; i++) begin
      for (int count = 0; count < 4; count++) begin
        if (4'(i) <= last && uses[i] == 2'(count)) begin
          latest[count] = 4'(i);
          latest_way[count] = ways[i];
          if (count < 3) begin
            present[count] = 1'b1;
          end
        end
      end
    end
    if (present[0]) begin
      return {latest[0], latest_way[0]};
    end
    if (present[1]) begin
      return {latest[1], latest_way[1]};
    end
    if (present[2]) begin
      return {latest[2], latest_way[2]};
    end
    return {latest[3], latest_way[3]};
  endfunction

  // direction update of one slot
  function automatic slot_write_t train_slot(
    input logic              train,
    input logic              outcome,
    input direction_record_t entry,
    input logic [2:0]        sub_index,
    input logic [3:0][11:0]  tags
  );
    slot_write_t write;
    logic        tagged_provider;
    logic        prediction;
    logic        searching;
    logic        allocated;
    logic [2:0]  counter_next;
    logic [1:0]  base_next;
    write = '0;
    tagged_provider = entry.provider != 3'd0;
    prediction = tagged_provider ? entry.counter[2] : entry.counter[1];
    searching = prediction != outcome && entry.provider < 3'd4;
    allocated = 1'b0;
    if (outcome) begin
      counter_next = entry.counter == 3'd7 ? 3'd7 : entry.counter + 3'd1;
      base_next = entry.counter[1:0] == 2'd3 ? 2'd3 : entry.counter[1:0] + 2'd1;
    end else begin
      counter_next = entry.counter == 3'd0 ? 3'd0 : entry.counter - 3'd1;
      base_next = entry.counter[1:0] == 2'd0 ? 2'd0 : entry.counter[1:0] - 2'd1;
    end
    if (train) begin
      if (!tagged_provider) begin
        write.base_mask = 16'h0003 << {sub_index, 1'b0};
        write.base_data = {8{base_next}};
      end
      for (int n = 0; n < 4; n++) begin
        if (entry.provider == 3'(n + 1)) begin
          write.mask[n] = 16'hFFFF;
          if (entry.alternate != prediction) begin
            write.data[n] = {tags[n], counter_next, prediction == outcome};
          end else begin
            write.data[n] = {tags[n], counter_next, entry.useful[n]};
          end
        end else if (searching && entry.provider < 3'(n + 1) && !allocated && !entry.useful[n]) begin
          allocated = 1'b1;
          write.mask[n] = 16'hFFFF;
          write.data[n] = {tags[n], outcome, ~outcome, ~outcome, 1'b0};
        end
      end
      // no free entry above the provider, so age them all
      if (searching && !allocated) begin
        for (int n = 0; n < 4; n++) begin
          if (entry.provider < 3'(n + 1)) begin
            write.mask[n] = 16'h0001;
          end
        end
      end
    end
    return write;
  endfunction

  // resolution buffer
  resolution_t head;
  resolution_t second;
  resolution_t incoming;
  logic        head_valid;
  logic        second_valid;
  logic        push;
  logic        take;
  logic        keep_head;
  logic        keep_second;
  logic        head_valid_next;
  logic        second_valid_next;

  assign incoming = '{
    tag:        resolve_tag_in,
    pc:         resolve_pc[42:5],
    target:     resolve_target[47:2],
    taken:      resolve_taken,
    kind:       resolve_kind,
    slot:       resolve_slot,
    not_taken:  resolve_not_taken,
    mispredict: resolve_mispredict_in
  };

  assign push = resolve_valid && resolve_ready;

  // held resolutions for tags that a redirect releases are dropped
  assign keep_head = head_valid && !take && !(redirect_take && release_mask[head.tag]);
  assign keep_second = second_valid && !(redirect_take && release_mask[second.tag]);

  assign head_valid_next = enable && (keep_head || keep_second || push);
  assign second_valid_next = enable && (keep_head && keep_second || (keep_head || keep_second) && push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      resolve_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      second_valid <= second_valid_next;
      resolve_ready <= enable && !second_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!keep_head) begin
      head <= keep_second ? second : incoming;
    end
    if (!(keep_head && keep_second)) begin
      second <= incoming;
    end
  end

  // take and mark
  logic        busy;
  logic        queue_full;
  logic        active;

  assign take = head_valid && !busy && !queue_full;
  assign record_tag = head.tag;
  assign active = take && record_open;
  assign record_mark = active;
  assign record_mispredict = head.mispredict;

  // exit and walk analysis
  logic                  exit_hit;
  logic [1:0]            exit_way;
  logic [1:0]            exit_use;
  logic [7:0]            target_signature;
  logic                  indirect_exit;
  logic                  walked;
  logic [12:1]           step_hit;
  logic [12:1][7:0]      step_signature;
  logic [12:1][1:0]      step_use;
  logic [12:1][1:0]      step_way;
  logic [12:1]           step_candidate;
  logic                  candidate_found;
  logic [3:0]            candidate_step;
  logic [1:0]            last_use;
  logic [1:0]            last_way;
  logic [3:0]            least_used;
  logic [1:0]            least_used_way;
  logic                  walk_right;
  logic                  ended_below_limit;
  logic                  stalled_on_miss;
  logic                  stalled_at_limit;
  logic                  search;
  logic [3:0]            search_first;
  logic [3:0]            target_step;

  assign exit_hit = record.slots[head.slot].btb_hit;
  assign exit_way = record.slots[head.slot].btb_way;
  assign exit_use = record.slots[head.slot].btb_use;
  assign target_signature = head.target[9:2] ^ head.target[17:10];
  assign indirect_exit = head.taken && head.kind[1];
  assign walked = record.exit_taken && record.exit_kind == bpu_pkg::KIND_INDIRECT && record.exit_slot == head.slot;
  assign walk_right = walked && !record.stall && !head.mispredict;
  assign ended_below_limit = !record.stall && record.steps < record.walk_limit;
  assign stalled_on_miss = record.stall && record.stall_on_miss;
  assign stalled_at_limit = record.stall && !record.stall_on_miss;

  always_comb begin
    step_hit[1] = 1'b1;
    step_signature[1] = record.step1_signature;
    step_use[1] = exit_use;
    step_way[1] = exit_way;
    for (int i = 2; i <= 12; i++) begin
      step_hit[i] = record.step_records[i].btb_hit;
      step_signature[i] = record.step_records[i].signature;
      step_use[i] = record.step_records[i].btb_use;
      step_way[i] = record.step_records[i].btb_way;
    end
    for (int i = 1; i <= 12; i++) begin
      step_candidate[i] = (4'(i) < record.steps || 4'(i) == record.steps && stalled_at_limit) && step_hit[i] && step_signature[i] == target_signature;
    end
  end

  // first step predicted not taken with the target's signature
  // Two targets can share a signature, so such a step is only where the
  // search starts, and its read compares the whole target.
  always_comb begin
    candidate_found = 1'b0;
    candidate_step = 4'd0;
    for (int i = 12; i >= 1; i--) begin
      if (step_candidate[i]) begin
        candidate_found = 1'b1;
        candidate_step = 4'(i);
      end
    end
  end

  // step at which the walk ended
  always_comb begin
    last_use = step_use[1];
    last_way = step_way[1];
    for (int i = 2; i <= 12; i++) begin
      if (record.steps == 4'(i)) begin
        last_use = step_use[i];
        last_way = step_way[i];
      end
    end
  end

  assign {least_used, least_used_way} = least_used_step(step_use, step_way, record.steps);

  // target step, unless only a search can find it
  always_comb begin
    search = 1'b0;
    if (walk_right) begin
      target_step = record.steps;
    end else if (walked && candidate_found) begin
      target_step = 4'd1;
      search = 1'b1;
    end else if (walked && stalled_on_miss) begin
      target_step = record.steps;
    end else if (walked && !ended_below_limit) begin
      target_step = least_used;
    end else if (!walked && !exit_hit) begin
      target_step = 4'd1;
    end else begin
      target_step = 4'd1;
      search = 1'b1;
    end
  end

  // first step that a search reads
  always_comb begin
    if (walked && candidate_found) begin
      search_first = candidate_step;
    end else if (walked) begin
      search_first = record.steps + 4'd1;
    end else begin
      search_first = 4'd1;
    end
  end

  // btb word of the block cycle
  logic       block_word_valid;
  logic [1:0] block_word_way;
  logic [1:0] block_word_use;

  always_comb begin
    block_word_valid = 1'b0;
    block_word_way = exit_hit ? exit_way : record.block_victim;
    block_word_use = 2'd1;
    if (indirect_exit) begin
      if (walk_right) begin
        block_word_valid = last_use != 2'd3;
        block_word_way = last_way;
        block_word_use = last_use + 2'd1;
      end else if (walked && candidate_found) begin
        block_word_valid = 1'b0;
      end else if (walked && stalled_on_miss) begin
        block_word_valid = 1'b1;
        block_word_way = record.last_step_victim;
      end else if (walked && !ended_below_limit) begin
        block_word_valid = 1'b1;
        block_word_way = least_used_way;
      end else if (!walked && !exit_hit) begin
        block_word_valid = 1'b1;
        block_word_way = record.block_victim;
      end
    end else if (head.taken) begin
      block_word_valid = 1'b1;
      if (exit_hit) begin
        block_word_use = exit_use == 2'd3 ? 2'd3 : exit_use + 2'd1;
        if (!head.mispredict && record.exit_taken && record.exit_slot == head.slot && record.exit_kind == head.kind && exit_use == 2'd3) begin
          block_word_valid = 1'b0;
        end
      end
    end
  end

  // training state
  logic                     searching;
  logic                     search_evaluate;
  logic                     training;
  logic [3:0]               step;
  logic [3:0]               step_target;
  logic [2:0]               step_slot;
  logic [47:0]              step_history;
  logic [42:5]              step_pc;
  logic [47:2]              step_branch_target;
  direction_record_t [12:1] step_records;
  logic [12:1][1:0]         step_uses;
  logic [12:1][1:0]         step_ways;
  logic                     walk_search;
  logic [3:0]               known_steps;

  // search result of the last read
  logic       result_hit;
  logic       result_indirect;
  logic [1:0] result_way;
  logic [1:0] result_use;
  logic       result_target;
  logic [1:0] result_victim;

  // evaluation of the last read
  logic       kind_changed;
  logic       result_match;
  logic       search_stop;
  logic [3:0] search_least_used;
  logic [1:0] search_least_used_way;
  logic [3:0] search_step;
  logic       search_word_valid;
  logic [1:0] search_word_way;
  logic [1:0] search_word_use;

  assign kind_changed = step == 4'd1 && result_hit && !result_indirect;
  assign result_match = result_hit && result_target;
  assign search_stop = kind_changed || result_match || !result_hit || step == step_target;
  assign {search_least_used, search_least_used_way} = least_used_step(step_uses, step_ways, step_target);

  always_comb begin
    search_step = step;
    search_word_valid = 1'b1;
    search_word_way = result_way;
    search_word_use = 2'd1;
    if (!result_hit) begin
      search_word_way = result_victim;
    end else if (result_match && !kind_changed) begin
      search_word_valid = result_use != 2'd3;
      search_word_use = result_use + 2'd1;
    end else if (!kind_changed) begin
      search_step = search_least_used;
      search_word_way = search_least_used_way;
    end
  end

  // btb word, from the resolution in the block cycle or from the search at its end
  logic [42:5]         word_pc;
  logic [3:0]          word_step;
  logic [47:2]         word_target;
  logic [2:0]          word_slot;
  logic [1:0]          word_kind;
  logic [1:0]          word_way;
  logic [1:0]          word_use;
  logic [47:0]         word_constant;
  logic [42:5]         word_address;
  logic [8:0]          word_set;
  logic [9:0]          word_tag;
  bpu_pkg::btb_write_t word;

  always_comb begin
    if (busy) begin
      word_pc = step_pc;
      word_step = search_step;
      word_target = step_branch_target;
      word_slot = step_slot;
      word_kind = bpu_pkg::KIND_INDIRECT;
      word_way = search_word_way;
      word_use = search_word_use;
    end else begin
      word_pc = head.pc;
      word_step = indirect_exit ? target_step : 4'd1;
      word_target = head.target;
      word_slot = head.slot;
      word_kind = head.kind[1] ? bpu_pkg::KIND_INDIRECT : head.kind;
      word_way = block_word_way;
      word_use = block_word_use;
    end
  end

  assign word_constant = step_constant(word_step);
  assign word_address = word_pc ^ word_constant[42:5];
  assign word_set = word_address[13:5] ^ word_address[22:14];
  assign word_tag = word_address[32:23] ^ word_address[42:33];

  assign word = '{
    bank: word_set[8],
    row:  word_set[7:0],
    way:  word_way,
    word: {1'b1, word_kind, word_slot, word_use, word_tag, word_target}
  };

  // btb write queue
  logic                queue_head_valid;
  logic                queue_second_valid;
  bpu_pkg::btb_write_t queue_second;
  logic                queue_push;
  logic                queue_pop;

  assign queue_push = active && block_word_valid || search_evaluate && search_stop && search_word_valid;
  assign queue_pop = btb_write_pop && queue_head_valid;
  assign queue_full = queue_second_valid;
  assign btb_write_valid = queue_head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head_valid <= 1'b0;
      queue_second_valid <= 1'b0;
    end else begin
      queue_head_valid <= queue_push || queue_second_valid || (queue_head_valid && !queue_pop);
      queue_second_valid <= !queue_pop && (queue_second_valid || queue_push && queue_head_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop && queue_second_valid) begin
      btb_write <= queue_second;
    end else if (queue_push && (!queue_head_valid || queue_pop)) begin
      btb_write <= word;
    end
    if (queue_push && queue_head_valid && !queue_pop) begin
      queue_second <= word;
    end
  end

  // training sequence
  // A walk resolution with a search reads its steps first and then trains
  // steps 1 to m; without one it trains steps 2 to m after the block cycle.
  assign walk_search = active && indirect_exit && search;
  assign training = busy && !searching;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      searching <= 1'b0;
      search_request <= 1'b0;
      search_evaluate <= 1'b0;
    end else begin
      search_evaluate <= search_presented;
      if (!busy) begin
        busy <= walk_search || active && indirect_exit && target_step != 4'd1;
        searching <= walk_search;
        search_request <= walk_search;
      end else if (searching) begin
        if (search_grant) begin
          search_request <= 1'b0;
        end
        if (search_evaluate) begin
          searching <= !search_stop;
          search_request <= !search_stop;
        end
      end else begin
        busy <= step != step_target;
      end
    end
  end

  // loaded in every idle cycle, so that the walk analysis reaches only busy
  always_ff @(posedge clk) begin
    if (!busy) begin
      step <= search ? search_first : 4'd2;
      step_target <= search ? record.walk_limit : target_step;
      step_slot <= head.slot;
      step_history <= search ? record.checkpoint : {record.checkpoint[46:0], 1'b0};
      step_pc <= head.pc;
      step_branch_target <= head.target;
      known_steps <= walked ? record.steps : 4'd0;
      step_records[1] <= '{
        provider:  record.slots[head.slot].provider,
        counter:   record.slots[head.slot].counter,
        alternate: record.slots[head.slot].alternate,
        useful:    record.slots[head.slot].useful
      };
      for (int i = 2; i <= 12; i++) begin
        step_records[i] <= '{
          provider:  record.step_records[i].provider,
          counter:   record.step_records[i].counter,
          alternate: record.step_records[i].alternate,
          useful:    record.step_records[i].useful
        };
      end
      step_uses <= step_use;
      step_ways <= step_way;
    end else if (searching) begin
      // a known step read again keeps the prediction's record
      for (int i = 1; i <= 12; i++) begin
        if (search_presented && step == 4'(i) && 4'(i) > known_steps) begin
          step_records[i] <= '{
            provider:  search_record.provider,
            counter:   search_record.counter,
            alternate: search_record.alternate,
            useful:    search_record.useful
          };
          step_uses[i] <= search_record.btb_use;
          step_ways[i] <= search_record.btb_way;
        end
      end
      if (search_evaluate) begin
        step <= search_stop ? 4'd1 : step + 4'd1;
      end
      if (search_evaluate && search_stop) begin
        step_target <= search_step;
      end
    end else begin
      step <= step + 4'd1;
      step_history <= {step_history[46:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (search_presented) begin
      result_hit <= search_record.btb_hit;
      result_indirect <= search_kind[1];
      result_way <= search_record.btb_way;
      result_use <= search_record.btb_use;
      result_target <= search_match;
      result_victim <= search_victim;
    end
  end

  // search read request
  // The block cycle and each evaluation keep only the step's address and
  // history, and the index set is hashed from them while the read waits, like
  // the other early candidates.
  logic [3:0]  search_next_step;
  logic [47:0] search_constant;
  logic [42:5] search_address;
  logic [47:0] search_history;
  search_set_t search_set;

  assign search_next_step = busy ? step + 4'd1 : search_first;
  assign search_constant = step_constant(search_next_step);

  always_ff @(posedge clk) begin
    if (!busy) begin
      search_address <= head.pc ^ search_constant[42:5];
      search_history <= record.checkpoint << (search_first - 4'd1);
    end else if (search_evaluate) begin
      search_address <= step_pc ^ search_constant[42:5];
      search_history <= {search_history[46:0], 1'b0};
    end
  end

  assign search_set = search_index(search_address, search_history);

  assign search_slot = step_slot;
  assign search_target = step_branch_target;
  assign search_bank = search_set.bank;
  assign search_btb_row = search_set.btb_row;
  assign search_btb_tag = search_set.btb_tag;
  assign search_base_row = search_set.tables.base_row;
  assign search_sub_index = search_set.tables.sub_index;
  assign search_tagged_row = search_set.tables.rows;
  assign search_tagged_tag = search_set.tables.tags;

  // direction writes
  index_set_t           index;
  direction_record_t    step_entry;
  logic [47:0]          step_address_constant;
  logic [30:5]          step_address;
  logic [7:0]           slot_train;
  logic [7:0]           slot_outcome;
  logic [7:0]           slot_skip;
  direction_record_t    slot_entry [8];
  slot_write_t          slot_taken_write [8];
  slot_write_t          slot_not_taken_write [8];
  slot_write_t          slot_write [8];

  assign step_address_constant = step_constant(step);
  assign step_address = step_pc[30:5] ^ step_address_constant[30:5];

  always_comb begin
    step_entry = '0;
    for (int i = 1; i <= 12; i++) begin
      if (step == 4'(i)) begin
        step_entry = step_records[i];
      end
    end
  end

  always_comb begin
    if (busy) begin
      index = lookup_index(step_address, step_history);
    end else begin
      index = lookup_index(head.pc[30:5], record.checkpoint);
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (training) begin
        slot_train[s] = step_slot == 3'(s);
        slot_outcome[s] = step == step_target;
        slot_entry[s] = step_entry;
      end else begin
        slot_train[s] = active && head.not_taken[s];
        slot_outcome[s] = 1'b0;
        slot_entry[s] = '{
          provider:  record.slots[s].provider,
          counter:   record.slots[s].counter,
          alternate: record.slots[s].alternate,
          useful:    record.slots[s].useful
        };
        if (active && head.slot == 3'(s) && head.taken && (head.kind == bpu_pkg::KIND_CONDITIONAL || head.kind[1])) begin
          slot_train[s] = 1'b1;
          slot_outcome[s] = head.kind[1] ? target_step == 4'd1 && !search : 1'b1;
        end
      end
      // with a search the exit slot is trained after it, as step 1
      slot_skip[s] = walk_search && head.slot == 3'(s) && !head.not_taken[s];
      // both outcomes are built ahead of the walk analysis, which settles last
      slot_taken_write[s] = train_slot(slot_train[s], 1'b1, slot_entry[s], index.sub_index, index.tags);
      slot_not_taken_write[s] = train_slot(slot_train[s], 1'b0, slot_entry[s], index.sub_index, index.tags);
      if (slot_skip[s]) begin
        slot_write[s] = '0;
      end else begin
        slot_write[s] = slot_outcome[s] ? slot_taken_write[s] : slot_not_taken_write[s];
      end
    end
  end

  always_comb begin
    base_write = '0;
    t1_write = '0;
    t2_write = '0;
    t3_write = '0;
    t4_write = '0;
    base_write.row = index.base_row;
    t1_write.row = index.rows[0];
    t2_write.row = index.rows[1];
    t3_write.row = index.rows[2];
    t4_write.row = index.rows[3];
    for (int s = 0; s < 8; s++) begin
      base_write.data[16*s +: 16] = slot_write[s].base_data;
      base_write.mask[16*s +: 16] = slot_write[s].base_mask;
      t1_write.data[16*s +: 16] = slot_write[s].data[0];
      t1_write.mask[16*s +: 16] = slot_write[s].mask[0];
      t2_write.data[16*s +: 16] = slot_write[s].data[1];
      t2_write.mask[16*s +: 16] = slot_write[s].mask[1];
      t3_write.data[16*s +: 16] = slot_write[s].data[2];
      t3_write.mask[16*s +: 16] = slot_write[s].mask[2];
      t4_write.data[16*s +: 16] = slot_write[s].data[3];
      t4_write.mask[16*s +: 16] = slot_write[s].mask[3];
    end
    base_write.enable = |base_write.mask;
    t1_write.enable = |t1_write.mask;
    t2_write.enable = |t2_write.mask;
    t3_write.enable = |t3_write.mask;
    t4_write.enable = |t4_write.mask;
  end

  logic unused;
  assign unused = ^{resolve_pc[47:43], resolve_pc[4:0], resolve_target[1:0], word_constant[47:43], word_constant[4:0],
                    step_address_constant[47:31], step_address_constant[4:0], search_constant[47:43], search_constant[4:0],
                    search_kind[0]};

endmodule
