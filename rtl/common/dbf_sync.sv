// Two-stage synchronizer for a level signal entering the clk domain of this instance.
module dbf_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      data_out <= 1'b0;
    end else begin
      first_stage <= data_in;
      data_out <= first_stage;
    end
  end

endmodule
