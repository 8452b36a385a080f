// Section entry layout, position compares and register codes of the beam path.
package dbf_beam_pkg;

  // SECTION ENTRY
  // {symbol, start PRB, end PRB, beam_id} as held in the section table and the feeder
  localparam int SECTION_WIDTH = 37;
  localparam int SECTION_SYMBOL = 33;   // bits 36:33
  localparam int SECTION_START = 24;    // bits 32:24
  localparam int SECTION_END = 15;      // bits 23:15
  localparam int SECTION_BEAM = 0;      // bits 14:0

  localparam int PRBS = 273;
  localparam logic [8:0] END_OF_SYMBOL_PRB = 9'd511;

  // TAG WORD
  localparam int TAG_VALID = 0;         // bit 0
  localparam int TAG_ID = 1;            // bits 7:1, beam_id[14:8]
  localparam int TAG_COUNT = 8;         // bits 16:8, queued sections naming the slot
  localparam int COUNT_WIDTH = 9;

  // REGISTER INDEX
  // BEAM0 to BEAM19 use indices 0 to 19
  localparam logic [4:0] INDEX_STATUS = 5'd20;
  localparam logic [4:0] INDEX_STATUS_CLEAR = 5'd21;
  localparam logic [4:0] INDEX_UP_ERRORS = 5'd22;
  localparam logic [4:0] INDEX_EXPONENT_ERRORS = 5'd23;
  localparam logic [4:0] INDEX_CP_ERRORS = 5'd24;
  localparam logic [4:0] INDEX_BEAM_MISSES = 5'd25;
  localparam logic [4:0] INDEX_DISCARDS = 5'd26;
  localparam logic [4:0] INDEX_COMMIT = 5'd27;

  localparam logic [31:0] ID_VALUE = 32'h4442_4601;

  // POSITION COMPARES
  // Symbol a is later than b when (a - b) mod 16 is 1 to 7.
  function automatic logic symbol_later(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] difference;
    difference = a - b;
    return (difference != 4'd0) && !difference[3];
  endfunction

  // Position (a_symbol, a_prb) is at or after (b_symbol, b_prb).
  function automatic logic position_not_before(input logic [3:0] a_symbol, input logic [8:0] a_prb,
                                               input logic [3:0] b_symbol, input logic [8:0] b_prb);
    return ((a_symbol == b_symbol) && (a_prb >= b_prb)) || symbol_later(a_symbol, b_symbol);
  endfunction

  // Position (a_symbol, a_prb) is strictly after (b_symbol, b_prb).
  function automatic logic position_after(input logic [3:0] a_symbol, input logic [8:0] a_prb,
                                          input logic [3:0] b_symbol, input logic [8:0] b_prb);
    return ((a_symbol == b_symbol) && (a_prb > b_prb)) || symbol_later(a_symbol, b_symbol);
  endfunction

endpackage
