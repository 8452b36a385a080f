// Eight per-layer circular queues of 32 section entries in one 256x64 SRAM.
module dbf_section_table
  import dbf_beam_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     entry_request,
  input  logic [2:0]               entry_layer,
  input  logic [SECTION_WIDTH-1:0] entry_section,
  output logic                     entry_accept,

  input  logic [7:0]               fetch_request,
  output logic [7:0]               fetch_accept,
  output logic                     fetch_valid,
  output logic [2:0]               fetch_layer,
  output logic [SECTION_WIDTH-1:0] fetch_section,

  output logic [7:0]               queue_full,
  output logic [7:0]               queue_nonempty
);

  logic [5:0]  occupancy [8];
  logic [4:0]  write_pointer [8];
  logic [4:0]  read_pointer [8];

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ram_read_data;          // bits 63:37 are never written
  /* verilator lint_on UNUSEDSIGNAL */

  logic        read_issued;
  logic [2:0]  read_issued_layer;
  logic        read_sampled;
  logic [2:0]  read_sampled_layer;

  logic [7:0]  fetch_candidates;
  logic [2:0]  fetch_pick;

  // QUEUE STATUS
  for (genvar k = 0; k < 8; k++) begin : g_status
    assign queue_full[k] = occupancy[k][5];
    assign queue_nonempty[k] = occupancy[k] != 6'd0;
  end

  // PORT ARBITRATION
  // Entry writes win the port. A fetch takes the cycles in between.
  assign entry_accept = entry_request;
  assign fetch_candidates = entry_request ? 8'd0 : (fetch_request & queue_nonempty);

  always_comb begin
    fetch_pick = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (fetch_candidates[k]) begin
        fetch_pick = 3'(k);
      end
    end
  end

  always_comb begin
    fetch_accept = 8'd0;
    if (fetch_candidates != 8'd0) begin
      fetch_accept[fetch_pick] = 1'b1;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        occupancy[k] <= 6'd0;
        write_pointer[k] <= 5'd0;
        read_pointer[k] <= 5'd0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (entry_accept && (entry_layer == 3'(k))) begin
          write_pointer[k] <= write_pointer[k] + 5'd1;
          occupancy[k] <= occupancy[k] + 6'd1;
        end
        if (fetch_accept[k]) begin
          read_pointer[k] <= read_pointer[k] + 5'd1;
          occupancy[k] <= occupancy[k] - 6'd1;
        end
      end
    end
  end

  // SRAM PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= entry_accept || (fetch_candidates != 8'd0);
      ram_write <= entry_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_accept) begin
      ram_address <= {entry_layer, write_pointer[entry_layer]};
    end else begin
      ram_address <= {fetch_pick, read_pointer[fetch_pick]};
    end
    ram_write_data <= {{(64 - SECTION_WIDTH){1'b0}}, entry_section};
  end

  dbf_sram_256x64 u_table (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // READ RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_sampled <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      read_issued <= !entry_accept && (fetch_candidates != 8'd0);
      read_sampled <= read_issued;
      fetch_valid <= read_sampled;
    end
  end

  always_ff @(posedge clk) begin
    read_issued_layer <= fetch_pick;
    read_sampled_layer <= read_issued_layer;
    fetch_layer <= read_sampled_layer;
    fetch_section <= ram_read_data[SECTION_WIDTH-1:0];
  end

endmodule
