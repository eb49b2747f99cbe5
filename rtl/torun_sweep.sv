module torun_sweep #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic [63:0]  head_record,
  input  logic [27:0]  head_x,
  output logic         head_pop,
  input  logic         next_valid,
  input  logic [9:0]   next_y,
  input  logic         tile_end,
  input  logic [11:0]  tile_edges,
  input  logic         tile_edge_overflow,
  output logic         token_take,

  output logic         union_valid,
  input  logic         union_ready,
  output logic [127:0] union_data,

  output logic         tile_done,
  output logic [63:0]  tile_record,
  output logic [9:0]   peak_active,
  output logic [3:0]   moved,
  output logic         sweep_cycle,
  output logic         sweep_busy
);

  assign head_pop = 1'b0;
  assign token_take = 1'b0;
  assign union_valid = 1'b0;
  assign union_data = '0;
  assign tile_done = 1'b0;
  assign tile_record = '0;
  assign peak_active = '0;
  assign moved = '0;
  assign sweep_cycle = 1'b0;
  assign sweep_busy = 1'b0;

endmodule
