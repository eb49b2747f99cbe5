module torun_emit_bound #(
  parameter int LANES = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // chunks as they are pushed to the active list's write register
  input  logic                          push,
  input  logic                          push_chunk,
  input  logic                          push_end,
  input  logic [$clog2(512/LANES)-1:0]  push_word,
  input  logic [LANES*64-1:0]           push_data,
  input  logic [9:0]                    push_records,

  // issue state of the sweep control, for the chunk that it may read in the next cycle
  input  logic [$clog2(512/LANES)-1:0]  chunk,
  input  logic [9:0]                    pass_y,
  input  logic                          pass_apply,
  input  logic [9:0]                    start_y,
  input  logic                          start_apply,
  input  logic                          issuing,
  input  logic                          start,
  input  logic                          start_read,
  input  logic                          advance,
  input  logic                          read_enable,

  // records that the chunk read now, and the chunks in the read and step stages, can emit at most
  output logic [3:0]                    issue_bound,
  output logic [3:0]                    read_bound,
  output logic [3:0]                    step_bound,

  // records emitted by the chunk in the emit stage, for the check
  input  logic [LANES-1:0]              chunk_emit
);

  localparam int WORD_BITS = $clog2(512 / LANES);
  localparam int WORDS = 512 / LANES;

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
  // the boundary state that it applies is known here. Only a pass that applies the boundary can emit: a marked
  // record that leaves the boundary, or a record on the boundary that ends. A pass steps at most to the list's
  // smallest y_end, and a pass at the same scanline reads no record that ends there, so only the records at the
  // chunk's smallest y_end can end, and only when that is the pass's scanline.

  // write register, one cycle after the push, as the memory is written
  logic                   write_valid_q;
  logic                   write_end_q;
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

  // first half: records that leave the boundary, records on it, and the smallest y_end
  logic [LANES-1:0] leave;
  logic [LANES-1:0] staying;
  logic [9:0]       end_min;

  always_comb begin
    end_min = 10'h3FF;
    for (int i = 0; i < LANES; i++) begin
      leave[i] = write_mask[i] && write_join_q[i] != write_y_end_q[i] && !on_boundary[i];
      staying[i] = write_mask[i] && on_boundary[i];
      if (write_mask[i] && write_y_end_q[i] < end_min) begin
        end_min = write_y_end_q[i];
      end
    end
  end

  logic                   entry_valid_q;
  logic [WORD_BITS-1:0]   entry_word_q;
  logic [3:0]             entry_leave_q;
  logic [LANES-1:0]       entry_staying_q;
  logic [9:0]             entry_y_end_q [LANES];
  logic [9:0]             entry_min_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= write_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid_q) begin
      entry_word_q <= write_word_q;
      entry_leave_q <= count_ones(leave);
      entry_staying_q <= staying;
      entry_y_end_q <= write_y_end_q;
      entry_min_q <= end_min;
    end
  end

  // second half: the records at the smallest y_end, then the table
  logic [LANES-1:0] at_min;
  logic [3:0]       entry_ending;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      at_min[i] = entry_staying_q[i] && entry_y_end_q[i] == entry_min_q;
    end
  end

  assign entry_ending = count_ones(at_min);

  // One entry a word serves both copies, because a pass forms output chunk j no earlier than it reads chunk j.
  logic [3:0] table_leave_q [WORDS];
  logic [3:0] table_ending_q [WORDS];
  logic [9:0] table_y_end_q [WORDS];

  always_ff @(posedge clk) begin
    if (entry_valid_q) begin
      table_leave_q[entry_word_q] <= entry_leave_q;
      table_ending_q[entry_word_q] <= entry_ending;
      table_y_end_q[entry_word_q] <= entry_min_q;
    end
  end

  // smallest y_end of one entry, with the second stage's
  function automatic logic [9:0] y_end_of(input logic [WORD_BITS-1:0] word);
    y_end_of = entry_valid_q && entry_word_q == word ? entry_min_q : table_y_end_q[word];
  endfunction

  // bound of one entry at a pass's scanline and boundary step, all lanes while the entry is still being made
  function automatic logic [3:0] bound_of(input logic [WORD_BITS-1:0] word, input logic [9:0] y, input logic apply);
    logic [3:0] leaving;
    logic [3:0] ending;
    logic [9:0] y_end;
    leaving = table_leave_q[word];
    ending = table_ending_q[word];
    y_end = table_y_end_q[word];
    if (entry_valid_q && entry_word_q == word) begin
      leaving = entry_leave_q;
      ending = entry_ending;
      y_end = entry_min_q;
    end
    if (write_valid_q && write_word_q == word) begin
      bound_of = 4'(LANES);
    end else if (!apply) begin
      bound_of = 4'd0;
    end else begin
      bound_of = leaving + (y == y_end ? ending : 4'd0);
    end
  endfunction

  // The chunk read in the next cycle is the current one, the one after it, or chunk 0 or 1 of a pass that starts
  // now. Each is looked up from registers, and the choice is made last. A launch reads chunk 0 at all lanes,
  // since its scanline is decided in its own cycle.
  logic [WORD_BITS-1:0] chunk_next;
  logic [3:0]           bound_same;
  logic [3:0]           bound_after;
  logic [3:0]           bound_first;
  logic [3:0]           bound_second;
  logic [3:0]           bound_q;

  assign chunk_next = chunk + WORD_BITS'(1);
  assign bound_same = bound_of(chunk, pass_y, pass_apply);
  assign bound_after = bound_of(chunk_next, pass_y, pass_apply);
  assign bound_first = bound_of(WORD_BITS'(0), start_y, start_apply);
  assign bound_second = bound_of(WORD_BITS'(1), start_y, start_apply);

  always_ff @(posedge clk) begin
    if (!rst_n || !issuing) begin
      bound_q <= 4'(LANES);
    end else if (start) begin
      bound_q <= start_read ? bound_second : bound_first;
    end else begin
      bound_q <= advance ? bound_after : bound_same;
    end
  end

  // scanline, boundary step and smallest y_end behind the bound, for the check
  logic                 check_known_q;
  logic [WORD_BITS-1:0] check_word;
  logic [9:0]           check_y_q;
  logic                 check_apply_q;
  logic [9:0]           check_y_end_q;

  assign check_word = start ? WORD_BITS'(start_read) : advance ? chunk_next : chunk;

  always_ff @(posedge clk) begin
    check_known_q <= rst_n && issuing && !(write_valid_q && write_word_q == check_word);
    check_y_q <= start ? start_y : pass_y;
    check_apply_q <= start ? start_apply : pass_apply;
    check_y_end_q <= y_end_of(check_word);
  end

  assign issue_bound = bound_q;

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
      if (read_enable && check_known_q) begin
        read_below_end : assert (check_y_q < check_y_end_q || (check_apply_q && check_y_q == check_y_end_q))
          else $error("chunk read at scanline %0d with its smallest y_end at %0d", check_y_q, check_y_end_q);
      end
    end
  end

endmodule
