module bpu_hash (
  input  logic                clk,
  input  logic                rst_n,

  // lookup register updates
  input  logic [3:0]          look_step,
  input  logic                redirect_act,
  input  logic [46:0]         redirect_checkpoint,
  input  logic                redirect_taken,
  input  logic [47:2]         redirect_addr,
  input  logic                fetch_start,
  input  logic [47:2]         fetch_addr,
  input  logic                predict,
  input  logic                predict_taken,
  input  logic                walk_continue,
  input  logic [3:0]          take_target,
  input  logic                take_fall,

  // early candidate, one-hot
  input  logic                early_sweep,
  input  logic                early_redirect,
  input  logic                early_start,
  input  logic                early_write,
  input  logic                early_held,
  input  logic                early_fall,
  input  logic [7:0]          sweep_row,
  input  logic                write_bank,
  input  logic [1:0]          write_way,
  input  logic [7:0]          write_row,

  // search read of the training logic, from its registers
  input  logic                early_search,
  input  logic                search_bank,
  input  logic [7:0]          search_btb_row,
  input  logic [9:0]          search_btb_tag,
  input  logic [6:0]          search_base_row,
  input  logic [2:0]          search_sub_index,
  input  logic [3:0][6:0]     search_tagged_row,
  input  logic [3:0][11:0]    search_tagged_tag,

  // late select, one-hot
  input  logic [3:0]          select_way,
  input  logic                select_step,
  input  logic                select_early,

  input  logic [3:0][45:0]    way_target,

  // lookup being decided
  output logic [47:2]         block_addr,
  output logic [47:5]         next_block,
  output logic [47:0]         history,
  output logic                look_bank,
  output logic [9:0]          look_btb_tag,
  output logic [3:0][11:0]    look_tagged_tag,
  output logic [2:0]          look_sub_index,

  // index set at the macro pins
  output logic [7:0]          btb_row,
  output logic [7:0]          btb_enable,
  output logic [7:0]          btb_write_enable,
  output logic                table_read,
  output logic [6:0]          base_row,
  output logic [3:0][6:0]     tagged_row
);

  typedef struct packed {
    logic [7:0]      btb_enable;
    logic [7:0]      btb_write;
    logic [7:0]      btb_row;
    logic            table_read;
    logic [6:0]      base_row;
    logic [3:0][6:0] tagged_row;
  } index_set_t;

  localparam int INDEX_BITS = $bits(index_set_t);
  localparam int LENGTH [4] = '{6, 12, 24, 48};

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

  function automatic logic [11:0] fold(input logic [47:0] value, input int length, input int width);
    logic [11:0] result;
    result = '0;
    for (int i = 0; i < length; i++) begin
      result[i % width] = result[i % width] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [3:0][6:0] row_folds(input logic [47:0] value);
    logic [3:0][6:0] result;
    for (int n = 0; n < 4; n++) begin
      result[n] = 7'(fold(value, LENGTH[n], 7));
    end
    return result;
  endfunction

  function automatic index_set_t lookup_index(input logic [22:5] block, input logic [3:0][6:0] folds);
    index_set_t index;
    logic [8:0] set;
    set = block[13:5] ^ block[22:14];
    index.btb_enable = set[8] ? 8'hF0 : 8'h0F;
    index.btb_write = '0;
    index.btb_row = set[7:0];
    index.table_read = 1'b1;
    index.base_row = block[11:5];
    for (int n = 0; n < 4; n++) begin
      index.tagged_row[n] = block[11:5] ^ block[18:12] ^ folds[n];
    end
    return index;
  endfunction

  logic [47:2] look_addr;
  logic [47:0] look_history;
  logic [47:0] history_next;
  logic [47:0] look_history_next;
  logic [47:0] restored_history;
  logic [47:2] look_addr_next;
  logic [47:2] target_addr;
  logic [47:5] step_change;

  // history and lookup registers
  assign restored_history = {redirect_checkpoint, redirect_taken};

  always_comb begin
    if (redirect_act) begin
      history_next = restored_history;
    end else if (predict) begin
      history_next = {history[46:0], predict_taken};
    end else begin
      history_next = history;
    end
  end

  // a block lookup always carries the global history, a walk step its shifted copy
  assign look_history_next = walk_continue ? {look_history[46:0], 1'b0} : history_next;

  always_comb begin
    target_addr = '0;
    for (int w = 0; w < 4; w++) begin
      target_addr = target_addr | ({46{take_target[w]}} & way_target[w]);
    end
  end

  // during a walk look_addr holds the virtual block of the step, so that the
  // compare tags come straight from registers.
  assign step_change = STEP_KEY[look_step][47:5] ^ STEP_KEY[look_step + 4'd1][47:5];

  always_comb begin
    if (redirect_act) begin
      look_addr_next = redirect_addr;
    end else if (fetch_start) begin
      look_addr_next = fetch_addr;
    end else if (walk_continue) begin
      look_addr_next = {look_addr[47:5] ^ step_change, look_addr[4:2]};
    end else if (|take_target) begin
      look_addr_next = target_addr;
    end else if (take_fall) begin
      look_addr_next = {next_block, 3'b000};
    end else begin
      look_addr_next = look_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= history_next;
    end
  end

  always_ff @(posedge clk) begin
    look_history <= look_history_next;
    look_addr <= look_addr_next;
  end

  assign block_addr = {look_addr[47:5] ^ STEP_KEY[look_step][47:5], look_addr[4:2]};
  assign next_block = look_addr[47:5] + 43'd1;

  // tags of the lookup being decided
  // A search read's tags reach the compare as their difference from the held
  // lookup's, kept in registers that are zero outside its decide cycle. The
  // held lookup's registers do not change in the grant cycle, so the compare
  // tags leave flops through one more XOR, with no select before them.
  logic             search_bank_change;
  logic [9:0]       search_btb_tag_change;
  logic [2:0]       search_sub_index_change;
  logic [3:0][11:0] search_tagged_tag_change;
  logic             held_bank;
  logic [9:0]       held_btb_tag;
  logic [2:0]       held_sub_index;
  logic [3:0][11:0] held_tagged_tag;

  assign held_bank = look_addr[13] ^ look_addr[22];
  assign held_btb_tag = look_addr[32:23] ^ look_addr[42:33];
  assign held_sub_index = look_addr[14:12];

  always_ff @(posedge clk) begin
    search_bank_change <= early_search & (search_bank ^ held_bank);
    search_btb_tag_change <= {10{early_search}} & (search_btb_tag ^ held_btb_tag);
    search_sub_index_change <= {3{early_search}} & (search_sub_index ^ held_sub_index);
    for (int n = 0; n < 4; n++) begin
      search_tagged_tag_change[n] <= {12{early_search}} & (search_tagged_tag[n] ^ held_tagged_tag[n]);
    end
  end

  assign look_bank = held_bank ^ search_bank_change;
  assign look_btb_tag = held_btb_tag ^ search_btb_tag_change;
  assign look_sub_index = held_sub_index ^ search_sub_index_change;

  // history part of the tagged tags, kept with the lookup so that the compare
  // tags leave registers through one XOR. A history that takes a new bit b
  // changes its part by b in bits [1:0], because the folds are linear.
  logic [3:0][11:0] tag_folds;
  logic [3:0][11:0] tag_folds_next;
  logic [3:0][11:0] shifted_tag_folds;
  logic [3:0][11:0] global_tag_folds;
  logic [3:0][11:0] restored_tag_folds;
  logic [11:0]      taken_bit;

  function automatic logic [3:0][11:0] tag_fold_set(input logic [47:0] value);
    logic [3:0][11:0] result;
    for (int n = 0; n < 4; n++) begin
      result[n] = fold(value, LENGTH[n], 12) ^ {11'(fold(value, LENGTH[n], 11)), 1'b0};
    end
    return result;
  endfunction

  assign shifted_tag_folds = tag_fold_set({look_history[46:0], 1'b0});
  assign global_tag_folds = tag_fold_set({history[46:0], 1'b0});
  assign restored_tag_folds = tag_fold_set(restored_history);
  assign taken_bit = {10'd0, predict_taken, predict_taken};

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      if (redirect_act) begin
        tag_folds_next[n] = restored_tag_folds[n];
      end else if (walk_continue) begin
        tag_folds_next[n] = shifted_tag_folds[n];
      end else if (predict) begin
        tag_folds_next[n] = global_tag_folds[n] ^ taken_bit;
      end else begin
        tag_folds_next[n] = tag_folds[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_folds <= '0;
    end else begin
      tag_folds <= tag_folds_next;
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      held_tagged_tag[n] = look_addr[30:19] ^ tag_folds[n];
      look_tagged_tag[n] = held_tagged_tag[n] ^ search_tagged_tag_change[n];
    end
  end

  // folded histories of the candidates
  logic [3:0][6:0] current_folds;
  logic [3:0][6:0] shifted_folds;
  logic [3:0][6:0] restored_folds;
  logic [3:0][6:0] taken_folds;

  assign current_folds = row_folds(look_history);
  assign shifted_folds = row_folds({look_history[46:0], 1'b0});
  assign restored_folds = row_folds(restored_history);
  assign taken_folds = row_folds({history[46:0], 1'b1});

  // candidate index sets
  index_set_t [3:0] target_set;
  index_set_t       step_set;
  index_set_t       redirect_set;
  index_set_t       early_set;
  index_set_t       merged_set;
  index_set_t       index_next;
  logic [22:5]      early_block;
  logic [7:0]       write_select;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      target_set[w] = lookup_index(way_target[w][20:3], taken_folds);
    end
  end

  assign step_set = lookup_index(look_addr[22:5] ^ step_change[22:5], shifted_folds);
  assign redirect_set = lookup_index(redirect_addr[22:5], restored_folds);

  // start and held lookups use look_history, which equals the global history
  // whenever no walk is under way.
  assign early_block = ({18{early_start}} & fetch_addr[22:5])
                     | ({18{early_held}} & look_addr[22:5])
                     | ({18{early_fall}} & next_block[22:5]);
  assign write_select = 8'd1 << {write_bank, write_way};

  always_comb begin
    early_set = lookup_index(early_block, early_fall ? shifted_folds : current_folds);
    if (!(early_start | early_held | early_fall)) begin
      early_set.btb_enable = '0;
      early_set.table_read = 1'b0;
    end
    if (early_search) begin
      early_set.btb_enable = search_bank ? 8'hF0 : 8'h0F;
      early_set.btb_row = search_btb_row;
      early_set.table_read = 1'b1;
      early_set.base_row = search_base_row;
      early_set.tagged_row = search_tagged_row;
    end
    if (early_write) begin
      early_set.btb_enable = write_select;
      early_set.btb_write = write_select;
      early_set.btb_row = write_row;
    end
    if (early_sweep) begin
      early_set.btb_enable = 8'hFF;
      early_set.btb_write = 8'hFF;
      early_set.btb_row = sweep_row;
    end
  end

  // the redirect settles well ahead of the decision and joins the early set
  assign merged_set = early_redirect ? redirect_set : early_set;

  // late select
  always_comb begin
    index_next = ({INDEX_BITS{select_step}} & step_set) | ({INDEX_BITS{select_early}} & merged_set);
    for (int w = 0; w < 4; w++) begin
      index_next = index_next | ({INDEX_BITS{select_way[w]}} & target_set[w]);
    end
  end

  assign btb_row = index_next.btb_row;
  assign btb_enable = index_next.btb_enable;
  assign btb_write_enable = index_next.btb_write;
  assign table_read = index_next.table_read;
  assign base_row = index_next.base_row;
  assign tagged_row = index_next.tagged_row;

endmodule
