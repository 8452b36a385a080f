// U-plane parser that frames sections and cuts each PRB payload into exponent and mantissa fields.
module dbf_uplane_feeder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] up_data,
  input  logic        up_valid,
  input  logic        up_first,
  output logic        up_ready,

  input  logic        feed_go,              // staging buffer has room for one more item
  output logic [1:0]  feed_kind,
  output logic [17:0] feed_mantissa,        // {I[8:0], Q[8:0]}
  output logic [3:0]  feed_exponent,
  output logic        feed_layer_start,
  output logic [3:0]  feed_re,
  output logic [2:0]  feed_layer,
  output logic [15:0] feed_info,            // {missing, section last, section first, PRB[8:0], symbol[3:0]}

  output logic        up_frame_error
);

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_WORD = 2'd1;
  localparam logic [1:0] KIND_INFO = 2'd2;
  localparam logic [1:0] KIND_ABORT = 2'd3;

  localparam int BEAT_WIDTH = 64;
  localparam int PRB_BEATS = 28;
  localparam int PRB_LIMIT = 273;
  localparam int WORD_BITS = 18;
  localparam int LAYER_START_BITS = 26;     // exponent byte and the first word
  localparam int APPEND_LIMIT = LAYER_START_BITS - 1;
  localparam int STASH_WIDTH = APPEND_LIMIT + BEAT_WIDTH;

  // INPUT SKID
  logic [BEAT_WIDTH:0]   skid_entry [2];    // {first, data}
  logic                  skid_write;
  logic                  skid_read;
  logic [1:0]            skid_count;
  logic                  beat_in;
  logic                  beat_pop;
  logic                  head_valid;
  logic [BEAT_WIDTH-1:0] head_data;
  logic                  head_first;
  logic [1:0]            skid_count_next;
  logic                  skid_ready;

  // Gate the ready register with rst_n so that no beat is taken in the cycle that reset is
  // asserted, and let the register reset high so that a beat is taken in the first cycle after.
  assign up_ready = skid_ready & rst_n;

  assign beat_in = up_valid & up_ready;
  assign head_valid = skid_count != 2'd0;
  assign {head_first, head_data} = skid_entry[skid_read];
  assign skid_count_next = skid_count + 2'(beat_in) - 2'(beat_pop);

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic                entry_clk;
    logic [BEAT_WIDTH:0] beat;

    dbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_in & (skid_write == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= {up_first, up_data};
    end

    assign skid_entry[entry] = beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_count <= 2'd0;
      skid_ready <= 1'b1;
    end else begin
      skid_write <= skid_write ^ beat_in;
      skid_read <= skid_read ^ beat_pop;
      skid_count <= skid_count_next;
      skid_ready <= skid_count_next != 2'd2;
    end
  end

  // HEADER CHECK
  logic [3:0]  header_symbol;
  logic [8:0]  header_start;
  logic [8:0]  header_count;
  logic [9:0]  header_end;
  logic        header_bad;

  assign header_symbol = head_data[63:60];
  assign header_start = head_data[59:51];
  assign header_count = head_data[50:42];
  assign header_end = {1'b0, header_start} + {1'b0, header_count};
  assign header_bad = (header_count == 9'd0) | (header_end > 10'(PRB_LIMIT));

  // SECTION AND PRB STATE
  typedef enum logic [1:0] {
    EXPECT_HEADER,
    DROP,
    PAYLOAD,
    FILL
  } parse_state_t;

  parse_state_t state;
  logic [3:0]   symbol;
  logic [8:0]   prb;
  logic [8:0]   prbs_left;                  // including the current PRB
  logic         prb_first;                  // current PRB opens its section
  logic         info_sent;
  logic [4:0]   beats;                      // payload beats taken for the current PRB
  logic [3:0]   re;
  logic [2:0]   layer;

  logic         prb_last;
  logic         layer_start;
  logic         prb_beats_done;
  logic         last_word;

  assign prb_last = prbs_left == 9'd1;
  assign layer_start = re == 4'd0;
  assign prb_beats_done = beats == 5'(PRB_BEATS);
  assign last_word = (layer == 3'd7) & (re == 4'd11);

  // STASH
  // Bits are kept from the top of the stash down and every bit below the valid ones is zero,
  // so a new beat is simply ORed in at the fill level.
  logic [STASH_WIDTH-1:0] stash;
  logic [6:0]             stash_bits;
  logic                   has_word_bits;
  logic                   has_layer_bits;
  logic                   can_extract;
  logic [STASH_WIDTH-1:0] placed_beat;
  logic [STASH_WIDTH-1:0] merged;
  logic [6:0]             consumed_bits;

  assign has_word_bits = stash_bits >= 7'(WORD_BITS);
  assign has_layer_bits = stash_bits >= 7'(LAYER_START_BITS);
  assign can_extract = layer_start ? has_layer_bits : has_word_bits;
  assign placed_beat = {head_data, {APPEND_LIMIT{1'b0}}} >> stash_bits[4:0];

  // CONTROL
  logic truncate;
  logic append;
  logic emit_info;
  logic emit_word;
  logic emit_abort;
  logic emit_missing;
  logic take_header;
  logic frame_error;

  always_comb begin
    truncate = 1'b0;
    append = 1'b0;
    emit_info = 1'b0;
    emit_word = 1'b0;
    emit_abort = 1'b0;
    emit_missing = 1'b0;
    take_header = 1'b0;
    frame_error = 1'b0;
    beat_pop = 1'b0;

    case (state)
      EXPECT_HEADER, DROP: begin
        if (head_valid) begin
          beat_pop = 1'b1;
          take_header = head_first & !header_bad;
          frame_error = head_first ? header_bad : (state == EXPECT_HEADER);
        end
      end

      PAYLOAD: begin
        if (head_valid & head_first & !prb_beats_done) begin
          truncate = feed_go;
          emit_abort = feed_go & info_sent;
          emit_missing = feed_go & !info_sent;
          frame_error = feed_go;
        end else begin
          append = head_valid & !head_first & !prb_beats_done & (stash_bits <= 7'(APPEND_LIMIT));
          beat_pop = append;
          emit_info = feed_go & !info_sent;
          emit_word = feed_go & info_sent & can_extract;
        end
      end

      FILL: begin
        emit_missing = feed_go;
      end

      default: begin
      end
    endcase
  end

  // STASH UPDATE
  assign merged = append ? (stash | placed_beat) : stash;

  always_comb begin
    consumed_bits = 7'd0;
    if (emit_word) begin
      consumed_bits = layer_start ? 7'(LAYER_START_BITS) : 7'(WORD_BITS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || truncate) begin
      stash <= '0;
      stash_bits <= 7'd0;
    end else begin
      if (emit_word && layer_start) begin
        stash <= merged << LAYER_START_BITS;
      end else if (emit_word) begin
        stash <= merged << WORD_BITS;
      end else begin
        stash <= merged;
      end
      stash_bits <= stash_bits + (append ? 7'(BEAT_WIDTH) : 7'd0) - consumed_bits;
    end
  end

  // FRAMING STATE
  logic prb_done;
  logic next_prb;

  assign prb_done = (emit_word & last_word) | truncate | emit_missing;
  assign next_prb = prb_done & !prb_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= EXPECT_HEADER;
    end else if (take_header) begin
      state <= PAYLOAD;
    end else if (frame_error && state != PAYLOAD) begin
      state <= DROP;
    end else if (prb_done && prb_last) begin
      state <= EXPECT_HEADER;
    end else if (truncate) begin
      state <= FILL;
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      symbol <= header_symbol;
      prb <= header_start;
      prbs_left <= header_count;
    end else if (next_prb) begin
      prb <= prb + 9'd1;
      prbs_left <= prbs_left - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prb_first <= 1'b0;
      info_sent <= 1'b0;
      beats <= 5'd0;
      re <= 4'd0;
      layer <= 3'd0;
    end else if (take_header || prb_done) begin
      prb_first <= take_header;
      info_sent <= 1'b0;
      beats <= 5'd0;
      re <= 4'd0;
      layer <= 3'd0;
    end else begin
      if (emit_info) begin
        info_sent <= 1'b1;
      end
      if (append) begin
        beats <= beats + 5'd1;
      end
      if (emit_word) begin
        re <= (re == 4'd11) ? 4'd0 : re + 4'd1;
        layer <= layer + 3'(re == 4'd11);
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_kind <= KIND_NONE;
      up_frame_error <= 1'b0;
    end else begin
      if (emit_word) begin
        feed_kind <= KIND_WORD;
      end else if (emit_info || emit_missing) begin
        feed_kind <= KIND_INFO;
      end else if (emit_abort) begin
        feed_kind <= KIND_ABORT;
      end else begin
        feed_kind <= KIND_NONE;
      end
      up_frame_error <= frame_error;
    end
  end

  always_ff @(posedge clk) begin
    feed_mantissa <= layer_start ? stash[STASH_WIDTH-9 -: WORD_BITS] : stash[STASH_WIDTH-1 -: WORD_BITS];
    feed_exponent <= stash[STASH_WIDTH-5 -: 4];
    feed_layer_start <= layer_start;
    feed_re <= re;
    feed_layer <= layer;
    feed_info <= {emit_missing, prb_last, prb_first, prb, symbol};
  end

endmodule
