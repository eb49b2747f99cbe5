module torun_emit_bound #(
  parameter int LANES = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // chunks as they are pushed to the active list's write register
  input  logic                          push,
  input  logic                          push_chunk,
  input  logic                          push_end,
  input  logic                          push_copy,
  input  logic [$clog2(512/LANES)-1:0]  push_word,
  input  logic [LANES*64-1:0]           push_data,
  input  logic [9:0]                    push_records,

  // the chunk that the sweep control may read in this cycle, with its pass's scanline and boundary step
  input  logic                          read_copy,
  input  logic [$clog2(512/LANES)-1:0]  read_word,
  input  logic [9:0]                    read_y,
  input  logic                          read_apply,
  input  logic                          read_enable,

  // records that the chunk read now, and the chunks in the read and step stages, can emit at most
  output logic [3:0]                    issue_bound,
  output logic [3:0]                    read_bound,
  output logic [3:0]                    step_bound,

  // records emitted by the chunk in the emit stage, for the check
  input  logic [LANES-1:0]              chunk_emit
);

  localparam int WORD_BITS = $clog2(512 / LANES);
  localparam int ENTRIES = 2 * (512 / LANES);

  function automatic logic [3:0] count_ones(input logic [LANES-1:0] mask);
    logic [3:0] sum [LANES];
    for (int i = 0; i < LANES; i++) begin
      sum[i] = 4'(mask[i]);
    end
    for (int width = 1; width < LANES; width = width * 2) begin
      for (int i = 0; i + width < LANES; i = i + 2 * width) begin
        sum[i] = sum[i] + sum[i + width];
      end
    end
    count_ones = sum[0];
  endfunction

  // The pass after a chunk is written reads it in the same lanes and counts winding over it in the same order, so
  // the boundary state that it applies is known here. A record of that pass emits only if it is marked and leaves
  // the boundary, which needs a pass that applies the boundary, or if it ends while marked or on the boundary. It
  // ends only at a scanline not below its y_end, and the pass's scanline is never above the list's smallest
  // y_end, so only the records at the chunk's smallest y_end can end, and only when that is the pass's scanline.

  // write register, one cycle after the push, as the memory is written
  logic                   write_valid_q;
  logic                   write_end_q;
  logic                   write_copy_q;
  logic [WORD_BITS-1:0]   write_word_q;
  logic [9:0]             write_records_q;
  logic [LANES-1:0]       write_sign_q;
  logic [9:0]             write_y_end_q [LANES];
  logic [9:0]             write_join_q [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= push && push_chunk;
    end
  end

  always_ff @(posedge clk) begin
    if (push && push_chunk) begin
      write_end_q <= push_end;
      write_copy_q <= push_copy;
      write_word_q <= push_word;
      write_records_q <= push_records;
      for (int i = 0; i < LANES; i++) begin
        write_sign_q[i] <= push_data[i * 64 + 53];
        write_y_end_q[i] <= push_data[i * 64 + 16 +: 10];
        write_join_q[i] <= push_data[i * 64 + 54 +: 10];
      end
    end
  end

  // records of the chunk: all lanes, but the pass's last chunk only up to its record count
  logic [LANES-1:0] write_mask;
  logic [9:0]       last_count;

  assign last_count = ((write_records_q - 10'd1) & 10'(LANES - 1)) + 10'd1;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      write_mask[i] = !write_end_q || 10'(i) < last_count;
    end
  end

  // winding over the pass's output chunks in order, as the next pass counts it
  logic [LANES-1:0] on_boundary;

  torun_winding #(
    .LANES (LANES)
  ) u_winding (
    .clk          (clk),
    .rst_n        (rst_n),
    .chunk_valid  (write_valid_q),
    .chunk_first  (write_word_q == '0),
    .record_valid (write_mask),
    .record_sign  (write_sign_q),
    .on_boundary  (on_boundary)
  );

  // per chunk: records that leave the boundary, the smallest y_end, and the records at it that can emit on ending
  logic [LANES-1:0] leave;
  logic [LANES-1:0] at_end;
  logic [9:0]       end_min;

  always_comb begin
    end_min = 10'h3FF;
    for (int i = 0; i < LANES; i++) begin
      leave[i] = write_mask[i] && write_join_q[i] != write_y_end_q[i] && !on_boundary[i];
      if (write_mask[i] && write_y_end_q[i] < end_min) begin
        end_min = write_y_end_q[i];
      end
    end
    for (int i = 0; i < LANES; i++) begin
      at_end[i] = write_mask[i] && write_y_end_q[i] == end_min
                  && (on_boundary[i] || write_join_q[i] != write_y_end_q[i]);
    end
  end

  // one entry for each word of each copy, since a pass reads a word from one copy while it writes the other
  logic [3:0] table_leave_q [ENTRIES];
  logic [3:0] table_end_q   [ENTRIES];
  logic [9:0] table_y_end_q [ENTRIES];

  always_ff @(posedge clk) begin
    if (write_valid_q) begin
      table_leave_q[{write_copy_q, write_word_q}] <= count_ones(leave);
      table_end_q[{write_copy_q, write_word_q}] <= count_ones(at_end);
      table_y_end_q[{write_copy_q, write_word_q}] <= end_min;
    end
  end

  // bound of the chunk that may be read now
  logic [3:0] entry_leave;
  logic [3:0] entry_end;
  logic [9:0] entry_y_end;
  logic [3:0] ending;
  logic [4:0] bound_sum;

  assign entry_leave = table_leave_q[{read_copy, read_word}];
  assign entry_end = table_end_q[{read_copy, read_word}];
  assign entry_y_end = table_y_end_q[{read_copy, read_word}];
  assign ending = read_y > entry_y_end ? 4'(LANES) : read_y == entry_y_end ? entry_end : 4'd0;
  assign bound_sum = (read_apply ? 5'(entry_leave) : 5'd0) + 5'(ending);
  assign issue_bound = bound_sum > 5'(LANES) ? 4'(LANES) : bound_sum[3:0];

  // the bounds follow their chunks through the read and step stages to the emit stage
  logic [3:0] read_bound_q;
  logic [3:0] step_bound_q;
  logic [3:0] emit_bound_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bound_q <= '0;
      step_bound_q <= '0;
      emit_bound_q <= '0;
    end else begin
      read_bound_q <= read_enable ? issue_bound : 4'd0;
      step_bound_q <= read_bound_q;
      emit_bound_q <= step_bound_q;
    end
  end

  assign read_bound = read_bound_q;
  assign step_bound = step_bound_q;

  // checks start after two cycles of reset, because the state is random before
  /* verilator lint_off PROCASSINIT */
  logic [1:0] reset_seen = 2'b00;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen[1]) begin
      emit_within_bound : assert (count_ones(chunk_emit) <= emit_bound_q)
        else $error("a chunk emitted %0d records against a bound of %0d", count_ones(chunk_emit), emit_bound_q);
    end
  end

endmodule
