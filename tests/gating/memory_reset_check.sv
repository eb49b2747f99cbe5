module memory_reset_check (
  input logic core_clk,
  input logic core_rst_n,
  input logic macro_clk,
  input logic ce_in
);

  // Edges of the core clock since the reset pin fell. The synchronizer and the gate's enable register are
  // reset by the third, so from the fifth on the core is held in reset and no memory may be accessed or
  // clocked.
  int unsigned reset_edges = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      reset_edges <= 0;
    end else begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 5 && ce_in !== 1'b0) begin
        $error("%m: memory accessed while the core is held in reset");
      end
    end
  end

  always @(posedge macro_clk) begin
    if (core_rst_n !== 1'b1 && reset_edges >= 5) begin
      $error("%m: memory clocked while the core is held in reset");
    end
  end

endmodule

bind fakeram_256x64 memory_reset_check u_reset_check (
  .core_clk   (torun_pbe.clk),
  .core_rst_n (torun_pbe.rst_n),
  .macro_clk  (clk),
  .ce_in      (ce_in)
);

bind fakeram7_64x256 memory_reset_check u_reset_check (
  .core_clk   (torun_pbe.clk),
  .core_rst_n (torun_pbe.rst_n),
  .macro_clk  (clk),
  .ce_in      (ce_in)
);
