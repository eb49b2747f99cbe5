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

  // the memory clocks stop in shift, so any rising edge from low fails the run
  reg clk_seen = 1'b1;
  always @(clk) begin
    if (clk === 1'b1 && clk_seen === 1'b0) begin
      $display("MEMORY CLOCK EDGE %m at %0t", $time);
    end
    clk_seen = clk;
  end

endmodule
