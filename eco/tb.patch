--- a/tb/torun_pbe_tb.sv
+++ b/tb/torun_pbe_tb.sv
@@ -20,6 +20,7 @@
   localparam logic [11:0] AddrEdgesMoved = 12'h01C;
   localparam logic [11:0] AddrSweepCycles = 12'h020;
   localparam logic [11:0] AddrScratch = 12'h024;
+  localparam logic [11:0] AddrStallCycles = 12'h028;
 
   // run options
   string test_name = "stream";
@@ -155,6 +156,27 @@
   bit busy_window_idle = 1'b1;
   logic previous_cfg_ack = 1'b0;
 
+  // output stalls counted at the ports
+  localparam int StallHistory = 65536;
+  localparam int CfgHistory = 64;
+  localparam real CfgPeriod = 20.0;
+  localparam real NearEdge = 0.1;
+  longint unsigned stall_edge = 0;
+  longint unsigned stall_total [StallHistory];
+  realtime stall_edge_time [StallHistory];
+  longint unsigned stall_base_edge [2];
+  longint unsigned stall_base_total [2];
+  int stall_bases = 1;
+  int unsigned cfg_edge = 0;
+  realtime cfg_edge_time [CfgHistory];
+  int stall_reads = 0;
+  int stall_changes = 0;
+  int stall_near = 0;
+  int stall_late = 0;
+  int stall_clears = 0;
+  int stall_clears_met = 0;
+  int stall_clears_near = 0;
+
   function automatic int unsigned xorshift(input int unsigned state);
     int unsigned value;
     value = state;
@@ -604,6 +626,26 @@
     previous_cfg_ack = cfg_ack;
   end
 
+  // stalls sampled at each clk edge, and the edges of a core reset, which act as clears
+  always @(posedge clk) begin : stall_monitor
+    longint unsigned slot;
+    stall_edge++;
+    slot = stall_edge % StallHistory;
+    stall_edge_time[slot] = $realtime;
+    stall_total[slot] = stall_total[(stall_edge - 1) % StallHistory]
+                        + longint'(union_valid === 1'b1 && union_ready === 1'b0);
+    if (rst_n !== 1'b1) begin
+      stall_bases = 1;
+      stall_base_edge[0] = stall_edge;
+      stall_base_total[0] = stall_total[slot];
+    end
+  end
+
+  always @(posedge cfg_clk) begin : cfg_edge_monitor
+    cfg_edge++;
+    cfg_edge_time[cfg_edge % CfgHistory] = $realtime;
+  end
+
   // register port
   task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  output logic [31:0] result, input bit at_once = 1'b0);
@@ -753,11 +795,11 @@
   task automatic run_registers();
     logic [31:0] value;
     logic [31:0] previous;
-    logic [11:0] unmapped [12] = '{12'h028, 12'h02C, 12'h030, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h200,
-                                   12'h400, 12'h424, 12'h800, 12'hFFC};
+    logic [11:0] unmapped [13] = '{12'h02C, 12'h030, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400,
+                                   12'h424, 12'h428, 12'h800, 12'hC28, 12'hFFC};
     logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h1234_5678, 32'h8000_0001};
-    logic [11:0] read_only [7] = '{AddrId, AddrTiles, AddrLastEdges, AddrLastRecords, AddrPeakActive, AddrEdgesMoved,
-                                   AddrSweepCycles};
+    logic [11:0] read_only [8] = '{AddrId, AddrTiles, AddrLastEdges, AddrLastRecords, AddrPeakActive, AddrEdgesMoved,
+                                   AddrSweepCycles, AddrStallCycles};
     int hold_tile;
     int extra;
     int stable;
