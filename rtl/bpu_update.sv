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
  input  logic                      btb_write_pop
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

  // direction update of one slot
  function automatic slot_write_t train_slot(
    input logic              train,
    input logic              outcome,
    input direction_record_t entry,
    input logic              first_table_only,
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
    if (first_table_only) begin
      write.mask[0] = 16'hFFFF;
      write.data[0] = {tags[0], 3'd4, 1'b0};
    end else if (train) begin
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
  logic [12:1]           step_looked_up;
  logic [12:1]           step_match;
  logic                  found;
  logic [3:0]            matching_step;
  logic [1:0]            matching_use;
  logic [1:0]            matching_way;
  logic [1:0]            least_used_way;
  logic [3:0]            least_used;
  logic [3:0]            next_step;
  logic                  ended_below_limit;
  logic                  stalled_on_miss;
  logic [3:0]            target_step;
  logic [3:0]            last_step;
  logic                  first_table_step;

  assign exit_hit = record.slots[head.slot].btb_hit;
  assign exit_way = record.slots[head.slot].btb_way;
  assign exit_use = record.slots[head.slot].btb_use;
  assign target_signature = head.target[9:2] ^ head.target[17:10];
  assign indirect_exit = head.taken && head.kind[1];
  assign walked = record.exit_taken && record.exit_kind == bpu_pkg::KIND_INDIRECT && record.exit_slot == head.slot;
  assign next_step = record.steps + 4'd1;
  assign ended_below_limit = !record.stall && record.steps < record.walk_limit;
  assign stalled_on_miss = record.stall && record.stall_on_miss;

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
      step_looked_up[i] = 4'(i) <= record.steps;
      step_match[i] = step_looked_up[i] && step_hit[i] && step_signature[i] == target_signature;
    end
  end

  // first step holding the target
  always_comb begin
    found = 1'b0;
    matching_step = 4'd0;
    matching_use = 2'd0;
    matching_way = 2'd0;
    for (int i = 12; i >= 1; i--) begin
      if (step_match[i]) begin
        found = 1'b1;
        matching_step = 4'(i);
        matching_use = step_use[i];
        matching_way = step_way[i];
      end
    end
  end

  // least-used looked-up step, the latest of equal ones
  always_comb begin
    logic [2:0]      present;
    logic [3:0][3:0] latest;
    logic [3:0][1:0] latest_way;
    present = '0;
    latest = '0;
    latest_way = '0;
    for (int i = 1; i <= 12; i++) begin
      for (int count = 0; count < 4; count++) begin
        if (step_looked_up[i] && step_use[i] == 2'(count)) begin
          latest[count] = 4'(i);
          latest_way[count] = step_way[i];
          if (count < 3) begin
            present[count] = 1'b1;
          end
        end
      end
    end
    if (present[0]) begin
      least_used = latest[0];
      least_used_way = latest_way[0];
    end else if (present[1]) begin
      least_used = latest[1];
      least_used_way = latest_way[1];
    end else if (present[2]) begin
      least_used = latest[2];
      least_used_way = latest_way[2];
    end else begin
      least_used = latest[3];
      least_used_way = latest_way[3];
    end
  end

  always_comb begin
    first_table_step = 1'b0;
    if (!walked) begin
      target_step = 4'd1;
      last_step = 4'd1;
    end else if (found) begin
      target_step = matching_step;
      last_step = matching_step;
    end else if (ended_below_limit) begin
      target_step = next_step;
      last_step = next_step;
      first_table_step = 1'b1;
    end else if (stalled_on_miss) begin
      target_step = record.steps;
      last_step = record.steps;
    end else begin
      target_step = least_used;
      last_step = record.steps;
    end
  end

  // btb word
  logic                 word_valid;
  logic [1:0]           word_way;
  logic [1:0]           word_use;
  logic [1:0]           word_kind;
  logic [47:0]          word_constant;
  logic [42:5]          word_address;
  logic [8:0]           word_set;
  logic [9:0]           word_tag;
  bpu_pkg::btb_write_t  word;

  always_comb begin
    word_valid = 1'b0;
    word_way = exit_hit ? exit_way : record.block_victim;
    word_use = 2'd1;
    if (indirect_exit) begin
      if (walked && found) begin
        word_valid = matching_use != 2'd3;
        word_way = matching_way;
        word_use = matching_use + 2'd1;
      end else if (walked && ended_below_limit) begin
        word_valid = 1'b1;
        word_way = next_step[1:0];
      end else if (walked && stalled_on_miss) begin
        word_valid = 1'b1;
        word_way = record.last_step_victim;
      end else if (walked) begin
        word_valid = 1'b1;
        word_way = least_used_way;
      end else begin
        word_valid = 1'b1;
      end
    end else if (head.taken) begin
      word_valid = 1'b1;
      if (exit_hit) begin
        word_use = exit_use == 2'd3 ? 2'd3 : exit_use + 2'd1;
        if (record.exit_taken && record.exit_slot == head.slot && record.exit_kind == head.kind && record.exit_signature == target_signature && exit_use == 2'd3) begin
          word_valid = 1'b0;
        end
      end
    end
  end

  assign word_kind = head.kind[1] ? bpu_pkg::KIND_INDIRECT : head.kind;
  assign word_constant = step_constant(indirect_exit ? target_step : 4'd1);
  assign word_address = head.pc ^ word_constant[42:5];
  assign word_set = word_address[13:5] ^ word_address[22:14];
  assign word_tag = word_address[32:23] ^ word_address[42:33];

  assign word = '{
    bank: word_set[8],
    row:  word_set[7:0],
    way:  word_way,
    word: {1'b1, word_kind, head.slot, word_use, word_tag, head.target}
  };

  // btb write queue
  logic                queue_head_valid;
  logic                queue_second_valid;
  bpu_pkg::btb_write_t queue_second;
  logic                queue_push;
  logic                queue_pop;

  assign queue_push = active && word_valid;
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

  // walk steps after the block cycle
  logic                     step_busy_next;
  logic [3:0]               step;
  logic [3:0]               step_target;
  logic [3:0]               step_last;
  logic                     step_first_table;
  logic [2:0]               step_slot;
  logic [47:0]              step_history;
  logic [30:5]              step_pc;
  direction_record_t [12:2] step_records;

  assign step_busy_next = active && indirect_exit && last_step != 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (busy) begin
      busy <= step != step_last;
    end else begin
      busy <= step_busy_next;
    end
  end

  // loaded in every idle cycle, so that the walk analysis reaches only busy
  always_ff @(posedge clk) begin
    if (busy) begin
      step <= step + 4'd1;
      step_history <= {step_history[46:0], 1'b0};
    end else begin
      step <= 4'd2;
      step_target <= target_step;
      step_last <= last_step;
      step_first_table <= first_table_step;
      step_slot <= head.slot;
      step_history <= {record.checkpoint[46:0], 1'b0};
      step_pc <= head.pc[30:5];
      for (int i = 2; i <= 12; i++) begin
        step_records[i] <= '{
          provider:  record.step_records[i].provider,
          counter:   record.step_records[i].counter,
          alternate: record.step_records[i].alternate,
          useful:    record.step_records[i].useful
        };
      end
    end
  end

  // direction writes
  index_set_t           index;
  direction_record_t    step_entry;
  logic [47:0]          step_address_constant;
  logic [30:5]          step_address;
  logic [7:0]           slot_train;
  logic [7:0]           slot_outcome;
  logic [7:0]           slot_first_table;
  direction_record_t    slot_entry [8];
  slot_write_t          slot_taken_write [8];
  slot_write_t          slot_not_taken_write [8];
  slot_write_t          slot_write [8];

  assign step_address_constant = step_constant(step);
  assign step_address = step_pc ^ step_address_constant[30:5];
  always_comb begin
    step_entry = '0;
    for (int i = 2; i <= 12; i++) begin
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
      if (busy) begin
        slot_train[s] = step_slot == 3'(s);
        slot_outcome[s] = step == step_target;
        slot_first_table[s] = step_slot == 3'(s) && step_first_table && step == step_last;
        slot_entry[s] = step_entry;
      end else begin
        slot_train[s] = active && head.not_taken[s];
        slot_outcome[s] = 1'b0;
        slot_first_table[s] = 1'b0;
        slot_entry[s] = '{
          provider:  record.slots[s].provider,
          counter:   record.slots[s].counter,
          alternate: record.slots[s].alternate,
          useful:    record.slots[s].useful
        };
        if (active && head.slot == 3'(s) && head.taken && (head.kind == bpu_pkg::KIND_CONDITIONAL || head.kind[1])) begin
          slot_train[s] = 1'b1;
          slot_outcome[s] = head.kind[1] ? target_step == 4'd1 : 1'b1;
        end
      end
      // both outcomes are built ahead of the walk analysis, which settles last
      slot_taken_write[s] = train_slot(slot_train[s], 1'b1, slot_entry[s], slot_first_table[s], index.sub_index, index.tags);
      slot_not_taken_write[s] = train_slot(slot_train[s], 1'b0, slot_entry[s], slot_first_table[s], index.sub_index, index.tags);
      slot_write[s] = slot_outcome[s] ? slot_taken_write[s] : slot_not_taken_write[s];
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
                    step_address_constant[47:31], step_address_constant[4:0]};

endmodule
