module bpu_walk (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // configuration
  input  logic [3:0]                walk_limit,
  input  logic                      alias_check,

  // requests and back-pressure, from registers
  input  logic                      redirect_valid,
  input  logic                      redirect_open,
  input  logic                      fetch_valid,
  input  logic                      buffer_full,
  input  logic                      entry_free,
  input  logic [4:0]                alloc_tag,
  input  logic                      btb_write_valid,
  input  logic                      release_head,
  input  logic                      search_request,
  input  logic [2:0]                search_slot,
  input  logic [47:2]               search_target,

  // fetch unit's ready, straight from the port
  input  logic                      pred_ready,

  // lookup being decided
  input  logic [47:2]               block_addr,
  input  logic [47:5]               next_block,
  input  logic [47:0]               history,
  input  logic [3:0]                way_hit,
  input  logic [3:0][2:0]           way_slot,
  input  logic [3:0][1:0]           way_kind,
  input  logic [3:0][1:0]           way_use,
  input  logic [3:0][45:0]          way_target,
  input  logic [1:0]                victim,
  input  logic [7:0]                direction,
  input  logic [7:0][2:0]           provider,
  input  logic [7:0][2:0]           counter,
  input  logic [7:0]                alternate,
  input  logic [7:0][3:0]           useful,

  // clear sweep
  output logic                      sweep,
  output logic [7:0]                sweep_row,
  output logic                      core_ready,
  output logic                      core_enable,

  // lookup control
  output logic [3:0]                look_step,
  output logic                      redirect_act,
  output logic                      fetch_start,
  output logic                      stream_next,
  output logic                      predict,
  output logic                      predict_taken,
  output logic                      walk_continue,
  output logic [3:0]                take_target,
  output logic                      take_fall,
  output logic                      early_sweep,
  output logic                      early_redirect,
  output logic                      early_start,
  output logic                      early_write,
  output logic                      early_held,
  output logic                      early_fall,
  output logic [3:0]                select_way,
  output logic                      select_step,
  output logic                      select_early,
  output logic                      btb_write_pop,
  output logic                      early_search,
  output logic                      search_presented,
  output bpu_pkg::slot_record_t     search_record,
  output logic [1:0]                search_kind,
  output logic                      search_match,

  // prediction and in-flight record
  output logic [111:0]              pred_data,
  output bpu_pkg::inflight_record_t alloc_record
);

  import bpu_pkg::*;

  // clear sweep
  logic sweep_started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_started <= 1'b0;
      sweep_row <= 8'd0;
      core_ready <= 1'b0;
    end else begin
      sweep_started <= 1'b1;
      if (sweep) begin
        sweep_row <= sweep_row + 8'd1;
      end
      if (sweep && sweep_row == 8'd255) begin
        core_ready <= 1'b1;
      end
    end
  end

  assign sweep = sweep_started & !core_ready;

  // the links take their enable one cycle ahead
  assign core_enable = core_ready | (sweep & sweep_row == 8'd255);

  // stream state
  logic       stream_running;
  logic       look_presented;
  logic [2:0] walk_slot;
  logic [3:0] walk_limit_used;
  // sampled for the B0 alias rule, which A0 does not apply
  /* verilator lint_off UNUSEDSIGNAL */
  logic       walk_alias_check;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       block_lookup;
  logic       walk_step;
  logic       walk_limit_one;
  logic       lookup_active;
  logic       held;
  logic       kept;
  logic       decided;
  logic [3:0] limit_clamped;
  logic [3:0] limit;
  logic       at_limit;

  assign walk_step = !block_lookup;
  // terms from registers alone steer the early candidate. The redirect, whose
  // open check is deeper, acts only at the late select and on the registers.
  assign redirect_act = redirect_valid & redirect_open;
  assign early_start = !stream_running & fetch_valid;
  assign fetch_start = early_start & !redirect_act;
  assign lookup_active = stream_running & look_presented;
  assign held = lookup_active & block_lookup & (buffer_full | !entry_free);
  assign kept = stream_running & !look_presented;
  assign decided = lookup_active & !held & !redirect_act;

  always_comb begin
    if (walk_limit == 4'd0) begin
      limit_clamped = 4'd1;
    end else if (walk_limit > 4'd12) begin
      limit_clamped = 4'd12;
    end else begin
      limit_clamped = walk_limit;
    end
  end

  // a block lookup is step 1, which meets the limit only when the limit is 1
  assign limit = block_lookup ? limit_clamped : walk_limit_used;
  assign walk_limit_one = walk_limit <= 4'd1;
  assign at_limit = block_lookup ? walk_limit_one : look_step == walk_limit_used;

  // slots that may end this lookup
  logic [7:0] exit_enable;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (block_lookup) begin
        exit_enable[s] = 3'(s) >= block_addr[4:2];
      end else begin
        exit_enable[s] = 3'(s) == walk_slot;
      end
    end
  end

  // first exit, taken-and-hit
  // each way holds one slot, so the first exit is the exiting way that no
  // exiting way of an earlier slot precedes. Everything but the direction comes
  // from the BTB word, so the direction enters the decision last. At a walk
  // step only the walk slot is enabled, and an entry of any kind ends the walk
  // when its direction is taken.
  logic [3:0]      way_enabled;
  logic [3:0]      way_direction;
  logic [3:0]      way_unconditional;
  logic [3:0]      way_direct;
  logic [3:0]      way_exits;
  logic [3:0]      way_first;
  logic [3:0][3:0] way_before;
  logic [3:0]      exit_way;
  logic [3:0]      target_way;
  logic            target_found;
  logic            exit_found;
  logic            walk_candidate;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_enabled[w] = way_hit[w] & exit_enable[way_slot[w]];
      way_direction[w] = direction[way_slot[w]];
      way_unconditional[w] = walk_step | way_kind[w] != KIND_CONDITIONAL;
      way_direct[w] = block_lookup & way_kind[w] == KIND_DIRECT;
      way_exits[w] = way_unconditional[w] | way_direction[w];
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int other = 0; other < 4; other++) begin
        way_before[other][w] = way_enabled[other] & way_slot[other] < way_slot[w];
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_first[w] = way_enabled[w];
      for (int other = 0; other < 4; other++) begin
        if (way_before[other][w] && way_exits[other]) begin
          way_first[w] = 1'b0;
        end
      end
      exit_way[w] = way_first[w] & way_exits[w];
      target_way[w] = way_first[w] & (way_direct[w] | way_direction[w]);
    end
  end

  assign target_found = |target_way;
  assign exit_found = |(way_enabled & way_exits);
  assign walk_candidate = |(way_first & way_unconditional & ~way_direct & ~way_direction);

  // BTB view of each slot, for the records
  logic [7:0]      slot_hit;
  logic [7:0][1:0] slot_use;
  logic [7:0][1:0] slot_way_index;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_hit[s] = 1'b0;
      slot_use[s] = '0;
      slot_way_index[s] = '0;
      for (int w = 0; w < 4; w++) begin
        if (way_hit[w] && way_slot[w] == 3'(s)) begin
          slot_hit[s] = 1'b1;
          slot_use[s] = way_use[w];
          slot_way_index[s] = 2'(w);
        end
      end
    end
  end

  // slot record of a search read, captured by the training logic
  // Each way's whole target is compared with the resolved target, and the
  // training logic registers the result. The compare is one load on each
  // target bit and drives nothing that the redirect loop reads.
  logic [3:0] search_way;
  logic [3:0] way_holds_target;

  always_comb begin
    search_record.provider = provider[search_slot];
    search_record.counter = counter[search_slot];
    search_record.alternate = alternate[search_slot];
    search_record.useful = useful[search_slot];
    search_record.btb_hit = slot_hit[search_slot];
    search_record.btb_way = slot_way_index[search_slot];
    search_record.btb_use = slot_use[search_slot];
    search_kind = '0;
    search_match = 1'b0;
    for (int w = 0; w < 4; w++) begin
      search_way[w] = way_hit[w] & way_slot[w] == search_slot;
      way_holds_target[w] = way_target[w] == search_target;
      search_kind = search_kind | ({2{search_way[w]}} & way_kind[w]);
      search_match = search_match | (search_way[w] & way_holds_target[w]);
    end
  end

  // outcome
  logic fall;
  logic stall_miss;
  logic stall_limit;
  logic stall;
  logic continue_walk;

  assign fall = block_lookup & !exit_found;
  assign stall_miss = walk_step & !exit_found;
  assign stall_limit = walk_candidate & at_limit;
  assign stall = stall_miss | stall_limit;
  assign continue_walk = walk_candidate & !at_limit;

  assign predict = decided & !continue_walk;
  assign predict_taken = !fall;
  assign walk_continue = decided & continue_walk;
  assign take_target = {4{decided}} & target_way;
  assign take_fall = decided & fall;

  // search read
  // Allowed only in a slot that no prediction could use. The stream's lookup
  // is then held or absent and no walk is under way, so the read takes the
  // early candidate in place of the kept lookup. A full output buffer counts
  // only while pred_ready is low, since a pop lets the held lookup be decided
  // in the next cycle.
  logic spare_slot;

  assign spare_slot = (!stream_running & !fetch_valid) | (buffer_full & !pred_ready) | (!entry_free & !release_head);
  assign early_search = search_request & !btb_write_valid & !redirect_valid & !early_start & core_ready & spare_slot;

  // next slot
  logic late_enable;
  logic write_go;

  assign early_sweep = sweep;
  assign early_redirect = redirect_act;
  assign early_write = btb_write_valid & !early_start;
  // the search read overrides the held lookup inside the early set, so the
  // late pred_ready term passes one mux on its way to the macros
  assign early_held = !btb_write_valid & (held | kept);
  assign early_fall = !btb_write_valid & lookup_active & !held & block_lookup;

  assign late_enable = lookup_active & !held & !redirect_act & !scan_en;
  assign select_way = {4{late_enable & !btb_write_valid}} & target_way;
  assign select_step = late_enable & continue_walk;
  assign select_early = !scan_en & !(late_enable & ((target_found & !btb_write_valid) | continue_walk));

  assign write_go = early_write & !redirect_act & !walk_continue;
  assign btb_write_pop = write_go;
  assign stream_next = redirect_act | fetch_start | (stream_running & !(decided & stall));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_running <= 1'b0;
      look_presented <= 1'b0;
      search_presented <= 1'b0;
      look_step <= 4'd1;
      block_lookup <= 1'b1;
    end else begin
      stream_running <= stream_next;
      look_presented <= stream_next & !write_go & !early_search;
      search_presented <= early_search;
      look_step <= walk_continue ? look_step + 4'd1 : 4'd1;
      block_lookup <= !walk_continue;
    end
  end

  // prediction
  logic [2:0]  first_slot;
  logic [2:0]  exit_slot;
  logic [1:0]  exit_kind;
  logic [45:0] exit_target;
  logic [7:0]  entry_signature;
  logic        pred_taken;
  logic [2:0]  pred_offset;
  logic [1:0]  pred_kind;
  logic [47:0] pred_target;
  logic [3:0]  pred_steps;

  always_comb begin
    first_slot = '0;
    exit_kind = '0;
    exit_target = '0;
    for (int w = 0; w < 4; w++) begin
      first_slot = first_slot | ({3{exit_way[w]}} & way_slot[w]);
      exit_kind = exit_kind | ({2{exit_way[w]}} & way_kind[w]);
      exit_target = exit_target | ({46{exit_way[w]}} & way_target[w]);
    end
  end

  assign exit_slot = walk_step ? walk_slot : first_slot;
  assign entry_signature = exit_target[7:0] ^ exit_target[15:8];

  assign pred_taken = !fall;
  assign pred_offset = fall ? 3'd7 : exit_slot;

  always_comb begin
    if (fall) begin
      pred_kind = KIND_CONDITIONAL;
    end else if (walk_step | exit_kind[1]) begin
      pred_kind = KIND_INDIRECT;
    end else begin
      pred_kind = exit_kind;
    end
  end

  always_comb begin
    if (stall) begin
      pred_target = '0;
    end else if (fall) begin
      pred_target = {next_block, 5'd0};
    end else begin
      pred_target = {exit_target, 2'd0};
    end
  end

  assign pred_steps = (pred_kind == KIND_INDIRECT) ? look_step : 4'd0;

  assign pred_data = {block_addr, 2'd0, pred_taken, pred_offset, pred_kind, pred_target, pred_steps, stall, alloc_tag};

  // walk record
  // step 1 is kept when a walk starts, and each later step when the walk goes
  // on past it. The step that ends the walk goes into the record directly.
  slot_record_t [7:0]  slot_record;
  step_record_t        step_record;
  slot_record_t [7:0]  walk_slots;
  logic [1:0]          walk_victim;
  logic [7:0]          walk_signature;
  step_record_t [12:2] walk_steps;
  logic                walk_start;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_record[s].provider = provider[s];
      slot_record[s].counter = counter[s];
      slot_record[s].alternate = alternate[s];
      slot_record[s].useful = useful[s];
      slot_record[s].btb_hit = slot_hit[s];
      slot_record[s].btb_way = slot_way_index[s];
      slot_record[s].btb_use = slot_use[s];
    end
  end

  always_comb begin
    step_record.provider = provider[walk_slot];
    step_record.counter = counter[walk_slot];
    step_record.alternate = alternate[walk_slot];
    step_record.useful = useful[walk_slot];
    step_record.btb_hit = slot_hit[walk_slot];
    step_record.btb_way = slot_way_index[walk_slot];
    step_record.btb_use = slot_use[walk_slot];
    step_record.signature = entry_signature;
  end

  assign walk_start = walk_continue & block_lookup;

  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_slot <= first_slot;
      walk_limit_used <= limit_clamped;
      walk_alias_check <= alias_check;
      walk_slots <= slot_record;
      walk_victim <= victim;
      walk_signature <= entry_signature;
    end
    for (int i = 2; i <= 12; i++) begin
      if (walk_continue && look_step == 4'(i)) begin
        walk_steps[i] <= step_record;
      end
    end
  end

  always_comb begin
    alloc_record.checkpoint = history;
    alloc_record.slots = block_lookup ? slot_record : walk_slots;
    alloc_record.block_victim = block_lookup ? victim : walk_victim;
    alloc_record.exit_slot = pred_offset;
    alloc_record.exit_kind = pred_kind;
    alloc_record.exit_taken = pred_taken;
    alloc_record.steps = pred_steps;
    alloc_record.stall = stall;
    alloc_record.stall_on_miss = stall_miss;
    alloc_record.walk_limit = limit;
    for (int i = 2; i <= 12; i++) begin
      alloc_record.step_records[i] = (look_step == 4'(i)) ? step_record : walk_steps[i];
    end
    alloc_record.step1_signature = block_lookup ? entry_signature : walk_signature;
    alloc_record.last_step_victim = victim;
  end

endmodule
