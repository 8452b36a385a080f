// Beamformer tile that adds one layer's weighted sample to the partial sums of every branch.
module dbf_tile #(
  parameter int LANES = dbf_pkg::LANES
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic [7:0]                                scan_in,
  output logic [7:0]                                scan_out,
  input  logic                                      dp_en,
  input  logic [2*dbf_pkg::IQ_WIDTH-1:0]            iq_data,
  input  logic                                      iq_valid,
  input  logic                                      wt_swap,
  input  logic [dbf_pkg::BEAM_WORD_WIDTH-1:0]       wt_data,
  input  logic                                      wt_valid,
  input  logic [2:0]                                wt_beat,
  input  logic [LANES*dbf_pkg::LANE_WIDTH-1:0]      psum_in,
  output logic [LANES*dbf_pkg::LANE_WIDTH-1:0]      psum_out
);

  localparam int WEIGHT_BITS = dbf_pkg::BRANCH_WEIGHT_WIDTH;
  localparam int WORD_BITS = dbf_pkg::BEAM_WORD_WIDTH;
  localparam int LANE_BITS = dbf_pkg::LANE_WIDTH;

  // Chains are stitched by the scan insertion step.
  assign scan_out = '0;

  // PORT REGISTERS
  logic                            rst_n_s0;
  logic                            iq_valid_s0;
  logic [2*dbf_pkg::IQ_WIDTH-1:0]  iq_data_s0;
  logic [WORD_BITS-1:0]            wt_data_s0;
  logic                            datapath_enable;       // dp_en, forced during reset
  logic                            active_enable;         // accepted RE start with wt_swap
  logic [dbf_pkg::BEAM_WORDS-1:0]  shadow_enable;         // one bit per weight beat

  always_ff @(posedge clk) begin
    rst_n_s0 <= rst_n;
    iq_valid_s0 <= iq_valid;
    iq_data_s0 <= iq_data;
    wt_data_s0 <= wt_data;
    datapath_enable <= dp_en | !rst_n;
    active_enable <= rst_n & dp_en & iq_valid & wt_swap;
  end

  for (genvar word = 0; word < dbf_pkg::BEAM_WORDS; word++) begin : g_beat
    always_ff @(posedge clk) begin
      shadow_enable[word] <= rst_n & wt_valid & (wt_beat == 3'(word));
    end
  end

  // CLOCK GATES
  logic datapath_clk;
  logic active_clk;

  dbf_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  dbf_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_enable),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  // SHADOW WEIGHTS
  logic [dbf_pkg::BEAM_WIDTH-1:0] shadow;

  for (genvar word = 0; word < dbf_pkg::BEAM_WORDS; word++) begin : g_shadow
    logic                 shadow_clk;
    logic [WORD_BITS-1:0] segment;

    dbf_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (shadow_enable[word]),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      segment <= wt_data_s0;
    end

    assign shadow[word*WORD_BITS +: WORD_BITS] = segment;
  end

  // S1 SAMPLE
  logic [2*dbf_pkg::IQ_WIDTH-1:0] iq_s1;

  always_ff @(posedge datapath_clk) begin
    iq_s1 <= iq_data_s0;
  end

  // LANES
  // The datapath clock stops while dp_en is low, so iq_valid_s0 alone marks an accepted start.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int SLOTS = (dbf_pkg::BRANCHES - lane + LANES - 1) / LANES;

    logic [SLOTS*WEIGHT_BITS-1:0] lane_shadow;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign lane_shadow[slot*WEIGHT_BITS +: WEIGHT_BITS] = shadow[(lane + LANES*slot)*WEIGHT_BITS +: WEIGHT_BITS];
    end

    dbf_tile_lane #(
      .SLOTS (SLOTS)
    ) u_lane (
      .datapath_clk   (datapath_clk),
      .active_clk     (active_clk),
      .rst_n_s0       (rst_n_s0),
      .start_s0       (iq_valid_s0),
      .iq_s1          (iq_s1),
      .shadow_weights (lane_shadow),
      .psum_in        (psum_in[lane*LANE_BITS +: LANE_BITS]),
      .psum_out       (psum_out[lane*LANE_BITS +: LANE_BITS])
    );
  end

endmodule
