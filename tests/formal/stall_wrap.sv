module stall_wrap (
  input logic clk,
  input logic rst_n,
  input logic union_valid,
  input logic union_ready,
  input logic clear
);

  logic [31:0] count;
  logic [31:0] count_q;
  logic [1:0]  steps = 2'd0;
  logic        stall_q;
  logic        stall_qq;
  logic        drop_q;
  logic        drop_qq;

  // read held high, so the read data are the count
  torun_stall_counter counter (
    .clk         (clk),
    .rst_n       (rst_n),
    .union_valid (union_valid),
    .union_ready (union_ready),
    .clear       (clear),
    .read        (1'b1),
    .read_data   (count)
  );

  // inputs of the last two edges
  always_ff @(posedge clk) begin
    if (steps != 2'd2) steps <= steps + 2'd1;
    count_q <= count;
    stall_q <= union_valid && !union_ready;
    stall_qq <= stall_q;
    drop_q <= !rst_n || clear;
    drop_qq <= drop_q;
  end

  // The counter starts in any state. A stall sampled at one edge is added at the next unless a reset or
  // clear is seen at either edge.
  always_comb begin
    if (steps == 2'd2) begin
      if (drop_q) assert (count == 32'd0);
      else if (drop_qq) assert (count == count_q);
      else if (stall_qq && count_q == 32'hFFFF_FFFF) assert (count == 32'd0);
      else assert (count == count_q + 32'(stall_qq));
    end
  end

endmodule
