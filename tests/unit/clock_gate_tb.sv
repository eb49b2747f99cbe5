`timescale 1ps / 1ps

module clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  logic enable_before_edge = 1'b0;
  int errors = 0;
  int pulses = 0;

  torun_clock_gate u_dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always #435 clk = !clk;

  // the enable is sampled at the rising edge, and changes in the high phase pass nothing
  always @(negedge clk or enable or test_enable) begin
    if (!clk) enable_before_edge = enable | test_enable;
  end

  always @(gated_clk) begin
    if (gated_clk && !(clk && enable_before_edge)) begin
      $display("ERROR %t gated clock rose outside an enabled rising edge", $time);
      errors++;
    end
    if (!gated_clk && clk) begin
      $display("ERROR %t gated clock fell while the clock was high", $time);
      errors++;
    end
    if (gated_clk) pulses++;
  end

  always @(posedge clk) begin
    #1;
    if (gated_clk !== enable_before_edge) begin
      $display("ERROR %t gated clock %b, expected %b", $time, gated_clk, enable_before_edge);
      errors++;
    end
  end

  initial begin
    repeat (4000) begin
      #($urandom_range(900, 1));
      if ($urandom_range(3) == 0) begin
        test_enable = !test_enable;
      end else begin
        enable = !enable;
      end
    end
    if (errors == 0 && pulses > 100) begin
      $display("PASS clock_gate_tb, %0d pulses", pulses);
    end else begin
      $display("FAIL clock_gate_tb, %0d errors, %0d pulses", errors, pulses);
    end
    $finish;
  end

endmodule
