// Two stitched chains of kit scan flops, three and two long.
module scan_shift_case (clk, rst_n, scan_en, data_in, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input data_in;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire scan_in_0, scan_in_1;
  wire chain_0_0, chain_0_1, chain_0_2;
  wire chain_1_0, chain_1_1;

  BUFx2_ASAP7_75t_L scan_in_buffer_0 (.A(scan_in[0]), .Y(scan_in_0));
  BUFx2_ASAP7_75t_L scan_in_buffer_1 (.A(scan_in[1]), .Y(scan_in_1));

  SDFHx1_ASAP7_75t_L \first[0]$_DFF_P_  (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in_0), .QN(chain_0_0));
  SDFHx1_ASAP7_75t_L \first[1]$_DFF_P_  (.CLK(clk), .D(chain_0_0), .SE(scan_en), .SI(chain_0_0), .QN(chain_0_1));
  SDFHx1_ASAP7_75t_SL \first[2]$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain_0_1), .QN(chain_0_2));
  SDFHx1_ASAP7_75t_L \second[0]$_DFF_P_  (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in_1), .QN(chain_1_0));
  SDFHx2_ASAP7_75t_R \second[1]$_DFF_P_  (.CLK(clk), .D(chain_0_2), .SE(scan_en), .SI(chain_1_0), .QN(chain_1_1));

  BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(chain_0_2), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(chain_1_1), .Y(scan_out[1]));
endmodule
