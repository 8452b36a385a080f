// Single-port 256x32 SRAM with a one-cycle synchronous read.
module dbf_sram_256x32 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
