// Self-checking testbench of one beamformer tile against a reference computed in the bench.
module dbf_tile_tb;

  import dbf_pkg::*;

  // LIMITS
  localparam int HISTORY = 64;                    // ticks of expected psum_out kept
  localparam int RE_HISTORY = 4;
  localparam int RESET_CYCLES = 32;               // minimum rst_n length
  localparam int MARKER_TICK = 4;
  localparam int QUIET_TICKS = 16;                // no RE while the cascade latency is measured
  localparam int MAX_REPORTS = 10;
  localparam int STALL_OFFSETS = 21;              // -10 to +10 ticks around a swap
  localparam int STALL_LENGTHS = 3;
  localparam longint PSUM_LIMIT = 64'sd1 <<< (PSUM_WIDTH - 1);
  localparam longint PRODUCT_LIMIT = 64'sd1 <<< 25;   // largest part of one complex product
  localparam longint PSUM_LOW = PRODUCT_LIMIT - PSUM_LIMIT;
  localparam longint PSUM_HIGH = PSUM_LIMIT - 1 - PRODUCT_LIMIT;
  localparam longint NEAR_SUM_LIMIT = (64'sd1 <<< 28) - PRODUCT_LIMIT;

  // PORTS
  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      scan_en = 1'b0;
  logic [7:0]                scan_in = '0;
  logic [7:0]                scan_out;
  logic                      dp_en = 1'b0;
  logic [2*IQ_WIDTH-1:0]     iq_data = '0;
  logic                      iq_valid = 1'b0;
  logic                      wt_swap = 1'b0;
  logic [BEAM_WORD_WIDTH-1:0] wt_data = '0;
  logic                      wt_valid = 1'b0;
  logic [2:0]                wt_beat = '0;
  logic [CASCADE_WIDTH-1:0]  psum_in = '0;
  logic [CASCADE_WIDTH-1:0]  psum_out;

  dbf_tile dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .dp_en    (dp_en),
    .iq_data  (iq_data),
    .iq_valid (iq_valid),
    .wt_swap  (wt_swap),
    .wt_data  (wt_data),
    .wt_valid (wt_valid),
    .wt_beat  (wt_beat),
    .psum_in  (psum_in),
    .psum_out (psum_out)
  );

  // RUN SETTINGS
  string test_name = "random";
  int    seed = 1;
  real   period_ns = 0.8138;
  bit    configured = 1'b0;
  int    run_cycles = 6000;
  int    start_percent = 100;
  int    stall_percent = 0;
  int    stall_hold_percent = 50;
  int    beat_percent = 50;
  int    early_percent = 0;                       // swap presented before its shadow is complete
  int    partial_percent = 0;                     // section that rewrites only some beats
  int    junk_swap_percent = 20;
  int    swap_beat_percent = 0;                   // next beam's beat in the cycle of its swap
  int    max_load_delay = 20;
  int    min_section = 1;
  int    max_section = 6;
  bit    extreme_values = 1'b0;
  bit    scheduled_stalls = 1'b0;
  bit    random_resets = 1'b0;

  // CLOCK AND WATCHDOG
  initial begin
    wait (configured);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (configured);
    #(period_ns * (run_cycles + 100) * 2.0);
    $display("BENCH FAIL watchdog: %0d cycles did not finish", run_cycles);
    $finish;
  end

  // RANDOM VALUES
  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [2*IQ_WIDTH-1:0] random_iq(bit extreme);
    logic [2*IQ_WIDTH-1:0] value;
    value = $urandom;
    if (extreme) begin
      value[31:16] = chance(50) ? 16'h8000 : 16'h7fff;
      value[15:0] = chance(50) ? 16'h8000 : 16'h7fff;
    end else if (chance(10)) begin
      value[31:16] = chance(50) ? 16'h8000 : 16'h7fff;
    end
    return value;
  endfunction

  function automatic logic [BEAM_WIDTH-1:0] random_beam(bit extreme);
    logic [BEAM_WIDTH-1:0] beam;
    for (int word = 0; word < BEAM_WIDTH / 32; word++)
      beam[32*word +: 32] = $urandom;
    if (extreme) begin
      for (int part = 0; part < 2 * BRANCHES; part++)
        beam[WEIGHT_WIDTH*part +: WEIGHT_WIDTH] = chance(50) ? 10'h200 : 10'h1ff;
    end
    return beam;
  endfunction

  function automatic logic [PSUM_WIDTH-1:0] random_psum_part(bit extreme);
    longint value;
    if (extreme) begin
      case ($urandom % 5)
        0: value = NEAR_SUM_LIMIT;
        1: value = -NEAR_SUM_LIMIT;
        2: value = PSUM_HIGH;
        3: value = PSUM_LOW;
        default: value = 0;
      endcase
    end else begin
      value = PSUM_LOW + longint'({$urandom, $urandom} % 64'(PSUM_HIGH - PSUM_LOW + 1));
    end
    return value[PSUM_WIDTH-1:0];
  endfunction

  function automatic logic [CASCADE_WIDTH-1:0] random_psum(bit extreme);
    logic [CASCADE_WIDTH-1:0] psum;
    for (int part = 0; part < 2 * LANES; part++)
      psum[PSUM_WIDTH*part +: PSUM_WIDTH] = random_psum_part(extreme);
    return psum;
  endfunction

  // REFERENCE
  function automatic logic [LANE_WIDTH-1:0] lane_sum(logic [LANE_WIDTH-1:0] psum, logic [2*IQ_WIDTH-1:0] data,
                                                     logic [BRANCH_WEIGHT_WIDTH-1:0] weight);
    longint data_i, data_q, weight_i, weight_q, sum_i, sum_q;
    data_i = longint'($signed(data[2*IQ_WIDTH-1:IQ_WIDTH]));
    data_q = longint'($signed(data[IQ_WIDTH-1:0]));
    weight_i = longint'($signed(weight[BRANCH_WEIGHT_WIDTH-1:WEIGHT_WIDTH]));
    weight_q = longint'($signed(weight[WEIGHT_WIDTH-1:0]));
    sum_i = longint'($signed(psum[LANE_WIDTH-1:PSUM_WIDTH])) + data_i * weight_i - data_q * weight_q;
    sum_q = longint'($signed(psum[PSUM_WIDTH-1:0])) + data_i * weight_q + data_q * weight_i;
    return {sum_i[PSUM_WIDTH-1:0], sum_q[PSUM_WIDTH-1:0]};
  endfunction

  function automatic logic [CASCADE_WIDTH-1:0] add_group(logic [CASCADE_WIDTH-1:0] psum, logic [2*IQ_WIDTH-1:0] data,
                                                        logic [BEAM_WIDTH-1:0] beam, int group);
    logic [CASCADE_WIDTH-1:0] result;
    int branch;
    result = psum;
    for (int lane = 0; lane < LANES; lane++) begin
      branch = lane + LANES * group;
      if (branch < BRANCHES)
        result[LANE_WIDTH*lane +: LANE_WIDTH] = lane_sum(psum[LANE_WIDTH*lane +: LANE_WIDTH], data,
                                                         beam[BRANCH_WEIGHT_WIDTH*branch +: BRANCH_WEIGHT_WIDTH]);
    end
    return result;
  endfunction

  // MODEL STATE
  logic [BEAM_WIDTH-1:0]    shadow_model = '0;
  logic [BEAM_WIDTH-1:0]    active_model = '0;
  logic [CASCADE_WIDTH-1:0] out_model [HISTORY];
  int                       re_start [RE_HISTORY];
  logic [2*IQ_WIDTH-1:0]    re_data [RE_HISTORY];
  logic [BEAM_WIDTH-1:0]    re_beam [RE_HISTORY];
  int                       re_count = 0;
  int                       tick_count = 0;
  int                       last_start = 0;

  // Psum_out of enabled cycle `tick` holds the psum_in taken two ticks earlier plus the group then on psum_out.
  function automatic logic [CASCADE_WIDTH-1:0] expected_sum(logic [CASCADE_WIDTH-1:0] psum, int tick);
    logic [CASCADE_WIDTH-1:0] result;
    int slot;
    int group;
    result = psum;
    for (int age = 0; age < RE_HISTORY && age < re_count; age++) begin
      slot = (re_count - 1 - age) % RE_HISTORY;
      group = tick - (re_start[slot] + TILE_DEPTH - 1);
      if (group >= 0 && group < GROUPS)
        result = add_group(result, re_data[slot], re_beam[slot], group);
    end
    return result;
  endfunction

  // DRIVER STATE
  bit                      previous_rst_n = 1'b0;
  bit                      previous_enable = 1'b0;
  bit                      previous_tick = 1'b0;
  bit                      first_cycle_after_reset = 1'b0;
  bit                      quiet = 1'b1;
  int                      reset_left = RESET_CYCLES;
  int                      reset_age = 0;             // cycles since rst_n fell
  int                      reset_enable_percent = 0;  // dp_en during reset, 0 as from a top in reset
  int                      cycles_to_reset = 0;
  int                      section_left = 0;
  logic [BEAM_WORDS-1:0]   load_mask = '1;
  int                      load_delay = 0;
  bit                      early_swap = 1'b0;
  logic [BEAM_WIDTH-1:0]   next_beam = '0;
  bit                      stalling = 1'b0;
  int                      stall_left = 0;
  bit                      stall_armed = 1'b0;
  int                      stall_tick = 0;
  int                      stall_length = 0;
  int                      stall_index = 0;

  // CHECK STATE
  logic [CASCADE_WIDTH-1:0] expected = '0;
  bit                       checking = 1'b0;          // expected holds psum_out of this cycle
  logic [CASCADE_WIDTH-1:0] marker = '0;
  int                       marker_cycle = -1;
  int                       latency = -1;
  int                       errors = 0;
  int                       exact_checks = 0;
  int                       starts = 0;
  int                       swaps = 0;
  int                       stalled_cycles = 0;
  int                       resets = 0;
  int                       beats_after_swap = 0;     // next section's beat in the cycle after a swap
  int                       tight_swaps = 0;          // swap right after its last beat
  int                       beats_with_swap = 0;      // next section's beat in the cycle of the swap
  int                       beats_after_reset = 0;    // beat in the first cycle after reset
  int                       last_beat_cycle = -10;
  int                       last_swap_cycle = -10;

  // BANKS ACROSS A RESET
  bit                       swap_in_reset = 1'b0;     // swap that would change the active bank
  logic [BEAM_WORDS-1:0]    beats_in_reset = '0;
  logic [BEAM_WORDS-1:0]    loaded_after_reset = '0;
  bit                       first_start_after_reset = 1'b0;
  bit                       first_swap_after_reset = 1'b0;
  int                       kept_active_checks = 0;   // first RE after a reset runs on the old active bank
  int                       kept_shadow_checks = 0;   // first swap after a reset uses beats from before it

  function automatic string lanes_text(logic [CASCADE_WIDTH-1:0] value);
    string text;
    text = "";
    for (int lane = 0; lane < LANES; lane++)
      text = {text, $sformatf(" lane%0d (%0d, %0d)", lane,
                              $signed(value[LANE_WIDTH*lane + PSUM_WIDTH +: PSUM_WIDTH]),
                              $signed(value[LANE_WIDTH*lane +: PSUM_WIDTH]))};
    return text;
  endfunction

  task automatic report(int cycle, string what);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR cycle %0d tick %0d: %s", cycle, tick_count, what);
  endtask

  // OUTPUT CHECK
  task automatic check_output(int cycle);
    if (marker_cycle >= 0 && latency < 0 && psum_out === marker) begin
      latency = cycle - marker_cycle;
      $display("FIGURE cascade_latency %0d", latency);
    end
    if (!checking)
      return;
    if ($isunknown(psum_out)) begin
      report(cycle, $sformatf("psum_out is unknown: %h", psum_out));
      return;
    end
    exact_checks++;
    if (psum_out !== expected)
      report(cycle, $sformatf("psum_out%s, expected%s", lanes_text(psum_out), lanes_text(expected)));
  endtask

  // WEIGHT LOADS
  task automatic plan_load(bit full);
    next_beam = random_beam(extreme_values);
    load_mask = '1;
    if (!full && chance(partial_percent))
      load_mask = BEAM_WORDS'(pick(1, (1 << BEAM_WORDS) - 2));
    load_delay = chance(50) ? 0 : pick(0, max_load_delay);
    early_swap = chance(early_percent);
  endtask

  // Reset clears the three cascade registers, and no group reaches psum_out in the first
  // enabled cycles, so the first two ticks after a reset give zero as well.
  task automatic restart_after_reset();
    tick_count = 0;
    re_count = 0;
    out_model[0] = '0;
    out_model[1] = '0;
    stalling = 1'b0;
    stall_left = 0;
    stall_armed = 1'b0;

    // Both banks unknown after power-on
    if (resets == 0) begin
      section_left = 0;
      plan_load(1'b1);
      load_delay = 0;
      if (extreme_values)
        next_beam = {(2 * BRANCHES){10'h200}};
      return;
    end

    // The banks keep their contents, so the section and its load go on. A complete shadow
    // gets one segment rewritten to have a beat in the first cycle after the reset.
    if (load_mask == '0) begin
      next_beam = random_beam(extreme_values);
      load_mask = BEAM_WORDS'(1) << pick(0, BEAM_WORDS - 1);
    end
    load_delay = 0;
    loaded_after_reset = '0;
    first_start_after_reset = 1'b1;
    first_swap_after_reset = 1'b1;
  endtask

  // RESET CYCLE
  task automatic drive_reset_cycle();
    rst_n = 1'b0;
    dp_en = chance(reset_enable_percent);
    iq_valid = chance(70);
    wt_swap = chance(50);
    iq_data = $urandom;
    wt_valid = chance(50);
    wt_beat = 3'(pick(0, BEAM_WORDS - 1));
    for (int word = 0; word < BEAM_WORD_WIDTH / 32; word++)
      wt_data[32*word +: 32] = $urandom;
    psum_in = random_psum(1'b0);
    scan_in = 8'($urandom);
    previous_rst_n = 1'b0;
    previous_enable = 1'b0;
    previous_tick = 1'b0;
    checking = 1'b1;
    expected = '0;

    // Banks must ignore these
    if (resets > 0) begin
      if (dp_en && iq_valid && wt_swap && shadow_model !== active_model)
        swap_in_reset = 1'b1;
      if (wt_valid)
        beats_in_reset[wt_beat] = 1'b1;
    end

    reset_age++;
    reset_left--;
    if (reset_left == 0)
      first_cycle_after_reset = 1'b1;
  endtask

  // FUNCTIONAL CYCLE
  task automatic drive_cycle(int cycle);
    bit tick;
    bit enable;
    bit take_beat;
    int tick_index;
    int segment;
    int slot;
    int offset;

    rst_n = 1'b1;
    scan_in = 8'($urandom);
    if (first_cycle_after_reset)
      restart_after_reset();

    // Cascade input, changed only after an enabled cycle as an upstream tile's psum_out register would be
    tick = previous_enable && previous_rst_n;
    if (previous_tick || first_cycle_after_reset) begin
      if (quiet)
        psum_in = (marker_cycle < 0 && tick && tick_count == MARKER_TICK) ? marker : '0;
      else if (extreme_values && starts <= 2) begin
        for (int lane = 0; lane < LANES; lane++)
          psum_in[LANE_WIDTH*lane +: LANE_WIDTH] = {PSUM_WIDTH'(NEAR_SUM_LIMIT), PSUM_WIDTH'(NEAR_SUM_LIMIT)};
      end else
        psum_in = random_psum(extreme_values);
    end
    if (tick) begin
      tick_index = tick_count;
      if (quiet && psum_in === marker && marker_cycle < 0)
        marker_cycle = cycle;
      out_model[(tick_index + 2) % HISTORY] = expected_sum(psum_in, tick_index + 2);
      tick_count++;
      checking = 1'b1;
      expected = out_model[tick_index % HISTORY];
      if (quiet && tick_count >= QUIET_TICKS)
        quiet = 1'b0;
    end

    // RE slot, held after a cycle with dp_en low
    if (previous_enable || first_cycle_after_reset) begin
      iq_valid = 1'b0;
      wt_swap = chance(junk_swap_percent);
      iq_data = $urandom;
      if (!quiet && (re_count == 0 || tick_count >= last_start + GROUPS) && chance(start_percent)) begin
        if (section_left > 0 || load_mask == '0 || early_swap) begin
          iq_valid = 1'b1;
          wt_swap = (section_left == 0);
          iq_data = random_iq(extreme_values);
          if (extreme_values && starts == 0)
            iq_data = {16'h8000, 16'h8000};
        end
      end
    end

    // Datapath enable
    enable = 1'b1;
    if (scheduled_stalls && !quiet) begin
      if (stall_armed && stall_left == 0 && tick_count == stall_tick) begin
        stall_left = stall_length;
        stall_armed = 1'b0;
      end
      if (stall_left > 0) begin
        enable = 1'b0;
        stall_left--;
      end
    end else if (!quiet) begin
      stalling = stalling ? chance(stall_hold_percent) : chance(stall_percent);
      enable = !stalling;
    end
    if (iq_valid && wt_swap && load_mask != '0)
      enable = 1'b0;
    dp_en = enable;
    if (!enable)
      stalled_cycles++;

    // Weight beat. A swap is taken only once its load is complete, so no beat of the
    // swapped beam can share its cycle.
    take_beat = 1'b0;
    if (load_mask != '0) begin
      if (load_delay > 0)
        load_delay--;
      else if (!(enable && iq_valid && wt_swap) && (chance(beat_percent) || first_cycle_after_reset))
        take_beat = 1'b1;
    end
    wt_valid = take_beat;
    for (int word = 0; word < BEAM_WORD_WIDTH / 32; word++)
      wt_data[32*word +: 32] = $urandom;
    wt_beat = 3'($urandom);
    if (take_beat) begin
      beats_after_swap += (cycle == last_swap_cycle + 1);
      beats_after_reset += first_cycle_after_reset;
      last_beat_cycle = cycle;
      do segment = pick(0, BEAM_WORDS - 1); while (!load_mask[segment]);
      wt_beat = 3'(segment);
      wt_data = next_beam[BEAM_WORD_WIDTH*segment +: BEAM_WORD_WIDTH];
    end

    // Model of a start taken by the next enabled cycle
    if (enable && iq_valid) begin
      if (wt_swap) begin
        active_model = shadow_model;
        swaps++;
        tight_swaps += (cycle == last_beat_cycle + 1);
        last_swap_cycle = cycle;
        section_left = pick(min_section, max_section) - 1;
        plan_load(1'b0);
        if (scheduled_stalls)
          load_delay = 0;

        // The tile copies the shadow before it writes this beat, so the beat is the
        // next section's and the swapped RE must not see it.
        if (swap_beat_percent > 0 && load_delay == 0 && chance(swap_beat_percent)) begin
          take_beat = 1'b1;
          beats_with_swap++;
          last_beat_cycle = cycle;
          do segment = pick(0, BEAM_WORDS - 1); while (!load_mask[segment]);
          wt_valid = 1'b1;
          wt_beat = 3'(segment);
          wt_data = next_beam[BEAM_WORD_WIDTH*segment +: BEAM_WORD_WIDTH];
        end
      end else begin
        section_left--;
        if (scheduled_stalls && section_left == 0 && stall_index < STALL_OFFSETS * STALL_LENGTHS) begin
          offset = stall_index % STALL_OFFSETS - STALL_OFFSETS / 2;
          stall_length = 1 + stall_index / STALL_OFFSETS;
          stall_tick = tick_count + GROUPS + offset;
          stall_armed = 1'b1;
          stall_index++;
        end
      end
      if (first_start_after_reset && !wt_swap && swap_in_reset)
        kept_active_checks++;
      if (first_swap_after_reset && wt_swap && (beats_in_reset & ~loaded_after_reset) != '0)
        kept_shadow_checks++;
      first_start_after_reset = 1'b0;
      if (wt_swap)
        first_swap_after_reset = 1'b0;
      slot = re_count % RE_HISTORY;
      re_start[slot] = tick_count;
      re_data[slot] = iq_data;
      re_beam[slot] = active_model;
      re_count++;
      last_start = tick_count;
      starts++;
    end
    if (take_beat) begin
      shadow_model[BEAM_WORD_WIDTH*segment +: BEAM_WORD_WIDTH] = wt_data;
      load_mask[segment] = 1'b0;
      loaded_after_reset[segment] = 1'b1;
    end

    previous_rst_n = 1'b1;
    previous_enable = enable;
    previous_tick = tick;
    first_cycle_after_reset = 1'b0;
  endtask

  // TESTS
  task automatic configure();
    case (test_name)
      "random": begin
        partial_percent = 25;
      end
      "swap": begin
        beat_percent = 100;
        max_load_delay = 12;
        early_percent = 50;
        swap_beat_percent = 50;
        max_section = 2;
      end
      "stall": begin
        start_percent = 80;
        stall_percent = 20;
        early_percent = 30;
        partial_percent = 25;
        max_section = 4;
      end
      "swap_stall": begin
        scheduled_stalls = 1'b1;
        beat_percent = 100;
        max_load_delay = 0;
        min_section = 2;
        max_section = 2;
        run_cycles = 2400;
      end
      "empty": begin
        start_percent = 25;
        stall_percent = 5;
        max_section = 3;
        junk_swap_percent = 50;
      end
      "extreme": begin
        extreme_values = 1'b1;
        stall_percent = 10;
        max_section = 3;
      end
      "reset": begin
        random_resets = 1'b1;
        start_percent = 80;
        stall_percent = 10;
        early_percent = 30;
        max_section = 4;
        cycles_to_reset = pick(150, 450);
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  endtask

  // Exact products that bound the partial sums: (-32768 - j32768)(-512 - j512) = j2^25.
  task automatic check_reference();
    logic [LANE_WIDTH-1:0] sum;
    sum = lane_sum({PSUM_WIDTH'(0), PSUM_WIDTH'(NEAR_SUM_LIMIT)}, {16'h8000, 16'h8000}, {10'h200, 10'h200});
    if (sum !== {PSUM_WIDTH'(0), PSUM_WIDTH'(64'sd1 <<< 28)}) begin
      $display("BENCH FAIL reference product is wrong: %h", sum);
      $finish;
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    configure();
    check_reference();
    marker = random_psum(1'b0) | {LANES{1'b1, {(LANE_WIDTH-1){1'b0}}}};
    configured = 1'b1;

    for (int cycle = 0; cycle < run_cycles; cycle++) begin
      @(negedge clk);
      if (random_resets && reset_left == 0 && !quiet) begin
        cycles_to_reset--;
        if (cycles_to_reset == 0) begin
          reset_left = chance(80) ? RESET_CYCLES : pick(RESET_CYCLES, 3 * RESET_CYCLES);
          reset_enable_percent = (resets % 2) ? 70 : 0;
          cycles_to_reset = pick(150, 450);
          resets++;
          reset_age = 0;
          swap_in_reset = 1'b0;
          beats_in_reset = '0;
        end
      end
      if (reset_left > 0) begin
        // The edge that first samples rst_n low still moves the cascade, and the bench keeps no
        // expected value for it. From two cycles after rst_n falls, psum_out must be zero.
        if (reset_age != 1)
          check_output(cycle);
        drive_reset_cycle();
      end else begin
        check_output(cycle);
        drive_cycle(cycle);
      end
    end

    // SUMMARY
    if (latency < 0)
      report(run_cycles, "the psum_in marker never reached psum_out");
    if (scheduled_stalls && stall_index < STALL_OFFSETS * STALL_LENGTHS)
      report(run_cycles, $sformatf("only %0d of %0d stalls around a swap were run", stall_index,
                                   STALL_OFFSETS * STALL_LENGTHS));
    if (random_resets && (resets < 4 || beats_after_reset < resets))
      report(run_cycles, $sformatf("only %0d resets in mid-traffic, %0d with a beat right after", resets,
                                   beats_after_reset));
    if (random_resets && (kept_active_checks == 0 || kept_shadow_checks == 0))
      report(run_cycles, $sformatf("%0d REs on the active bank and %0d swaps of the shadow kept through a reset",
                                   kept_active_checks, kept_shadow_checks));
    if (test_name == "swap" && (beats_after_swap == 0 || tight_swaps == 0 || beats_with_swap < 4 * BEAM_WORDS))
      report(run_cycles, $sformatf("%0d beats right after a swap, %0d with one, %0d swaps right after their last beat",
                                   beats_after_swap, beats_with_swap, tight_swaps));
    if (exact_checks < run_cycles / 2)
      report(run_cycles, $sformatf("only %0d cycles checked exactly", exact_checks));
    $display("test=%s seed=%0d: %0d starts, %0d swaps, %0d stalled cycles, %0d resets, %0d cycles checked, %0d errors",
             test_name, seed, starts, swaps, stalled_cycles, resets, exact_checks, errors);
    $display("%0d beats right after a swap, %0d with one, %0d swaps right after their last beat, %0d beats right after reset",
             beats_after_swap, beats_with_swap, tight_swaps, beats_after_reset);
    $display("%0d REs on the active bank and %0d swaps of the shadow kept through a reset", kept_active_checks,
             kept_shadow_checks);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
