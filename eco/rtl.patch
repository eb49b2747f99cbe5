--- a/design.json
+++ b/design.json
@@ -19,6 +19,7 @@
     "rtl/torun_union_out.sv",
     "rtl/torun_sweep.sv",
     "rtl/torun_cfg_port.sv",
+    "rtl/torun_stall_counter.sv",
     "rtl/torun_registers.sv",
     "rtl/torun_pbe.sv"
   ],
--- a/rtl/torun_pbe.sv
+++ b/rtl/torun_pbe.sv
@@ -293,7 +293,9 @@
     .moved         (moved),
     .sweep_cycle   (sweep_cycle),
     .sweep_busy    (sweep_busy),
-    .fe_busy       (fe_busy)
+    .fe_busy       (fe_busy),
+    .union_valid   (union_valid),
+    .union_ready   (union_ready)
   );
 
   // scan chains are stitched in the layout, which drives these
--- a/rtl/torun_registers.sv
+++ b/rtl/torun_registers.sv
@@ -24,7 +24,10 @@
   input  logic [3:0]  moved,
   input  logic        sweep_cycle,
   input  logic        sweep_busy,
-  input  logic        fe_busy
+  input  logic        fe_busy,
+
+  input  logic        union_valid,
+  input  logic        union_ready
 );
 
   localparam logic [9:0] ADDR_ID = 10'h000;
@@ -37,6 +40,7 @@
   localparam logic [9:0] ADDR_EDGES_MOVED = 10'h007;
   localparam logic [9:0] ADDR_SWEEP_CYCLES = 10'h008;
   localparam logic [9:0] ADDR_SCRATCH = 10'h009;
+  localparam logic [9:0] ADDR_STALL_CYCLES = 10'h00A;
 
   localparam logic [7:0] LANE_COUNT = 8'(LANES);
   localparam logic [31:0] ID_VALUE = {24'h504200, LANE_COUNT};
@@ -64,7 +68,9 @@
   logic        counter_clear;
   logic        status_clear_edge;
   logic        status_clear_active;
+  logic        stall_read;
   logic [31:0] read_data;
+  logic [31:0] stall_read_data;
 
   // request crossing
   // this synchronizer has no reset, so that the read data stay held while the
@@ -83,6 +89,7 @@
   assign counter_clear = write_access && word_addr == ADDR_CONTROL && req_wdata[1];
   assign status_clear_edge = write_access && word_addr == ADDR_STATUS && req_wdata[0];
   assign status_clear_active = write_access && word_addr == ADDR_STATUS && req_wdata[1];
+  assign stall_read = rst_n && access && !req_write && word_addr == ADDR_STALL_CYCLES;
 
   // handshake
   always_ff @(posedge clk) begin
@@ -120,10 +127,25 @@
       ADDR_EDGES_MOVED:  read_data = edges_moved_q;
       ADDR_SWEEP_CYCLES: read_data = sweep_cycles_q;
       ADDR_SCRATCH:      read_data = scratch_q;
+      ADDR_STALL_CYCLES: read_data = stall_read_data;
       default:           read_data = '0;
     endcase
   end
 
+  // output stall counter
+  // Its read data are 0 except in a read of its own address, because the
+  // layout ORs them into the holding register's input, where every other
+  // address gives 0 in such a read.
+  torun_stall_counter u_stall_counter (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .union_valid (union_valid),
+    .union_ready (union_ready),
+    .clear       (counter_clear),
+    .read        (stall_read),
+    .read_data   (stall_read_data)
+  );
+
   // the holding register is cleared in reset only once the request has gone,
   // because the port may be sampling it across the start of the core reset
   always_ff @(posedge clk) begin
--- a/rtl/torun_stall_counter.sv
+++ b/rtl/torun_stall_counter.sv
@@ -0,0 +1,31 @@
+module torun_stall_counter (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        union_valid,
+  input  logic        union_ready,
+  input  logic        clear,
+  input  logic        read,
+  output logic [31:0] read_data
+);
+
+  logic        stall_q;
+  logic [31:0] count_q;
+
+  // union_ready arrives late in the cycle, so the stall is registered
+  // before it is counted; a clear drops the registered stall too
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stall_q <= 1'b0;
+      count_q <= '0;
+    end else if (clear) begin
+      stall_q <= 1'b0;
+      count_q <= '0;
+    end else begin
+      stall_q <= union_valid && !union_ready;
+      count_q <= count_q + 32'(stall_q);
+    end
+  end
+
+  assign read_data = read ? count_q : '0;
+
+endmodule
