module torun_solver (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,

  input  logic               pair_valid,
  input  logic signed [26:0] left_slope,
  input  logic signed [27:0] left_x,
  input  logic signed [26:0] right_slope,
  input  logic signed [27:0] right_x,

  input  logic               clear,
  output logic [10:0]        bound_min
);

  localparam logic [10:0] FAR = 11'd1024;

  logic signed [27:0] slope_gap_less_one;
  logic signed [28:0] x_gap;
  logic [4:0]         shift;

  logic               valid_q;
  logic               closing_q;
  logic [4:0]         shift_q;
  logic signed [28:0] x_gap_q;
  logic [28:0]        distance;
  logic [10:0]        bound;
  logic [10:0]        bound_min_q;

  // slope difference less one, and its bit length
  // the shift by the bit length divides by a power of two that is at least the difference
  assign slope_gap_less_one = 28'(left_slope) + ~28'(right_slope);
  assign x_gap = 29'(right_x) - 29'(left_x);

  // thermometer of the leading one, then its count in binary
  logic [31:0] reach;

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (advance) begin
      valid_q <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      closing_q <= !slope_gap_less_one[27];
      shift_q <= shift;
      x_gap_q <= x_gap;
    end
  end

  // scanlines before the pair can cross
  assign distance = 29'(x_gap_q) >> shift_q;

  always_comb begin
    if (!closing_q) begin
      bound = FAR;
    end else if (x_gap_q < 0) begin
      bound = 11'd0;
    end else if (distance >= 29'(FAR)) begin
      bound = FAR;
    end else begin
      bound = distance[10:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_min_q <= FAR;
    end else if (advance) begin
      if (clear) begin
        bound_min_q <= valid_q ? bound : FAR;
      end else if (valid_q && bound < bound_min_q) begin
        bound_min_q <= bound;
      end
    end
  end

  assign bound_min = bound_min_q;

endmodule
