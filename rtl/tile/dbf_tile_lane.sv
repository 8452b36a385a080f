// One complex MAC lane of the tile with its own weights and its slice of the cascade.
module dbf_tile_lane
  import dbf_pkg::*;
#(
  parameter int SLOTS = GROUPS                            // branches served by this lane
) (
  input  logic                                datapath_clk,
  input  logic                                active_clk,
  input  logic                                rst_n_s0,
  input  logic                                start_s0,
  input  logic [2*IQ_WIDTH-1:0]               iq_s1,
  input  logic [SLOTS*BRANCH_WEIGHT_WIDTH-1:0] shadow_weights,
  input  logic [LANE_WIDTH-1:0]               psum_in,
  output logic [LANE_WIDTH-1:0]               psum_out
);

  // ACTIVE WEIGHTS
  logic [SLOTS*BRANCH_WEIGHT_WIDTH-1:0] active_weights;

  always_ff @(posedge active_clk) begin
    active_weights <= shadow_weights;
  end

  // S1 GROUP SELECT
  logic [SLOTS-1:0] group_select;                         // one-hot, empty between REs

  always_ff @(posedge datapath_clk) begin
    if (!rst_n_s0) begin
      group_select <= '0;
    end else if (start_s0) begin
      group_select <= SLOTS'(1);
    end else begin
      group_select <= group_select << 1;
    end
  end

  // S2 WEIGHT READ AND RECODING
  localparam int DIGITS = WEIGHT_WIDTH / 2;               // radix-4 digits per weight component

  logic [BRANCH_WEIGHT_WIDTH-1:0] weight_read;
  logic [DIGITS-1:0]              negate_i;
  logic [DIGITS-1:0]              times_one_i;
  logic [DIGITS-1:0]              times_two_i;
  logic [DIGITS-1:0]              negate_q;
  logic [DIGITS-1:0]              times_one_q;
  logic [DIGITS-1:0]              times_two_q;

  always_comb begin
    weight_read = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      weight_read = weight_read | ({BRANCH_WEIGHT_WIDTH{group_select[slot]}} & active_weights[slot*BRANCH_WEIGHT_WIDTH +: BRANCH_WEIGHT_WIDTH]);
    end
  end

  dbf_tile_booth_encoder u_encoder_i (
    .weight    (weight_read[BRANCH_WEIGHT_WIDTH-1:WEIGHT_WIDTH]),
    .negate    (negate_i),
    .times_one (times_one_i),
    .times_two (times_two_i)
  );

  dbf_tile_booth_encoder u_encoder_q (
    .weight    (weight_read[WEIGHT_WIDTH-1:0]),
    .negate    (negate_q),
    .times_one (times_one_q),
    .times_two (times_two_q)
  );

  logic [DIGITS-1:0]     negate_i_s2;
  logic [DIGITS-1:0]     times_one_i_s2;
  logic [DIGITS-1:0]     times_two_i_s2;
  logic [DIGITS-1:0]     negate_q_s2;
  logic [DIGITS-1:0]     times_one_q_s2;
  logic [DIGITS-1:0]     times_two_q_s2;
  logic [2*IQ_WIDTH-1:0] iq_s2;
  logic                  valid_s2;

  always_ff @(posedge datapath_clk) begin
    negate_i_s2 <= negate_i;
    times_one_i_s2 <= times_one_i;
    times_two_i_s2 <= times_two_i;
    negate_q_s2 <= negate_q;
    times_one_q_s2 <= times_one_q;
    times_two_q_s2 <= times_two_q;
    if (group_select[0]) begin
      iq_s2 <= iq_s1;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (!rst_n_s0) begin
      valid_s2 <= 1'b0;
    end else begin
      valid_s2 <= |group_select;
    end
  end

  // S3 PARTIAL PRODUCTS
  function automatic logic [PRODUCT_WIDTH-1:0] booth_row(logic [IQ_WIDTH-1:0] data, logic negate, logic times_one, logic times_two, int shift);
    logic [PRODUCT_WIDTH-1:0] extended;
    logic [PRODUCT_WIDTH-1:0] magnitude;
    extended = {{(PRODUCT_WIDTH-IQ_WIDTH){data[IQ_WIDTH-1]}}, data};
    magnitude = ({PRODUCT_WIDTH{times_one}} & extended) | ({PRODUCT_WIDTH{times_two}} & (extended << 1));
    return (magnitude ^ {PRODUCT_WIDTH{negate}}) << shift;
  endfunction

  localparam int CORRECTION = 2 * DIGITS;                 // row of the +1 bits

  logic [IQ_WIDTH-1:0]                   data_i;
  logic [IQ_WIDTH-1:0]                   data_q;
  logic [CORRECTION:0][PRODUCT_WIDTH-1:0] rows_i;
  logic [CORRECTION:0][PRODUCT_WIDTH-1:0] rows_q;

  assign data_i = iq_s2[2*IQ_WIDTH-1:IQ_WIDTH];
  assign data_q = iq_s2[IQ_WIDTH-1:0];

  // The I part subtracts dQ*wQ by negating every wQ digit. Each negated row needs a +1 at
  // its digit position, and the correction row holds the two +1s of a digit as a bit pair.
  always_comb begin
    rows_i[CORRECTION] = '0;
    rows_q[CORRECTION] = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      rows_i[digit] = booth_row(data_i, negate_i_s2[digit], times_one_i_s2[digit], times_two_i_s2[digit], 2 * digit);
      rows_i[DIGITS+digit] = booth_row(data_q, !negate_q_s2[digit], times_one_q_s2[digit], times_two_q_s2[digit], 2 * digit);
      rows_i[CORRECTION][2*digit] = negate_i_s2[digit] ^ !negate_q_s2[digit];
      rows_i[CORRECTION][2*digit+1] = negate_i_s2[digit] & !negate_q_s2[digit];
      rows_q[digit] = booth_row(data_i, negate_q_s2[digit], times_one_q_s2[digit], times_two_q_s2[digit], 2 * digit);
      rows_q[DIGITS+digit] = booth_row(data_q, negate_i_s2[digit], times_one_i_s2[digit], times_two_i_s2[digit], 2 * digit);
      rows_q[CORRECTION][2*digit] = negate_q_s2[digit] ^ negate_i_s2[digit];
      rows_q[CORRECTION][2*digit+1] = negate_q_s2[digit] & negate_i_s2[digit];
    end
  end

  logic [3:0][PRODUCT_WIDTH-1:0] partial_i;
  logic [3:0][PRODUCT_WIDTH-1:0] partial_q;

  dbf_tile_compressor u_compressor_i (
    .rows (rows_i),
    .sums (partial_i)
  );

  dbf_tile_compressor u_compressor_q (
    .rows (rows_q),
    .sums (partial_q)
  );

  logic [3:0][PRODUCT_WIDTH-1:0] partial_i_s3;            // carry-save, four rows
  logic [3:0][PRODUCT_WIDTH-1:0] partial_q_s3;
  logic                          valid_s3;

  always_ff @(posedge datapath_clk) begin
    partial_i_s3 <= partial_i;
    partial_q_s3 <= partial_q;
  end

  always_ff @(posedge datapath_clk) begin
    if (!rst_n_s0) begin
      valid_s3 <= 1'b0;
    end else begin
      valid_s3 <= valid_s2;
    end
  end

  // S4 PRODUCT
  function automatic logic [2*PRODUCT_WIDTH-1:0] four_to_two(logic [3:0][PRODUCT_WIDTH-1:0] rows);
    logic [PRODUCT_WIDTH-1:0] sum;
    logic [PRODUCT_WIDTH-1:0] carry;
    logic [PRODUCT_WIDTH-1:0] final_sum;
    logic [PRODUCT_WIDTH-1:0] final_carry;
    sum = rows[0] ^ rows[1] ^ rows[2];
    carry = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    final_sum = sum ^ carry ^ rows[3];
    final_carry = ((sum & carry) | (sum & rows[3]) | (carry & rows[3])) << 1;
    return {final_sum, final_carry};
  endfunction

  logic [2*PRODUCT_WIDTH-1:0] pair_i_s3;                  // sum and carry
  logic [2*PRODUCT_WIDTH-1:0] pair_q_s3;

  assign pair_i_s3 = four_to_two(partial_i_s3);
  assign pair_q_s3 = four_to_two(partial_q_s3);

  logic [PRODUCT_WIDTH-1:0] product_i_s4;
  logic [PRODUCT_WIDTH-1:0] product_q_s4;

  // Clear the products between groups rather than relying on zero weights, because iq_s2 is
  // never reset and an unknown sample would otherwise reach the cascade after reset.
  always_ff @(posedge datapath_clk) begin
    if (!rst_n_s0 || !valid_s3) begin
      product_i_s4 <= '0;
      product_q_s4 <= '0;
    end else begin
      product_i_s4 <= pair_i_s3[2*PRODUCT_WIDTH-1:PRODUCT_WIDTH] + pair_i_s3[PRODUCT_WIDTH-1:0];
      product_q_s4 <= pair_q_s3[2*PRODUCT_WIDTH-1:PRODUCT_WIDTH] + pair_q_s3[PRODUCT_WIDTH-1:0];
    end
  end

  // CASCADE
  localparam int EXTEND = PSUM_WIDTH - PRODUCT_WIDTH;

  logic [LANE_WIDTH-1:0] cascade_in;
  logic [PSUM_WIDTH-1:0] sum_i;
  logic [PSUM_WIDTH-1:0] sum_q;

  assign sum_i = cascade_in[LANE_WIDTH-1:PSUM_WIDTH] + {{EXTEND{product_i_s4[PRODUCT_WIDTH-1]}}, product_i_s4};
  assign sum_q = cascade_in[PSUM_WIDTH-1:0] + {{EXTEND{product_q_s4[PRODUCT_WIDTH-1]}}, product_q_s4};

  logic [LANE_WIDTH-1:0] cascade_sum;

  always_ff @(posedge datapath_clk) begin
    if (!rst_n_s0) begin
      cascade_in <= '0;
      cascade_sum <= '0;
      psum_out <= '0;
    end else begin
      cascade_in <= psum_in;
      cascade_sum <= {sum_i, sum_q};
      psum_out <= cascade_sum;
    end
  end

endmodule
