module torun_registers #(
  parameter int unsigned LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_level,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_level,
  output logic [31:0] ack_rdata,
  output logic        core_in_reset,

  output logic        ctrl_enable,

  input  logic        tile_done,
  input  logic [63:0] tile_record,
  input  logic [9:0]  peak_active,
  input  logic [3:0]  moved,
  input  logic        sweep_cycle,
  input  logic        sweep_busy,
  input  logic        fe_busy
);

  assign ack_level = 1'b0;
  assign ack_rdata = '0;
  assign core_in_reset = 1'b0;
  assign ctrl_enable = 1'b1;

endmodule
