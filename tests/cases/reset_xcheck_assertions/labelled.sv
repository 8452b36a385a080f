module labelled (input logic clk, input logic rst_n, input logic a, output logic q);
  always_ff @(posedge clk) q <= a;
  held: assert property (@(posedge clk) disable iff (!rst_n)
    a |-> $stable(q));
endmodule
