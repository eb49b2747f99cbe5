module torun_vertex_in (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         vertex_valid,
  output logic         vertex_ready,
  input  logic [127:0] vertex_data,

  input  logic         ctrl_enable,
  input  logic         enable_hold,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [1:0]   beat_kind0,
  output logic [15:0]  beat_x0,
  output logic [9:0]   beat_y0,
  output logic [1:0]   beat_kind1,
  output logic [15:0]  beat_x1,
  output logic [9:0]   beat_y1,

  output logic         in_busy
);

  assign vertex_ready = 1'b0;
  assign beat_valid = 1'b0;
  assign beat_kind0 = '0;
  assign beat_x0 = '0;
  assign beat_y0 = '0;
  assign beat_kind1 = '0;
  assign beat_x1 = '0;
  assign beat_y1 = '0;
  assign in_busy = 1'b0;

endmodule
