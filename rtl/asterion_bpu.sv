module asterion_bpu #(
  parameter int INFLIGHT_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk_en,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  // fetch request
  input  logic        fetch_req_valid,
  output logic        fetch_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] fetch_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */

  // prediction
  output logic        pred_valid,
  input  logic        pred_ready,
  output logic [47:0] pred_addr,
  output logic        pred_taken,
  output logic [2:0]  pred_offset,
  output logic [1:0]  pred_kind,
  output logic [47:0] pred_target,
  output logic [3:0]  pred_steps,
  output logic        pred_stall,
  output logic [4:0]  pred_tag,

  // resolution
  input  logic        resolve_valid,
  output logic        resolve_ready,
  input  logic [4:0]  resolve_tag,
  input  logic [47:0] resolve_pc,
  input  logic [47:0] resolve_target,
  input  logic        resolve_taken,
  input  logic [1:0]  resolve_kind,
  input  logic [2:0]  resolve_slot,
  input  logic [7:0]  resolve_not_taken,
  input  logic        resolve_mispredict,

  // redirect
  input  logic        redirect_valid,
  output logic        redirect_ready,
  input  logic [4:0]  redirect_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] redirect_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        redirect_taken,

  // configuration
  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp
);

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // configuration clock
  logic cfg_clk;

  bpu_clock_gate u_cfg_clock_gate (
    .clk         (clk),
    .enable      (cfg_clk_en),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  // control
  logic                      sweep;
  logic [7:0]                sweep_row;
  logic                      core_ready;
  logic                      core_enable;
  logic [3:0]                look_step;
  logic                      redirect_act;
  logic                      fetch_start;
  logic                      stream_next;
  logic                      predict;
  logic                      predict_taken;
  logic                      walk_continue;
  logic [3:0]                take_target;
  logic                      take_fall;
  logic                      early_sweep;
  logic                      early_redirect;
  logic                      early_start;
  logic                      early_write;
  logic                      early_held;
  logic                      early_fall;
  logic [3:0]                select_way;
  logic                      select_step;
  logic                      select_early;
  logic                      btb_write_pop;
  logic                      early_search;
  logic                      search_presented;
  logic [111:0]              push_data;
  bpu_pkg::inflight_record_t alloc_record;

  // links
  logic        fetch_valid;
  logic [47:2] fetch_addr;
  logic        redirect_held;
  logic [51:0] redirect_data;
  logic [4:0]  redirect_held_tag;
  logic [47:2] redirect_held_addr;
  logic        redirect_held_taken;

  bpu_link #(
    .WIDTH            (46),
    .READY_WHEN_EMPTY (1'b1)
  ) u_fetch_link (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (core_enable),
    .ready_block (stream_next),
    .in_valid    (fetch_req_valid),
    .in_ready    (fetch_req_ready),
    .in_data     (fetch_req_addr[47:2]),
    .out_valid   (fetch_valid),
    .out_data    (fetch_addr),
    .out_take    (fetch_start)
  );

  bpu_link #(
    .WIDTH            (52),
    .READY_WHEN_EMPTY (1'b0)
  ) u_redirect_link (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (core_enable),
    .ready_block (1'b0),
    .in_valid    (redirect_valid),
    .in_ready    (redirect_ready),
    .in_data     ({redirect_tag, redirect_addr[47:2], redirect_taken}),
    .out_valid   (redirect_held),
    .out_data    (redirect_data),
    .out_take    (redirect_held)
  );

  assign {redirect_held_tag, redirect_held_addr, redirect_held_taken} = redirect_data;

  // in-flight table
  logic [4:0]                alloc_tag;
  logic                      entry_free;
  logic                      redirect_open;
  // the oldest checkpoint bit shifts out of the restored history
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0]               redirect_checkpoint;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]               release_mask;
  logic [4:0]                record_tag;
  logic                      record_open;
  bpu_pkg::inflight_record_t record;
  logic                      record_mark;
  logic                      record_mispredict;
  logic                      release_head;

  bpu_inflight #(
    .ENTRIES (INFLIGHT_ENTRIES)
  ) u_inflight (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .alloc_valid         (predict),
    .alloc_record        (alloc_record),
    .alloc_tag           (alloc_tag),
    .entry_free          (entry_free),
    .redirect_tag        (redirect_held_tag),
    .redirect_open       (redirect_open),
    .redirect_checkpoint (redirect_checkpoint),
    .redirect_take       (redirect_act),
    .release_mask        (release_mask),
    .resolve_tag         (record_tag),
    .resolve_open        (record_open),
    .resolve_record      (record),
    .resolve_mark        (record_mark),
    .resolve_mispredict  (record_mispredict),
    .release_head        (release_head)
  );

  // training
  bpu_pkg::table_write_t base_write;
  bpu_pkg::table_write_t t1_write;
  bpu_pkg::table_write_t t2_write;
  bpu_pkg::table_write_t t3_write;
  bpu_pkg::table_write_t t4_write;
  logic                  btb_write_valid;
  bpu_pkg::btb_write_t   btb_write;
  logic                  search_request;
  logic [2:0]            search_slot;
  logic                  search_bank;
  logic [7:0]            search_btb_row;
  logic [9:0]            search_btb_tag;
  logic [6:0]            search_base_row;
  logic [2:0]            search_sub_index;
  logic [3:0][6:0]       search_tagged_row;
  logic [3:0][11:0]      search_tagged_tag;
  logic [47:2]           search_target;
  bpu_pkg::slot_record_t search_record;
  logic [1:0]            search_kind;
  logic                  search_match;
  logic [1:0]            victim;

  bpu_update u_update (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .enable                (core_enable),
    .resolve_valid         (resolve_valid),
    .resolve_ready         (resolve_ready),
    .resolve_tag_in        (resolve_tag),
    .resolve_pc            (resolve_pc),
    .resolve_target        (resolve_target),
    .resolve_taken         (resolve_taken),
    .resolve_kind          (resolve_kind),
    .resolve_slot          (resolve_slot),
    .resolve_not_taken     (resolve_not_taken),
    .resolve_mispredict_in (resolve_mispredict),
    .record_tag            (record_tag),
    .record_open           (record_open),
    .record                (record),
    .record_mark           (record_mark),
    .record_mispredict     (record_mispredict),
    .redirect_take         (redirect_act),
    .release_mask          (release_mask),
    .base_write            (base_write),
    .t1_write              (t1_write),
    .t2_write              (t2_write),
    .t3_write              (t3_write),
    .t4_write              (t4_write),
    .btb_write_valid       (btb_write_valid),
    .btb_write             (btb_write),
    .btb_write_pop         (btb_write_pop),
    .search_request        (search_request),
    .search_slot           (search_slot),
    .search_bank           (search_bank),
    .search_btb_row        (search_btb_row),
    .search_btb_tag        (search_btb_tag),
    .search_base_row       (search_base_row),
    .search_sub_index      (search_sub_index),
    .search_tagged_row     (search_tagged_row),
    .search_tagged_tag     (search_tagged_tag),
    .search_grant          (early_search),
    .search_presented      (search_presented),
    .search_target         (search_target),
    .search_record         (search_record),
    .search_kind           (search_kind),
    .search_match          (search_match),
    .search_victim         (victim)
  );

  // configuration
  logic [3:0] walk_limit;
  logic       alias_check;

  bpu_cfg u_cfg (
    .cfg_clk       (cfg_clk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .core_ready    (core_ready),
    .walk_limit    (walk_limit),
    .alias_check   (alias_check)
  );

  // hashing and the late index select
  logic [47:2]      block_addr;
  logic [47:5]      next_block;
  logic [47:0]      history;
  logic             look_bank;
  logic [9:0]       look_btb_tag;
  logic [3:0][11:0] look_tagged_tag;
  logic [2:0]       look_sub_index;
  logic [7:0]       btb_row;
  logic [7:0]       btb_enable;
  logic [7:0]       btb_write_enable;
  logic             table_read;
  logic [6:0]       base_row;
  logic [3:0][6:0]  tagged_row;
  logic [3:0][45:0] way_target;

  bpu_hash u_hash (
    .clk                 (clk),
    .rst_n               (rst_n),
    .look_step           (look_step),
    .redirect_act        (redirect_act),
    .redirect_checkpoint (redirect_checkpoint[46:0]),
    .redirect_taken      (redirect_held_taken),
    .redirect_addr       (redirect_held_addr),
    .fetch_start         (fetch_start),
    .fetch_addr          (fetch_addr),
    .predict             (predict),
    .predict_taken       (predict_taken),
    .walk_continue       (walk_continue),
    .take_target         (take_target),
    .take_fall           (take_fall),
    .early_sweep         (early_sweep),
    .early_redirect      (early_redirect),
    .early_start         (early_start),
    .early_write         (early_write),
    .early_held          (early_held),
    .early_fall          (early_fall),
    .sweep_row           (sweep_row),
    .write_bank          (btb_write.bank),
    .write_way           (btb_write.way),
    .write_row           (btb_write.row),
    .early_search        (early_search),
    .search_bank         (search_bank),
    .search_btb_row      (search_btb_row),
    .search_btb_tag      (search_btb_tag),
    .search_base_row     (search_base_row),
    .search_sub_index    (search_sub_index),
    .search_tagged_row   (search_tagged_row),
    .search_tagged_tag   (search_tagged_tag),
    .select_way          (select_way),
    .select_step         (select_step),
    .select_early        (select_early),
    .way_target          (way_target),
    .block_addr          (block_addr),
    .next_block          (next_block),
    .history             (history),
    .look_bank           (look_bank),
    .look_btb_tag        (look_btb_tag),
    .look_tagged_tag     (look_tagged_tag),
    .look_sub_index      (look_sub_index),
    .btb_row             (btb_row),
    .btb_enable          (btb_enable),
    .btb_write_enable    (btb_write_enable),
    .table_read          (table_read),
    .base_row            (base_row),
    .tagged_row          (tagged_row)
  );

  // BTB
  logic [63:0]     btb_write_word;
  logic [3:0][1:0] way_kind;
  logic [3:0][1:0] way_use;
  logic [3:0]      way_hit;
  logic [3:0][2:0] way_slot;

  assign btb_write_word = sweep ? 64'd0 : btb_write.word;

  bpu_btb u_btb (
    .clk          (clk),
    .row          (btb_row),
    .enable       (btb_enable),
    .write_enable (btb_write_enable),
    .write_word   (btb_write_word),
    .bank         (look_bank),
    .tag          (look_btb_tag),
    .way_hit      (way_hit),
    .way_slot     (way_slot),
    .way_kind     (way_kind),
    .way_use      (way_use),
    .way_target   (way_target),
    .victim       (victim)
  );

  // direction tables
  logic [7:0]      direction;
  logic [7:0][2:0] provider;
  logic [7:0][2:0] counter;
  logic [7:0]      alternate;
  logic [7:0][3:0] useful;

  bpu_direction u_direction (
    .clk         (clk),
    .scan_en     (scan_en),
    .read_enable (table_read),
    .base_row    (base_row),
    .tagged_row  (tagged_row),
    .sweep       (sweep),
    .sweep_row   (sweep_row[6:0]),
    .base_write  (base_write),
    .t1_write    (t1_write),
    .t2_write    (t2_write),
    .t3_write    (t3_write),
    .t4_write    (t4_write),
    .tag         (look_tagged_tag),
    .sub_index   (look_sub_index),
    .direction   (direction),
    .provider    (provider),
    .counter     (counter),
    .alternate   (alternate),
    .useful      (useful)
  );

  // walk controller and decision
  logic buffer_full;

  bpu_walk u_walk (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .walk_limit      (walk_limit),
    .alias_check     (alias_check),
    .redirect_valid  (redirect_held),
    .redirect_open   (redirect_open),
    .fetch_valid     (fetch_valid),
    .buffer_full     (buffer_full),
    .entry_free      (entry_free),
    .alloc_tag       (alloc_tag),
    .btb_write_valid (btb_write_valid),
    .release_head    (release_head),
    .search_request  (search_request),
    .search_slot     (search_slot),
    .search_target   (search_target),
    .pred_ready      (pred_ready),
    .block_addr      (block_addr),
    .next_block      (next_block),
    .history         (history),
    .way_hit         (way_hit),
    .way_slot        (way_slot),
    .way_kind        (way_kind),
    .way_use         (way_use),
    .way_target      (way_target),
    .victim          (victim),
    .direction       (direction),
    .provider        (provider),
    .counter         (counter),
    .alternate       (alternate),
    .useful          (useful),
    .sweep           (sweep),
    .sweep_row       (sweep_row),
    .core_ready      (core_ready),
    .core_enable     (core_enable),
    .look_step       (look_step),
    .redirect_act    (redirect_act),
    .fetch_start     (fetch_start),
    .stream_next     (stream_next),
    .predict         (predict),
    .predict_taken   (predict_taken),
    .walk_continue   (walk_continue),
    .take_target     (take_target),
    .take_fall       (take_fall),
    .early_sweep     (early_sweep),
    .early_redirect  (early_redirect),
    .early_start     (early_start),
    .early_write     (early_write),
    .early_held      (early_held),
    .early_fall      (early_fall),
    .select_way      (select_way),
    .select_step     (select_step),
    .select_early    (select_early),
    .btb_write_pop   (btb_write_pop),
    .early_search    (early_search),
    .search_presented (search_presented),
    .search_record   (search_record),
    .search_kind     (search_kind),
    .search_match    (search_match),
    .pred_data       (push_data),
    .alloc_record    (alloc_record)
  );

  // prediction buffer
  bpu_pred_buffer #(
    .WIDTH (112)
  ) u_pred_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (redirect_act),
    .push_valid (predict),
    .push_data  (push_data),
    .full       (buffer_full),
    .pred_valid (pred_valid),
    .pred_ready (pred_ready),
    .pred_data  ({pred_addr, pred_taken, pred_offset, pred_kind, pred_target, pred_steps, pred_stall, pred_tag})
  );

endmodule
