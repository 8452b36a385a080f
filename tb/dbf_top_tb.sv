// Self-checking testbench of dbf_top, driven by the model's vectors in tests/cases.
`timescale 1ns / 1ps

module dbf_top_tb;

  localparam int LANES = dbf_pkg::LANES;
  localparam int OUT_WIDTH = LANES * 32;

  // VECTOR FORMAT, shared with tests/cases/generate.py
  localparam logic [7:0] OP_BEAT = 8'h00;
  localparam logic [7:0] OP_IDLE = 8'h01;
  localparam logic [7:0] OP_WAIT_OUT = 8'h02;
  localparam logic [7:0] OP_WAIT_UP = 8'h03;
  localparam logic [7:0] OP_WAIT_CP = 8'h04;
  localparam logic [7:0] OP_GAPS = 8'h06;
  localparam logic [7:0] OP_DEADLINE = 8'h07;
  localparam logic [7:0] OP_AHB_WRITE = 8'h10;
  localparam logic [7:0] OP_AHB_READ = 8'h11;
  localparam logic [7:0] OP_POLL_COMMIT = 8'h12;
  localparam logic [7:0] OP_ARM_RESET = 8'h21;
  localparam logic [7:0] OP_RESET = 8'h22;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_ANY = 2;
  localparam int ABANDONED = 3;

  localparam int RESET_CORE = 1;
  localparam int RESET_FABRIC = 2;

  localparam logic [3:0] OUT_BEAT = 4'h1;
  localparam logic [3:0] OUT_RESET = 4'h2;
  localparam logic [3:0] OUT_END = 4'hF;

  localparam int UP_DEPTH = 32768;
  localparam int CP_DEPTH = 8192;
  localparam int OUT_DEPTH = 131072;

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CORE_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h030;
  localparam logic [11:0] ADDRESS_BEAM0 = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4442_4601;

  localparam int MINIMUM_CORE_RESET = 32;    // clk cycles
  localparam int MINIMUM_FABRIC_RESET = 8;   // hclk cycles
  localparam int FABRIC_SEES_CORE_RESET = 4; // hclk cycles
  localparam int PROGRESS_LIMIT = 40000;     // clk cycles without any transfer

  // DUT PORTS
  logic                 clk = 1'b0;
  logic                 hclk = 1'b0;
  logic                 rst_n = 1'b1;
  logic                 hresetn = 1'b1;
  logic [63:0]          up_data = '0;
  logic                 up_first = 1'b0;
  logic                 up_valid = 1'b0;
  logic                 up_ready;
  logic [63:0]          cp_data = '0;
  logic                 cp_first = 1'b0;
  logic                 cp_valid = 1'b0;
  logic                 cp_ready;
  logic [OUT_WIDTH-1:0] out_data;
  logic                 out_valid;
  logic                 out_first;
  logic                 out_last;
  logic                 out_ready = 1'b1;
  logic                 ahb_sel = 1'b0;
  logic [11:0]          ahb_addr = '0;
  logic [1:0]           ahb_trans = 2'b00;
  logic                 ahb_write = 1'b0;
  logic [2:0]           ahb_size = 3'd2;
  logic [2:0]           ahb_burst = 3'd0;
  logic [3:0]           ahb_prot = 4'd3;
  logic [31:0]          ahb_wdata = '0;
  logic                 ahb_readyout;
  logic                 ahb_resp;
  logic [31:0]          ahb_rdata;

  dbf_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (),
    .up_data      (up_data),
    .up_first     (up_first),
    .up_valid     (up_valid),
    .up_ready     (up_ready),
    .cp_data      (cp_data),
    .cp_first     (cp_first),
    .cp_valid     (cp_valid),
    .cp_ready     (cp_ready),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_last     (out_last),
    .out_ready    (out_ready),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (ahb_burst),
    .ahb_prot     (ahb_prot),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_readyout),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata)
  );

  // CLOCKS
  real clk_period_ns;
  real hclk_period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.8138;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // hclk starts at an odd offset and never lines up with clk.
  initial begin
    if (!$value$plusargs("hclk_period_ns=%f", hclk_period_ns)) hclk_period_ns = 2.5;
    #(0.3131);
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // BENCH STATE
  string       test_name;
  int          error_count = 0;
  int          print_limit = 40;
  int          check_count = 0;
  longint      cycle = 0;
  longint      last_progress = 0;
  int unsigned random_state = 32'h1234_5678;

  logic [79:0]  up_commands [UP_DEPTH];
  logic [79:0]  cp_commands [CP_DEPTH];
  logic [103:0] out_expected [OUT_DEPTH];

  int  epoch = 0;
  int  up_sent;
  int  cp_completed;
  int  out_index;
  bit  up_finished;
  bit  cp_finished;
  bit  out_finished;
  bit  checker_active = 1'b0;
  bit  port_checks = 1'b0;

  longint measure_starts [$];
  longint symbol_cycles = 0;

  bit  ahb_lock = 1'b0;
  bit  core_reset_busy = 1'b0;
  bit  fabric_reset_busy = 1'b0;
  int  core_reset_count = 0;
  int  fabric_reset_count = 0;
  bit  up_reset_request = 1'b0;
  bit  cp_reset_request = 1'b0;
  logic [79:0] reset_command;
  int  armed_kind = 0;
  int  armed_offset;
  int  armed_length;
  int  wait_states;

  always @(posedge clk) cycle <= cycle + 1;

  // Output mismatches are printed up to print_limit; every other error is printed.
  int output_errors = 0;

  task automatic fail(string message);
    error_count++;
    $display("error: [%0d] %s", cycle, message);
  endtask

  task automatic fail_output(string message);
    error_count++;
    output_errors++;
    if (output_errors <= print_limit) $display("error: [%0d] %s", cycle, message);
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // PORT RULES
  bit    rst_n_previous = 1'b1;
  bit    out_waiting = 1'b0;
  logic [OUT_WIDTH+1:0] out_waiting_beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (port_checks && (up_ready || cp_ready || out_valid))
        fail($sformatf("a port is ready or valid while rst_n is low (up_ready %b, cp_ready %b, out_valid %b)",
                       up_ready, cp_ready, out_valid));
    end else begin
      if (port_checks && $isunknown({up_ready, cp_ready, out_valid, out_first, out_last}))
        fail("unknown value on a control output");
      if (port_checks && !rst_n_previous) begin
        if (up_valid && !up_ready) fail("up_ready low in the first cycle after rst_n rises");
        if (cp_valid && !cp_ready) fail("cp_ready low in the first cycle after rst_n rises");
        check_count++;
      end
      if (port_checks && rst_n_previous && out_waiting) begin
        if (!out_valid) fail("out_valid fell while a beat waited");
        else if ({out_first, out_last, out_data} != out_waiting_beat) fail("output beat changed while it waited");
      end
    end
    out_waiting <= rst_n && out_valid && !out_ready;
    out_waiting_beat <= {out_first, out_last, out_data};
    rst_n_previous <= rst_n;
  end

  // A synchronous reset acts at the first edge that samples it, so the check starts one edge later.
  bit hresetn_previous = 1'b1;

  always @(posedge hclk) begin
    hresetn_previous <= hresetn;
    if (!hresetn && !hresetn_previous && port_checks && !(ahb_readyout && !ahb_resp))
      fail("ahb_readyout low or ERROR while hresetn is low");
    if (hresetn && port_checks && $isunknown({ahb_readyout, ahb_resp}))
      fail("unknown value on ahb_readyout or ahb_resp");
  end

  // OUTPUT CHECKER
  int marker;
  logic [103:0] expected;
  longint span;

  always @(posedge clk) begin
    if (checker_active && !rst_n && rst_n_previous) begin
      marker = out_index;
      while (marker < OUT_DEPTH && out_expected[marker][103:100] != OUT_RESET
             && out_expected[marker][103:100] != OUT_END)
        marker++;
      if (marker < OUT_DEPTH && out_expected[marker][103:100] == OUT_RESET) begin
        out_index = marker + 1;
        measure_starts.delete();
      end else if (out_expected[out_index][103:100] != OUT_END) begin
        fail("core reset where the vectors expect none");
      end
    end
    if (checker_active && rst_n && out_valid && out_ready) begin
      expected = out_expected[out_index];
      last_progress = cycle;
      if (expected[103:100] != OUT_BEAT) begin
        fail_output($sformatf("unexpected output beat %0d: %h", out_index, out_data));
      end else begin
        check_count++;
        if (out_data != expected[OUT_WIDTH-1:0] || out_first != expected[97] || out_last != expected[96])
          fail_output($sformatf("output beat %0d: got %b%b %h, expected %b%b %h", out_index, out_first, out_last,
                         out_data, expected[97], expected[96], expected[OUT_WIDTH-1:0]));
        if (expected[99]) begin
          if (measure_starts.size() == 0) fail("measured section ends before it starts");
          else begin
            span = cycle - measure_starts.pop_front();
            if (span > symbol_cycles) symbol_cycles = span;
          end
        end
        out_index++;
      end
    end
    if (checker_active && out_expected[out_index][103:100] == OUT_END) out_finished = 1'b1;
  end

  // AHB-LITE MASTER
  // A read drives changing HWDATA, so that a read taken as a write leaves a wrong value behind. It has
  // its own generator to keep the traffic of every run as it was.
  logic [31:0] read_filler = 32'hA5C3_0F96;

  // Inputs change only at falling edges of their own clock, and outputs are read at rising edges. Verilator
  // lets a flop take a value that the bench writes at the same rising edge, so driving there would move
  // every transfer by one cycle.
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            input logic [2:0] size, input bit privileged, output int response,
                            output logic [31:0] read_data, input bit at_falling_edge = 1'b0);
    if (!at_falling_edge) @(negedge hclk);
    forever begin
      if (!ahb_lock && (privileged || (!core_reset_busy && !fabric_reset_busy)) && hresetn) break;
      @(negedge hclk);
    end
    ahb_lock = 1'b1;
    ahb_sel <= 1'b1;
    ahb_trans <= 2'b10;
    ahb_addr <= address;
    ahb_write <= write;
    ahb_size <= size;
    do @(posedge hclk); while (hresetn && !ahb_readyout);
    if (armed_kind != 0 && hresetn) begin
      int kind = armed_kind;
      int offset = armed_offset;
      int length = armed_length;
      core_reset_busy = (kind & RESET_CORE) != 0;
      fabric_reset_busy = (kind & RESET_FABRIC) != 0;
      armed_kind = 0;
      fork
        armed_reset(kind, offset, length);
      join_none
    end
    response = ABANDONED;
    read_data = '0;
    wait_states = 0;
    if (hresetn) begin
      @(negedge hclk);
      ahb_sel <= 1'b0;
      ahb_trans <= 2'b00;
      read_filler = {read_filler[30:0], read_filler[31] ^ read_filler[21] ^ read_filler[1] ^ read_filler[0]};
      ahb_wdata <= write ? write_data : read_filler;
      @(posedge hclk);
      while (hresetn && !ahb_readyout) begin
        wait_states++;
        @(posedge hclk);
      end
      if (hresetn) begin
        response = ahb_resp ? RESPONSE_ERROR : RESPONSE_OKAY;
        read_data = ahb_rdata;
        last_progress = cycle;
      end
    end
    if (response == ABANDONED) begin
      @(negedge hclk);
      ahb_sel <= 1'b0;
      ahb_trans <= 2'b00;
    end
    ahb_lock = 1'b0;
  endtask

  task automatic ahb_check_read(logic [11:0] address, int expected_response, logic [31:0] expected_value,
                                bit privileged, string context_name);
    int response;
    logic [31:0] value;
    ahb_access(1'b0, address, 32'h0, 3'd2, privileged, response, value);
    check_count++;
    if (response != expected_response)
      fail($sformatf("%s: read of %h answered %0d, expected %0d", context_name, address, response,
                     expected_response));
    else if (response == RESPONSE_OKAY && value != expected_value)
      fail($sformatf("%s: read of %h gave %h, expected %h", context_name, address, value, expected_value));
  endtask

  task automatic poll_core_status(logic expected_bit, int limit, bit privileged);
    int response;
    logic [31:0] value;
    for (int poll = 0; poll < limit; poll++) begin
      ahb_access(1'b0, ADDRESS_CORE_STATUS, 32'h0, 3'd2, privileged, response, value);
      if (response == RESPONSE_OKAY && value[0] == expected_bit) return;
    end
    fail($sformatf("CORE_STATUS did not show %b within %0d reads", expected_bit, limit));
  endtask

  // RESETS
  // Each pulse runs in a process of its own, which keeps the generated code of the callers small.
  int core_pulse_length;
  bit core_pulse_check;
  bit core_pulse_request = 1'b0;
  int fabric_pulse_length;
  bit fabric_pulse_check;
  logic [31:0] fabric_pulse_beam0;
  bit fabric_pulse_request = 1'b0;

  task automatic core_reset_pulse(int length, bit check_in_reset);
    core_pulse_length = length;
    core_pulse_check = check_in_reset;
    core_reset_busy = 1'b1;
    core_pulse_request = 1'b1;
    wait (!core_pulse_request);
  endtask

  task automatic fabric_reset_pulse(int length, bit check_beam, logic [31:0] expected_beam0);
    fabric_pulse_length = length;
    fabric_pulse_check = check_beam;
    fabric_pulse_beam0 = expected_beam0;
    fabric_reset_busy = 1'b1;
    fabric_pulse_request = 1'b1;
    wait (!fabric_pulse_request);
  endtask

  initial begin
    forever begin
      wait (core_pulse_request);
      apply_core_reset(core_pulse_length, core_pulse_check);
      core_pulse_request = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (fabric_pulse_request);
      apply_fabric_reset(fabric_pulse_length, fabric_pulse_check, fabric_pulse_beam0);
      fabric_pulse_request = 1'b0;
    end
  end

  task automatic apply_core_reset(int length, bit check_in_reset);
    core_reset_busy = 1'b1;
    @(negedge clk);
    rst_n <= 1'b0;
    core_reset_count++;
    if (check_in_reset) begin
      fork
        checks_during_core_reset();
      join_none
    end
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    if (hresetn && !fabric_reset_busy) first_access_after_core_reset();
    wait (hresetn);
    poll_core_status(1'b0, 20, 1'b1);
    core_reset_busy = 1'b0;
  endtask

  // Every clk-side access after the fabric has seen the core reset ends with ERROR.
  task automatic checks_during_core_reset();
    repeat (FABRIC_SEES_CORE_RESET + 2) @(posedge hclk);
    ahb_check_read(ADDRESS_STATUS, RESPONSE_ERROR, 0, 1'b1, "status in core reset");
    begin
      int response;
      logic [31:0] value;
      ahb_access(1'b1, ADDRESS_BEAM0, 32'hDEAD_BEEF, 3'd2, 1'b1, response, value);
      if (response != RESPONSE_ERROR) fail("beam write in core reset was not answered with ERROR");
    end
    ahb_check_read(ADDRESS_CORE_STATUS, RESPONSE_OKAY, 32'h1, 1'b1, "core status in core reset");
    ahb_check_read(ADDRESS_ID, RESPONSE_OKAY, ID_VALUE, 1'b1, "id in core reset");
    if (rst_n) fail("core reset ended before its register checks did; lengthen it");
  endtask

  // An access in the window after rst_n rises may end with ERROR, or with OKAY and no commit pending.
  task automatic first_access_after_core_reset();
    int response;
    logic [31:0] value;
    if (ahb_lock) return;
    ahb_access(1'b0, ADDRESS_STATUS, 32'h0, 3'd2, 1'b1, response, value);
    check_count++;
    if (response == RESPONSE_OKAY && value[0])
      fail("STATUS right after a core reset shows a commit pending");
  endtask

  task automatic apply_fabric_reset(int length, bit check_beam, logic [31:0] expected_beam0);
    fabric_reset_busy = 1'b1;
    @(negedge hclk);
    hresetn <= 1'b0;
    fabric_reset_count++;
    if (check_beam) begin
      fork
        write_during_fabric_reset(~expected_beam0);
      join_none
    end
    repeat (length) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    if (ahb_lock) fail("the bus was still held when the fabric reset ended");
    begin
      int response;
      logic [31:0] value;
      bit core_quiet = !core_reset_busy && rst_n;
      ahb_access(1'b0, ADDRESS_STATUS, 32'h0, 3'd2, 1'b1, response, value, 1'b1);
      check_count++;
      if (core_quiet && response != RESPONSE_OKAY) fail("first access after a fabric reset was not OKAY");
    end
    if (check_beam) ahb_check_read(ADDRESS_BEAM0, RESPONSE_OKAY, expected_beam0, 1'b1, "beam word after fabric reset");
    ahb_check_read(ADDRESS_ID, RESPONSE_OKAY, ID_VALUE, 1'b1, "id after fabric reset");
    fabric_reset_busy = 1'b0;
  endtask

  // A write presented during the fabric reset must not reach the assembly register.
  task automatic write_during_fabric_reset(logic [31:0] value);
    wait (!ahb_lock);
    ahb_lock = 1'b1;
    @(negedge hclk);
    ahb_sel <= 1'b1;
    ahb_trans <= 2'b10;
    ahb_addr <= ADDRESS_BEAM0;
    ahb_write <= 1'b1;
    @(posedge hclk);
    @(negedge hclk);
    ahb_sel <= 1'b0;
    ahb_trans <= 2'b00;
    ahb_wdata <= value;
    @(posedge hclk);
    if (hresetn) fail("fabric reset ended before the write made in it");
    ahb_lock = 1'b0;
  endtask

  task automatic both_reset_pulse(int core_length, int fabric_length);
    core_pulse_length = core_length;
    core_pulse_check = 1'b0;
    fabric_pulse_length = fabric_length;
    fabric_pulse_check = 1'b0;
    core_reset_busy = 1'b1;
    fabric_reset_busy = 1'b1;
    core_pulse_request = 1'b1;
    fabric_pulse_request = 1'b1;
    wait (!core_pulse_request && !fabric_pulse_request);
  endtask

  task automatic armed_reset(int kind, int offset, int length);
    if ((kind & RESET_CORE) != 0) begin
      repeat (offset) @(posedge clk);
      core_reset_pulse(length, 1'b0);
    end else begin
      repeat (offset) @(posedge hclk);
      fabric_reset_pulse(length, 1'b0, 32'h0);
    end
  endtask

  // Resets at points that both input channels have reached.
  initial begin
    forever begin
      int kind;
      int delay;
      int length;
      wait (cp_reset_request);
      kind = int'(reset_command[65:64]);
      delay = int'(reset_command[15:0]);
      length = int'(reset_command[31:16]);
      if ((kind & RESET_CORE) != 0) begin
        wait (up_reset_request || !cp_reset_request);
        if (cp_reset_request) begin
          @(posedge clk);
          repeat (delay) @(posedge clk);
          if ((kind & RESET_FABRIC) != 0) both_reset_pulse(length, MINIMUM_FABRIC_RESET);
          else core_reset_pulse(length, length >= 64);
        end
      end else begin
        @(posedge hclk);
        repeat (delay) @(posedge hclk);
        fabric_reset_pulse(length, reset_command[68], reset_command[63:32]);
      end
      up_reset_request = 1'b0;
      cp_reset_request = 1'b0;
    end
  end

  // U-PLANE CHANNEL
  // A beat is driven at a falling edge and transfers at the first rising edge that samples up_ready high.
  // up_valid stays high after a transfer until the next command decides, so back-to-back beats need no gap.
  task automatic drop_up_valid();
    if (up_valid) begin
      @(negedge clk);
      up_valid <= 1'b0;
    end
  endtask

  task automatic run_up(int run_epoch);
    int index = 0;
    int gap_percent = 0;
    forever begin
      logic [79:0] entry;
      logic [63:0] data;
      if (epoch != run_epoch) return;
      entry = up_commands[index];
      data = entry[63:0];
      index++;
      if (entry[79:72] != OP_BEAT && entry[79:72] != OP_GAPS) drop_up_valid();
      case (entry[79:72])
        OP_BEAT: begin
          @(negedge clk);
          while (gap_percent > 0 && random_range(0, 99) < gap_percent) begin
            up_valid <= 1'b0;
            @(negedge clk);
          end
          up_data <= data;
          up_first <= entry[64];
          up_valid <= 1'b1;
          do begin
            @(posedge clk);
            if (epoch != run_epoch) return;
          end while (!(up_ready && rst_n));
          up_sent++;
          last_progress = cycle;
          if (entry[65]) measure_starts.push_back(cycle);
        end
        OP_IDLE: repeat (int'(data[31:0])) @(posedge clk);
        OP_WAIT_OUT: wait (out_index >= int'(data[31:0]) || epoch != run_epoch);
        OP_WAIT_CP: wait (cp_completed >= int'(data[31:0]) || epoch != run_epoch);
        OP_GAPS: gap_percent = int'(data[31:0]);
        OP_DEADLINE: begin
          int target = int'(data[63:32]);
          int limit = int'(data[31:0]);
          repeat (limit) @(posedge clk);
          check_count++;
          if (epoch == run_epoch && out_index < target)
            fail($sformatf("%0d of %0d output beats of the last symbol after %0d cycles", out_index, target,
                           limit));
        end
        OP_RESET: begin
          int count = core_reset_count;
          up_reset_request = 1'b1;
          wait (core_reset_count != count);
        end
        OP_END: begin
          up_finished = 1'b1;
          return;
        end
        default: begin
          fail($sformatf("bad U-plane command %h at %0d", entry, index - 1));
          return;
        end
      endcase
    end
  endtask

  // C-PLANE AND AHB CHANNEL
  task automatic drop_cp_valid();
    if (cp_valid) begin
      @(negedge clk);
      cp_valid <= 1'b0;
    end
  endtask

  task automatic run_cp(int run_epoch);
    int index = 0;
    int gap_percent = 0;
    forever begin
      logic [79:0] entry;
      logic [63:0] data;
      int expected_response;
      if (epoch != run_epoch) return;
      entry = cp_commands[index];
      data = entry[63:0];
      expected_response = int'(entry[71:64]);
      index++;
      if (entry[79:72] != OP_BEAT && entry[79:72] != OP_GAPS && entry[79:72] != OP_ARM_RESET) drop_cp_valid();
      case (entry[79:72])
        OP_BEAT: begin
          @(negedge clk);
          while (gap_percent > 0 && random_range(0, 99) < gap_percent) begin
            cp_valid <= 1'b0;
            @(negedge clk);
          end
          cp_data <= data;
          cp_first <= entry[64];
          cp_valid <= 1'b1;
          do begin
            @(posedge clk);
            if (epoch != run_epoch) return;
          end while (!(cp_ready && rst_n));
          last_progress = cycle;
        end
        OP_IDLE: repeat (int'(data[31:0])) @(posedge clk);
        OP_WAIT_OUT: wait (out_index >= int'(data[31:0]) || epoch != run_epoch);
        OP_WAIT_UP: wait (up_sent >= int'(data[31:0]) || epoch != run_epoch);
        OP_GAPS: gap_percent = int'(data[31:0]);
        OP_AHB_WRITE, OP_AHB_READ: begin
          bit write = entry[79:72] == OP_AHB_WRITE;
          logic [11:0] address = data[43:32];
          int response;
          logic [31:0] value;
          forever begin
            bit armed = armed_kind != 0;
            ahb_access(write, address, data[31:0], data[46:44], 1'b0, response, value);
            if (armed) wait (!core_reset_busy && !fabric_reset_busy);
            if (epoch != run_epoch) return;
            if (response != ABANDONED || expected_response == RESPONSE_ANY) break;
            // A transfer cut by a fabric reset is sent again, as a driver would. A commit waits
            // for the first one, which the core may already have taken.
            wait (!fabric_reset_busy);
            if (write && address == ADDRESS_COMMIT) poll_commit(run_epoch, 2000);
          end
          check_count++;
          if (expected_response != RESPONSE_ANY && response != expected_response)
            fail($sformatf("%s of %h answered %0d, expected %0d (C-plane command %0d)", write ? "write" : "read",
                           address, response, expected_response, index - 1));
          else if (!write && expected_response == RESPONSE_OKAY && value != data[31:0])
            fail($sformatf("read of %h gave %h, expected %h (C-plane command %0d)", address, value, data[31:0],
                           index - 1));
        end
        OP_POLL_COMMIT: poll_commit(run_epoch, int'(data[31:0]));
        OP_ARM_RESET: begin
          armed_offset = int'(data[15:0]);
          armed_length = int'(data[31:16]);
          armed_kind = expected_response;
        end
        OP_RESET: begin
          int count = core_reset_count;
          reset_command = entry;
          cp_reset_request = 1'b1;
          if (entry[64]) wait (core_reset_count != count);
        end
        OP_END: begin
          cp_completed = index;
          cp_finished = 1'b1;
          return;
        end
        default: begin
          fail($sformatf("bad C-plane command %h at %0d", entry, index - 1));
          return;
        end
      endcase
      cp_completed = index;
    end
  endtask

  task automatic poll_commit(int run_epoch, int limit);
    int response;
    logic [31:0] value;
    for (int poll = 0; poll < limit; poll++) begin
      ahb_access(1'b0, ADDRESS_STATUS, 32'h0, 3'd2, 1'b0, response, value);
      if (epoch != run_epoch) return;
      if (response == RESPONSE_OKAY && !value[0]) return;
    end
    fail($sformatf("commit still pending after %0d reads of STATUS", limit));
  endtask

  // SEGMENTS
  task automatic load_segment(string run, string name);
    string stem = $sformatf("tests/cases/%s/%s", run, name);
    foreach (up_commands[index]) up_commands[index] = {OP_END, 72'h0};
    foreach (cp_commands[index]) cp_commands[index] = {OP_END, 72'h0};
    foreach (out_expected[index]) out_expected[index] = {OUT_END, 100'h0};
    if (!readable($sformatf("%s.up.hex", stem)) || !readable($sformatf("%s.cp.hex", stem))
        || !readable($sformatf("%s.out.hex", stem))) begin
      fail($sformatf("vectors %s.*.hex are missing", stem));
      finish_bench();
    end
    $readmemh($sformatf("%s.up.hex", stem), up_commands);
    $readmemh($sformatf("%s.cp.hex", stem), cp_commands);
    $readmemh($sformatf("%s.out.hex", stem), out_expected);
  endtask

  function automatic bit readable(string path);
    int file = $fopen(path, "r");
    if (file == 0) return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  string segment_run;
  string segment_name;
  bit    segment_request = 1'b0;

  task automatic start_segment(string run, string name);
    segment_run = run;
    segment_name = name;
    segment_request = 1'b1;
    wait (!segment_request);
  endtask

  initial begin
    forever begin
      wait (segment_request);
      load_and_start(segment_run, segment_name);
      segment_request = 1'b0;
    end
  end

  task automatic load_and_start(string run, string name);
    epoch++;
    load_segment(run, name);
    up_sent = 0;
    cp_completed = 0;
    out_index = 0;
    up_finished = 1'b0;
    cp_finished = 1'b0;
    out_finished = 1'b0;
    measure_starts.delete();
    checker_active = 1'b1;
    up_start = epoch;
    cp_start = epoch;
  endtask

  // The channels run in processes of their own so that their code is built once.
  int up_start = 0;
  int cp_start = 0;

  initial begin
    forever begin
      int run_epoch;
      wait (up_start != 0);
      run_epoch = up_start;
      up_start = 0;
      run_up(run_epoch);
    end
  end

  initial begin
    forever begin
      int run_epoch;
      wait (cp_start != 0);
      run_epoch = cp_start;
      cp_start = 0;
      run_cp(run_epoch);
    end
  end

  task automatic finish_segment(string name);
    wait (up_finished && cp_finished && out_finished);
    repeat (400) @(posedge clk);
    $display("segment %s: %0d output beats checked, %0d errors so far", name, out_index, error_count);
  endtask

  task automatic abandon_segment();
    @(negedge clk);
    checker_active = 1'b0;
    epoch++;
    up_valid <= 1'b0;
    cp_valid <= 1'b0;
    up_reset_request = 1'b0;
    cp_reset_request = 1'b0;
  endtask

  task automatic run_segment(string run, string name);
    start_segment(run, name);
    finish_segment(name);
  endtask

  // Initial reset of both domains.
  task automatic power_on_reset();
    rst_n <= 1'b0;
    hresetn <= 1'b0;
    repeat (2) @(posedge clk);
    port_checks = 1'b1;
    both_reset_pulse(MINIMUM_CORE_RESET, MINIMUM_FABRIC_RESET);
  endtask

  // The hclk-side registers answer with no wait state.
  task automatic check_fabric_registers();
    ahb_check_read(ADDRESS_ID, RESPONSE_OKAY, ID_VALUE, 1'b0, "id");
    if (wait_states != 0) fail($sformatf("ID read took %0d wait states", wait_states));
    ahb_check_read(ADDRESS_CORE_STATUS, RESPONSE_OKAY, 32'h0, 1'b0, "core status");
    if (wait_states != 0) fail($sformatf("CORE_STATUS read took %0d wait states", wait_states));
  endtask

  // BACKPRESSURE
  // Before the first beat of PRB n, out_ready drops for one to three cycles, n - 1 beats early, so that
  // the stall meets the swap of every tile in turn. Afterwards it is random.
  task automatic drive_backpressure(int swept_prbs);
    int beats_per_prb = 12 * dbf_pkg::GROUPS;
    for (int prb = 1; prb < swept_prbs; prb++) begin
      wait (out_index >= prb * beats_per_prb - (prb - 1));
      @(negedge clk);
      out_ready <= 1'b0;
      repeat (1 + prb % 3) @(negedge clk);
      out_ready <= 1'b1;
    end
    while (!out_finished) begin
      @(negedge clk);
      out_ready <= random_range(0, 99) < 55;
    end
    @(negedge clk);
    out_ready <= 1'b1;
  endtask

  // RUNS
  task automatic run_reset_min();
    string run = "reset_min";

    // From the random start state, both resets together.
    port_checks = 1'b0;
    repeat (24) @(posedge clk);
    port_checks = 1'b1;
    both_reset_pulse(MINIMUM_CORE_RESET, MINIMUM_FABRIC_RESET);
    run_segment(run, "post");

    // Core reset alone, in the middle of traffic that continues from the first segment.
    start_segment(run, "post_late");
    repeat (random_range(150, 1400)) @(posedge clk);
    abandon_segment();
    core_reset_pulse(MINIMUM_CORE_RESET, 1'b0);
    run_segment(run, "post");

    // Fabric reset alone, while the commits cross.
    start_segment(run, "post_late");
    repeat (random_range(40, 500)) @(posedge clk);
    fabric_reset_pulse(MINIMUM_FABRIC_RESET, 1'b0, 32'h0);
    finish_segment("post_late with a fabric reset");

    // Both together, in the middle of the traffic. The core is cleared first so that the segment applies.
    core_reset_pulse(MINIMUM_CORE_RESET, 1'b0);
    start_segment(run, "post");
    repeat (random_range(150, 1400)) @(posedge clk);
    abandon_segment();
    both_reset_pulse(MINIMUM_CORE_RESET, MINIMUM_FABRIC_RESET);
    run_segment(run, "post");
  endtask

  task automatic finish_bench();
    if (armed_kind != 0) fail("an armed reset was never taken");
    $display("SUMMARY test=%s checks=%0d errors=%0d output_errors=%0d core_resets=%0d fabric_resets=%0d", test_name,
             check_count, error_count, output_errors, core_reset_count, fabric_reset_count);
    if (error_count == 0 && check_count > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #(2_000_000);
    fail("simulated time limit of 2 ms reached");
    finish_bench();
  end

  initial begin
    forever begin
      repeat (1000) @(posedge clk);
      if (cycle - last_progress > longint'(PROGRESS_LIMIT)) begin
        fail($sformatf("no transfer on any port for %0d cycles (up %0d, C-plane command %0d, output %0d)",
                       PROGRESS_LIMIT, up_sent, cp_completed, out_index));
        finish_bench();
      end
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h9E37_79B9 ^ seed;
    void'($value$plusargs("print_limit=%d", print_limit));
    if (LANES != 3) begin
      fail("the vectors are generated for 3 lanes");
      finish_bench();
    end

    if (test_name == "reset_min") run_reset_min();
    else begin
      power_on_reset();
      check_fabric_registers();
      case (test_name)
        "workload": begin
          run_segment("workload", "main");
          $display("FIGURE symbol_cycles %0d", symbol_cycles);
          if (symbol_cycles == 0) fail("no 273-PRB section was measured");
        end
        "backpressure": begin
          fork
            drive_backpressure(72);
          join_none
          run_segment("backpressure", "main");
        end
        "reset_core", "reset_fabric", "reset_cross", "errors", "order_beams", "order_queues", "extremes":
          run_segment(test_name, "main");
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    finish_bench();
  end

endmodule
