// Member selection

module frr_member_select (
  input  logic        clk,
  input  logic [31:0] hash,
  input  logic [9:0]  base,
  input  logic [10:0] count,
  output logic [9:0]  slot
);

  // Only product bits up to 25 reach the slot, so the tree is cut there
  localparam int WIDTH = 26;

  typedef logic [WIDTH-1:0] row_t;

  function automatic row_t carry_row(row_t first, row_t second, row_t third);
    return ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  logic [15:0] folded;
  row_t rows [12];
  row_t level1 [8];
  row_t level2 [6];
  row_t level3 [4];
  row_t level4 [3];
  row_t partial_sum;
  row_t partial_carry;

  // Stage 3: fold the hash to 16 bits
  assign folded = hash[31:16] ^ hash[15:0];

  // Form one partial product per count bit, and the base as a twelfth row
  always_comb begin
    for (int index = 0; index < 11; index++) begin
      rows[index] = count[index] ? row_t'(folded) << index : '0;
    end
    rows[11] = row_t'(base) << 16;
  end

  // Reduce twelve rows to two through five levels of 3:2 compressors
  for (genvar group = 0; group < 4; group++) begin : g_level1
    assign level1[2 * group] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
    assign level1[2 * group + 1] = carry_row(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
  end

  for (genvar group = 0; group < 2; group++) begin : g_level2
    assign level2[2 * group] = level1[3 * group] ^ level1[3 * group + 1] ^ level1[3 * group + 2];
    assign level2[2 * group + 1] = carry_row(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
  end
  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  for (genvar group = 0; group < 2; group++) begin : g_level3
    assign level3[2 * group] = level2[3 * group] ^ level2[3 * group + 1] ^ level2[3 * group + 2];
    assign level3[2 * group + 1] = carry_row(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
  end

  assign level4[0] = level3[0] ^ level3[1] ^ level3[2];
  assign level4[1] = carry_row(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  // Register the product and base in carry-save form
  always_ff @(posedge clk) begin
    partial_sum <= level4[0] ^ level4[1] ^ level4[2];
    partial_carry <= carry_row(level4[0], level4[1], level4[2]);
  end

  // Stage 4: add the two rows and keep bits 25:16
  assign slot = 10'((partial_sum + partial_carry) >> 16);

endmodule
