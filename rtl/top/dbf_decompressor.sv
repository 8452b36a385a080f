// Block floating point expansion of one I/Q mantissa pair a cycle.
module dbf_decompressor (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  feed_kind,
  input  logic [17:0] feed_mantissa,
  input  logic [3:0]  feed_exponent,
  input  logic        feed_layer_start,
  input  logic [3:0]  feed_re,
  input  logic [2:0]  feed_layer,
  input  logic [15:0] feed_info,

  output logic [1:0]  word_kind,
  output logic [31:0] word_data,            // {I, Q}, or the PRB information of an info item
  output logic [3:0]  word_re,
  output logic [2:0]  word_layer,

  output logic        up_exponent_error
);

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_WORD = 2'd1;
  localparam logic [1:0] KIND_INFO = 2'd2;
  localparam logic [1:0] KIND_ABORT = 2'd3;

  // EXPONENT
  logic [3:0] layer_exponent;
  logic [3:0] exponent;
  logic       is_word;

  assign is_word = feed_kind == KIND_WORD;
  assign exponent = feed_layer_start ? feed_exponent : layer_exponent;

  always_ff @(posedge clk) begin
    if (is_word && feed_layer_start) begin
      layer_exponent <= feed_exponent;
    end
  end

  // EXPANSION
  // An exponent above 7 gives zero samples for the whole layer.
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic [31:0]        sample;

  assign sample_i = 16'(signed'(feed_mantissa[17:9])) <<< exponent[2:0];
  assign sample_q = 16'(signed'(feed_mantissa[8:0])) <<< exponent[2:0];
  assign sample = exponent[3] ? 32'd0 : {sample_i, sample_q};

  // EXPONENT ERRORS
  // Errors are counted only for a PRB that arrives whole, so they are held until its last word
  // and dropped when the PRB is cut short. They are then sent one pulse a cycle.
  logic [3:0] held_errors;
  logic [4:0] released_errors;
  logic       layer_error;
  logic       prb_end;

  assign layer_error = is_word & feed_layer_start & feed_exponent[3];
  assign prb_end = is_word & (feed_layer == 3'd7) & (feed_re == 4'd11);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_errors <= 4'd0;
      released_errors <= 5'd0;
      up_exponent_error <= 1'b0;
    end else begin
      if (prb_end || feed_kind == KIND_ABORT) begin
        held_errors <= 4'd0;
      end else begin
        held_errors <= held_errors + 4'(layer_error);
      end
      released_errors <= released_errors - 5'(released_errors != 5'd0) + (prb_end ? 5'(held_errors) : 5'd0);
      up_exponent_error <= released_errors != 5'd0;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_kind <= KIND_NONE;
    end else begin
      word_kind <= feed_kind;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= (feed_kind == KIND_INFO) ? {16'd0, feed_info} : sample;
    word_re <= feed_re;
    word_layer <= feed_layer;
  end

endmodule
