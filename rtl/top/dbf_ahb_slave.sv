// AHB-Lite slave on hclk with the fabric side of the register crossing.
module dbf_ahb_slave
  import dbf_beam_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_trans,        // NONSEQ and SEQ are handled alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  // crossing, fabric side
  output logic        request,
  output logic [4:0]  held_index,
  output logic        held_write,
  output logic [31:0] held_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        core_in_reset
);

  typedef enum logic [2:0] {
    SLAVE_IDLE,
    SLAVE_ERROR_FIRST,
    SLAVE_ERROR_SECOND,
    SLAVE_CLOCK_START,
    SLAVE_CLOCK_FREE,
    SLAVE_CLOCK_WAIT
  } slave_state_t;

  slave_state_t state;
  logic         acknowledge_seen;
  logic         core_reset_seen;

  logic         address_phase;
  logic         legal;
  logic         fabric_side;
  logic [4:0]   index;
  logic         word_aligned;
  logic         beam_window;
  logic [4:0]   beam_index;
  logic         wdata_clock;

  // SYNCHRONIZERS
  dbf_sync u_acknowledge_sync (
    .clk      (hclk),
    .reset_n  (hresetn),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  dbf_sync u_core_reset_sync (
    .clk      (hclk),
    .reset_n  (hresetn),
    .data_in  (core_in_reset),
    .data_out (core_reset_seen)
  );

  // ADDRESS DECODE
  // Word accesses to mapped registers in their own direction are legal.
  // Anything else ends with ERROR on this side and never crosses.
  assign address_phase = ahb_sel && ahb_trans[1] && ahb_ready
                         && ((state == SLAVE_IDLE) || (state == SLAVE_ERROR_SECOND));

  assign word_aligned = (ahb_size == 3'b010) && (ahb_addr[1:0] == 2'b00);
  assign beam_window = (ahb_addr[11:8] == 4'h1) && (ahb_addr[7:2] < 6'd20);
  assign beam_index = ahb_addr[6:2];

  always_comb begin
    legal = 1'b0;
    fabric_side = 1'b0;
    index = 5'd0;
    if (word_aligned) begin
      if (beam_window) begin
        legal = 1'b1;
        index = beam_index;
      end else begin
        case (ahb_addr)
          12'h000, 12'h004: begin
            legal = !ahb_write;
            fabric_side = 1'b1;
          end
          12'h010: begin
            legal = !ahb_write;
            index = INDEX_STATUS;
          end
          12'h014: begin
            legal = ahb_write;
            index = INDEX_STATUS_CLEAR;
          end
          12'h018: begin
            legal = !ahb_write;
            index = INDEX_UP_ERRORS;
          end
          12'h01c: begin
            legal = !ahb_write;
            index = INDEX_EXPONENT_ERRORS;
          end
          12'h020: begin
            legal = !ahb_write;
            index = INDEX_CP_ERRORS;
          end
          12'h024: begin
            legal = !ahb_write;
            index = INDEX_BEAM_MISSES;
          end
          12'h028: begin
            legal = !ahb_write;
            index = INDEX_DISCARDS;
          end
          12'h030: begin
            legal = ahb_write;
            index = INDEX_COMMIT;
          end
          default: begin
            legal = 1'b0;
          end
        endcase
      end
    end
  end

  // TRANSFER STATE
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= SLAVE_IDLE;
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
      ahb_rdata <= 32'd0;
      request <= 1'b0;
    end else begin
      case (state)
        SLAVE_IDLE, SLAVE_ERROR_SECOND: begin
          ahb_readyout <= 1'b1;
          ahb_resp <= 1'b0;
          state <= SLAVE_IDLE;
          if (address_phase) begin
            if (!legal) begin
              ahb_readyout <= 1'b0;
              ahb_resp <= 1'b1;
              state <= SLAVE_ERROR_FIRST;
            end else if (fabric_side) begin
              ahb_rdata <= ahb_addr[2] ? {31'd0, core_reset_seen} : ID_VALUE;
            end else if (core_reset_seen) begin
              ahb_readyout <= 1'b0;
              ahb_resp <= 1'b1;
              state <= SLAVE_ERROR_FIRST;
            end else begin
              ahb_readyout <= 1'b0;
              state <= SLAVE_CLOCK_START;
            end
          end
        end

        SLAVE_ERROR_FIRST: begin
          ahb_readyout <= 1'b1;
          state <= SLAVE_ERROR_SECOND;
        end

        // Write data is valid in this first data-phase cycle.
        SLAVE_CLOCK_START, SLAVE_CLOCK_FREE: begin
          if (core_reset_seen) begin
            ahb_resp <= 1'b1;
            state <= SLAVE_ERROR_FIRST;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
            state <= SLAVE_CLOCK_WAIT;
          end else begin
            state <= SLAVE_CLOCK_FREE;
          end
        end

        // A core reset seen here drops the request for good.
        default: begin
          if (core_reset_seen) begin
            request <= 1'b0;
            ahb_resp <= 1'b1;
            state <= SLAVE_ERROR_FIRST;
          end else if (acknowledge_seen) begin
            request <= 1'b0;
            ahb_rdata <= response_rdata;
            if (response_error) begin
              ahb_resp <= 1'b1;
              state <= SLAVE_ERROR_FIRST;
            end else begin
              ahb_readyout <= 1'b1;
              state <= SLAVE_IDLE;
            end
          end
        end
      endcase
    end
  end

  // HELD REQUEST
  always_ff @(posedge hclk) begin
    if (address_phase) begin
      held_index <= index;
      held_write <= ahb_write;
    end
  end

  dbf_clock_gate u_wdata_gate (
    .clk         (hclk),
    .enable      (state == SLAVE_CLOCK_START),
    .test_enable (scan_en),
    .gated_clk   (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    held_wdata <= ahb_wdata;
  end

endmodule
