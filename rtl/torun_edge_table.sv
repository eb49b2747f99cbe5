module torun_edge_table (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load_buffer,
  input  logic [1:0]   load_write,
  input  logic [10:0]  load_index0,
  input  logic [63:0]  load_record0,
  input  logic [10:0]  load_index1,
  input  logic [63:0]  load_record1,

  input  logic         sort_buffer,
  input  logic [7:0]   sort_enable,
  input  logic         sort_write,
  input  logic [7:0]   sort_address,
  input  logic [63:0]  sort_wdata,
  output logic [511:0] sort_rdata,

  input  logic         tile_sorted,
  input  logic [11:0]  sorted_edges,
  input  logic         sorted_overflow,

  output logic         edge_valid,
  input  logic         edge_ready,
  output logic         edge_token,
  output logic [63:0]  edge_data,

  output logic         buffer_free,

  input  logic         in_busy,
  input  logic         build_busy,
  input  logic         sort_busy,
  output logic         fe_busy
);

  assign sort_rdata = '0;
  assign edge_valid = 1'b0;
  assign edge_token = 1'b0;
  assign edge_data = '0;
  assign buffer_free = 1'b0;
  assign fe_busy = 1'b0;

endmodule
