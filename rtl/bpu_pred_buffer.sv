module bpu_pred_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  output logic             pred_valid,
  input  logic             pred_ready,
  output logic [WIDTH-1:0] pred_data
);

  localparam int DEPTH = 4;

  // entry 0 is the output register
  logic [DEPTH-1:0]            valid;
  logic [WIDTH-1:0]            entry [DEPTH];
  logic [DEPTH-1:0]            valid_next;
  logic [DEPTH-1:0]            shift;
  logic [DEPTH-1:0]            load;
  logic                        pop;

  assign pop = valid[0] && pred_ready;
  assign pred_valid = valid[0];
  assign pred_data = entry[0];
  assign full = valid[DEPTH-1];

  // valid is a thermometer code from entry 0
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic above;
      logic below;
      above = (i < DEPTH - 1) ? valid[i+1] : 1'b0;
      below = (i > 0) ? valid[i-1] : 1'b1;
      shift[i] = pop && above;
      load[i] = push_valid && (pop ? (valid[i] && !above) : (below && !valid[i]));
      if (flush) begin
        valid_next[i] = 1'b0;
      end else if (pop && !push_valid) begin
        valid_next[i] = above;
      end else if (push_valid && !pop) begin
        valid_next[i] = below;
      end else begin
        valid_next[i] = valid[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  // the outputs read zero while no prediction is held
  always_ff @(posedge clk) begin
    if (!rst_n || !valid_next[0]) begin
      entry[0] <= '0;
    end else if (shift[0]) begin
      entry[0] <= entry[1];
    end else if (load[0]) begin
      entry[0] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i < DEPTH; i++) begin
      if (shift[i]) begin
        entry[i] <= entry[(i + 1) % DEPTH];
      end else if (load[i]) begin
        entry[i] <= push_data;
      end
    end
  end

endmodule
