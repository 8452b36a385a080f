// Per-layer section tracking, shadow loads and the PRB grant of the weight feeder.
module dbf_weight_feeder
  import dbf_beam_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // data path
  input  logic                     prb_request,
  input  logic [3:0]               prb_symbol,
  input  logic [8:0]               prb_number,
  output logic                     prb_grant,
  output logic [7:0]               prb_swap,
  output logic [7:0]               prb_zero,
  input  logic [7:0]               swap_done,

  // C-plane horizon
  input  logic                     horizon_valid,
  input  logic [3:0]               horizon_symbol,
  input  logic [8:0]               horizon_prb,

  // section table
  input  logic [7:0]               queue_nonempty,
  output logic [7:0]               fetch_request,
  input  logic [7:0]               fetch_accept,
  input  logic                     fetch_valid,
  input  logic [2:0]               fetch_layer,
  input  logic [SECTION_WIDTH-1:0] fetch_section,

  // beam cache
  output logic                     load_request,
  output logic [2:0]               load_layer,
  output logic [7:0]               load_slot,
  output logic [6:0]               load_tag,
  input  logic                     load_accept,
  input  logic                     load_done,
  input  logic [2:0]               load_done_layer,
  input  logic                     load_miss,
  output logic                     release_request,
  output logic [7:0]               release_slot,
  input  logic                     release_accept,

  output logic                     discard_event
);

  typedef enum logic [1:0] {
    SHADOW_EMPTY,
    SHADOW_HELD,
    SHADOW_LOADING,
    SHADOW_LOADED
  } shadow_state_t;

  typedef enum logic [1:0] {
    GRANT_IDLE,
    GRANT_COMPARE,
    GRANT_DECIDE,
    GRANT_PULSE
  } grant_state_t;

  // LAYER STATE
  logic                     next_valid [8];
  logic [SECTION_WIDTH-1:0] next_section [8];
  logic                     fetch_pending [8];
  shadow_state_t            shadow_state [8];
  logic [SECTION_WIDTH-1:0] shadow_section [8];
  logic                     shadow_miss [8];
  logic                     tile_busy [8];          // swap granted, swap_done not yet seen
  logic                     active_valid [8];
  logic [3:0]               active_symbol [8];
  logic [8:0]               active_end [8];
  logic                     active_miss [8];

  // GRANT STATE
  grant_state_t             grant_state;
  logic [3:0]               request_symbol;
  logic [8:0]               request_prb;
  logic [7:0]               settled;
  logic [7:0]               held;
  logic [7:0]               shadow_ended;
  logic [7:0]               shadow_starts;
  logic [7:0]               next_seen;
  logic [7:0]               next_starts;
  logic [7:0]               active_covers;
  logic                     horizon_past;

  logic [7:0]               discard;
  logic [7:0]               swap;
  logic [7:0]               ready;
  logic [7:0]               zero;
  logic [2:0]               discard_layer;
  logic                     discard_fire;
  logic                     grant_fire;

  logic [7:0]               load_candidates;

  // SECTION FETCH
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      fetch_request[k] = !next_valid[k] && !fetch_pending[k];
    end
  end

  // SHADOW LOAD REQUEST
  // No load starts while the grant decision is applied, so a shadow chosen
  // for discard cannot begin loading in that cycle.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      load_candidates[k] = (shadow_state[k] == SHADOW_HELD) && !tile_busy[k] && (grant_state != GRANT_DECIDE);
    end
  end

  always_comb begin
    load_layer = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (load_candidates[k]) begin
        load_layer = 3'(k);
      end
    end
  end

  assign load_request = load_candidates != 8'd0;
  assign load_slot = shadow_section[load_layer][SECTION_BEAM +: 8];
  assign load_tag = shadow_section[load_layer][SECTION_BEAM + 8 +: 7];

  // COMPARE STAGE
  // The data path holds the position with its request, and the flags below
  // are only read in the cycle after a compare cycle, so neither has an enable.
  always_ff @(posedge clk) begin
    request_symbol <= prb_symbol;
    request_prb <= prb_number;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      settled[k] <= !fetch_pending[k]
                    && !(!next_valid[k] && queue_nonempty[k])
                    && !((shadow_state[k] == SHADOW_EMPTY) && next_valid[k]);
      held[k] <= shadow_state[k] != SHADOW_EMPTY;
      shadow_ended[k] <= !position_not_before(shadow_section[k][SECTION_SYMBOL +: 4], shadow_section[k][SECTION_END +: 9],
                                              request_symbol, request_prb);
      shadow_starts[k] <= position_not_before(request_symbol, request_prb,
                                              shadow_section[k][SECTION_SYMBOL +: 4], shadow_section[k][SECTION_START +: 9]);
      next_seen[k] <= next_valid[k];
      next_starts[k] <= position_not_before(request_symbol, request_prb,
                                            next_section[k][SECTION_SYMBOL +: 4], next_section[k][SECTION_START +: 9]);
      active_covers[k] <= active_valid[k] && (active_symbol[k] == request_symbol) && (active_end[k] >= request_prb);
    end
    horizon_past <= horizon_valid && position_after(horizon_symbol, horizon_prb, request_symbol, request_prb);
  end

  // DECIDE STAGE
  // A queued section is dropped when it ended before the requested PRB or
  // when the section behind it in its layer already starts at or before it.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      discard[k] = settled[k] && held[k] && (shadow_ended[k] || (next_seen[k] && next_starts[k]));
      swap[k] = settled[k] && held[k] && shadow_starts[k] && !discard[k];
      ready[k] = settled[k] && !discard[k] && (!swap[k] || (shadow_state[k] == SHADOW_LOADED));
      zero[k] = swap[k] ? shadow_miss[k] : (!active_covers[k] || active_miss[k]);
    end
  end

  always_comb begin
    discard_layer = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (discard[k]) begin
        discard_layer = 3'(k);
      end
    end
  end

  // A loaded shadow has already released its slot count. A held one needs
  // the single release register, and one still loading is dropped later.
  assign discard_fire = (grant_state == GRANT_DECIDE)
                        && (discard != 8'd0)
                        && (shadow_state[discard_layer] != SHADOW_LOADING)
                        && ((shadow_state[discard_layer] == SHADOW_LOADED) || !release_request);
  assign grant_fire = (grant_state == GRANT_DECIDE) && (discard == 8'd0) && horizon_past && (ready == 8'hff);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_state <= GRANT_IDLE;
    end else begin
      case (grant_state)
        GRANT_IDLE: begin
          if (prb_request) begin
            grant_state <= GRANT_COMPARE;
          end
        end
        GRANT_COMPARE: begin
          grant_state <= GRANT_DECIDE;
        end
        GRANT_DECIDE: begin
          if (grant_fire) begin
            grant_state <= GRANT_PULSE;
          end else begin
            grant_state <= GRANT_COMPARE;
          end
        end
        default: begin
          grant_state <= GRANT_IDLE;
        end
      endcase
    end
  end

  // GRANT OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prb_grant <= 1'b0;
      prb_swap <= 8'd0;
      prb_zero <= 8'd0;
      discard_event <= 1'b0;
      release_request <= 1'b0;
    end else begin
      prb_grant <= grant_fire;
      if (grant_fire) begin
        prb_swap <= swap;
        prb_zero <= zero;
      end
      discard_event <= discard_fire;
      if (discard_fire && (shadow_state[discard_layer] == SHADOW_HELD)) begin
        release_request <= 1'b1;
      end else if (release_accept) begin
        release_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (discard_fire && (shadow_state[discard_layer] == SHADOW_HELD)) begin
      release_slot <= shadow_section[discard_layer][SECTION_BEAM +: 8];
    end
  end

  // LAYER UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        next_valid[k] <= 1'b0;
        fetch_pending[k] <= 1'b0;
        shadow_state[k] <= SHADOW_EMPTY;
        tile_busy[k] <= 1'b0;
        active_valid[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (fetch_accept[k]) begin
          fetch_pending[k] <= 1'b1;
        end else if (fetch_valid && (fetch_layer == 3'(k))) begin
          fetch_pending[k] <= 1'b0;
        end

        if (fetch_valid && (fetch_layer == 3'(k))) begin
          next_valid[k] <= 1'b1;
        end else if ((shadow_state[k] == SHADOW_EMPTY) && next_valid[k]) begin
          next_valid[k] <= 1'b0;
        end

        if (grant_fire && swap[k]) begin
          shadow_state[k] <= SHADOW_EMPTY;
        end else if (discard_fire && (discard_layer == 3'(k))) begin
          shadow_state[k] <= SHADOW_EMPTY;
        end else if ((shadow_state[k] == SHADOW_EMPTY) && next_valid[k]) begin
          shadow_state[k] <= SHADOW_HELD;
        end else if (load_accept && (load_layer == 3'(k))) begin
          shadow_state[k] <= SHADOW_LOADING;
        end else if (load_done && (load_done_layer == 3'(k))) begin
          shadow_state[k] <= SHADOW_LOADED;
        end

        if (grant_fire && swap[k]) begin
          tile_busy[k] <= 1'b1;
        end else if (swap_done[k]) begin
          tile_busy[k] <= 1'b0;
        end

        // An active section that no longer covers a granted PRB has ended for good.
        if (grant_fire) begin
          active_valid[k] <= swap[k] || active_covers[k];
        end
      end
    end
  end

  // SECTION REGISTERS
  for (genvar k = 0; k < 8; k++) begin : g_layer
    logic                     next_clock;
    logic                     shadow_clock;
    logic                     active_clock;
    logic [SECTION_WIDTH-1:0] next_stored;
    logic [SECTION_WIDTH-1:0] shadow_stored;
    logic [3:0]               active_symbol_stored;
    logic [8:0]               active_end_stored;
    logic                     active_miss_stored;

    dbf_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (fetch_valid && (fetch_layer == 3'(k))),
      .test_enable (scan_en),
      .gated_clk   (next_clock)
    );

    dbf_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      ((shadow_state[k] == SHADOW_EMPTY) && next_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (shadow_clock)
    );

    dbf_clock_gate u_active_gate (
      .clk         (clk),
      .enable      (grant_fire && swap[k]),
      .test_enable (scan_en),
      .gated_clk   (active_clock)
    );

    always_ff @(posedge next_clock) begin
      next_stored <= fetch_section;
    end

    always_ff @(posedge shadow_clock) begin
      shadow_stored <= next_section[k];
    end

    always_ff @(posedge active_clock) begin
      active_symbol_stored <= shadow_section[k][SECTION_SYMBOL +: 4];
      active_end_stored <= shadow_section[k][SECTION_END +: 9];
      active_miss_stored <= shadow_miss[k];
    end

    assign next_section[k] = next_stored;
    assign shadow_section[k] = shadow_stored;
    assign active_symbol[k] = active_symbol_stored;
    assign active_end[k] = active_end_stored;
    assign active_miss[k] = active_miss_stored;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (load_done && (load_done_layer == 3'(k))) begin
        shadow_miss[k] <= load_miss;
      end
    end
  end

endmodule
