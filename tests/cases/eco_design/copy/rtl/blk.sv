module blk; endmodule
