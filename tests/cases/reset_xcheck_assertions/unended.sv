module unended (input logic clk, input logic a, output logic q);
  always_ff @(posedge clk) q <= a;
  held: assert property (@(posedge clk)
    a |-> $stable(q)