@@ -775,6 +817,7 @@
     expect_register(AddrEdgesMoved, 32'h0, "reset value of EDGES_MOVED");
     expect_register(AddrSweepCycles, 32'h0, "reset value of SWEEP_CYCLES");
     expect_register(AddrScratch, 32'h0, "reset value of SCRATCH");
+    expect_register(AddrStallCycles, 32'h0, "reset value of STALL_CYCLES");
 
     // read and write
     foreach (patterns[index]) begin
@@ -1056,6 +1099,295 @@
     check_tile_registers("workload");
   endtask
 
+  // stall counter against the stalls seen at the ports
+  function automatic longint unsigned stall_count(input longint unsigned edge_index);
+    return stall_total[edge_index % StallHistory];
+  endfunction
+
+  function automatic bit stall_at(input longint unsigned edge_index);
+    return stall_count(edge_index) != stall_count(edge_index - 1);
+  endfunction
+
+  function automatic longint unsigned clk_edge_after(input realtime moment);
+    longint unsigned edge_index;
+    edge_index = stall_edge;
+    while (edge_index > 0 && stall_edge_time[edge_index % StallHistory] > moment) edge_index--;
+    return edge_index + 1;
+  endfunction
+
+  function automatic realtime cfg_edge_after(input realtime moment, input int count);
+    int unsigned edge_index;
+    edge_index = cfg_edge;
+    while (edge_index > 0 && cfg_edge_time[edge_index % CfgHistory] > moment) edge_index--;
+    return cfg_edge_time[(edge_index + count) % CfgHistory];
+  endfunction
+
+  // The port takes a request four cfg_clk cycles before its acknowledge, and the access is performed at the
+  // third clk edge after that, or at the fourth when the first one follows the cfg_clk edge within NearEdge.
+  task automatic locate_access(input bit plain, output longint unsigned access_edge, output bit near);
+    realtime take_time;
+    longint unsigned first;
+    take_time = ack_time - 4 * CfgPeriod;
+    if (plain && !(take_time > request_time && take_time <= request_time + CfgPeriod))
+      fail($sformatf("a request raised at %0.3f ns was acknowledged at %0.3f ns, not four cfg_clk cycles after the next edge",
+                     request_time, ack_time));
+    first = clk_edge_after(take_time);
+    access_edge = first + 2;
+    near = stall_edge_time[first % StallHistory] - take_time < NearEdge;
+  endtask
+
+  // the value that the table of counters gives for a read at edge read_edge, counted from one clear edge
+  function automatic logic [31:0] stall_expected(input longint unsigned read_edge, input int base);
+    if (read_edge - 2 > stall_base_edge[base]) return 32'(stall_count(read_edge - 2) - stall_base_total[base]);
+    return 32'd0;
+  endfunction
+
+  task automatic check_stall_read(input logic [31:0] value, input longint unsigned read_edge, input bit near,
+                                  input string what);
+    logic [31:0] allowed [$];
+    bit matched [2];
+    string listed;
+    for (int late = 0; late <= int'(near); late++)
+      for (int base = 0; base < stall_bases; base++) allowed.push_back(stall_expected(read_edge + late, base));
+    stall_reads++;
+    if (near) stall_near++;
+    if (!(value inside {allowed})) begin
+      listed = "";
+      foreach (allowed[index]) listed = {listed, $sformatf(" %0d", allowed[index])};
+      fail($sformatf("%s: STALL_CYCLES read at clk edge %0d returned %0d, the stalls at the ports give%s (counted from edge %0d)",
+                     what, read_edge, value, listed, stall_base_edge[0]));
+    end
+    if (near && !(value inside {allowed[0:stall_bases - 1]})) stall_late++;
+
+    // A clear taken near a clk edge leaves two clear edges open. The first read that tells them apart
+    // settles it, so later reads are held to that edge alone.
+    if (stall_bases == 2) begin
+      for (int base = 0; base < 2; base++) begin
+        matched[base] = 1'b0;
+        for (int late = 0; late <= int'(near); late++)
+          if (value == stall_expected(read_edge + late, base)) matched[base] = 1'b1;
+      end
+      if (matched[0] != matched[1]) begin
+        stall_bases = 1;
+        if (matched[1]) begin
+          stall_base_edge[0] = stall_base_edge[1];
+          stall_base_total[0] = stall_base_total[1];
+        end
+      end
+    end
+
+    // the counter steps at the access edge, and only the value before the step is accepted
+    if (!near && stall_at(read_edge - 1)) begin
+      stall_changes++;
+      if (stall_changes <= 4)
+        $display("%s: read at clk edge %0d met a change of STALL_CYCLES at that edge and returned %0d, the value before it",
+                 what, read_edge, value);
+    end
+    if (near && stall_near <= 4)
+      $display("%s: request taken within %0.0f ps of a clk edge, read at clk edge %0d or %0d accepted, %0d returned", what,
+               NearEdge * 1000.0, read_edge, read_edge + 1, value);
+  endtask
+
+  task automatic stall_read(input string what, output logic [31:0] value, input bit at_once = 1'b0,
+                            input logic [11:0] address = AddrStallCycles);
+    longint unsigned read_edge;
+    bit near;
+    register_access(1'b0, address, '0, value, at_once);
+    locate_access(!at_once, read_edge, near);
+    check_stall_read(value, read_edge, near, what);
+  endtask
+
+  task automatic stall_clear(output longint unsigned clear_edge, output bit near);
+    register_write(AddrControl, 32'h3);
+    locate_access(1'b1, clear_edge, near);
+    stall_bases = near ? 2 : 1;
+    for (int late = 0; late < stall_bases; late++) begin
+      stall_base_edge[late] = clear_edge + late;
+      stall_base_total[late] = stall_count(clear_edge + late);
+    end
+    stall_clears++;
+    if (stall_at(clear_edge - 1) || stall_at(clear_edge)) begin
+      stall_clears_met++;
+      if (stall_clears_met <= 3)
+        $display("COUNTER_CLEAR at clk edge %0d, %0d stalls at edges %0d and %0d dropped", clear_edge,
+                 int'(stall_at(clear_edge - 1)) + int'(stall_at(clear_edge)), clear_edge - 1, clear_edge);
+    end
+    if (near) begin
+      stall_clears_near++;
+      if (stall_clears_near <= 2)
+        $display("COUNTER_CLEAR taken within %0.0f ps of a clk edge, clear at clk edge %0d or %0d accepted",
+                 NearEdge * 1000.0, clear_edge, clear_edge + 1);
+    end
+  endtask
+
+  task automatic wait_stalling(input string what);
+    int waited;
+    waited = 0;
+    while (union_valid !== 1'b1 || union_ready !== 1'b0) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 200000) fail($sformatf("%s: no output stall in %0d cycles", what, waited));
+    end
+  endtask
+
+  // STALL_CYCLES against the stalls at the ports, with clears and resets while it counts
+  task automatic run_stall_cycles();
+    logic [31:0] value;
+    logic [31:0] previous;
+    logic [31:0] prior [3];
+    logic [11:0] neighbours [4] = '{12'h02C, 12'h428, 12'h828, 12'hC28};
+    longint unsigned clear_edge;
+    longint unsigned read_edge;
+    longint unsigned first;
+    realtime rise_time;
+    realtime flag_time;
+    realtime take_time;
+    realtime expected_take;
+    bit clear_near;
+    bit near;
+    bit late_allowed;
+    int choice;
+
+    read_lanes();
+    stall_read("first read", value);
+
+    // random union_ready while the tiles stream
+    stream_passes = 1000;
+    for (int index = 0; index < 150; index++) begin
+      main_random = xorshift(main_random);
+      wait_core_cycles(main_random % 256);
+      main_random = xorshift(main_random);
+      choice = main_random % 16;
+      case (choice)
+        0: stall_clear(clear_edge, clear_near);
+        1: begin
+          wait_stalling("COUNTER_CLEAR under random union_ready");
+          stall_clear(clear_edge, clear_near);
+        end
+        2: begin
+          register_write(AddrStallCycles, main_random);
+          stall_read("STALL_CYCLES after a write to it", value);
+        end
+        3: begin
+          register_write(AddrControl, 32'h1);
+          stall_read("STALL_CYCLES after a write of CONTROL without COUNTER_CLEAR", value);
+        end
+        4: stall_read("STALL_CYCLES read with address bits 1:0 set", value, 1'b0, AddrStallCycles + 12'd3);
+        default: stall_read("random union_ready", value);
+      endcase
+    end
+    if (stall_changes == 0) fail("no read of STALL_CYCLES met a change");
+
+    // neighbouring addresses stay unmapped while it counts
+    ready_force = 0;
+    wait_stalling("neighbouring addresses");
+    wait_core_cycles(200);
+    stall_read("before reading the neighbouring addresses", value);
+    if (value == 32'h0) fail("STALL_CYCLES is 0 with union_ready held low");
+    foreach (neighbours[index]) expect_register(neighbours[index], 32'h0, "unmapped address while STALL_CYCLES counts");
+
+    // union_ready held low, so every clk edge is a stall
+    for (int index = 0; index < 24; index++) begin
+      main_random = xorshift(main_random);
+      wait_core_cycles(main_random % 64);
+      if (index % 3 == 0) stall_clear(clear_edge, clear_near);
+      else stall_read("union_ready held low", value);
+    end
+    ready_force = -1;
+
+    // COUNTER_CLEAR clears the three counters together
+    for (int attempt = 0; attempt < 40; attempt++) begin
+      register_read(AddrSweepCycles, prior[0]);
+      register_read(AddrEdgesMoved, prior[1]);
+      stall_read("before COUNTER_CLEAR of the three counters", prior[2]);
+      if (prior[0] > 2000 && prior[1] > 2000 && prior[2] > 100) break;
+      wait_core_cycles(2000);
+    end
+    if (!(prior[0] > 2000 && prior[1] > 2000 && prior[2] > 100))
+      fail($sformatf("the counters stayed low before the clear: SWEEP_CYCLES %0d, EDGES_MOVED %0d, STALL_CYCLES %0d",
+                     prior[0], prior[1], prior[2]));
+    stall_clear(clear_edge, clear_near);
+    register_read(AddrSweepCycles, value);
+    locate_access(1'b1, read_edge, near);
+    if (longint'(value) > longint'(read_edge + near - clear_edge))
+      fail($sformatf("SWEEP_CYCLES reads %0d at clk edge %0d after COUNTER_CLEAR at edge %0d (%0d before)", value, read_edge,
+                     clear_edge, prior[0]));
+    register_read(AddrEdgesMoved, value);
+    locate_access(1'b1, read_edge, near);
+    if (longint'(value) > longint'(read_edge + near - clear_edge) * lanes)
+      fail($sformatf("EDGES_MOVED reads %0d at clk edge %0d after COUNTER_CLEAR at edge %0d (%0d before)", value, read_edge,
+                     clear_edge, prior[1]));
+    stall_read("after COUNTER_CLEAR of the three counters", value);
+    $display("COUNTER_CLEAR at clk edge %0d with SWEEP_CYCLES %0d, EDGES_MOVED %0d and STALL_CYCLES %0d", clear_edge,
+             prior[0], prior[1], prior[2]);
+
+    // core reset while it counts, then a read in the first cycle after it
+    ready_force = 0;
+    wait_stalling("core reset");
+    wait_core_cycles(300);
+    stall_read("before the core reset", previous);
+    if (previous == 32'h0) fail("STALL_CYCLES is 0 before the core reset");
+    #0.311;
+    core_reset(100.0);
+    rise_time = $realtime;
+    stall_read("first cycle after the core reset", value, 1'b1);
+    if (value != 32'h0) fail($sformatf("STALL_CYCLES reads %0d in the first access after the core reset", value));
+    first = clk_edge_after(rise_time);
+    flag_time = stall_edge_time[(first + 2) % StallHistory];
+    expected_take = cfg_edge_after(flag_time, 3);
+    late_allowed = stall_edge_time[first % StallHistory] - rise_time < NearEdge
+                   || cfg_edge_after(flag_time, 1) - flag_time < NearEdge;
+    take_time = ack_time - 4 * CfgPeriod;
+    if (!(take_time == expected_take || (late_allowed && take_time == expected_take + CfgPeriod)))
+      fail($sformatf("a request raised as the core reset ended was taken at %0.3f ns, expected %0.3f ns", take_time,
+                     expected_take));
+    wait_stalling("after the core reset");
+    wait_core_cycles(300);
+    stall_read("counting again after the core reset", value);
+    if (value == 32'h0) fail("STALL_CYCLES does not count after the core reset");
+    $display("core reset: STALL_CYCLES %0d before it, 0 in the first access after it, %0d later", previous, value);
+
+    // register-port reset alone while it counts
+    stall_read("before the register-port reset", previous);
+    @(negedge cfg_clk);
+    #3.7;
+    port_reset(80.0);
+    rise_time = $realtime;
+    stall_read("first cycle after the register-port reset", value, 1'b1);
+    if (value <= previous) fail($sformatf("STALL_CYCLES went from %0d to %0d across the register-port reset", previous, value));
+    take_time = ack_time - 4 * CfgPeriod;
+    expected_take = cfg_edge_after(rise_time, 5);
+    if (take_time != expected_take)
+      fail($sformatf("a request raised as the register-port reset ended was taken at %0.3f ns, expected %0.3f ns", take_time,
+                     expected_take));
+    $display("register-port reset: STALL_CYCLES %0d before it, %0d in the first access after it", previous, value);
+    wait_core_cycles(300);
+    stall_read("after the register-port reset", value);
+
+    // both resets while it counts
+    #0.517;
+    fork
+      core_reset(100.0);
+      port_reset(80.0);
+    join
+    stall_read("first cycle after both resets", value, 1'b1);
+    if (value != 32'h0) fail($sformatf("STALL_CYCLES reads %0d in the first access after both resets", value));
+    wait_stalling("after both resets");
+    wait_core_cycles(300);
+    stall_read("counting again after both resets", value);
+    if (value == 32'h0) fail("STALL_CYCLES does not count after both resets");
+    $display("both resets: STALL_CYCLES 0 in the first access after them, %0d later", value);
+    ready_force = -1;
+
+    if (stall_clears_met == 0) fail("no COUNTER_CLEAR met a stall");
+    $display("STALL_CYCLES: %0d reads, %0d of them at an edge where it changed, each held to the value before the change",
+             stall_reads, stall_changes);
+    $display("STALL_CYCLES: %0d reads taken near a clk edge, %0d of them performed one edge later", stall_near,
+             stall_late);
+    $display("STALL_CYCLES: %0d clears, %0d of them met a stall, %0d taken near a clk edge", stall_clears,
+             stall_clears_met, stall_clears_near);
+  endtask
+
   // watchdog
   initial begin : watchdog
     if ($value$plusargs("timeout_us=%f", timeout_us)) ;
@@ -1071,7 +1403,7 @@
     if ($value$plusargs("gap_percent=%d", gap_percent)) ;
     if ($value$plusargs("ready_percent=%d", ready_percent)) ;
     if ($value$plusargs("offset_step_ps=%d", offset_step_ps)) ;
-    if (case_name == "" && !(test_name inside {"stream", "registers", "resets", "reset_sweep", "workload"})) begin
+    if (case_name == "" && !(test_name inside {"stream", "registers", "resets", "reset_sweep", "workload", "stall_cycles"})) begin
       case_name = test_name;
       test_name = "stream";
     end
@@ -1106,9 +1438,13 @@
     case (test_name)
       "stream": run_stream(1);
       "registers": run_registers();
-      "resets": run_resets();
+      "resets": begin
+        run_resets();
+        run_stall_cycles();
+      end
       "reset_sweep": run_reset_sweep();
       "workload": run_workload();
+      "stall_cycles": run_stall_cycles();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("%0d core cycles", cycle);
