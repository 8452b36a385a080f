// RE slot sequencer that reads the staging buffer and drives the IQ ports of the eight tiles.
module dbf_iq_sequencer
  import dbf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     enable_next,       // datapath enable for the next cycle

  // STAGING BUFFER
  input  logic                     head_valid,
  input  logic [1:0]               head_index,
  input  logic [3:0]               head_symbol,
  input  logic [8:0]               head_number,
  input  logic                     head_section_first,
  input  logic                     head_section_last,
  input  logic                     head_missing,
  output logic                     head_take,
  output logic                     slot_release,
  output logic                     read_request,
  output logic                     read_bank,
  output logic [7:0]               read_address,
  input  logic [31:0]              read_word,

  // BEAM PATH
  output logic                     prb_request,
  output logic [3:0]               prb_symbol,
  output logic [8:0]               prb_number,
  input  logic                     prb_grant,
  input  logic [LAYERS-1:0]        prb_swap,
  input  logic [LAYERS-1:0]        prb_zero,
  output logic [LAYERS-1:0]        swap_done,

  // TILE PORTS
  output logic [LAYERS-1:0]        dp_en,
  output logic [LAYERS*32-1:0]     iq_data,
  output logic [LAYERS-1:0]        iq_valid,
  output logic [LAYERS-1:0]        wt_swap,

  // OUTPUT FLAGS, ONE STATE PER GROUP OF TILE 0
  output logic                     group_valid,
  output logic                     group_first,
  output logic                     group_last,
  output logic                     group_final
);

  localparam int L = CASCADE_LATENCY;
  localparam int LAST_RE = 11;

  // Offsets of the per-tile events before the RE start of that tile, in enabled cycles.
  localparam int LOAD_LEAD = 4;
  localparam int READ_LEAD = 3;
  localparam int ISSUE_LEAD = 1;

  function automatic int event_phase(input int tile, input int lead);
    return (tile * L + GROUPS - lead) % GROUPS;
  endfunction

  localparam int DECISION_PHASE = event_phase(0, LOAD_LEAD);
  localparam int RELEASE_PHASE = event_phase(LAYERS - 1, READ_LEAD);

  // ENABLE
  // Every register here that follows the RE slots changes only in a cycle where step is high.
  // The copies are identical by design and are kept so that synthesis does not merge them into
  // one flop that would have to reach every tile.
  logic step;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 1'b0;
    end else begin
      step <= enable_next;
    end
  end

  for (genvar k = 0; k < LAYERS; k++) begin : g_enable
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dp_en[k] <= 1'b0;
      end else begin
        dp_en[k] <= enable_next;
      end
    end
  end

  // SLOT PHASE
  logic [3:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 4'd0;
    end else if (step) begin
      phase <= (phase == 4'(GROUPS - 1)) ? 4'd0 : phase + 4'd1;
    end
  end

  // GRANT
  logic                granted;
  logic [LAYERS-1:0]   grant_swap;
  logic [LAYERS-1:0]   grant_zero;
  logic                grant_taken;

  assign grant_taken = prb_request & prb_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prb_request <= 1'b0;
      granted <= 1'b0;
    end else begin
      if (grant_taken) begin
        granted <= 1'b1;
      end else if (head_take) begin
        granted <= 1'b0;
      end
      prb_request <= prb_request ? !prb_grant : (head_valid & !granted);
    end
  end

  always_ff @(posedge clk) begin
    if (!prb_request) begin
      prb_symbol <= head_symbol;
      prb_number <= head_number;
    end
    if (grant_taken) begin
      grant_swap <= prb_swap;
      grant_zero <= prb_zero;
    end
  end

  // SLOT DECISION
  logic              decide;
  logic              active;
  logic [3:0]        current_re;
  logic [1:0]        current_index;
  logic [LAYERS-1:0] current_zero;
  logic              current_last;
  logic              continue_prb;
  logic              start_prb;

  logic              decision_valid;
  logic [1:0]        decision_index;
  logic [3:0]        decision_re;
  logic [LAYERS-1:0] decision_zero;
  logic [LAYERS-1:0] decision_swap;

  assign decide = step & (phase == 4'(DECISION_PHASE));
  assign continue_prb = active & (current_re != 4'(LAST_RE));
  assign start_prb = !continue_prb & granted;
  assign head_take = decide & start_prb;

  assign decision_valid = continue_prb | start_prb;
  assign decision_index = continue_prb ? current_index : head_index;
  assign decision_re = continue_prb ? current_re + 4'd1 : 4'd0;
  assign decision_zero = continue_prb ? current_zero : (grant_zero | {LAYERS{head_missing}});
  assign decision_swap = continue_prb ? '0 : grant_swap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (decide) begin
      active <= decision_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      current_re <= decision_re;
      current_index <= decision_index;
      current_zero <= decision_zero;
    end
    if (head_take) begin
      current_last <= head_section_last;
    end
  end

  // Section flags of the slot that tile 0 starts next.
  logic lead_first;
  logic lead_last;

  always_ff @(posedge clk) begin
    if (decide) begin
      lead_first <= start_prb & head_section_first;
      lead_last <= continue_prb & (current_re == 4'(LAST_RE - 1)) & current_last;
    end
  end

  // TILE SLOT CHAIN
  // Tile k takes the slot from tile k-1 L enabled cycles later, in step with the cascade.
  logic [LAYERS-1:0]   load_slot;
  logic [LAYERS-1:0]   tile_read;
  logic [LAYERS-1:0]   tile_bank;
  logic [7:0]          tile_address [LAYERS];
  logic [LAYERS-1:0]   slot_valid;
  logic [LAYERS-1:0]   slot_swap;
  logic [3:0]          last_tile_re;

  for (genvar k = 0; k < LAYERS; k++) begin : g_tile
    logic                source_valid;
    logic [1:0]          source_index;
    logic [3:0]          source_re;
    logic [LAYERS-1:k]   source_zero;
    logic [LAYERS-1:k]   source_swap;

    logic                valid;
    logic [3:0]          re;
    logic [LAYERS-1:k]   swap;

    if (k == 0) begin : g_source
      assign source_valid = decision_valid;
      assign source_index = decision_index;
      assign source_re = decision_re;
      assign source_zero = decision_zero;
      assign source_swap = decision_swap;
    end else begin : g_source
      assign source_valid = g_tile[k-1].valid;
      assign source_index = g_tile[k-1].g_pass.index;
      assign source_re = g_tile[k-1].re;
      assign source_zero = g_tile[k-1].g_pass.zero;
      assign source_swap = g_tile[k-1].swap[LAYERS-1:k];
    end

    assign load_slot[k] = step & (phase == 4'(event_phase(k, LOAD_LEAD)));
    assign tile_read[k] = source_valid & !source_zero[k];
    assign tile_bank[k] = source_index[0];
    assign tile_address[k] = {source_index[1], source_re, 3'(k)};
    assign slot_valid[k] = valid;
    assign slot_swap[k] = swap[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else if (load_slot[k]) begin
        valid <= source_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (load_slot[k]) begin
        re <= source_re;
        swap <= source_swap;
      end
    end

    // Bank, slot and zero mask of the later tiles, which this tile only passes on.
    if (k < LAYERS - 1) begin : g_pass
      logic [1:0]            index;
      logic [LAYERS-1:k+1]   zero;

      always_ff @(posedge clk) begin
        if (load_slot[k]) begin
          index <= source_index;
          zero <= source_zero[LAYERS-1:k+1];
        end
      end
    end
  end

  assign last_tile_re = g_tile[LAYERS-1].re;

  // STAGING READ
  // The read registers are loaded with the slot, so a read is issued in the next enabled cycle.
  logic        read_valid;
  logic        bus_pending;
  logic [31:0] iq_bus;

  assign read_request = read_valid & step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (step) begin
      read_valid <= |(load_slot & tile_read);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LAYERS; k++) begin
      if (load_slot[k]) begin
        read_bank <= tile_bank[k];
        read_address <= tile_address[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_pending <= 1'b0;
    end else if (step) begin
      bus_pending <= read_valid;
    end
  end

  // A tile whose layer is zero in this PRB gets a zero word instead of a read.
  always_ff @(posedge clk) begin
    if (step) begin
      iq_bus <= bus_pending ? read_word : '0;
    end
  end

  // TILE PORT REGISTERS
  for (genvar k = 0; k < LAYERS; k++) begin : g_port
    logic issue;

    assign issue = phase == 4'(event_phase(k, ISSUE_LEAD));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        iq_valid[k] <= 1'b0;
        wt_swap[k] <= 1'b0;
      end else if (step) begin
        iq_valid[k] <= issue & slot_valid[k];
        wt_swap[k] <= issue & slot_valid[k] & slot_swap[k];
      end
    end

    // The word is not reset, because the tile uses it only with iq_valid.
    logic        data_clk;
    logic [31:0] word;

    dbf_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (step & issue),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      word <= iq_bus;
    end

    assign iq_data[k*32 +: 32] = word;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        swap_done[k] <= 1'b0;
      end else begin
        swap_done[k] <= wt_swap[k] & dp_en[k];
      end
    end
  end

  // SLOT RELEASE
  logic release_phase;

  assign release_phase = step & (phase == 4'(RELEASE_PHASE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_release <= 1'b0;
    end else begin
      slot_release <= release_phase & slot_valid[LAYERS-1] & (last_tile_re == 4'(LAST_RE));
    end
  end

  // OUTPUT FLAGS
  logic issue_lead;
  logic slot_last;

  assign issue_lead = phase == 4'(event_phase(0, ISSUE_LEAD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_first <= 1'b0;
      group_last <= 1'b0;
      group_final <= 1'b0;
      slot_last <= 1'b0;
    end else if (step) begin
      if (issue_lead) begin
        group_valid <= slot_valid[0];
        slot_last <= lead_last;
      end
      group_first <= issue_lead & slot_valid[0] & lead_first;
      group_last <= (phase == 4'(GROUPS - 2)) & group_valid & slot_last;
      group_final <= phase == 4'(GROUPS - 2);
    end
  end

endmodule
