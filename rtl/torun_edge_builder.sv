module torun_edge_builder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ctrl_enable,
  output logic        enable_hold,

  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [1:0]  beat_kind0,
  input  logic [15:0] beat_x0,
  input  logic [9:0]  beat_y0,
  input  logic [1:0]  beat_kind1,
  input  logic [15:0] beat_x1,
  input  logic [9:0]  beat_y1,

  output logic        load_buffer,
  output logic [1:0]  load_write,
  output logic [10:0] load_index0,
  output logic [63:0] load_record0,
  output logic [10:0] load_index1,
  output logic [63:0] load_record1,

  output logic        tile_loaded,
  output logic [11:0] tile_edges,
  output logic        tile_overflow,

  input  logic        buffer_free,

  output logic        build_busy
);

  assign enable_hold = 1'b0;
  assign beat_ready = 1'b0;
  assign load_buffer = 1'b0;
  assign load_write = '0;
  assign load_index0 = '0;
  assign load_record0 = '0;
  assign load_index1 = '0;
  assign load_record1 = '0;
  assign tile_loaded = 1'b0;
  assign tile_edges = '0;
  assign tile_overflow = 1'b0;
  assign build_busy = 1'b0;

endmodule
