module unlabelled (input logic clk, input logic a, output logic q);
  always_ff @(posedge clk) q <= a;
  assert property (@(posedge clk) a |-> $stable(q));
endmodule
