module bpu_btb (
  input  logic             clk,

  // macro pins, bit 4 * bank + way
  input  logic [7:0]       row,
  input  logic [7:0]       enable,
  input  logic [7:0]       write_enable,
  input  logic [63:0]      write_word,

  // lookup being decided
  input  logic             bank,
  input  logic [9:0]       tag,
  output logic [3:0]       way_hit,
  output logic [3:0][2:0]  way_slot,
  output logic [3:0][1:0]  way_kind,
  output logic [3:0][1:0]  way_use,
  output logic [3:0][45:0] way_target,
  output logic [1:0]       victim
);

  logic [1:0][3:0][63:0] read_data;

  // bank 0
  bpu_sram_sp u_bank0_way0 (
    .clk          (clk),
    .enable       (enable[0]),
    .write_enable (write_enable[0]),
    .address      (row),
    .write_data   (write_word),
    .read_data    (read_data[0][0])
  );

  bpu_sram_sp u_bank0_way1 (
    .clk          (clk),
    .enable       (enable[1]),
    .write_enable (write_enable[1]),
    .address      (row),
    .write_data   (write_word),
    .read_data    (read_data[0][1])
  );

  bpu_sram_sp u_bank0_way2 (
    .clk          (clk),
    .enable       (enable[2]),
    .write_enable (write_enable[2]),
    .address      (row),
    .write_data   (write_word),
    .read_data    (read_data[0][2])
  );

  bpu_sram_sp u_bank0_way3 (
    .clk          (clk),
    .enable       (enable[3]),
    .write_enable (write_enable[3]),
    .address      (row),
    .write_data   (write_word),
    .read_data    (read_data[0][3])
  );

  // bank 1
  bpu_sram_sp u_bank1_way0 (
    .clk          (clk),
    .enable       (enable[4]),
    .write_enable (write_enable[4]),
    .address      (row),
    .write_data   (write_word),
    .read_data    (read_data[1][0])
  );

  bpu_sram_sp u_bank1_way1 (
    .clk          (clk),
    .enable       (enable[5]),
    .write_enable (write_enable[5]),
    .address      (row),
    .write_data   (write_word),
    .read_data    (read_data[1][1])
  );

  bpu_sram_sp u_bank1_way2 (
    .clk          (clk),
    .enable       (enable[6]),
    .write_enable (write_enable[6]),
    .address      (row),
    .write_data   (write_word),
    .read_data    (read_data[1][2])
  );

  bpu_sram_sp u_bank1_way3 (
    .clk          (clk),
    .enable       (enable[7]),
    .write_enable (write_enable[7]),
    .address      (row),
    .write_data   (write_word),
    .read_data    (read_data[1][3])
  );

  // way hit
  // the bank joins the valid bit ahead of the tag compare, so that no mux stands
  // between a macro and its compare. Revision B0 adds its alias term to way_valid.
  logic [1:0][3:0] way_valid;
  logic [1:0][3:0] tag_match;
  logic [3:0][63:0] entry;
  logic [3:0]       tag_hit;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < 4; w++) begin
        way_valid[b][w] = read_data[b][w][63] & (bank == b[0]);
        tag_match[b][w] = read_data[b][w][55:46] == tag;
      end
    end
    for (int w = 0; w < 4; w++) begin
      tag_hit[w] = (way_valid[0][w] & tag_match[0][w]) | (way_valid[1][w] & tag_match[1][w]);
      entry[w] = bank ? read_data[1][w] : read_data[0][w];
      way_slot[w] = entry[w][60:58];
      way_kind[w] = entry[w][62:61];
      way_use[w] = entry[w][57:56];
      way_target[w] = entry[w][45:0];
    end
  end

  // a way hits when no lower hitting way holds the same slot
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_hit[w] = tag_hit[w];
      for (int lower = 0; lower < w; lower++) begin
        if (tag_hit[lower] && way_slot[lower] == way_slot[w]) begin
          way_hit[w] = 1'b0;
        end
      end
    end
  end

  // victim: lowest invalid way, else lowest way of least use
  always_comb begin
    logic [1:0] least_use;
    logic       found_invalid;
    victim = 2'd0;
    least_use = 2'd3;
    found_invalid = 1'b0;
    for (int w = 3; w >= 0; w--) begin
      if (!entry[w][63]) begin
        victim = 2'(w);
        found_invalid = 1'b1;
      end
    end
    if (!found_invalid) begin
      for (int w = 3; w >= 0; w--) begin
        if (entry[w][57:56] <= least_use) begin
          victim = 2'(w);
          least_use = entry[w][57:56];
        end
      end
    end
  end

endmodule
