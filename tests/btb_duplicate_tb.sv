module btb_duplicate_tb;

  import bpu_tb_pkg::*;

  localparam int SETTLE = 60;
  localparam int WARM_PREDICTIONS = 56;
  localparam int LATER_PREDICTIONS = 3;

  // clock
  real  period_ns;
  int   period_ps;
  logic clk;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk = 1'b0;
    forever begin
      #((period_ps / 2) * 1ps) clk = 1'b1;
      #((period_ps - period_ps / 2) * 1ps) clk = 1'b0;
    end
  end

  // inputs, driven alike to both
  logic        rst_n = 1'b0;
  logic        cfg_clk_en = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic        fetch_req_valid = 1'b0;
  logic [47:0] fetch_req_addr = '0;
  logic        pred_ready = 1'b0;
  logic        resolve_valid = 1'b0;
  logic [4:0]  resolve_tag = '0;
  logic [47:0] resolve_pc = '0;
  logic [47:0] resolve_target = '0;
  logic        resolve_taken = 1'b0;
  logic [1:0]  resolve_kind = '0;
  logic [2:0]  resolve_slot = '0;
  logic [7:0]  resolve_not_taken = '0;
  logic        resolve_mispredict = 1'b0;
  logic        redirect_valid = 1'b0;
  logic [4:0]  redirect_tag = '0;
  logic [47:0] redirect_addr = '0;
  logic        redirect_taken = 1'b0;
  logic        s_axi_aresetn = 1'b0;

  // design outputs
  logic [7:0]  scan_out;
  logic        fetch_req_ready;
  logic        pred_valid;
  logic [47:0] pred_addr;
  logic        pred_taken;
  logic [2:0]  pred_offset;
  logic [1:0]  pred_kind;
  logic [47:0] pred_target;
  logic [3:0]  pred_steps;
  logic        pred_stall;
  logic [4:0]  pred_tag;
  logic        resolve_ready;
  logic        redirect_ready;

  // reference model outputs
  logic [7:0]  m_scan_out;
  logic        m_fetch_req_ready;
  logic        m_pred_valid;
  logic [47:0] m_pred_addr;
  logic        m_pred_taken;
  logic [2:0]  m_pred_offset;
  logic [1:0]  m_pred_kind;
  logic [47:0] m_pred_target;
  logic [3:0]  m_pred_steps;
  logic        m_pred_stall;
  logic [4:0]  m_pred_tag;
  logic        m_resolve_ready;
  logic        m_redirect_ready;

  asterion_bpu dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_clk_en         (cfg_clk_en),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .fetch_req_valid    (fetch_req_valid),
    .fetch_req_ready    (fetch_req_ready),
    .fetch_req_addr     (fetch_req_addr),
    .pred_valid         (pred_valid),
    .pred_ready         (pred_ready),
    .pred_addr          (pred_addr),
    .pred_taken         (pred_taken),
    .pred_offset        (pred_offset),
    .pred_kind          (pred_kind),
    .pred_target        (pred_target),
    .pred_steps         (pred_steps),
    .pred_stall         (pred_stall),
    .pred_tag           (pred_tag),
    .resolve_valid      (resolve_valid),
    .resolve_ready      (resolve_ready),
    .resolve_tag        (resolve_tag),
    .resolve_pc         (resolve_pc),
    .resolve_target     (resolve_target),
    .resolve_taken      (resolve_taken),
    .resolve_kind       (resolve_kind),
    .resolve_slot       (resolve_slot),
    .resolve_not_taken  (resolve_not_taken),
    .resolve_mispredict (resolve_mispredict),
    .redirect_valid     (redirect_valid),
    .redirect_ready     (redirect_ready),
    .redirect_tag       (redirect_tag),
    .redirect_addr      (redirect_addr),
    .redirect_taken     (redirect_taken),
    .s_axi_awvalid      (1'b0),
    .s_axi_awready      (),
    .s_axi_awaddr       (12'd0),
    .s_axi_wvalid       (1'b0),
    .s_axi_wready       (),
    .s_axi_wdata        (32'd0),
    .s_axi_wstrb        (4'd0),
    .s_axi_bvalid       (),
    .s_axi_bready       (1'b0),
    .s_axi_bresp        (),
    .s_axi_arvalid      (1'b0),
    .s_axi_arready      (),
    .s_axi_araddr       (12'd0),
    .s_axi_rvalid       (),
    .s_axi_rready       (1'b0),
    .s_axi_rdata        (),
    .s_axi_rresp        (),
    .s_axi_aresetn      (s_axi_aresetn)
  );

  // The model's own outputs differ between revisions (B0 adds one), so only
  // the ports are connected and the model's outputs are left open.
  bpu_model model (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_clk_en         (cfg_clk_en),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (m_scan_out),
    .fetch_req_valid    (fetch_req_valid),
    .fetch_req_ready    (m_fetch_req_ready),
    .fetch_req_addr     (fetch_req_addr),
    .pred_valid         (m_pred_valid),
    .pred_ready         (pred_ready),
    .pred_addr          (m_pred_addr),
    .pred_taken         (m_pred_taken),
    .pred_offset        (m_pred_offset),
    .pred_kind          (m_pred_kind),
    .pred_target        (m_pred_target),
    .pred_steps         (m_pred_steps),
    .pred_stall         (m_pred_stall),
    .pred_tag           (m_pred_tag),
    .resolve_valid      (resolve_valid),
    .resolve_ready      (m_resolve_ready),
    .resolve_tag        (resolve_tag),
    .resolve_pc         (resolve_pc),
    .resolve_target     (resolve_target),
    .resolve_taken      (resolve_taken),
    .resolve_kind       (resolve_kind),
    .resolve_slot       (resolve_slot),
    .resolve_not_taken  (resolve_not_taken),
    .resolve_mispredict (resolve_mispredict),
    .redirect_valid     (redirect_valid),
    .redirect_ready     (m_redirect_ready),
    .redirect_tag       (redirect_tag),
    .redirect_addr      (redirect_addr),
    .redirect_taken     (redirect_taken),
    .s_axi_awvalid      (1'b0),
    .s_axi_awready      (),
    .s_axi_awaddr       (12'd0),
    .s_axi_wvalid       (1'b0),
    .s_axi_wready       (),
    .s_axi_wdata        (32'd0),
    .s_axi_wstrb        (4'd0),
    .s_axi_bvalid       (),
    .s_axi_bready       (1'b0),
    .s_axi_bresp        (),
    .s_axi_arvalid      (1'b0),
    .s_axi_arready      (),
    .s_axi_araddr       (12'd0),
    .s_axi_rvalid       (),
    .s_axi_rready       (1'b0),
    .s_axi_rdata        (),
    .s_axi_rresp        (),
    .s_axi_aresetn      (s_axi_aresetn)
  );

  // bench state
  int  cycle = 0;
  bit  judged = 1'b0;
  bit  finished = 1'b0;
  bit  trace = 1'b0;
  int  compared_cycles = 0;
  int  compared_predictions = 0;
  bit  want_rst_n = 1'b0;
  bit  want_aresetn = 1'b0;
  string phase = "reset";

  typedef struct packed {
    logic [4:0]  tag;
    logic [47:0] pc;
    logic [47:0] target;
    logic        taken;
    logic [1:0]  kind;
    logic        mispredict;
  } resolution_t;

  typedef struct packed {
    logic [4:0]  tag;
    logic [47:0] addr;
    logic        taken;
  } redirect_t;

  logic [47:0] fetch_queue [$];
  resolution_t resolution_queue [$];
  redirect_t   redirect_queue [$];
  prediction_t delivered [$];
  prediction_t model_delivered [$];
  int          wanted = 0;
  int          resolve_as_predicted_below = 0;

  function automatic void fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("cycle %0d, %s: %s", cycle, phase, message);
      $display("COMPARED cycles %0d, predictions %0d", compared_cycles, compared_predictions);
      $display("BENCH FAIL");
      $error("cycle %0d: %s", cycle, message);
      $finish;
    end
  endfunction

  function automatic void require(input bit condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  // addresses: one walk block whose indirect branch stands at slot 7 and whose
  // targets T1 to T7 are its own slots 0 to 6, so that every walk that ends
  // taken leads back to it and every prediction shifts in a one
  logic [47:0] walk_block;

  function automatic logic [47:0] walk_target(input int n);
    return walk_block + 48'(4 * (n - 1));
  endfunction

  function automatic logic [47:0] branch_pc();
    return {walk_block[47:5], 5'd28};
  endfunction

  function automatic logic [47:0] step_block(input int step);
    return branch_pc() ^ step_constant(step);
  endfunction

  // jump blocks J1 to J4, at slot 7 in step 2's set under other tags
  function automatic logic [47:0] jump_block(input int n);
    return step_block(2) ^ (48'(n) << 23);
  endfunction

  function automatic logic [8:0] btb_set(input logic [47:0] addr);
    return addr[13:5] ^ addr[22:14];
  endfunction

  function automatic logic [9:0] btb_tag(input logic [47:0] addr);
    return addr[32:23] ^ addr[42:33];
  endfunction

  function automatic string address_name(input logic [47:0] addr);
    if (addr[47:5] == walk_block[47:5]) begin
      return $sformatf("T%0d (%h)", int'(addr[4:2]) + 1, addr);
    end
    for (int n = 1; n <= 4; n++) begin
      if (addr == jump_block(n)) begin
        return $sformatf("J%0d (%h)", n, addr);
      end
    end
    return $sformatf("%h", addr);
  endfunction

  function automatic string prediction_text(input prediction_t p);
    if (p.stall) begin
      return $sformatf("tag %h at %s: stall at step %0d", p.tag, address_name(p.addr), p.steps);
    end
    if (!p.taken) begin
      return $sformatf("tag %h at %s: fall-through", p.tag, address_name(p.addr));
    end
    return $sformatf("tag %h at %s: kind %0d exit at slot %0d to %s, step %0d", p.tag, address_name(p.addr), p.kind,
                     p.offset, address_name(p.target), p.steps);
  endfunction

  // BTB words of one set, as the design's macros and the model hold them
  function automatic logic [63:0] design_word(input logic [8:0] set, input int way);
    case ({set[8], 2'(way)})
      3'd0:    return dut.u_btb.u_bank0_way0.u_macro.mem[set[7:0]];
      3'd1:    return dut.u_btb.u_bank0_way1.u_macro.mem[set[7:0]];
      3'd2:    return dut.u_btb.u_bank0_way2.u_macro.mem[set[7:0]];
      3'd3:    return dut.u_btb.u_bank0_way3.u_macro.mem[set[7:0]];
      3'd4:    return dut.u_btb.u_bank1_way0.u_macro.mem[set[7:0]];
      3'd5:    return dut.u_btb.u_bank1_way1.u_macro.mem[set[7:0]];
      3'd6:    return dut.u_btb.u_bank1_way2.u_macro.mem[set[7:0]];
      default: return dut.u_btb.u_bank1_way3.u_macro.mem[set[7:0]];
    endcase
  endfunction

  function automatic logic [63:0] model_word(input logic [8:0] set, input int way);
    return model.btb[set[8]][way][set[7:0]];
  endfunction

  function automatic string word_text(input logic [63:0] word);
    if (!word[63]) begin
      return "invalid";
    end
    return $sformatf("kind %0d, slot %0d, use %0d, tag %h, target %s", word[62:61], word[60:58], word[57:56],
                     word[55:46], address_name({word[45:0], 2'b00}));
  endfunction

  function automatic bit holds(input logic [63:0] word, input logic [47:0] addr, input logic [1:0] kind,
                               input logic [47:0] target);
    return word[63] && word[62:61] == kind && word[60:58] == addr[4:2] && word[55:46] == btb_tag(addr)
           && word[45:0] == target[47:2];
  endfunction

  // both copies of a set must agree word for word before their words are judged
  function automatic void expect_set(input string what, input logic [47:0] addr, input logic [47:0] way_addr [4],
                                     input logic [1:0] way_kind [4], input logic [47:0] way_target [4]);
    logic [8:0] set = btb_set(addr);
    for (int w = 0; w < 4; w++) begin
      require(design_word(set, w) === model_word(set, w),
              $sformatf("%s: way %0d of set %h differs, design %s, model %s", what, w, set,
                        word_text(design_word(set, w)), word_text(model_word(set, w))));
      require(holds(model_word(set, w), way_addr[w], way_kind[w], way_target[w]),
              $sformatf("%s: way %0d of set %h holds %s, expected kind %0d at %s to %s", what, w, set,
                        word_text(model_word(set, w)), way_kind[w], address_name(way_addr[w]),
                        address_name(way_target[w])));
    end
  endfunction

  function automatic void print_set(input logic [47:0] addr);
    logic [8:0] set = btb_set(addr);
    for (int w = 0; w < 4; w++) begin
      $display("  way %0d: design %s; model %s", w, word_text(design_word(set, w)), word_text(model_word(set, w)));
    end
  endfunction

  // port compare, in the middle of each cycle
  `define BTB_DUPLICATE_COMPARE(port) \
    if (port !== m_``port) begin \
      differences = {differences, $sformatf(" %s: design %h, model %h;", `"port`", port, m_``port)}; \
    end

  logic        seen_fetch_req_ready = 1'b0;
  logic        seen_pred_valid = 1'b0;
  prediction_t seen_prediction = '0;
  prediction_t seen_model_prediction = '0;
  logic        seen_resolve_ready = 1'b0;
  logic        seen_redirect_ready = 1'b0;

  always @(negedge clk) begin
    string differences;
    if (judged && !finished) begin
      differences = "";
      `BTB_DUPLICATE_COMPARE(scan_out)
      `BTB_DUPLICATE_COMPARE(fetch_req_ready)
      `BTB_DUPLICATE_COMPARE(pred_valid)
      `BTB_DUPLICATE_COMPARE(pred_addr)
      `BTB_DUPLICATE_COMPARE(pred_taken)
      `BTB_DUPLICATE_COMPARE(pred_offset)
      `BTB_DUPLICATE_COMPARE(pred_kind)
      `BTB_DUPLICATE_COMPARE(pred_target)
      `BTB_DUPLICATE_COMPARE(pred_steps)
      `BTB_DUPLICATE_COMPARE(pred_stall)
      `BTB_DUPLICATE_COMPARE(pred_tag)
      `BTB_DUPLICATE_COMPARE(resolve_ready)
      `BTB_DUPLICATE_COMPARE(redirect_ready)
      if ($isunknown({fetch_req_ready, pred_valid, resolve_ready, redirect_ready})) begin
        differences = {differences, " a control output of the design is unknown;"};
      end
      if (differences != "") begin
        fail($sformatf("design and model differ:%s", differences));
      end
      compared_cycles++;
      if (pred_valid && pred_ready) begin
        compared_predictions++;
      end
    end
    seen_fetch_req_ready = fetch_req_ready;
    seen_pred_valid = pred_valid;
    seen_prediction.tag = pred_tag;
    seen_prediction.addr = pred_addr;
    seen_prediction.taken = pred_taken;
    seen_prediction.offset = pred_offset;
    seen_prediction.kind = pred_kind;
    seen_prediction.target = pred_target;
    seen_prediction.steps = pred_steps;
    seen_prediction.stall = pred_stall;
    seen_model_prediction.tag = m_pred_tag;
    seen_model_prediction.addr = m_pred_addr;
    seen_model_prediction.taken = m_pred_taken;
    seen_model_prediction.offset = m_pred_offset;
    seen_model_prediction.kind = m_pred_kind;
    seen_model_prediction.target = m_pred_target;
    seen_model_prediction.steps = m_pred_steps;
    seen_model_prediction.stall = m_pred_stall;
    seen_resolve_ready = resolve_ready;
    seen_redirect_ready = redirect_ready;
  end

  // the resolution that confirms a walk prediction
  function automatic resolution_t as_predicted(input prediction_t p);
    resolution_t r;
    r.tag = p.tag;
    r.pc = branch_pc();
    r.target = p.target;
    r.taken = 1'b1;
    r.kind = 2'd2;
    r.mispredict = 1'b0;
    return r;
  endfunction

  // transfers at each edge, and the inputs for the next one
  always @(posedge clk) begin
    bit fetch_transfer;
    bit pred_transfer;
    bit resolve_transfer;
    bit redirect_transfer;
    resolution_t r;
    if (!finished) begin
      fetch_transfer = rst_n && fetch_req_valid && seen_fetch_req_ready;
      pred_transfer = rst_n && seen_pred_valid && pred_ready;
      resolve_transfer = rst_n && resolve_valid && seen_resolve_ready;
      redirect_transfer = rst_n && redirect_valid && seen_redirect_ready;

      if (pred_transfer) begin
        delivered.push_back(seen_prediction);
        model_delivered.push_back(seen_model_prediction);
        if (trace) begin
          $display("%0d: prediction %s", cycle, prediction_text(seen_prediction));
        end
        if (delivered.size() <= resolve_as_predicted_below) begin
          require(seen_prediction.taken && seen_prediction.kind == 2'd2 && seen_prediction.steps == 4'd1
                  && !seen_prediction.stall && seen_prediction.target == walk_target(1),
                  $sformatf("warm-up: the walk predicts %s, expected T1 at step 1", prediction_text(seen_prediction)));
          resolution_queue.push_back(as_predicted(seen_prediction));
        end
      end
      if (fetch_transfer) begin
        if (trace) begin
          $display("%0d: fetch request %s", cycle, address_name(fetch_req_addr));
        end
        void'(fetch_queue.pop_front());
      end
      if (resolve_transfer) begin
        if (trace) begin
          $display("%0d: resolution tag %h pc %h taken %0d kind %0d target %s mispredict %0d", cycle, resolve_tag,
                   resolve_pc, resolve_taken, resolve_kind, address_name(resolve_target), resolve_mispredict);
        end
        void'(resolution_queue.pop_front());
      end
      if (redirect_transfer) begin
        if (trace) begin
          $display("%0d: redirect tag %h to %s", cycle, redirect_tag, address_name(redirect_addr));
        end
        void'(redirect_queue.pop_front());
      end

      fetch_req_valid <= fetch_queue.size() > 0;
      if (fetch_queue.size() > 0) begin
        fetch_req_addr <= fetch_queue[0];
      end
      resolve_valid <= resolution_queue.size() > 0;
      if (resolution_queue.size() > 0) begin
        r = resolution_queue[0];
        resolve_tag <= r.tag;
        resolve_pc <= r.pc;
        resolve_target <= r.target;
        resolve_taken <= r.taken;
        resolve_kind <= r.kind;
        resolve_slot <= r.pc[4:2];
        resolve_not_taken <= '0;
        resolve_mispredict <= r.mispredict;
      end
      redirect_valid <= redirect_queue.size() > 0;
      if (redirect_queue.size() > 0) begin
        redirect_tag <= redirect_queue[0].tag;
        redirect_addr <= redirect_queue[0].addr;
        redirect_taken <= redirect_queue[0].taken;
      end
      pred_ready <= delivered.size() < wanted;
      rst_n <= want_rst_n;
      if (cfg_clk_en) begin
        s_axi_aresetn <= want_aresetn;
      end
      cfg_clk_en <= !cfg_clk_en;
      cycle = cycle + 1;
    end
  end

  // test steps act just after the mid-cycle sample
  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
      #1ps;
    end
  endtask

  task automatic next_prediction(output prediction_t p, input string what);
    int waited = 0;
    wanted = delivered.size() + 1;
    while (delivered.size() < wanted && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    require(delivered.size() >= wanted, $sformatf("%s: no prediction within 400 cycles", what));
    p = delivered[$];
  endtask

  task automatic wait_links_idle(input string what);
    int waited = 0;
    while ((fetch_queue.size() > 0 || resolution_queue.size() > 0 || redirect_queue.size() > 0) && waited < 1000) begin
      wait_cycles(1);
      waited++;
    end
    require(waited < 1000, $sformatf("%s: a transfer was not taken within 1000 cycles", what));
  endtask

  function automatic void resolve(input prediction_t p, input logic [47:0] pc, input logic [47:0] target,
                                  input logic [1:0] kind, input logic mispredict);
    resolution_t r;
    r.tag = p.tag;
    r.pc = pc;
    r.target = target;
    r.taken = 1'b1;
    r.kind = kind;
    r.mispredict = mispredict;
    resolution_queue.push_back(r);
  endfunction

  // a block that ended not taken with no conditional branch trains nothing
  function automatic void resolve_untrained(input prediction_t p);
    resolution_t r;
    r.tag = p.tag;
    r.pc = {p.addr[47:5], 5'd28};
    r.target = next_block(p.addr);
    r.taken = 1'b0;
    r.kind = 2'd0;
    r.mispredict = 1'b1;
    resolution_queue.push_back(r);
  endfunction

  // The named entry restarts the stream with a taken bit, so the history
  // stays all ones. The old stream's predictions are withdrawn before the
  // fetch unit takes the next one.
  task automatic restart(input prediction_t p, input logic [47:0] addr, input string what);
    redirect_t redirect;
    redirect.tag = p.tag;
    redirect.addr = addr;
    redirect.taken = 1'b1;
    redirect_queue.push_back(redirect);
    wait_links_idle(what);
    wait_cycles(2);
  endtask

  task automatic fetch(input logic [47:0] addr, input string what);
    fetch_queue.push_back(addr);
    wait_links_idle(what);
  endtask

  function automatic bit walk_is(input prediction_t p, input int steps, input logic [47:0] target);
    return p.taken && p.kind == 2'd2 && p.offset == 3'd7 && !p.stall && int'(p.steps) == steps && p.target == target;
  endfunction

  function automatic bit stall_is(input prediction_t p, input logic [47:0] addr, input int steps);
    return p.addr == addr && p.stall && p.kind == 2'd2 && p.offset == 3'd7 && int'(p.steps) == steps;
  endfunction

  task automatic run();
    prediction_t p;
    prediction_t first_stall;
    prediction_t jump;
    prediction_t second_stall;
    logic [47:0] way_addr [4];
    logic [1:0]  way_kind [4];
    logic [47:0] way_target [4];
    logic [8:0]  set;

    walk_block = 48'h0000_1357_9BC0;
    set = btb_set(step_block(2));
    $display("ID register value: design %h, model %h", dut.u_cfg.ID_VALUE, model.ID_VALUE);
    $display("walk block %h, indirect branch at slot 7; step 2 at %h: set %h (bank %0d, row %h), tag %h", walk_block,
             step_block(2), set, set[8], set[7:0], btb_tag(step_block(2)));

    // both resets, then the clear sweep
    want_rst_n = 1'b0;
    want_aresetn = 1'b0;
    wait_cycles(2);
    judged = 1'b1;
    wait_cycles(8);
    want_rst_n = 1'b1;
    want_aresetn = 1'b1;
    wait_cycles(270);
    require(fetch_req_ready && resolve_ready && redirect_ready, "the links are not ready after the clear sweep");

    // T1 at step 1, and the history filled with ones
    phase = "warm-up";
    fetch(walk_target(1), phase);
    next_prediction(p, phase);
    require(!p.taken && !p.stall, $sformatf("%s: the first lookup predicts %s, expected a fall-through", phase,
                                            prediction_text(p)));
    resolve(p, branch_pc(), walk_target(1), 2'd2, 1'b1);
    wait_links_idle(phase);
    wait_cycles(SETTLE);
    restart(p, walk_target(1), phase);
    resolve_as_predicted_below = delivered.size() + WARM_PREDICTIONS - 1;
    wanted = delivered.size() + WARM_PREDICTIONS;
    while (delivered.size() < wanted && cycle < 5000) begin
      wait_cycles(1);
    end
    require(delivered.size() >= wanted, $sformatf("%s: %0d predictions not given", phase, WARM_PREDICTIONS));
    p = delivered[$];
    require(walk_is(p, 1, walk_target(1)), $sformatf("%s: the walk predicts %s, expected T1 at step 1", phase,
                                                     prediction_text(p)));
    wait_links_idle(phase);

    // T2 found by a search at step 2, which trains step 1 not taken
    phase = "T2 at step 2";
    resolve(p, branch_pc(), walk_target(2), 2'd2, 1'b1);
    wait_links_idle(phase);
    wait_cycles(SETTLE);
    restart(p, walk_target(2), phase);
    next_prediction(p, phase);
    require(walk_is(p, 2, walk_target(2)), $sformatf("%s: the walk predicts %s, expected T2 at step 2", phase,
                                                     prediction_text(p)));
    resolve_untrained(p);
    wait_links_idle(phase);

    // four jumps in step 2's set under other tags, the fourth replacing T2
    for (int n = 1; n <= 4; n++) begin
      phase = $sformatf("jump J%0d", n);
      restart(p, jump_block(n), phase);
      next_prediction(p, phase);
      require(p.addr == jump_block(n) && !p.taken, $sformatf("%s: predicts %s, expected a fall-through", phase,
                                                              prediction_text(p)));
      resolve(p, jump_block(n), (n < 4) ? jump_block(n + 1) : walk_target(1), 2'd1, 1'b1);
      wait_links_idle(phase);
      wait_cycles(SETTLE);
    end
    for (int w = 0; w < 4; w++) begin
      way_addr[w] = jump_block((w == 0) ? 4 : w);
      way_kind[w] = 2'd1;
      way_target[w] = (w == 0) ? walk_target(1) : jump_block(w + 1);
    end
    expect_set("step 2's set after the jumps", step_block(2), way_addr, way_kind, way_target);

    // first stall: step 1 not taken, step 2 misses, and its victim is way 0
    phase = "first stall";
    restart(p, walk_target(1), phase);
    next_prediction(first_stall, phase);
    require(stall_is(first_stall, walk_target(1), 2), $sformatf("%s: the walk predicts %s, expected a stall at step 2",
                                                                 phase, prediction_text(first_stall)));

    // J4 hit and mispredicted, so its use count rises to 2 in way 0
    phase = "J4 use count";
    fetch(jump_block(4), phase);
    next_prediction(jump, phase);
    require(jump.addr == jump_block(4) && jump.taken && jump.kind == 2'd1 && jump.target == walk_target(1),
            $sformatf("%s: predicts %s, expected the jump to T1", phase, prediction_text(jump)));
    resolve(jump, jump_block(4), walk_target(3), 2'd1, 1'b1);
    wait_links_idle(phase);
    wait_cycles(SETTLE);

    // second stall, whose victim is now way 1
    phase = "second stall";
    restart(jump, walk_target(3), phase);
    next_prediction(second_stall, phase);
    require(stall_is(second_stall, walk_target(3), 2), $sformatf("%s: the walk predicts %s, expected a stall at step 2",
                                                                  phase, prediction_text(second_stall)));

    // The second stall trains T4 at step 2 into way 1. The first, resolved
    // after it, then writes T5 at step 2 into its own victim, way 0, so the
    // set holds the walk's tag at slot 7 twice.
    phase = "duplicate";
    resolve(second_stall, branch_pc(), walk_target(4), 2'd2, 1'b0);
    wait_links_idle(phase);
    wait_cycles(SETTLE);
    resolve(first_stall, branch_pc(), walk_target(5), 2'd2, 1'b0);
    wait_links_idle(phase);
    wait_cycles(SETTLE);
    way_addr[0] = step_block(2);
    way_kind[0] = 2'd2;
    way_target[0] = walk_target(5);
    way_addr[1] = step_block(2);
    way_kind[1] = 2'd2;
    way_target[1] = walk_target(4);
    expect_set("step 2's set after both stalls", step_block(2), way_addr, way_kind, way_target);
    $display("set %h, tag %h, slot 7 after both stalls:", set, btb_tag(step_block(2)));
    print_set(step_block(2));

    // walks that meet both ways at step 2
    phase = "lookup of the duplicate";
    fetch(walk_target(1), phase);
    next_prediction(p, phase);
    $display("design: %s", prediction_text(p));
    $display("model:  %s", prediction_text(model_delivered[$]));
    require(walk_is(p, 2, walk_target(5)), $sformatf("%s: the walk predicts %s, expected T5 at step 2 from way 0",
                                                     phase, prediction_text(p)));
    for (int n = 0; n < LATER_PREDICTIONS; n++) begin
      next_prediction(p, phase);
      require(walk_is(p, 2, walk_target(5)), $sformatf("%s: the walk predicts %s, expected T5 at step 2 from way 0",
                                                       phase, prediction_text(p)));
    end
    wait_cycles(8);
  endtask

  initial begin
    trace = $test$plusargs("trace");
    run();
    if (!finished) begin
      $display("%0d walks met two valid entries of tag %h at slot 7 in ways 0 and 1, and each predicted T5 at step 2",
               1 + LATER_PREDICTIONS, btb_tag(step_block(2)));
      $display("COMPARED cycles %0d, predictions %0d", compared_cycles, compared_predictions);
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
