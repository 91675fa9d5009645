module bpu_link #(
  parameter int WIDTH = 8,
  parameter bit READY_WHEN_EMPTY = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             ready_block,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  logic             head_valid;
  logic             second_valid;
  logic [WIDTH-1:0] second_data;
  logic             push;
  logic             pop;
  logic             head_load_input;
  logic             head_load_second;
  logic             second_load;
  logic             head_valid_next;
  logic             second_valid_next;
  logic             ready_next;

  assign out_valid = head_valid;
  assign push = in_valid && in_ready;
  assign pop = out_take && head_valid;

  // free entries load the input whether or not it is valid, so that the late
  // in_valid reaches only the two valid flags
  assign head_load_second = pop && second_valid;
  assign head_load_input = !head_valid || (pop && !second_valid);
  assign second_load = head_valid && (second_valid == pop);

  assign head_valid_next = enable && (push && head_load_input || head_load_second || (head_valid && !pop));
  assign second_valid_next = enable && (push && second_load || (second_valid && !pop));

  // enable and ready_block act on the next cycle's ready
  if (READY_WHEN_EMPTY) begin : g_ready_empty
    assign ready_next = enable && !ready_block && !head_valid_next;
  end else begin : g_ready_space
    assign ready_next = enable && !ready_block && !second_valid_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      second_valid <= second_valid_next;
      in_ready <= ready_next;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (head_load_second) begin
      out_data <= second_data;
    end else if (head_load_input) begin
      out_data <= in_data;
    end
    if (second_load) begin
      second_data <= in_data;
    end
  end

endmodule
