module bpu_direction (
  input  logic                  clk,
  input  logic                  scan_en,

  // read port, from the late select
  input  logic                  read_enable,
  input  logic [6:0]            base_row,
  input  logic [3:0][6:0]       tagged_row,

  // write ports
  input  logic                  sweep,
  input  logic [6:0]            sweep_row,
  input  bpu_pkg::table_write_t base_write,
  input  bpu_pkg::table_write_t t1_write,
  input  bpu_pkg::table_write_t t2_write,
  input  bpu_pkg::table_write_t t3_write,
  input  bpu_pkg::table_write_t t4_write,

  // lookup being decided
  input  logic [3:0][11:0]      tag,
  input  logic [2:0]            sub_index,
  output logic [7:0]            direction,
  output logic [7:0][2:0]       provider,
  output logic [7:0][2:0]       counter,
  output logic [7:0]            alternate,
  output logic [7:0][3:0]       useful
);

  localparam logic [127:0] BASE_CLEAR = {64{2'b01}};

  // the sweep writes whole rows and has priority over training
  bpu_pkg::table_write_t [4:0] table_write;
  logic [4:0]                  write_enable;
  logic [4:0][6:0]             write_row;
  logic [4:0][127:0]           write_data;
  logic [4:0][127:0]           write_mask;

  assign table_write = {t4_write, t3_write, t2_write, t1_write, base_write};

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      write_enable[t] = (sweep | table_write[t].enable) & !scan_en;
      write_row[t] = sweep ? sweep_row : table_write[t].row;
      write_mask[t] = sweep ? '1 : table_write[t].mask;
      if (sweep) begin
        write_data[t] = (t == 0) ? BASE_CLEAR : '0;
      end else begin
        write_data[t] = table_write[t].data;
      end
    end
  end

  // table macros, index 0 is the base table
  logic [4:0][1:0][63:0] read_data;
  logic [4:0][6:0]       read_row;

  assign read_row = {tagged_row, base_row};

  bpu_sram_1r1w u_base_lo (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_row[0]),
    .read_data     (read_data[0][0]),
    .write_enable  (write_enable[0]),
    .write_address (write_row[0]),
    .write_data    (write_data[0][63:0]),
    .write_mask    (write_mask[0][63:0])
  );

  bpu_sram_1r1w u_base_hi (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_row[0]),
    .read_data     (read_data[0][1]),
    .write_enable  (write_enable[0]),
    .write_address (write_row[0]),
    .write_data    (write_data[0][127:64]),
    .write_mask    (write_mask[0][127:64])
  );

  bpu_sram_1r1w u_t1_lo (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_row[1]),
    .read_data     (read_data[1][0]),
    .write_enable  (write_enable[1]),
    .write_address (write_row[1]),
    .write_data    (write_data[1][63:0]),
    .write_mask    (write_mask[1][63:0])
  );

  bpu_sram_1r1w u_t1_hi (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_row[1]),
    .read_data     (read_data[1][1]),
    .write_enable  (write_enable[1]),
    .write_address (write_row[1]),
    .write_data    (write_data[1][127:64]),
    .write_mask    (write_mask[1][127:64])
  );

  bpu_sram_1r1w u_t2_lo (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_row[2]),
    .read_data     (read_data[2][0]),
    .write_enable  (write_enable[2]),
    .write_address (write_row[2]),
    .write_data    (write_data[2][63:0]),
    .write_mask    (write_mask[2][63:0])
  );

  bpu_sram_1r1w u_t2_hi (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_row[2]),
    .read_data     (read_data[2][1]),
    .write_enable  (write_enable[2]),
    .write_address (write_row[2]),
    .write_data    (write_data[2][127:64]),
    .write_mask    (write_mask[2][127:64])
  );

  bpu_sram_1r1w u_t3_lo (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_row[3]),
    .read_data     (read_data[3][0]),
    .write_enable  (write_enable[3]),
    .write_address (write_row[3]),
    .write_data    (write_data[3][63:0]),
    .write_mask    (write_mask[3][63:0])
  );

  bpu_sram_1r1w u_t3_hi (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_row[3]),
    .read_data     (read_data[3][1]),
    .write_enable  (write_enable[3]),
    .write_address (write_row[3]),
    .write_data    (write_data[3][127:64]),
    .write_mask    (write_mask[3][127:64])
  );

  bpu_sram_1r1w u_t4_lo (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_row[4]),
    .read_data     (read_data[4][0]),
    .write_enable  (write_enable[4]),
    .write_address (write_row[4]),
    .write_data    (write_data[4][63:0]),
    .write_mask    (write_mask[4][63:0])
  );

  bpu_sram_1r1w u_t4_hi (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_row[4]),
    .read_data     (read_data[4][1]),
    .write_enable  (write_enable[4]),
    .write_address (write_row[4]),
    .write_data    (write_data[4][127:64]),
    .write_mask    (write_mask[4][127:64])
  );

  // direction of each slot, flat for the redirect loop
  logic [7:0][1:0]  base_counter;
  logic [7:0][3:0]  tag_match;
  logic [7:0][3:0]  taken_counter;
  logic [7:0][3:0]  useful_bit;
  logic [7:0][3:0][2:0] tagged_counter;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [15:0] base_lane;
      logic [15:0] entry;
      base_lane = read_data[0][s / 4][16 * (s % 4) +: 16];
      base_counter[s] = base_lane[2 * sub_index +: 2];
      for (int n = 0; n < 4; n++) begin
        entry = read_data[n + 1][s / 4][16 * (s % 4) +: 16];
        tag_match[s][n] = entry[15:4] == tag[n];
        tagged_counter[s][n] = entry[3:1];
        taken_counter[s][n] = entry[3];
        useful_bit[s][n] = entry[0];
      end
      direction[s] = (tag_match[s][3] & taken_counter[s][3])
                   | (!tag_match[s][3] & tag_match[s][2] & taken_counter[s][2])
                   | (tag_match[s][3:2] == 2'b00 & tag_match[s][1] & taken_counter[s][1])
                   | (tag_match[s][3:1] == 3'b000 & tag_match[s][0] & taken_counter[s][0])
                   | (tag_match[s] == 4'b0000 & base_counter[s][1]);
    end
  end

  // provider and alternate for training
  // tables are visited from T1 up, so the last match is the provider and the
  // direction it replaces is the alternate.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic provider_direction;
      provider[s] = 3'd0;
      counter[s] = {1'b0, base_counter[s]};
      provider_direction = base_counter[s][1];
      alternate[s] = base_counter[s][1];
      useful[s] = useful_bit[s];
      for (int n = 0; n < 4; n++) begin
        if (tag_match[s][n]) begin
          alternate[s] = provider_direction;
          provider[s] = 3'(n + 1);
          counter[s] = tagged_counter[s][n];
          provider_direction = taken_counter[s][n];
        end
      end
    end
  end

endmodule
