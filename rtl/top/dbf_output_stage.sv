// Rounding, saturation and skid buffer between the last tile and the output port.
module dbf_output_stage
  import dbf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [CASCADE_WIDTH-1:0] psum,             // psum_out of the last tile
  input  logic                     group_valid,
  input  logic                     group_first,
  input  logic                     group_last,
  input  logic                     group_final,
  output logic                     enable_next,

  output logic [LANES*32-1:0]      out_data,
  output logic                     out_valid,
  output logic                     out_first,
  output logic                     out_last,
  input  logic                     out_ready
);

  localparam int FLAG_DELAY = (LAYERS - 1) * CASCADE_LATENCY + TILE_DEPTH;
  localparam int PAD_LANE = BRANCHES - LANES * (GROUPS - 1);  // first lane past branch 31 in the last group
  localparam int SKID_DEPTH = 4;
  localparam int CAPACITY = SKID_DEPTH + 1;                   // ring and output register
  localparam int ENTRY_WIDTH = LANES * 32 + 2;

  // ENABLE
  logic enable;
  logic tile_enable;                                          // enable as sampled by the tile port registers

  // This copy of the enable is kept apart from the sequencer's copies at the other end of the die.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= enable_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_enable <= 1'b0;
    end else begin
      tile_enable <= enable;
    end
  end

  // FLAG DELAY LINE
  // The sample register takes the flags every cycle like a tile port register, and the line
  // moves with the tile datapath, so its last stage lines up with psum.
  logic [3:0] flag_sample;                                    // {final, last, first, valid}
  logic [3:0] flag_line [1:FLAG_DELAY];

  logic line_clk;

  dbf_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (tile_enable | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_sample <= '0;
    end else begin
      flag_sample <= {group_final, group_last, group_first, group_valid};
    end
  end

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= FLAG_DELAY; stage++) begin
        flag_line[stage] <= '0;
      end
    end else begin
      flag_line[1] <= flag_sample;
      for (int stage = 2; stage <= FLAG_DELAY; stage++) begin
        flag_line[stage] <= flag_line[stage-1];
      end
    end
  end

  // ROUNDING
  // Ties go away from zero: a negative value rounds up only when bits 7:0 are not all zero.
  function automatic logic [15:0] round_part(input logic [PSUM_WIDTH-1:0] value);
    logic        round_up;
    logic [21:0] rounded;
    round_up = value[8] & (!value[PSUM_WIDTH-1] | (|value[7:0]));
    rounded = 22'(signed'(value[PSUM_WIDTH-1:9])) + 22'(round_up);
    if (rounded[21:15] == '0 || rounded[21:15] == '1) begin
      return rounded[15:0];
    end
    return rounded[21] ? 16'h8000 : 16'h7fff;
  endfunction

  // The last tile leaves a result in psum_out for exactly one enabled cycle of its own. It is
  // rounded straight from the tile port, which uses the cascade output budget of the channel.
  logic                capture;
  logic                capture_final;
  logic [LANES*32-1:0] rounded_data;
  logic                rounded_valid;
  logic                rounded_first;
  logic                rounded_last;

  assign capture = tile_enable & flag_line[FLAG_DELAY][0];
  assign capture_final = flag_line[FLAG_DELAY][3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= capture;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (capture_final && lane >= PAD_LANE) begin
        rounded_data[lane*32 +: 32] <= '0;
      end else begin
        rounded_data[lane*32+16 +: 16] <= round_part(psum[lane*LANE_WIDTH+PSUM_WIDTH +: PSUM_WIDTH]);
        rounded_data[lane*32 +: 16] <= round_part(psum[lane*LANE_WIDTH +: PSUM_WIDTH]);
      end
    end
    rounded_first <= flag_line[FLAG_DELAY][1];
    rounded_last <= flag_line[FLAG_DELAY][2];
  end

  // SKID BUFFER
  logic                   output_valid;
  logic [ENTRY_WIDTH-1:0] skid [SKID_DEPTH];
  logic [1:0]             skid_write;
  logic [1:0]             skid_read;
  logic [2:0]             skid_count;
  logic                   skid_empty;
  logic                   output_free;
  logic                   skid_push;
  logic                   skid_pop;

  assign skid_empty = skid_count == 3'd0;
  assign output_free = !output_valid | out_ready;
  assign skid_push = rounded_valid & !(output_free & skid_empty);
  assign skid_pop = output_free & !skid_empty;

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] result;

    dbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_push & (skid_write == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      result <= {rounded_last, rounded_first, rounded_data};
    end

    assign skid[entry] = result;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write <= 2'd0;
      skid_read <= 2'd0;
      skid_count <= 3'd0;
    end else begin
      skid_write <= skid_write + 2'(skid_push);
      skid_read <= skid_read + 2'(skid_pop);
      skid_count <= skid_count + 3'(skid_push) - 3'(skid_pop);
    end
  end

  // OUTPUT REGISTER
  // Gate the valid register with rst_n so that no beat is offered in the cycle that reset is
  // asserted.
  assign out_valid = output_valid & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (output_free) begin
      output_valid <= !skid_empty | rounded_valid;
    end
  end

  // The refill word depends on registers only, so out_ready reaches nothing but the clock gate.
  logic [ENTRY_WIDTH-1:0] refill;

  assign refill = skid_empty ? {rounded_last, rounded_first, rounded_data} : skid[skid_read];

  logic output_clk;

  dbf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_free),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {out_last, out_first, out_data} <= refill;
  end

  // STALL
  // Count every result that can still reach the skid buffer, including one more capture if the
  // enable stays high, and drop the enable before that could overflow it.
  logic [3:0] committed;

  assign committed = 4'(skid_count) + 4'(output_valid) + 4'(rounded_valid) + 4'(capture) + 4'(enable);
  assign enable_next = committed < 4'(CAPACITY);

endmodule
