module torun_stall_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        union_valid,
  input  logic        union_ready,
  input  logic        clear,
  input  logic        read,
  output logic [31:0] read_data
);

  logic        stall_q;
  logic [31:0] count_q;

  // union_ready arrives late in the cycle, so the stall is registered
  // before it is counted; a clear drops the registered stall too
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
      count_q <= '0;
    end else if (clear) begin
      stall_q <= 1'b0;
      count_q <= '0;
    end else begin
      stall_q <= union_valid && !union_ready;
      count_q <= count_q + 32'(stall_q);
    end
  end

  assign read_data = read ? count_q : '0;

endmodule
