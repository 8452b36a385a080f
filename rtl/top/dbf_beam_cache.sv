// Beam cache of 256 slots with its tag, slot counts and weight loads onto the shared bus.
module dbf_beam_cache
  import dbf_pkg::*;
  import dbf_beam_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // C-plane: count increment, or extension write that leaves the count at 1
  input  logic                  cplane_request,
  input  logic                  cplane_write,
  input  logic [7:0]            cplane_slot,
  input  logic [6:0]            cplane_tag,
  input  logic [BEAM_WIDTH-1:0] cplane_beam,
  output logic                  cplane_done,

  // AHB commit
  input  logic                  commit_request,
  input  logic [7:0]            commit_slot,
  input  logic [6:0]            commit_tag,
  input  logic [BEAM_WIDTH-1:0] commit_beam,
  output logic                  commit_done,

  // weight feeder
  input  logic                  load_request,
  input  logic [2:0]            load_layer,
  input  logic [7:0]            load_slot,
  input  logic [6:0]            load_tag,
  output logic                  load_accept,
  output logic                  load_done,
  output logic [2:0]            load_done_layer,
  output logic                  load_miss,

  input  logic                  release_request,
  input  logic [7:0]            release_slot,
  output logic                  release_accept,

  // shared weight bus
  output logic [127:0]          wt_data,
  output logic [2:0]            wt_beat,
  output logic [7:0]            wt_valid,

  output logic                  miss_event
);

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_CHECK
  } engine_state_t;

  typedef enum logic [2:0] {
    OP_INCREMENT,
    OP_RELEASE,
    OP_LOAD,
    OP_WRITE_CPLANE,
    OP_WRITE_COMMIT
  } operation_t;

  engine_state_t state;
  operation_t    operation;
  logic [7:0]    operation_slot;
  logic [6:0]    operation_tag;

  logic          cplane_blocked;
  logic          commit_blocked;
  logic          cplane_eligible;
  logic          commit_eligible;
  logic          take_release;
  logic          take_load;
  logic          take_cplane;
  logic          take_commit;

  logic          sweep_active;
  logic [7:0]    sweep_slot;

  logic          tag_enable;
  logic          tag_write;
  logic [7:0]    tag_address;
  logic [31:0]   tag_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]   tag_read_data;         // bits 31:17 stay zero
  /* verilator lint_on UNUSEDSIGNAL */

  logic [16:0]   tag_word;
  logic          slot_valid;
  logic [6:0]    slot_tag;
  logic [COUNT_WIDTH-1:0] slot_count;
  logic          tag_hit;
  logic          new_valid;
  logic [6:0]    new_tag;
  logic [COUNT_WIDTH-1:0] new_count;
  logic          count_zero;
  logic          tag_update;
  logic          weight_write;

  logic [BEAM_WORDS-1:0] weight_enable;
  logic          weight_write_flag;
  logic [7:0]    weight_address;
  logic [127:0]  weight_read_data [BEAM_WORDS];
  logic [BEAM_WIDTH-1:0] write_beam;
  logic          write_from_commit;

  logic          sequence_active;
  logic [2:0]    sequence_word;
  logic [2:0]    sequence_layer;
  logic [7:0]    sequence_slot;
  logic          read_issued;
  logic [2:0]    read_issued_word;
  logic [2:0]    read_issued_layer;
  logic          read_sampled;
  logic [2:0]    read_sampled_word;
  logic [2:0]    read_sampled_layer;
  logic          miss;
  logic          beat_clock;
  logic [127:0]  beat_data;

  // ARBITRATION
  // Releases and loads go ahead of writes, and the C-plane ahead of a commit.
  // A write that found its slot in use is retried only after a load or a
  // release of that slot has lowered the count.
  assign cplane_eligible = cplane_request && !cplane_done && !(cplane_write && cplane_blocked);
  assign commit_eligible = commit_request && !commit_done && !commit_blocked;

  always_comb begin
    take_release = 1'b0;
    take_load = 1'b0;
    take_cplane = 1'b0;
    take_commit = 1'b0;
    if ((state == ENGINE_IDLE) && !sweep_active) begin
      if (release_request) begin
        take_release = 1'b1;
      end else if (load_request && !sequence_active) begin
        take_load = 1'b1;
      end else if (cplane_eligible && !(cplane_write && sequence_active)) begin
        take_cplane = 1'b1;
      end else if (commit_eligible && !sequence_active) begin
        take_commit = 1'b1;
      end
    end
  end

  assign release_accept = take_release;
  assign load_accept = take_load;

  // ENGINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ENGINE_IDLE;
    end else begin
      case (state)
        ENGINE_IDLE: begin
          if (take_release || take_load || take_cplane || take_commit) begin
            state <= ENGINE_READ;
          end
        end
        ENGINE_READ: begin
          state <= ENGINE_CHECK;
        end
        default: begin
          state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_release) begin
      operation <= OP_RELEASE;
      operation_slot <= release_slot;
    end else if (take_load) begin
      operation <= OP_LOAD;
      operation_slot <= load_slot;
      operation_tag <= load_tag;
    end else if (take_cplane) begin
      if (cplane_write) begin
        operation <= OP_WRITE_CPLANE;
      end else begin
        operation <= OP_INCREMENT;
      end
      operation_slot <= cplane_slot;
      operation_tag <= cplane_tag;
    end else if (take_commit) begin
      operation <= OP_WRITE_COMMIT;
      operation_slot <= commit_slot;
      operation_tag <= commit_tag;
    end
  end

  // TAG CLEAR AFTER RESET
  // The 256 tag words are written with zero in the first 256 cycles after
  // core reset, and the engine takes no operation until the sweep is done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_slot <= 8'd0;
    end else if (sweep_active) begin
      sweep_active <= sweep_slot != 8'hff;
      sweep_slot <= sweep_slot + 8'd1;
    end
  end

  // TAG CHECK AND UPDATE
  assign tag_word = tag_read_data[16:0];
  assign slot_valid = tag_word[TAG_VALID];
  assign slot_tag = tag_word[TAG_ID +: 7];
  assign slot_count = tag_word[TAG_COUNT +: COUNT_WIDTH];
  assign tag_hit = slot_valid && (slot_tag == operation_tag);
  assign count_zero = slot_count == '0;
  assign weight_write = (state == ENGINE_CHECK)
                        && ((operation == OP_WRITE_CPLANE) || (operation == OP_WRITE_COMMIT))
                        && count_zero;
  assign tag_update = (state == ENGINE_CHECK)
                      && (count_zero || ((operation != OP_WRITE_CPLANE) && (operation != OP_WRITE_COMMIT)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_enable <= 1'b0;
      tag_write <= 1'b0;
    end else begin
      tag_enable <= sweep_active || take_release || take_load || take_cplane || take_commit || tag_update;
      tag_write <= sweep_active || tag_update;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      tag_address <= sweep_slot;
    end else if (state == ENGINE_IDLE) begin
      tag_address <= take_release ? release_slot
                   : take_load ? load_slot
                   : take_cplane ? cplane_slot
                   : commit_slot;
    end
  end

  always_comb begin
    new_valid = slot_valid;
    new_tag = slot_tag;
    case (operation)
      OP_INCREMENT: begin
        new_count = slot_count + 1'b1;
      end
      OP_RELEASE, OP_LOAD: begin
        new_count = slot_count - 1'b1;
      end
      default: begin
        new_valid = 1'b1;
        new_tag = operation_tag;
        new_count = (operation == OP_WRITE_CPLANE) ? 9'd1 : 9'd0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      tag_write_data <= 32'd0;
    end else begin
      tag_write_data <= {15'd0, new_count, new_tag, new_valid};
    end
  end

  dbf_sram_256x32 u_tag (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data)
  );

  // WRITE RESULTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cplane_done <= 1'b0;
      commit_done <= 1'b0;
      cplane_blocked <= 1'b0;
      commit_blocked <= 1'b0;
    end else begin
      cplane_done <= (state == ENGINE_CHECK)
                     && ((operation == OP_INCREMENT) || ((operation == OP_WRITE_CPLANE) && count_zero));
      commit_done <= (state == ENGINE_CHECK) && (operation == OP_WRITE_COMMIT) && count_zero;
      if ((state == ENGINE_CHECK) && (operation == OP_WRITE_CPLANE)) begin
        cplane_blocked <= !count_zero;
      end else if ((state == ENGINE_CHECK) && ((operation == OP_RELEASE) || (operation == OP_LOAD))
                   && (operation_slot == cplane_slot)) begin
        cplane_blocked <= 1'b0;
      end
      if ((state == ENGINE_CHECK) && (operation == OP_WRITE_COMMIT)) begin
        commit_blocked <= !count_zero;
      end else if ((state == ENGINE_CHECK) && ((operation == OP_RELEASE) || (operation == OP_LOAD))
                   && (operation_slot == commit_slot)) begin
        commit_blocked <= 1'b0;
      end
    end
  end

  // LOAD READ SEQUENCE
  // A load reads macro m in the m-th cycle after its tag read. A missed beam
  // is sent as the slot holds it, because prb_zero keeps its layer out of
  // every sum for that section.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      sequence_word <= 3'd0;
    end else if (take_load) begin
      sequence_active <= 1'b1;
      sequence_word <= 3'd0;
    end else if (sequence_active) begin
      sequence_active <= sequence_word != 3'(BEAM_WORDS - 1);
      sequence_word <= sequence_word + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_load) begin
      sequence_layer <= load_layer;
      sequence_slot <= load_slot;
    end
  end

  // WEIGHT MACRO PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_enable <= '0;
      weight_write_flag <= 1'b0;
    end else begin
      for (int m = 0; m < BEAM_WORDS; m++) begin
        weight_enable[m] <= weight_write || (sequence_active && (sequence_word == 3'(m)));
      end
      weight_write_flag <= weight_write;
    end
  end

  always_ff @(posedge clk) begin
    if (weight_write) begin
      weight_address <= operation_slot;
    end else if (sequence_active) begin
      weight_address <= sequence_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ENGINE_READ) begin
      write_from_commit <= operation == OP_WRITE_COMMIT;
    end
  end

  // The source buffers are static during a write, so the macros take their
  // write data straight from them through this one mux level.
  assign write_beam = write_from_commit ? commit_beam : cplane_beam;

  for (genvar m = 0; m < BEAM_WORDS; m++) begin : g_weight
    dbf_sram_256x128 u_weight (
      .clk        (clk),
      .enable     (weight_enable[m]),
      .write      (weight_write_flag),
      .address    (weight_address),
      .write_data (write_beam[BEAM_WORD_WIDTH*m +: BEAM_WORD_WIDTH]),
      .read_data  (weight_read_data[m])
    );
  end

  // BEAT OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_sampled <= 1'b0;
    end else begin
      read_issued <= sequence_active;
      read_sampled <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    read_issued_word <= sequence_word;
    read_issued_layer <= sequence_layer;
    read_sampled_word <= read_issued_word;
    read_sampled_layer <= read_issued_layer;
  end

  always_ff @(posedge clk) begin
    if ((state == ENGINE_CHECK) && (operation == OP_LOAD)) begin
      miss <= !tag_hit;
    end
  end

  always_comb begin
    case (read_sampled_word)
      3'd0: beat_data = weight_read_data[0];
      3'd1: beat_data = weight_read_data[1];
      3'd2: beat_data = weight_read_data[2];
      3'd3: beat_data = weight_read_data[3];
      default: beat_data = weight_read_data[4];
    endcase
  end

  dbf_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (read_sampled),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    wt_data <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_valid <= 8'd0;
      wt_beat <= 3'd0;
      load_done <= 1'b0;
      load_done_layer <= 3'd0;
      load_miss <= 1'b0;
      miss_event <= 1'b0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        wt_valid[k] <= read_sampled && (read_sampled_layer == 3'(k));
      end
      wt_beat <= read_sampled_word;
      load_done <= read_sampled && (read_sampled_word == 3'(BEAM_WORDS - 1));
      load_done_layer <= read_sampled_layer;
      load_miss <= miss;
      miss_event <= (state == ENGINE_CHECK) && (operation == OP_LOAD) && !tag_hit;
    end
  end

endmodule
