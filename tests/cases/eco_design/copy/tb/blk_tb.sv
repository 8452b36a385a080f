module blk_tb; endmodule
