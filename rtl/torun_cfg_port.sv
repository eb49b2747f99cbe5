module torun_cfg_port (
  input  logic        cfg_clk,
  input  logic        rst_n,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        req_level,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_level,
  input  logic [31:0] ack_rdata,
  input  logic        core_in_reset
);

  assign cfg_ack = 1'b0;
  assign cfg_rdata = '0;
  assign req_level = 1'b0;
  assign req_write = 1'b0;
  assign req_addr = '0;
  assign req_wdata = '0;

endmodule
