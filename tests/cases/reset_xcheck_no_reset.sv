// Busy flag without a reset, which the reset X check must report.
module reset_xcheck_no_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic stop,
  output logic out_valid,
  output logic out_ready
);

  logic busy;  // no reset on purpose

  always_ff @(posedge clk) begin
    if (start)
      busy <= 1'b1;
    else if (stop)
      busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_ready <= 1'b0;
    else
      out_ready <= !busy;
  end

  assign out_valid = busy;

endmodule
