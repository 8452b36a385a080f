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

  localparam int MULTIPLY_WIDTH = IQ_WIDTH + WEIGHT_WIDTH;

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

  // S2 WEIGHT READ
  logic [BRANCH_WEIGHT_WIDTH-1:0] weight_read;
  logic [BRANCH_WEIGHT_WIDTH-1:0] weight_s2;
  logic [2*IQ_WIDTH-1:0]          iq_s2;
  logic                           valid_s2;

  always_comb begin
    weight_read = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      weight_read = weight_read | ({BRANCH_WEIGHT_WIDTH{group_select[slot]}} & active_weights[slot*BRANCH_WEIGHT_WIDTH +: BRANCH_WEIGHT_WIDTH]);
    end
  end

  always_ff @(posedge datapath_clk) begin
    weight_s2 <= weight_read;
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

  // S3 PRODUCTS
  logic signed [IQ_WIDTH-1:0]       data_i;
  logic signed [IQ_WIDTH-1:0]       data_q;
  logic signed [WEIGHT_WIDTH-1:0]   weight_i;
  logic signed [WEIGHT_WIDTH-1:0]   weight_q;
  logic signed [MULTIPLY_WIDTH-1:0] product_ii_s3;
  logic signed [MULTIPLY_WIDTH-1:0] product_qq_s3;
  logic signed [MULTIPLY_WIDTH-1:0] product_iq_s3;
  logic signed [MULTIPLY_WIDTH-1:0] product_qi_s3;
  logic                             valid_s3;

  assign data_i = iq_s2[2*IQ_WIDTH-1:IQ_WIDTH];
  assign data_q = iq_s2[IQ_WIDTH-1:0];
  assign weight_i = weight_s2[BRANCH_WEIGHT_WIDTH-1:WEIGHT_WIDTH];
  assign weight_q = weight_s2[WEIGHT_WIDTH-1:0];

  always_ff @(posedge datapath_clk) begin
    product_ii_s3 <= data_i * weight_i;
    product_qq_s3 <= data_q * weight_q;
    product_iq_s3 <= data_i * weight_q;
    product_qi_s3 <= data_q * weight_i;
  end

  always_ff @(posedge datapath_clk) begin
    if (!rst_n_s0) begin
      valid_s3 <= 1'b0;
    end else begin
      valid_s3 <= valid_s2;
    end
  end

  // S4 COMPLEX COMBINE
  logic [PRODUCT_WIDTH-1:0] product_i_s4;
  logic [PRODUCT_WIDTH-1:0] product_q_s4;

  // Clear the products between groups rather than relying on zero weights, because iq_s2 is
  // never reset and an unknown sample would otherwise reach the cascade after reset.
  always_ff @(posedge datapath_clk) begin
    if (!rst_n_s0 || !valid_s3) begin
      product_i_s4 <= '0;
      product_q_s4 <= '0;
    end else begin
      product_i_s4 <= {product_ii_s3[MULTIPLY_WIDTH-1], product_ii_s3} - {product_qq_s3[MULTIPLY_WIDTH-1], product_qq_s3};
      product_q_s4 <= {product_iq_s3[MULTIPLY_WIDTH-1], product_iq_s3} + {product_qi_s3[MULTIPLY_WIDTH-1], product_qi_s3};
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
