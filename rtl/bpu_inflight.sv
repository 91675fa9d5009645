module bpu_inflight #(
  parameter int ENTRIES = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      alloc_valid,
  input  bpu_pkg::inflight_record_t alloc_record,
  output logic [4:0]                alloc_tag,
  output logic                      entry_free,
  input  logic [4:0]                redirect_tag,
  output logic                      redirect_open,
  output logic [47:0]               redirect_checkpoint,
  input  logic                      redirect_take,
  output logic [31:0]               release_mask,
  input  logic [4:0]                resolve_tag,
  output logic                      resolve_open,
  output bpu_pkg::inflight_record_t resolve_record,
  input  logic                      resolve_mark,
  input  logic                      resolve_mispredict,
  output logic                      release_head
);

  localparam int RECORD_BITS = $bits(bpu_pkg::inflight_record_t);

  logic [ENTRIES-1:0]        open;
  logic [ENTRIES-1:0]        generation;
  logic [ENTRIES-1:0]        resolved;
  logic [ENTRIES-1:0]        mispredicted;
  logic [ENTRIES-1:0]        redirected;
  wire bpu_pkg::inflight_record_t [ENTRIES-1:0] records;

  logic [3:0]                head;
  logic [3:0]                tail;
  logic                      alloc_generation;

  logic [ENTRIES-1:0]        open_next;
  logic [ENTRIES-1:0]        generation_next;
  logic [3:0]                head_next;
  logic [3:0]                tail_next;

  logic [ENTRIES-1:0]        redirect_select;
  logic [ENTRIES-1:0]        resolve_select;
  logic [ENTRIES-1:0]        younger;
  logic [ENTRIES-1:0]        head_select;
  logic [ENTRIES-1:0]        tail_select;

  function automatic logic [3:0] advance(input logic [3:0] pointer);
    if (pointer == 4'(ENTRIES - 1)) begin
      return 4'd0;
    end
    return pointer + 4'd1;
  endfunction

  function automatic logic [ENTRIES-1:0] one_hot(input logic [3:0] pointer);
    logic [ENTRIES-1:0] select;
    for (int i = 0; i < ENTRIES; i++) begin
      select[i] = pointer == 4'(i);
    end
    return select;
  endfunction

  // tag decode
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      redirect_select[i] = redirect_tag[3:0] == 4'(i) && open[i] && generation[i] == redirect_tag[4];
      resolve_select[i] = resolve_tag[3:0] == 4'(i) && open[i] && generation[i] == resolve_tag[4];
    end
  end

  assign head_select = one_hot(head);
  assign tail_select = one_hot(tail);
  assign redirect_open = |redirect_select;
  assign resolve_open = |resolve_select;

  // record reads, selected by index alone to keep the open test off the mux
  always_comb begin
    logic [RECORD_BITS-1:0] record_bits;
    logic [47:0]            checkpoint;
    record_bits = '0;
    checkpoint = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      record_bits = record_bits | ({RECORD_BITS{resolve_tag[3:0] == 4'(i)}} & records[i]);
      checkpoint = checkpoint | ({48{redirect_tag[3:0] == 4'(i)}} & records[i].checkpoint);
    end
    resolve_record = record_bits;
    redirect_checkpoint = checkpoint;
  end

  // entries behind the redirected one, up to the tail
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (redirect_tag[3:0] < tail) begin
        younger[i] = 4'(i) > redirect_tag[3:0] && 4'(i) < tail;
      end else begin
        younger[i] = 4'(i) > redirect_tag[3:0] || 4'(i) < tail;
      end
    end
  end

  // released tags, indexed by generation and entry
  always_comb begin
    release_mask = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      release_mask[{generation[i], 4'(i)}] = younger[i] && open[i];
    end
  end

  // in-order release from the head
  assign release_head = |(head_select & open & resolved & (~mispredicted | redirected));

  always_comb begin
    open_next = open;
    generation_next = generation;
    head_next = head;
    tail_next = tail;
    if (release_head) begin
      open_next = open_next & ~head_select;
      head_next = advance(head);
    end
    if (alloc_valid) begin
      open_next = open_next | tail_select;
      generation_next = generation ^ tail_select;
      tail_next = advance(tail);
    end
    if (redirect_take) begin
      open_next = open_next & ~younger;
      tail_next = advance(redirect_tag[3:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= '0;
      generation <= '0;
      head <= '0;
      tail <= '0;
      alloc_generation <= 1'b1;
      entry_free <= 1'b1;
    end else begin
      open <= open_next;
      generation <= generation_next;
      head <= head_next;
      tail <= tail_next;
      alloc_generation <= ~|(generation_next & one_hot(tail_next));
      entry_free <= ~&open_next;
    end
  end

  assign alloc_tag = {alloc_generation, tail};

  // entry state and records are written while the entry is free, whether or
  // not an allocation comes, so that the late alloc_valid reaches only the
  // open and generation bits and not the thousands of record enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolved <= '0;
      mispredicted <= '0;
      redirected <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (!open[i]) begin
          resolved[i] <= 1'b0;
          mispredicted[i] <= 1'b0;
          redirected[i] <= 1'b0;
        end else begin
          if (resolve_mark && resolve_select[i]) begin
            resolved[i] <= 1'b1;
            mispredicted[i] <= resolve_mispredict;
          end
          if (redirect_take && redirect_select[i]) begin
            redirected[i] <= 1'b1;
          end
        end
      end
    end
  end

  // one clock gate per record, open while the entry waits at the tail
  for (genvar i = 0; i < ENTRIES; i++) begin : g_record
    logic record_clk;
    bpu_pkg::inflight_record_t record;

    bpu_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (tail_select[i] && !open[i]),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record <= alloc_record;
    end

    assign records[i] = record;
  end

endmodule
