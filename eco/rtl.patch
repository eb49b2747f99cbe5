--- a/rtl/torun_registers.sv
+++ b/rtl/torun_registers.sv
@@ -54,6 +54,7 @@
   logic        enable_q;
   logic        edge_overflow_q;
   logic        active_overflow_q;
+  logic        output_stall_q;
   logic [31:0] tiles_q;
   logic [11:0] last_edges_q;
   logic [15:0] last_records_q;
@@ -68,6 +69,7 @@
   logic        counter_clear;
   logic        status_clear_edge;
   logic        status_clear_active;
+  logic        status_clear_stall;
   logic        stall_read;
   logic [31:0] read_data;
   logic [31:0] stall_read_data;
@@ -89,6 +91,7 @@
   assign counter_clear = write_access && word_addr == ADDR_CONTROL && req_wdata[1];
   assign status_clear_edge = write_access && word_addr == ADDR_STATUS && req_wdata[0];
   assign status_clear_active = write_access && word_addr == ADDR_STATUS && req_wdata[1];
+  assign status_clear_stall = write_access && word_addr == ADDR_STATUS && req_wdata[3];
   assign stall_read = rst_n && access && !req_write && word_addr == ADDR_STALL_CYCLES;
 
   // handshake
@@ -119,7 +122,7 @@
     case (word_addr)
       ADDR_ID:           read_data = ID_VALUE;
       ADDR_CONTROL:      read_data = {31'd0, enable_q};
-      ADDR_STATUS:       read_data = {29'd0, fe_busy | sweep_busy, active_overflow_q, edge_overflow_q};
+      ADDR_STATUS:       read_data = {28'd0, output_stall_q, fe_busy | sweep_busy, active_overflow_q, edge_overflow_q};
       ADDR_TILES:        read_data = tiles_q;
       ADDR_LAST_EDGES:   read_data = {20'd0, last_edges_q};
       ADDR_LAST_RECORDS: read_data = {16'd0, last_records_q};
@@ -178,6 +181,7 @@
     if (!rst_n) begin
       edge_overflow_q <= 1'b0;
       active_overflow_q <= 1'b0;
+      output_stall_q <= 1'b0;
     end else begin
       if (tile_done && tile_record[12]) begin
         edge_overflow_q <= 1'b1;
@@ -189,6 +193,11 @@
       end else if (status_clear_active) begin
         active_overflow_q <= 1'b0;
       end
+      if (union_valid && !union_ready) begin
+        output_stall_q <= 1'b1;
+      end else if (status_clear_stall) begin
+        output_stall_q <= 1'b0;
+      end
     end
   end
 
