--- a/design.json
+++ b/design.json
@@ -62,12 +62,12 @@
       "+test=stream +case=directed +seed=1 +sweep_cycles=66799",
       "+test=stream +case=random1 +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
       "+test=stream +case=random2 +seed=3",
-      "+test=stream +case=random3 +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
+      "+test=stream +case=random3 +seed=4 +verilator+rand+reset+2 +verilator+seed+4 +output_stall",
       "+test=stream +case=random4 +seed=5",
       "+test=stream +case=contract_active +seed=6",
       "+test=stream +case=contract_edges +seed=7",
       "+test=registers +case=directed +seed=8",
-      "+test=resets +case=random1 +seed=9",
+      "+test=resets +case=random1 +seed=9 +output_stall",
       "+test=reset_sweep +access=read +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
       "+test=reset_sweep +access=write +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
       "+test=workload"
--- a/tb/torun_pbe_tb.sv
+++ b/tb/torun_pbe_tb.sv
@@ -177,6 +177,18 @@
   int stall_clears_met = 0;
   int stall_clears_near = 0;
 
+  // OUTPUT_STALL against the same stalls, from the edge of its last clear
+  longint unsigned flag_base_edge [2];
+  longint unsigned flag_base_total [2];
+  int flag_bases = 1;
+  int flag_reads = 0;
+  int flag_near = 0;
+  int flag_set_before = 0;
+  int flag_set_at = 0;
+  int flag_clears = 0;
+  int flag_clears_kept = 0;
+  int flag_clears_dropped = 0;
+
   function automatic int unsigned xorshift(input int unsigned state);
     int unsigned value;
     value = state;
@@ -638,6 +650,9 @@
       stall_bases = 1;
       stall_base_edge[0] = stall_edge;
       stall_base_total[0] = stall_total[slot];
+      flag_bases = 1;
+      flag_base_edge[0] = stall_edge;
+      flag_base_total[0] = stall_total[(stall_edge - 1) % StallHistory];
     end
   end
 
@@ -678,6 +693,7 @@
     ack_tiles = tiles_received;
     if ($isunknown(result)) fail($sformatf("cfg_rdata has unknown bits at the ack of %03h: %08h", address, result));
     if (write && result != 0) fail($sformatf("cfg_rdata is %08h with the ack of a write", result));
+    if (write && address[11:2] == AddrStatus[11:2] && data[3]) note_flag_clear(!at_once);
     @(negedge cfg_clk);
     cfg_req = 1'b0;
   endtask
@@ -731,7 +747,7 @@
       peak = last_end_record[13] ? TileActive : tile_peak_active[last_end_tile];
       expect_register(AddrPeakActive, peak, $sformatf("%s, PEAK_ACTIVE of tile %0d", what, last_end_tile));
     end
