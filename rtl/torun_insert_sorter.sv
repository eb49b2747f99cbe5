module torun_insert_sorter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        edge_valid,
  output logic        edge_ready,
  input  logic        edge_token,
  input  logic [63:0] edge_data,

  output logic        head_valid,
  output logic [63:0] head_record,
  output logic [27:0] head_x,
  input  logic        head_pop,

  output logic        next_valid,
  output logic [9:0]  next_y,

  output logic        tile_end,
  output logic [11:0] tile_edges,
  output logic        tile_edge_overflow,
  input  logic        token_take
);

  assign edge_ready = 1'b0;
  assign head_valid = 1'b0;
  assign head_record = '0;
  assign head_x = '0;
  assign next_valid = 1'b0;
  assign next_y = '0;
  assign tile_end = 1'b0;
  assign tile_edges = '0;
  assign tile_edge_overflow = 1'b0;

endmodule
