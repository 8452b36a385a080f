module dbf_tile (clk, psum_in, psum_out, scan_en, scan_in, scan_out);
  input clk;
  input psum_in;
  output psum_out;
  input scan_en;
  input scan_in;
  output scan_out;

  wire clock_leaf;
  wire sum_d;
  wire scan_d;
  wire sum_qn;

  BUFx4f_ASAP7_75t_L u_clock (.A(clk), .Y(clock_leaf));
  BUFx2_ASAP7_75t_L u_in (.A(psum_in), .Y(sum_d));
  BUFx2_ASAP7_75t_L u_scan_in (.A(scan_in), .Y(scan_d));
  SDFHx1_ASAP7_75t_L u_sum (.CLK(clock_leaf), .D(sum_d), .SE(scan_en), .SI(scan_d), .QN(sum_qn));
  INVx2_ASAP7_75t_L u_out (.A(sum_qn), .Y(psum_out));
  INVx2_ASAP7_75t_L u_scan_out (.A(sum_qn), .Y(scan_out));
endmodule
