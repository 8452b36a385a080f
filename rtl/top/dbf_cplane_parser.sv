// C-plane descriptor parser with order check, extension buffer and horizon.
module dbf_cplane_parser
  import dbf_pkg::*;
  import dbf_beam_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [63:0]              cp_data,
  input  logic                     cp_valid,
  input  logic                     cp_first,
  output logic                     cp_ready,

  // queue and commit holds
  input  logic [7:0]               queue_full,
  input  logic                     commit_pending,
  input  logic [7:0]               commit_slot,

  // beam cache
  output logic                     cache_request,
  output logic                     cache_write,
  output logic [7:0]               cache_slot,
  output logic [6:0]               cache_tag,
  output logic [BEAM_WIDTH-1:0]    cache_beam,
  input  logic                     cache_done,

  // section table
  output logic                     entry_request,
  output logic [2:0]               entry_layer,
  output logic [SECTION_WIDTH-1:0] entry_section,
  input  logic                     entry_accept,

  output logic                     horizon_valid,
  output logic [3:0]               horizon_symbol,
  output logic [8:0]               horizon_prb,

  output logic                     error_event
);

  typedef enum logic [2:0] {
    PARSE_HEADER,
    PARSE_DROP,
    PARSE_CHECK,
    PARSE_DECIDE,
    PARSE_COLLECT,
    PARSE_CACHE,
    PARSE_ENTER
  } parse_state_t;

  // INPUT BUFFER STATE
  logic [63:0]  fifo_data [2];
  logic         fifo_first [2];
  logic         fifo_write_pointer;
  logic         fifo_read_pointer;
  logic [1:0]   fifo_occupancy;
  logic         fifo_push;
  logic         fifo_pop;
  logic [1:0]   fifo_occupancy_next;
  logic         head_valid;
  logic [63:0]  head_data;
  logic         head_first;

  // DESCRIPTOR
  parse_state_t state;
  logic         header_clock;
  logic [63:22] header;                   // bits 21:0 are reserved
  logic [3:0]   header_symbol;
  logic [8:0]   header_start;
  logic [8:0]   header_count;
  logic [2:0]   header_layer;
  logic [14:0]  header_beam;
  logic         header_extension;
  logic         header_end_of_symbol;
  logic [9:0]   header_limit;
  logic [8:0]   header_end;
  logic         range_bad;
  logic         order_bad;
  logic         hold;
  logic         buffer_ready;
  logic [3:0]   beat_index;
  logic         take_header;
  logic         collect_beat;
  logic [9:0]   segment_enable;
  logic [9:0]   segment_clock;

  // INPUT BUFFER
  // cp_ready comes from a register, so two entries absorb the beat that
  // arrives in the cycle after the buffer stops taking.
  // Gate the registered ready with the reset itself, so that no beat is taken in
  // the cycle where the reset is first sampled.
  assign cp_ready = buffer_ready & rst_n;
  assign fifo_push = cp_valid && cp_ready;
  assign fifo_occupancy_next = fifo_occupancy + 2'(fifo_push) - 2'(fifo_pop);
  assign head_valid = fifo_occupancy != 2'd0;
  assign head_data = fifo_data[fifo_read_pointer];
  assign head_first = fifo_first[fifo_read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= 1'b0;
      fifo_read_pointer <= 1'b0;
      fifo_occupancy <= 2'd0;
      buffer_ready <= 1'b1;
    end else begin
      if (fifo_push) begin
        fifo_write_pointer <= !fifo_write_pointer;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= !fifo_read_pointer;
      end
      fifo_occupancy <= fifo_occupancy_next;
      buffer_ready <= fifo_occupancy_next != 2'd2;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_clock;

    dbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_push && (fifo_write_pointer == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [63:0] stored_data;
    logic        stored_first;

    always_ff @(posedge entry_clock) begin
      stored_data <= cp_data;
      stored_first <= cp_first;
    end

    assign fifo_data[i] = stored_data;
    assign fifo_first[i] = stored_first;
  end

  // BEAT HANDLING
  assign take_header = head_valid && head_first && ((state == PARSE_HEADER) || (state == PARSE_DROP));
  assign collect_beat = head_valid && !head_first && (state == PARSE_COLLECT);
  assign fifo_pop = take_header
                    || (head_valid && !head_first && ((state == PARSE_HEADER) || (state == PARSE_DROP)))
                    || collect_beat;

  // HEADER FIELDS
  assign header_symbol = header[63:60];
  assign header_start = header[59:51];
  assign header_count = header[50:42];
  assign header_layer = header[41:39];
  assign header_beam = header[38:24];
  assign header_extension = header[23];
  assign header_end_of_symbol = header[22];
  assign header_limit = {1'b0, header_start} + {1'b0, header_count};

  dbf_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (take_header),
    .test_enable (scan_en),
    .gated_clk   (header_clock)
  );

  always_ff @(posedge header_clock) begin
    header <= head_data[63:22];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    header_end <= header_limit[8:0] - 9'd1;
    range_bad <= (header_count == 9'd0) || (header_limit > 10'(PRBS));
    order_bad <= horizon_valid
                 && !position_not_before(header_symbol, header_end_of_symbol ? END_OF_SYMBOL_PRB : header_start,
                                         horizon_symbol, horizon_prb);
    hold <= queue_full[header_layer] || (commit_pending && (commit_slot == header_beam[7:0]));
  end

  // PARSER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PARSE_HEADER;
      beat_index <= 4'd0;
      cache_request <= 1'b0;
      cache_write <= 1'b0;
      entry_request <= 1'b0;
      horizon_valid <= 1'b0;
      error_event <= 1'b0;
    end else begin
      error_event <= 1'b0;
      case (state)
        PARSE_HEADER, PARSE_DROP: begin
          if (take_header) begin
            state <= PARSE_CHECK;
          end else if (head_valid && (state == PARSE_HEADER)) begin
            error_event <= 1'b1;
            state <= PARSE_DROP;
          end
        end

        PARSE_CHECK: begin
          state <= PARSE_DECIDE;
        end

        PARSE_DECIDE: begin
          if (header_end_of_symbol) begin
            if (order_bad) begin
              error_event <= 1'b1;
            end else begin
              horizon_valid <= 1'b1;
            end
            state <= PARSE_HEADER;
          end else if (range_bad || order_bad) begin
            error_event <= 1'b1;
            if (header_extension) begin
              state <= PARSE_DROP;
            end else begin
              state <= PARSE_HEADER;
            end
          end else if (hold) begin
            state <= PARSE_CHECK;
          end else if (header_extension) begin
            beat_index <= 4'd0;
            state <= PARSE_COLLECT;
          end else begin
            cache_request <= 1'b1;
            cache_write <= 1'b0;
            state <= PARSE_CACHE;
          end
        end

        // A header inside the weight beats ends the descriptor and is parsed next.
        PARSE_COLLECT: begin
          if (head_valid && head_first) begin
            error_event <= 1'b1;
            state <= PARSE_HEADER;
          end else if (collect_beat) begin
            beat_index <= beat_index + 4'd1;
            if (beat_index == 4'd9) begin
              cache_request <= 1'b1;
              cache_write <= 1'b1;
              state <= PARSE_CACHE;
            end
          end
        end

        PARSE_CACHE: begin
          if (cache_done) begin
            cache_request <= 1'b0;
            entry_request <= 1'b1;
            state <= PARSE_ENTER;
          end
        end

        default: begin
          if (entry_accept) begin
            entry_request <= 1'b0;
            horizon_valid <= 1'b1;
            state <= PARSE_HEADER;
          end
        end
      endcase
    end
  end

  // HORIZON
  always_ff @(posedge clk) begin
    if ((state == PARSE_DECIDE) && header_end_of_symbol && !order_bad) begin
      horizon_symbol <= header_symbol;
      horizon_prb <= END_OF_SYMBOL_PRB;
    end else if ((state == PARSE_ENTER) && entry_accept) begin
      horizon_symbol <= header_symbol;
      horizon_prb <= header_start;
    end
  end

  // REQUESTS
  assign cache_slot = header_beam[7:0];
  assign cache_tag = header_beam[14:8];
  assign entry_layer = header_layer;
  assign entry_section = {header_symbol, header_start, header_end, header_beam};

  // EXTENSION BUFFER
  // Each 64-bit segment has its own clock gate and is written by one beat.
  for (genvar i = 0; i < 10; i++) begin : g_segment
    assign segment_enable[i] = collect_beat && (beat_index == 4'(i));

    dbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (segment_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (segment_clock[i])
    );

    logic [63:0] stored;

    always_ff @(posedge segment_clock[i]) begin
      stored <= head_data;
    end

    assign cache_beam[64*i +: 64] = stored;
  end

endmodule
