module memory_clock_check (
  input logic core_clk,
  input logic core_rst_n,
  input logic scan_en,
  input logic macro_clk,
  input logic ce_in
);

  longint unsigned cycles = 0;
  longint unsigned accesses = 0;
  longint unsigned edges = 0;
  longint unsigned misses = 0;
  longint unsigned shift_edges = 0;
  longint unsigned stray_edges = 0;
  int unsigned reset_edges = 0;
  bit armed = 1'b0;

  realtime core_edge_time = -1.0;
  realtime macro_edge_time = -2.0;
  bit edge_pending = 1'b0;
  bit access_at_edge = 1'b0;
  bit running_at_edge = 1'b0;
  bit shift_at_edge = 1'b0;

  // core edge
  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    access_at_edge = ce_in === 1'b1;
    running_at_edge = core_rst_n === 1'b1;
    shift_at_edge = scan_en !== 1'b0;
    edge_pending = 1'b1;
    if (core_rst_n === 1'b0) begin
      reset_edges++;
    end
    // the access check starts once the reset synchronizer and the gate's enable register have been reset
    if (reset_edges >= 3) begin
      armed = 1'b1;
    end
  end

  // macro edge
  always @(posedge macro_clk) begin
    macro_edge_time = $realtime;
    if (scan_en !== 1'b0) begin
      shift_edges++;
      $error("GATING FAIL %m: macro clock rose with scan_en %b at %0.3f ns", scan_en, $realtime);
    end
    if ($realtime != core_edge_time) begin
      stray_edges++;
      $error("GATING FAIL %m: macro clock rose off the core clock edge at %0.3f ns", $realtime);
    end
  end

  // judged in mid-cycle, once both processes of the edge have run
  always @(negedge core_clk) begin
    if (edge_pending) begin
      edge_pending = 1'b0;
      // in shift the gate stays closed even where the logic still requests an access
      if (armed && !shift_at_edge && access_at_edge && macro_edge_time != core_edge_time) begin
        misses++;
        $error("GATING FAIL %m: ce_in high at the core edge of %0.3f ns without a macro clock edge", core_edge_time);
      end
      if (running_at_edge) begin
        cycles++;
        if (access_at_edge) accesses++;
        if (macro_edge_time == core_edge_time) edges++;
      end
    end
  end

  final begin
    $display("GATING MACRO %m cycles %0d accesses %0d edges %0d misses %0d shift_edges %0d stray_edges %0d",
             cycles, accesses, edges, misses, shift_edges, stray_edges);
  end

endmodule

bind fakeram_256x64 memory_clock_check u_clock_check (
  .core_clk   (torun_pbe.clk),
  .core_rst_n (torun_pbe.rst_n),
  .scan_en    (torun_pbe.scan_en),
  .macro_clk  (clk),
  .ce_in      (ce_in)
);

bind fakeram7_64x256 memory_clock_check u_clock_check (
  .core_clk   (torun_pbe.clk),
  .core_rst_n (torun_pbe.rst_n),
  .scan_en    (torun_pbe.scan_en),
  .macro_clk  (clk),
  .ce_in      (ce_in)
);
