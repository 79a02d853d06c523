// ============================================================================
// address_lane.sv: base + index x stride + offset over two stages
// ============================================================================

module address_lane (
  input  logic        clk,
  input  logic        advance,

  // DS
  input  logic [23:0] index_in,
  input  logic [11:0] stride_in,

  // descriptor fields shared by the lanes, offset in AG1 and base in AG2
  input  logic [11:0] offset,
  input  logic [43:0] base,

  // GR
  output logic [43:0] va
);

  // index x stride + offset is below 2^36, and every vector of the tree is
  // part of that sum, so no compressor carries past bit 35.
  function automatic logic [71:0] compress(input logic [35:0] a, input logic [35:0] b,
                                           input logic [35:0] c);
    logic [35:0] sum;
    logic [35:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // ==========================================================================
  // AG1: partial products and carry-save tree
  // ==========================================================================

  // Each lane keeps its own copy of the stride. A shared register would
  // drive about a hundred partial-product gates and cost the stage 150 ps.
  logic [23:0] index;
  logic [11:0] stride;
  logic [35:0] row [13];

  for (genvar j = 0; j < 12; j++) begin : g_row
    assign row[j] = {36{stride[j]}} & (36'(index) << j);
  end
  assign row[12] = 36'(offset);

  // 13 rows to 2 in five levels of 3:2 compressors
  logic [71:0] level1 [4];
  logic [71:0] level2 [3];
  logic [71:0] level3 [2];
  logic [71:0] level4;
  logic [71:0] level5;

  assign level1[0] = compress(row[0], row[1], row[2]);
  assign level1[1] = compress(row[3], row[4], row[5]);
  assign level1[2] = compress(row[6], row[7], row[8]);
  assign level1[3] = compress(row[9], row[10], row[11]);

  assign level2[0] = compress(level1[0][35:0], level1[0][71:36], level1[1][35:0]);
  assign level2[1] = compress(level1[1][71:36], level1[2][35:0], level1[2][71:36]);
  assign level2[2] = compress(level1[3][35:0], level1[3][71:36], row[12]);

  assign level3[0] = compress(level2[0][35:0], level2[0][71:36], level2[1][35:0]);
  assign level3[1] = compress(level2[1][71:36], level2[2][35:0], level2[2][71:36]);

  assign level4 = compress(level3[0][35:0], level3[0][71:36], level3[1][35:0]);
  assign level5 = compress(level4[35:0], level4[71:36], level3[1][71:36]);

  // ==========================================================================
  // AG2: base, sum and carry to the address
  // ==========================================================================

  logic [35:0] sum;
  logic [35:0] carry;
  logic [43:0] merged_sum;
  logic [43:0] merged_carry;

  // modulo 2^44, like the address
  assign merged_sum   = base ^ 44'(sum) ^ 44'(carry);
  assign merged_carry = ((base & 44'(sum)) | (base & 44'(carry)) | (44'(sum) & 44'(carry))) << 1;

  // ==========================================================================
  // Stage registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (advance) begin
      index  <= index_in;
      stride <= stride_in;
      sum    <= level5[35:0];
      carry  <= level5[71:36];
      va     <= merged_sum + merged_carry;
    end
  end

endmodule
