module bpu_cfg (
  input  logic        cfg_clk,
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
  output logic [1:0]  s_axi_rresp,
  input  logic        core_ready,
  output logic [3:0]  walk_limit,
  output logic        alias_check
);

  localparam logic [31:0] ID_VALUE = 32'h4250_0A00;
  localparam logic [3:0]  WALK_LIMIT_RESET = 4'd12;

  localparam logic [9:0]  ADDRESS_ID = 10'h000;
  localparam logic [9:0]  ADDRESS_CTRL = 10'h001;
  localparam logic [9:0]  ADDRESS_STATUS = 10'h002;

  typedef enum logic [1:0] {
    SELECT_NONE,
    SELECT_ID,
    SELECT_CTRL,
    SELECT_STATUS
  } select_t;

  function automatic select_t decode(input logic [9:0] word_address);
    case (word_address)
      ADDRESS_ID:     return SELECT_ID;
      ADDRESS_CTRL:   return SELECT_CTRL;
      ADDRESS_STATUS: return SELECT_STATUS;
      default:        return SELECT_NONE;
    endcase
  endfunction

  // channel registers
  logic       aw_held;
  logic       aw_ctrl;
  logic       w_held;
  logic [3:0] w_walk_limit;
  logic       w_byte0;
  logic       ar_held;
  select_t    ar_select;

  logic       aw_push;
  logic       w_push;
  logic       ar_push;
  logic       write_performed;
  logic       read_performed;
  logic       aw_held_next;
  logic       w_held_next;
  logic       ar_held_next;

  assign aw_push = s_axi_awvalid && s_axi_awready;
  assign w_push = s_axi_wvalid && s_axi_wready;
  assign ar_push = s_axi_arvalid && s_axi_arready;
  assign write_performed = aw_held && w_held && !s_axi_bvalid;
  assign read_performed = ar_held && !s_axi_rvalid;

  assign aw_held_next = aw_push || (aw_held && !write_performed);
  assign w_held_next = w_push || (w_held && !write_performed);
  assign ar_held_next = ar_push || (ar_held && !read_performed);

  always_ff @(posedge cfg_clk) begin
    if (!s_axi_aresetn) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      s_axi_awready <= !aw_held_next;
      s_axi_wready <= !w_held_next;
      s_axi_arready <= !ar_held_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_push) begin
      aw_ctrl <= decode(s_axi_awaddr[11:2]) == SELECT_CTRL;
    end
    if (w_push) begin
      w_walk_limit <= s_axi_wdata[3:0];
      w_byte0 <= s_axi_wstrb[0];
    end
    if (ar_push) begin
      ar_select <= decode(s_axi_araddr[11:2]);
    end
  end

  // registers
  always_ff @(posedge cfg_clk) begin
    if (!s_axi_aresetn) begin
      walk_limit <= WALK_LIMIT_RESET;
    end else if (write_performed && aw_ctrl && w_byte0) begin
      walk_limit <= w_walk_limit;
    end
  end

  assign alias_check = 1'b0;

  // responses
  logic [31:0] read_value;

  always_comb begin
    case (ar_select)
      SELECT_ID:     read_value = ID_VALUE;
      SELECT_CTRL:   read_value = {23'd0, alias_check, 4'd0, walk_limit};
      SELECT_STATUS: read_value = {31'd0, core_ready};
      default:       read_value = '0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!s_axi_aresetn) begin
      s_axi_bvalid <= 1'b0;
    end else if (write_performed) begin
      s_axi_bvalid <= 1'b1;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!s_axi_aresetn) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
    end else if (read_performed) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rdata <= read_value;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
    end
  end

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  logic unused;
  assign unused = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_wdata[31:4], s_axi_wstrb[3:1]};

endmodule
