// Clock side of the AHB request/acknowledge crossing and the core-in-reset flag.
module dbf_ahb_crossing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // from the fabric side, held while request is high
  input  logic        request,
  input  logic [4:0]  held_index,
  input  logic        held_write,
  input  logic [31:0] held_wdata,

  // to the fabric side, held while acknowledge is high
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        core_in_reset,

  // register file
  output logic        access_valid,
  output logic [4:0]  access_index,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic request_seen;
  logic busy;
  logic take;
  logic access_clock;
  logic response_clock;

  // HANDSHAKE
  dbf_sync u_request_sync (
    .clk      (clk),
    .reset_n  (rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign take = request_seen && !acknowledge && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_valid <= take;
      if (take) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end
      if (access_done) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // HELD DATA
  dbf_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_index <= held_index;
    access_write <= held_write;
    access_wdata <= held_wdata;
  end

  dbf_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access_done),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_rdata <= access_rdata;
    response_error <= access_error;
  end

  // CORE RESET FLAG
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

endmodule
