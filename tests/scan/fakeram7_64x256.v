// read data held low, since only the scan path is simulated
module fakeram7_64x256 (
  output [255:0] rd_out,
  input  [5:0]   addr_in,
  input          we_in,
  input  [255:0] wd_in,
  input          clk,
  input          ce_in
);

  assign rd_out = 256'd0;

endmodule
