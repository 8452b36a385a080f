module dbf_top (clk, data_in, data_out, scan_en, scan_in, scan_out);
  input clk;
  input data_in;
  output data_out;
  input scan_en;
  input scan_in;
  output scan_out;

  wire [8:0] cascade;
  wire [7:1] chain;
  wire [8:0] stage_qn;
  wire launch_qn;
  wire capture_qn;

  DFFHQNx1_ASAP7_75t_L u_stage_0 (.CLK(clk), .D(data_in), .QN(stage_qn[0]));
  DFFHQNx1_ASAP7_75t_L u_stage_1 (.CLK(clk), .D(stage_qn[0]), .QN(stage_qn[1]));
  DFFHQNx1_ASAP7_75t_L u_stage_2 (.CLK(clk), .D(stage_qn[1]), .QN(stage_qn[2]));
  DFFHQNx1_ASAP7_75t_L u_stage_3 (.CLK(clk), .D(stage_qn[2]), .QN(stage_qn[3]));
  DFFHQNx1_ASAP7_75t_L u_stage_4 (.CLK(clk), .D(stage_qn[3]), .QN(stage_qn[4]));
  DFFHQNx1_ASAP7_75t_L u_stage_5 (.CLK(clk), .D(stage_qn[4]), .QN(stage_qn[5]));
  DFFHQNx1_ASAP7_75t_L u_stage_6 (.CLK(clk), .D(stage_qn[5]), .QN(stage_qn[6]));
  DFFHQNx1_ASAP7_75t_L u_stage_7 (.CLK(clk), .D(stage_qn[6]), .QN(stage_qn[7]));
  DFFHQNx1_ASAP7_75t_L u_stage_8 (.CLK(clk), .D(stage_qn[7]), .QN(stage_qn[8]));
  DFFHQNx1_ASAP7_75t_L u_launch (.CLK(clk), .D(stage_qn[8]), .QN(launch_qn));
  INVx2_ASAP7_75t_L u_launch_out (.A(launch_qn), .Y(cascade[0]));
  dbf_tile u_tile_0 (.clk(clk), .psum_in(cascade[0]), .psum_out(cascade[1]), .scan_en(scan_en), .scan_in(scan_in), .scan_out(chain[1]));
  dbf_tile u_tile_1 (.clk(clk), .psum_in(cascade[1]), .psum_out(cascade[2]), .scan_en(scan_en), .scan_in(chain[1]), .scan_out(chain[2]));
  dbf_tile u_tile_2 (.clk(clk), .psum_in(cascade[2]), .psum_out(cascade[3]), .scan_en(scan_en), .scan_in(chain[2]), .scan_out(chain[3]));
  dbf_tile u_tile_3 (.clk(clk), .psum_in(cascade[3]), .psum_out(cascade[4]), .scan_en(scan_en), .scan_in(chain[3]), .scan_out(chain[4]));
  dbf_tile u_tile_4 (.clk(clk), .psum_in(cascade[4]), .psum_out(cascade[5]), .scan_en(scan_en), .scan_in(chain[4]), .scan_out(chain[5]));
  dbf_tile u_tile_5 (.clk(clk), .psum_in(cascade[5]), .psum_out(cascade[6]), .scan_en(scan_en), .scan_in(chain[5]), .scan_out(chain[6]));
  dbf_tile u_tile_6 (.clk(clk), .psum_in(cascade[6]), .psum_out(cascade[7]), .scan_en(scan_en), .scan_in(chain[6]), .scan_out(chain[7]));
  dbf_tile u_tile_7 (.clk(clk), .psum_in(cascade[7]), .psum_out(cascade[8]), .scan_en(scan_en), .scan_in(chain[7]), .scan_out(scan_out));
  DFFHQNx1_ASAP7_75t_L u_capture (.CLK(clk), .D(cascade[8]), .QN(capture_qn));
  INVx2_ASAP7_75t_L u_data_out (.A(capture_qn), .Y(data_out));
endmodule
