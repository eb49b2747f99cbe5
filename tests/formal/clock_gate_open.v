// Stand-in for the clock gate wrapper in a comparison whose memories read zero whatever their clock does:
// the gate is held open, so that the memory clock is the module's clock and needs no derived-clock model.
module torun_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clk
);
  assign gated_clk = clk;
endmodule
