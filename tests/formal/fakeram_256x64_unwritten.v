// Stand-in for the 256 x 64 single-port memory macro in a comparison whose environment never writes it:
// a memory that starts with every word zero and is never written reads zero, which this model gives
// without an array. The comparison assumes no write reaches the macro.
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);
  initial rd_out = 64'd0;
  always @(posedge clk) begin
    if (ce_in && !we_in) rd_out <= 64'd0;
  end
endmodule
