module torun_sram_active (
  input  logic         clk,

  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data,

  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (read_enable | write_enable),
    .we_in   (write_enable),
    .addr_in (write_enable ? write_address : read_address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  single_access : assert property (@(posedge clk) !(read_enable && write_enable))
    else $error("active-list macro asked to read and write in one cycle");

endmodule
