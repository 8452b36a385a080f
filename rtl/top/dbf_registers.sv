// Clock-side register file: status, error counters, beam assembly and commit.
module dbf_registers
  import dbf_pkg::*;
  import dbf_beam_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // access from the crossing
  input  logic                  access_valid,
  input  logic [4:0]            access_index,
  input  logic                  access_write,
  input  logic [31:0]           access_wdata,
  output logic                  access_done,
  output logic [31:0]           access_rdata,
  output logic                  access_error,

  // events
  input  logic                  up_frame_error,
  input  logic                  up_exponent_error,
  input  logic                  cp_error,
  input  logic                  beam_miss,
  input  logic                  discard,

  // commit
  output logic                  commit_pending,
  output logic [7:0]            commit_slot,
  output logic [6:0]            commit_tag,
  output logic [BEAM_WIDTH-1:0] commit_beam,
  input  logic                  commit_done
);

  localparam int COUNTERS = 5;

  logic [14:0]         commit_beam_id;
  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0] sticky;
  logic [15:0]         counter [COUNTERS];
  logic [COUNTERS-1:0] clear;
  logic                beam_write;
  logic                commit_write;
  logic [19:0]         segment_enable;
  logic [19:0]         segment_clock;
  logic [31:0]         beam_word [20];
  logic [31:0]         read_value;

  // WRITE DECODE
  // The fabric side passes only legal accesses. A beam or commit write while
  // a commit is pending is refused so that the commit writes what it was given.
  assign beam_write = access_valid && access_write && (access_index < 5'd20) && !commit_pending;
  assign commit_write = access_valid && access_write && (access_index == INDEX_COMMIT) && !commit_pending;
  assign clear = (access_valid && access_write && (access_index == INDEX_STATUS_CLEAR)) ? access_wdata[5:1] : '0;

  // COUNTERS AND STICKY BITS
  // Order: U-plane framing, exponent, C-plane, beam miss, discard
  assign events = {discard, beam_miss, cp_error, up_exponent_error, up_frame_error};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= 16'd0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (clear[i]) begin
          sticky[i] <= 1'b0;
          counter[i] <= 16'd0;
        end else if (events[i]) begin
          sticky[i] <= 1'b1;
          if (counter[i] != 16'hffff) begin
            counter[i] <= counter[i] + 16'd1;
          end
        end
      end
    end
  end

  // COMMIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (commit_write) begin
      commit_pending <= 1'b1;
    end else if (commit_done) begin
      commit_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_write) begin
      commit_beam_id <= access_wdata[14:0];
    end
  end

  assign commit_slot = commit_beam_id[7:0];
  assign commit_tag = commit_beam_id[14:8];

  // BEAM ASSEMBLY REGISTER
  // Not reset. Each 32-bit word has its own clock gate.
  for (genvar i = 0; i < 20; i++) begin : g_word
    assign segment_enable[i] = beam_write && (access_index == 5'(i));

    dbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (segment_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (segment_clock[i])
    );

    logic [31:0] stored;

    always_ff @(posedge segment_clock[i]) begin
      stored <= access_wdata;
    end

    assign beam_word[i] = stored;
    assign commit_beam[32*i +: 32] = stored;
  end

  // READ AND RESPONSE
  always_comb begin
    read_value = 32'd0;
    if (access_index < 5'd20) begin
      read_value = beam_word[access_index];
    end else begin
      case (access_index)
        INDEX_STATUS: read_value = {26'd0, sticky, commit_pending};
        INDEX_UP_ERRORS: read_value = {16'd0, counter[0]};
        INDEX_EXPONENT_ERRORS: read_value = {16'd0, counter[1]};
        INDEX_CP_ERRORS: read_value = {16'd0, counter[2]};
        INDEX_BEAM_MISSES: read_value = {16'd0, counter[3]};
        INDEX_DISCARDS: read_value = {16'd0, counter[4]};
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_rdata <= access_write ? 32'd0 : read_value;
    access_error <= access_write && commit_pending
                    && ((access_index < 5'd20) || (access_index == INDEX_COMMIT));
  end

endmodule
