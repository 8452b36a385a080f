// Ping-pong PRB staging buffer between the U-plane feeder and the IQ sequencer.
module dbf_staging_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        feed_valid,           // an item is in the feeder output register
  output logic        feed_go,
  input  logic [1:0]  word_kind,
  input  logic [31:0] word_data,
  input  logic [3:0]  word_re,
  input  logic [2:0]  word_layer,

  input  logic        read_request,
  input  logic        read_bank,
  input  logic [7:0]  read_address,         // {slot, RE, layer}
  output logic [31:0] read_word,            // valid from the cycle after the read until the next read

  output logic        head_valid,           // the oldest PRB not yet started is ready
  output logic [1:0]  head_index,           // {slot, bank}
  output logic [3:0]  head_symbol,
  output logic [8:0]  head_number,
  output logic        head_section_first,
  output logic        head_section_last,
  output logic        head_missing,
  input  logic        head_take,
  input  logic        slot_release          // the last read of the oldest started PRB has been issued
);

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_WORD = 2'd1;
  localparam logic [1:0] KIND_INFO = 2'd2;
  localparam logic [1:0] KIND_ABORT = 2'd3;

  localparam int QUEUE_DEPTH = 4;
  localparam int SLOTS = 4;                 // two PRBs in each bank

  // WORD QUEUE
  logic [40:0] queue_entry [QUEUE_DEPTH];   // {kind, data, RE, layer}
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        push;
  logic        pop;

  assign push = word_kind != KIND_NONE;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        entry_clk;
    logic [40:0] item;

    dbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (queue_write == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      item <= {word_kind, word_data, word_re, word_layer};
    end

    assign queue_entry[entry] = item;
  end

  // Go counts every item that can still arrive: the two stage registers, the item the feeder
  // may emit in this cycle, and one more if go stays high.
  logic [2:0] committed;

  assign committed = queue_count - 3'(pop) + 3'(push) + 3'(feed_valid) + 3'(feed_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      feed_go <= 1'b0;
    end else begin
      queue_write <= queue_write + 2'(push);
      queue_read <= queue_read + 2'(pop);
      queue_count <= queue_count + 3'(push) - 3'(pop);
      feed_go <= committed < 3'(QUEUE_DEPTH);
    end
  end

  // WRITER
  logic [2:0]  write_index;                 // PRB being written, modulo 2 * SLOTS
  logic [2:0]  free_index;                  // oldest PRB whose slot is still in use
  logic [2:0]  slots_used;
  logic        slot_free;
  logic [1:0]  head_kind;
  logic [31:0] head_data;
  logic [6:0]  head_position;
  logic        last_word;
  logic        write_bank;
  logic        bank_busy;
  logic        word_write;
  logic        prb_complete;
  logic [15:0] current_info;                // {missing, section last, section first, PRB, symbol}
  logic [15:0] complete_info;

  logic [1:0]  queued_kind;

  assign {queued_kind, head_data, head_position} = queue_entry[queue_read];
  assign head_kind = (queue_count != 3'd0) ? queued_kind : KIND_NONE;
  assign last_word = head_position == {4'd11, 3'd7};
  assign slots_used = write_index - free_index;
  assign slot_free = slots_used < 3'(SLOTS);
  assign write_bank = write_index[0];
  assign bank_busy = read_request & (read_bank == write_bank);

  always_comb begin
    pop = 1'b0;
    word_write = 1'b0;
    prb_complete = 1'b0;
    complete_info = current_info;
    case (head_kind)
      KIND_INFO: begin
        pop = slot_free;
        prb_complete = slot_free & head_data[15];
        complete_info = head_data[15:0];
      end
      KIND_WORD: begin
        pop = !bank_busy;
        word_write = !bank_busy;
        prb_complete = !bank_busy & last_word;
      end
      KIND_ABORT: begin
        pop = 1'b1;
        prb_complete = 1'b1;
        complete_info = {1'b1, current_info[14:0]};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (head_kind == KIND_INFO && pop) begin
      current_info <= head_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 3'd0;
      free_index <= 3'd0;
    end else begin
      write_index <= write_index + 3'(prb_complete);
      free_index <= free_index + 3'(slot_release);
    end
  end

  // BANKS
  logic [1:0]  read_here;
  logic [1:0]  write_here;
  logic [7:0]  write_address;
  logic [31:0] bank_read_data [2];

  assign read_here = {read_request & read_bank, read_request & !read_bank};
  assign write_here = {word_write & write_bank, word_write & !write_bank};
  assign write_address = {write_index[1], head_position};

  dbf_sram_256x32 u_staging_bank0 (
    .clk        (clk),
    .enable     (read_here[0] | write_here[0]),
    .write      (write_here[0]),
    .address    (read_here[0] ? read_address : write_address),
    .write_data (head_data),
    .read_data  (bank_read_data[0])
  );

  dbf_sram_256x32 u_staging_bank1 (
    .clk        (clk),
    .enable     (read_here[1] | write_here[1]),
    .write      (write_here[1]),
    .address    (read_here[1] ? read_address : write_address),
    .write_data (head_data),
    .read_data  (bank_read_data[1])
  );

  // READ DATA HOLD
  // The macro output is valid for one cycle only, so it is held here for reads that a stall
  // leaves waiting.
  logic        read_previous;
  logic        read_bank_previous;
  logic [31:0] read_data;
  logic [31:0] read_hold;

  assign read_data = bank_read_data[read_bank_previous];
  assign read_word = read_previous ? read_data : read_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_previous <= 1'b0;
    end else begin
      read_previous <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_previous <= read_bank;
  end

  logic hold_clk;

  dbf_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (read_previous),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    read_hold <= read_data;
  end

  // PRB QUEUE
  logic [SLOTS-1:0] prb_ready;
  logic [15:0]      prb_info [SLOTS];
  logic [1:0]       take_index;
  logic [15:0]      take_info;

  assign head_index = take_index;
  assign head_valid = prb_ready[head_index];
  assign take_info = prb_info[head_index];
  assign head_symbol = take_info[3:0];
  assign head_number = take_info[12:4];
  assign head_section_first = take_info[13];
  assign head_section_last = take_info[14];
  assign head_missing = take_info[15];

  always_ff @(posedge clk) begin
    if (prb_complete) begin
      prb_info[write_index[1:0]] <= complete_info;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prb_ready <= '0;
      take_index <= 2'd0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (prb_complete && write_index[1:0] == 2'(slot)) begin
          prb_ready[slot] <= 1'b1;
        end else if (head_take && head_index == 2'(slot)) begin
          prb_ready[slot] <= 1'b0;
        end
      end
      take_index <= take_index + 2'(head_take);
    end
  end

endmodule
