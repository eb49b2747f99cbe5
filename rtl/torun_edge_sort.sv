module torun_edge_sort (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tile_loaded,
  input  logic [11:0]  tile_edges,
  input  logic         tile_overflow,

  output logic         sort_buffer,
  output logic [7:0]   sort_enable,
  output logic         sort_write,
  output logic [7:0]   sort_address,
  output logic [63:0]  sort_wdata,
  input  logic [511:0] sort_rdata,

  output logic         tile_sorted,
  output logic [11:0]  sorted_edges,
  output logic         sorted_overflow,

  output logic         sort_busy
);

  assign sort_buffer = 1'b0;
  assign sort_enable = '0;
  assign sort_write = 1'b0;
  assign sort_address = '0;
  assign sort_wdata = '0;
  assign tile_sorted = 1'b0;
  assign sorted_edges = '0;
  assign sorted_overflow = 1'b0;
  assign sort_busy = 1'b0;

endmodule
