// Radix-4 Booth recoding of one signed weight component.
module dbf_tile_booth_encoder
  import dbf_pkg::*;
(
  input  logic [WEIGHT_WIDTH-1:0]   weight,
  output logic [WEIGHT_WIDTH/2-1:0] negate,
  output logic [WEIGHT_WIDTH/2-1:0] times_one,
  output logic [WEIGHT_WIDTH/2-1:0] times_two
);

  logic [WEIGHT_WIDTH:0] extended;

  assign extended = {weight, 1'b0};

  for (genvar digit = 0; digit < WEIGHT_WIDTH / 2; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = extended[2*digit+2];
    assign middle = extended[2*digit+1];
    assign low = extended[2*digit];

    assign negate[digit] = high;
    assign times_one[digit] = middle ^ low;
    assign times_two[digit] = (high & !middle & !low) | (!high & middle & low);
  end

endmodule
