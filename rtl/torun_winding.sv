module torun_winding #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             chunk_valid,
  input  logic             chunk_first,
  input  logic [LANES-1:0] record_valid,
  input  logic [LANES-1:0] record_sign,
  output logic [LANES-1:0] on_boundary
);

  localparam int LEVELS = $clog2(LANES);

  logic signed [11:0] carry_q;
  logic signed [11:0] base;
  logic signed [4:0]  partial [LEVELS+1][LANES];
  logic signed [11:0] count_after [LANES];
  logic signed [11:0] count_before [LANES];

  // prefix sums of the chunk, log depth
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (!record_valid[i]) begin
        partial[0][i] = 5'sd0;
      end else if (record_sign[i]) begin
        partial[0][i] = -5'sd1;
      end else begin
        partial[0][i] = 5'sd1;
      end
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < LANES; i++) begin
        if (i >= (1 << level)) begin
          partial[level + 1][i] = partial[level][i] + partial[level][i - (1 << level)];
        end else begin
          partial[level + 1][i] = partial[level][i];
        end
      end
    end
  end

  // running count in read order
  assign base = chunk_first ? 12'sd0 : carry_q;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      count_after[i] = base + 12'(partial[LEVELS][i]);
    end
    count_before[0] = base;
    for (int i = 1; i < LANES; i++) begin
      count_before[i] = count_after[i - 1];
    end
  end

  // on the boundary when exactly one of the counts either side is zero
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      on_boundary[i] = record_valid[i] && ((count_before[i] == 12'sd0) != (count_after[i] == 12'sd0));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_q <= 12'sd0;
    end else if (chunk_valid) begin
      carry_q <= count_after[LANES - 1];
    end
  end

endmodule
