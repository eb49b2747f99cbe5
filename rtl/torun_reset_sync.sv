module torun_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;

  // the scan flops have no asynchronous reset, so assertion is synchronized too
  always_ff @(posedge clk) begin
    stage1_q <= raw_rst_n;
    stage2_q <= stage1_q;
  end

  assign rst_n = stage2_q;

endmodule
