module dbf_tile (clk, psum_in, psum_out);
  input clk;
  input psum_in;
  output psum_out;

  wire clock_leaf;
  wire sum_d;
  wire sum_qn;

  BUFx4f_ASAP7_75t_L u_clock (.A(clk), .Y(clock_leaf));
  BUFx2_ASAP7_75t_L u_in (.A(psum_in), .Y(sum_d));
  DFFHQNx1_ASAP7_75t_L u_sum (.CLK(clock_leaf), .D(sum_d), .QN(sum_qn));
  INVx2_ASAP7_75t_L u_out (.A(sum_qn), .Y(psum_out));
endmodule
