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

  // the oldest prediction sits in the output register and up to three more
  // in a circular store behind it, so that pred_ready reaches the output
  // register's select alone
  localparam int STORE = 3;

  logic [STORE-1:0][WIDTH-1:0] store;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [1:0]       stored;

  logic             pop;
  logic             output_free;
  logic             direct;
  logic             enter;
  logic             leave;
  logic [1:0]       stored_next;
  logic             valid_next;

  function automatic logic [1:0] advance(input logic [1:0] pointer);
    return pointer == 2'(STORE - 1) ? 2'd0 : pointer + 2'd1;
  endfunction

  assign pop = pred_valid && pred_ready;
  assign output_free = !pred_valid || pop;
  assign direct = output_free && stored == 2'd0;
  assign enter = push_valid && !direct;
  assign leave = output_free && stored != 2'd0;

  always_comb begin
    stored_next = stored;
    if (enter && !leave) begin
      stored_next = stored + 2'd1;
    end else if (leave && !enter) begin
      stored_next = stored - 2'd1;
    end
  end

  assign valid_next = !flush && (leave || (output_free ? push_valid : 1'b1));

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      pred_valid <= 1'b0;
      full <= 1'b0;
    end else begin
      if (enter) begin
        write_pointer <= advance(write_pointer);
      end
      if (leave) begin
        read_pointer <= advance(read_pointer);
      end
      stored <= stored_next;
      pred_valid <= valid_next;
      full <= stored_next == 2'(STORE);
    end
  end

  logic [WIDTH-1:0] store_head;

  always_comb begin
    store_head = store[0];
    for (int i = 1; i < STORE; i++) begin
      if (read_pointer == 2'(i)) begin
        store_head = store[i];
      end
    end
  end

  // the outputs read zero while no prediction is held
  always_ff @(posedge clk) begin
    if (!rst_n || !valid_next) begin
      pred_data <= '0;
    end else if (leave) begin
      pred_data <= store_head;
    end else if (output_free) begin
      pred_data <= push_data;
    end
  end

  // a free store entry loads push_data whether or not it is valid, to keep
  // the late push_valid and pred_ready off its load enables
  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE; i++) begin
      if (write_pointer == 2'(i) && stored != 2'(STORE)) begin
        store[i] <= push_data;
      end
    end
  end

endmodule
