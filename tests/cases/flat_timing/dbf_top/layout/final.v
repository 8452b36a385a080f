module dbf_top (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire [8:0] cascade;
  wire launch_qn;
  wire capture_qn;

  DFFHQNx1_ASAP7_75t_L u_launch (.CLK(clk), .D(data_in), .QN(launch_qn));
  INVx2_ASAP7_75t_L u_launch_out (.A(launch_qn), .Y(cascade[0]));
  dbf_tile u_tile_0 (.clk(clk), .psum_in(cascade[0]), .psum_out(cascade[1]));
  dbf_tile u_tile_1 (.clk(clk), .psum_in(cascade[1]), .psum_out(cascade[2]));
  dbf_tile u_tile_2 (.clk(clk), .psum_in(cascade[2]), .psum_out(cascade[3]));
  dbf_tile u_tile_3 (.clk(clk), .psum_in(cascade[3]), .psum_out(cascade[4]));
  dbf_tile u_tile_4 (.clk(clk), .psum_in(cascade[4]), .psum_out(cascade[5]));
  dbf_tile u_tile_5 (.clk(clk), .psum_in(cascade[5]), .psum_out(cascade[6]));
  dbf_tile u_tile_6 (.clk(clk), .psum_in(cascade[6]), .psum_out(cascade[7]));
  dbf_tile u_tile_7 (.clk(clk), .psum_in(cascade[7]), .psum_out(cascade[8]));
  DFFHQNx1_ASAP7_75t_L u_capture (.CLK(clk), .D(cascade[8]), .QN(capture_qn));
  INVx2_ASAP7_75t_L u_data_out (.A(capture_qn), .Y(data_out));
endmodule
