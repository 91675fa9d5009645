package bpu_pkg;

  // sizes
  localparam int ADDR_BITS = 48;
  localparam int BLOCK_BITS = 43;
  localparam int HISTORY_BITS = 48;
  localparam int TAG_BITS = 5;
  localparam int STEP_LIMIT = 12;
  localparam int TAGGED_TABLES = 4;

  // branch kinds
  localparam logic [1:0] KIND_CONDITIONAL = 2'd0;
  localparam logic [1:0] KIND_DIRECT = 2'd1;
  localparam logic [1:0] KIND_INDIRECT = 2'd2;

  // per-slot record of one block lookup
  typedef struct packed {
    logic [2:0] provider;
    logic [2:0] counter;
    logic       alternate;
    logic [3:0] useful;
    logic       btb_hit;
    logic [1:0] btb_way;
    logic [1:0] btb_use;
  } slot_record_t;

  // record of walk steps 2 to 12
  typedef struct packed {
    logic [2:0] provider;
    logic [2:0] counter;
    logic       alternate;
    logic [3:0] useful;
    logic       btb_hit;
    logic [1:0] btb_way;
    logic [1:0] btb_use;
    logic [7:0] signature;
  } step_record_t;

  // what training needs of one prediction
  typedef struct packed {
    logic [HISTORY_BITS-1:0] checkpoint;
    slot_record_t [7:0]      slots;
    logic [1:0]              block_victim;
    logic [2:0]              exit_slot;
    logic [1:0]              exit_kind;
    logic                    exit_taken;
    logic [3:0]              steps;
    logic                    stall;
    logic                    stall_on_miss;
    logic [3:0]              walk_limit;
    step_record_t [12:2]     step_records;
    logic [7:0]              step1_signature;
    logic [1:0]              last_step_victim;
  } inflight_record_t;

  // one masked write of a direction table (both macros, one row)
  typedef struct packed {
    logic         enable;
    logic [6:0]   row;
    logic [127:0] data;
    logic [127:0] mask;
  } table_write_t;

  // one BTB word write
  typedef struct packed {
    logic        bank;
    logic [7:0]  row;
    logic [1:0]  way;
    logic [63:0] word;
  } btb_write_t;

endpackage