-    expect_register(AddrStatus, {30'd0, status_seen}, {what, ", STATUS"});
+    expect_status({1'b0, status_seen}, {what, ", STATUS"});
     register_read(AddrSweepCycles, sweep);
     register_read(AddrEdgesMoved, moved);
     if (longint'(sweep) > longint'(cycle - clear_cycle))
@@ -745,16 +761,20 @@
   endtask
 
   task automatic clear_status(input string what);
-    if (status_seen == 2'b00) return;
-    register_write(AddrStatus, 32'hFFFF_FFF8);
-    expect_register(AddrStatus, {30'd0, status_seen}, {what, ", STATUS after writing 0 to its bits"});
+    logic [31:0] value;
+    status_read({what, ", STATUS before its clears"}, value);
+    if (status_seen == 2'b00 && !value[3]) return;
+    register_write(AddrStatus, 32'hFFFF_FFF4);
+    expect_status({1'b0, status_seen}, {what, ", STATUS after writing 0 to its bits"});
     for (int bit_index = 0; bit_index < 2; bit_index++) begin
       if (status_seen[bit_index]) begin
         register_write(AddrStatus, 32'd1 << bit_index);
         status_seen[bit_index] = 1'b0;
-        expect_register(AddrStatus, {30'd0, status_seen}, $sformatf("%s, STATUS after clearing bit %0d", what, bit_index));
+        expect_status({1'b0, status_seen}, $sformatf("%s, STATUS after clearing bit %0d", what, bit_index));
       end
     end
+    register_write(AddrStatus, 32'h8);
+    expect_status({1'b0, status_seen}, {what, ", STATUS after clearing bit 3"});
   endtask
 
   task automatic read_lanes();
@@ -852,7 +872,7 @@
     stream_passes = 1;
     while (board_pass < stream_passes) begin
       check_tiles_in_traffic("TILES while the stream runs");
-      register_read(AddrStatus, value);
+      status_read("STATUS while the stream runs", value);
       if (busy_window_open && !value[2]) fail("STATUS.BUSY is 0 while a tile was in the engine");
       if (busy_window_idle && value[2]) fail("STATUS.BUSY is 1 with the engine empty");
     end
@@ -899,7 +919,7 @@
     end
     if (stable < 2) fail("SWEEP_CYCLES keeps counting with union_ready low");
     expect_register(AddrTiles, tiles_received, "TILES with union_ready low");
-    register_read(AddrStatus, value);
+    status_read("STATUS with union_ready low", value);
     if (!value[2]) fail("STATUS.BUSY is 0 with records waiting at the output");
 
     // counter clear while the sweep counts
@@ -1388,6 +1408,355 @@
              stall_clears_met, stall_clears_near);
   endtask
 
+  // OUTPUT_STALL against the stalls at the ports
+  task automatic note_flag_clear(input bit plain);
+    longint unsigned clear_edge;
+    bit near;
+    locate_access(plain, clear_edge, near);
+    flag_bases = near ? 2 : 1;
+    for (int late = 0; late < flag_bases; late++) begin
+      flag_base_edge[late] = clear_edge + late;
+      flag_base_total[late] = stall_count(clear_edge + late - 1);
+    end
+    flag_clears++;
+  endtask
+
+  // a stall at the edge of the clear is kept, so the window starts at the clear edge itself
+  function automatic logic flag_expected(input longint unsigned read_edge, input int base);
+    return stall_count(read_edge - 1) != flag_base_total[base];
+  endfunction
+
+  task automatic check_flag_read(input logic value, input longint unsigned read_edge, input bit near,
+                                 input string what);
+    logic allowed [$];
+    bit matched [2];
+    longint unsigned clear_edge;
+    for (int late = 0; late <= int'(near); late++)
+      for (int base = 0; base < flag_bases; base++) allowed.push_back(flag_expected(read_edge + late, base));
+    flag_reads++;
+    if (near) flag_near++;
+    if (!(value inside {allowed}))
+      fail($sformatf("%s: OUTPUT_STALL read at clk edge %0d returned %0d, the stalls at the ports since the clear at edge %0d give %0d",
+                     what, read_edge, value, flag_base_edge[0], allowed[0]));
+
+    // a clear taken near a clk edge is settled by the first read that tells its two edges apart
+    if (flag_bases == 2) begin
+      for (int base = 0; base < 2; base++) begin
+        matched[base] = 1'b0;
+        for (int late = 0; late <= int'(near); late++)
+          if (value == flag_expected(read_edge + late, base)) matched[base] = 1'b1;
+      end
+      if (matched[0] != matched[1]) begin
+        flag_bases = 1;
+        if (matched[1]) begin
+          flag_base_edge[0] = flag_base_edge[1];
+          flag_base_total[0] = flag_base_total[1];
+        end
+      end
+    end
+
+    // reads and clears that met the edge of a set
+    clear_edge = flag_base_edge[0];
+    if (near || flag_bases != 1 || read_edge - clear_edge > StallHistory / 2) return;
+    if (stall_count(read_edge - 2) == flag_base_total[0] && stall_at(read_edge - 1)) flag_set_before++;
+    if (stall_count(read_edge - 1) == flag_base_total[0] && stall_at(read_edge)) flag_set_at++;
+    if (stall_at(clear_edge) && stall_count(read_edge - 1) == stall_count(clear_edge)) flag_clears_kept++;
+    if (stall_at(clear_edge - 1) && stall_count(read_edge - 1) == flag_base_total[0]) flag_clears_dropped++;
+  endtask
+
+  task automatic status_read(input string what, output logic [31:0] value, input bit at_once = 1'b0,
+                             input logic [11:0] address = AddrStatus);
+    longint unsigned read_edge;
+    bit near;
+    register_access(1'b0, address, '0, value, at_once);
+    locate_access(!at_once, read_edge, near);
+    if (value[31:4] != '0) fail($sformatf("%s: STATUS reads %08h, bits 31:4 set", what, value));
+    check_flag_read(value[3], read_edge, near, what);
+  endtask
+
+  task automatic expect_status(input logic [2:0] expected, input string what);
+    logic [31:0] value;
+    status_read(what, value);
+    if (value[2:0] !== expected) fail($sformatf("%s: STATUS reads %08h, expected %b in bits 2:0", what, value, expected));
+  endtask
+
+  // union_ready raised a few edges around the clear's access edge, so that the last stall falls before, on or after it
+  task automatic clear_at_stall(input int lead);
+    logic [31:0] value;
+    ready_force = 0;
+    wait_stalling("clear at the end of a stall");
+    fork
+      register_write(AddrStatus, 32'h8);
+      begin
+        @(negedge cfg_clk);
+        @(posedge cfg_clk);
+        repeat (lead) @(posedge clk);
+        @(negedge clk);
+        ready_force = 1;
+      end
+    join
+    status_read("STATUS after a clear at the end of a stall", value);
+    ready_force = -1;
+  endtask
+
+  // From an idle engine the first output beat of a tile follows the driver's release by a fixed number of
+  // cycles, which the last start of the same tile gave. With union_ready low the release is placed so that the
+  // first stall falls on the edge before the read's access edge, or on that edge.
+  int first_output [MaxTiles];
+  int aimed_reads = 0;
+
+  task automatic read_at_first_output(input bit on_access_edge);
+    logic [31:0] value;
+    int tile;
+    int latency;
+    int waits;
+    realtime period;
+    realtime take_time;
+    longint unsigned last_edge;
+    longint unsigned access_edge;
+    longint unsigned release_edge;
+    longint unsigned first_edge;
+
+    // driver held before a tile that starts on a beat of its own, engine empty
+    tile = -1;
+    while (tile < 0) begin
+      for (int index = 1; index < case_tiles && tile < 0; index++)
+        if (tile_first_beat[index] > tile_last_beat[index - 1] && tile_first_beat[index] >= driver_position)
+          tile = index;
+      if (tile < 0) @(negedge clk);
+    end
+    driver_hold = tile_first_beat[tile];
+    ready_force = 1;
+    while (!(driver_position == driver_hold && !vertex_valid && tiles_started == tiles_received)) @(negedge clk);
+    wait_core_cycles(100);
+    ready_force = 0;
+    wait_core_cycles(4);
+    register_write(AddrStatus, 32'h8);
+
+    // access edge of a read raised a few cfg_clk cycles ahead, and the release that puts the first stall beside it
+    latency = first_output[tile] > 0 ? first_output[tile] : 200;
+    last_edge = stall_edge;
+    period = stall_edge_time[last_edge % StallHistory] - stall_edge_time[(last_edge - 1) % StallHistory];
+    waits = int'((latency + 30) * period / CfgPeriod) + 1;
+    take_time = $realtime + waits * CfgPeriod + CfgPeriod / 2;
+    access_edge = last_edge + longint'($floor((take_time - stall_edge_time[last_edge % StallHistory]) / period)) + 3;
+    release_edge = access_edge - 1 - latency + longint'(on_access_edge);
+    fork
+      begin
+        repeat (waits) @(negedge cfg_clk);
+        status_read("STATUS read at the first output of a tile", value, 1'b1);
+      end
+      begin
+        while (stall_edge + 1 < release_edge) @(negedge clk);
+        driver_hold = MaxBeats;
+      end
+    join
+
+    // the first stall gives the tile's latency for its next start
+    wait_stalling("first output of a tile");
+    @(negedge clk);
+    first_edge = release_edge + 1;
+    while (first_edge < stall_edge && !stall_at(first_edge)) first_edge++;
+    aimed_reads++;
+    if (aimed_reads <= 6)
+      $display("tile %0d released at clk edge %0d, first stall at %0d (%0d cycles, %0d expected), read at %0d returned %0d",
+               tile, release_edge, first_edge, first_edge - release_edge, latency, access_edge, value[3]);
+    first_output[tile] = int'(first_edge - release_edge);
+    ready_force = -1;
+  endtask
+
+  // OUTPUT_STALL: set by the stalls at the ports, its clear, the writes and resets that leave it
+  // the OUTPUT_STALL test at the end of another run, from a core reset with the stream stopped
+  task automatic run_output_stall_after();
+    stream_passes = driver_pass + 1;
+    wait_stream_done();
+    stream_passes = 0;
+    core_reset(100.0);
+    run_output_stall();
+  endtask
+
+  task automatic run_output_stall();
+    logic [31:0] value;
+    logic [31:0] set_values [$];
+    logic [31:0] clear_values [$];
+    logic [11:0] addresses [$];
+    logic [11:0] others [5] = '{AddrControl, AddrTiles, AddrScratch, AddrStallCycles, 12'h408};
+    logic [31:0] data;
+    longint unsigned clear_edge;
+    bit clear_near;
+    int reads;
+    int choice;
+    int held_tiles;
+    string unjudged;
+
+    held_tiles = 0;
+    for (int tile = 1; tile < case_tiles; tile++)
+      if (tile_first_beat[tile] > tile_last_beat[tile - 1]) held_tiles++;
+    if (held_tiles == 0) fail($sformatf("case %s has no tile that starts on a beat of its own", case_name));
+
+    read_lanes();
+    expect_status(3'b000, "STATUS after the core reset");
+
+    // union_ready low with no traffic, then high with traffic
+    ready_force = 0;
+    wait_core_cycles(300);
+    expect_status(3'b000, "STATUS with union_ready low and the output idle");
+    ready_force = 1;
+    stream_passes = 1000;
+    for (int index = 0; index < 6; index++) begin
+      wait_core_cycles(400);
+      status_read("STATUS with union_ready high", value);
+    end
+    if (value[3]) fail("OUTPUT_STALL set with union_ready held high");
+
+    // reads and clears at the edge of a set
+    gap_percent = 0;
+    current_gap = 0;
+    for (int index = 0; index < 72; index++) begin
+      main_random = xorshift(main_random);
+      if (index % 3 == 0) clear_at_stall(main_random % 4);
+      else read_at_first_output(main_random[0]);
+    end
+    gap_percent = -1;
+    $display("OUTPUT_STALL: %0d reads where the first stall after a clear fell on the edge before the access, %0d on the access edge",
+             flag_set_before, flag_set_at);
+    $display("OUTPUT_STALL: %0d clears kept by a stall at their edge, %0d with the last stall on the edge before",
+             flag_clears_kept, flag_clears_dropped);
+
+    // random union_ready, long stalls, clears and other writes
+    ready_force = -1;
+    for (int index = 0; index < 150; index++) begin
+      main_random = xorshift(main_random);
+      wait_core_cycles(main_random % 256);
+      main_random = xorshift(main_random);
+      choice = main_random % 16;
+      data = xorshift(main_random);
+      case (choice)
+        0: register_write(AddrStatus, data & 32'hFFFF_FFFC | 32'h8);
+        1: begin
+          wait_stalling("clear under random union_ready");
+          register_write(AddrStatus, 32'h8);
+        end
+        2: register_write(AddrStatus, data & 32'hFFFF_FFF4);
+        3: stall_clear(clear_edge, clear_near);
+        4: register_write(others[data % 5], data & 32'hFFFF_FFFD | 32'h9);
+        5: status_read("STATUS read with address bits 1:0 set", value, 1'b0, AddrStatus + 12'd3);
+        6: stall_read("STALL_CYCLES beside OUTPUT_STALL", value);
+        7: begin
+          ready_force = 0;
+          wait_core_cycles(200 + data % 2000);
+          status_read("STATUS in a long stall", value);
+          ready_force = -1;
+        end
+        default: status_read("STATUS under random union_ready", value);
+      endcase
+      if (choice < 5) status_read("STATUS after a write", value);
+    end
+
+    // set, then no stall, and nothing but its clear may drop it
+    ready_force = 0;
+    wait_stalling("set before the writes that leave it");
+    ready_force = 1;
+    wait_core_cycles(4);
+    status_read("STATUS after a stall", value);
+    if (!value[3]) fail("OUTPUT_STALL is 0 after a stall");
+    register_write(AddrStatus, 32'hFFFF_FFF7);
+    status_seen = 2'b00;
+    status_read("STATUS after writing FFFFFFF7", value);
+    register_write(AddrStatus, 32'h0000_0004);
+    status_read("STATUS after writing 00000004", value);
+    stall_clear(clear_edge, clear_near);
+    status_read("STATUS after COUNTER_CLEAR", value);
+    foreach (others[index]) begin
+      data = others[index] == AddrControl ? 32'hFFFF_FFF9 : 32'hFFFF_FFFF;
+      register_write(others[index], data);
+      status_read($sformatf("STATUS after writing %08h to %03h", data, others[index]), value);
+    end
+    reads = 0;
+    for (int attempt = 0; attempt < 32 && reads < 3; attempt++) begin
+      status_read("STATUS read with random write data", value);
+      if (cfg_wdata[3]) reads++;
+    end
+    if (reads < 3) fail("no read of STATUS carried bit 3 in its write data");
+    @(negedge cfg_clk);
+    #3.7;
+    port_reset(80.0);
+    status_read("STATUS in the first cycle after the register-port reset", value, 1'b1);
+    if (!value[3]) fail("OUTPUT_STALL is 0 after the register-port reset");
+
+    // core reset in a stall, with union_ready high after it and then low
+    ready_force = 0;
+    wait_stalling("core reset");
+    wait_core_cycles(50);
+    #0.311;
+    fork
+      core_reset(100.0);
+      begin
+        #50.0;
+        ready_force = 1;
+      end
+    join
+    status_read("STATUS in the first cycle after the core reset", value, 1'b1);
+    if (value[3]) fail("OUTPUT_STALL is 1 after the core reset with union_ready high");
+    ready_force = 0;
+    wait_stalling("after the core reset");
+    status_read("STATUS in a stall after the core reset", value);
+    if (!value[3]) fail("OUTPUT_STALL is 0 in a stall after the core reset");
+    #0.517;
+    fork
+      core_reset(100.0);
+      port_reset(80.0);
+    join
+    status_read("STATUS in the first cycle after both resets", value, 1'b1);
+    ready_force = -1;
+
+    // The register map is read with the bit set and cleared, the engine idle. The resets restarted the stream,
+    // so one pass leaves TILES at a few tiles, and the counters are cleared, so that their bit 3 reads 0 too.
+    stream_passes = 1;
+    ready_force = 0;
+    wait_stalling("set before the map");
+    ready_force = -1;
+    wait_stream_done();
+    clear_cycle = cycle;
+    stall_clear(clear_edge, clear_near);
+    merged_edges_valid = 1'b0;
+    register_write(AddrScratch, 32'h0);
+    for (int address = 0; address <= 12'h030; address += 4) addresses.push_back(12'(address));
+    addresses.push_back(AddrStatus + 12'd3);
+    addresses.push_back(12'h408);
+    addresses.push_back(12'h808);
+    addresses.push_back(12'hC08);
+    addresses.push_back(12'hFFC);
+    expect_status({1'b0, status_seen}, "STATUS with the engine idle");
+    foreach (addresses[index]) begin
+      register_read(addresses[index], value);
+      set_values.push_back(value);
+    end
+    if (set_values[2] !== {28'd0, 1'b1, 1'b0, status_seen}) fail($sformatf("STATUS reads %08h after a stall", set_values[2]));
+    register_write(AddrStatus, 32'h8);
+    expect_status({1'b0, status_seen}, "STATUS cleared with the engine idle");
+    foreach (addresses[index]) begin
+      register_read(addresses[index], value);
+      clear_values.push_back(value);
+    end
+    unjudged = "";
+    foreach (addresses[index]) begin
+      data = addresses[index][11:2] == AddrStatus[11:2] ? 32'h8 : 32'h0;
+      if ((set_values[index] ^ clear_values[index]) !== data)
+        fail($sformatf("register %03h reads %08h with OUTPUT_STALL set and %08h with it clear", addresses[index],
+                       set_values[index], clear_values[index]));
+      if (clear_values[index][3]) unjudged = {unjudged, $sformatf(" %03h", addresses[index])};
+    end
+    if (unjudged != "") $display("register map: bit 3 reads 1 at%s with OUTPUT_STALL clear", unjudged);
+    check_tile_registers("output stall");
+
+    if (flag_set_before == 0 || flag_set_at == 0)
+      fail("no read of OUTPUT_STALL met the edge at which it was set");
+    if (flag_clears_kept == 0 || flag_clears_dropped == 0)
+      fail("no clear of OUTPUT_STALL met a stall at its edge and at the edge before");
+    $display("OUTPUT_STALL: %0d reads, %0d taken near a clk edge, %0d clears", flag_reads, flag_near, flag_clears);
+  endtask
+
   // watchdog
   initial begin : watchdog
     if ($value$plusargs("timeout_us=%f", timeout_us)) ;
@@ -1403,7 +1772,8 @@
     if ($value$plusargs("gap_percent=%d", gap_percent)) ;
     if ($value$plusargs("ready_percent=%d", ready_percent)) ;
     if ($value$plusargs("offset_step_ps=%d", offset_step_ps)) ;
-    if (case_name == "" && !(test_name inside {"stream", "registers", "resets", "reset_sweep", "workload", "stall_cycles"})) begin
+    if (case_name == "" && !(test_name inside {"stream", "registers", "resets", "reset_sweep", "workload", "stall_cycles",
+                                              "output_stall"})) begin
       case_name = test_name;
       test_name = "stream";
     end
@@ -1436,15 +1806,20 @@
     @(posedge cfg_clk);
 
     case (test_name)
-      "stream": run_stream(1);
+      "stream": begin
+        run_stream(1);
+        if ($test$plusargs("output_stall")) run_output_stall_after();
+      end
       "registers": run_registers();
       "resets": begin
         run_resets();
         run_stall_cycles();
+        if ($test$plusargs("output_stall")) run_output_stall_after();
       end
       "reset_sweep": run_reset_sweep();
       "workload": run_workload();
       "stall_cycles": run_stall_cycles();
+      "output_stall": run_output_stall();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("%0d core cycles", cycle);
