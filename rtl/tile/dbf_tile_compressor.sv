// Carry-save reduction of eleven partial-product rows to four.
module dbf_tile_compressor #(
  parameter int WIDTH = dbf_pkg::PRODUCT_WIDTH
) (
  input  logic [10:0][WIDTH-1:0] rows,
  output logic [3:0][WIDTH-1:0]  sums
);

  function automatic logic [WIDTH-1:0] carry(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // ELEVEN TO EIGHT
  logic [7:0][WIDTH-1:0] level1;

  for (genvar group = 0; group < 3; group++) begin : g_level1
    assign level1[2*group] = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
    assign level1[2*group+1] = carry(rows[3*group], rows[3*group+1], rows[3*group+2]);
  end

  assign level1[6] = rows[9];
  assign level1[7] = rows[10];

  // EIGHT TO SIX
  logic [5:0][WIDTH-1:0] level2;

  for (genvar group = 0; group < 2; group++) begin : g_level2
    assign level2[2*group] = level1[3*group] ^ level1[3*group+1] ^ level1[3*group+2];
    assign level2[2*group+1] = carry(level1[3*group], level1[3*group+1], level1[3*group+2]);
  end

  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  // SIX TO FOUR
  for (genvar group = 0; group < 2; group++) begin : g_level3
    assign sums[2*group] = level2[3*group] ^ level2[3*group+1] ^ level2[3*group+2];
    assign sums[2*group+1] = carry(level2[3*group], level2[3*group+1], level2[3*group+2]);
  end

endmodule
