module torun_edge_sort (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tile_loaded,
  input  logic [11:0]  tile_edges,
  input  logic         tile_overflow,

  output logic         sort_buffer,
  output logic [7:0]   sort_enable,
  output logic         sort_write,
  output logic [7:0]   sort_address,
  output logic [63:0]  sort_wdata,
  input  logic [511:0] sort_rdata,
  output logic         sort_buffer_next,
  output logic [7:0]   sort_enable_next,

  output logic         tile_sorted,
  output logic [11:0]  sorted_edges,
  output logic         sorted_overflow,

  output logic         sort_busy
);

  localparam int unsigned BANKS = 8;
  localparam int unsigned BUCKETS = 32;

  typedef enum logic [2:0] {
    IDLE,
    COUNT,
    PREFIX,
    PERMUTE,
    BUCKET,
    FINISH
  } phase_t;

  phase_t      phase_q;
  logic        pending_q;
  logic [11:0] pending_edges_q;
  logic        pending_overflow_q;
  logic [11:0] edges_q;
  logic        overflow_q;
  logic        buffer_q;
  logic        low_pass_q;
  logic [4:0]  bucket_q;
  logic [11:0] range_start_q;
  logic [11:0] range_end_q;

  // counters, offsets and the high bucket bounds
  logic [11:0]        next_q [BUCKETS];
  logic [11:0]        end_q [BUCKETS];
  logic [11:0]        bound_q [BUCKETS];
  logic [BUCKETS-1:0] done_q;

  function automatic logic [4:0] digit_of(input logic [9:0] y_start, input logic low_pass);
    if (low_pass) begin
      return y_start[4:0];
    end
    return y_start[9:5];
  endfunction

  // tile queue
  logic take;

  assign take = (phase_q == IDLE) && pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (tile_loaded) begin
      pending_q <= 1'b1;
    end else if (take) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_loaded) begin
      pending_edges_q <= tile_edges;
      pending_overflow_q <= tile_overflow;
    end
  end

  // count: eight records a cycle over the range
  logic [7:0]       count_word_q;
  logic [7:0]       count_last_q;
  logic             counting_q;
  logic [BANKS-1:0] count_mask;
  logic [BANKS-1:0] count_mask_low;
  logic [BANKS-1:0] count_mask_high;
  logic [2:0]       range_last;

  assign range_last = range_end_q[2:0] - 3'd1;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      count_mask_low[k] = (count_word_q != range_start_q[10:3]) || (3'(k) >= range_start_q[2:0]);
      count_mask_high[k] = (count_word_q != count_last_q) || (3'(k) <= range_last);
    end
    count_mask = count_mask_low & count_mask_high;
  end

  logic             count1_valid_q;
  logic [BANKS-1:0] count1_mask_q;
  logic             count2_valid_q;
  logic [BANKS-1:0] count2_mask_q;
  logic [4:0]       count2_digit_q [BANKS];
  logic             count3_valid_q;
  logic [3:0]       increment [BUCKETS];
  logic [3:0]       increment_q [BUCKETS];
  logic             count_drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count1_valid_q <= 1'b0;
      count2_valid_q <= 1'b0;
      count3_valid_q <= 1'b0;
    end else begin
      count1_valid_q <= counting_q;
      count2_valid_q <= count1_valid_q;
      count3_valid_q <= count2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    count1_mask_q <= count_mask;
    count2_mask_q <= count1_mask_q;
    for (int k = 0; k < BANKS; k++) begin
      count2_digit_q[k] <= digit_of(sort_rdata[64*k +: 10], low_pass_q);
    end
    increment_q <= increment;
  end

  always_comb begin
    for (int i = 0; i < BUCKETS; i++) begin
      increment[i] = '0;
      for (int k = 0; k < BANKS; k++) begin
        increment[i] = increment[i] + {3'd0, count2_mask_q[k] && (count2_digit_q[k] == 5'(i))};
      end
    end
  end

  assign count_drained = !counting_q && !count1_valid_q && !count2_valid_q && !count3_valid_q;

  // prefix: two buckets a cycle, the pair sum one cycle ahead
  logic [4:0]  pair_q;
  logic        pair_primed_q;
  logic [11:0] base_q;
  logic [11:0] pair_sum_q;
  logic [11:0] count_even;
  logic [11:0] count_odd;
  logic [11:0] base_plus_even;
  logic [11:0] base_plus_pair;
  logic [11:0] next_pair_sum;

  assign count_even = end_q[{pair_q[3:0], 1'b0}];
  assign count_odd = end_q[{pair_q[3:0], 1'b1}];
  assign base_plus_even = base_q + count_even;
  assign base_plus_pair = base_q + pair_sum_q;
  assign next_pair_sum = end_q[{pair_q[3:0] + 4'd1, 1'b0}] + end_q[{pair_q[3:0] + 4'd1, 1'b1}];

  // permute: cycle leading, one read and one write a move
  logic        second_q;
  logic        holding_q;
  logic        fresh_q;
  logic        write_pending_q;
  logic        capture_q;
  logic [10:0] target_q;
  logic [2:0]  read_bank_q;
  logic [4:0]  current_q;
  logic [63:0] held_q;

  logic        open_left;
  logic [4:0]  lowest_open;
  logic [4:0]  held_digit;
  logic [4:0]  select;
  logic [11:0] position;
  logic [11:0] position_next;
  logic        bucket_full;
  logic        chain_end;
  logic        step;
  logic        permute_done;

  always_comb begin
    lowest_open = '0;
    for (int i = BUCKETS - 2; i >= 0; i--) begin
      if (!done_q[i]) begin
        lowest_open = 5'(i);
      end
    end
  end

  assign open_left = !(&done_q[BUCKETS-2:0]);
  assign held_digit = digit_of(held_q[9:0], low_pass_q);
  assign select = holding_q ? held_digit : lowest_open;
  assign position = next_q[select];
  assign position_next = position + 12'd1;
  assign bucket_full = position_next == end_q[select];
  assign chain_end = held_digit == current_q;
  assign step = (phase_q == PERMUTE) && !second_q;
  assign permute_done = step && !holding_q && !open_left;

  // memory requests
  always_comb begin
    sort_enable = '0;
    sort_write = 1'b0;
    sort_address = '0;
    sort_wdata = held_q;
    if (counting_q) begin
      sort_enable = '1;
      sort_address = count_word_q;
    end else if (step && (open_left || holding_q)) begin
      if (!holding_q || !chain_end) begin
        sort_enable[position[2:0]] = 1'b1;
        sort_address = position[10:3];
      end else if (!fresh_q) begin
        sort_enable[position[2:0]] = 1'b1;
        sort_write = 1'b1;
        sort_address = position[10:3];
      end
    end else if ((phase_q == PERMUTE) && second_q && write_pending_q) begin
      sort_enable[target_q[2:0]] = 1'b1;
      sort_write = 1'b1;
      sort_address = target_q[10:3];
    end
  end

  // low pass bucket bounds
  logic [11:0] bucket_end;
  logic [11:0] bucket_size;

  assign bucket_end = bound_q[bucket_q];
  assign bucket_size = bucket_end - range_start_q;

  // control
  phase_t phase_next;
  logic   buffer_next;
  logic   counting_next;
  logic   sorted_next;
  logic   second_next;
  logic   holding_next;

  always_comb begin
    phase_next = phase_q;
    buffer_next = buffer_q;
    counting_next = counting_q;
    sorted_next = 1'b0;
    second_next = second_q;
    holding_next = holding_q;
    case (phase_q)
      IDLE: begin
        if (take) begin
          if (pending_edges_q < 12'd2) begin
            phase_next = FINISH;
          end else begin
            phase_next = COUNT;
            counting_next = 1'b1;
          end
        end
      end
      COUNT: begin
        if (counting_q && (count_word_q == count_last_q)) begin
          counting_next = 1'b0;
        end
        if (count_drained) begin
          phase_next = PREFIX;
        end
      end
      PREFIX: begin
        if (pair_primed_q && (pair_q == 5'd15)) begin
          phase_next = PERMUTE;
          second_next = 1'b0;
          holding_next = 1'b0;
        end
      end
      PERMUTE: begin
        if (permute_done) begin
          if (low_pass_q && (bucket_q == 5'd31)) begin
            phase_next = FINISH;
          end else begin
            phase_next = BUCKET;
          end
        end else if (!second_q) begin
          if (!holding_q) begin
            holding_next = 1'b1;
            second_next = 1'b1;
          end else if (chain_end) begin
            holding_next = 1'b0;
          end else begin
            second_next = 1'b1;
          end
        end else begin
          second_next = 1'b0;
        end
      end
      BUCKET: begin
        if (bucket_size >= 12'd2) begin
          phase_next = COUNT;
          counting_next = 1'b1;
        end else if (bucket_q == 5'd31) begin
          phase_next = FINISH;
        end
      end
      FINISH: begin
        phase_next = IDLE;
        buffer_next = !buffer_q;
        sorted_next = 1'b1;
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
    if (!rst_n) begin
      phase_next = IDLE;
      buffer_next = 1'b0;
      counting_next = 1'b0;
      sorted_next = 1'b0;
      second_next = 1'b0;
      holding_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    phase_q <= phase_next;
    buffer_q <= buffer_next;
    counting_q <= counting_next;
    tile_sorted <= sorted_next;
    second_q <= second_next;
    holding_q <= holding_next;
  end

  // banks of the next cycle, for the edge table's clock gates
  // A permute step's bank comes from the record read in the cycle before or from the bucket that the step
  // before has closed, neither in time for a registered enable, so every bank of the buffer counts in a step.
  logic       step_next;
  logic       move_write_next;
  logic [2:0] move_bank_next;

  assign step_next = (phase_next == PERMUTE) && !second_next;
  assign move_write_next = (phase_next == PERMUTE) && second_next && (step ? holding_q && !chain_end : write_pending_q);
  assign move_bank_next = step ? position[2:0] : target_q[2:0];

  always_comb begin
    sort_enable_next = '0;
    if (counting_next || step_next) begin
      sort_enable_next = '1;
    end else if (move_write_next) begin
      sort_enable_next[move_bank_next] = 1'b1;
    end
  end

  assign sort_buffer_next = buffer_next;

  // ranges and passes
  always_ff @(posedge clk) begin
    case (phase_q)
      IDLE: begin
        edges_q <= pending_edges_q;
        overflow_q <= pending_overflow_q;
        low_pass_q <= 1'b0;
        bucket_q <= '0;
        range_start_q <= '0;
        range_end_q <= pending_edges_q;
        count_word_q <= '0;
        count_last_q <= 8'((pending_edges_q - 12'd1) >> 3);
      end
      COUNT: begin
        if (counting_q) begin
          count_word_q <= count_word_q + 8'd1;
        end
      end
      PERMUTE: begin
        if (permute_done) begin
          if (low_pass_q) begin
            bucket_q <= bucket_q + 5'd1;
            range_start_q <= range_end_q;
          end else begin
            low_pass_q <= 1'b1;
            bucket_q <= '0;
            range_start_q <= '0;
          end
        end
      end
      BUCKET: begin
        range_end_q <= bucket_end;
        count_word_q <= range_start_q[10:3];
        count_last_q <= 8'((bucket_end - 12'd1) >> 3);
        if (bucket_size < 12'd2) begin
          bucket_q <= bucket_q + 5'd1;
          range_start_q <= bucket_end;
        end
      end
      default: begin
      end
    endcase
  end

  // counters and offsets
  always_ff @(posedge clk) begin
    if ((phase_q == IDLE) || (phase_q == BUCKET)) begin
      for (int i = 0; i < BUCKETS; i++) begin
        end_q[i] <= '0;
      end
    end else if (phase_q == COUNT) begin
      pair_q <= '0;
      pair_primed_q <= 1'b0;
      base_q <= range_start_q;
      if (count3_valid_q) begin
        for (int i = 0; i < BUCKETS; i++) begin
          end_q[i] <= end_q[i] + 12'(increment_q[i]);
        end
      end
    end else if (phase_q == PREFIX) begin
      if (!pair_primed_q) begin
        pair_primed_q <= 1'b1;
        pair_sum_q <= count_even + count_odd;
      end else begin
        next_q[{pair_q[3:0], 1'b0}] <= base_q;
        end_q[{pair_q[3:0], 1'b0}] <= base_plus_even;
        done_q[{pair_q[3:0], 1'b0}] <= count_even == 12'd0;
        next_q[{pair_q[3:0], 1'b1}] <= base_plus_even;
        end_q[{pair_q[3:0], 1'b1}] <= base_plus_pair;
        done_q[{pair_q[3:0], 1'b1}] <= count_odd == 12'd0;
        if (!low_pass_q) begin
          bound_q[{pair_q[3:0], 1'b0}] <= base_plus_even;
          bound_q[{pair_q[3:0], 1'b1}] <= base_plus_pair;
        end
        base_q <= base_plus_pair;
        pair_sum_q <= next_pair_sum;
        pair_q <= pair_q + 5'd1;
      end
    end else if (step && (holding_q || open_left)) begin
      if (holding_q) begin
        next_q[select] <= position_next;
        done_q[select] <= bucket_full;
      end
    end
  end

  // moves
  always_ff @(posedge clk) begin
    if (step) begin
      target_q <= position[10:0];
      read_bank_q <= position[2:0];
      if (!holding_q) begin
        current_q <= lowest_open;
        fresh_q <= 1'b1;
        write_pending_q <= 1'b0;
        capture_q <= 1'b1;
      end else begin
        fresh_q <= 1'b0;
        write_pending_q <= !chain_end;
        capture_q <= !chain_end;
      end
    end
    if ((phase_q == PERMUTE) && second_q && capture_q) begin
      held_q <= sort_rdata[64*read_bank_q +: 64];
    end
  end

  assign sort_buffer = buffer_q;
  assign sorted_edges = edges_q;
  assign sorted_overflow = overflow_q;
  assign sort_busy = pending_q || (phase_q != IDLE) || tile_sorted;

endmodule
