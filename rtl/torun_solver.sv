module torun_solver (
  input  logic               clk,

  input  logic               pair_valid,
  input  logic signed [26:0] left_slope,
  input  logic signed [27:0] left_x,
  input  logic signed [26:0] right_slope,
  input  logic signed [27:0] right_x,

  output logic [10:0]        bound
);

  localparam logic [10:0] FAR = 11'd1024;

  logic signed [27:0] slope_gap_less_one;
  logic signed [28:0] x_gap;
  logic [4:0]         shift;
  logic [31:0]        reach;
  logic [28:0]        distance;
  logic [10:0]        bound_next;
  logic [10:0]        bound_q;

  // slope difference less one, and its bit length
  // the shift by the bit length divides by a power of two that is at least the difference
  assign slope_gap_less_one = 28'(left_slope) + ~28'(right_slope);
  assign x_gap = 29'(right_x) - 29'(left_x);

  // thermometer of the leading one, then its count in binary
  always_comb begin
    reach = '0;
    for (int i = 0; i < 27; i++) begin
      reach[i] = slope_gap_less_one[26:0] >> i != '0;
    end
    for (int k = 0; k < 5; k++) begin
      shift[k] = 1'b0;
      for (int a = 0; a < 32; a++) begin
        if (a * (2 << k) + (1 << k) - 1 < 27) begin
          shift[k] = shift[k] || (reach[a * (2 << k) + (1 << k) - 1]
                                  && !(((a + 1) * (2 << k) - 1 < 32) && reach[((a + 1) * (2 << k) - 1) % 32]));
        end
      end
    end
  end

  // scanlines before the pair can cross, at least one, since every step moves at least one scanline
  assign distance = 29'(x_gap) >> shift;

  always_comb begin
    if (!pair_valid || slope_gap_less_one[27]) begin
      bound_next = FAR;
    end else if (x_gap < 0 || distance == '0) begin
      bound_next = 11'd1;
    end else if (distance >= 29'(FAR)) begin
      bound_next = FAR;
    end else begin
      bound_next = distance[10:0];
    end
  end

  always_ff @(posedge clk) begin
    bound_q <= bound_next;
  end

  assign bound = bound_q;

endmodule
